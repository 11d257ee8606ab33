#!/usr/bin/env python3
"""Holds a placed prd layout and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py --def PLACED.def --lef ...
Exits 1 and names every fault when a target is missed.
"""

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df[a-z]+_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df[a-z]+_\d+$")
SLICE = re.compile(r"g_slice\\?\[(\d+)\\?\]")


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z_0-9]+)\s*=\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    with open(path) as order:
        return [line.strip() for line in order if line.strip() and not line.startswith("#")]


class Check:
    """Faults, less those that signoff/pending lists under this script's keys (floorplan.NAME)."""

    def __init__(self, pending):
        self.faults = []
        self.open = []
        self.pending = pending
        self.seen = set()
        self.pending_failed = set()

    def expect(self, condition, message, key=None):
        if key is not None:
            self.seen.add(key)
        if not condition:
            if key in self.pending:
                self.open.append(f"{message} (pending: {self.pending[key]})")
                self.pending_failed.add(key)
            else:
                self.faults.append(message)
        return condition

    def finish(self):
        for key in sorted(self.pending):
            if key not in self.seen:
                self.faults.append(f"pending row {key} names no item of this check")
            elif key not in self.pending_failed:
                self.faults.append(f"pending row {key} no longer fails: remove it")


def read_pending(path):
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan.") and not line.startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/prd.mk")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    dbu = block.getDefUnits()
    check = Check(read_pending(args.pending))

    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    halo = float(settings["MACRO_HALO"])
    target = float(settings["CORE_UTILIZATION"])
    region_limit = float(settings["REGION_UTILIZATION_MAX"])
    band = float(settings["NORTH_BAND"])

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["ASPECT_RATIO"])
    check.expect(abs(width / height - aspect) < 0.02,
                 f"outline {width:.1f} x {height:.1f} um is not {aspect}:1 with the long edge north")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
    keepouts = []
    for inst in macros:
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        keepouts.append((max(core[0], x0 - halo), max(core[1], y0 - halo),
                         min(core[2], x1 + halo), min(core[3], y1 + halo)))

    # utilization by region: cell area over the area outside the SRAMs and their keep-outs
    column = (core[2] - core[0]) / 3
    regions = {"core": core, "north_band": (core[0], core[3] - band, core[2], core[3])}
    for slice_index in range(3):
        regions[f"column_{slice_index}"] = (core[0] + slice_index * column, core[1],
                                            core[0] + (slice_index + 1) * column, core[3] - band)
    centers = []
    for inst in cells:
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        centers.append(((x0 + x1) / 2, (y0 + y1) / 2, (x1 - x0) * (y1 - y0)))
    for name, region in regions.items():
        free = (region[2] - region[0]) * (region[3] - region[1]) - sum(overlap(region, k) for k in keepouts)
        used = sum(area for x, y, area in centers
                   if region[0] <= x < region[2] and region[1] <= y < region[3])
        utilization = used / free
        print(f"utilization {name:<10} {100 * utilization:5.1f}%")
        check.expect(utilization <= region_limit,
                     f"{name} is {100 * utilization:.1f}% full, above {100 * region_limit:.0f}%")
        if name == "core":
            check.expect(utilization >= target - 0.02,
                         f"core is {100 * utilization:.1f}% full, below the starting {100 * target:.0f}%",
                         key="floorplan.utilization")

    # keep-outs
    intruders = [inst.getName() for inst in cells
                 if any(overlap(box_um(inst.getBBox(), dbu), k) > 0 for k in keepouts)]
    check.expect(not intruders, f"{len(intruders)} cells in SRAM keep-outs, such as {intruders[:3]}")
    for inst, keepout in zip(macros, keepouts):
        covered = any(overlap(box_um(b.getBBox(), dbu), keepout) >= 0.99 * overlap(keepout, keepout)
                      for b in block.getBlockages())
        check.expect(covered, f"no placement blockage over the keep-out of {inst.getName()}")

    # SRAMs: orientation, column order, grid
    orientations = dict(item.split(":") for item in settings["SRAM_ORIENTATIONS"].split())
    pitch = float(settings["SRAM_TOP_PITCH"])
    offset = float(settings["SRAM_TOP_OFFSET"])
    check.expect(len(macros) == 15, f"{len(macros)} SRAMs, not 15")
    columns = {}
    for inst in macros:
        name = inst.getName()
        memory = next((m for m in orientations if m in name), None)
        slice_match = SLICE.search(name)
        if not check.expect(memory and slice_match, f"SRAM {name} is of no known slice and memory"):
            continue
        check.expect(str(inst.getOrient()) == orientations[memory],
                     f"{name} is turned {inst.getOrient()}, not {orientations[memory]}")
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        remainder = (y1 - offset) % pitch
        check.expect(min(remainder, pitch - remainder) < 0.01,
                     f"top edge of {name} at {y1:.3f} um is not {offset} um above a multiple of {pitch} um")
        check.expect(core[0] <= x0 and x1 <= core[2] and core[1] <= y0 and y1 <= core[3],
                     f"{name} lies outside the core")
        columns.setdefault(int(slice_match.group(1)), []).append((x0 + x1) / 2)
    order = sorted(columns, key=lambda s: sum(columns[s]) / len(columns[s]))
    check.expect(order == sorted(columns), f"slice columns lie west to east as {order}")

    # pins: every port on the north edge, west to east in the order of the pin file
    pin_order = read_pin_order(settings["PIN_ORDER"])
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    check.expect(set(pin_order) == set(ports) and len(pin_order) == len(ports),
                 "the pin file and the ports differ")
    placed = []
    for name in pin_order:
        bterm = ports.get(name)
        if bterm is None:
            continue
        pins = bterm.getBPins()
        if not check.expect(pins and pins[0].getPlacementStatus() in ("PLACED", "FIRM", "FIXED", "COVER"), f"pin {name} is not placed"):
            continue
        box = box_um(bterm.getBBox(), dbu)
        check.expect(abs(box[3] - die[3]) < 0.01, f"pin {name} is not on the north edge")
        layers = {shape.getTechLayer().getName() for pin in pins for shape in pin.getBoxes()}
        check.expect(layers == {settings["PIN_LAYER"]}, f"pin {name} is on {sorted(layers)}")
        placed.append(((box[0] + box[2]) / 2, name))
    xs = [x for x, name in placed]
    check.expect(xs == sorted(xs) and len(set(xs)) == len(xs),
                 "pins are not west to east in the pin file's order: "
                 + ", ".join(f"{b} lies west of {a}" for (xa, a), (xb, b) in zip(placed, placed[1:]) if xb <= xa)[:300])

    # routing layers: signals from met1 to met4, met5 for the supplies alone
    check.expect(settings["MIN_ROUTING_LAYER"] == "met1" and settings["MAX_ROUTING_LAYER"] == "met4",
                 "the flow routes signals on "
                 f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, not met1 to met4")
    top = tech.getDB().getTech().findLayer(settings["MAX_ROUTING_LAYER"]).getRoutingLevel()
    high_signals = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high_signals.add(net.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() and shape.getTechLayer().getRoutingLevel() > top:
                    high_signals.add(net.getName())
    check.expect(not high_signals, f"signal wires above {settings['MAX_ROUTING_LAYER']}: {sorted(high_signals)[:3]}")
    supply_nets = {net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    check.expect(supply_nets == {"VPWR", "VGND"}, f"supply nets are {sorted(supply_nets)}, not VPWR and VGND")

    # scan: no plain flop, and every scan flop on one of the balanced chains
    plain = [inst.getName() for inst in cells if PLAIN_FLOP.match(inst.getMaster().getName())]
    check.expect(not plain, f"{len(plain)} flip-flops without scan, such as {plain[:3]}")
    scan_flops = {inst.getName() for inst in cells if SCAN_FLOP.match(inst.getMaster().getName())}
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    # scan enable, through the buffers and inverter pairs of its tree
    scan_enable = block.findBTerm("scan_en").getNet().getName()
    off_enable = []
    for name in scan_flops:
        net = block.findInst(name).findITerm("SCE").getNet()
        inversions = 0
        for _ in range(32):
            inst = driver(net) if net is not None else None
            if inst is None or not re.search(r"__(clk)?(buf|inv)_", inst.getMaster().getName()):
                break
            if re.search(r"__(clk)?inv_", inst.getMaster().getName()):
                inversions += 1
            net = inst.findITerm("A").getNet()
        if net is None or net.getName() != scan_enable or inversions % 2:
            off_enable.append(name)
    check.expect(not off_enable, f"{len(off_enable)} scan flops whose enable is not scan_en, such as {off_enable[:3]}")

    # clock gates: the RTL's slice gates take test_mode on their test enable, every gate that
    # synthesis inferred takes scan_en, so that the netlist keeps the RTL's function with scan_en low
    def source_port(net):
        inversions = 0
        for _ in range(32):
            inst = driver(net) if net is not None else None
            if inst is None or not re.search(r"__(clk)?(buf|inv)_", inst.getMaster().getName()):
                break
            if re.search(r"__(clk)?inv_", inst.getMaster().getName()):
                inversions += 1
            net = inst.findITerm("A").getNet()
        return None if net is None or inversions % 2 else net.getName()
    gates = [inst for inst in cells if re.match(r"^sky130_fd_sc_hd__s?dlclkp_\d+$", inst.getMaster().getName())]
    check.expect(gates, "no clock gate found")
    wrong_gates = []
    for inst in gates:
        port = "test_mode" if re.search(r"u_slice_cg", inst.getName()) else "scan_en"
        expected = block.findBTerm(port).getNet().getName()
        sce = inst.findITerm("SCE")
        found = source_port(sce.getNet()) if sce is not None else None
        if found != expected:
            wrong_gates.append(f"{inst.getName()} ({found} for {port})")
    check.expect(not wrong_gates, f"{len(wrong_gates)} of {len(gates)} clock gates whose test enable is not as specified, such as {wrong_gates[:3]}")

    chain_count = int(settings["SCAN_CHAINS"])
    lengths = []
    on_chains = set()
    for chain in range(chain_count):
        source = block.findBTerm(f"scan_in[{chain}]").getNet()
        net = block.findBTerm(f"scan_out[{chain}]").getNet()
        length = 0
        for _ in range(len(scan_flops) + 100):
            inst = driver(net) if net is not None else None
            if inst is None:
                break
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master):
                on_chains.add(inst.getName())
                length += 1
                net = inst.findITerm("SCD").getNet()
            else:
                pin = "D" if "dlxtn" in master else "A"
                net = inst.findITerm(pin).getNet() if inst.findITerm(pin) else None
            if net is not None and net.getName() == source.getName():
                break
        reached = net is not None and net.getName() == source.getName()
        check.expect(reached, f"chain {chain} does not lead from scan_out[{chain}] back to scan_in[{chain}]")
        lengths.append(length)
    print(f"scan chains {lengths}")
    check.expect(on_chains == scan_flops, f"{len(scan_flops - on_chains)} scan flops are on no chain")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, f"chains are not balanced: {lengths}")

    check.finish()
    for item in check.open:
        print(f"OPEN {item}")
    for fault in check.faults:
        print(f"FAIL {fault}")
    print("floorplan check:", "FAIL" if check.faults else ("OPEN" if check.open else "PASS"))
    sys.exit(1 if check.faults else 0)


main()
