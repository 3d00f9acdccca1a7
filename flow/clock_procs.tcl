# Clock arrivals are taken midway between the early and the late arrival of the rising edge, as sign-off
# takes them for port budgets.
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# register and macro clock pins that a schedule group names
proc schedule_iterms {group} {
  global skew_schedule
  set found {}
  foreach pattern [dict get $skew_schedule $group pins] {
    set cut [string last / $pattern]
    set instance_pattern [string range $pattern 0 [expr {$cut - 1}]]
    set pin_name [string range $pattern [expr {$cut + 1}] end]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $instance_pattern [plain_name $inst]]} continue
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL"} { lappend found $iterm }
    }
  }
  if {![llength $found]} { fail "schedule group $group matches no pin" }
  return $found
}

proc scheduled_instances {} {
  global skew_schedule
  set names {}
  foreach group [dict keys $skew_schedule] {
    foreach iterm [schedule_iterms $group] { dict set names [[$iterm getInst] getName] $group }
  }
  return $names
}

# flop clock pins of a domain, leaving out macros, clock gates and every scheduled group. The set is kept,
# because offsets and pads change arrivals and not the sinks.
proc domain_pins {clock} {
  global domain_pin_cache
  if {[info exists domain_pin_cache($clock)]} { return $domain_pin_cache($clock) }
  set skip [scheduled_instances]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[dict exists $skip [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {$clock ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
    lappend pins $pin
  }
  set domain_pin_cache($clock) $pins
  return $pins
}

proc domain_mean {clock} {
  set total 0.0
  set pins [domain_pins $clock]
  foreach pin $pins { set total [expr {$total + [arrival $pin]}] }
  expr {$total / [llength $pins]}
}

proc iterms_mean {iterms} {
  set total 0.0
  foreach iterm $iterms { set total [expr {$total + [arrival [sta::db_to_sta_pin $iterm]]}] }
  expr {$total / [llength $iterms]}
}

proc iterms_worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms { set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max_rise])}] }
  return $worst
}

proc report_schedule {label {file ""}} {
  global skew_schedule
  set lines [list "clock arrivals $label"]
  foreach clock {clk_core clk_cfg clk_tx} {
    set times [lmap pin [domain_pins $clock] { arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set means($clock) $mean
    lappend lines [format "  %-8s %6d registers  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f" \
      $clock [llength $times] $mean $low $high [expr {$high - $low}]]
  }
  foreach group [dict keys $skew_schedule] {
    set clock [dict get $skew_schedule $group clock]
    set planned [dict get $skew_schedule $group slow]
    set times [lmap iterm [schedule_iterms $group] { arrival [sta::db_to_sta_pin $iterm] }]
    set offsets [lmap time $times { expr {$time - $means($clock)} }]
    lappend lines [format "  %-16s %4d pins  offset %6.1f to %6.1f  planned %6.1f" $group [llength $times] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $planned]
  }
  foreach line $lines { puts $line }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
  }
}

# The nets from a clock pin's own net up through the tree's buffers, short of the root pads and the mux.
proc tree_nets {net} {
  set nets {}
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *_pad_buffer_* [$inst getName]]} break
    lappend nets $net
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set clock_edit_count 0

