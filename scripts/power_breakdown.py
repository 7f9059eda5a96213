#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_logic import Netlist, read_cells  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
DEFAULT_LIBERTY = [
    path for vt in ("R", "L", "SL")
    for path in sorted(glob.glob(f"{LIBERTY_DIR}/asap7sc7p5t_*_{vt}VT_SS_*.lib*"))
] + [f"{LIBERTY_DIR}/{name}.lib" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"^TIE(HI|LO)")
REPAIR = re.compile(r"^(rebuffer|split|wire|load_slew)\d+$")
TREE_BUFFER = re.compile(r"^clkbuf_|_clock\d+$")

CLASSES = [
    ("clock", "clock buffers"),
    ("gate", "clock gates"),
    ("flop", "flops"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("port", "port buffers"),
    ("tie", "tie cells"),
    ("logic", "logic"),
    ("spare", "spares"),
    ("physical", "fill, decap and tap"),
    ("macro", "macros (Liberty)"),
]


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    return path


# INPUTS

def read_units(path):
    text = open(need(path)).read()
    block = re.search(r"^set spare_units \{(.*?)^\}", text, re.M | re.S)
    if not block:
        raise Failure(f"{path}: spare_units not found")
    units = []
    for line in block.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.match(r"^(\w+)\s+\{([^}]*)\}$", line)
        if not match:
            raise Failure(f"{path}: cannot read spare_units line: {line}")
        for prefix in match.group(2).split():
            units.append((prefix, match.group(1)))
    order = list(dict.fromkeys(unit for _, unit in units))
    # Longest prefix first, so that a nested module wins over its parent.
    return sorted(units, key=lambda item: -len(item[0])), order


def read_spares(path):
    names = set()
    for number, line in enumerate(open(need(path)), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6:
            raise Failure(f"{path}:{number}: expected instance, master, x, y, orientation and state")
        names.add(words[0])
    return names


def read_instances(path):
    power = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise Failure(f"{path}: header is {header}, expected {TSV_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse: {line.rstrip()!r}")
            if fields[0] in power:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            # The four columns are in W; the tables are in mW.
            if abs(total - internal - switching - leakage) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            power[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not power:
        raise Failure(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    data_ended = False
    for number, line in enumerate(open(need(path)), 1):
        line = line.rstrip("\n")
        if line.startswith("set "):
            match = ACTIVITY.match(line)
            if not match or data_ended:
                raise Failure(f"{path}:{number}: cannot parse: {line!r}")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
                if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
                    raise ValueError
                activity[key] = (rate, duty)
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse: {line!r}")
        elif activity:
            # The Tcl that applies the table follows the last entry.
            data_ended = True
        else:
            raise Failure(f"{path}:{number}: expected an activity entry: {line!r}")
    if not activity:
        raise Failure(f"{path}: no activity entries")
    return activity


def read_figures(path):
    try:
        figures = json.load(open(need(path)))["figures"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path}: no figures ({error})")
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: figures missing: {', '.join(missing)}")
    return figures


# TABLES

def table(headers, rows):
    """A reStructuredText simple table with its numbers right-aligned."""
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    numeric = [all(re.match(r"^(-?[\d.]+%?|-)?$", row[column]) for row in text[1:]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, header=False):
        cells = [cell.rjust(width) if numeric[column] and not header else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    lines = [rule, line(text[0], header=True), rule]
    lines += [line(row) for row in text[1:]]
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def bank_of(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Splits the sign-off power of a layout by cell class, by unit and by register bank.")
    parser.add_argument("--netlist", required=True, help="flat gate netlist of the layout (final.v)")
    parser.add_argument("--liberty", nargs="+", default=DEFAULT_LIBERTY, help="Liberty files for pin directions")
    parser.add_argument("--power", required=True, help="sign-off power folder holding instances.tsv")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--activity", required=True, help="the sign-off run's activity.tcl")
    parser.add_argument("--spares", help="spare cell list (default: handoff/spare_cells.txt beside the netlist)")
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "settings.tcl"),
                        help="flow settings holding spare_units")
    parser.add_argument("--macro-mw", type=float, default=2.0,
                        help="power that the sign-off configuration adds to each macro instance")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("-o", "--output", help="write the tables here as well as to stdout")
    args = parser.parse_args()

    spares_path = args.spares or os.path.join(os.path.dirname(args.netlist), "handoff", "spare_cells.txt")
    for path in [args.netlist] + args.liberty:
        need(path)
    units, unit_names = read_units(args.settings)
    spares = read_spares(spares_path)
    power = read_instances(os.path.join(args.power, "instances.tsv"))
    figures = read_figures(args.report)
    activity = read_activity(args.activity)
    cells = read_cells(args.liberty)
    netlist = Netlist(args.netlist)
    window_s = figures["workload_ns"] * 1e-9
    out = []

    # CONNECTIVITY
    missing_cells = sorted({master for master, _ in netlist.instances.values() if master not in cells})
    if missing_cells:
        raise Failure(f"no Liberty cell for {', '.join(missing_cells[:10])}")
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.buses:
            cell.expand(pins)
        for pin, net in pins.items():
            net = netlist.canonical(net)
            if pin in cell.outputs:
                driver[net] = (name, pin)
            elif pin in cell.inputs:
                loads[net].append((name, pin))
            else:
                raise Failure(f"{name}: pin {pin} of {master} has no direction")

    def cell_of(name):
        return cells[netlist.instances[name][0]]

    def is_gate(name):
        return netlist.instances[name][0].startswith("ICG")

    # CLASSES
    klass = {}
    for name, (master, _) in netlist.instances.items():
        cell = cells[master]
        if cell.buses:
            klass[name] = "macro"
        elif name in spares:
            klass[name] = "spare"
        elif master.startswith("ICG"):
            klass[name] = "gate"
        elif cell.sequential:
            klass[name] = "flop"
        elif TIE.match(master):
            klass[name] = "tie"
        elif re.match(r"^hold\d+$", name):
            klass[name] = "hold"
        elif TREE_BUFFER.search(name):
            klass[name] = "clock"
        elif re.match(r"^(input|output)\d+$", name):
            klass[name] = "port"
        elif REPAIR.match(name):
            klass[name] = "repair"
        else:
            klass[name] = "logic"
    unknown_spares = sorted(spares - set(netlist.instances))
    if unknown_spares:
        raise Failure(f"{spares_path}: {len(unknown_spares)} spares not in the netlist, such as {unknown_spares[0]}")
    not_in_power = sorted(set(netlist.instances) - set(power))
    if not_in_power:
        raise Failure(f"{len(not_in_power)} netlist instances have no power, such as {not_in_power[0]}")
    for name, (master, *_) in power.items():
        if name in netlist.instances:
            if netlist.instances[name][0] != master:
                raise Failure(f"{name}: {master} in instances.tsv, {netlist.instances[name][0]} in the netlist")
        elif PHYSICAL.match(master):
            klass[name] = "physical"
        else:
            raise Failure(f"{name} ({master}) is in instances.tsv but not in the netlist")

    # CLASS TABLE
    macro_count = sum(1 for name in netlist.instances if klass[name] == "macro")
    configured_mw = macro_count * args.macro_mw
    sums = {key: [0, 0.0, 0.0, 0.0] for key, _ in CLASSES}
    for name, (_, internal, switching, leakage) in power.items():
        row = sums[klass[name]]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
    rows = []
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for key, label in CLASSES:
        count, internal, switching, leakage = sums[key]
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)])
        for index, value in enumerate((count, internal, switching, leakage, internal + switching + leakage)):
            totals[index] += value
    rows.append([f"macros (configured, {args.macro_mw:g} mW each)", macro_count, "-", "-", "-", mw(configured_mw)])
    total_mw = totals[4] + configured_mw
    rows.append(["total", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(total_mw)])
    difference = total_mw - figures["power_mw"]
    out.append("POWER BY CLASS (mW)\n")
    out.append(table(["class", "cells", "internal", "switching", "leakage", "total"], rows))
    out.append(f"\nreport.json power_mw {figures['power_mw']:.4f}, sum of the table {total_mw:.4f}, "
               f"difference {difference:+.5f} mW")
    class_total = {key: sum(sums[key][1:]) for key, _ in CLASSES}

    # CLOCK NETWORK
    # Cells on the way back from a clock pin, through buffers, inverters and
    # clock gates (GCLK to CLK), to the clock ports.
    clock_cells = set()
    stack = [netlist.canonical(pins[pin]) for name, (master, pins) in netlist.instances.items()
             for pin in cells[master].clocks if pin in pins]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name, _ = driver[net]
        master, pins = netlist.instances[name]
        cell = cells[master]
        if is_gate(name):
            stack.extend(netlist.canonical(pins[pin]) for pin in cell.clocks if pin in pins)
        elif not cell.sequential:
            clock_cells.add(name)
            stack.extend(netlist.canonical(pins[pin]) for pin in cell.inputs if pin in pins)
    named_tree = {name for name, key in klass.items() if key == "clock"}
    tree_off_clock = sorted(named_tree - clock_cells)
    clock_not_tree = sorted(clock_cells - named_tree)

    # UNIT OF EACH STATE ELEMENT
    def unit_by_name(name):
        for prefix, unit in units:
            if name.startswith(prefix):
                return unit
        return None

    owner = {}
    unmatched = Counter()
    for name in netlist.instances:
        if klass[name] in ("flop", "gate", "macro"):
            unit = unit_by_name(name)
            if unit is None:
                unit = name.split(".")[0]
                unmatched[unit] += 1
                if unit not in unit_names:
                    unit_names.append(unit)
            owner[name] = unit

    # DATA CONES
    cone = defaultdict(set)
    tree_in_data = set()
    for unit in unit_names + ["ports"]:
        if unit == "ports":
            stack = [netlist.canonical(port) for port, direction in netlist.ports.items() if direction == "output"]
        else:
            stack = [netlist.canonical(pins[pin]) for name, (master, pins) in netlist.instances.items()
                     if owner.get(name) == unit
                     for pin in cells[master].inputs if pin in pins and pin not in cells[master].clocks]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            name, _ = driver[net]
            master, pins = netlist.instances[name]
            cell = cells[master]
            if cell.sequential or klass[name] == "spare":
                continue
            if name in clock_cells and klass[name] == "clock":
                tree_in_data.add(name)
                continue
            cone[name].add(unit)
            stack.extend(netlist.canonical(pins[pin]) for pin in cell.inputs if pin in pins)

    # CLOCK TREE SINKS
    sinks_memo = {}

    def sinks(name):
        if name in sinks_memo:
            return sinks_memo[name]
        count = Counter()
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin not in cells[master].outputs:
                continue
            for load, load_pin in loads[netlist.canonical(net)]:
                load_cell = cell_of(load)
                if load in clock_cells:
                    count.update(sinks(load))
                elif is_gate(load) and load_pin in load_cell.clocks:
                    below = sinks(load)
                    count.update(below if below else Counter({owner[load]: 1}))
                elif load_pin in load_cell.clocks and load in owner:
                    count[owner[load]] += 1
                elif load_pin in load_cell.clocks and klass[load] == "spare":
                    count["spares"] += 1
        sinks_memo[name] = count
        return count

    # UNIT TABLE
    columns = ["whole", "flops", "shared_cells", "state", "logic", "shared", "tree"]
    by_unit = defaultdict(lambda: dict.fromkeys(columns, 0.0))
    no_cone = []
    split_cells = 0
    tree_cells = 0
    for name, (_, internal, switching, leakage) in power.items():
        total = internal + switching + leakage
        key = klass[name]
        if key in ("spare", "physical"):
            row = by_unit["spares" if key == "spare" else "fill, decap and tap"]
            row["whole"] += 1
            row["logic"] += total
        elif name in owner:
            row = by_unit[owner[name]]
            row["whole"] += 1
            row["flops"] += key == "flop"
            row["state"] += total
        elif name in clock_cells:
            count = sinks(name)
            if not count:
                no_cone.append(name)
                by_unit["no cone"]["whole"] += 1
                by_unit["no cone"]["logic"] += total
                continue
            below = sum(count.values())
            tree_cells += 1
            for unit, number in count.items():
                by_unit[unit]["tree"] += total * number / below
        elif cone.get(name):
            reached = cone[name] - {"ports"} or {"ports"}
            if len(reached) == 1:
                row = by_unit[next(iter(reached))]
                row["whole"] += 1
                row["logic"] += total
            else:
                split_cells += 1
                for unit in reached:
                    by_unit[unit]["shared_cells"] += 1
                    by_unit[unit]["shared"] += total / len(reached)
        else:
            no_cone.append(name)
            by_unit["no cone"]["whole"] += 1
            by_unit["no cone"]["logic"] += total
    order = unit_names + [unit for unit in ("ports", "spares", "fill, decap and tap", "no cone") if unit in by_unit]
    rows = []
    unit_sum = 0.0
    column_sums = dict.fromkeys(columns, 0.0)
    for unit in order:
        row = by_unit[unit]
        total = row["state"] + row["logic"] + row["shared"] + row["tree"]
        unit_sum += total
        for column in columns:
            column_sums[column] += row[column]
        rows.append([unit, int(row["whole"]), int(row["flops"]), int(row["shared_cells"]), mw(row["state"]),
                     mw(row["logic"]), mw(row["shared"]), mw(row["tree"]), mw(total)])
    rows.append([f"macros (configured, {args.macro_mw:g} mW each)", "", "", "", mw(configured_mw),
                 "", "", "", mw(configured_mw)])
    unit_sum += configured_mw
    rows.append(["total", int(column_sums["whole"]), int(column_sums["flops"]), "",
                 mw(column_sums["state"] + configured_mw), mw(column_sums["logic"]), mw(column_sums["shared"]),
                 mw(column_sums["tree"]), mw(unit_sum)])
    out.append("\n\nPOWER BY UNIT (mW)\n")
    out.append("State is the unit's own flops, clock gates and macros by name. Logic is the cells in the cones of "
               "that unit alone, shared is its equal part of cells whose cones reach several units, and tree is "
               "its part of the clock buffers by the count of sinks below them. Whole counts cells given to one "
               "row entire, shared cells counts cells split with other units.\n")
    out.append(table(["unit", "whole", "flops", "shared cells", "state", "logic", "shared", "tree", "total"], rows))
    unit_difference = unit_sum - total_mw
    out.append(f"\nsum of the units {unit_sum:.4f}, class table {total_mw:.4f}, difference {unit_difference:+.6f} mW")

    # REGISTER BANKS
    def gated(name):
        master, pins = netlist.instances[name]
        net = netlist.canonical(pins[next(iter(cells[master].clocks))])
        while net in driver:
            source, _ = driver[net]
            if is_gate(source):
                return True
            source_master, source_pins = netlist.instances[source]
            source_cell = cells[source_master]
            if source_cell.sequential or len(source_cell.inputs) != 1:
                return False
            net = netlist.canonical(source_pins[source_cell.inputs[0]])
        return False

    banks = defaultdict(lambda: {"unit": None, "flops": 0, "gated": Counter(), "edges": 0.0, "changes": 0.0,
                                 "power": 0.0, "idle_power": 0.0})
    unannotated = []
    overrun = []
    bound = {True: 0.0, False: 0.0}
    flop_power = {True: 0.0, False: 0.0}
    for name in netlist.instances:
        if klass[name] != "flop":
            continue
        master, pins = netlist.instances[name]
        cell = cells[master]
        clock_pin = next(iter(cell.clocks))
        outputs = [pin for pin in cell.outputs if pin in pins]
        clock_key = f"{name}.{clock_pin}"
        output_keys = [f"{name}.{pin}" for pin in outputs]
        if clock_key not in activity or not output_keys or any(key not in activity for key in output_keys):
            unannotated.append(name)
            continue
        edges = activity[clock_key][0] / 2 * window_s
        changes = max(activity[key][0] for key in output_keys) * window_s
        if changes > edges + 1:
            overrun.append(name)
        total = sum(power[name][1:])
        is_gated = gated(name)
        idle = max(0.0, 1 - changes / edges) if edges > 0 else 0.0
        bound[is_gated] += total * idle
        flop_power[is_gated] += total
        bank = banks[bank_of(name)]
        bank["unit"] = owner[name]
        bank["flops"] += 1
        bank["gated"][is_gated] += 1
        bank["edges"] += edges
        bank["changes"] += changes
        bank["power"] += total
        bank["idle_power"] += total * idle
    if unannotated:
        raise Failure(f"{len(unannotated)} flops have no clock or output activity, such as {unannotated[0]}")
    rows = []
    for bank_name, bank in sorted(banks.items(), key=lambda item: -item[1]["power"]):
        if bank["gated"][True] and bank["gated"][False]:
            state = f"{bank['gated'][True]} of {bank['flops']}"
        else:
            state = "yes" if bank["gated"][True] else "no"
        ratio = bank["changes"] / bank["edges"] if bank["edges"] else 0.0
        rows.append([bank_name, bank["unit"], bank["flops"], state, f"{bank['edges'] / bank['flops']:.0f}",
                     f"{bank['changes'] / bank['flops']:.0f}", f"{ratio:.3f}", mw(bank["power"]),
                     mw(bank["idle_power"])])
    all_edges = sum(bank["edges"] for bank in banks.values())
    all_changes = sum(bank["changes"] for bank in banks.values())
    all_flops = sum(bank["flops"] for bank in banks.values())
    rows.append(["total", "", all_flops, f"{sum(bank['gated'][True] for bank in banks.values())} gated",
                 f"{all_edges / all_flops:.0f}", f"{all_changes / all_flops:.0f}", f"{all_changes / all_edges:.3f}",
                 mw(sum(flop_power.values())), mw(sum(bound.values()))])
    out.append("\n\nREGISTER BANKS\n")
    out.append(f"Edges are rising clock edges at each flop's clock pin in the {figures['workload_ns']:.0f} ns window, "
               "changes are the edges on which its output changed, both per flop. Idle is the flops' power times "
               "the share of edges without a change, in mW.\n")
    out.append(table(["bank", "unit", "flops", "gated", "edges", "changes", "ratio", "power", "idle"], rows))
    out.append(f"\nAt most {sum(bound.values()):.3f} mW of the {sum(flop_power.values()):.3f} mW of the flops could be "
               f"saved by more clock gating or enables in the RTL: {bound[False]:.3f} mW on flops with ungated "
               f"clocks ({flop_power[False]:.3f} mW in all) and {bound[True]:.3f} mW on flops behind clock gates "
               f"({flop_power[True]:.3f} mW in all).")
    out.append("This is an upper bound. It credits the whole flop power, leakage and output switching included, to "
               "the idle edges, and it takes each flop as gated alone on exactly the edges where it holds, while a "
               "real gate stops a whole bank only when every bit holds and adds its own gate and enable logic. "
               "The clock buffers that a new gate would also stop are not in it.")

    # REPORT GROUPS
    out.append("\n\nREPORT.JSON GROUPS (mW)\n")
    rows = [[name, mw(figures[f"{name}_power_mw"])] for name in ("clock", "sequential", "combinational", "macro")]
    rows += [[name, mw(figures[f"{name}_power_mw"])] for name in ("internal", "switching", "leakage")]
    rows.append(["total", mw(figures["power_mw"])])
    out.append(table(["group", "power"], rows))
    liberty_macro = class_total["macro"]
    out.append(f"\nmacro_power_mw {figures['macro_power_mw']:.3f} is {liberty_macro:.3f} from Liberty and "
               f"{configured_mw:.3f} configured ({figures['macro_power_mw'] - liberty_macro - configured_mw:+.4f}).")

    # SUMMARY
    biggest = sorted(((sum(by_unit[unit][column] for column in ("state", "logic", "shared", "tree")), unit)
                      for unit in unit_names), reverse=True)
    clock_share = class_total["clock"] + class_total["gate"]
    out.append("\n\nSUMMARY\n")
    out.append(f"Total {total_mw:.3f} mW against power_mw {figures['power_mw']:.3f} mW "
               f"(difference {difference:+.4f} mW), over {figures['workload_ns']:.0f} ns.")
    out.append(f"Macros take {liberty_macro + configured_mw:.3f} mW ({configured_mw:.3f} mW of it configured), "
               f"flops {class_total['flop']:.3f} mW, clock buffers and gates {clock_share:.3f} mW, "
               f"logic {class_total['logic']:.3f} mW.")
    out.append(f"Of the {len(power)} instances, {int(column_sums['whole'])} went whole to one row, {split_cells} "
               f"were split equally between the units whose cones they lie in, and {tree_cells} clock buffers "
               "by the sinks below them.")
    out.append("Largest units: " + ", ".join(f"{unit} {value:.3f} mW" for value, unit in biggest[:3]) + ".")
    out.append(f"Flops change on {all_changes / all_edges:.1%} of their clock edges, and more gating could save "
               f"at most {sum(bound.values()):.3f} mW.")
    if unmatched:
        out.append("State elements that match no unit prefix, reported under their own top instance: "
                   + ", ".join(f"{unit} ({count})" for unit, count in sorted(unmatched.items())) + ".")
    if no_cone:
        kinds = Counter(klass[name] for name in no_cone)
        out.append(f"Cells in no cone: {len(no_cone)} (" + ", ".join(f"{count} {key}" for key, count in
                                                               sorted(kinds.items())) + f"), such as {no_cone[0]}.")
    if tree_off_clock:
        out.append(f"Clock buffers by name off the clock network: {len(tree_off_clock)}, such as {tree_off_clock[0]}.")
    if clock_not_tree:
        out.append(f"Other cells on the clock network: {len(clock_not_tree)}, split by sinks like the tree "
                   f"({', '.join(clock_not_tree[:4])}).")
    if overrun:
        out.append(f"Flops whose output changed more often than their clock rose: {len(overrun)}, such as "
                   f"{overrun[0]}.")
    if tree_in_data:
        out.append(f"Clock buffers that also feed data pins: {len(tree_in_data)}, given to the tree.")

    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if abs(difference) >= args.tolerance_mw:
        raise Failure(f"the classes add up to {total_mw:.4f} mW, power_mw is {figures['power_mw']:.4f} mW")
    if abs(unit_difference) >= 1e-6:
        raise Failure(f"the units add up to {unit_sum:.6f} mW, the classes to {total_mw:.6f} mW")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError) as failure:
        print(f"power_breakdown: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
