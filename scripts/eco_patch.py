#!/usr/bin/env python3
"""Find the logic that a new netlist adds to a laid-out one, as a patch module."""
import argparse
import json
import re
import sys
from collections import Counter

from netlist_logic import Netlist, Simulation, fanin_cone, read_cells, state_pins

WIDTH = 4096
MIN_ONES = 64  # a net matched by its values must take each value this often
SCAN_ENABLE = "scan_en"


def compare_points(netlist, cells):
    """Next-state inputs of every state-holding cell, and the outputs, as {(instance or 'port', pin): net}."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not cell.sequential:
            continue
        for pin in state_pins(cell):
            if master.startswith("SDF") and pin in ("SE", "SI"):
                continue
            if pin in pins:
                points[(name, pin)] = netlist.canonical(pins[pin])
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            points[("port", port)] = netlist.canonical(port)
    return points


def expression(node, values):
    """A parsed Liberty function as a Verilog expression of the given pin values."""
    if isinstance(node, str):
        return f"({values[node]})"
    if isinstance(node, int):
        return f"1'b{node}"
    if node[0] == "not":
        return f"~{expression(node[1], values)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[node[0]]
    return f"({expression(node[1], values)} {operator} {expression(node[2], values)})"


def identifier(name):
    return re.sub(r"\W", "_", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the laid-out design")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-flop", default="DFFHQNx1_ASAP7_75t_R")
    parser.add_argument("--out", help="folder for patch.v and patch.json")
    parser.add_argument("--check", action="store_true",
                        help="only compare: fail unless every register and output of the new netlist has its function "
                             "in the base")
    parser.add_argument("--registers", help="spare flip-flop and the register of the new netlist that it holds, "
                                            "a line each")
    arguments = parser.parse_args()
    if not arguments.check and not arguments.out:
        parser.error("--out is needed unless --check is given")

    cells = read_cells(arguments.liberty)
    spare_flop = arguments.spare_flop
    base = Netlist(arguments.base)
    new = Netlist(arguments.new)
    if arguments.registers:
        for line in open(arguments.registers):
            if line.strip() and not line.startswith("#"):
                spare, register = line.split()
                if spare not in base.instances:
                    sys.exit(f"{arguments.registers}: no {spare} in {arguments.base}")
                base.instances[register] = base.instances.pop(spare)
    fixed = {SCAN_ENABLE: 0}
    base_sim = Simulation(base, cells, WIDTH, 1, fixed)
    new_sim = Simulation(new, cells, WIDTH, 1, fixed)
    mask = base_sim.mask

    # CHANGED POINTS
    base_points = compare_points(base, cells)
    new_points = compare_points(new, cells)
    changed, added = [], []
    for point, net in sorted(new_points.items()):
        if point not in base_points:
            added.append(point)
        elif new_sim.value(net) != base_sim.value(base_points[point]):
            changed.append(point)
    removed = [point for point in base_points
               if point not in new_points and not point[0].startswith(arguments.spare_prefix)]
    if arguments.check:
        for point in changed:
            print(f"patch check: {point[0]}/{point[1]} differs from the new netlist")
        for point in added:
            print(f"patch check: {point[0]}/{point[1]} is missing")
        for point in removed:
            print(f"patch check: {point[0]}/{point[1]} is not in the new netlist")
        print(f"patch check: {len(new_points)} registers' inputs and outputs compared on {WIDTH} random patterns; "
              f"{len(changed)} differ, {len(added)} missing, {len(removed)} extra")
        sys.exit(1 if changed or added or removed else 0)
    if removed:
        sys.exit(f"the new netlist lacks {len(removed)} points of the base, such as {removed[:3]}")
    for point in added:
        if point[0] == "port" or not new.instances[point[0]][0].startswith("DFF"):
            sys.exit(f"only flip-flops can be added, not {point}")

    # NETS OF THE BASE BY THEIR VALUES
    # Spare outputs and constants are left out, and so are nets that seldom
    # change, whose values could match by chance.
    known = {}
    equals = {}  # every base net with those values, for the nearest tap
    for net in sorted(base_sim.driver):
        instance = base_sim.driver[net][0]
        if instance.startswith(arguments.spare_prefix):
            continue
        value = base_sim.value(net)
        ones = bin(value).count("1")
        if min(ones, WIDTH - ones) < MIN_ONES:
            continue
        known.setdefault(value, (net, False))
        known.setdefault(value ^ mask, (net, True))
        equals.setdefault(value, []).append((net, False))
        equals.setdefault(value ^ mask, []).append((net, True))

    def in_base(net):
        return new_sim.value(net) in known

    def cone_of(net):
        top = new.canonical(net)
        return fanin_cone(new, new_sim, top, lambda current: current != top and in_base(current))

    # PATCH FUNCTIONS
    # Each changed point takes the smaller of two patches: the new cone down
    # to nets that the base has, or its old net joined by one gate to a term
    # that covers the difference.
    patches = []
    for point in changed + added:
        net = new_points[point]
        cone = cone_of(net)
        choice = {"point": point, "kind": "cone", "net": net, "cone": cone}
        if point in base_points:
            old = base_sim.value(base_points[point])
            value = new_sim.value(net)
            if old & ~value & mask == 0:
                kind, low, high = "or", value & ~old & mask, value
            elif value & ~old & mask == 0:
                kind, low, high = "and", value, value | (old ^ mask)
            else:
                kind = None
            if kind:
                candidates = []
                for candidate in [n for n in new_sim.values if n in new_sim.driver]:
                    term = new_sim.values[candidate]
                    if low & ~term & mask == 0 and term & ~high & mask == 0:
                        candidates.append(candidate)
                for candidate in candidates:
                    term_cone = [] if in_base(candidate) else cone_of(candidate)
                    if len(term_cone) + 1 < len(choice["cone"]):
                        choice = {"point": point, "kind": kind, "net": candidate, "cone": term_cone,
                                  "old": base_points[point]}
        patches.append(choice)

    # PATCH MODULE
    # The module is the patch's logic alone: the flip-flops that it adds stay
    # outside, with their outputs as inputs of the module and their data
    # inputs as its outputs.
    instances = []
    for patch in patches:
        for name in patch["cone"]:
            if name not in instances:
                instances.append(name)
    inside = set(instances)
    internal_nets = set()
    for name in instances:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if pin in cells[master].outputs:
                internal_nets.add(new.canonical(net))

    cut_inputs = {}  # new net -> (port, base net, inverted)
    taps = {}  # port -> [[base net, inverted against the port]]
    flop_inputs = {}  # new net -> (port, register)
    added_registers = {point[0] for point in added}

    def source(net):
        net = new.canonical(net)
        if net in internal_nets:
            return identifier(net)
        driver = new_sim.driver.get(net)
        if driver and driver[0] in added_registers:
            if new.instances[driver[0]][0] != spare_flop or driver[1] != "QN":
                sys.exit(f"{driver[0]} is no {spare_flop}, the spare flip-flop")
            port = f"q_{identifier(driver[0])}"
            flop_inputs[net] = (port, driver[0])
            return port
        if net in ("1'b0", "1'b1"):
            return net
        base_net, inverted = known[new_sim.value(net)]
        port = f"in_{identifier(base_net)}"
        cut_inputs[net] = (port, base_net, inverted)
        taps[port] = [[tap, tap_inverted] for tap, tap_inverted in equals[base_sim.value(base_net)]]
        return f"~{port}" if inverted else port

    # Each cell of the cone is written as its function, so that synthesis
    # maps it afresh onto the spare cells' kinds.
    body = []
    for name in instances:
        master, pins = new.instances[name]
        cell = cells[master]
        values = {pin: source(pins[pin]) if pin in pins else "1'b0" for pin in cell.inputs}
        for pin, function in cell.outputs.items():
            if pin in pins:
                body.append(f"  assign {identifier(new.canonical(pins[pin]))} = {expression(function, values)};"
                            f"  // {master} {name}")

    # Points with the same new function share one output.
    outputs = []
    records = []
    port_of = {}
    for index, patch in enumerate(patches):
        instance, pin = patch["point"]
        key = (patch["kind"], patch["net"], patch.get("old"))
        if key not in port_of:
            port = port_of[key] = f"out_{len(port_of)}"
            term = source(patch["net"])
            if patch["kind"] == "cone":
                body.append(f"  assign {port} = {term};")
            else:
                old_port = f"in_{identifier(patch['old'])}"
                outputs.append((old_port, "input"))
                taps[old_port] = [[patch["old"], False]]
                operator = "|" if patch["kind"] == "or" else "&"
                body.append(f"  assign {port} = {old_port} {operator} {term};")
            outputs.append((port, "output"))
        records.append({"port": port_of[key], "instance": instance, "pin": pin, "kind": patch["kind"],
                        "old_net": patch.get("old"), "cone_cells": len(patch["cone"]),
                        "added": instance in added_registers})

    ports = [(port, "input") for port in sorted({port for port, _, _ in cut_inputs.values()})]
    ports += [(port, "input") for port in sorted({port for port, _ in flop_inputs.values()})]
    ports += outputs
    wires = sorted(internal_nets)
    text = ["// Generated by scripts/eco_patch.py from the base and new netlists.",
            f"module eco_patch ({', '.join(port for port, _ in ports)});"]
    text += [f"  {direction} {port};" for port, direction in ports]
    text += [f"  wire {identifier(net)};" for net in wires]
    text += body + ["endmodule", ""]

    with open(f"{arguments.out}/patch.v", "w") as handle:
        handle.write("\n".join(text))
    description = {
        "changed": [list(point) for point in changed],
        "added": [list(point) for point in added],
        "patches": records,
        "inputs": taps,
        "flops": {port: register for port, register in sorted(set(flop_inputs.values()))},
        "cells": dict(Counter(new.instances[name][0] for name in instances)),
    }
    with open(f"{arguments.out}/patch.json", "w") as handle:
        json.dump(description, handle, indent=1)
    # Every base net that may be tapped, for the arrivals of the base layout.
    tap_nets = sorted({tap for choices in taps.values() for tap, _ in choices})
    with open(f"{arguments.out}/tap_nets.txt", "w") as handle:
        handle.write("\n".join(tap_nets) + "\n")
    print(f"changed points: {len(changed)}, added flip-flops: {len(added)}")
    for record in records:
        print(f"  {record['instance']}/{record['pin']}: {record['kind']}, {record['cone_cells']} cells of the new netlist")
    print(f"patch: {len(instances)} cells, {len(cut_inputs)} inputs from the base, {len(flop_inputs)} from added flip-flops")


if __name__ == "__main__":
    main()
