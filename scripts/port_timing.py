#!/usr/bin/env python3
"""Compare the port arcs of the timing models with flat timing, and with --check fail on any optimistic arc."""
import argparse
import sys
from collections import defaultdict

import liberty

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
ARCS = ("setup", "hold", "output_max", "output_min")
# A larger figure is the pessimistic one, but for the shortest clock-to-output.
LONGER_IS_SAFE = {"setup": True, "hold": True, "output_max": True, "output_min": False}
WORST = {arc: max if longer else min for arc, longer in LONGER_IS_SAFE.items()}
# Timing types of the clock pins, which have no port arc in flat timing.
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def arc_tables(pin, clock, arc, edge, clock_slew, data_slew, load):
    """[(table group, {variable: value})] that hold the model's arc of one pin and edge."""
    found = []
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
            variables = {"input_net_transition": clock_slew,
                         "total_output_net_capacitance": load + pin_capacitance(pin, edge, arc)}
        for group in timing.children(table):
            found.append((group, variables))
    return found


def pin_capacitance(pin, edge, arc):
    """The output pin's own capacitance, which the next level adds to the load of its net."""
    bounds = pin.get(f"{edge}_capacitance_range")
    if bounds:
        return float(bounds[0] if arc == "output_min" else bounds[-1])
    return float(pin.get(f"{edge}_capacitance", pin.get("capacitance", 0)))


def model_arc(library, pin, clock, arc, edge, clock_slew, data_slew, load):
    """The model's arc of one pin and edge, or None where it has none."""
    values = [liberty.lookup(library, group, variables)
              for group, variables in arc_tables(pin, clock, arc, edge, clock_slew, data_slew, load)]
    return WORST[arc](values) if values else None


def model_port_arcs(pins):
    """{(port, clock, arc, edge)} of every port arc in the model, and the timing groups no arc covers."""
    arcs = set()
    unknown = []
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.get("timing_type")
            clock = timing.get("related_pin")
            if kind in CLOCK_PIN_TYPES:
                continue
            if kind == "rising_edge":
                arc = "output_min" if "sdf_cond" in timing.attributes else "output_max"
                tables = {"cell_rise": "rise", "cell_fall": "fall"}
            elif kind in CHECK_TYPES.values():
                arc = kind.split("_")[0]
                tables = {"rise_constraint": "rise", "fall_constraint": "fall"}
            else:
                unknown.append(f"{name} {kind} {clock}")
                continue
            for group in timing.groups:
                if group.kind in tables:
                    arcs.add((name, clock, arc, tables[group.kind]))
    return arcs, unknown


