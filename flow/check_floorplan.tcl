source flow/settings.tcl
source flow/common.tcl
source flow/scan_procs.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
source flow/geometry.tcl
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE)/layout.tcl }

set block [ord::get_db_block]
set failures {}
proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} { lappend ::failures $message }
}
proc near {a b} { expr {abs($a - $b) < 0.002} }

# outline and utilization at the floorplan
set core [$block getCoreArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
check [near $width [expr {2 * $height}]] "core is $width x $height um, not 2:1"
set recorded [odb::dbDoubleProperty_find $block floorplan_utilization]
check {$recorded ne "NULL"} "no utilization recorded at the floorplan"
# A miss whose key stands in signoff/pending is open rather than failed, and a listed key whose item passes is
# stale, as sign-off treats its own pending rows.
set pending_keys {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] \n] {
    if {[regexp {^([A-Za-z_]+)\s} $line -> key]} { lappend pending_keys $key }
  }
  close $pending_file
}
proc judge {key met message} {
  set pending [expr {$key in $::pending_keys}]
  if {$met && $pending} {
    lappend ::failures "$key meets its target, so its row in signoff/pending must go"
  } elseif {!$met && $pending} {
    puts "OPEN: $message, as signoff/pending says"
  } elseif {!$met} {
    lappend ::failures $message
  }
}
if {$recorded ne "NULL"} {
  set utilization [$recorded getValue]
  judge utilization [expr {abs($utilization - $target_utilization) <= 0.01}] \
    "utilization at the floorplan is [format %.3f $utilization], not $target_utilization"
}

# routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
check {$max_routing_layer eq "M7"} "signal routing is set up to $max_routing_layer"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      check {$level <= $top_level} "pin [$bterm getName] on [[$box getTechLayer] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::getWireShapes $wire] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend failures "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# template banks: pairs facing across their channels, raised over the egress strip
for {set port 0} {$port < 8} {incr port} {
  set bank [find_instance [bank_instance $port]]
  set box [$bank getBBox]
  check {[$bank getOrient] eq $bank_orient($port)} "bank $port is [$bank getOrient], not $bank_orient($port)"
  check [near [microns [$box xMin]] $bank_x($port)] "bank $port stands at x [microns [$box xMin]], not $bank_x($port)"
  check [near [microns [$box yMin]] $band_y0] "bank $port stands at y [microns [$box yMin]], not $band_y0"
}
check {$band_y0 - $core_y0 >= 15.0} "the band is only [expr {$band_y0 - $core_y0}] um above the south edge"
check [near $bank_x(0) $core_x0] "port 0 is off the west edge"
check [near [expr {$bank_x(7) + $bank_width}] $core_x1] "port 7 is off the east edge"
for {set bank 0} {$bank < 2} {incr bank} {
  set session [find_instance [session_instance $bank]]
  set box [$session getBBox]
  set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set wanted [expr {$core_x0 + $core_width * (0.25 + 0.5 * $bank)}]
  check {abs($centre - $wanted) < 0.1} "session bank $bank is centred at $centre, not $wanted"
  check {[microns [$box yMin]] >= $band_y1} "session bank $bank is not above the band"
}

# keep-outs: no standard cell within the halo of a macro
set halo [dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend failures "[plain_name $inst] lies within the keep-out of [plain_name $macro]"
    }
  }
}

