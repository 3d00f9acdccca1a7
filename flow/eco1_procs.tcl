set eco_cell_count 0

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { fail "no cell $name" }
  return $master
}

# A new cell of the ECO with its inputs and a new output net. It is placed later, at the point given or else
# at the centre of the placed pins that it connects.
set eco_points [dict create]

proc eco_cell {master_name inputs {point {}}} {
  global eco_cell_count eco_cells eco_points
  set block [ord::get_db_block]
  incr eco_cell_count
  set inst [odb::dbInst_create $block [eco_master $master_name] eco1_cell_$eco_cell_count]
  set net [odb::dbNet_create $block eco1_net_$eco_cell_count]
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "$master_name has no pin $pin" }
    $iterm connect $source
    touch $source
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  touch $net
  lappend eco_cells $inst
  if {[llength $point]} { dict set eco_points $inst $point }
  return $net
}

# nets whose pins change, which the router connects again
set touched_nets [dict create]

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  fail "[$inst getName] drives nothing"
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

# Every net of a buffer and inverter tree, with its polarity against the root net (1 where inverted), and
# every other load pin with the polarity that it receives.
proc repeater_nets {root} {
  set nets [list $root 0]
  set pending [list $root 0]
  while {[llength $pending]} {
    set pending [lassign $pending net polarity]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_repeater $inst]} continue
      set next [expr {$polarity ^ [string match INV* [[$inst getMaster] getName]]}]
      set output [output_net $inst]
      lappend nets $output $next
      lappend pending $output $next
    }
  }
  return $nets
}

proc repeater_loads {root} {
  set loads {}
  foreach {net polarity} [repeater_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [is_repeater [$iterm getInst]]} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      lappend loads $iterm $polarity
    }
  }
  return $loads
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  return [$bterm getNet]
}

# the registers that a pin reaches through logic, up to a limit
proc fanout_registers {iterm limit} {
  set registers {}
  set seen [dict create]
  set pending [list [$iterm getInst]]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {[dict size $seen] > $limit} { return {} }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set next [$load getInst]
        if {[[$next getMaster] isSequential]} {
          lappend registers [regsub {\$.*} [plain_name $next] {}]
        } else {
          lappend pending $next
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# the net of the tree, with the given polarity, that has a pin nearest the point
proc nearest_repeater_net {root polarity point} {
  set best ""
  set best_distance inf
  foreach {net net_polarity} [repeater_nets $root] {
    if {$net_polarity != $polarity} continue
    set reach [distance $net $point]
    if {$reach < $best_distance} {
      set best $net
      set best_distance $reach
    }
  }
  if {$best eq ""} { fail "no net of polarity $polarity under [$root getName]" }
  return $best
}

proc register_output {name} {
  global registers_by_name
  if {![dict exists $registers_by_name $name]} { fail "no register $name" }
  output_net [dict get $registers_by_name $name]
}

# Fill cells by row, in order of x, outside the exclusive regions where no cell may go.
proc fill_rows {} {
  set block [ord::get_db_block]
  set fenced {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] { lappend fenced [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    set inside 0
    foreach fence $fenced {
      lassign $fence x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set inside 1 }
    }
    if {$inside} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y fills} $rows { dict set rows $y [lsort -integer -index 0 $fills] }
  return $rows
}

# Spots where the router found a pin of a new cell shut in by held wiring, from earlier rounds.
set avoided_boxes {}
if {[file exists $build_dir/eco1_avoid.txt]} {
  set channel [open $build_dir/eco1_avoid.txt]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 5} { lappend avoided_boxes [lrange $line 1 4] }
  }
  close $channel
}

proc avoided {row end start} {
  foreach box $::avoided_boxes {
    lassign $box x0 y0 x1 y1
    if {$start < $x1 && $end > $x0 && $row < $y1 && $row >= $y0} { return 1 }
  }
  return 0
}

# Places a new cell in the run of fill nearest the point that is wide enough, starting at the run's first
# site, and removes the fill under it. The rest of that run is filled again after routing.
proc place_on_fill {inst point} {
  global fill_by_row removed_fill
  lassign $point x y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  dict for {row fills} $fill_by_row {
    set row_cost [expr {abs($row - $y)}]
    if {$row_cost > 20000 || $row_cost >= $best_cost} continue
    set count [llength $fills]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $fills $i] start
      if {abs($start - $x) + $row_cost >= $best_cost} continue
      set end $start
      set j $i
      while {$j < $count && $end - $start < $width} {
        lassign [lindex $fills $j] fill_start fill_end
        if {$fill_start != $end} break
        set end $fill_end
        incr j
      }
      if {$end - $start < $width || [avoided $row [expr {$start + $width}] $start]} continue
      set best [list $row $i $j $start]
      set best_cost [expr {abs($start - $x) + $row_cost}]
    }
  }
  if {$best eq {}} { fail "no fill run for [$inst getName] near [microns $x] [microns $y]" }
  lassign $best row first last start
  set fills [dict get $fill_by_row $row]
  set orient [[lindex $fills $first 2] getOrient]
  foreach fill [lrange $fills $first [expr {$last - 1}]] {
    set fill_inst [lindex $fill 2]
    lappend removed_fill [$fill_inst getName]
    odb::dbInst_destroy $fill_inst
  }
  dict set fill_by_row $row [lreplace $fills $first [expr {$last - 1}]]
  $inst setOrient $orient
  $inst setLocation $start $row
  $inst setPlacementStatus PLACED
  return [expr {abs($start - $x) + abs($row - $y)}]
}

proc pin_centre {iterms} {
  set insts {}
  foreach iterm $iterms { lappend insts [$iterm getInst] }
  inst_centre $insts
}

proc inst_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# distance in microns from the point to the nearest pin of the net
proc distance {net point} {
  lassign $point x y
  set nearest inf
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
  }
  if {$nearest == inf} { return inf }
  return [microns $nearest]
}
