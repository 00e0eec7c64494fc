# =============================================================================
# func.sdc : functional mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period 8.70 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Slew limits. Data transitions stay where the layout tool's delay
# calculation agrees with sign-off's, up to 0.35 ns (make measure).
set_max_transition 0.205 -clock_path [all_clocks]
set_max_transition 0.35  -data_path  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: the test clock mux passes ring_clk, the reset synchronizers
# are in use and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Viterbi link (clk)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set vit_inputs [get_ports {vit_valid vit_data[*] vit_erasure vit_subch[*] vit_cif}]
set_input_delay  {*}$clk_outside -max 3.5 $vit_inputs
set_input_delay  {*}$clk_outside -min 0.0 $vit_inputs
set_output_delay {*}$clk_outside -max 3.5 [get_ports vit_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports vit_ready]

# -----------------------------------------------------------------------------
# Corrected stream (clk)
# -----------------------------------------------------------------------------

set axis_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay  {*}$clk_outside -max 3.9 [get_ports m_axis_tready]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 3.9 $axis_outputs
set_output_delay {*}$clk_outside -min 0.0 $axis_outputs

# -----------------------------------------------------------------------------
# Register ring (ring_clk)
# -----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# rst_n and ring_rst_n are asserted asynchronously and released through the
# two-flop synchronizers. The bound keeps the assertion within one period of
# the receiving clock. Hold is not checked because the synchronizers release
# the reset and the assertion has no hold relation to any clock.
set_max_delay 8.70 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------

# Configuration and status cross by four-phase handshakes whose data are held
# stable while the request passes a two-flop synchronizer. The bound of one
# core period keeps the bundled data ahead of the synchronized request on
# either side. Hold is not checked because the clocks are asynchronous.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

# Both ends of every scan chain pass an AND gate with scan_en, added when the
# chains are stitched, so scan_in and scan_out are held constant here and get
# their delays in the shift constraints alone.
