#!/usr/bin/env python3
"""Join the top's SPEF and the engine's SPEF, once per engine copy, into one flat SPEF."""

import argparse
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
MAX_ID = 10**7
MAX_NODE = 2**31 - 1

# Placeholders in the engine's text, filled in for each copy
COPY_DIGIT = "\x00"
PORT_NODE = "\x01"
INSTANCE_NAME = "\x02"
INSTANCE_TOKEN = "\x03"
PORT_NODE_PATTERN = re.compile("\x01(\\d+)\x01(\\d+)\x01")

VALUE = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
CAP_LINE = re.compile(rf"^(\d+)\s+(\S+)\s+(?:(\S+)\s+)?({VALUE})\s*$")
RES_LINE = re.compile(rf"^(\d+)\s+(\S+)\s+(\S+)\s+({VALUE})\s*$")
NET_LINE = re.compile(rf"^\*D_NET\s+(\S+)\s+({VALUE})\s*$")


class StitchError(Exception):
    pass


class Header:
    def __init__(self):
        self.lines = []
        self.divider = "/"
        self.delimiter = ":"
        self.capacitance = 1.0
        self.resistance = 1.0

    def take(self, line):
        self.lines.append(line)
        fields = line.split()
        if not fields:
            return
        if fields[0] == "*DIVIDER":
            self.divider = fields[1]
        elif fields[0] == "*DELIMITER":
            self.delimiter = fields[1]
        elif fields[0] in ("*C_UNIT", "*R_UNIT"):
            if len(fields) != 3 or fields[2].upper() not in UNITS:
                raise StitchError(f"unit not understood: {line.strip()}")
            scale = float(fields[1]) * UNITS[fields[2].upper()]
            if fields[0] == "*C_UNIT":
                self.capacitance = scale
            else:
                self.resistance = scale

    def for_output(self):
        """The same header with the divider that the timer reads flat names by.

        With any other divider, a slash inside an engine's flat name (u_state_memory/_4489_)
        reaches the timer unescaped below the copy's prefix, and the net is not found.
        """
        output = Header()
        output.__dict__.update(self.__dict__)
        output.divider = "/"
        output.lines = ["*DIVIDER /\n" if line.startswith("*DIVIDER") else line for line in self.lines]
        return output


def plain(name):
    return name.replace("\\", "")


def translate(name, source, target):
    """A SPEF name written with the engine's divider and delimiter, in the top's."""
    if (source.divider, source.delimiter) == (target.divider, target.delimiter):
        return name
    out = []
    index = 0
    while index < len(name):
        character = name[index]
        if character == "\\" and index + 1 < len(name):
            following = name[index + 1]
            if following in (target.divider, target.delimiter) or following not in (source.divider, source.delimiter):
                out.append(character + following)
            else:
                out.append(following)
            index += 2
            continue
        if character == source.divider:
            out.append(target.divider)
        elif character == source.delimiter:
            out.append(target.delimiter)
        elif character in (target.divider, target.delimiter):
            out.append("\\" + character)
        else:
            out.append(character)
        index += 1
    return "".join(out)


def split_node(token, delimiter):
    """Name and suffix of a node, split at its last unescaped delimiter."""
    index = len(token) - 1
    while index > 0:
        if token[index] == delimiter and token[index - 1] != "\\":
            return token[:index], token[index + 1:]
        index -= 1
    return token, None


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise StitchError(f"value not understood: {line.strip()}") from None


