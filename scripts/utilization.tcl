# usage: [STAGE=floorplan] [CHECK_CASE=dir] layout-tool scripts/utilization.tcl
# Cells and macros over the core at the floorplan, taps left out, against the planned 54%.
source flow/settings.tcl
source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "floorplan"}]
set tolerance 0.01

if {![file exists $build_dir/$stage.odb]} { fail "utilization: no $build_dir/$stage.odb" }
read_db $build_dir/$stage.odb
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE)/layout.tcl }

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} { fail "utilization: the core has no area" }
set cell_area 0.0
set macro_area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr count
  }
}
if {!$count} { fail "utilization: no standard cells in $stage" }
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %s: %d cells %.1f um2, macros %.1f um2, core %.1f um2, %.1f%% against %.0f%% +- %.0f" \
  $stage $count $cell_area $macro_area $core_area [expr {100 * $utilization}] [expr {100 * $target_utilization}] \
  [expr {100 * $tolerance}]]
# the spare-cell fabric, where the layout has one, from its stage's report
set spare_report $report_dir/spares.rpt
if {$stage eq "floorplan" && [file exists $build_dir/spares.odb]} {
  if {![file exists $spare_report]} { fail "utilization: no $spare_report" }
  set spare_area ""
  foreach line [split [exec cat $spare_report] \n] {
    if {[regexp {^area_um2 ([0-9.]+)$} $line -> spare_area]} break
  }
  if {$spare_area eq ""} { fail "utilization: no spare area in $spare_report" }
  puts [format "utilization with the spare cells: %.1f um2 more, %.1f%%" $spare_area \
    [expr {100 * ($cell_area + $macro_area + $spare_area) / $core_area}]]
}
if {abs($utilization - $target_utilization) > $tolerance} {
  fail [format "utilization: %.1f%% at the %s, planned %.0f%%" [expr {100 * $utilization}] $stage [expr {100 * $target_utilization}]]
}
puts "PASS: utilization"