def read_flat(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 9 or words[3] not in ARCS or words[4] not in ("rise", "fall"):
                raise ValueError(f"{path}:{number}: not a port arc: {line.strip()!r}")
            interface, port, clock, arc, edge, flat, clock_slew, data_slew, load = words
            rows.append({
                "interface": interface, "port": port, "clock": clock, "arc": arc, "edge": edge,
                "flat": None if flat == "-" else float(flat), "clock_slew": float(clock_slew),
                "data_slew": None if data_slew == "-" else float(data_slew),
                "load": None if load == "-" else float(load),
            })
    if not rows:
        raise ValueError(f"{path}: no port arcs")
    return rows


def margin(arc, model, flat):
    """How far the model lies on the safe side of flat timing; below 0 it is optimistic."""
    return model - flat if LONGER_IS_SAFE[arc] else flat - model


def worst(items, arc):
    found = [item for item in items if item[0] is not None]
    if not found:
        return None, "-"
    value = WORST[arc](item[0] for item in found)
    return value, next(item[1] for item in found if item[0] == value)


def compare(corner, liberty_path, flat_path):
    """Rows of one corner with their model figure, and the faults that stop a check."""
    library = liberty.read(liberty_path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{liberty_path}: {len(cells)} cells, expected one")
    pins = liberty.cell_pins(cells[0])
    rows = read_flat(flat_path)
    faults = []
    measured = set()
    for row in rows:
        measured.add((row["port"], row["clock"], row["arc"], row["edge"]))
        pin = pins.get(row["port"])
        row["model"] = None
        if pin is not None:
            row["model"] = model_arc(library, pin, row["clock"], row["arc"], row["edge"],
                                     row["clock_slew"], row["data_slew"], row["load"])
        label = f"{corner} {row['interface']} {row['arc']} {row['port']} {row['edge']}"
        if row["model"] is None and row["flat"] is not None:
            faults.append(f"{label}: no model arc, flat {row['flat']:.2f}")
        elif row["model"] is not None and row["flat"] is None:
            faults.append(f"{label}: model {row['model']:.2f}, no flat path to compare with")
        elif row["model"] is not None:
            row["margin"] = margin(row["arc"], row["model"], row["flat"])
            if row["margin"] < 0:
                faults.append(f"{label}: optimistic by {-row['margin']:.2f} ps, model {row['model']:.2f} ps "
                              f"against flat {row['flat']:.2f} ps")
    arcs, unknown = model_port_arcs(pins)
    for port, clock, arc, edge in sorted(arcs - measured):
        faults.append(f"{corner} {arc} {port} {edge} against {clock}: model arc that flat timing did not measure")
    for item in unknown:
        faults.append(f"{corner} {item}: timing type without a flat counterpart")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FLAT"),
                        help="corner name, its timing model and the flat arcs that scripts/port_timing.tcl wrote")
    parser.add_argument("--check", action="store_true",
                        help="exit 1 on any optimistic, missing or unmeasured arc")
    args = parser.parse_args()

    print("Port arcs in ps: timing model against flat timing of the final database, func mode.")
    print("Setup and hold are the worst input-to-register checks at the port, output the clock-to-output")
    print("delay from the clock port. Margin is the least of model - flat over the ports and edges, flat -")
    print("model for the early clock-to-output; below 0 the model is optimistic. Output arcs are read at")
    print("the flat load plus the model pin's own capacitance, which the next level adds to the net.")
    print()
    header = (f"{'corner':6}  {'interface':9}  {'arc':10}  {'model':>8}  {'flat':>8}  {'margin':>7}  "
              f"{'least margin at':22}  worst port, flat")
    print(header)
    print("-" * len(header))
    faults = []
    compared = 0
    least = None
    for corner, liberty_path, flat_path in args.corner:
        try:
            rows, corner_faults = compare(corner, liberty_path, flat_path)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            print(f"{corner}: cannot compare: {error}")
            faults.append(f"{corner}: cannot compare: {error}")
            continue
        faults.extend(corner_faults)
        groups = defaultdict(list)
        for row in rows:
            groups[(row["interface"], row["arc"])].append(row)
        for (interface, arc), entries in groups.items():
            model_value, _ = worst([(row["model"], label_of(row)) for row in entries], arc)
            flat_value, flat_port = worst([(row["flat"], label_of(row)) for row in entries], arc)
            margins = [(row["margin"], label_of(row)) for row in entries if "margin" in row]
            margin_value, margin_port = min(margins) if margins else (None, "-")
            compared += len(margins)
            if margin_value is not None:
                least = margin_value if least is None else min(least, margin_value)
            print(f"{corner:6}  {interface:9}  {arc:10}  {number(model_value):>8}  {number(flat_value):>8}  "
                  f"{number(margin_value, 2):>7}  {margin_port:22}  {flat_port}")
    print()
    for fault in faults:
        print(fault)
    if not args.check:
        return 1 if any("no model arc" in fault or "cannot compare" in fault for fault in faults) else 0
    if not compared:
        faults.append("no port arc compared")
    if faults:
        optimistic = sum("optimistic by" in fault for fault in faults)
        print(f"PORT TIMING CHECK FAILED: {optimistic} optimistic arcs, {len(faults) - optimistic} missing, "
              f"unmeasured or unread")
        return 1
    print(f"PORT TIMING CHECK PASSED: {compared} port arcs at {len(args.corner)} corners, none optimistic, "
          f"least margin {least:.2f} ps")
    return 0


def label_of(row):
    return f"{row['port']} {row['edge']}"


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


if __name__ == "__main__":
    sys.exit(main())