class Engine:
    """The engine's SPEF: internal nets as text with copy placeholders, port nets parsed."""

    def __init__(self, path, top_header):
        self.path = path
        self.header = Header()
        self.top = top_header
        self.names = {}
        self.ports = set()
        self.port_nets = {}
        self.port_order = []
        self.internal = []
        self.name_map = []
        self.internal_count = 0
        self.read()

    def scale(self, value, kind):
        ratio = (self.header.capacitance / self.top.capacitance if kind == "cap"
                 else self.header.resistance / self.top.resistance)
        return value if ratio == 1.0 else f"{float(value) * ratio:.6g}"

    def read(self):
        with open(self.path) as spef:
            lines = iter(spef)
            section = "header"
            net = None
            for line in lines:
                fields = line.split()
                if not fields:
                    continue
                keyword = fields[0]
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword in ("*POWER_NETS", "*GROUND_NETS"):
                    section = "header"
                elif keyword == "*D_NET":
                    section = "nets"
                    net = [line]
                    for body in lines:
                        net.append(body)
                        if body.startswith("*END"):
                            break
                    else:
                        raise StitchError(f"{self.path}: net without *END: {line.strip()}")
                    self.take_net(net)
                elif section == "header":
                    self.header.take(line)
                elif section == "names":
                    if len(fields) != 2 or not fields[0].startswith("*") or not fields[0][1:].isdigit():
                        raise StitchError(f"{self.path}: name map line not understood: {line.strip()}")
                    identifier = int(fields[0][1:])
                    if identifier >= MAX_ID:
                        raise StitchError(f"{self.path}: name map id {identifier} too large")
                    self.names[identifier] = fields[1]
                elif section == "ports":
                    self.ports.add(plain(fields[0]))
                else:
                    raise StitchError(f"{self.path}: line not understood: {line.strip()}")

        for identifier, name in self.names.items():
            self.name_map.append(f"*{COPY_DIGIT}{identifier:07d} {INSTANCE_NAME}{self.top.divider}"
                                 f"{translate(name, self.header, self.top)}\n")

        # Port nets are renamed after the whole file is read, since a coupling node may point
        # to a port net written further down.
        self.port_index = {net["id"]: index for index, net in enumerate(self.port_order)}
        self.largest_node = max((net["largest_node"] for net in self.port_order), default=0)
        self.node_step = max(10**5, 10 ** len(str(self.largest_node)))
        self.internal = "".join(self.render(net) for net in self.internal)
        self.name_map = "".join(self.name_map)

    def take_net(self, lines):
        match = NET_LINE.match(lines[0])
        if not match:
            raise StitchError(f"{self.path}: net header not understood: {lines[0].strip()}")
        name = match.group(1)
        net = {"name": name, "total": float(match.group(2)), "conn": [], "cap": [], "res": [], "port": None,
               "id": int(name[1:]) if name.startswith("*") and name[1:].isdigit() else None,
               "largest_node": 0}
        section = None
        for line in lines[1:]:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                break
            elif section == "*CONN" and keyword == "*P" and len(fields) >= 3:
                if net["port"] is not None:
                    raise StitchError(f"{self.path}: net {name} reaches two ports")
                net["port"] = fields[1]
            elif section == "*CONN" and keyword in ("*I", "*N") and len(fields) >= 2:
                net["conn"].append(fields)
            elif section == "*CAP" and CAP_LINE.match(line):
                net["cap"].append(fields[1:])
            elif section == "*RES" and RES_LINE.match(line):
                net["res"].append(fields[1:])
            else:
                raise StitchError(f"{self.path}: line not understood in net {name}: {line.strip()}")
        if net["port"] is not None:
            if net["id"] is None:
                raise StitchError(f"{self.path}: port net {name} is not in the name map")
            for fields in net["cap"] + net["res"]:
                for token in fields[:-1]:
                    own, suffix = split_node(token, self.header.delimiter)
                    if own == name and suffix is not None and suffix.isdigit():
                        net["largest_node"] = max(net["largest_node"], int(suffix))
            self.port_nets[plain(net["port"])] = net
            self.port_order.append(net)
        else:
            self.internal.append(net)
            self.internal_count += 1

    def node(self, token, own=None, junction=None):
        """A node name of the engine, in the top's terms, with copy placeholders.

        own and junction are given for a port net merged into a top net: its internal
        nodes then take the top net's name, and its port node becomes the top's pin node.
        """
        top = self.top
        name, suffix = split_node(token, self.header.delimiter)
        if suffix is None:
            if plain(token) in self.ports:
                if junction is not None:
                    return junction
                return f"{INSTANCE_TOKEN}{top.delimiter}{translate(token, self.header, top)}"
            return f"{INSTANCE_NAME}{top.divider}{translate(token, self.header, top)}"
        if name.startswith("*") and name[1:].isdigit():
            identifier = int(name[1:])
            if own is not None and identifier == own[0] and suffix.isdigit():
                return f"{own[1]}{top.delimiter}{int(suffix) + own[2]}"
            if identifier in self.port_index and suffix.isdigit():
                return f"{PORT_NODE}{identifier}{PORT_NODE}{suffix}{PORT_NODE}"
            return f"*{COPY_DIGIT}{identifier:07d}{top.delimiter}{translate(suffix, self.header, top)}"
        return f"{INSTANCE_NAME}{top.divider}{translate(token, self.header, top)}"

    def net_name(self, net):
        if net["id"] is not None:
            return f"*{COPY_DIGIT}{net['id']:07d}"
        return f"{INSTANCE_NAME}{self.top.divider}{translate(net['name'], self.header, self.top)}"

    def body(self, net, own=None, junction=None, cap_start=1, res_start=1):
        conn = []
        for fields in net["conn"]:
            conn.append(" ".join([fields[0], self.node(fields[1], own, junction)] + fields[2:]))
        cap = []
        for index, fields in enumerate(net["cap"]):
            nodes = [self.node(token, own, junction) for token in fields[:-1]]
            cap.append(" ".join([str(cap_start + index)] + nodes + [str(self.scale(fields[-1], "cap"))]))
        res = []
        for index, fields in enumerate(net["res"]):
            nodes = [self.node(token, own, junction) for token in fields[:-1]]
            res.append(" ".join([str(res_start + index)] + nodes + [str(self.scale(fields[-1], "res"))]))
        return conn, cap, res

    def render(self, net):
        conn, cap, res = self.body(net)
        total = net["total"] * self.header.capacitance / self.top.capacitance
        return "".join([f"*D_NET {self.net_name(net)} {total:.6g}\n*CONN\n",
                        *(line + "\n" for line in conn), "*CAP\n",
                        *(line + "\n" for line in cap), "*RES\n",
                        *(line + "\n" for line in res), "*END\n\n"])

    def node_offset(self, copy, port_net):
        index = self.port_index[port_net["id"]] if port_net else 0
        return self.node_step * (copy * len(self.port_order) + index + 1)


