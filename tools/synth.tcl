# =============================================================================
# synth.tcl : gatesyn synthesis of sfdec
# =============================================================================

# Words: out=DIR rtl=DIR lanes=N threads=N gate_bits=N
array set opt {out build/synth rtl rtl lanes 2 threads 6 gate_bits 2}
foreach word $argv {
  lassign [split $word =] key value
  set opt($key) $value
}
file mkdir $opt(out)

source flow/tech/kit.tcl
source flow/tech/cells.tcl

# -----------------------------------------------------------------------------
# Libraries and layout views
# -----------------------------------------------------------------------------

set_thread_count $opt(threads)

# The standard cells come first because the first library sets the time unit
read_liberty $cell_lib
read_liberty $bank_lib

# Without the LEFs the estimate falls back to the wire-load model
read_lef -tech $tech_lef
read_lef $cell_lef $bank_lef

set_dont_use $synth_dont_use
set_tie_cells -high $tie_high_cell -low $tie_low_cell

# -----------------------------------------------------------------------------
# Register rules
# -----------------------------------------------------------------------------

# Registers keep their names and polarity so that the register-level checks
# against the RTL can pair them, and constant or equal registers stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Load enables of two bits or more become clock gates of the wrapper's cell
set_clock_gating -cells $clock_gate_cell -min_bits $opt(gate_bits)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources [list $opt(rtl)/sfdec_pkg.sv]
foreach file [lsort [glob $opt(rtl)/*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}

read_rtl -top sfdec -parameter LANES=$opt(lanes) {*}$sources
link_design sfdec

# Both tie cells of each revision bit stay, the open one as the source of a
# later metal-only change. The bit's net keeps its name and its one driver,
# so that the change finds it and the read logic takes it as a signal.
set_dont_touch [get_cells {u_regs.u_ring_side.g_revision[*].u_revision.u_*}]
set_dont_touch [get_nets {u_regs.u_ring_side.revision[*]}]

read_sdc -read_dir /opt/signoff constraints/func.sdc
read_sdc constraints/synthesis.sdc

# -----------------------------------------------------------------------------
# Synthesis and reports
# -----------------------------------------------------------------------------

synthesize -stages $opt(out)/stages

# The equivalence check needs the hints on the gated registers
write_hints $opt(out)/hints
write_register_record $opt(out)/registers.tsv

write_netlist -flat $opt(out)/sfdec.v
report_cell_usage -flat > $opt(out)/cells.rpt
report_design_area      > $opt(out)/area.rpt
report_checks -path_count 20 -format end > $opt(out)/timing.rpt
report_wns              >> $opt(out)/timing.rpt
report_tns              >> $opt(out)/timing.rpt
