# =============================================================================
# clock_latency_table.tcl : latency table from a clock tree stage
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_latency.tcl

# Clock tree stage from the environment
set stage $::env(LATENCY_STAGE)
load_design $stage
load_timing 1

# Timed with the stage's own estimate, as the stage timed itself
estimate_parasitics -placement

# Source note with the run's name from the environment
set note "the $stage stage of run $::env(LATENCY_RUN) ($stage.def SHA-256 [file_digest $pnr_dir/$stage.def]),\
 functional mode at the slow corner, mean of early and late arrival"
set rows [write_clock_latency_table $flow_dir/tech/clock_latency.csv $note]
puts "clock_latency_table: $rows rows from $stage"
