# =============================================================================
# cells.tcl : standard cell lists of the IHP SG13G2 kit
# =============================================================================

# Kept out of synthesis. Clock gates come from the wrappers and from the
# gating of load enables (sg13g2_slgcp_1 only), scan flops from the scan
# swap, delay cells from hold repair and diodes from antenna repair. The kit
# has no scan latch, so latches stay out to keep full scan, and the block has
# no tristate bus. dfrbp_2, sdfbbp_1 and sighold are on the kit's own
# exclusion lists.
set synth_dont_use {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdfrbp_*
  sg13g2_sdfrbpq_*
  sg13g2_sdfbbp_1
  sg13g2_dlygate4sd*
  sg13g2_dlhq_1
  sg13g2_dlhr_1
  sg13g2_dlhrq_1
  sg13g2_dllr_1
  sg13g2_dllrq_1
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
}

# Layout repairs may add delay cells and diodes and size scan flops
set layout_dont_use {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
  sg13g2_dlhq_1
  sg13g2_dlhr_1
  sg13g2_dlhrq_1
  sg13g2_dllr_1
  sg13g2_dllrq_1
  sg13g2_ebufn_*
  sg13g2_einvn_*
}

# Ties
set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell  {sg13g2_tielo L_LO}

# Decap cells go in before detailed routing, since placed beside routed
# Metal1 they break rule M1.b. Gaps that they leave, and gaps that an ECO
# opens after routing, take plain fill.
set decap_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Clock tree: the kit has no clock buffers, so the plain buffers serve
set clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_root_buffer sg13g2_buf_16

# Clock gates (with and without test enable); synthesis gates load enables
# with the first, as the wrapper does
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_gate_cell  sg13g2_slgcp_1

# Hold repair
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Scan twins: each functional flop and the scan flop that replaces it
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Scan flop pins
set scan_data_pin   SCD
set scan_enable_pin SCE

# Gate on each end of a scan chain
set scan_gate_cell sg13g2_and2_1
