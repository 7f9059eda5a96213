#!/usr/bin/env python3
"""Print the worst port arcs of each interface from the timing models beside flat timing."""
import argparse
import sys
from collections import defaultdict

import liberty

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
# Worst is the longest, but for the shortest clock-to-output.
WORST = {"setup": max, "hold": max, "output_max": max, "output_min": min}


def model_arc(library, pin, clock, arc, edge, clock_slew, data_slew, load):
    """The model's arc of one pin and edge, or None where it has none."""
    values = []
    for timing in pin.children("timing"):
        if timing.get("related_pin") != clock:
            continue
        kind = timing.get("timing_type")
        if arc in CHECK_TYPES:
            if kind != CHECK_TYPES[arc]:
                continue
            table = f"{edge}_constraint"
            variables = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
        else:
            # The early clock-to-output stands in the group with an sdf_cond.
            if kind != "rising_edge" or ("sdf_cond" in timing.attributes) != (arc == "output_min"):
                continue
            table = f"cell_{edge}"
            variables = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
        for group in timing.children(table):
            values.append(liberty.lookup(library, group, variables))
    return WORST[arc](values) if values else None


def read_flat(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            interface, port, clock, arc, edge, flat, clock_slew, data_slew, load = line.split()
            rows.append({
                "interface": interface, "port": port, "clock": clock, "arc": arc, "edge": edge,
                "flat": None if flat == "-" else float(flat), "clock_slew": float(clock_slew),
                "data_slew": None if data_slew == "-" else float(data_slew),
                "load": None if load == "-" else float(load),
            })
    return rows


def worst(items, arc):
    found = [item for item in items if item[0] is not None]
    if not found:
        return None, "-"
    value = WORST[arc](item[0] for item in found)
    return value, next(item[1] for item in found if item[0] == value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FLAT"),
                        help="corner name, its timing model and the flat arcs that scripts/port_timing.tcl wrote")
    args = parser.parse_args()

    print("Port arcs in ps: timing model against flat timing of the final database, func mode.")
    print("Setup and hold are the worst input-to-register checks at the port, output the clock-to-output")
    print("delay from the clock port. Gap is the largest |model - flat| of one port and edge.")
    print()
    header = f"{'corner':6}  {'interface':9}  {'arc':10}  {'model':>8}  {'flat':>8}  {'gap':>6}  {'worst port, model':22}  worst port, flat"
    print(header)
    print("-" * len(header))
    missing = 0
    for corner, liberty_path, flat_path in args.corner:
        library = liberty.read(liberty_path)
        cell = library.children("cell")[0]
        pins = liberty.cell_pins(cell)
        groups = defaultdict(list)
        for row in read_flat(flat_path):
            pin = pins.get(row["port"])
            model = None
            if pin is not None:
                model = model_arc(library, pin, row["clock"], row["arc"], row["edge"],
                                  row["clock_slew"], row["data_slew"], row["load"])
            if model is None and row["flat"] is not None:
                missing += 1
                print(f"{corner}: no model arc for {row['port']} {row['arc']} {row['edge']}, flat {row['flat']:.2f}")
            groups[(row["interface"], row["arc"])].append((row, model))
        for (interface, arc), entries in groups.items():
            model_value, model_port = worst([(model, label_of(row)) for row, model in entries], arc)
            flat_value, flat_port = worst([(row["flat"], label_of(row)) for row, model in entries], arc)
            gaps = [abs(model - row["flat"]) for row, model in entries if model is not None and row["flat"] is not None]
            print(f"{corner:6}  {interface:9}  {arc:10}  {number(model_value):>8}  {number(flat_value):>8}  "
                  f"{number(max(gaps) if gaps else None):>6}  {model_port:22}  {flat_port}")
    return 1 if missing else 0


def label_of(row):
    return f"{row['port']} {row['edge']}"


def number(value):
    return "-" if value is None else f"{value:.1f}"


if __name__ == "__main__":
    sys.exit(main())
