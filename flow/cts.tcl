# =============================================================================
# cts.tcl : clock trees, constraints behind the tree, timing repair
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_latency.tcl
source $flow_dir/clock_split.tcl
source $flow_dir/clock_top.tcl
load_design 6_place
load_timing

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# A clock gate that clocks a leaf's worth of registers close by, and no
# other gate, drives them itself, as a leaf of the tree. Under a buffer level
# of its own, each such gate put two leaf buffers over six registers or
# fewer, and their levels behind the gates varied from none to two. Gates
# whose registers lie farther apart keep a tree: as leaves, 34 of them drove
# wires over 150 um and broke the clock slew limit (run b), and a gate 30 um
# from six registers in a 58 um box reached 145 ps at the typical corner
# (run e).
set leaf_gates [small_clock_gates $cts_leaf_gate_sinks $cts_leaf_gate_span]
if {[llength $tool_args(cts_leaves)]} { {*}$tool_args(cts_leaves) $leaf_gates }
puts "cts: [llength $leaf_gates] clock gates are leaves of the tree"

# The top of clk's tree is the flow's: a root buffer by the pin, a centre
# buffer and branch buffers, each at the mean of its loads, to every unit
# gate, the test clock mux and one buffer for the registers and gates that
# no unit gate clocks. The builder leaves these nets as they are, and builds
# the tree below each unit gate and below that buffer, through the gates
# there, and the whole tree of ring_clk.
set top_nets [build_clock_top clk]
detailed_placement
if {[llength $tool_args(cts_skip)]} { {*}$tool_args(cts_skip) [concat clk $top_nets] }
foreach branch $clock_top_report {
  lassign $branch name point loads
  puts [format "cts: %s at (%.1f, %.1f) um drives %s" $name {*}$point [join $loads ", "]]
}

# The kit has no clock buffers and a fanout limit of 8 on every cell, which
# holds the leaf clusters to eight sinks.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none {*}$tool_args(cts)
detailed_placement
release_clock_top

# The builder runs the root from the clock port to the first branch point
# with no repeater. On release 1.7's placement clknet_0_clk spanned 1,479 um
# from the root buffer to its one load and read 150 ps here and 201 ps
# routed, on the largest buffer, against the trunk's aim of 177 ps. A root
# net longer than cts_root_segment is therefore repeated on the line to its
# load: one buf_8 halfway read 74 and 112 ps routed there. The root buffer
# stays by the pin, since the constraints drive the port with a buf_2: moved
# a quarter of the way to the branch point, it left the port net at 166 ps.
set root_changes {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {![llength $sources]} continue
  lappend root_changes {*}[insert_root_repeaters [get_full_name $sources] $cts_root_segment $cts_root_repeater]
}

