#!/bin/bash
# ---------------------------------------------------------------------------
# bench_dual.sh    Top bench on the design with a mutant beside it
# ---------------------------------------------------------------------------
# usage: bench_dual.sh CHANGE OUTDIR MODELS [run ...]
# Both copies start from zeros, so that any difference comes from the change.
set -e
change=$1; out=$(readlink -f $2); models=$(readlink -f $3); shift 3

python3 tests/formal/dual_top.py $change --out $out
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
top=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $out/obj --cc --main --exe \
  --prefix Vbench --top-module $top -o bench --x-initial unique --x-assign unique -Itests \
  $models $(for file in $files; do echo $out/design/$file $out/mutant/$file; done) \
  $out/pfb_top_dual.sv $bench > $out/build.log 2>&1
make -s -C $out/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $out/build.log 2>&1

if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
else
  runs=("$@")
fi
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
for run in "${runs[@]}"; do
  log=$out/$(echo $run | tr -d '+ =').log
  timeout 600 $out/obj/bench +verilator+seed+1 +verilator+rand+reset+0 $run +period_ns=$period > $log 2>&1 || true
  last=$(grep -v -e '^- ' -e '^dual: ' $log | tail -1)
  first_error=$(grep -m1 -E 'BENCH FAIL|Error|ERROR|Assertion' $log || true)
  if [ "$last" = "BENCH PASS" ] && [ -z "$first_error" ]; then verdict=pass; else verdict=FAIL; fi
  echo "$change [$run] $verdict $(grep -m1 '^dual: ' $log) ${first_error:0:160}"
done
