#!/usr/bin/env python3
import argparse
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|assign|supply0|supply1)\b")


def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    masters = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith("module ") or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"cannot parse netlist statement: {statement[:120]}")
        masters.append(match.group(1))
    if text.count("module ") != 1:
        raise SystemExit("expected exactly one module in the netlist")
    return masters


def def_masters(text):
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit("DEF has no COMPONENTS section")
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise SystemExit(f"cannot parse DEF component: {' '.join(words)[:120]}")
        masters.append(words[2])
    if len(masters) != int(match.group(1)):
        raise SystemExit(f"DEF declares {match.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    parser.add_argument("design", help="gate netlist (.v) or DEF")
    parser.add_argument("--max", type=float, default=35.0, help="largest share allowed, in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"cannot read {args.design}: {error.strerror}")
    masters = def_masters(text) if args.design.endswith(".def") else netlist_masters(text)

    counts = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        match = STANDARD_CELL.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"no standard cells in {args.design}")

    share = 100.0 * counts["SL"] / total
    print(f"standard cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    print(f"SLVT share {share:.1f}% (limit {args.max:.1f}%)")
    if share > args.max:
        print(f"FAIL SLVT share {share:.1f}% is above {args.max:.1f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
