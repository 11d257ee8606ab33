# Layout picture of prd by unit, from a placed or routed DEF
#
# klayout -zz -r flow/layout_picture.py -rd def_file=DEF -rd lefs="..." -rd out=PNG [-rd width=PIXELS]
#     [-rd by=unit]

import re
import sys

import pya

# colours by group, drawn in this order
GROUPS = [
    ("flow", "#a0a0a0", "added by the flow (clock trees, repair, hold)"),
    ("slice0", "#0072b2", "slice 0"),
    ("slice1", "#e69f00", "slice 1"),
    ("slice2", "#009e73", "slice 2"),
    ("top", "#cc3311", "top level (u_ingress, u_report, resets)"),
]
# colours by unit of a slice, the same in every slice
UNIT_GROUPS = [
    ("flow", "#a0a0a0", "added by the flow (clock trees, repair, hold)"),
    ("u_timing", "#882255", "slice timing"),
    ("u_fft", "#0072b2", "FFT engine"),
    ("u_tone", "#56b4e9", "tone sums"),
    ("u_hop", "#cc79a7", "hop scheduler"),
    ("u_corr", "#e69f00", "correlator"),
    ("u_acc", "#f0e442", "accumulator update"),
    ("u_est", "#009e73", "estimator"),
    ("u_rpt_fifo", "#6a3d9a", "report FIFO"),
    ("glue", "#505050", "slice glue"),
    ("top", "#cc3311", "top level (u_ingress, u_report, resets)"),
]
MACRO_TINTS = {"slice0": "#b3d4e8", "slice1": "#f7deb0", "slice2": "#b3e2d5", "top": "#f0c2b8"}
INPUT_COLOUR = "#202020"
OUTPUT_COLOUR = "#cc3311"
STRAP_COLOUR = "#9e8cc2"
TEXT_COLOUR = "#000000"

# sizes in pixels of the picture
TEXT_PIXELS = 11
PIN_PIXELS = 7
MARGIN_PIXELS = 6


