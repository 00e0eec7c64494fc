# =============================================================================
# hooks.tcl : layout options that only laypnr takes
# =============================================================================

# scan_en is under case analysis, and its net gets a buffer tree only so
set tool_args(design_repair) {-case_ports}

# The tree builder spends skew on data paths unless a bound is given. Its
# own slew aim stays: the leaves' aim (-max_slew) saved clock power on trial
# a3's placement and cost skew on the release's (tree trials t0 and t9)
set tool_args(cts) [list -max_skew $cts_max_skew]

# Small clock gates are leaves of the tree
set tool_args(cts_leaves) {set_cts_config -leaf_gates}

# The top of the tree, which the flow builds, stays as it is
set tool_args(cts_skip) {set_cts_config -skip_nets}

# Wall-time bound on the detailed route besides the iteration limit
set tool_args(route) [list -droute_time_limit $route_time_limit]

# Estimates forecast the extraction from the kit's rules
set tool_args(estimate) [list set_extraction_rules_file $rcx_rules]

# Timing views take a gate's inputs one by one, as sign-off times them. The
# stages keep the tool's joint switching: with it off there, the global route
# repair chose weaker cells and the final setup slack fell from 1.152 to
# 0.930 ns (u_sched.u_jobs.dispatch_pointer).
set tool_args(timing_model) {set_joint_inputs 0}

# Sessions that time the sign-off extraction (the ECO and the final stage)
# take the inputs one by one too: with joint switching the ECO read register
# paths up to 5 ps away from sign-off's order (run pins_a)
set tool_args(signoff_timing) {set_joint_inputs 0}

# Behind the tree, setup repair mends the failing paths alone and leaves
# the cells where placement put them. By default laypnr also sizes every cell
# for slack and area, which took a buffer out of the core reset tree and
# 1.5 ns of the recovery slack that placement had timed, and moves cells off
# the rails that sag most, although the drop is 0.04 %
set tool_args(stage_setup) {-few_cells -skip_cell_moves}

# The stages' hold repair mends the ends under their margins and no more: at
# global route 34 ends were under the margin, by 13 ps at most, and the
# padding of ends that met it narrowly put 406 delay cells on port paths
# that met it by 10 ps or more (run b)
set tool_args(stage_hold) {-hold_missed_only}

# The ECO's hold repair mends the ends under the margin and no more; by
# default laypnr also pads the ends that meet it narrowly, which put 907
# buffers into a routed layout for one output 9 ps short
set tool_args(eco_hold) {-hold_missed_only}

# A metal-only change cures antenna violations with metal bridges alone: by
# default laypnr may also add repeaters, which would add cells
set tool_args(metal_route) {-bridge_antennas}
