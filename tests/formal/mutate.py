#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutate.py    Changed copies of the RTL for proofs and benches
# ---------------------------------------------------------------------------
"""Write a copy of the RTL with named text changes.

By default the one module that a change touches is written alone, renamed
MODULE_CHANGE, so that a proof can hold it beside the original. With --copy
all of rtl/ is copied with its names kept and every change given applied,
and with --suffix every module and package of the copy is renamed, so that
the copy can be simulated beside the design. The change none copies rtl/ as
it is. Each text to change must be found exactly once, unless it is marked
Every, and every file written says that it was generated.
"""

import argparse
import pathlib
import re
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


class Every(str):
    """Text replaced wherever it occurs, at least once."""


# Whole instance of the SRAM macro in a unit
SRAM_INSTANCE = re.compile(r"\n  RM_\w+ u_sram \(.*?\n  \);\n", re.S)

# Pipe 0 of the lane takes MUTANT = 1, so that every instance keeps its name
PIPE_PARAMETER = "    {module} #(\n      .MUTANT (pipe == 0)\n    ) {instance} ("


def pipe_only(module, reset_text, next_text, anchor, register, source):
    """Register of one module that loses its reset in pipe 0 only."""
    return {
        f"rtl/lane/{module}.sv": [
            (f"module {module} (", f"module {module} #(\n  parameter bit MUTANT = 1'b0\n) ("),
            (reset_text, ""),
            (next_text, ""),
            (anchor,
             "  if (MUTANT) begin : g_lost\n"
             f"    always_ff @(posedge clk) {register} <= {source};\n"
             "  end else begin : g_kept\n"
             "    always_ff @(posedge clk or negedge rst_n)\n"
             f"      if (!rst_n) {register} <= 1'b0;\n"
             f"      else {register} <= {source};\n"
             "  end\n\n" + anchor),
        ],
    }


def lane_instance(module, instance):
    return {
        "rtl/lane/pfb_lane.sv": [
            (f"    {module} {instance} (", PIPE_PARAMETER.format(module=module, instance=instance)),
        ],
    }


