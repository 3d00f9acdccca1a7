source flow/settings.tcl
source flow/common.tcl
# release 2.1 places round its spare-cell fabric
read_stage [expr {[info exists ::env(SPARES)] && $::env(SPARES) eq "1" ? "spares" : "scan_insert"}]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# A buffer at every switching port. Inputs under case analysis are passed over, so scan_mode gets its own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net [get_name [get_nets -of_objects [get_ports scan_mode]]] -buffer_cell $port_buffer \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_global_slack.rpt
save_stage place_global
