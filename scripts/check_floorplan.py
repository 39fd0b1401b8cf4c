#!/usr/bin/env python3
"""Engine floorplan and scan targets, held against the placed database."""

import argparse
import os
import re
import sys

# Targets
SYNTH_UTILIZATION = 54.0
SYNTH_UTILIZATION_TOLERANCE = 1.5
PLACED_UTILIZATION_MAX = 65.0
SRAM_MASTER = "fakeram_256x64"
SRAM_ORIENTATIONS = ("MY", "R0")
SRAM_GAP_MIN_UM = 7.5
SRAM_KEEPOUT_UM = 0.5
CLOCK_CENTRE_TOLERANCE_UM = 1.0
CHAIN_MAX = 800
TOP_LAYER = "M5"
SIGNAL_LAYERS = {"M4", "M5"}
SUPPLY_LAYER = "M5"
PIN_SIDES = [
    ("clk", "north"),
    ("rst_n", "north"),
    ("seg_*", "north"),
    ("cfg_*", "north"),
    ("scan_*", "north"),
    ("res_*", "east"),
]
BUFFER_PREFIXES = ("BUF", "INV", "HB")

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own interpreter, so we run again under it.
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, summary):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {summary}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            print(f"PASS {name}: {summary}")


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return database, chip.getBlock()