class Copy:
    """One engine instance of the top: its name, its name map token and placeholder values."""

    def __init__(self, number, name, token):
        self.number = number
        self.name = name
        self.token = token

    def fill(self, text, merged, engine):
        text = (text.replace(COPY_DIGIT, str(self.number + 1))
                .replace(INSTANCE_NAME, self.name)
                .replace(INSTANCE_TOKEN, self.token))

        def port_node(match):
            identifier, suffix = int(match.group(1)), int(match.group(2))
            target = merged.get((self.number, identifier))
            if target is None:
                return f"*{self.number + 1}{identifier:07d}{engine.top.delimiter}{suffix}"
            return f"{target[0]}{engine.top.delimiter}{suffix + target[1]}"

        return PORT_NODE_PATTERN.sub(port_node, text)


def engine_pin(line, copies, top):
    """The engine copy and port of a top *CONN entry, or None."""
    fields = line.split()
    if len(fields) < 2 or fields[0] != "*I":
        return None
    name, _, port = fields[1].partition(top.delimiter)
    copy = copies.get(name)
    return (copy, plain(port)) if copy else None


def read_top_names(lines, top, top_path, prefix, names=None, output=None):
    """Header and name map of the top; returns the engine copies and the first line after them."""
    copies = {}
    line = next(lines, "")
    while line and not line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
        top.take(line)
        line = next(lines, "")
    if names is not None:
        output = top.for_output()
        names.writelines(output.lines)
        names.write("*NAME_MAP\n")
    if line.startswith("*NAME_MAP"):
        line = next(lines, "")
    while line and not line.startswith(("*PORTS", "*D_NET")):
        fields = line.split()
        if fields:
            if len(fields) != 2 or not fields[0].startswith("*") or not fields[0][1:].isdigit():
                raise StitchError(f"{top_path}: name map line not understood: {line.strip()}")
            if int(fields[0][1:]) >= MAX_ID:
                raise StitchError(f"{top_path}: name map id {fields[0]} too large")
            if re.fullmatch(re.escape(prefix) + r"\d+", fields[1]):
                copies[fields[0]] = Copy(int(fields[1][len(prefix):]), fields[1], fields[0])
            if names is not None:
                names.write(f"{fields[0]} {translate(fields[1], top, output)}\n")
        line = next(lines, "")
    return copies, line


def stitch(top_path, engine_path, out_path, prefix="u_engine_"):
    counts = {"merged": 0, "pieces": 0, "copied": 0, "unloaded": 0, "unmatched": 0, "top": 0}

    # Boundary nets of the top
    top = Header()
    boundary = {}
    with open(top_path) as spef:
        copies, line = read_top_names(iter(spef), top, top_path, prefix)
        net = None
        for line in spef:
            if line.startswith("*D_NET"):
                net = line.split()[1]
            elif line.startswith("*I "):
                pin = engine_pin(line, copies, top)
                if pin:
                    boundary[(pin[0].number, pin[1])] = net
    if not copies:
        raise StitchError(f"{top_path}: no instance named {prefix}N")
    instances = sorted(copies.values(), key=lambda copy: copy.number)

    output = top.for_output()
    engine = Engine(engine_path, output)
    print(f"stitch_spef: {len(instances)} engine copies; the engine has {len(engine.port_order)} port nets, "
          f"{engine.internal_count} internal nets and {len(engine.ports)} ports", flush=True)

    if engine.node_offset(instances[-1].number + 1, engine.port_order[-1] if engine.port_order else None) > MAX_NODE:
        raise StitchError("too many engine port nets to number their nodes")
    merged = {}
    for (number, port), net in sorted(boundary.items()):
        port_net = engine.port_nets.get(port)
        if port_net is not None:
            merged[(number, port_net["id"])] = (net, engine.node_offset(number, port_net))
        elif port not in engine.ports:
            raise StitchError(f"{top_path}: net {net} reaches {prefix}{number}/{port}, "
                              f"a port that the engine's SPEF does not have")

    with open(top_path) as spef, open(out_path, "w") as out:
        lines = iter(spef)
        _, line = read_top_names(lines, Header(), top_path, prefix, out)

        # Engine names, once per copy
        for copy in instances:
            out.write(copy.fill(engine.name_map, merged, engine))
        out.write("\n")

        # Ports
        while line and not line.startswith("*D_NET"):
            out.write(line)
            line = next(lines, "")

        # Top nets, with the engine side of each boundary net merged in
        while line:
            if not line.startswith("*D_NET"):
                if line.strip():
                    raise StitchError(f"{top_path}: line not understood: {line.strip()}")
                line = next(lines, "")
                continue
            net = [line]
            for body in lines:
                net.append(body)
                if body.startswith("*END"):
                    break
            else:
                raise StitchError(f"{top_path}: net without *END: {line.strip()}")
            counts["top"] += 1
            out.write(merge(net, copies, engine, merged, counts, top_path))
            line = next(lines, "")

        # Engine nets, once per copy
        for copy in instances:
            out.write(copy.fill(engine.internal, merged, engine))
            counts["copied"] += engine.internal_count
            for port_net in engine.port_order:
                if (copy.number, port_net["id"]) not in merged:
                    counts["unmatched"] += 1
                    out.write(copy.fill(engine.render(port_net), merged, engine))
    return counts


