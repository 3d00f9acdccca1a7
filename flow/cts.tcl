source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
source flow/clock_procs.tcl
source [expr {[info exists ::env(SKEW_SCHEDULE)] ? $::env(SKEW_SCHEDULE) : "signoff/skew_schedule.tcl"}]
read_stage place_detail
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# trees on all three roots
set_max_transition -clock_path $clock_slew_aim [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none -max_skew $clock_skew_bound
set_propagated_clock [all_clocks]
even_gated_branches clk_core
detailed_placement
estimate_parasitics -placement
report_schedule "after the tree"

# divider gate near the root, on a buffer of its own or not
if {[dict exists $skew_schedule divider_gate]} {
  set gate_pin [lindex [schedule_iterms divider_gate] 0]
  hang_pin $gate_pin clk_core [dict get $skew_schedule divider_gate slow] either
}

# bank clock pins, each on its own buffer taken from higher up the tree
hang_pins [schedule_iterms bank_clocks] clk_core [dict get $skew_schedule bank_clocks slow] buffered

# scoreboard state and timer registers, a delay buffer on each leaf net, if the schedule offsets them
if {[dict exists $skew_schedule scoreboard_state]} {
  delay_leaf_groups [schedule_iterms scoreboard_state] clk_core [dict get $skew_schedule scoreboard_state slow]
}

# Root delay up to the aim comes last, because the offsets load the tree. The pads sit above every offset,
# so the offsets keep their distance from the mean, and clk_cfg then follows clk_core.
foreach clock {clk_core clk_tx} {
  pad_root $clock $insertion_target
}
pad_root clk_cfg [domain_mean clk_core]

# scan_clk branches, so that the trees also meet in shift mode
align_scan_branches

global_connect
detailed_placement
check_placement
estimate_parasitics -placement
report_schedule "after the offsets" $report_dir/cts_schedule.rpt

report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/cts_hold.rpt
save_stage cts