def read_settings(config_path, floorplan_path):
    settings = {}
    with open(config_path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    with open(floorplan_path) as floorplan:
        text = floorplan.read()
    for key in ("die_area", "core_area"):
        match = re.search(r"^set %s \{([^}]*)\}" % key, text, re.MULTILINE)
        if not match:
            raise RuntimeError(f"{floorplan_path} sets no {key}")
        settings[key] = [float(value) for value in match.group(1).split()]
    return settings


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def instance_area(block, dbu, include):
    total = 0.0
    for inst in block.getInsts():
        if include(inst):
            master = inst.getMaster()
            total += master.getWidth() * master.getHeight() / dbu / dbu
    return total


def check_outline(report, block, dbu, settings):
    problems = []
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    for name, actual in (("die_area", die), ("core_area", core)):
        expected = settings[name]
        if any(abs(a - e) > 0.001 for a, e in zip(actual, expected)):
            problems.append(f"{name} is {actual}, the fixed outline is {expected}")
    report.result("outline", problems, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    return core


def check_utilization(report, block, dbu, synth_block, synth_dbu, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    synth_area = instance_area(synth_block, synth_dbu, lambda inst: True)
    synth_utilization = 100.0 * synth_area / core_area
    problems = []
    if abs(synth_utilization - SYNTH_UTILIZATION) > SYNTH_UTILIZATION_TOLERANCE:
        problems.append(f"synthesized cells and macros fill {synth_utilization:.1f}% of the core, "
                        f"the outline is sized for {SYNTH_UTILIZATION}%")
    placed_area = instance_area(block, dbu, lambda inst: inst.isPlaced())
    placed_utilization = 100.0 * placed_area / core_area
    if placed_utilization > PLACED_UTILIZATION_MAX:
        problems.append(f"placed cells, taps and macros fill {placed_utilization:.1f}% of the core, "
                        f"above {PLACED_UTILIZATION_MAX}%")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        problems.append(f"{len(unplaced)} instances are not placed, {unplaced[0]} first")
    report.result("utilization", problems,
                  f"synthesis {synth_utilization:.1f}%, placed {placed_utilization:.1f}%")


def pin_gaps(boxes):
    """The gap that each pair of SRAMs faces, from the east edge of the first to the west edge of the second."""
    return [(boxes[index][2], boxes[index][1], boxes[index + 1][0], boxes[index][3])
            for index in range(0, len(boxes) - 1, 2)]


def check_macros(report, block, dbu, core):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    others = [inst for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() != SRAM_MASTER]
    problems = [f"{inst.getName()} is a macro other than {SRAM_MASTER}" for inst in others]
    if not srams:
        report.result("macros", [f"no {SRAM_MASTER} instance"], "")
        return [], []
    srams.sort(key=lambda inst: inst.getBBox().xMin())
    boxes = [box_um(inst.getBBox(), dbu) for inst in srams]
    if len(srams) % 2 != 0:
        problems.append(f"{len(srams)} SRAMs do not make pairs around shared pin gaps")
    for index, (inst, box) in enumerate(zip(srams, boxes)):
        # Pins are on the macro's left edge, so MY puts them east and R0 west.
        expected = SRAM_ORIENTATIONS[index % 2]
        if inst.getOrient() != expected:
            problems.append(f"{inst.getName()} is {inst.getOrient()}, so its pins do not face "
                            f"its pair's gap ({expected} does)")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if box[1] - core[1] > 0.1 or box[1] < core[1]:
            problems.append(f"{inst.getName()} stands at y {box[1]:.3f}, off the south core edge {core[1]:.3f}")
    gaps = pin_gaps(boxes)
    for gap in gaps:
        if gap[2] - gap[0] < SRAM_GAP_MIN_UM:
            problems.append(f"the pin gap from x {gap[0]:.3f} um is {gap[2] - gap[0]:.3f} um wide, "
                            f"under {SRAM_GAP_MIN_UM} um")
    # Backs of neighbouring pairs abut, and the outer backs meet the core edges.
    backs = [(core[0], boxes[0][0])] + [(boxes[index][2], boxes[index + 1][0])
                                        for index in range(1, len(boxes) - 1, 2)] + [(boxes[-1][2], core[2])]
    for west, east in backs:
        if abs(east - west) > 0.01:
            problems.append(f"{east - west:.3f} um are left between macro backs at x {west:.3f} um")
    orientations = "/".join(sorted({inst.getOrient() for inst in srams}))
    widths = ", ".join(f"{gap[2] - gap[0]:.3f}" for gap in gaps)
    report.result("macros", problems,
                  f"{len(srams)} {SRAM_MASTER} from x {boxes[0][0]:.3f} to {boxes[-1][2]:.3f} um, "
                  f"{orientations}, pin gaps of {widths} um")
    return boxes, gaps


def check_keepouts(report, block, dbu, sram_boxes, gaps):
    problems = []
    keepouts = [(b[0] - SRAM_KEEPOUT_UM, b[1] - SRAM_KEEPOUT_UM, b[2] + SRAM_KEEPOUT_UM, b[3] + SRAM_KEEPOUT_UM)
                for b in sram_boxes]
    shrink = 1.0 / dbu
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        box = (box[0] + shrink, box[1] + shrink, box[2] - shrink, box[3] - shrink)
        for keepout in keepouts:
            if overlaps(box, keepout):
                problems.append(f"{inst.getName()} lies within {SRAM_KEEPOUT_UM} um of an SRAM")
    soft = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if blockage.isSoft()]
    for gap in gaps:
        covered = any(b[0] <= gap[0] + 0.01 and b[2] >= gap[2] - 0.01 and b[1] <= gap[1] + 0.01
                      and b[3] >= gap[3] - 0.01 for b in soft)
        if not covered:
            problems.append(f"the pin gap {gap[0]:.3f} to {gap[2]:.3f} um has no soft placement blockage")
    report.result("keep-outs", problems,
                  f"{SRAM_KEEPOUT_UM} um around every SRAM, soft blockages over {len(gaps)} pin gaps")


def pin_side(box, die):
    sides = []
    if abs(box[3] - die[3]) < 1e-6:
        sides.append("north")
    if abs(box[1] - die[1]) < 1e-6:
        sides.append("south")
    if abs(box[2] - die[2]) < 1e-6:
        sides.append("east")
    if abs(box[0] - die[0]) < 1e-6:
        sides.append("west")
    return sides


def check_pins(report, block, dbu):
    die = box_um(block.getDieArea(), dbu)
    problems = []
    counts = {}
    supply_layers = set()
    for term in block.getBTerms():
        name = term.getName()
        boxes = [(box_um(box, dbu), box.getTechLayer().getName()) for pin in term.getBPins()
                 for box in pin.getBoxes()]
        if term.getSigType() in ("POWER", "GROUND"):
            supply_layers.update(layer for _, layer in boxes)
            continue
        if not boxes:
            problems.append(f"{name} has no pin shape")
            continue
        expected = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if expected is None:
            problems.append(f"{name} has no side in the floorplan targets")
            continue
        for box, layer in boxes:
            if expected not in pin_side(box, die):
                problems.append(f"{name} is not on the {expected} edge")
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{name} is on {layer}")
        counts[expected] = counts.get(expected, 0) + 1
        if name == "clk":
            centre = (boxes[0][0][0] + boxes[0][0][2]) / 2
            middle = (die[0] + die[2]) / 2
            if abs(centre - middle) > CLOCK_CENTRE_TOLERANCE_UM:
                problems.append(f"clk is {centre - middle:.3f} um from the centre of the north edge")
    if supply_layers != {SUPPLY_LAYER}:
        problems.append(f"supply pins are on {sorted(supply_layers)}, not {SUPPLY_LAYER} alone")
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    report.result("pin sides", problems, f"{summary}, supply on {SUPPLY_LAYER}")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFER_PREFIXES)


def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def sinks_through_buffers(net, pin_name):
    """Scan flop pins named pin_name and scan outputs that a net reaches directly or through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for term in current.getBTerms():
            if term.getName().startswith("scan_out["):
                found.append(("port", term.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == pin_name and inst.getMaster().getName().startswith("SDFH"):
                found.append(("flop", inst))
            elif is_buffer(inst):
                output = single_output(inst)
                if output is not None:
                    pending.append(output.getNet())
    return found


def check_chains(report, block, settings):
    problems = []
    chains = int(settings.get("SCAN_CHAINS", "0"))
    if chains <= 0:
        report.result("scan chains", ["the flow sets no SCAN_CHAINS"], "")
        return
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    if plain:
        problems.append(f"{len(plain)} flops have no scan twin, {plain[0]} first")
    visited = {}
    lengths = []
    for chain in range(chains):
        source = block.findBTerm(f"scan_in[{chain}]")
        if source is None:
            problems.append(f"scan_in[{chain}] does not exist")
            continue
        net = source.getNet()
        length = 0
        end = None
        while True:
            reached = sinks_through_buffers(net, "SI")
            sinks = [sink for kind, sink in reached if kind == "flop"]
            ports = [sink for kind, sink in reached if kind == "port"]
            if len(sinks) + len(ports) != 1:
                names = [inst.getName() for inst in sinks] + ports
                problems.append(f"chain {chain} forks or breaks after {length} flops: {names[:4]}")
                break
            if ports:
                end = ports[0]
                break
            flop = sinks[0]
            if flop.getName() in visited:
                problems.append(f"chain {chain} reaches {flop.getName()} of chain {visited[flop.getName()]}")
                break
            visited[flop.getName()] = chain
            length += 1
            net = flop.findITerm("QN").getNet()
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        if length > CHAIN_MAX:
            problems.append(f"chain {chain} holds {length} flops, above {CHAIN_MAX}")
        lengths.append(length)
    missing = [inst.getName() for inst in flops if inst.getName() not in visited]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, {missing[0]} first")

    enable = block.findBTerm("scan_en")
    enabled = set()
    if enable is None:
        problems.append("scan_en does not exist")
    else:
        pending = [enable.getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and iterm.getMTerm().getName() == "SE":
                    enabled.add(inst.getName())
                elif iterm.isInputSignal() and is_buffer(inst):
                    output = single_output(inst)
                    if output is not None:
                        pending.append(output.getNet())
    gated = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    for inst in flops + gated:
        if inst.getName() not in enabled:
            problems.append(f"{inst.getName()}/SE is not driven from scan_en")
    summary = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
    report.result("scan chains", problems, summary)


def check_layers(report, block, settings):
    problems = []
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    for key, limit in (("MAX_ROUTING_LAYER", TOP_LAYER),):
        if settings.get(key) != limit:
            problems.append(f"{key} is {settings.get(key)}, not {limit}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer()
                if layer.getRoutingLevel() > top:
                    problems.append(f"{net.getName()} has a supply shape on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    problems.append(f"{net.getName()} is routed on {layer.getName()}")
                    break
    report.result("routing layers", problems, f"signals and supply up to {TOP_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/rsp_engine/placed.odb", help="placed database")
    parser.add_argument("--synth", default="build/rsp_engine/results/asap7/rsp_engine/base/1_synth.odb",
                        help="synthesized database")
    parser.add_argument("--config", default="flow/rsp_engine/config.mk")
    parser.add_argument("--floorplan", default="flow/rsp_engine/floorplan.tcl")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.config, arguments.floorplan)
        _, block = load(arguments.odb)
        _, synth_block = load(arguments.synth)
        dbu = block.getDbUnitsPerMicron()
        core = check_outline(report, block, dbu, settings)
        check_utilization(report, block, dbu, synth_block, synth_block.getDbUnitsPerMicron(), core)
        sram_boxes, gaps = check_macros(report, block, dbu, core)
        check_keepouts(report, block, dbu, sram_boxes, gaps)
        check_pins(report, block, dbu)
        check_chains(report, block, settings)
        check_layers(report, block, settings)
    except Exception as error:
        print(f"FAIL the check could not run: {error}")
        sys.exit(1)
    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {report.failures} targets missed")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
