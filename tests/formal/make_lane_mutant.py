#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_lane_mutant.py    Writes a copy of the lane RTL with one mutation
# ---------------------------------------------------------------------------
#
# usage: make_lane_mutant.py NAME OUTDIR [SUFFIX]
#
# Copies the lane's RTL (designs/pfb_lane.json) to OUTDIR, applies the text
# change of mutant NAME and writes OUTDIR/files.txt with the copied files in
# read order. A change that must hit one instance only adds a parameter
# MUTANT to the copied module and sets it on pipe 0 in the copied lane, so
# that every instance keeps its name. A text that is not found exactly once
# stops the script. With SUFFIX, every module of the copy is renamed with it,
# so that the copy can be simulated beside the design.

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

PIPE_PARAMETER = "    {module} #(\n      .MUTANT (pipe == 0)\n    ) {instance} ("

MUTANTS = {
    # the design itself, for a copy beside a mutant
    "none": {},
    # delay line of pipe 0, read_issued loses its reset
    "read_issued": {
        "rtl/lane/pfb_delay_line.sv": [
            ("module pfb_delay_line (", "module pfb_delay_line #(\n  parameter bit MUTANT = 1'b0\n) ("),
            ("      read_issued <= 1'b0;\n", ""),
            ("      read_issued <= read;\n", ""),
            ("  assign corrected =",
             "  if (MUTANT) begin : g_lost\n"
             "    always_ff @(posedge clk) read_issued <= read;\n"
             "  end else begin : g_kept\n"
             "    always_ff @(posedge clk or negedge rst_n)\n"
             "      if (!rst_n) read_issued <= 1'b0;\n"
             "      else read_issued <= read;\n"
             "  end\n\n"
             "  assign corrected ="),
        ],
        "rtl/lane/pfb_lane.sv": [
            ("    pfb_delay_line u_line (",
             PIPE_PARAMETER.format(module="pfb_delay_line", instance="u_line")),
        ],
    },
    # MAC pipe 0, product_valid loses its reset
    "product_valid": {
        "rtl/lane/pfb_mac_pipe.sv": [
            ("module pfb_mac_pipe (", "module pfb_mac_pipe #(\n  parameter bit MUTANT = 1'b0\n) ("),
            ("      product_valid <= 1'b0;\n", ""),
            ("      product_valid <= tap_valid;\n", ""),
            ("  assign active =",
             "  if (MUTANT) begin : g_lost\n"
             "    always_ff @(posedge clk) product_valid <= tap_valid;\n"
             "  end else begin : g_kept\n"
             "    always_ff @(posedge clk or negedge rst_n)\n"
             "      if (!rst_n) product_valid <= 1'b0;\n"
             "      else product_valid <= tap_valid;\n"
             "  end\n\n"
             "  assign active ="),
        ],
        "rtl/lane/pfb_lane.sv": [
            ("    pfb_mac_pipe u_mac (",
             PIPE_PARAMETER.format(module="pfb_mac_pipe", instance="u_mac")),
        ],
    },
    # checksum and energy gate, 'sent != 0' stuck at 1 in its enable
    "check_active": {
        "rtl/lane/pfb_checksum_energy.sv": [
            ("assign active = (sent != '0) | square_valid | take;",
             "assign active = 1'b1 | square_valid | take;"),
        ],
    },
    # clock gate of pipe 0, test enable stuck at 1 at the cell's SCE pin
    "pipe_gate": {
        "rtl/lane/pfb_lane.sv": [
            ("      .enable      (pipe_enable[pipe]),\n      .test_enable (scan_en),",
             "      .enable      (pipe_enable[pipe]),\n      .test_enable (pipe == 0 ? 1'b1 : scan_en),"),
        ],
    },
    # checksum gate with its enable stuck at 0, a change that the proofs must find
    "check_stopped": {
        "rtl/lane/pfb_checksum_energy.sv": [
            ("assign active = (sent != '0) | square_valid | take;",
             "assign active = 1'b0;"),
        ],
    },
}


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: make_lane_mutant.py {{{','.join(MUTANTS)}}} OUTDIR [SUFFIX]")
    name, out = sys.argv[1], Path(sys.argv[2])
    suffix = sys.argv[3] if len(sys.argv) == 4 else ""
    changes = MUTANTS[name]
    files = json.loads((ROOT / "designs/pfb_lane.json").read_text())["files"]
    texts = {file: (ROOT / file).read_text() for file in files}
    modules = sorted({m for text in texts.values() for m in re.findall(r"^module\s+(\w+)", text, re.M)})
    written = []
    for file in files:
        text = texts[file]
        for old, new in changes.get(file, []):
            if text.count(old) != 1:
                sys.exit(f"make_lane_mutant: '{old.strip()}' found {text.count(old)} times in {file}")
            text = text.replace(old, new)
        if suffix:
            for module in modules:
                text = re.sub(rf"\b{module}\b", module + suffix, text)
        target = out / file
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        written.append(str(target))
    missing = set(changes) - set(files)
    if missing:
        sys.exit(f"make_lane_mutant: {sorted(missing)} not in the lane's files")
    (out / "files.txt").write_text("\n".join(written) + "\n")
    print(f"make_lane_mutant: {name} written to {out}")


if __name__ == "__main__":
    main()
