# -----------------------------------------------------------------------------
# fanout_cone.ys    Outputs that the fanout's lane 0 write valid reaches
# -----------------------------------------------------------------------------
# Lists the output ports in the transitive fan-out of lane0_delay2_valid,
# through registers. Only wr_valid, wr_addr and wr_data may appear.

read_slang --top pfb_sample_fanout --single-unit --ignore-assertions tests/formal/clock_gate_cell.v rtl/common/pfb_pkg.sv rtl/common/pfb_clock_gate.sv rtl/common/pfb_secded_enc.sv rtl/top/pfb_sample_fanout.sv
proc
flatten
opt_clean
select -set reached w:lane0_delay2_valid %co* o:* %i
select -list @reached
