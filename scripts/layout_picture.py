#!/usr/bin/env python3
"""Draws the placed cells of a DEF by unit, with the macros and the pins, as SVG or PNG."""
import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = "/opt/orfs/flow/platforms/asap7"

# UNITS
# The first instance name prefix that matches gives the unit.
UNITS = [
    ("coverage window", ("u_coverage_window.",), "#1f77b4"),
    ("kernel bank", ("u_kernel_bank.",), "#9467bd"),
    ("reference renderer", ("u_reference_renderer.",), "#2ca02c"),
    ("classifier", ("u_classifier.",), "#d62728"),
    ("aligner", ("u_aligner.",), "#ff7f0e"),
    ("alignment tracker", ("u_alignment_tracker.",), "#8c564b"),
    ("stream control and packer", ("u_stream_control.", "u_result_packer."), "#e377c2"),
    ("register port and file", ("u_register_port.", "u_register_file.", "u_reg_reset"), "#17becf"),
]
OTHER = ("clock tree, ports and repair", "#7f7f7f")
SPARE = re.compile(r"^(spare_\d+)_")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

PIN_GROUPS = [
    ("coverage", "cov_", "#1f77b4"),
    ("captured", "cap_", "#ff7f0e"),
    ("clock and reset", ("clk", "rst_n"), "#000000"),
    ("result", "res_", "#e377c2"),
    ("register port", "reg_", "#17becf"),
    ("scan", "scan_", "#7f7f7f"),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / dbu, float(y) / dbu, orient))
    pins = []
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for entry in section.split(";")[1:]:
            match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match and "+ USE SIGNAL" in entry or (match and "USE" not in entry):
                name, x, y = match.groups()
                pins.append((name.replace("\\", ""), float(x) / dbu, float(y) / dbu))
    nets = []
    if "\nNETS" in text:
        section = text[text.index("\nNETS"):text.index("END NETS")]
        for entry in section.split(";")[1:]:
            head = entry.split("+", 1)[0]
            if "USE CLOCK" in entry:
                continue
            members = [(name.replace("\\", ""), pin) for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                       if name != "PIN"]
            drivers = [name for name, pin in members if pin in OUTPUT_PINS]
            if len(drivers) == 1 and 1 < len(members) <= 40:
                nets.append((drivers[0], [name for name, pin in members if name != drivers[0]]))
    return die, components, pins, nets


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return len(UNITS)


def pin_colour(name):
    for _, prefix, colour in PIN_GROUPS:
        prefixes = prefix if isinstance(prefix, tuple) else (prefix,)
        for item in prefixes:
            if name == item or (item.endswith("_") and name.startswith(item)):
                return colour
    return "#000000"


