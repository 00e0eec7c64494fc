# =============================================================================
# synthesis.sdc : additions to the func constraints for synthesis alone
# =============================================================================

# Reset inputs and test_mode timed to their clock
#
# Synthesis gates no load enable behind a register clear that an exception
# reaches or an untimed input feeds, and every clear passes the reset
# synchronizers' test_mode bypass. So synthesis times the reset inputs and
# test_mode to their clock in place of the mode constraints' reset
# exceptions, which layout and sign-off keep.
unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]
set_input_delay 0 -clock clk      [get_ports {rst_n test_mode scan_en}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
