#!/usr/bin/env python3
"""Compare the ports of the hand-off views with each other."""
import argparse
import os
import re
import sys

import liberty

POSITION_TOLERANCE = 0.0005  # um, the pin order file's rounding


# READERS

def read_lef(path, macro):
    """{port: (direction, edge, layers, x centre)} of the macro's signal pins, in file order."""
    pins = {}
    duplicates = []
    width = height = None
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                current = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
                layer = None
            elif current is None:
                continue
            elif words[0] == "DIRECTION":
                current["direction"] = words[1].lower()
            elif words[0] == "USE":
                current["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                current["layers"].add(layer)
                current["rects"].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and words[1:] == [current["name"]]:
                if current["use"] not in ("POWER", "GROUND"):
                    if current["name"] in pins:
                        duplicates.append(current["name"])
                    pins[current["name"]] = current
                current = None
    if width is None:
        raise SystemExit(f"{path}: no macro {macro}")
    ports = {}
    for name, pin in pins.items():
        if not pin["rects"]:
            ports[name] = (pin["direction"], "none", "", None)
            continue
        x0 = min(rect[0] for rect in pin["rects"])
        y0 = min(rect[1] for rect in pin["rects"])
        x1 = max(rect[2] for rect in pin["rects"])
        y1 = max(rect[3] for rect in pin["rects"])
        if y0 <= 0:
            edge = "south"
        elif y1 >= height:
            edge = "north"
        elif x0 <= 0:
            edge = "west"
        elif x1 >= width:
            edge = "east"
        else:
            edge = "inside"
        ports[name] = (pin["direction"], edge, ",".join(sorted(pin["layers"])), (x0 + x1) / 2)
    return ports, duplicates


def read_liberty(path, cell_name):
    library = liberty.read(path)
    cells = [cell for cell in library.children("cell") if cell.name == cell_name]
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells named {cell_name}")
    ports = {}
    duplicates = []
    for group in cells[0].groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            if pin.name in ports:
                duplicates.append(pin.name)
            ports[pin.name] = pin.get("direction", group.get("direction"))
    return ports, duplicates


def read_netlist(path, module):
    """{port: direction} from the module's port declarations."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"{path}: no module {module}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    duplicates = []
    declared = set()
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[[^\]]*\])?\s*([^;]+);", match.group(2)):
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            if width:
                msb, lsb = (int(bound) for bound in width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
            else:
                bits = [name]
            for bit in bits:
                if bit in ports:
                    duplicates.append(bit)
                ports[bit] = kind
    undeclared = [name for name in header if name not in declared]
    return ports, duplicates, undeclared


def read_pin_order(path):
    """[(port, edge, layer, x)] in file order."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4:
                raise SystemExit(f"{path}:{number}: expected port, edge, layer and x, found {line.strip()!r}")
            rows.append((words[0], words[1], words[2], float(words[3])))
    return rows


# CHECKS

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="folder of the hand-off set")
    parser.add_argument("--design", default="ddc_slice")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--netlist")
    parser.add_argument("--pin-order")
    args = parser.parse_args()

    def view(path, default):
        return path or os.path.join(args.handoff, default)

    lef_path = view(args.lef, f"{args.design}.lef")
    liberty_paths = args.liberty or [os.path.join(args.handoff, f"{args.design}_{corner}.lib") for corner in ("ss", "ff")]
    netlist_path = view(args.netlist, f"{args.design}.v")
    order_path = view(args.pin_order, "pin_order.txt")
    failures = []

    lef, lef_duplicates = read_lef(lef_path, args.design)
    views = {"LEF": {name: pin[0] for name, pin in lef.items()}}
    duplicates = {"LEF": lef_duplicates}
    for path in liberty_paths:
        label = os.path.basename(path)
        views[label], duplicates[label] = read_liberty(path, args.design)
    netlist, duplicates["netlist"], undeclared = read_netlist(netlist_path, args.design)
    views["netlist"] = netlist
    if undeclared:
        failures.append(f"netlist: ports without a direction: {' '.join(undeclared[:10])}")
    order = read_pin_order(order_path)
    views["pin order"] = {row[0]: None for row in order}
    order_names = [row[0] for row in order]
    duplicates["pin order"] = sorted({name for name in order_names if order_names.count(name) > 1})

    # Each port exactly once in every view
    for label, names in duplicates.items():
        if names:
            failures.append(f"{label}: ports listed more than once: {' '.join(sorted(set(names))[:10])}")
    every_port = set().union(*(set(ports) for ports in views.values()))
    for label, ports in views.items():
        missing = sorted(every_port - set(ports))
        if missing:
            failures.append(f"{label}: missing {len(missing)} of the ports: {' '.join(missing[:10])}")

    # Same direction wherever one is given
    for port in sorted(every_port):
        seen = {label: ports[port] for label, ports in views.items() if ports.get(port)}
        if len(set(seen.values())) > 1:
            failures.append(f"{port}: direction differs: " + ", ".join(f"{label} {value}" for label, value in seen.items()))

    # Pin order file against the LEF's pin shapes
    positions = [row[3] for row in order]
    if positions != sorted(positions):
        failures.append("pin order: rows are not west to east")
    for name, edge, layer, x in order:
        if name not in lef:
            continue
        _, lef_edge, lef_layer, lef_x = lef[name]
        if (edge, layer) != (lef_edge, lef_layer):
            failures.append(f"{name}: pin order gives {edge} {layer}, the LEF {lef_edge} {lef_layer}")
        if lef_x is not None and abs(x - lef_x) > POSITION_TOLERANCE:
            failures.append(f"{name}: pin order gives x {x:.3f} um, the LEF {lef_x:.4f} um")
    for edge in ("south", "north"):
        lef_sequence = [name for name, pin in sorted(lef.items(), key=lambda item: item[1][3] or 0) if pin[1] == edge]
        order_sequence = [row[0] for row in order if row[1] == edge]
        if lef_sequence != order_sequence:
            at = next((index for index, pair in enumerate(zip(lef_sequence, order_sequence)) if pair[0] != pair[1]),
                      min(len(lef_sequence), len(order_sequence)))
            lef_name = lef_sequence[at] if at < len(lef_sequence) else "nothing"
            order_name = order_sequence[at] if at < len(order_sequence) else "nothing"
            failures.append(f"{edge} edge: west-to-east order differs from pin {at + 1} on: "
                            f"{lef_name} in the LEF, {order_name} in the pin order file")

    for failure in failures:
        print(f"FAIL {failure}")
    counts = ", ".join(f"{label} {len(ports)}" for label, ports in views.items())
    if failures:
        print(f"views disagree ({counts} ports)")
        return 1
    edges = sorted({pin[1] for pin in lef.values()})
    print(f"views agree: {len(every_port)} ports, each once in {', '.join(views)}, "
          f"with one direction, all on the {' and '.join(edges)} edge in the same west-to-east order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
