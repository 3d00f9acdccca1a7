# A scratch session on the DEF in which every held net is special wiring, so the router connects only the
# nets of the ECO and treats all other metal as fixed.
source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/eco2_held.def

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/eco2_congestion.rpt
# A call that ends with violations left is taken up by the next from its own wires.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $report_dir/eco2_route_drc.rpt -verbose 1
  if {[file size $report_dir/eco2_route_drc.rpt] == 0} { break }
  puts "eco2_route: violations left after call $call"
}
write_def $build_dir/eco2_routed_scratch.def
