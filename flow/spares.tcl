source flow/settings.tcl
source flow/common.tcl
source flow/scan_procs.tcl
source flow/spare_settings.tcl
source flow/spare_procs.tcl
read_db $build_dir/scan_insert.odb
source flow/geometry.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set regions [spare_regions]

# Registers of a placement guide lie in its boxes, and the upper region's other registers anywhere in it.
set guides {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set clocks {}
  foreach inst [$group getInsts] {
    if {![is_register [[$inst getMaster] getName]]} continue
    set clock [clock_of $inst]
    if {$clock ne "" && $clock ni $clocks} { lappend clocks $clock }
  }
  foreach box [$region getBoundaries] {
    lappend guides [list [$group getName] [list [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]] [lsort $clocks]]
  }
}
set free_clocks {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![is_register [[$inst getMaster] getName]]} continue
  set clock [clock_of $inst]
  if {$clock ne "" && $clock ni $free_clocks} { lappend free_clocks $clock }
}
puts "spares: unguided registers on [lsort $free_clocks]"

# the clocks that a group at this point serves: those of the guides within its reach, and in the upper region
# those of the unguided registers
proc group_clocks {kind x y} {
  global guides free_clocks spare_reach
  set reach [dict get $spare_reach $kind]
  set clocks [expr {$kind eq "upper" ? $free_clocks : {}}]
  foreach guide $guides {
    lassign $guide name box guide_clocks
    if {[box_distance $x $y $box] > $reach} continue
    foreach clock $guide_clocks { if {$clock ni $clocks} { lappend clocks $clock } }
  }
  lsort $clocks
}

# The radius that the grid must keep in each region: the tightest rule that a cell there can have.
proc grid_radius {kind} {
  global spare_reach spare_critical_reach spare_grid_slack
  set reach [dict get $spare_reach $kind]
  if {$kind eq "upper"} { set reach [expr {min($reach, $spare_critical_reach)}] }
  expr {$reach - $spare_grid_slack}
}

proc clamp {value low high} { expr {max($low, min($high, $value))} }

# Points whose Manhattan discs of this radius cover the box, fewest of two layouts: rows of rectangles that fit
# in a disc (best for a strip), or the staggered lattice of discs, rows one radius apart and points two radii
# apart, shifted by a radius from row to row, tried at several phases. Lattice points are pulled into the box,
# which keeps every point of the box as close to them as before.
proc grid_points {box radius} {
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set rows 1} {$rows <= 64} {incr rows} {
    set half_height [expr {$height / (2.0 * $rows)}]
    if {$half_height >= $radius} continue
    set columns [expr {int(ceil($width / (2.0 * ($radius - $half_height)) - 1e-9))}]
    if {$best ne {} && $rows * $columns >= [llength $best]} continue
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$x0 + $width * ($column + 0.5) / $columns}] [expr {$y0 + $height * ($row + 0.5) / $rows}]]
      }
    }
    set best $points
  }
  foreach phase_y {0.0 0.25 0.5 0.75} {
    foreach phase_x {0.0 0.25 0.5 0.75 1.0 1.25 1.5 1.75} {
      set points [dict create]
      set row 0
      for {set y [expr {$y0 - $radius + $phase_y * $radius}]} {$y <= $y1 + $radius} {set y [expr {$y + $radius}]} {
        set shift [expr {($row % 2) * $radius}]
        for {set x [expr {$x0 - 2 * $radius + $phase_x * $radius + $shift}]} {$x <= $x1 + 2 * $radius} \
            {set x [expr {$x + 2 * $radius}]} {
          if {[box_distance $x $y $box] >= $radius} continue
          set px [format %.3f [clamp $x $x0 $x1]]
          set py [format %.3f [clamp $y $y0 $y1]]
          dict set points "$px $py" 1
        }
        incr row
      }
      if {$best eq {} || [dict size $points] < [llength $best]} { set best [dict keys $points] }
    }
  }
  return $best
}

set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]
# M5 straps, where via stacks join the rails to the grid
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {[$wire getDX] >= [$wire getDY]} continue
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
if {![llength $straps]} { fail "spares: no M5 straps found" }
set clearance [dbu $spare_via_clearance]

