# usage: [STAGE=fill] layout-tool scripts/verdict_window.tcl
# The verdict window on the routed layout, as the layout tool times it with both corners and the layout's
# parasitics: the worst setup slack from a vd_* port, and the hold buffers on vd_* paths within 30 ps of it,
# padding buffers of verdict arcs (hold_arc*) counted apart. A report for the run records, not a check.
source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source flow/verdict_procs.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "fill"}]
foreach file [list $build_dir/$stage.odb $build_dir/ofe_top.spef] {
  if {![file exists $file]} { fail "verdict_window: no $file" }
}
read_db $build_dir/$stage.odb
read_corners
read_spef $build_dir/ofe_top.spef
set window 30.0
set worst [worst_verdict_slack]
set buffers [hold_buffers_among [verdict_cells $window]]
set pads [lsearch -all -inline -regexp $buffers {^hold_arc\d+$}]
set report [open $report_dir/verdict_window.rpt w]
puts $report "stage $stage"
puts $report "worst_vd_setup_ps [format %.2f $worst]"
puts $report "window_ps $window"
puts $report "hold_buffers_in_window [llength $buffers]"
puts $report "padding_buffers_in_window [llength $pads]"
foreach corner {slow fast} {
  puts $report "$corner setup_wns_ps [format %.2f [worst_slack -max -corner $corner]] hold_wns_ps [format %.2f [worst_slack -min -corner $corner]]"
}
close $report
puts [exec cat $report_dir/verdict_window.rpt]
