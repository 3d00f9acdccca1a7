# where each unit landed: cell count, centroid and extent (10th to 90th percentile) in um
source flow/settings.tcl
source flow/common.tcl
read_db $build_dir/$::env(STAGE).odb

set units {u_clk_rst. u_axil. u_trig. u_sb.}
for {set bank 0} {$bank < 2} {incr bank} { lappend units "g_sess\[$bank\]." }
foreach part {u_fire u_csum u_tmpl u_xbar u_fifo u_tx} {
  for {set port 0} {$port < 8} {incr port} { lappend units "g_port\[$port\].$part." }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [plain_name $inst]
  foreach prefix $units {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      lassign [$inst getLocation] x y
      lappend xs($prefix) [microns $x]
      lappend ys($prefix) [microns $y]
      break
    }
  }
}
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  list [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count * 9 / 10}]]
}
set report [open $report_dir/units.rpt w]
puts $report [format "%-22s %6s %8s %8s %17s %17s" unit cells x y x_range y_range]
foreach prefix $units {
  if {![info exists xs($prefix)]} { puts $report [format "%-22s %6d" $prefix 0]; continue }
  set count [llength $xs($prefix)]
  set mean_x [expr {[tcl::mathop::+ {*}$xs($prefix)] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys($prefix)] / $count}]
  lassign [spread $xs($prefix)] x0 x1
  lassign [spread $ys($prefix)] y0 y1
  puts $report [format "%-22s %6d %8.1f %8.1f %8.1f-%-8.1f %8.1f-%-8.1f" $prefix $count $mean_x $mean_y $x0 $x1 $y0 $y1]
}
close $report
