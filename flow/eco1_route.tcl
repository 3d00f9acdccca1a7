# usage: BUILD_DIR=build/ofe_top_eco1 layout-tool flow/eco1_route.tcl
# A scratch session on the DEF in which every held net is special wiring, so the router connects only the
# nets of the ECO and treats all other metal as fixed.
source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/eco1_held.def

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/eco1_congestion.rpt
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -verbose 1
write_def $build_dir/eco1_routed_scratch.def
