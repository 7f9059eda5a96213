#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: [BUILD_DIR=folder] $0 FILE_LIST +test=RUN[,RUN...] [+test=...]" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
list_name=$1
file_list=$(realpath "$1")
shift
build_dir=$(realpath -m "${BUILD_DIR:-$root/build/cases/$(basename "$(dirname "$file_list")")}")
cd "$root"

# BENCH FILES AND CLOCK PERIOD
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# BUILD
mkdir -p "$build_dir"
rm -f "$build_dir/sim"
if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module ddc_slice_tb -Mdir "$build_dir" -o sim -f "$file_list" tb/models/*.sv $bench_files \
        > "$build_dir/build.log" 2>&1; then
    tail -n 20 "$build_dir/build.log"
    echo "$file_list: bench build failed"
    exit 1
fi

# RUNS
# A run passes only when the simulation exits cleanly with BENCH PASS as its
# last line, as the sign-off bench check requires. Verilator's own notes,
# which begin with "- ", may follow it and are skipped.
failed=0
for plusarg in "$@"; do
    log=$build_dir/$(echo "${plusarg#+}" | tr -c 'A-Za-z0-9_\n' '_').log
    status=0
    timeout 300 "$build_dir/sim" +verilator+quiet "$plusarg" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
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
