source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
read_db $build_dir/repair.odb
read_corners
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_corner_summary $report_dir/route_global_before.rpt

# repair on the global routes
global_route -start_incremental
# Both modes hold scan_en constant, so the timer sees no transition on its buffer tree and repair would
# leave its slew alone. Its limits are repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_summary $report_dir/route_global.rpt
check_placement

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
save_stage route
write_def $build_dir/route.def
