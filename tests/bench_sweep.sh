#!/bin/bash
# ---------------------------------------------------------------------------
# bench_sweep.sh    Top testbench runs over clock periods
# ---------------------------------------------------------------------------
# usage: bench_sweep.sh OUTDIR CORE_NS:RING_NS ...
# Builds the top's testbench once as bench_copy.sh does and starts every run
# of design.json at each pair of periods, JOBS runs at once (default 6).
# Each run prints one line, pass or FAIL with its first error, and the
# script fails when a run fails. Environment: MODELS (the kit's cell and
# SRAM models), RTL (a folder holding another rtl/, such as a release's),
# TIMEOUT (seconds a run).
set -eo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=$root/design.json

# One run: OUTDIR CORE_NS RING_NS PLUSARGS
if [ "$1" = --run ]; then
  out=$2; core=$3; ring=$4; run=$5
  log=$out/runs/$(echo "$run" | tr -d '+ =')_${core}_${ring}.log
  start=$(date +%s)
  (cd "$root" && timeout "${TIMEOUT:-600}" "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 \
     $run +period_ns=$core +ring_period_ns=$ring) > "$log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  first_error=$(grep -m1 -E 'BENCH FAIL|ERROR|Error|Assertion' "$log" || true)
  if grep -qx 'BENCH PASS' "$log" && [ -z "$first_error" ]; then
    verdict=pass
  else
    verdict=FAIL
  fi
  printf '%-4s  %-6s %-5s %-28s %4d s  %s\n' $verdict "$core" "$ring" "[$run]" $seconds "${first_error:0:160}"
  exit 0
fi

mkdir -p "$1"; out=$(readlink -f "$1"); shift
[ $# -gt 0 ] || { echo "bench_sweep: no periods given" >&2; exit 2; }
field() { python3 -c "import json; value = json.load(open('$design'))$1; print('\n'.join(value) if isinstance(value, list) else value)"; }

# Kit models
[ -n "$MODELS" ] || { echo "bench_sweep: MODELS not set" >&2; exit 2; }
for model in $MODELS; do
  [ -f "$model" ] || { echo "bench_sweep: model $model not found" >&2; exit 2; }
done

# Build
rtl=$(readlink -f "${RTL:-$root}")
sources=$(field "['files']" | sed "s|^|$rtl/|")
bench=$(field "['bench']['files']" | sed "s|^|$root/|")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module "$(field "['bench']['top']")" -o bench --x-initial unique --x-assign unique \
  -I"$root/tests" $MODELS $sources $bench > "$out/build.log" 2>&1 \
  || { echo "bench_sweep: build failed, see $out/build.log" >&2; exit 2; }
make -s -C "$out/obj" -f Vbench.mk -j "${JOBS:-6}" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 \
  || { echo "bench_sweep: build failed, see $out/build.log" >&2; exit 2; }

# Runs, each pair of periods once
mapfile -t runs < <(field "['bench']['plusargs']")
rm -rf "$out/runs"; mkdir -p "$out/runs"
start=$(date +%s)
for point in $(printf '%s\n' "$@" | awk '!seen[$0]++'); do
  for run in "${runs[@]}"; do
    printf '%s\0%s\0%s\0' "${point%%:*}" "${point##*:}" "$run"
  done
done | xargs -0 -n 3 -P "${JOBS:-6}" "$0" --run "$out" | tee "$out/summary.txt"

total=$(wc -l < "$out/summary.txt")
failed=$(grep -c '^FAIL' "$out/summary.txt" || true)
echo "bench_sweep: $total runs, $((total - failed)) passed, $failed failed, $(( $(date +%s) - start )) s"
[ "$total" -eq $(( $(printf '%s\n' "$@" | awk '!seen[$0]++' | wc -l) * ${#runs[@]} )) ] \
  || { echo "bench_sweep: runs missing from the summary" >&2; exit 1; }
[ "$failed" -eq 0 ]
