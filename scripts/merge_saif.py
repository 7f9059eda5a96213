#!/usr/bin/env python3
import argparse
import re
import sys

NET = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")


def main():
    parser = argparse.ArgumentParser(description="Sum SAIF files of consecutive slices of one run into one file.")
    parser.add_argument("slices", nargs="+", metavar="SLICE.saif")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--duration", type=int, help="fail unless the slices add up to this duration")
    args = parser.parse_args()

    try:
        handles = [open(path) for path in args.slices]
    except OSError as error:
        raise SystemExit(f"cannot read a slice: {error}")

    # Every slice comes from the same build, so the files must match line by
    # line except for their numbers.
    duration = None
    nets = 0
    with open(args.output, "w") as output:
        for number, lines in enumerate(zip(*handles, strict=True), 1):
            first = lines[0]
            net = NET.match(first)
            if net:
                totals = [0] * 6
                for path, line in zip(args.slices, lines):
                    match = NET.match(line)
                    if not match or match.group(1) != net.group(1):
                        raise SystemExit(f"{path}:{number}: '{line.strip()}' does not match '{first.strip()}'")
                    totals = [total + int(value) for total, value in zip(totals, match.groups()[1:])]
                output.write(net.group(1) + "(T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))\n" % tuple(totals))
                nets += 1
                continue
            if DURATION.match(first):
                values = []
                for path, line in zip(args.slices, lines):
                    match = DURATION.match(line)
                    if not match:
                        raise SystemExit(f"{path}:{number}: '{line.strip()}' is not a duration")
                    values.append(int(match.group(1)))
                duration = sum(values)
                output.write(f"(DURATION {duration})\n")
                continue
            for path, line in zip(args.slices, lines):
                if line != first:
                    raise SystemExit(f"{path}:{number}: '{line.strip()}' differs from '{first.strip()}'")
            output.write(first)

    if duration is None or nets == 0:
        raise SystemExit(f"{args.slices[0]}: no duration or no nets")
    if args.duration is not None and duration != args.duration:
        raise SystemExit(f"the slices last {duration}, not {args.duration}")
    print(f"{len(args.slices)} slices, {nets} nets, duration {duration}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