def merge(lines, copies, engine, merged, counts, top_path):
    top = engine.top
    match = NET_LINE.match(lines[0])
    if not match:
        raise StitchError(f"{top_path}: net header not understood: {lines[0].strip()}")
    name = match.group(1)
    section = None
    conn, cap, res = [], [], []
    for line in lines[1:]:
        if line.startswith("*END"):
            break
        stripped = line.strip()
        if not stripped:
            continue
        if stripped in ("*CONN", "*CAP", "*RES"):
            section = stripped
        elif section == "*CONN" and stripped[:3] in ("*I ", "*P ", "*N "):
            conn.append(stripped)
        elif section == "*CAP" and CAP_LINE.match(stripped):
            cap.append(stripped.split(None, 1)[1])
        elif section == "*RES" and RES_LINE.match(stripped):
            res.append(stripped.split(None, 1)[1])
        else:
            raise StitchError(f"{top_path}: line not understood in net {name}: {stripped}")

    pieces = []
    kept = []
    for line in conn:
        pin = engine_pin(line, copies, top)
        port_net = engine.port_nets.get(pin[1]) if pin else None
        if port_net is None:
            if pin:
                counts["unloaded"] += 1
            kept.append(line)
        else:
            pieces.append((pin[0], port_net))
    if not pieces:
        return "".join(lines) + ("" if lines[-1].endswith("\n\n") else "\n")

    # The engine's port node becomes the top's pin node, and the pin leaves *CONN.
    for line in cap + res:
        for token in line.split()[:-1]:
            own, suffix = split_node(token, top.delimiter)
            if own == name and suffix is not None and suffix.isdigit() and int(suffix) >= engine.node_step:
                raise StitchError(f"{top_path}: node {token} collides with the engine's node numbers")
    total = float(match.group(2))
    for copy, port_net in pieces:
        offset = merged[(copy.number, port_net["id"])][1]
        junction = f"{copy.token}{top.delimiter}{translate(port_net['port'], engine.header, top)}"
        piece_conn, piece_cap, piece_res = engine.body(port_net, (port_net["id"], name, offset), junction)
        kept += [copy.fill(line, merged, engine) for line in piece_conn]
        cap += [copy.fill(line.split(None, 1)[1], merged, engine) for line in piece_cap]
        res += [copy.fill(line.split(None, 1)[1], merged, engine) for line in piece_res]
        total += port_net["total"] * engine.header.capacitance / top.capacitance
        counts["pieces"] += 1
    counts["merged"] += 1
    return "".join([f"*D_NET {name} {total:.6g}\n*CONN\n",
                    *(line + "\n" for line in kept), "*CAP\n",
                    *(f"{index} {line}\n" for index, line in enumerate(cap, 1)), "*RES\n",
                    *(f"{index} {line}\n" for index, line in enumerate(res, 1)), "*END\n\n"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--engine", required=True, help="the engine's SPEF")
    parser.add_argument("--prefix", default="u_engine_", help="instance name of the engine copies, before N")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        counts = stitch(arguments.top, arguments.engine, arguments.out, arguments.prefix)
    except (StitchError, OSError) as error:
        print(f"stitch_spef: ERROR {error}")
        sys.exit(2)
    print(f"stitch_spef: {counts['top']} top nets, {counts['merged']} merged with {counts['pieces']} engine port nets, "
          f"{counts['copied']} engine nets copied, {counts['unmatched']} engine port nets without a top net, "
          f"{counts['unloaded']} top nets at an unloaded engine port")


if __name__ == "__main__":
    main()
