#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutate_rtl.py    Copy the RTL with one stated change applied
# -----------------------------------------------------------------------------
"""Usage: mutate_rtl.py CHANGE[,CHANGE...] OUTDIR

Copies rtl/ to OUTDIR/rtl and applies each CHANGE, one text replacement
that must match exactly once. The copy is for simulation and proofs only.
"""

import shutil
import sys
from pathlib import Path

# name: (file, text in the RTL, replacement, what the change does)
CHANGES = {
    "energy_snapshot_bit32": (
        "rtl/top/pfb_energy_check.sv",
        "      snapshot[input_window[0]][lane] <= (2'(lane) == sample_lane) ? input_total : input_sum[lane];\n",
        "      snapshot[input_window[0]][lane] <= ((2'(lane) == sample_lane) ? input_total : input_sum[lane])\n"
        "                                         & ((lane == 3) ? ~36'h1_0000_0000 : ~36'h0);\n",
        "bit 32 of lane 3's input energy snapshot stuck at 0",
    ),
    "energy_output_taint": (
        "rtl/top/pfb_energy_check.sv",
        "      if (map_change) begin\n        output_taint <= 1'b1;\n",
        "      if (map_change) begin\n        output_taint <= 1'b0;\n",
        "output_taint never set, so it stays at its reset value 0",
    ),
    "fanout_lane0_valid": (
        "rtl/top/pfb_sample_fanout.sv",
        "  logic        lane0_delay2_valid;\n",
        "  logic        lane0_delay2_valid_q;\n  wire         lane0_delay2_valid = 1'b1;\n",
        "lane0_delay2_valid stuck at 1",
    ),
    "energy_taint_probe": (
        "rtl/top/pfb_energy_check.sv",
        "  output logic         energy_judged\n);\n",
        "  output logic         energy_judged,\n  output logic         judge_start_tainted\n);\n",
        "observation port, a judgement starting while output_taint is set",
    ),
    "energy_snapshot_untainted": (
        "rtl/top/pfb_energy_check.sv",
        "          snapshot_taint[slot] <= input_taint | map_change;\n",
        "          snapshot_taint[slot] <= 1'b0;\n",
        "closing input windows never tainted, a real difference for the proof's own test",
    ),
    "fanout_abort_falling": (
        "rtl/top/pfb_sample_fanout.sv",
        "      abort_local <= falling & (position[5:0] != 6'd0);\n",
        "      abort_local <= (position[5:0] != 6'd0);\n",
        "falling stuck at 1 in the abort, a real difference for the proof's own test",
    ),
    "scrubber_ready_run": (
        "rtl/top/pfb_scrubber.sv",
        "    if (!ready[0]) begin\n      ready_run = 3'd0;\n",
        "    if (!ready[0]) begin\n      ready_run = 3'd1;\n",
        "ready count 1 instead of 0 when entry 0 is not ready",
    ),
}


def apply(root, name, text):
    path, old, new, what = CHANGES[name]
    if text.count(old) != 1:
        sys.exit("%s: the text to change occurs %d times in %s" % (name, text.count(old), path))
    if name == "fanout_lane0_valid":
        # the register keeps its driver under a new name
        extra_old = "      lane0_delay2_valid <= lane0_delay1_valid;\n"
        if text.count(extra_old) != 1:
            sys.exit("%s: the register assignment occurs %d times" % (name, text.count(extra_old)))
        text = text.replace(extra_old, "      lane0_delay2_valid_q <= lane0_delay1_valid;\n")
        text = text.replace("      lane0_delay2_valid <= 1'b0;\n", "      lane0_delay2_valid_q <= 1'b0;\n")
    if name == "energy_taint_probe":
        # the probe reads the judge start condition, behaviour is unchanged
        text = text.replace("\nendmodule", "\n  assign judge_start_tainted = (judge_state == JUDGE_IDLE) & report_last\n"
                            "    & snapshot_valid[output_window[0]] & !snapshot_taint[output_window[0]]\n"
                            "    & (snapshot_window[output_window[0]] == output_window) & output_taint;\n\nendmodule")
    print("%s: %s in %s" % (name, what, path))
    return text.replace(old, new)


def main():
    names = sys.argv[1].split(",") if len(sys.argv) == 3 else []
    if not names or any(name not in CHANGES for name in names):
        sys.exit("usage: mutate_rtl.py {%s}[,...] OUTDIR" % ",".join(CHANGES))
    outdir = Path(sys.argv[2])
    root = Path(__file__).resolve().parents[2]
    if outdir.exists():
        shutil.rmtree(outdir)
    shutil.copytree(root / "rtl", outdir / "rtl")
    for name in names:
        target = outdir / CHANGES[name][0]
        target.write_text(apply(root, name, target.read_text()))


if __name__ == "__main__":
    main()