# The banks are clocked ahead of their command registers. Under the data
# transition limit the paths into the SRAM inputs ran about 0.11 ns faster
# at the fast corner than in release 1.7, and the SRAMs' hold times of
# about 0.3 ns then took 330 hold cells at the bank inputs (trial a3). The
# read path from the SRAMs binds setup, while the paths into them keep over
# 5 ns: three levels up, the banks' clock comes 0.16 to 0.20 ns ahead at
# the fast corner, and global route put 340 hold cells in all.
foreach move [tap_bank_clocks $cts_bank_levels $clock_fanout_limit] {
  lassign $move gate from to
  puts "cts: $gate takes its clock from $to, not $from"
}
global_connect
detailed_placement

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach change $root_changes {
  lassign $change net length repeaters
  foreach inst $repeaters {
    lassign [$inst getLocation] x y
    puts [format "cts: %s spanned %.0f um, %s repeats it at (%.1f, %.1f) um" \
            $net $length [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# The builder's upper levels can hang buffers far apart on one driver. In
# trial t2 one such net spanned 1,655 um and its loads read 246 ps at the
# slow corner, over the constraints' 205 ps; the estimate here read 169 ps
# on it. In release 1.7 the first branch net, clknet_leaf_0_clk, spanned
# 1,283 um and read 184 ps routed, over the trunk's aim. A net that spans
# more than cts_split_span gets a second driver for its farther loads.
foreach split [split_wide_clock_nets $cts_split_span] {
  lassign $split net span loads moved
  puts [format "cts: %s spans %.0f um, a second driver takes %d of its %d loads" $net $span $moved $loads]
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Routing rule of the trunk
# -----------------------------------------------------------------------------

# Nets of the tree that reach no register or bank clock pin route on Metal3
# to Metal5 at twice the spacing, which takes coupling capacitance off the
# trunk in the estimate and the extraction alike. The kit's extraction rules
# read one resistance per layer whatever the width, so a wider wire would
# lower the estimate's resistance alone: on release 1.6's top trunk nets the
# estimate then read 0.181 ns where sign-off read 0.212 ns. Cuts of 20 ohm,
# which the estimate leaves out, made about three quarters of a trunk net's
# resistance there; the layer range keeps the trunk off Metal2 and its
# layer changes few.
create_ndr -name $clock_rule -width [list $clock_rule_layers $clock_rule_width] \
  -spacing [list $clock_rule_layers $clock_rule_spacing]
set trunk_nets [clock_trunk_nets]
foreach net $trunk_nets { assign_ndr -ndr $clock_rule -net [$net getName] }
puts "cts: [llength $trunk_nets] trunk nets take the rule $clock_rule"

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival
estimate_with_port_delays -placement

# Slews of the tree at the slow corner, against each level's aim
size_clock_tree 3

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# The balance comes last, on the tree as routing will take it: sized, ruled
# and placed. The units' trees differ in depth, from a bank's few registers
# to a lane's thousands behind the stage gates. Every unit comes to the
# latest unit's mean register arrival by padding buffers behind its gate,
# which run only while the unit is clocked.
set balance [balance_clock_units $clock_pad_buffer $clock_balance_rounds]
foreach entry $balance {
  lassign $entry name before after pads
  puts [format "cts: %s registers at %.3f ns, %.3f ns with %d padding buffers" $name $before $after $pads]
}
detailed_placement

# Inside a unit the builder leaves the registers on a gate's own net ahead of
# those behind its leaf gates, so each early leaf net is padded up to the
# arrival that most of clk's registers reach. The registers that capture an
# input port through buffers alone stay clock_port_lead ahead: the port's
# minimum delay counts from the reference register's early arrival, and in
# release run release_1_9a hold repair put a 0.66 ns delay cell on each of
# the twelve link inputs, which lost 1.04 ns of setup after placement.
lassign [balance_clock_leaves $clock_pad_buffer $clock_leaf_share $clock_leaf_rounds $clock_pad_stage] \
  leaf_nets leaf_pads leaf_target
puts [format "cts: %d padding buffers on %d leaf nets, up to %.3f ns" $leaf_pads $leaf_nets $leaf_target]
detailed_placement

# The leaf padding moves the units' means apart again: in release run
# release_1_9a two banks ended 0.09 ns under the latest unit at the typical
# corner. A second pass brings them up at the stage's measured delay.
foreach entry [balance_clock_units $clock_pad_buffer 2 $clock_pad_stage] {
  lassign $entry name before after pads
  if {$pads} { puts [format "cts: %s registers at %.3f ns, %.3f ns with %d more padding buffers" $name $before $after $pads] }
}
detailed_placement
global_connect
estimate_with_port_delays -placement

# The padding's own slews, under the same aims
size_clock_tree 2

set report_dir build/pnr/reports
file mkdir $report_dir
set handle [open $report_dir/7_cts_clock_top.rpt w]
puts $handle "Branch buffers of the top of clk's tree, placed at the mean of their loads"
foreach branch $clock_top_report {
  lassign $branch name point loads
  puts $handle [format "%-22s %8.1f %8.1f  %s" $name {*}$point [join $loads " "]]
}
puts $handle ""
puts $handle "Mean register arrival behind each unit gate, func, slow corner, ns"
puts $handle [format "%-44s %8s %8s %5s" cell before after pads]
foreach entry $balance { puts $handle [format "%-44s %8.3f %8.3f %5d" {*}$entry] }
close $handle
report_port_references $report_dir/7_cts_port_references.rpt
report_worst_slack -max -digits 3 >  $report_dir/7_cts_before_repair.rpt
report_worst_slack -min -digits 3 >> $report_dir/7_cts_before_repair.rpt
report_clock_latency -digits 3    >> $report_dir/7_cts_before_repair.rpt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Hold is repaired at global route alone. This stage's estimate of hold was
# up to 0.10 ns off the routed layout's (run d), global route's 0.06 ns, and
# the margin that this stage needed put 619 delay cells into that run.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin [stage_margin clock_tree] {*}$tool_args(stage_setup)
detailed_placement
check_placement
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# The database and DEF come first, so that the endpoint files can name the
# layout they were written from
save_stage 7_cts

estimate_parasitics -placement -spef_file $pnr_dir/7_cts.spef
report_scenes $report_dir/7_cts_scenes.rpt [stage_margin clock_tree]
write_endpoint_slacks $report_dir/7_cts_endpoints.tsv func_slow max 7_cts $pnr_dir/7_cts.def
foreach scene {func_fast shift_fast} {
  write_endpoint_slacks $report_dir/7_cts_hold_$scene.tsv $scene min 7_cts $pnr_dir/7_cts.def
}
report_worst_slack -max -digits 3 >  $report_dir/7_cts_timing.rpt
report_tns -digits 3              >> $report_dir/7_cts_timing.rpt
report_worst_slack -min -digits 3 >> $report_dir/7_cts_timing.rpt
report_tns -min -digits 3         >> $report_dir/7_cts_timing.rpt
report_clock_latency -digits 3    >> $report_dir/7_cts_timing.rpt
report_clock_skew -digits 3       >> $report_dir/7_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_dir/7_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_dir/7_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_cts_drv.rpt
report_design_area                >  $report_dir/7_cts_area.rpt
report_clock_pin_slews $report_dir/7_cts_clock_slew.rpt $cts_slew_aim_trunk $cts_slew_aim_leaf \
  [expr {min([clock_slew_limit func], [clock_slew_limit shift])}]
