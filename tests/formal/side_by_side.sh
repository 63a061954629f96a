#!/bin/bash
# ---------------------------------------------------------------------------
# side_by_side.sh    Testbench runs with a mutant beside the design
# ---------------------------------------------------------------------------
# usage: side_by_side.sh top|lane CHANGE OUTDIR [run ...]
# CHANGE is one of mutate.py's. Both copies start from zeros, so that any
# difference comes from the change, and every output is compared in every
# cycle. A run passes when the testbench passes and no output differed.
# MASK=mask_checksums compares the lane's chk_data only beside chk_valid.
# This is simulation evidence, not a proof.
set -eo pipefail
here=$(cd "$(dirname "$0")" && pwd)
level=$1; change=$2; mkdir -p "$3"; out=$(readlink -f "$3"); shift 3

python3 "$here/mutate.py" none --copy --suffix _design --out "$out/design"
python3 "$here/mutate.py" "$change" --copy --suffix _mutant --out "$out/mutant"
case $level in
  top)  design=design.json; wrapper=$out/side_by_side_top.sv
        python3 "$here/side_by_side_top.py" "$wrapper" ;;
  lane) design=designs/pfb_lane.json; wrapper=$here/side_by_side_lane.sv ;;
  *)    echo "side_by_side: level must be top or lane" >&2; exit 2 ;;
esac
mutant=$(python3 -c "import json; print(' '.join('$out/mutant/' + f for f in json.load(open('$here/../../$design'))['files']))")

if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$here/../../$design'))['bench']['plusargs']))")
else
  runs=("$@")
fi
runs=("${runs[@]/%/${MASK:+ +$MASK}}")

EXTRA="$mutant $wrapper" RANDOM_RESET=0 TIMEOUT=600 \
  "$here/bench_copy.sh" "$level" "$out/design" "$out" "${runs[@]}" | tee "$out/runs.txt"
for run in "${runs[@]}"; do
  log=$out/$(echo "$run" | tr -d '+ =').log
  grep -q '^SHADOW [0-9]* cycles compared, 0 differ' "$log" \
    || { echo "side_by_side: $(basename "$log" .log): $(grep -m1 '^SHADOW [0-9]' "$log" || echo 'no comparison summary')"; exit 1; }
done
