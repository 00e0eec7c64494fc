# =============================================================================
# endpoint_slacks.tcl : late or early slack of every timed endpoint
# =============================================================================

# Worst slack, check, startpoint and master cell of each endpoint
proc endpoint_slacks {scene path_delay} {
  set path_ends [find_timing_paths -path_delay $path_delay -scenes $scene \
                   -group_path_count 1000000 -endpoint_path_count 1]

  foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    set endpoint [get_full_name $pin]
    set slack [get_property $path_end slack]

    # One path per path group, so an endpoint that two groups time (a
    # crossing under set_max_delay) keeps the worse of the two
    if {[info exists worst($endpoint)] && [lindex $worst($endpoint) 0] <= $slack} continue
    if {[$pin is_top_level_port]} {
      set master port
    } else {
      set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    }
    set worst($endpoint) [list $slack [$path_end check_role] \
                            [get_full_name [get_property $path_end startpoint]] $master]
  }
  return [array get worst]
}

# First 16 hex digits of a file's SHA-256
proc file_digest {file} {
  string range [lindex [exec sha256sum $file] 0] 0 15
}

# The title names the stage and the layout, by the SHA-256 of its DEF, so
# that a file of another stage or run is refused by the checks that read it.
# The DEF must be written before the file.
proc write_endpoint_file {file slacks scene path_delay stage def_file} {
  set digest [file_digest $def_file]
  array set worst $slacks
  set handle [open $file w]
  set side [dict get {max late min early} $path_delay]
  puts $handle "# write_endpoint_slacks (flow/endpoint_slacks.tcl) on [[ord::get_db_block] getName],\
                stage $stage, layout [file tail $def_file] SHA-256 $digest,\
                scene $scene, $side checks, [array size worst] endpoints"
  puts $handle "endpoint\tcheck\tslack_ns\tstartpoint\tcell"
  foreach endpoint [lsort [array names worst]] {
    lassign $worst($endpoint) slack check startpoint master
    puts $handle "$endpoint\t$check\t$slack\t$startpoint\t$master"
  }
  close $handle
}

proc write_endpoint_slacks {file scene path_delay stage def_file} {
  write_endpoint_file $file [endpoint_slacks $scene $path_delay] $scene $path_delay $stage $def_file
}
