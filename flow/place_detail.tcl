source flow/settings.tcl
source flow/common.tcl
read_stage scan_stitch
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# limits, and a buffer tree for the scan enable, which case analysis holds in the constraints
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.rpt
report_checks -path_delay max -format slack_only > $report_dir/place_setup_groups.rpt
report_checks -path_delay min -format slack_only > $report_dir/place_hold_groups.rpt
set summary [open $report_dir/place_summary.rpt w]
puts $summary "setup_wns [format %.1f [worst_slack -max]]"
puts $summary "setup_tns [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns [format %.1f [worst_slack -min]]"
close $summary
report_design_area

file delete -force $report_dir/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
write_def $build_dir/placed.def
write_verilog -remove_cells {TAPCELL*} $build_dir/placed.v
save_stage place_detail
