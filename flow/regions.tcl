# Placement guides. A region keeps all other cells out in global placement, so only the channels and the egress
# strip are fenced. The units above the band follow their pins and their banks.
proc guide {name type boxes prefixes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [insts_under $prefixes] {
    if {[[$inst getMaster] isBlock]} continue
    $group addInst $inst
    incr count
  }
  if {$count == 0} { fail "region $name has no instances under $prefixes" }
  puts "region $name: $count instances in [llength $boxes] boxes"
}

# crossbars only in each channel
for {set pair 0} {$pair < 4} {incr pair} {
  set even [expr {2 * $pair}]
  set odd [expr {2 * $pair + 1}]
  guide channel_$pair EXCLUSIVE [list [list $channel_x0($pair) $band_y0 $channel_x1($pair) $band_y1]] \
    [list "g_port\[$even\].u_xbar." "g_port\[$odd\].u_xbar."]
}

# egress FIFO and transmitter under each port
for {set port 0} {$port < 8} {incr port} {
  guide egress_$port INCLUSIVE [list [list $column_x0($port) $core_y0 $column_x1($port) [expr {$band_y0 - $macro_halo}]]] \
    [list "g_port\[$port\].u_fifo." "g_port\[$port\].u_tx."]
}

# AXI4-Lite slave along the west edge above the band, the clock entry at its foot, beside their pins
set upper_y0 [expr {$band_y1 + $macro_halo}]
set west_height [expr {$core_y1 - $upper_y0}]
set clock_area [expr {[cell_area u_clk_rst.] / $region_density}]
set axil_area [expr {[cell_area u_axil.] / $region_density}]
set west_width [snap_up [expr {($clock_area + $axil_area) / $west_height}] 0.432]
set clock_height [snap_up [expr {max(8 * $row_height, $clock_area / $west_width)}] $row_height]
guide clock_entry INCLUSIVE [list [list $core_x0 $upper_y0 [expr {$core_x0 + $west_width}] [expr {$upper_y0 + $clock_height}]]] \
  u_clk_rst.
guide axil INCLUSIVE [list [list $core_x0 [expr {$upper_y0 + $clock_height}] [expr {$core_x0 + $west_width}] $core_y1]] u_axil.