# KLayout ends with status 0 on sys.exit with a message, so failures print and exit with 1.
def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def statements(lines):
    """DEF statements of one section, each as one string up to its semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, classes


def read_def(path):
    """Die, components, signal pins and met5 stripes of a DEF, up to its NETS section."""
    units, die = 1000.0, None
    components, pins, straps = [], [], []
    section, lines = None, []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                    section, lines = words[0], []
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "COMPONENTS":
                    components = [parse_component(text) for text in statements(lines)]
                elif section == "PINS":
                    pins = [pin for pin in map(parse_pin, statements(lines)) if pin]
                else:
                    straps = parse_straps(lines)
                section = None
                continue
            lines.append(line)
    if die is None:
        fail(f"no DIEAREA in {path}")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    components = [(name, cell, x * scale, y * scale, orient) for name, cell, x, y, orient in components if cell]
    pins = [(name, direction, x * scale, y * scale) for name, direction, x, y in pins]
    straps = [tuple(value * scale for value in strap) for strap in straps]
    return die, components, pins, straps


def parse_component(text):
    words = text.split()
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if len(words) < 3 or not match:
        return (words[1] if len(words) > 1 else "", None, 0, 0, "N")
    return (words[1], words[2], float(match.group(1)), float(match.group(2)), match.group(3))


def parse_pin(text):
    if "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text:
        return None
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
    if not place:
        return None
    return (text.split()[1], direction.group(1) if direction else "INPUT",
            float(place.group(1)), float(place.group(2)))


def parse_straps(lines):
    """Boxes of the met5 segments of the special nets."""
    straps = []
    for line in lines:
        match = re.search(r"(?:ROUTED|NEW) met5 (\d+) .*?\( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)", line)
        if not match:
            continue
        half = float(match.group(1)) / 2
        x1, y1 = float(match.group(2)), float(match.group(3))
        x2 = x1 if match.group(4) == "*" else float(match.group(4))
        y2 = y1 if match.group(5) == "*" else float(match.group(5))
        straps.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return straps


def group_of(name):
    plain = name.replace("\\", "")
    if BY_UNIT:
        unit = re.match(r"g_slice\[\d\]\.u_slice/(u_[a-z_]+)/", plain)
        if unit:
            return unit.group(1)
        if re.match(r"g_slice\[\d\]\.", plain):
            return "glue"
        if plain.startswith("u_") or re.fullmatch(r"_\d+_", plain):
            return "top"
        return "flow"
    slice_match = re.match(r"g_slice\[(\d)\]", plain) or re.search(r"g_slice_(\d)_", plain)
    if slice_match:
        return "slice" + slice_match.group(1)
    if plain.startswith("u_") or re.fullmatch(r"_\d+_", plain):
        return "top"
    return "flow"


def macro_group(name):
    slice_match = re.match(r"g_slice\[(\d)\]", name.replace("\\", ""))
    return "slice" + slice_match.group(1) if slice_match else "top"


def macro_label(name):
    plain = name.replace("\\", "")
    unit = re.search(r"(u_\w+)\.u_macro$", plain)
    return unit.group(1) if unit else plain.split("/")[-1]


def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


def add_layer(view, index, colour, fill=True, frame=None):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


def add_text(shapes, text, x, y):
    label = pya.DText(text, x, y)
    label.halign = pya.HAlign.HAlignLeft
    label.valign = pya.VAlign.VAlignTop
    shapes.insert(label)


BY_UNIT = globals().get("by", "slice") == "unit"
if BY_UNIT:
    GROUPS = UNIT_GROUPS


def main():
    pixels = int(globals().get("width", 800))
    sizes, classes = read_lef(lefs.split())
    die, components, pins, straps = read_def(def_file)
    die_box = pya.DBox(*die)

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    indexes = {}
    for number, key in enumerate([group for group, _, _ in GROUPS] + ["die", "input", "output", "strap", "text"]
                                 + ["macro_" + group for group in MACRO_TINTS]):
        indexes[key] = layout.layer(number + 1, 0)

    # standard cells and SRAMs by group
    counts = {group: 0 for group, _, _ in GROUPS}
    macros = []
    unknown = set()
    for name, cell, x, y, orient in components:
        if cell not in sizes:
            unknown.add(cell)
            continue
        kind = classes.get(cell, "CORE")
        if kind in ("SPACER", "WELLTAP") or re.search(r"__(fill|tap|decap)", cell):
            continue
        box = placed_box(x, y, orient, sizes[cell])
        if kind in ("BLOCK", "RING"):
            group = macro_group(name)
            macros.append((name, group, box))
            top.shapes(indexes["macro_" + group]).insert(box)
            continue
        group = group_of(name)
        counts[group] += 1
        top.shapes(indexes[group]).insert(box)
    if unknown:
        fail(f"no LEF size for {len(unknown)} cells, such as {sorted(unknown)[0]}")
    if not macros or not sum(counts.values()):
        fail("no SRAM or no standard cell placed in the DEF")
    if not pins or not straps:
        fail(f"{len(pins)} signal pins and {len(straps)} met5 strap segments in the DEF")

    # die, straps, pins, labels
    scale = die_box.width() / pixels
    text_height = TEXT_PIXELS * scale
    top.shapes(indexes["die"]).insert(die_box)
    for strap in straps:
        top.shapes(indexes["strap"]).insert(pya.DBox(*strap))
    pin_length = PIN_PIXELS * scale
    for name, direction, x, y in pins:
        tick = pya.DBox(x - scale, die_box.top, x + scale, die_box.top + pin_length)
        if y < die_box.center().y:
            tick = pya.DBox(x - scale, die_box.bottom - pin_length, x + scale, die_box.bottom)
        top.shapes(indexes["output" if direction == "OUTPUT" else "input"]).insert(tick)
    for name, group, box in macros:
        label = macro_label(name)
        add_text(top.shapes(indexes["text"]), label, box.left + text_height * 0.4, box.top - text_height * 0.3)

    # legend under the die
    entries = GROUPS[1:] + GROUPS[:1]
    entries += [("macro_slice0", MACRO_TINTS["slice0"], "SRAM, tinted by its slice"),
                ("input", INPUT_COLOUR, "input pin"), ("output", OUTPUT_COLOUR, "output pin"),
                ("strap", STRAP_COLOUR, "met5 power strap")]
    row_height = text_height * 1.6
    columns = 2
    column_width = die_box.width() / columns
    rows = (len(entries) + columns - 1) // columns
    legend_top = die_box.bottom - text_height * 1.5
    for number, (key, colour, label) in enumerate(entries):
        x = die_box.left + (number // rows) * column_width
        y = legend_top - (number % rows + 1) * row_height
        swatch = pya.DBox(x, y, x + text_height * 1.6, y + text_height)
        top.shapes(indexes[key]).insert(swatch)
        add_text(top.shapes(indexes["text"]), label, swatch.right + text_height * 0.6, swatch.top)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    # Labels are drawn in the viewer's own font, at a fixed size in pixels.
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    view.set_config("text-color", TEXT_COLOUR)
    view.show_layout(layout, False)
    view.clear_layers()
    for group, colour, _ in GROUPS:
        add_layer(view, indexes[group], colour)
    for group, colour in MACRO_TINTS.items():
        add_layer(view, indexes["macro_" + group], colour, frame="#303030")
    add_layer(view, indexes["strap"], STRAP_COLOUR)
    add_layer(view, indexes["die"], "#000000", fill=False)
    add_layer(view, indexes["input"], INPUT_COLOUR)
    add_layer(view, indexes["output"], OUTPUT_COLOUR)
    add_layer(view, indexes["text"], TEXT_COLOUR)
    view.max_hier()

    margin = MARGIN_PIXELS * scale
    picture = pya.DBox(die_box.left - margin, legend_top - rows * row_height - margin,
                       die_box.right + margin, die_box.top + pin_length + margin)
    height = int(round(pixels * picture.height() / picture.width()))
    view.save_image_with_options(out, pixels, height, 0, 1, 0, picture, False)
    summary = ", ".join(f"{group} {count}" for group, count in counts.items())
    print(f"layout_picture: {out} {pixels}x{height}, cells {summary}, {len(macros)} SRAMs, "
          f"{len(pins)} pins, {len(straps)} met5 strap segments")


main()