# Each row: origin, end, orientation and the intervals taken in it (taps, strap columns, spares placed so far).
set row_list {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set end [expr {$x + [$row getSiteCount] * $site_dbu}]
  set taken {}
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy1 <= $y || $sy0 >= $y + $row_dbu || $sx1 < $x || $sx0 > $end} continue
    lappend taken [list [expr {$sx0 - $clearance}] [expr {$sx1 + $clearance}]]
  }
  lappend row_list [list $x $y $end [$row getOrient]]
  set row_taken([llength $row_list]) $taken
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set index 0
  foreach row $row_list {
    incr index
    lassign $row x y end
    if {[$box yMin] >= $y + $row_dbu || [$box yMax] <= $y || [$box xMax] <= $x || [$box xMin] >= $end} continue
    lappend row_taken($index) [list [$box xMin] [$box xMax]]
  }
}

# free stretches of a row within [low, high], snapped to its sites
proc free_stretches {index low high} {
  global row_list row_taken site_dbu
  lassign [lindex $row_list [expr {$index - 1}]] x y end
  set low [expr {max($low, $x)}]
  set high [expr {min($high, $end)}]
  set stretches {}
  set cursor $low
  foreach interval [lsort -integer -index 0 $row_taken($index)] {
    lassign $interval t0 t1
    if {$t1 <= $cursor} continue
    if {$t0 >= $high} break
    if {$t0 > $cursor} { lappend stretches [list $cursor $t0] }
    set cursor [expr {max($cursor, $t1)}]
  }
  if {$cursor < $high} { lappend stretches [list $cursor $high] }
  set snapped {}
  foreach stretch $stretches {
    lassign $stretch s0 s1
    set s0 [expr {$x + (($s0 - $x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set s1 [expr {$x + (($s1 - $x) / $site_dbu) * $site_dbu}]
    if {$s1 > $s0} { lappend snapped [list $s0 $s1] }
  }
  return $snapped
}

set group_count 0
set group_boxes {}
set group_regions {}
array set kind_count {}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { fail "spares: no master $name" }
  return $master
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# the net on a clock's root, which reaches its registers ahead of every clock gate
proc root_net {clock} {
  global clock_roots
  foreach {inst_name root_clock} $clock_roots {
    if {$root_clock ne $clock} continue
    set inst [find_instance $inst_name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
  }
  fail "spares: no root net for $clock"
}

# Lay out one group round a point: widest cells first, each into the nearest free stretch of the rows round it.
proc pack_group {kind x y region_box} {
  global spare_cells spare_flop spare_flops_per_clock spare_prefix row_list row_taken row_dbu group_count \
    group_boxes group_regions kind_count block scan_enable_net
  set clocks [group_clocks $kind $x $y]
  if {![llength $clocks]} { fail "spares: a group at ($x, $y) in the $kind region serves no clock" }
  set id [format %03d $group_count]
  set cells {}
  foreach {cell master count tie} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list [expr {$count == 1 ? $cell : "$cell$index"}] $master $tie]
    }
  }
  foreach clock $clocks {
    for {set index 0} {$index < $spare_flops_per_clock} {incr index} {
      lappend cells [list ff_${clock}_$index $spare_flop lo $clock]
    }
  }
  set cells [lsort -decreasing -command {apply {{a b} {
    expr {[[master_of [lindex $a 1]] getWidth] - [[master_of [lindex $b 1]] getWidth]}}}} $cells]

  # free stretches of the rows within a window round the point, nearest first
  set cx [dbu $x]
  set cy [dbu $y]
  set span [dbu 8.0]
  set stretches {}
  set index 0
  foreach row $row_list {
    incr index
    lassign $row rx ry end
    set row_centre [expr {$ry + $row_dbu / 2}]
    if {abs($row_centre - $cy) > 5 * $row_dbu} continue
    if {$row_centre < [dbu [lindex $region_box 1]] || $row_centre > [dbu [lindex $region_box 3]]} continue
    foreach stretch [free_stretches $index [expr {$cx - $span}] [expr {$cx + $span}]] {
      lassign $stretch s0 s1
      set near [expr {($s0 <= $cx && $cx <= $s1) ? 0 : min(abs($s0 - $cx), abs($s1 - $cx))}]
      lappend stretches [list [expr {$near + abs($row_centre - $cy)}] $index $s0 $s1]
    }
  }
  set stretches [lsort -integer -index 0 $stretches]

  set placed {}
  foreach cell $cells {
    lassign $cell suffix master_name tie clock
    set master [master_of $master_name]
    set width [$master getWidth]
    set done 0
    for {set slot 0} {$slot < [llength $stretches]} {incr slot} {
      lassign [lindex $stretches $slot] near index s0 s1
      if {$s1 - $s0 < $width} continue
      # from the end of the stretch nearer the point
      lassign [lindex $row_list [expr {$index - 1}]] rx ry end orient
      if {abs($s1 - $cx) < abs($s0 - $cx)} {
        set left [expr {$s1 - $width}]
        lset stretches $slot 3 $left
      } else {
        set left $s0
        lset stretches $slot 2 [expr {$s0 + $width}]
      }
      set inst [odb::dbInst_create $block $master "${spare_prefix}${id}_$suffix"]
      $inst setOrient $orient
      $inst setLocation $left $ry
      $inst setPlacementStatus FIRM
      lappend row_taken($index) [list $left [expr {$left + $width}]]
      lappend placed [list $inst $tie $clock]
      set done 1
      break
    }
    if {!$done} { fail "spares: no room for ${spare_prefix}${id}_$suffix near ($x, $y)" }
  }

  # ties hold every input; flip-flops take the clock's root, the scan enable, and a net for the chain
  # Repair would give each tied input a tie cell of its own, outside the group, so the ties, their nets and
  # the spare gates are kept from it. The flip-flops are connected again when the chains are stitched.
  set hi [net_named "${spare_prefix}${id}_hi"]
  set lo [net_named "${spare_prefix}${id}_lo"]
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach entry $placed {
    lassign $entry inst tie clock
    lassign [box_of $inst] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
    set master [[$inst getMaster] getName]
    incr kind_count($master)
    if {[string match TIEHI* $master]} { [$inst findITerm H] connect $hi; continue }
    if {[string match TIELO* $master]} { [$inst findITerm L] connect $lo; continue }
    set tie_net [expr {$tie eq "hi" ? $hi : $lo}]
    if {$clock ne ""} {
      [$inst findITerm D] connect $lo
      [$inst findITerm SE] connect $scan_enable_net
      [$inst findITerm CLK] connect [root_net $clock]
      [$inst findITerm QN] connect [net_named "[plain_name $inst]_qn"]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
  }
  foreach entry $placed {
    lassign $entry inst tie clock
    if {$clock eq ""} { $inst setDoNotTouch 1 }
  }
  $hi setDoNotTouch 1
  $lo setDoNotTouch 1
  lappend group_boxes [list $x0 $y0 $x1 $y1]
  lappend group_regions $kind
  incr group_count
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# the places where a group may stand in a region: clear of the banks' pin sides in a channel
proc anchor_box {kind box} {
  global spare_pin_access row_height
  lassign $box x0 y0 x1 y1
  set inset [expr {2 * $row_height}]
  if {$kind eq "channel"} {
    return [list [expr {$x0 + $spare_pin_access}] [expr {$y0 + $inset}] [expr {$x1 - $spare_pin_access}] [expr {$y1 - $inset}]]
  }
  list [expr {$x0 + 1.0}] [expr {$y0 + $inset}] [expr {$x1 - 1.0}] [expr {$y1 - $inset}]
}

# an anchor out of every macro's halo, pushed to the nearest side
proc clear_of_macros {x y} {
  foreach obstacle $::spare_obstacles {
    lassign [grow_box $obstacle 0.5] x0 y0 x1 y1
    if {![inside_box $x $y [list $x0 $y0 $x1 $y1]]} continue
    set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
    set moves [lsort -real -command {apply {{a b} {expr {abs([lindex $a 0]) + abs([lindex $a 1]) < abs([lindex $b 0]) + abs([lindex $b 1]) ? -1 : 1}}}} $moves]
    lassign [lindex $moves 0] dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  list $x $y
}

foreach region $regions {
  lassign $region name kind box
  set radius [grid_radius $kind]
  set anchors [anchor_box $kind $box]
  set points [grid_points $box $radius]
  puts "spares: region $name ($kind) [format {%.2f %.2f %.2f %.2f} {*}$box], radius $radius um, [llength $points] groups on the grid"
  foreach point $points {
    lassign $point x y
    set x [clamp $x [lindex $anchors 0] [lindex $anchors 2]]
    set y [clamp $y [lindex $anchors 1] [lindex $anchors 3]]
    lassign [clear_of_macros $x $y] x y
    pack_group $kind $x $y $box
  }
}

# Coverage is sampled over every region, macros left out, against the tightest rule there. A group is added
# at the worst point that misses, until none does.
proc worst_uncovered {} {
  global regions group_boxes spare_sample_step spare_obstacles
  set worst {}
  foreach region $regions {
    lassign $region name kind box
    set reach [expr {[grid_radius $kind] + $::spare_grid_slack}]
    lassign $box x0 y0 x1 y1
    set steps_y [expr {int(ceil(($y1 - $y0) / $spare_sample_step))}]
    set steps_x [expr {int(ceil(($x1 - $x0) / $spare_sample_step))}]
    for {set iy 0} {$iy <= $steps_y} {incr iy} {
      set y [expr {min($y0 + $iy * $spare_sample_step, $y1)}]
      for {set ix 0} {$ix <= $steps_x} {incr ix} {
        set x [expr {min($x0 + $ix * $spare_sample_step, $x1)}]
        set blocked 0
        foreach obstacle $spare_obstacles { if {[inside_box $x $y $obstacle]} { set blocked 1; break } }
        if {$blocked} continue
        set nearest 1e9
        foreach group $group_boxes {
          set distance [box_distance $x $y $group]
          if {$distance < $nearest} { set nearest $distance; if {$nearest <= $reach} break }
        }
        if {$nearest > $reach && ($worst eq {} || $nearest - $reach > [lindex $worst 0])} {
          set worst [list [expr {$nearest - $reach}] $kind $box $x $y]
        }
      }
    }
  }
  return $worst
}

set added 0
while {[set worst [worst_uncovered]] ne {}} {
  lassign $worst short kind box x y
  if {$added >= 40} { fail "spares: ($x, $y) in the $kind region is still [format %.2f $short] um beyond its rule" }
  set anchors [anchor_box $kind $box]
  set x [clamp $x [lindex $anchors 0] [lindex $anchors 2]]
  set y [clamp $y [lindex $anchors 1] [lindex $anchors 3]]
  lassign [clear_of_macros $x $y] x y
  puts "spares: a group added at ([format %.2f $x], [format %.2f $y]) in the $kind region"
  pack_group $kind $x $y $box
  incr added
}

global_connect

# report
set report [open $report_dir/spares.rpt w]
set cells 0
set area 0.0
set flops 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [plain_name $inst]]} continue
  set master [$inst getMaster]
  incr cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[is_register [$master getName]]} { incr flops }
}
puts $report "groups $group_count"
foreach kind {strip channel upper} {
  puts $report "groups_$kind [llength [lsearch -all -exact $group_regions $kind]]"
}
puts $report "groups_added $added"
puts $report "cells $cells"
puts $report "flops $flops"
puts $report "area_um2 [format %.2f $area]"
foreach master [lsort [array names kind_count]] { puts $report "master $master $kind_count($master)" }
foreach clock [lsort -unique [lmap {name clock} $clock_roots { set clock }]] {
  set count 0
  foreach inst [$block getInsts] { if {[spare_flop_clock $inst] eq $clock} { incr count } }
  puts $report "flops_$clock $count"
}
close $report
puts "spares: $group_count groups ($added added for coverage), $cells cells, $flops flip-flops, [format %.1f $area] um2"
save_stage spares
