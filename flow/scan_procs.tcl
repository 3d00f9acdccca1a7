# The clock that reaches a register, traced back through buffers and clock gates to its root mux.
proc clock_of {inst} {
  global clock_root_of
  set pin [clock_pin $inst]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set name [plain_name $cell]
    if {[info exists clock_root_of($name)]} { return $clock_root_of($name) }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set pin [$cell findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the register or asynchronous port that drives a net, looking through buffers and inverters
proc driving_register {net} {
  global asynchronous_ports
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $asynchronous_ports} { return port }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[is_register $master]} { return $cell }
    if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc is_register {master} {
  regexp {^(DFF|SDF)} $master
}

proc is_scan_register {master} {
  string match SDF* $master
}

proc timing_group {clock} {
  global synchronous_clocks
  set index 0
  foreach group $synchronous_clocks {
    if {$clock in $group} { return $index }
    incr index
  }
  return -1
}

# A register whose data comes straight from a register of an asynchronous clock is a synchronizer's first stage.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set source [driving_register $net]
  if {$source eq ""} { return 0 }
  if {$source eq "port"} { return 1 }
  set source_clock [clock_of $source]
  expr {$source_clock ne "" && [timing_group $source_clock] != [timing_group $clock]}
}


# Of all ways to share the chains among the clocks, at least one each, the one whose longest and shortest
# chains lie closest.
proc share_chains {counts chains} {
  if {[llength $counts] == 1} { return [list $chains] }
  set best {}
  set best_spread 2.0
  set rest [lrange $counts 1 end]
  for {set own 1} {$own <= $chains - [llength $rest]} {incr own} {
    foreach shares [share_all $rest [expr {$chains - $own}]] {
      set shares [linsert $shares 0 $own]
      set lengths [lmap count $counts share $shares { expr {double($count) / $share} }]
      set spread [expr {1.0 - [tcl::mathfunc::min {*}$lengths] / [tcl::mathfunc::max {*}$lengths]}]
      if {$spread < $best_spread} { set best_spread $spread; set best $shares }
    }
  }
  return $best
}

proc share_all {counts chains} {
  if {[llength $counts] == 1} { return [list [list $chains]] }
  set all {}
  for {set own 1} {$own <= $chains - [llength $counts] + 1} {incr own} {
    foreach shares [share_all [lrange $counts 1 end] [expr {$chains - $own}]] {
      lappend all [linsert $shares 0 $own]
    }
  }
  return $all
}


proc best_spread {counts chains} {
  set shares [share_chains $counts $chains]
  set lengths {}
  foreach count $counts share $shares {
    lappend lengths [expr {$count / $share}] [expr {($count + $share - 1) / $share}]
  }
  expr {1.0 - double([tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}
}

foreach {name clock} $clock_roots { set clock_root_of($name) $clock }
