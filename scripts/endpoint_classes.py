#!/usr/bin/env python3
import argparse
import os
import sys

UNITS = [
    "u_reference_renderer", "u_classifier", "u_aligner", "u_alignment_tracker", "u_coverage_window",
    "u_kernel_bank", "u_stream_control", "u_result_packer", "u_register_port", "u_register_file", "port",
]
EDGES = [f"coverage {edge}" for edge in range(1, 12)] + [f"captured {edge}" for edge in range(1, 8)]
PORT_GROUPS = ["cov_", "cap_", "res_", "reg_", "scan_"]


def read_endpoints(path):
    header = {}
    rows = []
    columns = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                key, value = line[1:].split()
                header[key] = value
            elif columns is None:
                columns = line.split("\t")
            elif line:
                fields = line.split("\t")
                if len(fields) != len(columns):
                    raise SystemExit(f"{path}: expected {len(columns)} fields: {line[:120]}")
                rows.append(dict(zip(columns, fields)))
    if columns is None:
        raise SystemExit(f"{path} has no column line")
    return header, rows


def read_cells(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    return [(words[0], int(words[1]), int(words[4])) for words in lines[1:]]


def port_group(name):
    for prefix in PORT_GROUPS:
        if name.startswith(prefix):
            return prefix + "*"
    return "other"


def table(title, head, rows):
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    lines = [title, ""]
    for row in [head] + rows:
        lines.append("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
        if row is head:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Summary of the endpoints that a shorter period fails.")
    parser.add_argument("plan_dir", help="folder with endpoints.txt and cells_by_unit.txt")
    args = parser.parse_args()

    header, rows = read_endpoints(os.path.join(args.plan_dir, "endpoints.txt"))
    cells = read_cells(os.path.join(args.plan_dir, "cells_by_unit.txt"))
    margin = float(header["margin"])
    for row in rows:
        row["slack"] = float(row["slack"])
    out = []

    total = len(rows)
    pin_count = int(header["pin_count"])
    out.append(f"Compute clock {float(header['period']):.0f} ps, target {float(header['target']):.0f} ps, "
               f"margin {margin:.0f} ps. Worst setup slack {header['worst_slack']} ps.\n")
    out.append(f"Endpoints with slack under {margin:.0f} ps: {total} (pin count {pin_count}).\n")
    if total != pin_count:
        out.append("MISMATCH between the path search and the pin count\n")

    # By unit
    units = UNITS + sorted({row["unit"] for row in rows} - set(UNITS))
    unit_rows = []
    for unit in units:
        members = [row for row in rows if row["unit"] == unit]
        worst = f"{min(row['slack'] for row in members):.2f}" if members else "-"
        unit_rows.append([unit, len(members), worst])
    out.append(table("By unit of the endpoint", ["unit", "endpoints", "worst slack"], unit_rows))

    # By latency edge
    edge_rows = []
    for edge in EDGES:
        members = [row for row in rows if edge in row["edges"].split(",")]
        if members:
            worst = min(row["slack"] for row in members)
            edge_rows.append([edge, len(members), f"{worst:.2f}", f"{margin - worst:.2f}"])
        else:
            edge_rows.append([edge, 0, "-", "-"])
    unplaced = [row for row in rows if row["edges"] == "-"]
    if unplaced:
        worst = min(row["slack"] for row in unplaced)
        edge_rows.append(["no edge", len(unplaced), f"{worst:.2f}", f"{margin - worst:.2f}"])
    out.append(table("By latency edge (an endpoint on a shared register counts on both paths)",
                     ["edge", "endpoints", "worst slack", "over target"], edge_rows))

    # Classes
    class_rows = []
    for label, column, nearest in [("SRAM pin at start or end", "memory", ["memory_in", "memory_out"]),
                                   ("clock gate enable", "clock_gate", ["clock_gate"]),
                                   ("clk and reg_clk crossing", "crossing", ["clk_to_reg_clk", "reg_clk_to_clk"])]:
        members = [row for row in rows if row[column] == "1"]
        nearest_slacks = [float(header[f"nearest_{name}"]) for name in nearest
                          if header.get(f"nearest_{name}", "-") != "-"]
        class_rows.append([label, len(members), f"{min(nearest_slacks):.2f}" if nearest_slacks else "-"])
    out.append(table("By class", ["class", "endpoints", "worst slack in design"], class_rows))

    port_rows = []
    for direction, column in [("in", "startpoint"), ("out", "endpoint")]:
        members = [row for row in rows if direction in row["port"].split(",")]
        for group in [prefix + "*" for prefix in PORT_GROUPS] + ["other"]:
            grouped = [row for row in members if port_group(row[column]) == group]
            worst = f"{min(row['slack'] for row in grouped):.2f}" if grouped else "-"
            port_rows.append([direction, group, len(grouped), worst])
    out.append(table("Port paths", ["direction", "group", "endpoints", "worst slack"], port_rows))
    out.append(f"Nearest port slack in the design: input {header.get('nearest_input_port', '-')} ps, "
               f"output {header.get('nearest_output_port', '-')} ps.\n")

    # Skew
    skewed = [row for row in rows if row["skew"] != "-"]
    late_launch = [row for row in skewed if float(row["skew"]) < 0]
    lines = ["Clock skew (capture minus launch clock arrival, before the reconvergence credit)", ""]
    lines.append(f"Endpoints with a skew: {len(skewed)} of {total}.")
    lines.append(f"Launch clock later than capture clock: {len(late_launch)}.")
    if late_launch:
        worst = min(late_launch, key=lambda row: float(row["skew"]))
        lines.append(f"Largest: launch {-float(worst['skew']):.2f} ps later, at {worst['endpoint']} "
                     f"from {worst['startpoint']} (slack {worst['slack']:.2f} ps, "
                     f"reconvergence credit {worst['crpr']} ps).")
    out.append("\n".join(lines) + "\n")

    # SLVT share
    slvt_rows = []
    for unit, count, slvt in sorted(cells, key=lambda cell: (cell[0] == "other", cell[0])):
        slvt_rows.append([unit, count, slvt, f"{100.0 * slvt / count:.1f}%" if count else "-"])
    all_cells = sum(cell[1] for cell in cells)
    all_slvt = sum(cell[2] for cell in cells)
    slvt_rows.append(["all", all_cells, all_slvt, f"{100.0 * all_slvt / all_cells:.1f}%"])
    out.append(table("SLVT share of the standard cells by unit prefix of the instance name",
                     ["unit", "cells", "SLVT", "share"], slvt_rows))

    # Worst paths
    worst_rows = []
    for row in sorted(rows, key=lambda row: row["slack"])[:5]:
        worst_rows.append([f"{row['slack']:.2f}", row["startpoint"], row["endpoint"],
                           row["launch_arrival"], row["capture_arrival"], row["skew"]])
    out.append(table("Worst paths", ["slack", "startpoint", "endpoint", "launch", "capture", "skew"], worst_rows))

    text = "\n".join(out)
    with open(os.path.join(args.plan_dir, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if total != pin_count else 0


if __name__ == "__main__":
    sys.exit(main())
