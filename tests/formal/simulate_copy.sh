#!/bin/bash
# -----------------------------------------------------------------------------
# simulate_copy.sh    Top testbench against a changed copy of the RTL
# -----------------------------------------------------------------------------
# Usage: simulate_copy.sh RTLCOPY OUTDIR [run ...]
# RTLCOPY is a folder holding rtl/ (as mutate_rtl.py writes it). Runs are plusargs
# strings such as "+test=energy", by default every run of design.json. Prints
# pass or FAIL and the first error of each run. EXTRA adds source files, such
# as checkers bound into the design, and DEFINES adds +define+ options.
set -e
copy=$(readlink -f $1); out=$(readlink -f $2); shift 2
root=$(cd $(dirname $0)/../.. && pwd)
models=${MODELS:-/var/cache/kendal-pfb/mut19_ref/top/bench0/models.sv}
files=$(cd $root && python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
mkdir -p $out
srcs=""; for f in $files; do srcs="$srcs $copy/$f"; done
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $out/obj --cc --main --exe \
  --prefix Vbench --top-module pfb_tb -o bench --x-initial unique --x-assign unique \
  -I$copy/rtl/common -I$copy/rtl/lane -I$copy/rtl/top $DEFINES $models $srcs $EXTRA $root/tests/pfb_tb.sv > $out/build.log 2>&1
make -s -C $out/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $out/build.log 2>&1
if [ $# -eq 0 ]; then
  IFS='|' read -ra runs <<< "$(cd $root && python3 -c "import json;print('|'.join(json.load(open('design.json'))['bench']['plusargs']))")"
else
  runs=("$@")
fi
for r in "${runs[@]}"; do
  log=$out/$(echo $r | tr -d '+ =').log
  (cd $root && timeout 300 $out/obj/bench +verilator+seed+1 +verilator+rand+reset+1 $r +period_ns=8.695 > $log 2>&1) || true
  last=$(grep -v -e '^- ' -e '^NOTE .*u_reads' -e '^NOTE .*u_taint_check' $log | tail -1)
  first=$(grep -m1 -E 'BENCH FAIL|ERROR|Assertion' $log || true)
  if [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then verdict=pass; else verdict=FAIL; fi
  echo "run=[$r] $verdict ${first:0:200}"
done
