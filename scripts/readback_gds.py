"""Read-back of the hand-off GDS of prd against its LEF abstract and netlist."""

import argparse
import collections
import re
import sys

import klayout.db as pya

# sky130 GDS layers of the routing metals, and the datatypes of drawing, pins and labels
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING_DATATYPE = 20
PIN_DATATYPE = 16
LABEL_DATATYPE = 5


def fail(message):
    print(f"readback: gds FAILED: {message}")
    sys.exit(1)


def read_lef(path, dbu):
    """Size, pins {name: (use, [(layer, box)])} and obstructions {layer: [box]} of the one macro
    in an abstract, in database units."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} not read: {error}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")

    def boxes(body):
        found = []
        layer = None
        for line in body.splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                if layer is None or len(fields) != 6:
                    fail(f"a RECT in {path} has no layer or not four numbers: {line.strip()}")
                found.append((layer, pya.Box(*(round(float(value) / dbu) for value in fields[1:5]))))
        return found

    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+) ;", body)
        shapes = boxes(body)
        if not shapes:
            fail(f"pin {name} of {path} has no shape")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        fail(f"no OBS in {path}")
    blocked = collections.defaultdict(list)
    for layer, box in boxes(obstruction.group(1)):
        blocked[layer].append(box)
    return float(size.group(1)), float(size.group(2)), pins, blocked


def netlist_macros(path, prefix):
    """Instances in the netlist of each master whose name begins with prefix."""
    counts = collections.Counter()
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(" + prefix + r"\S*)\s+\S+\s+\(", line)
                if match:
                    counts[match.group(1)] += 1
    except OSError as error:
        fail(f"{path} not read: {error}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="prd")
    parser.add_argument("--macro-prefix", default="sky130_sram_")
    args = parser.parse_args()

    layout = pya.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} not read: {error}")
    dbu = layout.dbu
    width, height, pins, blocked = read_lef(args.lef, dbu)
    expected_macros = netlist_macros(args.netlist, args.macro_prefix)
    if not expected_macros:
        fail(f"no {args.macro_prefix}* instance in {args.netlist}")

    tops = layout.top_cells()
    if [cell.name for cell in tops] != [args.top]:
        fail(f"top cells {[cell.name for cell in tops]}, expected {args.top}")
    top = tops[0]

    box = top.dbbox()
    if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != (0, 0, width, height):
        fail(f"bounding box {box} against the LEF's 0,0;{width},{height}")

    placed = collections.Counter(
        layout.cell(instance.cell_index).name for instance in top.each_inst()
        if layout.cell(instance.cell_index).name.startswith(args.macro_prefix)
    )
    if placed != expected_macros:
        fail(f"macros {dict(placed)} in the GDS, {dict(expected_macros)} in the netlist")
    for name in placed:
        cell = layout.cell(name)
        if cell.is_ghost_cell() or cell.bbox().empty() or not cell.child_cells():
            fail(f"macro {name} has no layout of its own")

    def top_layer(layer_name, datatype):
        index = layout.find_layer(METAL_LAYERS[layer_name], datatype)
        return None if index is None else index

    # Every pin of the LEF has a pin shape of exactly its box in the GDS, drawn metal under it
    # (the chip's wires join the drawing, not the pin layer), and a signal pin its label.
    pin_shapes = {}
    labels = collections.defaultdict(list)
    for layer_name in METAL_LAYERS:
        index = top_layer(layer_name, PIN_DATATYPE)
        pin_shapes[layer_name] = pya.Region(top.shapes(index)) if index is not None else pya.Region()
        index = top_layer(layer_name, LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels[shape.text_string].append((layer_name, shape.text.trans.disp))

    def drawn(layer_name, box=None):
        index = top_layer(layer_name, DRAWING_DATATYPE)
        if index is None:
            return pya.Region()
        if box is None:
            return pya.Region(top.begin_shapes_rec(index))
        return pya.Region(top.begin_shapes_rec_touching(index, box))

    signals = 0
    for name, (use, shapes) in pins.items():
        for layer_name, pin_box in shapes:
            if layer_name not in METAL_LAYERS:
                fail(f"pin {name} has a shape on {layer_name}, which is no routing metal")
            if pin_shapes[layer_name].covering(pya.Region(pin_box)).is_empty():
                fail(f"pin {name}: no {layer_name} pin shape covers its LEF box {pin_box.to_dtype(dbu)}")
            if not (pya.Region(pin_box) - drawn(layer_name, pin_box)).is_empty():
                fail(f"pin {name}: its {layer_name} box {pin_box.to_dtype(dbu)} is not all drawn metal")
        if use in ("POWER", "GROUND"):
            continue
        signals += 1
        layer_name, pin_box = shapes[0]
        if not any(layer == layer_name and pin_box.contains(point) for layer, point in labels.get(name, [])):
            fail(f"pin {name} has no label inside its {layer_name} box in the GDS")

    # met5 holds the straps alone: every met5 shape of the layout, the macros' included, lies
    # under the LEF's met5 pins and obstructions.
    met5_lef = pya.Region()
    for strap in blocked.get("met5", []):
        met5_lef.insert(strap)
    for use, shapes in pins.values():
        for layer, end in shapes:
            if layer == "met5":
                met5_lef.insert(end)
    stray = drawn("met5") - met5_lef
    if not stray.is_empty():
        fail(f"{stray.count()} met5 shapes lie outside the LEF's straps, such as {stray.bbox().to_dtype(dbu)}")

    macros = ", ".join(f"{count} {name}" for name, count in sorted(placed.items()))
    print(
        f"readback: gds top {top.name}, bounding box {box.width():.3f} x {box.height():.3f} um as in the LEF, "
        f"{layout.cells()} cells, macros as in the netlist ({macros}), {signals} signal pins labelled and "
        f"{len(pins) - signals} supply pins, each on drawn metal at its LEF box, "
        f"met5 only under the LEF's straps"
    )
    print("readback: gds passed")


if __name__ == "__main__":
    main()
