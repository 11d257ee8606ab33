"""Picture of the top of the clk tree in a placed or routed DEF: each clock buffer and clock gate
down to a given depth below the clk pin as a dot coloured by its depth (dark blue at the pin to
red), a line from each to the tree cells it drives, clock gates as large dots, and the SRAM
outlines in grey. Writes SVG; the Makefile turns it into PNG."""

import argparse
import re
import sys

TREE_CELL = re.compile(r"__(clkbuf|clkinv|sdlclkp|dlclkp)_")
COLOURS = ["#1f3b99", "#2f6fd0", "#28a0c8", "#2fb58a", "#7cc142", "#d8c21c", "#f08c1a", "#e0471c",
           "#b5153f"]


def colour(level, levels):
    return COLOURS[min(len(COLOURS) - 1, (level - 1) * len(COLOURS) // max(levels, 1))]


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, float(x) / units, float(y) / units, orient)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split(";"):
        name = re.search(r"- (\S+) \+ NET", block)
        place = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", block)
        if name and place:
            pins[name.group(1)] = (float(place.group(1)) / units, float(place.group(2)) / units)
    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        head = block.split("+", 1)[0]
        nets.append(re.findall(r"\( (\S+) (\S+) \)", head))
    return die, components, pins, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", type=int, default=9)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    tree = {name for name, (master, *_rest) in components.items() if TREE_CELL.search(master)}
    if not tree:
        sys.exit("clock_picture: no clock tree cells in the DEF")

    # edges from each tree cell's output net to the tree cells it drives, and the root at the pin
    children = {}
    root_loads = []
    for connections in nets:
        drivers = [inst for inst, pin in connections if inst in tree and pin in ("X", "Y", "GCLK")]
        loads = [inst for inst, pin in connections if inst in tree and pin in ("A", "CLK")]
        if ("PIN", "clk") in connections:
            root_loads.extend(loads)
        for driver in drivers:
            children.setdefault(driver, []).extend(loads)
    if not root_loads:
        sys.exit("clock_picture: the clk pin drives no tree cell")

    depth = {}
    frontier = [(inst, 1) for inst in root_loads]
    while frontier:
        inst, level = frontier.pop()
        if inst in depth and depth[inst] <= level:
            continue
        depth[inst] = level
        frontier.extend((child, level + 1) for child in children.get(inst, []))

    width, height = die[2] - die[0], die[3] - die[1]
    scale = 800.0 / width
    image_height = height * scale + 34

    def point(x, y):
        return x * scale, (height - y) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="800" height="{image_height:.0f}" '
           '>',
           f'<rect x="0" y="0" width="800" height="{image_height:.0f}" fill="white"/>',
           f'<rect x="0" y="0" width="800" height="{height * scale:.1f}" fill="none" stroke="#555"/>']
    for name, (master, x, y, orient) in components.items():
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            left, top = point(x, y + h)
            out.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                       'fill="#e8e8e8" stroke="#999"/>')
    shown = 0
    shown_cells = {inst for inst, level in depth.items() if level <= args.levels}
    for driver, loads in children.items():
        if driver not in shown_cells:
            continue
        _, x0, y0, _ = components[driver]
        for load in loads:
            if load not in shown_cells:
                continue
            _, x1, y1, _ = components[load]
            a, b = point(x0, y0)
            c, d = point(x1, y1)
            out.append(f'<line x1="{a:.1f}" y1="{b:.1f}" x2="{c:.1f}" y2="{d:.1f}" '
                       f'stroke="{colour(depth[driver], args.levels)}" stroke-width="1"/>')
    if "clk" in pins:
        px, py = point(*pins["clk"])
        for load in root_loads:
            _, x1, y1, _ = components[load]
            c, d = point(x1, y1)
            out.append(f'<line x1="{px:.1f}" y1="{py:.1f}" x2="{c:.1f}" y2="{d:.1f}" stroke="#000" stroke-width="1"/>')
    for inst in shown_cells:
        master, x, y, _ = components[inst]
        cx, cy = point(x, y)
        radius = 4.0 if "dlclkp" in master else 2.0
        out.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="{radius}" fill="{colour(depth[inst], args.levels)}"/>')
        shown += 1
    deepest = max(depth.values())
    legend_y = height * scale + 20
    for level in range(1, args.levels + 1):
        out.append(f'<circle cx="{20 + level * 24}" cy="{legend_y:.0f}" r="6" fill="{colour(level, args.levels)}"/>')
    out.append("</svg>")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"clock_picture: {args.out}, {shown} of {len(depth)} tree cells drawn, levels 1 to {args.levels} "
          f"of {deepest}; the key under the picture runs from level 1 (left) to {args.levels}")


if __name__ == "__main__":
    main()
