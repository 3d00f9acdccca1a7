source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
source flow/verdict_procs.tcl
read_db $build_dir/route.odb
read_corners
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# timing on the extracted routes
extract_for_timing $build_dir/eco_before.spef
report_corner_summary $report_dir/eco_before.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/eco_hold_before.rpt

# repair the reported paths, then reroute what moved
set snapshot [instance_snapshot]
global_route -start_incremental
# Both modes hold scan_en constant, so the timer sees no transition on its buffer tree and repair would
# leave its slew alone. Its limits are repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin

# Hold buffers on paths that still miss setup come out, and hold is repaired again with setup slack kept,
# so that the delay moves to the short branches where it can.
set released {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set name [get_name [get_cells -of_objects [get_property $point pin]]]
    if {[regexp {^hold\d+$} $name]} { dict set released $name 1 }
  }
}
puts "eco: [dict size $released] hold buffers on paths that miss setup"
if {[dict size $released]} { remove_buffers {*}[get_cells [dict keys $released]] }
if {[info exists verdict_hold_window]} {
  repair_hold_off_verdict $verdict_hold_window $eco_hold_margin $eco_setup_margin $report_dir/eco_verdict_hold.rpt
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
}
detailed_placement
unroute_touched $snapshot
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
global_connect
save_stage eco

extract_for_timing $build_dir/eco_after.spef
report_corner_summary $report_dir/eco_after.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/eco_hold_after.rpt
