#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
TARGET = 54.0

# The floorplan is sized for 54% on the routed database. Below 50% the core
# is a tenth larger than the logic needs and the outline should shrink. Above
# 58% the repair and hold buffers have used the room that the macro pin bands
# and the router were given, and the next timing change is likely to congest.
LOW = 50.0
HIGH = 58.0


def read_lef(path, masters, sites):
    master = site = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": "", "size": None})
                site = None
            elif words[0] == "SITE" and master is None:
                site = words[1]
            elif words[0] == "END" and len(words) > 1 and site == words[1]:
                site = None
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and not master["class"]:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and master["size"] is None:
                master["size"] = (float(words[1]), float(words[3]))


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit(f"{path} has no UNITS line")
    dbu = float(units.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        words = line.split()
        if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            raise SystemExit(f"cannot parse row: {line}")
        rows.append((words[2], int(words[3]) / dbu, int(words[4]) / dbu,
                     int(words[7]), int(words[9]), int(words[11]) / dbu, int(words[12]) / dbu))
    if not rows:
        raise SystemExit(f"{path} has no rows")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise SystemExit(f"cannot parse component: {' '.join(words)[:120]}")
        placed = any(word in ("PLACED", "FIXED", "COVER") for word in words)
        components.append((words[1], words[2], placed))
    if len(components) != int(section.group(1)):
        raise SystemExit(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return rows, components


def core_box(rows, sites):
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise SystemExit(f"no LEF defines site {site}")
        width, height = sites[site]
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (count_x - 1) * step_x + width)
        top = max(top, y + (count_y - 1) * step_y + height)
    return left, bottom, right, top


def main():
    parser = argparse.ArgumentParser(description="Utilization of a routed DEF against the 54% target.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--low", type=float, default=LOW, help="lowest utilization allowed, in percent")
    parser.add_argument("--high", type=float, default=HIGH, help="highest utilization allowed, in percent")
    args = parser.parse_args()

    rows, components = read_def(args.def_file)

    masters, sites = {}, {}
    lef_dir = os.path.join(args.platform_dir, "lef")
    for name in CELL_LEFS:
        path = os.path.join(lef_dir, name)
        if not os.path.isfile(path):
            raise SystemExit(f"missing cell LEF {path}")
        read_lef(path, masters, sites)
    for master in sorted({component[1] for component in components} - set(masters)):
        path = os.path.join(lef_dir, f"{master}.lef")
        if not os.path.isfile(path):
            raise SystemExit(f"no LEF defines master {master}")
        read_lef(path, masters, sites)

    # AREAS
    cell_area = macro_area = 0.0
    unplaced = []
    for name, master_name, placed in components:
        master = masters[master_name]
        if master["size"] is None:
            raise SystemExit(f"master {master_name} has no SIZE")
        if not placed:
            unplaced.append(name)
        if master["class"].startswith("CORE SPACER") or master_name.startswith(("DECAP", "FILLER")):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    if unplaced:
        raise SystemExit(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")

    left, bottom, right, top = core_box(rows, sites)
    core_area = (right - left) * (top - bottom)
    utilization = 100.0 * (cell_area + macro_area) / core_area

    print(f"core {right - left:.3f} x {top - bottom:.3f} um ({core_area:.0f} um2)")
    print(f"standard cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"utilization {utilization:.1f}% (target {TARGET:.0f}%, band {args.low:.0f}% to {args.high:.0f}%)")
    if not args.low <= utilization <= args.high:
        print(f"FAIL utilization {utilization:.1f}% is outside {args.low:.0f}% to {args.high:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
