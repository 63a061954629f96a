# -----------------------------------------------------------------------------
# settings.tcl    Layout settings of the filter lane, by stage
# -----------------------------------------------------------------------------
# Plain "set name value" lines only, because the floorplan check reads this
# file too.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The core is as wide as a delay line and the bus channel beside it, and its
# height follows from the utilization. Both figures were fixed at RTL freeze:
# the cell area is the one measured at placement, and the channel is the one
# at which the lane and the top both come to 52% with the die twice as wide
# as tall (derived in the plan, section 8).
set utilization          0.52
set cell_area            160616
set bus_channel          118.7
set core_margin_x        0.96
set core_margin_y        3.78
set site                 CoreSite

# Shares of the height left over by the three SRAM rows. The interface band
# takes the rest, about a fifth.
set band_mac             0.58
set band_coefficient     0.20

set delay_line_master    RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_master          RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_halo           10.0
set utilization_max      0.60

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_edge             top
set pin_layer            Metal2
set pin_layers_allowed   {Metal2 Metal3}
set pin_spacing          1.92
set pin_group_gap        4.80

# Port registers lie this close to their pins
set port_distance_max    50.0

# SRAM output capture registers lie this close to their pins
set capture_distance_max 40.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width           0.44
set strap_layer          Metal5
set strap_width          2.0
set strap_pitch          60.48
set macro_strap_width    2.0
set macro_strap_pitch    15.12
set top_strap_layer      TopMetal1
set top_strap_width      2.2
set top_strap_pitch      50.4
set supply_pin_layer     TopMetal1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set signal_layers        Metal2-Metal5
set clock_layers         Metal2-Metal5
set top_signal_layer     Metal5
set layer_adjustment     {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains          4
set scan_strips          8
set scan_sync_pattern    *sync*

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density        0.60
set place_seed           1
set setup_slack_min      -0.43

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too.
set cts_cluster_size     8
set cts_max_skew         0.10
set cts_setup_margin     0.05

# The SRAMs ask about 1 ns of hold on data and mask at the slow corner, and
# the margin covers what routing takes off.
set cts_hold_margin      0.10

# Delay cells ahead of the ends that hold repair leaves short, while an end
# keeps this much setup slack
set hold_pad_cell        sg13g2_dlygate4sd1_1
set hold_pad_reserve     1.0
set hold_pad_rounds      4

# Cells that stay in the port registers' fences
set port_register_cells  sg13g2_sdf*

# Trunk nets, from the clock pin to the last level above the leaves, are
# routed at twice the width and spacing of each layer.
set trunk_rule           clock_trunk
set trunk_factor         2

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Hold at the fast corner drops by about 0.1 ns from global routes to the
# extracted wires, and sign-off reads that corner with lighter wires still,
# so the SRAM inputs are given twice the margin of the tree stage, and
# three times in a padding pass of their own. With 0.20 ns, a bank write
# word launched from its gated clock missed hold at sign-off by 0.020 ns,
# and 0.30 ns for every end cost 0.62 mW in hold cells (run 32).
set groute_setup_margin  0.05
set groute_hold_margin   0.20
set groute_sram_hold_margin 0.30

set antenna_cell         sg13g2_antennanp
set antenna_ratio_margin 30

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set droute_end_iter      64

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b.
set filler_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules     IHP_rcx_patterns.rules

# Capacitance of the extracted wires at the slow and fast corners, as sign-off
# reads them
set wire_capacitance_factors {slow 1.12 fast 0.88}
