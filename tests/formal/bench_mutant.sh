#!/bin/bash
# ---------------------------------------------------------------------------
# bench_mutant.sh    Top bench against a hand-made mutant of the RTL
# ---------------------------------------------------------------------------
# usage: bench_mutant.sh CHANGE|none OUTDIR MODELS [run ...]
# CHANGE is one of mutate.py's changes, MODELS the kit's cell and SRAM models.
# Every run of design.json runs unless runs are given.
set -e
change=$1; out=$(readlink -f $2); models=$(readlink -f $3); shift 3

if [ "$change" = none ]; then
  mkdir -p $out; rm -rf $out/rtl; cp -r rtl $out/rtl
else
  python3 tests/formal/mutate.py $change --keep-name --out $out
fi

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
top=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $out/obj --cc --main --exe \
  --prefix Vbench --top-module $top -o bench --x-initial unique --x-assign unique \
  -I$out/rtl/common -I$out/rtl/lane -I$out/rtl/top -Itests \
  $models $(for file in $files; do echo $out/$file; done) $bench > $out/build.log 2>&1
make -s -C $out/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $out/build.log 2>&1

if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
else
  runs=("$@")
fi
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
for run in "${runs[@]}"; do
  log=$out/$(echo $run | tr -d '+ =').log
  timeout 300 $out/obj/bench +verilator+seed+1 +verilator+rand+reset+1 $run +period_ns=$period > $log 2>&1 || true
  last=$(grep -v '^- ' $log | tail -1)
  first_error=$(grep -m1 -E 'BENCH FAIL|Error|ERROR|Assertion' $log || true)
  if [ "$last" = "BENCH PASS" ] && [ -z "$first_error" ]; then verdict=pass; else verdict=FAIL; fi
  echo "$change [$run] $verdict ${first_error:0:200}"
done