# name: {file: [(old text, new text), ...]}
CHANGES = {
    "none": {},

    # Top units
    # ring reset synchronizer of the write commit flag, first stage stuck at 1
    "commit_first_high": {
        "rtl/common/pfb_reset_sync.sv": [("second <= first;", "second <= 1'b1;")],
    },
    # clock gate of the primary's result and CRC registers always open
    "primary_gate_open": {
        "rtl/top/pfb_check_compare.sv": [
            ("assign primary_enable = centre_res_valid & (centre_res_role == 2'd0);",
             "assign primary_enable = 1'b1;")],
    },
    "primary_gate_shut": {
        "rtl/top/pfb_check_compare.sv": [
            ("assign primary_enable = centre_res_valid & (centre_res_role == 2'd0);",
             "assign primary_enable = 1'b0;")],
    },
    # lane0_delay2_valid stuck at 1, the register keeps its driver under a new name
    "fanout_lane0_valid": {
        "rtl/top/pfb_sample_fanout.sv": [
            ("  logic        lane0_delay2_valid;\n",
             "  logic        lane0_delay2_valid_q;\n  wire         lane0_delay2_valid = 1'b1;\n"),
            ("      lane0_delay2_valid <= lane0_delay1_valid;\n",
             "      lane0_delay2_valid_q <= lane0_delay1_valid;\n"),
            ("      lane0_delay2_valid <= 1'b0;\n", "      lane0_delay2_valid_q <= 1'b0;\n")],
    },
    # clock gate of the middle energy report copy always open
    "report_middle_open": {
        "rtl/top/pfb_sample_fanout.sv": [
            ("  assign report_middle_load = energy_local_valid | reset_active;\n",
             "  assign report_middle_load = 1'b1 | reset_active;\n")],
    },
    "report_middle_shut": {
        "rtl/top/pfb_sample_fanout.sv": [
            ("  assign report_middle_load = energy_local_valid | reset_active;\n",
             "  assign report_middle_load = 1'b0 | reset_active;\n")],
    },
    # falling stuck at 1 in the abort
    "fanout_abort_falling": {
        "rtl/top/pfb_sample_fanout.sv": [
            ("      abort_local <= falling & (position[5:0] != 6'd0);\n",
             "      abort_local <= (position[5:0] != 6'd0);\n")],
    },
    # bit 32 of lane 3's input energy snapshot stuck at 0
    "energy_snapshot_bit32": {
        "rtl/top/pfb_energy_check.sv": [
            ("      snapshot[0][lane] <= (2'(lane) == sample_lane) ? input_total : input_sum[lane];\n",
             "      snapshot[0][lane] <= ((2'(lane) == sample_lane) ? input_total : input_sum[lane])\n"
             "                           & ((lane == 3) ? ~36'h1_0000_0000 : ~36'h0);\n")],
    },
    # output_taint never set, so it stays at its reset value 0
    "energy_output_taint": {
        "rtl/top/pfb_energy_check.sv": [
            ("      if (map_change) begin\n        output_taint <= 1'b1;\n",
             "      if (map_change) begin\n        output_taint <= 1'b0;\n")],
    },
    # observation port, high when a judgement starts while output_taint is
    # set; behaviour is unchanged
    "energy_taint_probe": {
        "rtl/top/pfb_energy_check.sv": [
            ("  output logic         energy_judged\n);\n",
             "  output logic         energy_judged,\n  output logic         judge_start_tainted\n);\n"),
            ("\nendmodule",
             "\n  assign judge_start_tainted = (judge_state == JUDGE_IDLE) & report_last\n"
             "    & snapshot_found & !snapshot_tainted & output_taint;\n\nendmodule")],
    },
    # closing input windows never tainted
    "energy_snapshot_untainted": {
        "rtl/top/pfb_energy_check.sv": [
            ("      snapshot_taint <= {snapshot_taint[SLOTS-2:0] | {(SLOTS - 1){map_change}}, input_taint | map_change};\n",
             "      snapshot_taint <= {snapshot_taint[SLOTS-2:0] | {(SLOTS - 1){map_change}}, 1'b0};\n")],
    },
    # ready count 1 instead of 0 when entry 0 is not ready
    "scrubber_ready_run": {
        "rtl/top/pfb_scrubber.sv": [
            ("    if (!ready[0]) begin\n      ready_run = 3'd0;\n",
             "    if (!ready[0]) begin\n      ready_run = 3'd1;\n")],
    },

    # Lane units
    # delay line read tracker without its reset, still clocked in reset
    "read_done_unreset": {
        "rtl/lane/pfb_delay_line.sv": [
            ("      read_done <= 1'b0;\n", ""),
            ("      read_done <= read_issued;\n", ""),
            ("  assign corrected = ",
             "  always_ff @(posedge clk) begin\n    read_done <= read_issued;\n  end\n\n  assign corrected = ")],
    },
    # slot control's clock gate enable without the read term
    "slot_active_late": {
        "rtl/lane/pfb_slot_control.sv": [
            ("assign active = line_read | (stage_valid != '0);",
             "assign active = 1'b0 | (stage_valid != '0);")],
    },
    "slot_active_off": {
        "rtl/lane/pfb_slot_control.sv": [
            ("assign active = line_read | (stage_valid != '0);", "assign active = 1'b0;")],
    },
    # checksum and energy gate, 'sent != 0' stuck at 1 in its enable
    "check_active": {
        "rtl/lane/pfb_checksum_energy.sv": [
            ("assign active = (sent != '0) | square_valid | take;",
             "assign active = 1'b1 | square_valid | take;")],
    },
    "check_stopped": {
        "rtl/lane/pfb_checksum_energy.sv": [
            ("assign active = (sent != '0) | square_valid | take;", "assign active = 1'b0;")],
    },
    # delay line of pipe 0, read_issued loses its reset
    "read_issued": {
        **pipe_only("pfb_delay_line", "      read_issued <= 1'b0;\n", "      read_issued <= read;\n",
                    "  assign corrected =", "read_issued", "read"),
        **lane_instance("pfb_delay_line", "u_line"),
    },
    # MAC pipe 0, product_valid loses its reset
    "product_valid": {
        **pipe_only("pfb_mac_pipe", "      product_valid <= 1'b0;\n", "      product_valid <= tap_valid;\n",
                    "  assign active =", "product_valid", "tap_valid"),
        **lane_instance("pfb_mac_pipe", "u_mac"),
    },
    # clock gate of pipe 0, test enable stuck at 1 at the cell's SCE pin
    "pipe_gate": {
        "rtl/lane/pfb_lane.sv": [
            ("      .enable      (pipe_enable[pipe]),\n      .test_enable (scan_en),",
             "      .enable      (pipe_enable[pipe]),\n      .test_enable (pipe == 0 ? 1'b1 : scan_en),")],
    },

    # Cuts of the slot control's miter. The delay line's SRAM and the MAC's
    # multipliers become ports that the miter shares, and each clock gate
    # becomes the enable of the registers behind it.
    "line_cut": {
        "rtl/lane/pfb_delay_line.sv": [
            ("  output logic        uncorrectable\n);",
             "  output logic        uncorrectable,\n"
             "  output logic [49:0] sram_pins,\n"
             "  input  logic [31:0] sram_read_word\n);"),
            (SRAM_INSTANCE,
             "\n  // SRAM cut: address and data count only while the port is enabled\n"
             "  assign sram_pins = {write_enable, write_enable ? write_address_held : 9'd0,\n"
             "                      write_enable ? write_data_held : 30'd0,\n"
             "                      read_enable, read_enable ? read_address_held : 9'd0};\n"
             "  assign read_word = sram_read_word;\n"
             "  assign write_port_word = '0;\n"),
            ("  input  logic        read_clk,\n",
             "  input  logic        read_clk,\n  input  logic        read_gate,\n"),
            ("  always_ff @(posedge write_clk) begin", "  always_ff @(posedge clk) if (write) begin"),
            (Every("  always_ff @(posedge read_clk) begin"), "  always_ff @(posedge clk) if (read_gate) begin")],
    },
    "mac_cut": {
        "rtl/lane/pfb_mac_pipe.sv": [
            ("  output logic        active\n);",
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
            (Every("  always_ff @(posedge pipe_clk) begin"), "  always_ff @(posedge clk) if (pipe_gate) begin"),
            ("  always_ff @(posedge result_clk) begin", "  always_ff @(posedge clk) if (finishing) begin")],
    },
}


def apply(name, path, text):
    for old, new in CHANGES[name][path]:
        if isinstance(old, re.Pattern):
            found = len(old.findall(text))
        else:
            found = text.count(old)
        if found == 0 or (found > 1 and not isinstance(old, Every)):
            sys.exit(f"mutate: {name}: text to change found {found} times in {path}")
        if isinstance(old, re.Pattern):
            text = old.sub(lambda match: new, text)
        else:
            text = text.replace(old, new)
    return text


def header(names, path):
    return f"// Generated by tests/formal/mutate.py {','.join(names)} from {path}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("changes", help="CHANGE[,CHANGE...], of: " + " ".join(CHANGES))
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--copy", action="store_true", help="copy all of rtl/ and keep the names")
    parser.add_argument("--suffix", default="", help="with --copy, append to every module and package name")
    args = parser.parse_args()

    names = args.changes.split(",")
    unknown = [name for name in names if name not in CHANGES]
    if unknown:
        sys.exit(f"mutate: unknown change {' '.join(unknown)}")
    out = pathlib.Path(args.out)

    # One renamed module
    if not args.copy:
        if len(names) != 1 or len(CHANGES[names[0]]) != 1 or args.suffix:
            sys.exit("mutate: a renamed module takes one change in one file, and no suffix")
        name = names[0]
        path = next(iter(CHANGES[name]))
        module = pathlib.Path(path).stem
        text = apply(name, path, (ROOT / path).read_text())
        declaration = f"module {module} ("
        if text.count(declaration) != 1:
            sys.exit(f"mutate: {path}: no single declaration of {module}")
        target = out / f"{module}_{name}.sv"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(header(names, path) + text.replace(declaration, f"module {module}_{name} ("))
        print(f"mutate: {name}: wrote {target}")
        return

    # Copy of rtl/
    sources = sorted(path.relative_to(ROOT).as_posix() for path in (ROOT / "rtl").rglob("*.sv"))
    texts = {path: (ROOT / path).read_text() for path in sources}
    for name in names:
        for path in CHANGES[name]:
            if path not in texts:
                sys.exit(f"mutate: {name}: {path} is not in rtl/")
            texts[path] = apply(name, path, texts[path])

    if args.suffix:
        declared = sorted({declared for text in texts.values()
                           for declared in re.findall(r"^(?:module|package)\s+(\w+)", text, re.M)})
        pattern = re.compile(r"\b(" + "|".join(declared) + r")\b")
        texts = {path: pattern.sub(lambda match: match.group(1) + args.suffix, text)
                 for path, text in texts.items()}

    if (out / "rtl").exists():
        shutil.rmtree(out / "rtl")
    for path, text in texts.items():
        target = out / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(header(names, path) + text)
    print(f"mutate: {args.changes}: wrote {out / 'rtl'}")


if __name__ == "__main__":
    main()