# pins on their edges
proc edge_of {bterm} {
  global block
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge [edge_of $bterm]
  set x [microns [[$bterm getBBox] xCenter]]
  if {[regexp {^(trig_|vd_|st_)} $name]} {
    check {$edge eq "top"} "$name is on the $edge edge, not the north"
  } elseif {[regexp {^eg_\w+\[(\d+)\]$} $name -> bit]} {
    set port [expr {[string match eg_tdata* $name] ? $bit / 64 : $bit}]
    check {$edge eq "bottom"} "$name is on the $edge edge, not the south"
    check {$x >= $column_x0($port) - 0.01 && $x <= $column_x1($port) + 0.01} "$name is not under port $port"
  } else {
    check {$edge eq "left"} "$name is on the $edge edge, not the west"
  }
}
set middle [expr {$core_x0 + $core_width / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set x [microns [[$bterm getBBox] xCenter]]
  if {[regexp {^(vd_|st_)} $name]} { lappend status_x $x }
  if {[regexp {^trig_} $name]} { lappend trigger_x $x }
}
set status_west [tcl::mathfunc::min {*}$status_x]
set status_east [tcl::mathfunc::max {*}$status_x]
check {$status_west < $middle && $status_east > $middle} "status and verdict pins are not at the middle of the north edge"
set west_triggers [llength [lmap x $trigger_x { if {$x < $status_west} { set x } else continue }]]
set east_triggers [llength [lmap x $trigger_x { if {$x > $status_east} { set x } else continue }]]
check {$west_triggers > 0 && $east_triggers > 0 && $west_triggers + $east_triggers == [llength $trigger_x]} \
  "trigger pins are not on both sides of the status pins ($west_triggers west, $east_triggers east)"

# scan chains, traced from each scan input to its scan output through any buffers that repair added
proc chain_loads {net} {
  set nets [list $net]
  set found {}
  for {set index 0} {$index < [llength $nets] && $index < 1000} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set on_chain {}
set lengths {}
set chains_of {}
set chains 0
for {set chain 0} {[$block findBTerm "$scan_in_port\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  while {$length < 100000} {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] > 1} { lappend failures "chain $chain forks after [llength $flops] scan inputs"; break }
    if {[llength $flops] == 0} {
      set end [lsearch -inline [lmap port $ports { lindex $port 1 }] "$scan_out_port\\\[$chain\\\]"]
      break
    }
    set next [lindex $flops 0 1]
    incr length
    set clock [clock_of $next]
    if {$clock ni $clocks} { lappend clocks $clock }
    dict incr on_chain [plain_name $next]
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  check {$end ne ""} "chain $chain does not reach $scan_out_port\[$chain\]"
  check {[llength $clocks] == 1} "chain $chain mixes clocks: $clocks"
  if {$last ne ""} {
    check {![first_stage $last [clock_of $last]]} "chain $chain ends on a synchronizer first stage"
  }
  lappend lengths $length
  if {[llength $clocks] == 1} { dict lappend chains_of [lindex $clocks 0] $length }
  incr chains
}
check {$chains == $scan_chain_count} "$chains scan chains, not $scan_chain_count"

set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {![is_register $master]} continue
  set clock [clock_of $inst]
  if {[is_scan_register $master]} {
    check {[dict exists $on_chain $name]} "scan flop $name is on no chain"
    check {![dict exists $on_chain $name] || [dict get $on_chain $name] == 1} "scan flop $name is on several chains"
    check {![first_stage $inst $clock]} "synchronizer first stage $name is a scan flop"
    dict incr counts $clock
  }
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { check {![is_scan_register $master]} "$name should stay off the chains" }
  }
}

# The shift mode's false hold paths end at synchronizer first stages (constraints/shift.sdc). They are safe
# because a first stage, left off the chains, feeds only D pins of scan flops, which take their scan input
# while shifting. Each first stage's loads are traced through buffers and inverters.
proc stage_loads {net} {
  set nets [list $net]
  set found {}
  for {set index 0} {$index < [llength $nets] && $index < 1000} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
    if {[llength [[lindex $nets $index] getBTerms]]} { lappend found [list port ""] }
  }
  return $found
}
set first_stages 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_register $master] || [is_scan_register $master]} continue
  set name [plain_name $inst]
  set excluded 0
  foreach pattern $scan_exclude { if {[string match $pattern $name]} { set excluded 1 } }
  if {$excluded} continue
  if {![first_stage $inst [clock_of $inst]]} continue
  incr first_stages
  set output [$inst findITerm QN]
  if {$output eq "NULL"} { set output [$inst findITerm Q] }
  foreach load [stage_loads [$output getNet]] {
    lassign $load load_inst pin
    check {$load_inst ne "port" && [is_scan_register [[$load_inst getMaster] getName]] && $pin eq "D"} \
      "synchronizer first stage $name drives [expr {$load_inst eq "port" ? "a port" : "[plain_name $load_inst]/$pin"}]"
  }
}
check {$first_stages > 0} "no synchronizer first stage found"

