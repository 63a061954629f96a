# -----------------------------------------------------------------------------
# settings.tcl    Layout settings of the top level, by stage
# -----------------------------------------------------------------------------
# One plain "set name value" a line, so that checks can read this file too.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline follows from the lane abstract and the top's own area: four
# lanes in a row with their channels and side margins give the least width,
# and the height is half of it. cell_area is the netlist's area with scan
# flops at RTL freeze, which gives the die of 3357.12 x 1678.56 um that the
# supply taps of sign-off follow; "measured" takes the current netlist's.
set lane_master            pfb_lane
set lane_pattern           u_lane*
set channel_width          30.0
set side_margin_min        9.0
set south_margin           7.56
set aspect_ratio           2.0
set site                   CoreSite
set utilization            0.52
# Ceiling of the floorplan check after placement. Release 2.2's energy check
# holds nine input snapshots, 1,083 flops more, and the top placed at 61.7%
# then routed with no violation (run 67), so the ceiling was raised from 60%
# to the next whole percent above that layout.
set utilization_max        0.62
set cell_area              413974

# Keep-out for the payload's process and temperature monitor, north-east corner
set keepout_size           250.0

# Spine macros along the north edge, pins facing south
set golden_store_master    RM_IHPSG13_1P_512x32_c2_bm_bist
set reorder_master         RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_halo             5.0
set row_min_width          10.0
set keepout_halo           5.0

# SRAM output capture registers lie this close to their pins
set capture_distance_max   40.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layers_vertical    {Metal2 Metal4}
set pin_layers_horizontal  {Metal3 Metal5}
set pin_distance_tracks    2
set pin_band_clearance     4.0
set pin_corner_clearance   20.0

# clk and rst_n lie within this distance of the north edge's centre
set pin_centre_window      20.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width             0.44

# TopMetal2 across the die
set tm2_width              10.0
set tm2_spacing            5.0
set tm2_pitch              40.0

# TopMetal1 in the spine, channels and margins; pair pitch an eighth of the
# lane pitch, so that a pair lands on the centre of every channel
set tm1_width              10.0
set tm1_spacing            4.0
set tm1_pairs_per_lane     8
set tm1_margin_width       3.0
set tm1_margin_spacing     1.64

# Span west of the keep-out where the spine's TopMetal1 pairs double
set hot_spot_span          600.0

# Span west of the keep-out where narrow pairs lie between the doubled pairs
set east_span              160.0

# Edge bars and taps
set bar_width              20.0
set bar_spacing            5.0
set tap_length             40.0

# Outer rail's pin this far west of each tap site, inner rail's finger at
# least as far east, with TopMetal2's wide-shape spacing either side of it
set finger_width           20.0
set finger_offset          30.0
set finger_spacing         5.0

# Metal5 over the spine SRAMs, across their Metal4 supply pins
set sram_strap_width       2.0
set sram_strap_pitch       15.12

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set signal_layers          Metal2-Metal5
set clock_layers           Metal2-Metal5

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_core_chains       {16 17 18}
set scan_ring_chains       {19}
set scan_strips            8
# First stages of the data and reset synchronizers
set scan_sync_pattern      {*_sync.first* *_reset.first* *_down.first*}
set scan_buffer            sg13g2_buf_2

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density          0.60
set place_seed             1
set setup_slack_min        -0.43

# Core reset tree: at most the kit's fanout limit of loads a buffer, and the
# first cell whose load bound (pF) a buffer's net keeps within, the last above
set reset_fanout           8
set reset_buffer_cells     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_buffer_loads     {0.06 0.20}

# -----------------------------------------------------------------------------
# Wire estimates
# -----------------------------------------------------------------------------

# Sign-off reads the slow corner with 1.12 times the extracted wire
# capacitance and the fast one with 0.88 times. The repairs' estimates take
# the same factors, or weak drivers on long spine wires pass here and miss
# setup there.
set wire_capacitance_factors {slow 1.12 fast 0.88}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree builder reads each lane's clock-tree delay from its timing view and
# brings the lanes' clock pins in that much earlier than the spine's
# registers. The kit's fanout limit of 8 binds the tree too.
set cts_cluster_size       8
set cts_max_skew           0.15
set cts_setup_margin       0.05

# The SRAMs ask about 1 ns of hold on data and address at the slow corner,
# and the margin covers what routing takes off.
set cts_hold_margin        0.10

# Delay cells ahead of the ends that hold repair leaves short, while an end
# keeps this much setup slack
set hold_pad_cell          sg13g2_dlygate4sd1_1
set hold_pad_reserve       1.0
set hold_pad_rounds        4

# Nets from the clock port to each lane's clock pin are routed at twice the
# width and spacing of each layer. The lanes carry the rule on inside.
set trunk_rule             clock_trunk
set trunk_factor           2

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set layer_adjustment       {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# As in the lane, the margin doubles from the tree stage, because hold at the
# fast corner drops by about 0.1 ns from global routes to extracted wires.
set groute_setup_margin    0.05
set groute_hold_margin     0.20

# Long spine nets grow on their way from global routes to sign-off's slow
# wires. Repair keeps a fifth of each slew limit in hand and two fifths of
# each load limit, which binds at the golden store's 64 fF outputs.
set groute_slew_margin     20
set groute_cap_margin      40

set antenna_cell           sg13g2_antennanp
set antenna_ratio_margin   30

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set droute_end_iter        64

# -----------------------------------------------------------------------------
# Repair on the routed wires
# -----------------------------------------------------------------------------

# The routed top is timed on its own extraction at sign-off's corner factors,
# so the margins only cover the difference between the two extractions. On
# one long single-load net sign-off read 4% more load than a margin of 10%
# left room for (run 32), so load has twice that margin.
# The stage routes again the nets that its repair touched, and the new wires
# can be heavier: on the register read path of release 2.2 one rerouted net
# gained 10 fF and the path lost 0.11 ns, from +0.09 ns at repair to -0.02 ns
# at sign-off (run 67), so setup has a margin of 0.2 ns here.
set eco_slew_margin        10
set eco_cap_margin         20
set eco_setup_margin       0.2
set eco_hold_margin        0.05

# The router narrows a trunk wire to the default width where the rule's
# spacing cannot be kept, and may do so mid-trunk in the crowded spine. A
# run longer than the clock trunk check allows is routed again together with
# every net within the window of it (run 76).
set trunk_taper_limit      5.0
set trunk_taper_window     4.0
set trunk_taper_rounds     3

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b.
set filler_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules       IHP_rcx_patterns.rules
