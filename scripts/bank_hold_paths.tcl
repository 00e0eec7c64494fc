# =============================================================================
# bank_hold_paths.tcl : hold paths into the bank macros, as one stage timed them
# =============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

# Stage and output folder from the environment
set stage $::env(BANK_HOLD_STAGE)
set out_dir $::env(BANK_HOLD_OUT)
file mkdir $out_dir

# Routed layout before the ECO on the sign-off extraction, the clock tree and
# global route stages on the estimate that each wrote with its database
load_design $stage
if {$stage eq "9_route"} {
  load_timing 1 [read_signoff_parasitics $pnr_dir/9_route.def $out_dir/rc]
} elseif {$stage in {7_cts 8_groute}} {
  foreach corner {slow fast} {
    set spef $pnr_dir/${stage}_func_$corner.spef
    if {![file readable $spef]} { error "$spef is missing" }
    read_spef -name $corner $spef
  }
  load_timing 1 {slow slow fast fast}
} else {
  error "bank_hold_paths: stage $stage is none of 7_cts, 8_groute and 9_route"
}

# The banks' data and control inputs, the banks found by their master cell
set pins {}
foreach pin [get_pins -of_objects [bank_instances] -filter "direction == input"] {
  if {[regexp {/A_(DIN|BM|ADDR|MEN|REN|WEN)(\[\d+\])?$} [get_full_name $pin]]} { lappend pins $pin }
}
if {![llength $pins]} { error "bank_hold_paths: no bank input found" }

# Worst early path of each input at the fast corner, clock paths expanded,
# for bank_hold.py
set report $out_dir/paths_$stage.rpt
file delete $report
report_checks -path_delay min -to $pins -scenes func_fast -format full_clock_expanded \
  -group_path_count 100000 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 4 \
  -no_line_splits >> $report
puts "bank_hold_paths: [llength $pins] bank inputs, paths of $stage in $report"
