#!/usr/bin/env python3
"""Parasitics of the tree stage for flat trial sessions, from the two estimates of tree_views.tcl.

The H-tree's nets are taken from the estimate at the H-tree's rate and every other net from the
one at the tree builder's rate. The estimate names flat instances with their slashes unescaped,
so the divider becomes '|', as in extracted parasitics, and the engine copies get a name map,
by which the flat sessions' stitch finds them. The same file serves both corners.
"""

import argparse
import os
import re
import sys

ENGINE = re.compile(r"(?<![\w/\\])u_engine_(\d+):")


def fail(message):
    print(f"tree_spef: {message}")
    sys.exit(2)


def blocks(path):
    """The header lines and each *D_NET block as (net, lines), in file order."""
    header, found, current = [], [], None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 2:
                    fail(f"{path}: *D_NET without a net: {line.strip()}")
                current = (fields[1], [line])
                found.append(current)
            elif current is None:
                header.append(line)
            else:
                current[1].append(line)
    if not found:
        fail(f"{path} holds no net")
    return header, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of tree_views.tcl")
    arguments = parser.parse_args()

    names = os.path.join(arguments.folder, "htree_nets.txt")
    if not os.path.isfile(names):
        fail(f"{names} does not exist")
    with open(names) as text:
        tree_nets = {line.strip() for line in text if line.strip()}
    if not tree_nets:
        fail(f"{names} lists no net")
    for name in ("htree.spef", "leaf.spef"):
        if not os.path.isfile(os.path.join(arguments.folder, name)):
            fail(f"{os.path.join(arguments.folder, name)} does not exist")

    _, htree = blocks(os.path.join(arguments.folder, "htree.spef"))
    header, leaf = blocks(os.path.join(arguments.folder, "leaf.spef"))
    tree_blocks = {net: lines for net, lines in htree if net in tree_nets}
    missing = sorted(tree_nets - tree_blocks.keys())
    if missing:
        fail(f"the H-tree's estimate lacks {', '.join(missing[:5])}")
    dividers = [index for index, line in enumerate(header) if line.startswith("*DIVIDER")]
    if len(dividers) != 1 or header[dividers[0]].split()[1:] != ["/"]:
        fail("the estimate's header has no '*DIVIDER /' line")
    header[dividers[0]] = "*DIVIDER |\n"
    copies = sorted({int(number) for _, lines in leaf for line in lines for number in ENGINE.findall(line)})
    if not copies:
        fail("the estimate names no engine copy u_engine_N")
    ports = [index for index, line in enumerate(header) if line.startswith("*PORTS")]
    at = ports[0] if ports else len(header)
    header[at:at] = ["*NAME_MAP\n"] + [f"*{number + 1} u_engine_{number}\n" for number in copies] + ["\n"]

    def mapped(line):
        return ENGINE.sub(lambda match: f"*{int(match.group(1)) + 1}:", line)

    out = os.path.join(arguments.folder, "SS.spef")
    taken = 0
    with open(out, "w") as spef:
        spef.writelines(header)
        for net, lines in leaf:
            if net in tree_blocks:
                lines = tree_blocks[net]
                taken += 1
            spef.writelines(mapped(line) for line in lines)
    if taken != len(tree_nets):
        fail(f"the estimate at the tree builder's rate holds {taken} of the {len(tree_nets)} H-tree nets")
    fast = os.path.join(arguments.folder, "FF.spef")
    if os.path.lexists(fast):
        os.remove(fast)
    os.link(out, fast)
    print(f"tree_spef: {len(leaf)} nets, {taken} of them the H-tree's, in {out} and {fast}")


if __name__ == "__main__":
    main()
