proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# core outline from the frozen cell area and the macros' own sizes
set bank_master fakeram_256x64
set session_master fakeregfile_64x64
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $session_master] session_width session_height
set macro_area [expr {8 * $bank_width * $bank_height + 2 * $session_width * $session_height}]
set core_height [snap [expr {sqrt(($first_cell_area_um2 + $macro_area) / $target_utilization / 2.0)}] $row_height]
set core_width [expr {2 * $core_height}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

# template bank band: pairs 2k (MY, pins east) and 2k+1 (R0, pins west) across a channel, backs abutting
set channel_width [expr {($core_width - 8 * $bank_width) / 4.0}]
set pair_pitch [expr {2 * $bank_width + $channel_width}]
set band_y0 [expr {$core_y0 + $band_raise}]
set band_y1 [expr {$band_y0 + $bank_height}]
for {set port 0} {$port < 8} {incr port} {
  set pair_x0 [expr {$core_x0 + ($port / 2) * $pair_pitch}]
  if {$port % 2 == 0} {
    set bank_x($port) $pair_x0
    set bank_orient($port) MY
    set column_x0($port) $pair_x0
    set column_x1($port) [expr {$pair_x0 + $bank_width + $channel_width / 2.0}]
  } else {
    set bank_x($port) [expr {$pair_x0 + $bank_width + $channel_width}]
    set bank_orient($port) R0
    set column_x0($port) [expr {$pair_x0 + $bank_width + $channel_width / 2.0}]
    set column_x1($port) [expr {$pair_x0 + $pair_pitch}]
  }
}
for {set pair 0} {$pair < 4} {incr pair} {
  set channel_x0($pair) [expr {$core_x0 + $pair * $pair_pitch + $bank_width}]
  set channel_x1($pair) [expr {$channel_x0($pair) + $channel_width}]
}

# session banks above the band, centred over ports 0 to 3 and 4 to 7
set session_y [snap_up [expr {$band_y1 + $session_gap}] $macro_grid_y]
for {set bank 0} {$bank < 2} {incr bank} {
  set centre [expr {$core_x0 + $core_width * (0.25 + 0.5 * $bank)}]
  set session_x($bank) [snap [expr {$centre - $session_width / 2.0}] 0.054]
}

proc bank_instance {port} { return "g_port\[$port\].u_tmpl.u_ram" }
proc session_instance {bank} { return "g_sess\[$bank\].u_sess.u_ram" }
