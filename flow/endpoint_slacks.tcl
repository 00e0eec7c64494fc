# =============================================================================
# endpoint_slacks.tcl : late or early slack of every timed endpoint
# =============================================================================

# One path per endpoint and path group, so an endpoint that two groups time
# (a crossing under set_max_delay, say) keeps the worse of the two.
proc write_endpoint_slacks {file {scene func_slow} {path_delay max}} {
  set path_ends [find_timing_paths -path_delay $path_delay -scenes $scene \
                   -group_path_count 1000000 -endpoint_path_count 1]

  foreach path_end $path_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[info exists worst($endpoint)] && [lindex $worst($endpoint) 0] <= $slack} continue
    set worst($endpoint) [list $slack [$path_end check_role] \
                            [get_full_name [get_property $path_end startpoint]]]
  }

  set handle [open $file w]
  set side [dict get {max late min early} $path_delay]
  puts $handle "# write_endpoint_slacks (flow/endpoint_slacks.tcl) on [[ord::get_db_block] getName],\
                scene $scene, $side checks, [array size worst] endpoints"
  puts $handle "endpoint\tcheck\tslack_ns\tstartpoint"
  foreach endpoint [lsort [array names worst]] {
    lassign $worst($endpoint) slack check startpoint
    puts $handle "$endpoint\t$check\t$slack\t$startpoint"
  }
  close $handle
}
