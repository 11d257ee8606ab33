"""LEF abstract of a routed block, written from its DEF."""

import argparse
import re
import sys
from collections import defaultdict

# Layers below met5 are closed over the whole block but for each pin's own shape, which the chip
# reaches from outside the north edge. A window of 0.46 um round the pins took in wires of other
# nets, some 0.18 um from a pin, that a chip route landing there could short. met5 is closed only
# under the straps, so the chip can route on it between them.
CLOSED_LAYERS = ("li1", "met1", "met2", "met3", "met4")
STRAP_LAYER = "met5"

# (x, y) of a pin shape for each DEF orientation, given the shape's own (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def sections(path, names):
    """Lines of the named DEF sections, and the header lines before the first section."""
    found = defaultdict(list)
    header = []
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None:
                if word in names:
                    current = word
                elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    current = "skip:" + word
                else:
                    header.append(line)
                continue
            if word == "END" and line.split()[1:2] == [current.removeprefix("skip:")]:
                current = None
                continue
            if not current.startswith("skip:"):
                found[current].append(line)
    return header, found


def statements(lines):
    """DEF statements, each from its '-' to its ';', as one string."""
    text = " ".join(line.strip() for line in lines)
    for part in text.split(" ;"):
        part = part.strip()
        if part.startswith("- "):
            yield part[2:]


def read_pins(lines):
    pins = {}
    for statement in statements(lines):
        name = statement.split()[0]
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        match = re.search(r"\+ DIRECTION (\w+)", statement)
        if match:
            pin["direction"] = match.group(1)
        match = re.search(r"\+ USE (\w+)", statement)
        if match:
            pin["use"] = match.group(1)
        # Each port holds layer shapes and ends with its placement.
        for port in statement.split("+ PORT")[1:] or [statement]:
            shapes = re.findall(
                r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port
            )
            placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not shapes or not placement:
                continue
            px, py, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, *corners in shapes:
                x0, y0, x1, y1 = map(int, corners)
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                pin["shapes"].append(
                    (layer, min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py)
                )
        pins[name] = pin
    return pins


def read_components(lines):
    masters = {}
    for line in lines:
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "-":
            masters[fields[1]] = fields[2]
    return masters


def read_port_connections(lines, port_nets):
    """Instance pins of each net that a block pin is on."""
    connections = {}
    for statement in statements(lines):
        name = statement.split()[0]
        if name not in port_nets:
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        connections[name] = [
            (instance, pin)
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)
            if instance != "PIN"
        ]
    return connections