# balance: clk_cfg and clk_tx fill one chain each, and the clk_core chains keep within the limit of each other
# (a pending row keeps a miss open), and in any case as close as their flop count allows
check {0 ni $lengths} "empty scan chain"
foreach clock {clk_cfg clk_tx clk_core} wanted [list 1 1 [expr {$scan_chain_count - 2}]] {
  set own [expr {[dict exists $chains_of $clock] ? [llength [dict get $chains_of $clock]] : 0}]
  check {$own == $wanted} "$clock has $own chains of its own, not $wanted"
}
proc grouped {number} { regsub -all {\d(?=(\d{3})+(\.|$))} $number {&,} }
if {[dict exists $chains_of clk_core]} {
  set core_lengths [dict get $chains_of clk_core]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set spread [expr {1.0 - double($shortest) / $longest}]
  set best [best_spread [list [dict get $counts clk_core]] [llength $core_lengths]]
  set percent [format %.1f [expr {100 * $spread}]]
  judge scan_balance [expr {$spread <= $scan_balance_limit}] \
    "clk_core chains spread $percent%, against [format %.0f [expr {100 * $scan_balance_limit}]]%"
  check {$spread <= max($scan_balance_limit, $best)} \
    "clk_core chains spread $percent% where [format %.1f [expr {100 * $best}]]% can be had"
  set balance "[llength $core_lengths] clk_core chains of [grouped $shortest] to [grouped $longest] flops, spread $percent%"
} else {
  set balance "no clk_core chain"
}

# shift time, set by the longest chain
if {[llength $lengths]} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {double($total) / $scan_chain_count}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set above [format %.1f [expr {100 * ($longest / $share - 1)}]]
  set shift "longest chain [grouped $longest] flops, $above% above an even share of [grouped [format %.1f $share]]"
} else {
  set shift "no scan chain"
}

# clock gates' test enables and the scan enable's tree
proc buffer_tree {port} {
  set tree [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set most 0
  for {set index 0} {$index < [llength $tree]} {incr index} {
    set loads 0
    foreach iterm [[lindex $tree $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { lappend tree [[$inst findITerm Y] getNet] }
    }
    set most [expr {max($most, $loads)}]
  }
  list $tree $most
}
lassign [buffer_tree $scan_enable_port] tree most
lassign [buffer_tree scan_mode] mode_tree mode_most
judge scan_enable_fanout [expr {$most <= $scan_enable_fanout}] "a net of the scan enable's tree drives $most loads"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {![string match ICG* $master] && ![is_scan_register $master]} continue
  set net [[$inst findITerm SE] getNet]
  if {[string match ICG* $master] && [string match u_clk_rst.* $name]} {
    # the divider's own gate opens with scan_mode, as the RTL has it
    check {$net in $mode_tree} "$name/SE is not on scan_mode"
  } else {
    check {$net in $tree} "$name/SE is not on the scan enable"
  }
}

# a broken case under tests/cases writes a report of its own, so that it never stands for the layout's
set report_name [expr {[info exists ::env(CHECK_CASE)] ? "check_floorplan_[file tail $::env(CHECK_CASE)]" : "check_floorplan"}]
set report [open $report_dir/$report_name.rpt w]
puts $report "chains $chains lengths [join $lengths { }]"
puts $report $balance
puts $report $shift
puts $report "scan flops by clock $counts"
puts $report "scan enable tree: [llength $tree] nets, at most $most loads"
foreach failure $failures { puts $report "FAIL: $failure" }
close $report
puts "scan: $balance"
puts "scan: $shift"
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  puts "check_floorplan $stage: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $stage: pass ($chains chains, $first_stages synchronizer first stages feeding scan flops alone)"
