#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: [BUILD_DIR=folder] [DESIGN_JSON=file] $0 FILE_LIST '+test=RUN[,RUN...] [+NAME=VALUE...]' [...]" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
list_name=$1
file_list=$(realpath "$1")
shift
build_dir=$(realpath -m "${BUILD_DIR:-$root/build/cases/$(basename "$(dirname "$file_list")")}")
cd "$root"

# BENCH FILES, DEFINES AND CLOCK PERIOD
# DESIGN_JSON names the level's design file, design.json by default.
design_file=${DESIGN_JSON:-design.json}
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file")
defines=$(python3 -c 'import json, sys; print(" ".join("+define+" + d for d in json.load(open(sys.argv[1]))["bench"].get("defines") or []))' "$design_file")
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file")

# BUILD
mkdir -p "$build_dir"
rm -f "$build_dir/sim"
if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module ddc_slice_tb -Mdir "$build_dir" -o sim $defines -f "$file_list" tb/models/*.sv $bench_files \
        > "$build_dir/build.log" 2>&1; then
    tail -n 20 "$build_dir/build.log"
    echo "$file_list: bench build failed"
    exit 1
fi

# RUNS
# A run passes only when the simulation exits cleanly with BENCH PASS as its
# last line, as the sign-off bench check requires. Verilator's own notes,
# which begin with "- ", may follow it and are skipped.
# An entry may hold several plusargs separated by spaces, as the design
# file's entries do, and each goes to the simulation on its own.
failed=0
for plusarg in "$@"; do
    log=$build_dir/$(echo "${plusarg#+}" | tr -c 'A-Za-z0-9_\n' '_').log
    read -r -a words <<< "$plusarg"
    status=0
    timeout 300 "$build_dir/sim" +verilator+quiet "${words[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] \
            || grep -q 'BENCH FAIL' "$log"; then
        grep -m 20 '^MISMATCH' "$log" || true
        tail -n 3 "$log"
        echo "$plusarg on $list_name: failed (exit $status, log $log)"
        failed=1
    else
        echo "$plusarg on $list_name: passed (log $log)"
    fi
done
exit $failed
