#!/usr/bin/env python3
"""Put the block's OCV derates into a timing model and move each port arc past flat timing by a guard."""
import argparse
import math
import sys
from collections import defaultdict

import liberty
import port_timing

# Every port arc ends 1 ps past flat timing, so that the flat figures'
# rounding to hundredths and the next level's own interpolation cannot leave
# it optimistic.
GUARD_PS = 1.0

# The model writer derates the setup and hold checks and the clock pins'
# pulse width and period itself, but writes the clock-to-output and clock tree
# delays as if no derate were set, so only these are scaled. A timing type
# outside both sets stops the correction until it has been looked at.
SCALED_TYPES = {"rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
KEPT_TYPES = {"setup_rising", "hold_rising", "min_pulse_width", "minimum_period"}
DELAY_TABLES = {"cell_rise", "cell_fall"}


# SDC DERATES

def sdc_derates(path):
    """(late, early) delay derates that the SDC sets on the whole design."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    late, early = [], []
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        while line.endswith("\\") and number < len(lines):
            line = line[:-1] + " " + lines[number]
            number += 1
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        flags = [word for word in words[1:] if word.startswith("-")]
        operands = [word for word in words[1:] if not word.startswith("-")]
        if ("-early" in flags) == ("-late" in flags) or not operands:
            raise ValueError(f"{path}:{number}: expected -early or -late and a factor: {line.strip()}")
        # Derates of named cells, such as the SRAMs', reach only some paths,
        # and come in with the shift to flat timing. Check derates the writer
        # applies itself.
        if len(operands) > 1 or "-cell_check" in flags:
            continue
        try:
            factor = float(operands[0])
        except ValueError:
            raise ValueError(f"{path}:{number}: derate {operands[0]!r} is no number") from None
        (early if "-early" in flags else late).append(factor)
    return max(late, default=1.0), min(early, default=1.0)


# LIBERTY WITH VALUE SPANS
# The same grammar as the shared reader, but each table's values and the
# library comment keep their place in the text, so that only they are
# rewritten and the rest of the file stays byte for byte.

def positioned_tokens(text):
    for match in liberty.TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token, match.start(), match.end()


def parse(text, path):
    stream = positioned_tokens(text)
    root = liberty.Group("root", [])
    root.spans = {}
    stack = [root]
    for token, start, end in stream:
        if token == "}":
            stack.pop()
            continue
        name = token
        following, _, after_name = next(stream)
        if following == ":":
            value = []
            first = last = after_name
            for part, part_start, part_end in stream:
                if part == ";":
                    break
                if not value:
                    first = part_start
                last = part_end
                value.append(liberty.unquote(part))
            stack[-1].attributes[name] = " ".join(value)
            stack[-1].spans[name] = (first, last)
            continue
        if following != "(":
            raise ValueError(f"{path}: unexpected {following!r} after {name!r}")
        args = []
        opened = after_name
        for part, part_start, part_end in stream:
            if part == ")":
                closed = part_start
                break
            if part != ",":
                args.append(liberty.unquote(part))
        after, _, after_end = next(stream)
        if after == "{":
            group = liberty.Group(name, args)
            group.spans = {"{": after_end}
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attributes[name] = args
            stack[-1].spans[name] = (opened, closed)
            if after != ";":
                raise ValueError(f"{path}: unexpected {after!r} after {name}(...)")
    if len(root.groups) != 1 or len(stack) != 1:
        raise ValueError(f"{path}: expected one library group, closed")
    return root.groups[0]


# TABLES

class Table:
    """A table's numbers, and the way to round them that never gains time."""

    def __init__(self, group, upward):
        self.group = group
        self.upward = upward
        self.rows = [liberty.numbers(row) for row in group.attributes["values"]]
        self.changed = False

    def apply(self, change):
        self.rows = [[change(value) for value in row] for row in self.rows]
        self.group.attributes["values"] = [",".join(repr(value) for value in row) for row in self.rows]
        self.changed = True

    def text(self):
        rounding = math.ceil if self.upward else math.floor
        lines = [",".join(hundredths(rounding(round(value * 100, 6))) for value in row) for row in self.rows]
        return ",\\\n ".join(f'"{line}"' for line in lines)


def hundredths(count):
    sign = "-" if count < 0 else ""
    whole, part = divmod(abs(count), 100)
    return f"{sign}{whole}.{part:02d}".rstrip("0").rstrip(".") if count else "0"


def collect_tables(pins, path):
    """{id(group): Table} of every delay and constraint table, and the delay tables to scale."""
    tables = {}
    scaled = []
    for name, pin in pins.items():
        edges = defaultdict(list)
        for timing in pin.children("timing"):
            kind = timing.get("timing_type")
            if kind in SCALED_TYPES:
                early = "sdf_cond" in timing.attributes if kind == "rising_edge" else kind.startswith("min_")
                edges[(kind, timing.get("related_pin"))].append((early, timing))
                for group in timing.groups:
                    if group.kind in DELAY_TABLES:
                        table = Table(group, upward=not early)
                        tables[id(group)] = table
                        scaled.append((table, early))
            elif kind in KEPT_TYPES:
                for group in timing.groups:
                    if group.kind.endswith("_constraint"):
                        tables[id(group)] = Table(group, upward=True)
            else:
                raise ValueError(f"{path}: {name}: no rule for timing type {kind}")
        # Each clock-to-output arc comes as one early and one late group.
        for (kind, clock), found in edges.items():
            if kind == "rising_edge" and sorted(early for early, _ in found) != [False, True]:
                raise ValueError(f"{path}: {name}: {kind} arcs from {clock} are not one early and one late group")
            check_early_below_late(name, clock, found, path)
    return tables, scaled


def check_early_below_late(name, clock, found, path):
    groups = {early: {group.kind: group for group in timing.groups} for early, timing in found}
    if set(groups) != {False, True}:
        return
    for kind in DELAY_TABLES & set(groups[False]) & set(groups[True]):
        late, early = groups[False][kind], groups[True][kind]
        if late.name != early.name:
            continue
        pairs = zip(liberty.numbers(",".join(late.attributes["values"])), liberty.numbers(",".join(early.attributes["values"])))
        if any(low > high for high, low in pairs):
            raise ValueError(f"{path}: {name} {kind} from {clock}: early table above the late one")


# MAIN

def main():
    try:
        return correct()
    except (OSError, ValueError, KeyError) as error:
        print(f"derate_model: {error}", file=sys.stderr)
        return 1


def correct():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="timing model as the writer left it")
    parser.add_argument("flat", help="flat port arcs of the same corner, as scripts/port_timing.tcl writes them")
    parser.add_argument("--sdc", required=True, help="constraints whose design-wide derates the delays take")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.model) as handle:
        text = handle.read()
    library = parse(text, args.model)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{args.model}: {len(cells)} cells, expected one")
    pins = liberty.cell_pins(cells[0])
    late, early = sdc_derates(args.sdc)
    tables, scaled = collect_tables(pins, args.model)

    # Scale the delays
    for table, is_early in scaled:
        factor = early if is_early else late
        table.apply(lambda value: value * factor)

    # Move each arc past flat timing
    # The shift moves the whole table, which keeps the derated shape.
    moved = defaultdict(list)
    for row in port_timing.read_flat(args.flat):
        if row["flat"] is None:
            continue
        label = f"{row['interface']} {row['arc']} {row['port']} {row['edge']}"
        pin = pins.get(row["port"])
        found = [] if pin is None else port_timing.arc_tables(
            pin, row["clock"], row["arc"], row["edge"], row["clock_slew"], row["data_slew"], row["load"])
        if not found:
            raise ValueError(f"{args.model}: flat timing has {label}, the model no arc")
        longer = port_timing.LONGER_IS_SAFE[row["arc"]]
        for group, variables in found:
            model = liberty.lookup(library, group, variables)
            shift = row["flat"] + GUARD_PS - model if longer else row["flat"] - GUARD_PS - model
            if shift > 0 if longer else shift < 0:
                tables[id(group)].apply(lambda value: value + shift)
                moved[(row["interface"], row["arc"])].append(abs(shift))

    # Write the changed tables
    edits = [(group.spans["values"], table.text()) for table in tables.values() if table.changed
             for group in [table.group]]
    note = (f'"delays derated {late:.2f} late and {early:.2f} early, port arcs at least '
            f'{GUARD_PS:.2f} ps beyond flat timing"')
    if "comment" in library.spans:
        edits.append((library.spans["comment"], note))
    else:
        opened = library.spans["{"]
        edits.append(((opened, opened), f"\n  comment : {note};"))
    pieces = []
    done = 0
    for (start, end), replacement in sorted(edits):
        pieces += [text[done:start], replacement]
        done = end
    pieces.append(text[done:])
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))

    print(f"{args.output}: {len(scaled)} delay tables scaled by {late:.2f} late and {early:.2f} early")
    for (interface, arc), shifts in sorted(moved.items()):
        print(f"  {interface} {arc}: {len(shifts)} tables moved to {GUARD_PS:.2f} ps past flat timing, "
              f"largest shift {max(shifts):.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
