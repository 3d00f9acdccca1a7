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

# Repair buffers the scan enable for slew and load alone, and setup repair moves loads onto its nets, so a
# net of its tree can keep more loads than the scan target allows. Such a net hands its eastern half to a
# buffer of its own.
set tree [list [get_nets -of_objects [get_ports $scan_enable_port]]]
set splits 0
for {set index 0} {$index < [llength $tree]} {incr index} {
  set loads {}
  foreach pin [get_pins -of_objects [lindex $tree $index] -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lappend loads [list [lindex [$inst getLocation] 0] $pin]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend tree [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
    }
  }
  if {[llength $loads] <= $scan_enable_fanout} continue
  set east [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  insert_buffer -buffer_cell $port_buffer -load_pins [lmap load $east { lindex $load 1 }] \
    -buffer_name scan_enable_split -net_name scan_enable_split
  incr splits
}
puts "scan enable: $splits nets split"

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
