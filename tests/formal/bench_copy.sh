#!/bin/bash
# ---------------------------------------------------------------------------
# bench_copy.sh    Testbench runs against a changed copy of the RTL
# ---------------------------------------------------------------------------
# usage: bench_copy.sh top|lane COPY OUTDIR [run ...]
# COPY holds rtl/ as mutate.py --copy writes it. Every run of the level's
# design file runs unless runs are given, and each prints pass or FAIL with
# its first error. The script fails when a run fails. Environment: BENCH
# (another testbench file), EXTRA (more sources, such as bound checkers),
# DEFINES (+define+ options), RANDOM_RESET (0 starts every flop at zero),
# TIMEOUT (seconds a run) and MODELS (the kit's cell and SRAM models).
set -eo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1; copy=$(readlink -f "$2"); mkdir -p "$3"; out=$(readlink -f "$3"); shift 3

case $level in
  top)  design=$root/design.json ;;
  lane) design=$root/designs/pfb_lane.json ;;
  *)    echo "bench_copy: level must be top or lane" >&2; exit 2 ;;
esac
field() { python3 -c "import json; value = json.load(open('$design'))$1; print('\n'.join(value) if isinstance(value, list) else value)"; }

# Kit models, as the Makefile's MODELS gives them
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
if [ -z "$MODELS" ]; then
  MODELS="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    MODELS="$MODELS $kit/sg13g2_sram/verilog/$macro.v"
  done
fi
for model in $MODELS; do
  [ -f "$model" ] || { echo "bench_copy: model $model not found" >&2; exit 2; }
done

# Build
sources=$(field "['files']" | sed "s|^|$copy/|")
bench=${BENCH:-$(field "['bench']['files']" | sed "s|^|$root/|")}
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module "$(field "['bench']['top']")" -o bench --x-initial unique --x-assign unique \
  -I"$root/tests" $DEFINES $MODELS $sources $EXTRA $bench > "$out/build.log" 2>&1 \
  || { echo "bench_copy: build failed, see $out/build.log" >&2; exit 2; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1

# Runs
if [ $# -eq 0 ]; then
  mapfile -t runs < <(field "['bench']['plusargs']")
else
  runs=("$@")
fi
period=$(field "['clocks'][0]['period_ns']")
failed=0
for run in "${runs[@]}"; do
  log=$out/$(echo "$run" | tr -d '+ =').log
  (cd "$root" && timeout "${TIMEOUT:-300}" "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+${RANDOM_RESET:-1} \
     $run +period_ns=$period) > "$log" 2>&1 || true
  first_error=$(grep -m1 -E 'BENCH FAIL|ERROR|Error|Assertion' "$log" || true)
  if grep -qx 'BENCH PASS' "$log" && [ -z "$first_error" ]; then
    verdict=pass
  else
    verdict=FAIL; failed=1
  fi
  echo "$level [$run] $verdict ${first_error:0:200}"
done
exit $failed