def blend(colour, share):
    """Mixes a unit colour with white by the bin's cell density."""
    share = max(0.15, min(1.0, share))
    red, green, blue = (int(colour[i:i + 2], 16) for i in (1, 3, 5))
    mixed = [round(255 - (255 - value) * share) for value in (red, green, blue)]
    return "#%02x%02x%02x" % tuple(mixed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output", help="a .svg or .png file")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--title", default="")
    parser.add_argument("--used", help="spare cells that a patch uses, a name a line, drawn red")
    args = parser.parse_args()
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.strip() for line in handle if line.strip() and not line.startswith("#")}

    lefs = [os.path.join(PLATFORM, "lef", name) for name in os.listdir(os.path.join(PLATFORM, "lef"))
            if name.endswith(".lef") and ("_1x_" in name or name.startswith("fakeram"))]
    sizes = read_lef_sizes(lefs)
    die, components, pins, nets = read_def(args.def_file)

    # Synthesis names only the registers by their unit. Every other cell takes
    # the unit of the nearest named cell in its fan-out, so that logic belongs
    # to the registers it feeds. Clock nets and nets of more than 40 pins are
    # left out, and what stays unnamed (port buffers, for example) then takes
    # the unit of its driver.
    unit = {name: unit_of(name) for name, *_ in components}
    drivers_of = defaultdict(list)
    loads_of = defaultdict(list)
    for driver, loads in nets:
        loads_of[driver].extend(loads)
        for load in loads:
            drivers_of[load].append(driver)
    for links in (drivers_of, loads_of):
        frontier = [name for name, value in unit.items() if value < len(UNITS)]
        while frontier:
            following = []
            for name in frontier:
                for peer in links[name]:
                    if unit.get(peer) == len(UNITS):
                        unit[peer] = unit[name]
                        following.append(peer)
            frontier = following
    width, height = die[2] - die[0], die[3] - die[1]

    # CELL DENSITY BY UNIT
    columns = int(width / args.bin) + 1
    rows = int(height / args.bin) + 1
    area = defaultdict(lambda: [0.0] * (len(UNITS) + 1))
    macros = []
    clusters = {}
    used_places = []
    counted = [0] * (len(UNITS) + 1)
    for name, master, x, y, orient in components:
        if master not in sizes:
            print(f"no size for master {master}", file=sys.stderr)
            return 1
        cell_width, cell_height = sizes[master]
        spare = SPARE.match(name)
        if name in used:
            used_places.append((x, y, cell_width, cell_height))
        if spare:
            box = clusters.setdefault(spare.group(1), [x, y, x + cell_width, y + cell_height, 0])
            box[:4] = [min(box[0], x), min(box[1], y), max(box[2], x + cell_width), max(box[3], y + cell_height)]
            box[4] += 1
            continue
        if master.startswith("fakeram"):
            macros.append((name, master, x, y, cell_width, cell_height))
            continue
        if PHYSICAL.match(master):
            continue
        counted[unit[name]] += 1
        centre = (int((x + cell_width / 2) / args.bin), int((y + cell_height / 2) / args.bin))
        area[centre][unit[name]] += cell_width * cell_height

    # DRAWING
    scale = args.scale
    legend_height = 20 * ((len(UNITS) + 2) // 3 + 1) + 30
    picture_width = width * scale
    picture_height = height * scale
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{picture_width + 20:.0f}" '
           f'height="{picture_height + legend_height + 20:.0f}" font-family="DejaVu Sans">',
           f'<rect width="100%" height="100%" fill="white"/>',
           f'<g transform="translate(10,10)">',
           f'<rect x="0" y="0" width="{picture_width:.1f}" height="{picture_height:.1f}" '
           f'fill="#fafafa" stroke="black" stroke-width="1"/>']
    bin_area = args.bin * args.bin
    for (column, row), shares in area.items():
        total = sum(shares)
        main = max(range(len(shares)), key=lambda index: shares[index])
        colour = UNITS[main][2] if main < len(UNITS) else OTHER[1]
        px = column * args.bin * scale
        py = picture_height - (row + 1) * args.bin * scale
        out.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{args.bin * scale:.1f}" '
                   f'height="{args.bin * scale:.1f}" fill="{blend(colour, total / bin_area / 0.8)}"/>')
    for name, master, x, y, cell_width, cell_height in macros:
        px, py = x * scale, picture_height - (y + cell_height) * scale
        label = name.split(".u_macro")[0].split(".")[-1]
        out.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{cell_width * scale:.1f}" '
                   f'height="{cell_height * scale:.1f}" fill="#d9d9d9" stroke="black" stroke-width="1"/>')
        out.append(f'<text x="{px + cell_width * scale / 2:.1f}" y="{py + cell_height * scale / 2:.1f}" '
                   f'font-size="11" text-anchor="middle" transform="rotate(-90 {px + cell_width * scale / 2:.1f} '
                   f'{py + cell_height * scale / 2:.1f})">{label}</text>')
    for left, bottom, right, top, count in clusters.values():
        px, py = left * scale - 1.5, picture_height - top * scale - 1.5
        out.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{(right - left) * scale + 3:.1f}" '
                   f'height="{(top - bottom) * scale + 3:.1f}" fill="black" stroke="white" stroke-width="1"/>')
    for x, y, cell_width, cell_height in used_places:
        px, py = x * scale - 1, picture_height - (y + cell_height) * scale - 1
        out.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{max(cell_width * scale, 4) + 2:.1f}" '
                   f'height="{max(cell_height * scale, 4) + 2:.1f}" fill="red" stroke="white" stroke-width="0.5"/>')
    for name, x, y in pins:
        px, py = x * scale, picture_height - y * scale
        out.append(f'<rect x="{px - 0.8:.1f}" y="{py - 6:.1f}" width="1.6" height="6" fill="{pin_colour(name)}"/>')

    # LEGEND
    entries = [(label, colour, counted[index]) for index, (label, _, colour) in enumerate(UNITS)]
    entries.append((OTHER[0], OTHER[1], counted[len(UNITS)]))
    spare_count = sum(box[4] for box in clusters.values())
    top = picture_height + 18
    for index, (label, colour, count) in enumerate(entries):
        lx = (index % 3) * picture_width / 3
        ly = top + (index // 3) * 20
        out.append(f'<rect x="{lx:.1f}" y="{ly:.1f}" width="12" height="12" fill="{colour}"/>')
        out.append(f'<text x="{lx + 18:.1f}" y="{ly + 11:.1f}" font-size="11">{label} ({count:,})</text>')
    if clusters:
        index = len(entries)
        lx = (index % 3) * picture_width / 3
        ly = top + (index // 3) * 20
        out.append(f'<rect x="{lx:.1f}" y="{ly:.1f}" width="12" height="12" fill="black"/>')
        out.append(f'<text x="{lx + 18:.1f}" y="{ly + 11:.1f}" font-size="11">'
                   f'spare cells ({spare_count:,} in {len(clusters)} clusters)</text>')
        entries.append(None)
    if used_places:
        index = len(entries)
        lx = (index % 3) * picture_width / 3
        ly = top + (index // 3) * 20
        out.append(f'<rect x="{lx:.1f}" y="{ly:.1f}" width="12" height="12" fill="red"/>')
        out.append(f'<text x="{lx + 18:.1f}" y="{ly + 11:.1f}" font-size="11">'
                   f'spare cells used by the patch ({len(used_places)})</text>')
        entries.append(None)
    if len(used_places) != len(used):
        print(f"{len(used) - len(used_places)} used spare cells are not in {args.def_file}", file=sys.stderr)
        return 1
    caption = args.title or os.path.basename(args.def_file)
    out.append(f'<text x="0" y="{top + 20 * ((len(entries) + 2) // 3) + 12:.1f}" font-size="11">'
               f'{caption}, {width:.2f} x {height:.2f} um. Cells by unit and density, spares black'
               f'{" (used red)" if used_places else ""}, macros grey, pins by group.</text>')
    out.append("</g></svg>")
    svg = "\n".join(out) + "\n"

    if args.output.endswith(".svg"):
        with open(args.output, "w") as handle:
            handle.write(svg)
    else:
        svg_path = args.output[:-4] + ".svg"
        with open(svg_path, "w") as handle:
            handle.write(svg)
        subprocess.run(["convert", "-density", "96", svg_path, "-colors", "64", args.output], check=True)
        os.remove(svg_path)
    print(f"{args.output}: {sum(counted):,} cells in {len(UNITS) + 1} groups, {spare_count:,} spare cells in "
          f"{len(clusters)} clusters, {len(macros)} macros, {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
