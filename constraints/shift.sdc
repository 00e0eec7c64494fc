# =============================================================================
# shift.sdc : scan shift mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Slew limits. Data transitions stay where the layout tool's delay
# calculation agrees with sign-off's, up to 0.35 ns (make measure).
set_max_transition 0.205 -clock_path [all_clocks]
set_max_transition 0.35  -data_path  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode: the test clock mux passes clk to the ring domain, so every flop
# shifts on one clock. The reset synchronizers are bypassed and the clock
# gates are held open by scan_en.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Ports (clk)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Every port except the clock is held to 20 ns, the reset included because
# the bypassed synchronizers pass it straight to the flops.
set_input_delay  {*}$clk_outside -max 20.0 [all_inputs -no_clocks]
set_input_delay  {*}$clk_outside -min 0.0  [all_inputs -no_clocks]
set_output_delay {*}$clk_outside -max 20.0 [all_outputs]
set_output_delay {*}$clk_outside -min 0.0  [all_outputs]
