#!/bin/bash
# ---------------------------------------------------------------------------
# lane_shadow.sh    Runs the lane testbench with a mutant beside the design
# ---------------------------------------------------------------------------
#
# usage: lane_shadow.sh MUTANT OUTDIR [MASK]
#   MUTANT  name known to make_lane_mutant.py
#   OUTDIR  build folder of the run
#   MASK    mask_checksums, to compare chk_data only beside chk_valid
#
# Every run of designs/pfb_lane.json starts from all zeros, so that both
# copies hold the same state and SRAM words. A run passes when the testbench
# passes and no output of the mutant differed from the design's.

set -eo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mutant=$1
out=$(mkdir -p "$2" && cd "$2" && pwd)
mask=${3:++$3}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 "$here/make_lane_mutant.py" none "$out/design" _design
python3 "$here/make_lane_mutant.py" "$mutant" "$out/mutant" _mutant
design=$(cat "$out/design/files.txt")
shadow=$(grep -v '/pfb_pkg.sv$' "$out/mutant/files.txt")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --x-initial unique --Mdir "$out/obj" --top-module pfb_lane_tb -o bench -j 4 \
  -I"$root/rtl/common" -I"$root/rtl/lane" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$here/lane_cells.v" $design $shadow "$here/lane_shadow.sv" "$root/tests/lane_tb.sv" \
  > "$out/build.log" 2>&1

failed=0
runs=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/pfb_lane.json'))['bench']['plusargs']))")
for run in $runs; do
  log="$out/${run#+test=}.log"
  (cd "$root" && "$out/obj/bench" +verilator+rand+reset+0 $run +period_ns=8.695 $mask) > "$log" 2>&1 || true
  summary=$(grep '^SHADOW [0-9]' "$log" || echo "SHADOW no summary")
  if grep -q '^BENCH PASS' "$log" && grep -q '^SHADOW [0-9]* cycles compared, 0 differ' "$log"; then
    echo "$run pass, $summary"
  else
    echo "$run FAIL, $summary"
    failed=1
  fi
done
exit $failed
