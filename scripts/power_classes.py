#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import os
import re
import sys

CLASSES = [
    ("macros", lambda name, cell: cell.startswith("fakeram")),
    ("spares", lambda name, cell: name.startswith("spare_")),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock buffers", lambda name, cell: any(fnmatch.fnmatchcase(name, pattern)
                                             for pattern in ("clkbuf_*", "clk*_root", "*_clock"))),
    ("flops", lambda name, cell: re.match(r"(S?DFF|SDF|ASYNC_DFF)", cell) is not None),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("repair buffers", lambda name, cell: name.startswith(("rebuffer", "input", "output", "split", "wire"))),
    ("other logic", lambda name, cell: True),
]
CLASS_NAMES = [name for name, _ in CLASSES]
GROUPS = ["power", "logic_power", "macro_power", "clock_power", "sequential_power", "combinational_power",
          "internal_power", "switching_power", "leakage_power"]


def classify(name, cell):
    for class_name, matches in CLASSES:
        if matches(name, cell):
            return class_name
    raise AssertionError


def read_table(lines, path):
    header = None
    totals = dict.fromkeys(CLASS_NAMES, 0.0)
    count = 0
    for number, line in enumerate(lines, 1):
        words = line.rstrip("\n").split("\t")
        if header is None:
            if "instance" in words:
                header = words
                try:
                    name_column = header.index("instance")
                    cell_column = header.index("cell")
                    total_column = next(index for index, word in enumerate(header) if word.startswith("total"))
                except (ValueError, StopIteration):
                    raise SystemExit(f"{path}:{number}: no instance, cell and total columns in '{line.strip()}'")
            continue
        if not line.strip():
            continue
        if len(words) != len(header):
            raise SystemExit(f"{path}:{number}: cannot parse '{line.strip()}'")
        try:
            total = float(words[total_column])
        except ValueError:
            raise SystemExit(f"{path}:{number}: cannot parse '{line.strip()}'")
        totals[classify(words[name_column].lstrip("\\"), words[cell_column])] += total * 1e3
        count += 1
    if header is None or count == 0:
        raise SystemExit(f"{path}: no instance table")
    return totals, count


def read_stage(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error}")
    figures = {}
    for line in lines:
        if line.startswith("instance\t"):
            break
        words = line.split()
        if len(words) == 2 and words[0].endswith("_mw"):
            figures[words[0][:-3]] = float(words[1])
        elif len(words) == 2 and words[0] == "annotation_share":
            figures["annotation_share"] = float(words[1])
    missing = [group for group in GROUPS if group not in figures]
    if missing:
        raise SystemExit(f"{path}: no {', '.join(missing)}")
    classes, count = read_table(lines, path)
    return figures, classes, count


def read_signoff(folder):
    report = os.path.join(folder, "report.json")
    table = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(report) as handle:
            data = json.load(handle)
        with open(table) as handle:
            lines = handle.readlines()
    except (OSError, ValueError) as error:
        raise SystemExit(f"cannot read the sign-off power: {error}")
    figures = {}
    wanted = {f"{group}_mw" for group in GROUPS}

    def search(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in wanted and isinstance(value, (int, float)) and key[:-3] not in figures:
                    figures[key[:-3]] = float(value)
                else:
                    search(value)
        elif isinstance(node, list):
            for item in node:
                search(item)

    search(data)
    for group in ("power", "macro_power"):
        if group not in figures:
            raise SystemExit(f"{report}: no {group}_mw")
    figures.setdefault("logic_power", figures["power"] - figures["macro_power"])
    classes, count = read_table(lines, table)
    macro_count = sum(1 for line in lines if line.split("\t")[1:2] and line.split("\t")[1].startswith("fakeram"))
    return figures, classes, count, macro_count


def main():
    parser = argparse.ArgumentParser(description="Stage power by group and instance class, beside sign-off's.")
    parser.add_argument("stages", nargs="+", metavar="STAGE.txt")
    parser.add_argument("--signoff", metavar="FOLDER", help="a sign-off run's folder, compared with the first stage")
    parser.add_argument("--macro-adder-mw", type=float, default=0.0,
                        help="power that sign-off adds to each macro instance in its figures")
    args = parser.parse_args()

    columns = []
    for path in args.stages:
        figures, classes, count = read_stage(path)
        columns.append((os.path.splitext(os.path.basename(path))[0], figures, classes, count))
    if args.signoff:
        figures, classes, count, macro_count = read_signoff(args.signoff)
        # Sign-off adds a fixed power to each macro in its figures but not in
        # its instance table, so it is taken off both totals.
        adder = args.macro_adder_mw * macro_count
        figures["power"] -= adder
        figures["macro_power"] -= adder
        columns.insert(1, ("sign-off", figures, classes, count))

    width = max(len(name) for name in GROUPS + CLASS_NAMES) + 2
    print("mW".ljust(width) + "".join(f"{name:>14}" for name, *_ in columns))
    for group in GROUPS:
        row = [column[1].get(group) for column in columns]
        print(group.ljust(width) + "".join(f"{value:14.3f}" if value is not None else f"{'-':>14}" for value in row))
    print()
    for class_name in CLASS_NAMES:
        print(class_name.ljust(width) + "".join(f"{column[2][class_name]:14.3f}" for column in columns))
    print("instances".ljust(width) + "".join(f"{column[3]:14d}" for column in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
