# pins by edge, each group beside the logic that it serves
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  if {![llength $names]} { fail "no ports match $patterns" }
  return $names
}

proc pin_range {edge from to names} {
  set_io_pin_constraint -pin_names $names -region "$edge:[format %.3f $from]-[format %.3f $to]"
}

# south: each egress port under its own FIFO
for {set port 0} {$port < 8} {incr port} {
  set names {}
  for {set bit [expr {64 * $port}]} {$bit < 64 * $port + 64} {incr bit} { lappend names "eg_tdata\[$bit\]" }
  foreach signal {eg_tvalid eg_tready eg_tlast eg_tuser} { lappend names "$signal\[$port\]" }
  pin_range bottom $column_x0($port) $column_x1($port) $names
}

# north: status and verdict in the middle, trigger on both sides
set middle [expr {$core_x0 + $core_width / 2.0}]
set status_half 20.0
pin_range top [expr {$middle - $status_half}] [expr {$middle + $status_half}] [port_names {vd_* st_*}]
set trigger_west [list trig_valid]
set trigger_east {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit < 128} { lappend trigger_west "trig_data\[$bit\]" } else { lappend trigger_east "trig_data\[$bit\]" }
}
pin_range top [expr {$core_x0 + 1.0}] [expr {$middle - $status_half - 1.0}] $trigger_west
pin_range top [expr {$middle + $status_half + 1.0}] [expr {$core_x1 - 1.0}] $trigger_east

# west, above the band: clocks and resets lowest, the AXI4-Lite slave beside its region, scan at the top
set west_pitch [expr {($core_y1 - $upper_y0) / 3.0}]
pin_range left $upper_y0 [expr {$upper_y0 + $clock_height}] \
  [port_names {clk_core clk_tx scan_clk core_rst_n cfg_rst_n tx_rst_n}]
pin_range left [expr {$upper_y0 + $clock_height + 1.0}] [expr {$core_y1 - $west_pitch}] \
  [port_names {axil_* cfg_phase}]
pin_range left [expr {$core_y1 - $west_pitch + 1.0}] [expr {$core_y1 - 1.0}] \
  [port_names {scan_mode scan_en scan_in* scan_out*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
