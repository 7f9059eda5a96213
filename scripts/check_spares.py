#!/usr/bin/env python3
"""Checks the spare cell clusters of a final netlist against the mix in the flow settings."""
import argparse
import os
import re
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(REPO, "flow", "settings.tcl")
CELL_LEF = "/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    prefix = re.search(r"^set spare_prefix (\w+)", text, re.M)
    mix = re.search(r"^set spare_mix \{(.*?)\}", text, re.M | re.S)
    tie = re.search(r"^set spare_tie_low (\w+)", text, re.M)
    if not (prefix and mix and tie):
        raise SystemExit(f"{path}: spare_prefix, spare_mix or spare_tie_low not found")
    words = mix.group(1).split()
    if len(words) % 3:
        raise SystemExit(f"{path}: spare_mix is not a list of kind, master and count")
    kinds = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    kinds["tielo"] = (tie.group(1), 1)
    return prefix.group(1), kinds


def read_pin_directions(path, masters):
    directions = defaultdict(dict)
    master = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1] if words[1] in masters else None
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                directions[master].pop(pin, None)
                pin = None
    return directions


def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if len(words) < 5:
                raise SystemExit(f"{path}: cannot read the line '{line.strip()}'")
            places[words[0]] = (words[1], round(float(words[2]) * 1000), round(float(words[3]) * 1000), words[4])
    if not places:
        raise SystemExit(f"{path}: no spare cell listed")
    return places


def read_def_components(path, prefix):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or units.group(1) != "1000":
        raise SystemExit(f"{path}: expected UNITS DISTANCE MICRONS 1000")
    components = {}
    for name, master, x, y, orientation in COMPONENT.findall(text):
        if name.startswith(prefix + "_"):
            components[name] = (master, int(x), int(y), DEF_ORIENTATIONS.get(orientation, orientation))
    return components


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index(");") + 2
    instances = []
    for match in INSTANCE.finditer(text, start):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--share", type=float, nargs=2, default=(0.8, 1.2), metavar=("LOW", "HIGH"),
                        help="bounds, in percent of the other cells, on the spare count")
    parser.add_argument("--used", help="spare cells that a metal-only patch connected, a name a line")
    parser.add_argument("--vt", default="R", help="threshold flavour of the spares, in place of the mix's _R")
    parser.add_argument("--places", help="spare list whose cells, kinds and places the layout keeps")
    parser.add_argument("--def", dest="def_file", help="final DEF, for --places")
    args = parser.parse_args()
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        if not used:
            raise SystemExit(f"{args.used}: no spare cell listed")

    prefix, kinds = read_settings(SETTINGS)
    if args.vt != "R":
        kinds = {kind: (re.sub(r"_R$", "_" + args.vt, master), count) for kind, (master, count) in kinds.items()}
    if args.places and not args.def_file:
        raise SystemExit("--places needs --def")
    masters = {master for master, _ in kinds.values()}
    directions = read_pin_directions(CELL_LEF, {re.sub(r"_[A-Z]+$", "_R", master) for master in masters})
    directions = {re.sub(r"_R$", "_" + args.vt, master): pins for master, pins in directions.items()}
    missing = masters - set(directions)
    if missing:
        raise SystemExit(f"no pin directions in {CELL_LEF} for {', '.join(sorted(missing))}")
    instances = read_netlist(args.netlist)
    if not instances:
        raise SystemExit(f"{args.netlist}: no instances read")

    name_pattern = re.compile(rf"^{prefix}_(\d+)_(\w+?)(?:_(\d+))?$")
    clusters = defaultdict(lambda: defaultdict(list))
    spare_names = set()
    others = 0
    loads = defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            loads[net].append((name, pin))
        found = name_pattern.match(name)
        if not found:
            others += 1
            continue
        clusters[found.group(1)][found.group(2)].append((master, name, pins))
        spare_names.add(name)

    faults = []

    # MIX
    for cluster, members in sorted(clusters.items()):
        for kind, (master, count) in kinds.items():
            cells = members.get(kind, [])
            if len(cells) != count:
                faults.append(f"cluster {cluster}: {len(cells)} {kind} cells, the mix has {count}")
            for cell_master, name, _ in cells:
                if cell_master != master:
                    faults.append(f"{name} is {cell_master}, the mix has {master}")
        for kind in set(members) - set(kinds):
            faults.append(f"cluster {cluster}: {kind} is not in the mix")

    # CONNECTIONS
    for cluster, members in sorted(clusters.items()):
        low_net = f"{prefix}_{cluster}_low"
        for kind, cells in members.items():
            for master, name, pins in cells:
                if name in used:
                    # A used spare keeps its clock and has every other pin
                    # on the patch's nets.
                    for pin, direction in directions.get(master, {}).items():
                        net = pins.get(pin, "")
                        if pin == "CLK":
                            if not net or net.startswith(prefix):
                                faults.append(f"{name}/{pin} is on {net or 'nothing'}, not on the clock")
                        elif not net or net == low_net:
                            faults.append(f"used spare {name}/{pin} is on {net or 'nothing'}")
                    continue
                for pin, direction in directions.get(master, {}).items():
                    net = pins.get(pin, "")
                    if direction == "OUTPUT":
                        expected = low_net if kind == "tielo" else ""
                        if net != expected:
                            faults.append(f"{name}/{pin} drives {net or 'nothing'}, expected {expected or 'open'}")
                    elif pin == "CLK":
                        if not net or net.startswith(prefix):
                            faults.append(f"{name}/{pin} is on {net or 'nothing'}, not on the clock")
                    elif net != low_net:
                        faults.append(f"{name}/{pin} is on {net or 'nothing'}, not tied to {low_net}")
        for name, pin in loads.get(low_net, []):
            if name not in spare_names:
                faults.append(f"{low_net} also reaches {name}/{pin}")

    # PLACES
    if args.places:
        kept = read_places(args.places)
        placed = read_def_components(args.def_file, prefix)
        for name, (master, x, y, orientation) in sorted(kept.items()):
            expected = (re.sub(r"_R$", "_" + args.vt, master), x, y, orientation)
            if name not in placed:
                faults.append(f"{name} of {args.places} is not in {args.def_file}")
            elif placed[name] != expected:
                faults.append(f"{name} is {placed[name]} in the layout, {expected} in {args.places}")
        for name in sorted(set(placed) - set(kept)):
            faults.append(f"{name} is not in {args.places}")

    missing = used - spare_names
    for name in sorted(missing):
        faults.append(f"used spare {name} is not in the netlist")

    # SCAN CHAINS
    with open(args.scan_chains) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not rows or any(len(row) < 3 for row in rows):
        raise SystemExit(f"{args.scan_chains}: not a list of chain, position and instance")
    for row in rows:
        if row[2] in spare_names:
            faults.append(f"{row[2]} is on scan chain {row[0]}")

    # COUNT
    total = len(spare_names)
    share = 100.0 * total / others if others else 0.0
    if not clusters:
        faults.append(f"no cell of {args.netlist} is named {prefix}_NN_KIND")
    elif not args.share[0] <= share <= args.share[1]:
        faults.append(f"{total} spare cells are {share:.2f}% of the other {others} cells, "
                      f"outside {args.share[0]} to {args.share[1]}%")

    for fault in faults:
        print(f"spare check: {fault}")
    print(f"spare cells: {total} in {len(clusters)} clusters, {share:.2f}% of the other {others} cells, "
          f"{len(used)} used by a patch; {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