# a buffer from driver_net to the given loads, which leave their own net
proc add_buffer {driver_net loads master_name prefix location} {
  global clock_edit_count
  set block [ord::get_db_block]
  incr clock_edit_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${prefix}_buffer_$clock_edit_count"]
  set net [odb::dbNet_create $block "${prefix}_net_$clock_edit_count"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lassign $location x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc keep {inst} {
  set_dont_touch [get_cells [$inst getName]]
}

proc drop_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Delay buffers after the root mux, each of the size that brings the domain mean nearest the target, for as
# long as one brings it nearer.
proc pad_root {clock target} {
  global clock_mux_outputs clock_offset_buffers
  set mux [find_instance [dict get $clock_mux_outputs $clock]]
  set root [[$mux findITerm Y] getNet]
  for {set count 0} {$count < 16} {incr count} {
    set before [domain_mean $clock]
    set best ""
    set best_error [expr {abs($before - $target)}]
    foreach cell $clock_offset_buffers {
      set pad [add_buffer $root [loads_of $root] $cell trial [$mux getLocation]]
      estimate_parasitics -placement
      set error [expr {abs([domain_mean $clock] - $target)}]
      if {$error < $best_error} { set best_error $error; set best $cell }
      drop_buffer $pad
    }
    if {$best eq ""} break
    add_buffer $root [loads_of $root] $best "${clock}_pad" [$mux getLocation]
    detailed_placement
    estimate_parasitics -placement
  }
  puts "pad_root $clock: mean [format %.1f [domain_mean $clock]] against [format %.1f $target], $count pads"
}

# Moves one clock pin to the tree net above it, directly, through a buffer of its own or either way (how:
# direct, buffered or either), whose arrival
# comes nearest the domain mean plus the offset. A move that shifts the mean itself costs twice its shift,
# and one that leaves the pin's slew over the tree's aim is taken only if nothing else is left. The bank
# clock pins load 25 fF each, which a BUFx2 drove at 160 ps.
proc hang_pin {iterm clock offset how} {
  global clock_offset_buffers clock_slew_aim hung_from
  set key [$iterm getId]
  if {[info exists hung_from($key)]} {
    set driver [[net_driver [$iterm getNet]] getInst]
    if {[string match clock_offset_buffer_* [$driver getName]]} {
      unset_dont_touch [get_cells [$driver getName]]
      drop_buffer $driver
    }
    $iterm disconnect
    $iterm connect $hung_from($key)
  }
  set original [$iterm getNet]
  set hung_from($key) $original
  set pin [sta::db_to_sta_pin $iterm]
  set name [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
  set location [outside_point $iterm]
  set start_mean [domain_mean $clock]
  set cells [dict get [list direct {{}} buffered $clock_offset_buffers either [concat {{}} $clock_offset_buffers]] $how]
  set best {}
  set best_cost 1e9
  foreach net [tree_nets $original] {
    foreach cell $cells {
      $iterm disconnect
      if {$cell eq ""} {
        $iterm connect $net
      } else {
        $iterm connect $original
        set buffer [add_buffer $net [list $iterm] $cell trial $location]
      }
      estimate_parasitics -placement
      set mean [domain_mean $clock]
      set cost [expr {abs([arrival $pin] - $mean - $offset) + 2.0 * abs($mean - $start_mean)}]
      if {[get_property $pin slew_max_rise] > $clock_slew_aim} { set cost [expr {$cost + 1000.0}] }
      if {$cost < $best_cost} { set best_cost $cost; set best [list $net $cell] }
      if {$cell ne ""} { drop_buffer $buffer }
    }
  }
  $iterm disconnect
  $iterm connect $original
  lassign $best net cell
  if {$cell eq ""} {
    $iterm disconnect
    $iterm connect $net
  } else {
    keep [add_buffer $net [list $iterm] $cell clock_offset $location]
    detailed_placement
  }
  estimate_parasitics -placement
  set mean [domain_mean $clock]
  puts "hang_pin $name: offset [format %.1f [expr {[arrival $pin] - $mean}]] against $offset from [$net getName]"
}

# Pins hung early lose time as later ones load the same nets, so those that ended more than 10 ps off are
# hung again, twice at most.
proc hang_pins {iterms clock offset how} {
  foreach iterm $iterms { hang_pin $iterm $clock $offset $how }
  for {set pass 0} {$pass < 2} {incr pass} {
    set mean [domain_mean $clock]
    foreach iterm $iterms {
      if {abs([arrival [sta::db_to_sta_pin $iterm]] - $mean - $offset) > 10.0} {
        hang_pin $iterm $clock $offset $how
      }
    }
  }
}

# a point just outside a macro's edge at the pin, or the pin's own cell
proc outside_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} { return [list [$box xMin] [$box yMin]] }
  set pin [$iterm getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [dbu 3.0]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    return [list [expr {[$box xMin] - $step}] $y]
  }
  return [list [expr {[$box xMax] + $step}] $y]
}

# One delay buffer, or two in a row, on each leaf net for the group's pins there, of the size that brings
# the worst of them nearest the domain mean plus the offset with the slew within the tree's aim. A single
# buffer that meets the slew aim adds only about 15 ps at SS.
proc delay_leaf_groups {iterms clock offset} {
  global clock_offset_buffers clock_slew_aim
  set by_net {}
  foreach iterm $iterms { dict lappend by_net [$iterm getNet] $iterm }
  set mean [domain_mean $clock]
  dict for {net pins} $by_net {
    set best {}
    set best_error 1e9
    foreach cell $clock_offset_buffers {
      foreach stages {1 2} {
        set buffers [delay_chain $net $pins $cell $stages trial]
        estimate_parasitics -placement
        set error 0.0
        foreach iterm $pins {
          set error [expr {max($error, abs([arrival [sta::db_to_sta_pin $iterm]] - $mean - $offset))}]
        }
        if {[iterms_worst_slew $pins] > $clock_slew_aim} { set error [expr {$error + 1000.0}] }
        if {$error < $best_error} { set best_error $error; set best [list $cell $stages] }
        foreach buffer [lreverse $buffers] { drop_buffer $buffer }
      }
    }
    foreach buffer [delay_chain $net $pins {*}$best clock_offset] { keep $buffer }
  }
  detailed_placement
  estimate_parasitics -placement
  set mean [domain_mean $clock]
  puts "delay_leaf_groups: [dict size $by_net] leaf nets, offset [format %.1f [expr {[iterms_mean $iterms] - $mean}]] against $offset"
}

proc delay_chain {net pins cell stages prefix} {
  set buffers {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [add_buffer $net $pins $cell $prefix [centre $pins]]
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  return $buffers
}

# In shift mode scan_clk reaches each tree through its mux's second input, and the clk_cfg tree would then
# miss the divider gate's delay. Each scan_clk branch is delayed until every tree's registers see scan_clk
# as late as the latest tree does, taking each tree's own delay behind its mux from the functional clocks.
# The mux inputs are read from their early arrival scaled back by the 5% early derate, because scan_clk also
# carries an input delay in the functional constraints and its late arrival is that data arrival.
proc mux_input_arrival {iterm} {
  expr {[get_property [sta::db_to_sta_pin $iterm] arrival_min_rise] / 0.95}
}

proc align_scan_branches {} {
  global clock_mux_outputs clock_offset_buffers
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  estimate_parasitics -placement
  set latest -1e9
  dict for {clock mux_name} $clock_mux_outputs {
    set mux [find_instance $mux_name]
    set behind($clock) [expr {[domain_mean $clock] - [mux_input_arrival [$mux findITerm A1]]}]
    set shift($clock) [expr {[mux_input_arrival [$mux findITerm B1]] + $behind($clock)}]
    set latest [expr {max($latest, $shift($clock))}]
  }
  dict for {clock mux_name} $clock_mux_outputs {
    set pin [[find_instance $mux_name] findITerm B1]
    set target [expr {$latest - $behind($clock)}]
    for {set count 0} {$count < 16} {incr count} {
      set before [expr {abs([mux_input_arrival $pin] - $target)}]
      set best ""
      set best_error $before
      foreach cell $clock_offset_buffers {
        set buffer [add_buffer [$pin getNet] [list $pin] $cell trial [[$pin getInst] getLocation]]
        estimate_parasitics -placement
        set error [expr {abs([mux_input_arrival $pin] - $target)}]
        if {$error < $best_error} { set best_error $error; set best $cell }
        drop_buffer $buffer
      }
      if {$best eq ""} break
      keep [add_buffer [$pin getNet] [list $pin] $best scan_delay [[$pin getInst] getLocation]]
      detailed_placement
      estimate_parasitics -placement
    }
    puts "align_scan_branches $clock: [format %.1f [mux_input_arrival $pin]] at the mux against [format %.1f $target], $count buffers"
  }
  delete_clock [get_clocks scan_probe]
}

# A clock gate's branch: the buffer of its own, if the tree builder gave it one, and the registers below.
# Empty where the branch holds anything else or is wider than a gate drives alone.
proc gate_branch {gate} {
  global gate_branch_limit
  set buffer ""
  set loads [loads_of [[$gate findITerm GCLK] getNet]]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set loads [loads_of [[$buffer findITerm Y] getNet]]
  }
  if {![llength $loads] || [llength $loads] > $gate_branch_limit} { return {} }
  foreach iterm $loads {
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { return {} }
  }
  list $buffer $loads
}

# registers' mean arrival, and the worst slew in the branch, at the registers or at a buffer's input
proc branch_figures {gate registers} {
  set pins [concat $registers [loads_of [[$gate findITerm GCLK] getNet]]]
  list [iterms_mean $registers] [iterms_worst_slew $pins]
}

# where a branch's buffer goes: at its registers, or beside its gate where the gate stands apart from them
proc branch_point {gate registers place} {
  if {$place eq "gate"} { return [$gate getLocation] }
  centre $registers
}

# the entry whose mean comes nearest the target, any within the slew aim first
proc pick_branch {entries target slew_aim} {
  set best ""
  foreach entry $entries {
    lassign $entry choice mean slew
    set error [expr {abs($mean - $target) + ($slew > $slew_aim ? 1000.0 + $slew : 0.0)}]
    if {$best eq "" || $error < $best_error} { set best $choice; set best_error $error }
  }
  return $best
}

# The tree builder gives each gate's net a buffer of its own, which legalizing put up to 30 um from the gate
# where rows are full, and hangs the gates by its own estimate of their branches, so gated registers landed
# from 45 ps before to 60 ps after the free ones. Each branch is built again on its own: the gate in one of
# its three threshold flavours and no buffer, or one offset buffer at the registers or beside the gate,
# whichever brings the registers nearest the free registers' mean within the slew aim. A branch's choice
# changes only its gate's output load, so all branches are tried together, one choice at a time. A buffer
# that legalizing moves away from where it was put is taken out again, and its branch keeps its best choice
# without one.
proc even_gated_branches {clock} {
  global clock_offset_buffers clock_slew_aim
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    if {$clock in [lmap item [get_property $clock_pin clocks] { get_name $item }]} { lappend gates $inst }
  }
  set branches {}
  set gated {}
  foreach inst $gates {
    set branch [gate_branch $inst]
    if {![llength $branch]} continue
    lassign $branch buffer registers
    if {$buffer ne ""} { drop_buffer $buffer }
    lappend branches [list $inst $registers [regsub {_(SL|L|R)$} [[$inst getMaster] getName] {}]]
    foreach iterm $registers { dict set gated [$iterm getId] 1 }
  }
  estimate_parasitics -placement
  set free {}
  foreach pin [domain_pins $clock] {
    if {![dict exists $gated [[sta::sta_to_db_pin $pin] getId]]} { lappend free [arrival $pin] }
  }
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]

  set db [ord::get_db]
  set choices {}
  foreach flavour {SL L R} { lappend choices [list $flavour none registers] }
  foreach cell $clock_offset_buffers {
    foreach place {registers gate} { lappend choices [list SL $cell $place] }
  }
  set index 0
  foreach branch $branches { set figures($index) {}; incr index }
  foreach choice $choices {
    lassign $choice flavour cell place
    set added {}
    foreach branch $branches {
      lassign $branch gate registers base
      $gate swapMaster [$db findMaster ${base}_$flavour]
      if {$cell ne "none"} {
        lappend added [add_buffer [[$gate findITerm GCLK] getNet] $registers $cell trial [branch_point $gate $registers $place]]
      }
    }
    estimate_parasitics -placement
    set index 0
    foreach branch $branches {
      lappend figures($index) [list $choice {*}[branch_figures {*}[lrange $branch 0 1]]]
      incr index
    }
    foreach buffer $added { drop_buffer $buffer }
  }

  # best choice of each branch, and its best without a buffer
  set index 0
  set placed {}
  foreach branch $branches {
    lassign $branch gate registers base
    set best($index) [pick_branch $figures($index) $target $clock_slew_aim]
    set bare($index) [pick_branch [lsearch -all -inline -index {0 1} $figures($index) none] $target $clock_slew_aim]
    lassign $best($index) flavour cell place
    $gate swapMaster [$db findMaster ${base}_$flavour]
    if {$cell ne "none"} {
      set location [branch_point $gate $registers $place]
      set buffer [add_buffer [[$gate findITerm GCLK] getNet] $registers $cell gate_branch $location]
      lappend placed [list $index $buffer $location]
    }
    incr index
  }
  detailed_placement

  set moved 0
  foreach entry $placed {
    lassign $entry index buffer location
    lassign $location x y
    lassign [$buffer getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) <= 10000} { keep $buffer; continue }
    drop_buffer $buffer
    lassign [lindex $branches $index] gate registers base
    set best($index) $bare($index)
    $gate swapMaster [$db findMaster ${base}_[lindex $bare($index) 0]]
    incr moved
  }
  estimate_parasitics -placement
  set counts {}
  for {set index 0} {$index < [llength $branches]} {incr index} { dict incr counts [join $best($index) +] }
  puts "even_gated_branches $clock: [llength $branches] branches aimed at [format %.1f $target] ps,\
    $moved buffers moved away and taken out; [lsort -stride 2 -index 1 -integer -decreasing $counts]"
}
