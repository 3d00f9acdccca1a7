source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
source flow/eco_procs.tcl
source flow/verdict_procs.tcl
read_db $build_dir/eco.odb

# Hold at FF with the fast corner alone, as sign-off times it. With both corners in one session the ECO read
# the hold of vd_* arcs several ps kinder than sign-off did, so the arcs that it padded to its floor can still
# miss. Here they are padded again to this stage's floor, on their own branches as in the ECO.
define_corners fast
foreach file [concat $fast_libs $macro_libs] { read_liberty -corner fast $file }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc report_fast_hold {file} {
  set channel [open $file w]
  puts $channel "fast hold_wns [format %.1f [worst_slack -min]] hold_tns [format %.1f [total_negative_slack -min]]"
  puts $channel "fast verdict_hold_wns [format %.1f [worst_verdict_hold]]"
  close $channel
  puts [exec cat $file]
}

extract_for_timing $build_dir/hold_before.spef
report_fast_hold $report_dir/hold_before.rpt
report_checks -from [get_ports vd_*] -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $report_dir/hold_verdict_before.rpt

set snapshot [instance_snapshot]
global_route -start_incremental
set added [pad_verdict_exceptions $fast_hold_floor BUFx2_ASAP7_75t_R]
set channel [open $report_dir/hold_added.rpt w]
puts $channel "floor_ps $fast_hold_floor"
puts $channel "hold_buffers_added [llength $added]"
foreach buffer $added { puts $channel "  $buffer" }
close $channel
detailed_placement
unroute_touched $snapshot
global_route -end_incremental
detailed_route -output_drc $report_dir/hold_drc.rpt -verbose 1
global_connect
save_stage hold

extract_for_timing $build_dir/hold_after.spef
report_fast_hold $report_dir/hold_after.rpt
report_checks -from [get_ports vd_*] -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $report_dir/hold_verdict_after.rpt
