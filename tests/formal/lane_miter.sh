#!/bin/sh
# ---------------------------------------------------------------------------
# lane_miter.sh    Builds the miter of the lane against a mutated copy
# ---------------------------------------------------------------------------
#
# usage: lane_miter.sh MUTANT_DIR TOP OUT [GATE_PARAMETERS [registers]]
#   MUTANT_DIR       copy of rtl/ written by mutate.py --copy
#   TOP              pfb_lane (every output), pfb_lane_view (chk_data masked),
#                    or a unit of the lane
#   OUT              RTLIL file of the miter
#   GATE_PARAMETERS  parameters of the mutated top, such as -GMUTANT=1
#   registers        also expose every register and latch of both copies,
#                    and give the miter gold_ and gate_ outputs in place of
#                    its assertion, for make_lane_helpers.py
#
# Both copies are flattened, their RTL assertions dropped and their SRAMs
# turned into ports, so the miter feeds both the same SRAM words and compares
# every SRAM pin along with the lane's outputs.

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mutant=$1
top=$2
out=$3
gate_parameters=$4
expose=
compare=-make_assert
if [ "$5" = registers ]; then
  expose="expose -dff $top"
  compare=-make_outputs
fi

lane_files() {
  python3 -c "import json; print(' '.join('$1/' + f for f in json.load(open('$root/designs/pfb_lane.json'))['files']))"
}
gold=$(lane_files "$root")
gate=$(lane_files "$mutant")
slang="--ignore-assertions --ignore-timing --timescale 1ns/1ps -I$root/rtl/common -I$root/rtl/lane"

# Yosys commands that read one copy, flattened and stashed as NAME
read_copy() {
  cat <<EOF
read_verilog -sv $here/clock_gate_cell.v $here/lane_boxes.v
read_slang --top $top $2 $slang $3 $here/lane_view.sv $here/lane_check_unit.sv
hierarchy -top $top
proc
flatten
chformal -remove
opt_clean
$expose
rename $top $1
design -stash $1
EOF
}

yosys -q -l "$out.log" -p "
$(read_copy gold "" "$gold")

$(read_copy gate "$gate_parameters" "$gate")

read_verilog -sv $here/clock_gate_cell.v $here/lane_boxes.v
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
expose -evert gold/t:RM_IHPSG13_* gate/t:RM_IHPSG13_*
miter -equiv -flatten $compare gold gate miter
hierarchy -top miter
stat
write_rtlil $out
"
