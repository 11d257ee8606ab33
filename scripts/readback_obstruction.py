"""Read-back of the hand-off GDS of prd against the obstructions and pins of its LEF abstract."""

import argparse
import collections
import re
import sys

import klayout.db as pya

# sky130 GDS layer numbers of the metals. A metal is every datatype of its number but the one
# that holds the vias up to the next metal; labels are texts and have no area.
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
VIA_DATATYPE = 44
STRAP_LAYER = "met5"

# Words of a pin or obstruction that carry no shape. Any other line, a POLYGON or a VIA among
# them, stops the check, since its shape would be missing from what the GDS is held to.
ATTRIBUTES = ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
              "GROUNDSENSITIVITY", "TAPERRULE")


def fail(message):
    print(f"readback: obstruction FAILED: {message}")
    sys.exit(1)


def read_lef(path, dbu):
    """Pin and obstruction shapes {layer: Region} of the one macro in an abstract, and its size."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} not read: {error}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")

    def shapes(body, found):
        layer = None
        for line in body.splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                if layer is None or len(fields) != 6 or fields[5] != ";":
                    fail(f"a RECT in {path} has no layer or not four numbers: {line.strip()}")
                try:
                    box = pya.Box(*(round(float(value) / dbu) for value in fields[1:5]))
                except ValueError:
                    fail(f"a RECT in {path} is not read: {line.strip()}")
                found[layer].insert(box)
            elif fields and fields[0] not in ATTRIBUTES and not fields[0].startswith("ANTENNA"):
                fail(f"a line of {path} is not read: {line.strip()}")

    pins = collections.defaultdict(pya.Region)
    pin_count = 0
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        shapes(body, pins)
        pin_count += 1
    if not pin_count:
        fail(f"no PIN in {path}")
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        fail(f"no OBS in {path}")
    blocked = collections.defaultdict(pya.Region)
    shapes(obstruction.group(1), blocked)
    width, height = (round(float(value) / dbu) for value in size.groups())
    return pya.Box(0, 0, width, height), pin_count, pins, blocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="prd")
    parser.add_argument("--examples", type=int, default=3, help="places named for each layer outside")
    args = parser.parse_args()

    layout = pya.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} not read: {error}")
    dbu = layout.dbu
    die, pin_count, pins, blocked = read_lef(args.lef, dbu)

    tops = [cell for cell in layout.top_cells() if cell.name == args.top]
    if not tops:
        fail(f"no top cell {args.top} in {args.gds}")
    top = tops[0]

    # Each layer's shapes are taken only where they touch the part of the layout that the LEF
    # leaves open, so that the cells' and SRAMs' metal is never flattened as a whole.
    faults = []
    for layer_name, number in METAL_LAYERS.items():
        indexes = [
            index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype != VIA_DATATYPE
        ]
        if all(top.bbox(index).empty() for index in indexes):
            fail(f"no {layer_name} shapes ({number}/*) in {args.gds}")
        frame = pya.Box(die)
        for index in indexes:
            frame += top.bbox(index)
        if layer_name not in blocked:
            fail(f"the LEF has no {layer_name} obstruction")

        allowed = blocked[layer_name] + pins.get(layer_name, pya.Region())
        open_area = pya.Region(frame.enlarged(1, 1)) - allowed
        touching = pya.Region()
        for index in indexes:
            touching.insert(pya.RecursiveShapeIterator(layout, top, index, open_area, False))
        outside = (touching & open_area).merged()
        area = outside.area() * dbu * dbu
        kind = "straps" if layer_name == STRAP_LAYER else "obstructions and pins"
        line = f"readback: obstruction {layer_name} {area:.3f} um2 outside the LEF's {kind}"
        if not outside.is_empty():
            places = sorted(outside.each(), key=lambda polygon: -polygon.area())[: args.examples]
            line += f" (pieces: {outside.count()}, the largest at " + ", ".join(
                str(polygon.bbox().to_dtype(dbu)) for polygon in places
            ) + ")"
            faults.append(f"{layer_name} {area:.3f} um2")
        print(line)

    if faults:
        fail(f"GDS metal outside the LEF: {', '.join(faults)}")
    print(
        f"readback: obstruction {args.top} {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um, {pin_count} pins: "
        f"li1 to met4 within the LEF's obstructions and pins, {STRAP_LAYER} within its straps "
        f"({blocked[STRAP_LAYER].count() + pins[STRAP_LAYER].count()} shapes)"
    )
    print("readback: obstruction passed")


if __name__ == "__main__":
    main()