def read_antenna_areas(paths):
    """{(master, pin): (gate area, diffusion area)} from cell and macro LEFs, in um2."""
    areas = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master, pin = fields[1], None
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                    areas.setdefault((master, pin), [0.0, 0.0])
                elif fields[0] == "END" and pin and fields[1:2] == [pin]:
                    pin = None
                elif pin and fields[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    slot = 0 if fields[0] == "ANTENNAGATEAREA" else 1
                    areas[(master, pin)][slot] += float(fields[1])
    return areas


def window_rects(width, height, windows):
    """Rectangles that cover (0, 0)-(width, height) apart from the given windows, which all
    touch the top edge."""
    if not windows:
        return [(0, 0, width, height)]
    floor = min(window[1] for window in windows)
    rects = [(0, 0, width, floor)]
    x = 0
    for x0, y0, x1, _ in sorted(windows):
        if x0 > x:
            rects.append((x, floor, x0, height))
        if y0 > floor:
            rects.append((max(x0, x), floor, x1, y0))
        x = max(x, x1)
    if x < width:
        rects.append((x, floor, width, height))
    return [rect for rect in rects if rect[2] > rect[0] and rect[3] > rect[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEFs, for antenna areas")
    parser.add_argument("--clearance", type=float, default=0.0,
                        help="free room round each signal pin on its own layer, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, found = sections(args.def_file, ("COMPONENTS", "PINS", "NETS"))
    text = "".join(header)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit("abstract: the DIEAREA is not one rectangle")
    die_x0, die_y0, die_x1, die_y1 = map(int, die.groups())
    if (die_x0, die_y0) != (0, 0):
        sys.exit("abstract: the die does not start at the origin")

    # Input pins carry the gate area that they drive and outputs the diffusion area of their
    # driver, because the chip's antenna repair sees nothing of the block's cells otherwise.
    pins = read_pins(found["PINS"])
    if not pins:
        sys.exit("abstract: no pins in the DEF")
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    masters = read_components(found["COMPONENTS"])
    connections = read_port_connections(found["NETS"], set(signal_pins))
    areas = read_antenna_areas(args.lef)
    lost = [name for name in signal_pins if name not in connections]
    if lost:
        sys.exit(f"abstract: {len(lost)} pins have no net in the DEF, such as {lost[0]}")

    def um(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    def rect(box):
        return "RECT " + " ".join(um(value) for value in box) + " ;"

    out = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {design}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {design} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(die_x1)} BY {um(die_y1)} ;",
        "  SYMMETRY X Y ;",
    ]

    windows = defaultdict(list)
    clearance = round(args.clearance * units)
    missing_areas = 0
    for name, pin in signal_pins.items():
        gate = diffusion = 0.0
        for instance, instance_pin in connections[name]:
            key = (masters.get(instance), instance_pin)
            if key not in areas:
                missing_areas += 1
                continue
            gate += areas[key][0]
            diffusion += areas[key][1]
        out += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        if pin["direction"] == "INPUT" and gate:
            out.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if pin["direction"] == "OUTPUT" and diffusion:
            out.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        out.append("    PORT")
        for layer, *box in pin["shapes"]:
            out += [f"      LAYER {layer} ;", f"        {rect(box)}"]
            x0, y0, x1, y1 = box
            if y1 != die_y1:
                sys.exit(f"abstract: pin {name} does not reach the north edge")
            windows[layer].append((x0 - clearance, y0 - clearance, x1 + clearance, die_y1))
        out += ["    END", f"  END {name}"]

    # A supply pin's shapes that span the die are its straps, and the short ones at either end
    # are where the chip joins them.
    straps = []
    for name, pin in supply_pins.items():
        ends = [box for box in pin["shapes"] if box[0] == STRAP_LAYER and (box[1] > die_x0 or box[3] < die_x1)]
        spans = [box for box in pin["shapes"] if box[0] == STRAP_LAYER and box not in ends]
        if not ends or not spans:
            sys.exit(f"abstract: supply pin {name} has no {STRAP_LAYER} straps with ends")
        out += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        for layer, *box in ends:
            out += ["    PORT", f"      LAYER {layer} ;", f"        {rect(box)}", "    END"]
        out.append(f"  END {name}")
        for _, x0, y0, x1, y1 in spans:
            west = [box[3] for box in ends if box[1] == x0 and (box[2], box[4]) == (y0, y1)]
            east = [box[1] for box in ends if box[3] == x1 and (box[2], box[4]) == (y0, y1)]
            straps.append((max(west, default=x0), y0, min(east, default=x1), y1))

    out.append("  OBS")
    for layer in CLOSED_LAYERS:
        out.append(f"    LAYER {layer} ;")
        out += [f"      {rect(box)}" for box in window_rects(die_x1, die_y1, windows.get(layer, []))]
    out.append(f"    LAYER {STRAP_LAYER} ;")
    out += [f"      {rect(box)}" for box in sorted(straps, key=lambda box: box[1])]
    out += ["  END", f"END {design}", "", "END LIBRARY", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(
        f"abstract: {args.out} {um(die_x1)} x {um(die_y1)} um, {len(signal_pins)} signal pins, "
        f"{len(supply_pins)} supply pins with {len(straps)} {STRAP_LAYER} straps, "
        f"{missing_areas} instance pins without antenna areas"
    )


if __name__ == "__main__":
    main()
