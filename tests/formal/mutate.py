#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutate.py    Mutated copies of RTL units for the proofs
# ---------------------------------------------------------------------------
"""Write a changed copy of one RTL module.

The copy is renamed so that a proof can hold it beside the original. With
--keep-name it keeps its name, inside a copy of all of rtl/, for the bench.
"""

import argparse
import pathlib
import re
import shutil
import sys

# name: (file, module, [(old text, new text), ...])
CHANGES = {
    # ring reset synchronizer of the write commit flag, first stage stuck at 1
    "commit_first_high": (
        "rtl/common/pfb_reset_sync.sv", "pfb_reset_sync",
        [("second <= first;", "second <= 1'b1;")]),
    # delay line read tracker without its reset, still clocked in reset
    "read_done_unreset": (
        "rtl/lane/pfb_delay_line.sv", "pfb_delay_line",
        [("      read_done <= 1'b0;\n", ""),
         ("      read_done <= read_issued;\n", ""),
         ("  assign corrected = ",
          "  always_ff @(posedge clk) begin\n    read_done <= read_issued;\n  end\n\n  assign corrected = ")]),
    # clock gate of the primary's result and CRC registers always open
    "primary_gate_open": (
        "rtl/top/pfb_check_compare.sv", "pfb_check_compare",
        [("assign primary_enable = centre_res_valid & (centre_res_role == 2'd0);",
          "assign primary_enable = 1'b1;")]),
    # slot control's clock gate enable without the read term
    "slot_active_late": (
        "rtl/lane/pfb_slot_control.sv", "pfb_slot_control",
        [("assign active = line_read | (stage_valid != '0);",
          "assign active = 1'b0 | (stage_valid != '0);")]),
    # cuts for the slot control's miter: the delay line's SRAM and the MAC's
    # multipliers become ports, so that the miter can share them, and each
    # clock gate becomes the enable of the registers behind it (a leading *
    # replaces every occurrence)
    "line_cut": (
        "rtl/lane/pfb_delay_line.sv", "pfb_delay_line",
        [("  output logic        uncorrectable\n);",
          "  output logic        uncorrectable,\n"
          "  output logic [49:0] sram_pins,\n"
          "  input  logic [31:0] sram_read_word\n);"),
         (None,
          "  // SRAM cut: address and data count only while the port is enabled\n"
          "  assign sram_pins = {write_enable, write_enable ? write_address_held : 9'd0,\n"
          "                      write_enable ? write_data_held : 30'd0,\n"
          "                      read_enable, read_enable ? read_address_held : 9'd0};\n"
          "  assign read_word = sram_read_word;\n"
          "  assign write_port_word = '0;\n"),
         ("  input  logic        read_clk,\n",
          "  input  logic        read_clk,\n  input  logic        read_gate,\n"),
         ("  always_ff @(posedge write_clk) begin", "  always_ff @(posedge clk) if (write) begin"),
         ("*  always_ff @(posedge read_clk) begin", "  always_ff @(posedge clk) if (read_gate) begin")]),
    "mac_cut": (
        "rtl/lane/pfb_mac_pipe.sv", "pfb_mac_pipe",
        [("  output logic        active\n);",
          "  output logic        active,\n"
          "  output logic [11:0] cut_sample_i,\n"
          "  output logic [11:0] cut_sample_q,\n"
          "  output logic [15:0] cut_coefficient,\n"
          "  input  logic [27:0] cut_product_i,\n"
          "  input  logic [27:0] cut_product_q\n);"),
         ("    product_i <= sample_i * coefficient;", "    product_i <= cut_product_i;"),
         ("    product_q <= sample_q * coefficient;", "    product_q <= cut_product_q;"),
         ("  // Accumulate\n",
          "  assign cut_sample_i = sample_i;\n"
          "  assign cut_sample_q = sample_q;\n"
          "  assign cut_coefficient = coefficient;\n\n"
          "  // Accumulate\n"),
         ("  input  logic        pipe_clk,\n",
          "  input  logic        pipe_clk,\n  input  logic        pipe_gate,\n"),
         ("*  always_ff @(posedge pipe_clk) begin", "  always_ff @(posedge clk) if (pipe_gate) begin"),
         ("  always_ff @(posedge result_clk) begin", "  always_ff @(posedge clk) if (finishing) begin")]),
    # real differences, for the checks that a proof can fail
    "primary_gate_shut": (
        "rtl/top/pfb_check_compare.sv", "pfb_check_compare",
        [("assign primary_enable = centre_res_valid & (centre_res_role == 2'd0);",
          "assign primary_enable = 1'b0;")]),
    "slot_active_off": (
        "rtl/lane/pfb_slot_control.sv", "pfb_slot_control",
        [("assign active = line_read | (stage_valid != '0);",
          "assign active = 1'b0;")]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--keep-name", action="store_true",
                        help="copy all of rtl/ and keep the module name")
    args = parser.parse_args()

    path, module, edits = CHANGES[args.change]
    text = pathlib.Path(path).read_text()
    for old, new in edits:
        if old is None:
            # the macro's instance, replaced whole
            match = re.search(r"\n  RM_\w+ u_sram \(.*?\n  \);\n", text, re.S)
            if not match:
                sys.exit(f"mutate: {path}: no SRAM instance for {args.change}")
            text = text[:match.start() + 1] + new + text[match.end():]
            continue
        if old.startswith("*"):
            old = old[1:]
            if old not in text:
                sys.exit(f"mutate: {path}: text of {args.change} not found")
        elif text.count(old) != 1:
            sys.exit(f"mutate: {path}: text of {args.change} found {text.count(old)} times")
        text = text.replace(old, new)

    out = pathlib.Path(args.out)
    if args.keep_name:
        if out.exists():
            shutil.rmtree(out)
        shutil.copytree("rtl", out / "rtl")
        target = out / path
    else:
        renamed = f"{module}_{args.change}"
        if text.count(f"module {module} (") != 1:
            sys.exit(f"mutate: {path}: no single declaration of {module}")
        text = text.replace(f"module {module} (", f"module {renamed} (")
        target = out / f"{renamed}.sv"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(f"// Generated by tests/formal/mutate.py {args.change} from {path}\n" + text)
    print(f"mutate: {args.change}: wrote {target}")


if __name__ == "__main__":
    main()
