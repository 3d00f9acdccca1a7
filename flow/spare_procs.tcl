proc box_of {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc grow_box {box by} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

proc inside_box {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Manhattan distance from a point to a box, 0 inside it
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
  expr {$dx + $dy}
}

# Manhattan distance between two boxes, 0 where they touch or overlap
proc boxes_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0.0, max($ax0 - $bx1, $bx0 - $ax1))}]
  set dy [expr {max(0.0, max($ay0 - $by1, $by0 - $ay1))}]
  expr {$dx + $dy}
}

# The fabric's regions as a list of {name kind box}, and the boxes that no spare may cover (each macro with its
# halo), in ::spare_obstacles.
proc spare_regions {} {
  global bank_master session_master macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cx0 [microns [$core xMin]]
  set cy0 [microns [$core yMin]]
  set cx1 [microns [$core xMax]]
  set cy1 [microns [$core yMax]]
  set banks {}
  set ::spare_obstacles {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::spare_obstacles [grow_box [box_of $inst] $macro_halo]
    if {$master eq $bank_master} { lappend banks [box_of $inst] }
  }
  if {[llength $banks] < 2} { fail "spare regions: [llength $banks] instances of $bank_master" }
  set banks [lsort -real -index 0 $banks]
  set band_y0 [tcl::mathfunc::min {*}[lmap box $banks { lindex $box 1 }]]
  set band_y1 [tcl::mathfunc::max {*}[lmap box $banks { lindex $box 3 }]]

  set regions [list [list strip strip [list $cx0 $cy0 $cx1 [expr {$band_y0 - $macro_halo}]]]]
  set channel 0
  for {set index 0} {$index < [llength $banks] - 1} {incr index} {
    set left [lindex $banks $index]
    set right [lindex $banks [expr {$index + 1}]]
    set x0 [expr {[lindex $left 2] + $macro_halo}]
    set x1 [expr {[lindex $right 0] - $macro_halo}]
    if {$x1 - $x0 < 1.0} continue
    lappend regions [list channel_$channel channel \
      [list $x0 [expr {$band_y0 - $macro_halo}] $x1 [expr {$band_y1 + $macro_halo}]]]
    incr channel
  }
  lappend regions [list upper upper [list $cx0 [expr {$band_y1 + $macro_halo}] $cx1 $cy1]]
  return $regions
}

# the region that holds a point, or {}
proc region_at {regions x y} {
  foreach region $regions {
    if {[inside_box $x $y [lindex $region 2]]} { return $region }
  }
  return {}
}

# The distance that the rules allow a cell of this name in a region of this kind.
proc spare_rule {kind name} {
  global spare_reach spare_critical_reach spare_critical_units
  if {$kind eq "upper"} {
    foreach prefix $spare_critical_units {
      if {[string equal -length [string length $prefix] $prefix $name]} { return $spare_critical_reach }
    }
  }
  dict get $spare_reach $kind
}

# spare instances, by group number: group -> list of instances
proc spare_groups {} {
  global spare_prefix
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {![regexp "^${spare_prefix}(\\d+)_" $name -> group]} continue
    dict lappend groups $group $inst
  }
  return $groups
}

# the spare kind of an instance (the word after its group number), and for a flip-flop its clock
proc spare_kind {inst} {
  global spare_prefix
  regexp "^${spare_prefix}\\d+_(\[a-z0-9\]+)" [plain_name $inst] -> kind
  return $kind
}

proc spare_flop_clock {inst} {
  global spare_prefix
  if {[regexp "^${spare_prefix}\\d+_ff_(\\w+)_\\d+$" [plain_name $inst] -> clock]} { return $clock }
  return ""
}
