source flow/settings.tcl
source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage.odb
read_libraries
source flow/geometry.tcl
source flow/scan_procs.tcl
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE)/layout.tcl }

# Every object query in the constraints must find something, so a query that matches nothing stops the check.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
read_sdc constraints/$mode.sdc
if {[info exists ::env(CHECK_CASE)]} { read_sdc $::env(CHECK_CASE)/extra.sdc }
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::checked_$query ::$query
}

set failures {}
foreach query $unmatched { lappend failures "constraint matches nothing: $query" }

# a broken case under tests/cases writes reports of its own, so that they never stand for the layout's
set report_name [expr {[info exists ::env(CHECK_CASE)] ? "${mode}_[file tail $::env(CHECK_CASE)]" : $mode}]

# Unconstrained endpoints and clock pins without a clock. An endpoint that only a set_max_delay bounds, such as a
# bit synchronizer behind a raw reset, is listed by check_setup but has a timed path, so it counts as constrained.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report_dir/check_setup_$report_name.rpt
set report [open $report_dir/check_setup_$report_name.rpt]
set lines [split [read $report] \n]
close $report
set heading ""
foreach line $lines {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    if {![string match "*unconstrained endpoint*" $heading]} { lappend failures "$mode: $heading" }
    continue
  }
  set pin [string trim $line]
  if {$pin eq ""} continue
  if {[string match "*unconstrained endpoint*" $heading]} {
    set timed [with_output_to_variable text { report_checks -to [get_pins $pin] -format end }]
    if {![regexp {\(MET\)|\(VIOLATED\)} $text]} { lappend failures "$mode: unconstrained endpoint $pin" }
  } else {
    lappend failures "$mode: $heading: $pin"
  }
}
# macros: placed, fixed, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend failures "macro $name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [plain_name $other]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 10} { lappend failures "[llength $macros] macros, not 10" }

# every supply pin on its net, and both nets whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
# Cells sit on the rails only once placement is legal; before that the grid alone is checked.
set grid_options [expr {$stage eq "place_detail" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} { lappend failures "grid $net: $message" }
}

set report [open $report_dir/check_flow_$report_name.rpt w]
foreach failure $failures { puts $report $failure }
close $report
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  puts "check_flow $stage $mode: [llength $failures] failures"
  exit 1
}
puts "check_flow $stage $mode: pass"
