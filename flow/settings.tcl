# =============================================================================
# settings.tcl : layout settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set utilization      0.53     ;# cells and banks over the core less the keep-out
set aspect_ratio     1.4      ;# die width over height
set frozen_height    1387.26  ;# die height fixed at RTL freeze, 0 to size from the netlist
set core_space_x     4.80     ;# ten sites
set core_space_y     3.78     ;# one row
set keepout_width    0.25     ;# share of the die width, north-east corner
set keepout_height   [expr {1.0 / 3.0}]
set bank_halo        10.0     ;# rows cut around each bank
set bank_gap_ring    100.0    ;# between banks 1 and 2, for the ring and test pins
set pin_layer_hor    Metal3
set pin_layer_ver    Metal2
set pin_edge_margin  15.0     ;# pins stay this far from the banks on their edge

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set signal_layers    Metal1-Metal5
set block_layers     {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width       0.44
set strap_width      4.0      ;# TopMetal1, the block's supply pins
set strap_pitch      50.4
set strap_offset     12.6
set bank_strap_width 2.0      ;# Metal5 over the banks
set bank_strap_pitch 15.0
set bank_strap_offset 5.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains      6
set scan_band        40.0     ;# height of the bands of the stitching order
set sync_first_stage {*stage1*}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density    0.65
set place_seed       1
set gate_move_distance 50.0   ;# um from a clock gate to its registers' median point
set slew_margin      2        ;# percent of each slew limit that electrical repair keeps in hand
set threads          [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set cts_cluster_size     6        ;# a buf_2 leaf drives six sinks within the slew aim
set cts_cluster_diameter 60.0
set cts_max_skew         0.10     ;# the tree's own skew and the routing reserve
set cts_leaf_gate_sinks  6        ;# a clock gate with this many registers or fewer is a leaf
set cts_leaf_gate_span   50.0     ;# um, half perimeter of the gate and its registers, 120 ps at typical
set cts_split_span       1250.0   ;# um, half perimeter of a tree net that gets a second driver
set cts_root_segment     800.0    ;# um, longest root net between repeaters
set cts_root_repeater    sg13g2_buf_8  ;# half a buf_16's power on the ungated root
set cts_bank_levels      3        ;# tree levels that the banks' clock gates move up at most
set clock_fanout_limit   8        ;# the kit's max_fanout on every cell
set unit_gate_pattern    *u_unit_clkgate.u_cell  ;# the RTL's unit clock gates
set clock_top_branch_loads 6      ;# unit gates and other loads on one branch buffer
set clock_top_branch_span 700.0   ;# um, half perimeter of a branch net's loads
set clock_top_branch_buffer sg13g2_buf_8
set clock_top_centre_buffer sg13g2_buf_16
set clock_top_free_buffer sg13g2_buf_8
set clock_pad_buffer     sg13g2_buf_2  ;# padding behind a unit gate
set clock_pad_driver     sg13g2_buf_8  ;# the padding buffer that drives the unit's tree
set clock_balance_rounds 5
set clock_balance_first 0.08     ;# ns early that earns a unit its first padding stage
set clock_leaf_share     0.95     ;# share of clk's registers that the leaves are balanced up to
set clock_leaf_rounds    3
set clock_port_lead      0.25     ;# ns at the slow corner that input capture registers stay ahead
set clock_mux_pattern    *ring_clk_mux*  ;# the test clock mux, ahead of the ring domain
set cts_slew_aim_trunk   0.177    ;# ns at the slow corner: the limit less 28 ps, the trunk's routed excess
set cts_slew_aim_leaf    0.193    ;# ns at the slow corner: the limit less 12 ps, the leaves' routed excess
set clock_rule           clock_trunk
set clock_rule_layers    Metal3:Metal5
set clock_rule_width     *1       ;# times the layer's width: extraction reads no width
set clock_rule_spacing   *2       ;# times the layer's spacing
set clock_trunk_layers   Metal3-Metal5
set eco_setup_margin     0.0      ;# the ECO times on the sign-off extraction itself
set eco_slew_reserve     0.005    ;# ns under the data transition limit that sends the ECO to repair

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set route_adjustments    {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell         sg13g2_antennanp
set antenna_margin       10        ;# percent below the antenna ratio
set route_iterations     40
set route_time_limit     2700      ;# seconds

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Sign-off scales the nominal capacitance at its slow and fast corners
set rc_scale_slow        1.12
set rc_scale_fast        0.88

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set spare_prefix         spare_
set revision_bits        8        ;# ID bits 7:0, each with a tie cell to either level
set spare_reach          610.0    ;# um, longest added wire within 5% of the period
set spare_pitch          400.0    ;# um, largest tile side, the reach over 1.5
set spare_unit_registers 100      ;# registers of one unit in a tile that earn it a set
set spare_tie_loads      8        ;# inputs on one tie cell, the kit's fanout limit
set spare_set {
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_nand4_1   1
  sg13g2_a21oi_1   1
  sg13g2_inv_1     2
  sg13g2_buf_2     1
  sg13g2_mux2_1    1
  sg13g2_sdfrbpq_1 2
}
