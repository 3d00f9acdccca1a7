# usage: STAGE=fill CORNER=slow|fast MODE=func|shift [CHECK_CASE=dir] layout-tool scripts/clock_tree.tcl
# Insertion, skew and scheduled offsets of every clock tree on the routed layout, one corner a session.
source flow/settings.tcl
source flow/common.tcl
source flow/scan_procs.tcl
source flow/backend_settings.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/ofe_top.spef"}]
set schedule_file [expr {[info exists ::env(SCHEDULE)] ? $::env(SCHEDULE) : "signoff/skew_schedule.tcl"}]

foreach file [list $build_dir/$stage.odb $spef $schedule_file constraints/$mode.sdc] {
  if {![file exists $file]} { fail "clock_tree: no $file" }
}
read_db $build_dir/$stage.odb
set libraries [dict get [list slow $slow_libs fast $fast_libs] $corner]
foreach file [concat $libraries $macro_libs] { read_liberty $file }
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
read_spef $spef
set_propagated_clock [all_clocks]
source $schedule_file

proc arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "clock_tree: no clock arrives at [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }
  expr {($late + $early) / 2.0}
}

# scheduled pins by group
set scheduled {}
foreach group [dict keys $skew_schedule] {
  set count 0
  foreach pattern [dict get $skew_schedule $group pins] {
    set cut [string last / $pattern]
    set instance_pattern [string range $pattern 0 [expr {$cut - 1}]]
    set pin_name [string range $pattern [expr {$cut + 1}] end]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $instance_pattern [plain_name $inst]]} continue
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} continue
      dict set scheduled [$inst getName] $group
      dict lappend members $group $iterm
      incr count
    }
  }
  if {!$count} { fail "clock_tree: group $group matches no pin" }
}

if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE)/layout.tcl }

# register arrivals by tree, the root mux that feeds each
set trees {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_register [[$inst getMaster] getName]]} continue
  if {[dict exists $scheduled [$inst getName]]} continue
  set tree [clock_of $inst]
  if {$tree eq ""} { fail "clock_tree: [plain_name $inst] is on no clock tree" }
  dict lappend trees $tree [arrival [clock_pin $inst]]
}

set failures {}
set lines [list "clock_tree $mode $corner ($stage)"]
set table {}
foreach tree [lsort [dict keys $trees]] {
  set times [dict get $trees $tree]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set means($tree) $mean
  lappend lines [format "  %-8s %6d registers  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f" $tree [llength $times] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $skew]
  lappend table [join [list tree $tree - $tree [llength $times] [format %.1f $mean] [format %.1f $skew] - - -] \t]
  if {$skew > $skew_limit} { lappend failures "$tree skew [format %.1f $skew] ps over $skew_limit" }
  # insertion is bounded in the functional mode at the slow corner, where the neighbours' budgets are set
  if {$mode eq "func" && $corner eq "slow"} {
    lassign $insertion_range low high
    if {$tree eq "clk_cfg"} { set high $cfg_insertion_limit }
    if {$mean < $low || $mean > $high} {
      lappend failures "$tree mean insertion [format %.1f $mean] ps outside $low to $high"
    }
  }
}

foreach group [dict keys $skew_schedule] {
  set clock [dict get $skew_schedule $group clock]
  set planned [dict get $skew_schedule $group $corner]
  if {![info exists means($clock)]} { fail "clock_tree: group $group refers to $clock, which has no registers" }
  set offsets {}
  foreach iterm [dict get $members $group] {
    set offset [expr {[arrival $iterm] - $means($clock)}]
    lappend offsets $offset
    lappend table [join [list pin [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] $group $clock - - - \
      $planned [format %.1f [arrival $iterm]] [format %.1f $offset]] \t]
    if {abs($offset - $planned) > $schedule_tolerance} {
      lappend failures "$group [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] offset [format %.1f $offset] ps, planned $planned"
    }
  }
  lappend lines [format "  %-16s %4d pins  offset %6.1f to %6.1f  planned %6.1f" $group [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $planned]
}

# a broken case under tests/cases writes a report of its own, so that it never stands for the layout's
set report_name clock_tree_${mode}_$corner
if {[info exists ::env(CHECK_CASE)]} { append report_name _[file tail $::env(CHECK_CASE)] }
file mkdir $report_dir
set report [open $report_dir/$report_name.rpt w]
puts $report [join [concat $lines [lmap failure $failures { string cat "FAIL: " $failure }]] \n]
close $report
# Measured arrivals for the hand-off schedule table. A broken case under tests/cases writes none.
if {![info exists ::env(CHECK_CASE)]} {
  set channel [open $report_dir/clock_tree_${mode}_$corner.tsv w]
  puts $channel [join {kind name group clock registers mean skew planned arrival offset} \t]
  puts $channel [join $table \n]
  close $channel
}
foreach line $lines { puts $line }
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAIL: $failure" }
  puts "clock_tree $mode $corner: [llength $failures] failures"
  exit 1
}
puts "PASS: clock_tree $mode $corner"
