#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import json
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
PROJECT_MODELS = [os.path.join(REPO, "scripts", "scan_flop_models.sv")] + sorted(
    glob.glob(os.path.join(REPO, "tb", "models", "*.sv")))
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*(module|primitive)\s+([A-Za-z_]\w*)(.*?)^\s*end\1\b", re.S | re.M)
FLOP_MASTER = re.compile(r"^(S?DFF|SDF)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error}")


def defined_modules(path):
    return {match.group(2) for match in MODULE.finditer(read_text(path))}


def kit_definitions():
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise SystemExit(f"no cell models in {KIT_MODELS}")
    definitions = {}
    for path in files:
        for match in MODULE.finditer(read_text(path)):
            definitions.setdefault(match.group(2), match.group(0))
    return definitions


def read_chains(path, instances):
    chains, outputs = {}, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[3] not in ("inverting", "noninverting", "non-inverting"):
            raise SystemExit(f"{path}:{number}: cannot parse '{line}'")
        chain, position, instance = int(words[0]), int(words[1]), words[2]
        if instance == f"scan_out[{chain}]":
            outputs[chain] = position
        elif instance not in instances:
            raise SystemExit(f"{path}:{number}: {instance} is not in the netlist")
        chains.setdefault(chain, []).append((position, words[3] == "inverting"))
    for chain, stages in chains.items():
        if sorted(position for position, _ in stages) != list(range(len(stages))):
            raise SystemExit(f"{path}: positions of chain {chain} are not 0 to {len(stages) - 1}")
        if outputs.get(chain) != len(stages) - 1:
            raise SystemExit(f"{path}: chain {chain} does not end on scan_out[{chain}]")
    if sorted(chains) != list(range(len(chains))):
        raise SystemExit(f"{path}: chains are not numbered from 0")
    return chains


def read_bench(path):
    try:
        with open(path) as handle:
            bench = json.load(handle)["bench"]
        files = [os.path.join(REPO, name) for name in bench["files"]]
        plusargs_list = bench["plusargs"]
        defines = bench.get("defines") or []
        if isinstance(defines, dict):
            defines = [f"{name}={value}" if value is not None else name for name, value in defines.items()]
        defines = [str(define) for define in defines]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise SystemExit(f"cannot read the bench from {path}: {error}")
    for name in files:
        if not os.path.isfile(name):
            raise SystemExit(f"missing bench file {name}")
    runs = []
    for plusargs in plusargs_list:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        runs.append((name, plusargs))
    if not runs:
        raise SystemExit(f"{path} names no bench run")
    return files, runs, defines


def main():
    parser = argparse.ArgumentParser(description="Netlist copy, cell models and file list for a gate simulation.")
    parser.add_argument("netlist", help="final netlist (.v or .v.gz)")
    parser.add_argument("out_dir")
    parser.add_argument("--scan-chains", help="chain table, written out as scan_chains.svh")
    parser.add_argument("--bench", help="design description whose bench files join the list, with its runs in runs.txt")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define for the bench, written into the file list")
    parser.add_argument("--every-flop", nargs="*", metavar="PATTERN",
                        help="fail on a flip-flop that no chain holds, unless its instance or master matches a pattern")
    args = parser.parse_args()

    for path in PROJECT_MODELS:
        if not os.path.isfile(path):
            raise SystemExit(f"missing model {path}")
    os.makedirs(args.out_dir, exist_ok=True)

    # NETLIST COPY
    # Every threshold voltage shares the RVT model, so masters are renamed to it.
    netlist = VT_SUFFIX.sub("_ASAP7_75t_R", read_text(args.netlist))
    if len(re.findall(r"^\s*module\s", netlist, re.M)) != 1:
        raise SystemExit(f"{args.netlist} must hold exactly one module")
    with open(os.path.join(args.out_dir, "netlist.v"), "w") as handle:
        handle.write(netlist)

    # CELL MODELS
    masters = {match.group(1) for match in INSTANCE.finditer(netlist)} - KEYWORDS
    instances = {match.group(2).lstrip("\\") for match in INSTANCE.finditer(netlist)}
    own = set()
    for path in PROJECT_MODELS:
        own |= defined_modules(path)
    kit = kit_definitions()
    needed = sorted(masters - own)
    missing = [master for master in needed if master not in kit]
    if missing:
        raise SystemExit(f"no model for {', '.join(missing)}")
    primitives = [name for name, text in kit.items() if text.lstrip().startswith("primitive")]
    with open(os.path.join(args.out_dir, "cells.v"), "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for name in needed:
            text = kit[name]
            used = [primitive for primitive in primitives if re.search(rf"\b{primitive}\b", text)]
            if used:
                raise SystemExit(f"{name} is built on the kit primitive {used[0]}; give it a project model")
            handle.write(text + "\n\n")

    # FILE LIST
    # The macros take the project's models, never the kit's: the kit's models
    # of the line buffer macros OR a write into the old word, and its
    # fakeram7_64x256 is an empty black box, so kernel and line data would
    # come back unknown at the first pixel of every frame.
    bench_files, runs, bench_defines = read_bench(args.bench) if args.bench else ([], [], [])
    with open(os.path.join(args.out_dir, "files.f"), "w") as handle:
        for define in args.define + bench_defines:
            handle.write(f"+define+{define}\n")
        for path in PROJECT_MODELS:
            handle.write(path + "\n")
        handle.write(os.path.join(os.path.abspath(args.out_dir), "cells.v") + "\n")
        handle.write(os.path.join(os.path.abspath(args.out_dir), "netlist.v") + "\n")
        for path in bench_files:
            handle.write(path + "\n")
    if runs:
        with open(os.path.join(args.out_dir, "runs.txt"), "w") as handle:
            for name, plusargs in runs:
                handle.write(f"{name} {plusargs}\n")

    # SCAN CHAIN TABLE
    if args.scan_chains:
        chains = read_chains(args.scan_chains, instances)
        # The last stage is the way from the last flop to the scan output.
        lengths = [len(chains[chain]) - 1 for chain in sorted(chains)]
        parities = [sum(inverting for _, inverting in chains[chain]) % 2 for chain in sorted(chains)]
        with open(os.path.join(args.out_dir, "scan_chains.svh"), "w") as handle:
            handle.write(f"localparam int CHAIN_COUNT = {len(lengths)};\n")
            handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
            handle.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, parities))}}};\n")
        print(f"{len(lengths)} chains, {min(lengths)} to {max(lengths)} flops")
        if args.every_flop is not None:
            chained = set()
            with open(args.scan_chains) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 3 and not line.startswith("#"):
                        chained.add(words[2])
            flops = {match.group(2).lstrip("\\"): match.group(1) for match in INSTANCE.finditer(netlist)
                     if FLOP_MASTER.match(match.group(1))}
            exempt = [name for name, master in flops.items()
                      if any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(master, pattern)
                             for pattern in args.every_flop)]
            off_chain = sorted(set(flops) - chained - set(exempt))
            for name in off_chain[:20]:
                print(f"flop {name} ({flops[name]}) is on no scan chain")
            print(f"{len(flops)} flops, {len(flops) - len(exempt) - len(off_chain)} on chains, "
                  f"{len(exempt)} exempt, {len(off_chain)} on no chain")
            if off_chain:
                raise SystemExit(f"{len(off_chain)} flops are on no scan chain")
    print(f"{len(needed)} kit models, {len(masters & own)} project models")
    if runs:
        print(f"{len(runs)} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
