source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source flow/verdict_procs.tcl
read_db $build_dir/cts.odb
read_corners
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
report_tns > $report_dir/repair_before.rpt
report_worst_slack -max >> $report_dir/repair_before.rpt
report_worst_slack -min >> $report_dir/repair_before.rpt

# limits, setup at SS, hold at SS and FF
# Both modes hold scan_en constant, so the timer sees no transition on its buffer tree and repair would
# leave its slew alone. Its limits are repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
if {[info exists verdict_hold_window]} {
  repair_hold_off_verdict $verdict_hold_window $hold_margin $setup_margin $report_dir/repair_verdict_hold.rpt
} else {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_summary $report_dir/repair_summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/repair_hold.rpt
report_design_area
save_stage repair
