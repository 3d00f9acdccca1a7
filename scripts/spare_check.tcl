source flow/settings.tcl
source flow/common.tcl
source flow/scan_procs.tcl
source flow/spare_settings.tcl
source flow/spare_procs.tcl
set stage $::env(STAGE)
set db_path $build_dir/$stage.odb
if {![file exists $db_path]} { fail "spare_check: no $db_path" }
read_db $db_path
source flow/geometry.tcl
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE)/layout.tcl }

# A change's mapping, when given, names the spares in use by its join lines. Its format is that of the
# change's own script, and a line that reads otherwise stops the check.
set mapping_file [expr {[info exists ::env(SPARE_MAPPING)] ? $::env(SPARE_MAPPING) : ""}]
set mapped [dict create]
if {$mapping_file ne ""} {
  if {[catch {open $mapping_file} channel]} { fail "spare_check: cannot read the mapping $mapping_file" }
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {![llength $words]} continue
    set verb [lindex $words 0]
    set readable [expr {$verb eq "move" ? [llength $words] == 3 :
      $verb eq "join" && ([llength $words] == 3 || ([llength $words] == 4 && [lindex $words 2] eq "port"))}]
    if {!$readable || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> name pin]} {
      fail "spare_check: $mapping_file:$line_number: cannot read '$line'"
    }
    if {$verb eq "join"} { dict lappend mapped $name $pin }
  }
  close $channel
  if {![dict size $mapped]} { fail "spare_check: $mapping_file joins no spare pin" }
}
proc is_mapped {name} { dict exists $::mapped $name }

# the first sign of use of each spare, by name
proc in_use {name reason} {
  if {![info exists ::use_of($name)]} { set ::use_of($name) $reason }
}

set block [ord::get_db_block]
set regions [spare_regions]
set clocks [lsort -unique [lmap {name clock} $clock_roots { set clock }]]

# failures by kind, printed in this order, a few of each
set failure_kinds {
  "wrong cell" "short of" "beyond its list" "not fixed" "in no region" "farther than" "no spare flip-flop on"
  "not on a tie cell" "wrong tie" "tie drives" "off its clock" "gated" "scan" "output connected" "drives"
  "mapping" "used off the mapping" "joined but unused"
}
set failures [dict create]
set shown 5
proc flag {kind message} { dict lappend ::failures $kind $message }

proc is_spare {inst} { regexp "^${::spare_prefix}\\d+_" [plain_name $inst] }

proc is_buffer {inst} {
  expr {![is_spare $inst] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]}
}

proc pin_name {iterm} { return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" }

proc net_name {net} { expr {$net eq "NULL" ? "no net" : [$net getName]} }

proc driver_name {net} {
  if {$net eq "NULL"} { return "nothing" }
  set driver [net_driver $net]
  if {$driver ne ""} { return [pin_name $driver] }
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  expr {[llength $ports] ? "port [join $ports]" : "nothing"}
}

# kind of a spare by its name within the group, empty for a cell that the list does not give
proc listed_kind {suffix} {
  foreach {kind master count tie} $::spare_cells {
    if {$count == 1} {
      if {$suffix eq $kind} { return $kind }
    } elseif {[regexp "^${kind}(\\d+)\$" $suffix -> index] && $index < $count} {
      return $kind
    }
  }
  if {[regexp {^ff_(\w+)_(\d+)$} $suffix -> clock index] && $clock in $::clocks} { return ff }
  return {}
}

foreach {kind master count tie} $spare_cells {
  dict set kind_master $kind $master
  dict set kind_tie $kind $tie
}

# groups
set groups [spare_groups]
set listed {}
set extras {}
set complete_boxes {}
set spare_gates {}
set spare_flops {}
foreach group [lsort [dict keys $groups]] {
  set members [lsort -index 0 [lmap inst [dict get $groups $group] { list [plain_name $inst] $inst }]]
  set have [dict create]
  set flops_of [dict create]
  set extra {}
  set box {}
  foreach member $members {
    lassign $member name inst
    set suffix [string range $name [string length "${spare_prefix}${group}_"] end]
    set kind [listed_kind $suffix]
    set master [[$inst getMaster] getName]
    # Cells beyond the list stay out of the group's box, so that a stray tie cannot stretch its reach.
    if {$kind eq ""} {
      lappend extra "$name ($master)"
      lappend extras $inst
      continue
    }
    set wanted [expr {$kind eq "ff" ? $spare_flop : [dict get $kind_master $kind]}]
    if {$master ne $wanted} {
      flag "wrong cell" "$name is $master, not $wanted"
      lappend extras $inst
      continue
    }
    lappend listed $inst
    set record_of($name) [list $group $kind]
    set instance_of($name) $inst
    if {$kind eq "ff"} {
      set clock [spare_flop_clock $inst]
      dict incr flops_of $clock
      lappend spare_flops $inst
    } elseif {$kind in {tiehi tielo}} {
      set tie_of($group,$kind) $inst
      dict incr have $kind
    } else {
      lappend spare_gates $inst
      dict incr have $kind
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {$box eq {}} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
  }
  set group_box($group) $box

  set short 0
  foreach {kind master count tie} $spare_cells {
    set found [expr {[dict exists $have $kind] ? [dict get $have $kind] : 0}]
    if {$found < $count} {
      flag "short of" "group $group is short of $kind ($found of $count)"
      incr short
    }
  }
  if {![dict size $flops_of]} {
    flag "short of" "group $group is short of flip-flops (it serves no clock)"
    incr short
  }
  dict for {clock found} $flops_of {
    if {$found < $spare_flops_per_clock} {
      flag "short of" "group $group is short of flip-flops on $clock ($found of $spare_flops_per_clock)"
      incr short
    }
  }
  if {[llength $extra]} {
    set more [expr {[llength $extra] > 3 ? ", ..." : ""}]
    flag "beyond its list" "group $group holds [llength $extra] cells beyond its list: [join [lrange $extra 0 2] {, }]$more"
  }
  if {!$short} { lappend complete_boxes [list $group $box] }
}

# every pin that the mapping joins on a cell of the list
dict for {name pins} $mapped {
  if {![info exists record_of($name)]} {
    flag "mapping" "the mapping joins $name/[lindex $pins 0], which is no spare cell of the list"
    continue
  }
  foreach pin $pins {
    if {[$instance_of($name) findITerm $pin] eq "NULL"} { flag "mapping" "the mapping joins $name/$pin, which has no such pin" }
  }
}

# fixed
foreach inst [concat $listed $extras] {
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED}} { flag "not fixed" "[plain_name $inst] is $status, not fixed" }
}

# each spare flip-flop on the root that its name gives, ahead of every clock gate
proc clock_trace {iterm} {
  global clock_root_of
  set gates {}
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set name [plain_name $cell]
    if {[info exists clock_root_of($name)]} { return [list $clock_root_of($name) $gates] }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $name
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      break
    }
  }
  list "" $gates
}

set usable {}
foreach inst $spare_flops {
  set name [plain_name $inst]
  set clock [spare_flop_clock $inst]
  lassign [clock_trace [$inst findITerm CLK]] traced gates
  set traced_clock($name) $traced
  if {$traced ne $clock} {
    flag "off its clock" "$name/CLK is off its clock $clock ([expr {$traced eq "" ? "it reaches no clock root" : "it reaches $traced"}])"
  } elseif {[llength $gates]} {
    flag "gated" "$name/CLK is gated by [join $gates {, }] on $clock"
  } else {
    lappend usable $inst
  }
}

# spatial bins for the distance searches
set bin_size 10.0
set die [$block getDieArea]
set max_ring [expr {int(ceil(max([microns [$die dx]], [microns [$die dy]]) / $bin_size)) + 1}]

proc bin_add {bins_name box item} {
  upvar #0 $bins_name bins
  lassign $box x0 y0 x1 y1
  set size $::bin_size
  for {set i [expr {int(floor($x0 / $size))}]} {$i <= int(floor($x1 / $size))} {incr i} {
    for {set j [expr {int(floor($y0 / $size))}]} {$j <= int(floor($y1 / $size))} {incr j} {
      lappend bins($i,$j) [list $box $item]
    }
  }
}

# nearest box to a point, ring by ring until no farther ring can hold a nearer one
proc bin_nearest {bins_name x y} {
  upvar #0 $bins_name bins
  set size $::bin_size
  set i0 [expr {int(floor($x / $size))}]
  set j0 [expr {int(floor($y / $size))}]
  set best 1e9
  set best_item ""
  for {set ring 0} {$ring <= $::max_ring} {incr ring} {
    for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
      set step [expr {abs($i - $i0) == $ring ? 1 : 2 * $ring}]
      for {set j [expr {$j0 - $ring}]} {$j <= $j0 + $ring} {incr j $step} {
        if {![info exists bins($i,$j)]} continue
        foreach entry $bins($i,$j) {
          set distance [box_distance $x $y [lindex $entry 0]]
          if {$distance < $best} { set best $distance; set best_item [lindex $entry 1] }
        }
      }
    }
    if {$best <= $ring * $size} break
  }
  list $best $best_item
}

foreach entry $complete_boxes {
  lassign $entry group box
  bin_add group_bins $box $group
}
array set group_bins {}
foreach clock $clocks { array set flop_bins_$clock {} }
foreach inst $usable {
  bin_add flop_bins_[spare_flop_clock $inst] [box_of $inst] [plain_name $inst]
}

# coverage by region, and each register's nearest spare flip-flop on its clock
set region_cells [dict create]
set region_worst [dict create]
set region_margin [dict create]
set clock_registers [dict create]
set clock_worst [dict create]
set clock_margin [dict create]
set untraced 0
set coverage_cells {}
set coverage_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] || [is_spare $inst]} continue
  set name [plain_name $inst]
  lassign [box_centre [box_of $inst]] x y
  set region [region_at $regions $x $y]
  if {$region eq {}} {
    flag "in no region" "$name at ([format %.2f $x], [format %.2f $y]) is in no region"
    continue
  }
  set kind [lindex $region 1]
  set rule [spare_rule $kind $name]
  dict incr region_cells $kind
  lassign [bin_nearest group_bins $x $y] distance nearest_group
  if {$mapping_file ne ""} { lappend coverage_cells [list $name $x $y $rule $distance $nearest_group] }
  if {![dict exists $region_worst $kind] || $distance > [dict get $region_worst $kind]} {
    dict set region_worst $kind $distance
  }
  if {![dict exists $region_margin $kind] || $rule - $distance < [dict get $region_margin $kind]} {
    dict set region_margin $kind [expr {$rule - $distance}]
  }
  if {$distance > $rule} {
    flag "farther than" "$name in the $kind region lies [format %.2f $distance] um from a complete group, farther than $rule um"
  }

  if {![is_register $master_name]} continue
  set clock [clock_of $inst]
  set clock_cache($name) $clock
  if {$clock eq ""} { incr untraced; continue }
  dict incr clock_registers $clock
  lassign [bin_nearest flop_bins_$clock $x $y] distance nearest
  if {$mapping_file ne ""} { lappend coverage_registers [list $name $x $y $rule $clock $distance $nearest] }
  if {![dict exists $clock_worst $clock] || $distance > [dict get $clock_worst $clock]} {
    dict set clock_worst $clock $distance
  }
  if {![dict exists $clock_margin $clock] || $rule - $distance < [dict get $clock_margin $clock]} {
    dict set clock_margin $clock [expr {$rule - $distance}]
  }
  if {$distance > $rule} {
    set found [expr {$nearest eq "" ? "none found" : "nearest [format %.2f $distance] um"}]
    flag "no spare flip-flop on" "$name has no spare flip-flop on $clock within $rule um ($found)"
  }
}

# Ties. A mapped spare may leave its ties, but an input on no net still fails, because a used gate must
# not float.
set tied {}
foreach inst $spare_gates {
  set name [plain_name $inst]
  lassign $record_of($name) group kind
  set tie [dict get $kind_tie $kind]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend tied [list $iterm $group $tie]
  }
}
foreach inst $spare_flops {
  lassign $record_of([plain_name $inst]) group
  lappend tied [list [$inst findITerm D] $group lo]
}
foreach entry $tied {
  lassign $entry iterm group tie
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
  set source [expr {$driver eq "" ? "" : [$driver getInst]}]
  set opposite [expr {$tie eq "hi" ? "lo" : "hi"}]
  set own [expr {[info exists tie_of($group,tie$tie)] ? $tie_of($group,tie$tie) : ""}]
  set other [expr {[info exists tie_of($group,tie$opposite)] ? $tie_of($group,tie$opposite) : ""}]
  if {$source ne "" && $source eq $own} continue
  set name [plain_name [$iterm getInst]]
  in_use $name "[pin_name $iterm] on [net_name $net]"
  if {[is_mapped $name] && $net ne "NULL"} continue
  if {$source ne "" && $source eq $other} {
    flag "wrong tie" "[pin_name $iterm] is tied $opposite, not $tie"
  } else {
    set wanted [expr {$own eq "" ? "its tie$tie" : [plain_name $own]}]
    set found [expr {$net eq "NULL" ? "it is unconnected" : "[$net getName] is driven by [driver_name $net]"}]
    flag "not on a tie cell" "[pin_name $iterm] is not on a tie cell of group $group ($wanted), $found"
  }
}
foreach inst [concat $listed $extras] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      in_use [plain_name $inst] "[$net getName] drives port [$bterm getName]"
      if {[is_mapped [plain_name $inst]]} continue
      flag "tie drives" "[$net getName] of [plain_name $inst] drives port [$bterm getName]"
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set load_name [plain_name [$load getInst]]
      set pin [[$load getMTerm] getName]
      set record [expr {[info exists record_of($load_name)] ? $record_of($load_name) : {}}]
      set kind [lindex $record 1]
      if {$kind eq "ff" ? $pin eq "D" : ($kind ni {"" tiehi tielo} && [$load isInputSignal])} continue
      in_use [plain_name $inst] "[$net getName] drives [pin_name $load]"
      if {[is_mapped [plain_name $inst]]} continue
      flag "tie drives" "[$net getName] of [plain_name $inst] drives [pin_name $load], which is not a spare input"
    }
  }
}

# scan enable tree, as the flow buffered it
set enable_tree [dict create]
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $enable_tree $net]} continue
  dict set enable_tree $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

# the scan flip-flop or scan input that drives a scan input pin, through buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [string match "${::scan_in_port}\\\[*" [$bterm getName]]} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {[is_scan_register [[$cell getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} { return [pin_name $driver] }
    if {![is_buffer $cell]} { return "" }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

foreach inst $spare_flops {
  set name [plain_name $inst]
  set net [[$inst findITerm SE] getNet]
  if {![dict exists $enable_tree $net]} {
    flag "scan" "$name/SE is not on the scan enable's tree ([net_name $net])"
  }
  set si [$inst findITerm SI]
  if {[scan_source $si] eq ""} {
    flag "scan" "$name/SI is not driven by a scan flip-flop or a scan input (driven by [driver_name [$si getNet]])"
  }
}

# loads of a net through buffers, as scan inputs, other pins and ports
proc forward_loads {net} {
  set nets [list $net]
  set found {}
  for {set index 0} {$index < [llength $nets] && $index < 1000} {incr index} {
    set current [lindex $nets $index]
    if {$current eq "NULL"} continue
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_scan_register [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

proc cached_clock {inst} {
  set name [plain_name $inst]
  if {![info exists ::clock_cache($name)]} { set ::clock_cache($name) [clock_of $inst] }
  return $::clock_cache($name)
}

# chains, walked from each scan input
set chains 0
for {set chain 0} {[set port [$block findBTerm "$scan_in_port\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set chain_clocks {}
  set spares_on {}
  set walked [dict create]
  while {1} {
    set flops [lmap load [forward_loads $net] { if {[lindex $load 0] eq "flop"} { lindex $load 1 } else continue }]
    if {[llength $flops] != 1} {
      if {[llength $flops] > 1} { flag "scan" "scan chain $chain forks into [llength $flops] scan inputs" }
      break
    }
    set next [lindex $flops 0]
    set next_name [plain_name $next]
    if {[dict exists $walked $next_name]} { flag "scan" "scan chain $chain loops at $next_name"; break }
    dict set walked $next_name 1
    if {[info exists record_of($next_name)]} {
      lappend spares_on $next_name
    } else {
      set clock [cached_clock $next]
      if {$clock ni $chain_clocks} { lappend chain_clocks $clock }
    }
    set net [[$next findITerm QN] getNet]
  }
  foreach name $spares_on { lappend chains_of($name) $chain }
  set chain_clock($chain) $chain_clocks
  incr chains
}
foreach inst $spare_flops {
  set name [plain_name $inst]
  set clock [spare_flop_clock $inst]
  set on [expr {[info exists chains_of($name)] ? $chains_of($name) : {}}]
  if {[llength $on] == 0} {
    flag "scan" "$name is on no scan chain"
  } elseif {[llength $on] > 1} {
    flag "scan" "$name is on scan chains [join $on {, }]"
  } elseif {[llength $chain_clock($on)] && $chain_clock($on) ne $clock} {
    flag "scan" "$name is on scan chain $on of [join $chain_clock($on) {, }], not of $clock"
  }
}

# outputs
foreach inst $spare_gates {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set pins [expr {[llength [$net getITerms]] - 1}]
    set ports [llength [$net getBTerms]]
    if {$pins || $ports} {
      in_use [plain_name $inst] "[pin_name $iterm] on [$net getName]"
      if {[is_mapped [plain_name $inst]]} continue
      flag "output connected" "[pin_name $iterm] output connected to [$net getName] ($pins pins, $ports ports)"
    }
  }
}
foreach inst $spare_flops {
  set name [plain_name $inst]
  foreach load [forward_loads [[$inst findITerm QN] getNet]] {
    lassign $load type item
    if {$type eq "flop"} continue
    if {$type eq "port" && [string match "${scan_out_port}\\\[*" $item]} continue
    in_use $name "$name/QN drives [expr {$type eq "port" ? "port $item" : [pin_name $item]}]"
    if {[is_mapped $name]} continue
    flag "drives" "$name/QN drives [expr {$type eq "port" ? "port $item" : [pin_name $item]}]"
  }
}

# use against the mapping
set used_spares {}
foreach inst $listed {
  set name [plain_name $inst]
  set used [info exists use_of($name)]
  if {$used} { lappend used_spares $name }
  if {$mapping_file eq ""} continue
  if {$used && ![is_mapped $name]} {
    flag "used off the mapping" "$name is used, but the mapping joins none of its pins ($use_of($name))"
  } elseif {!$used && [is_mapped $name]} {
    flag "joined but unused" "$name is joined by the mapping, but its inputs are on their ties and its output is open"
  }
}

# figures
set area 0.0
set slvt 0
foreach inst $listed {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set flop_counts {}
foreach clock $clocks {
  set count [llength [lmap inst $spare_flops { if {[spare_flop_clock $inst] eq $clock} { set inst } else continue }]]
  lappend flop_counts "$clock $count"
}
puts "spare_check $stage: [dict size $groups] groups, [llength $complete_boxes] complete"
puts "spare_check $stage: [llength $listed] listed cells, [llength $extras] other spare cells"
puts "spare_check $stage: flip-flops by clock: [join $flop_counts {, }]"
puts "spare_check $stage: area [format %.2f $area] um2, $slvt SLVT cells"
foreach kind {strip channel upper} {
  if {![dict exists $region_cells $kind]} continue
  puts [format "spare_check %s: %s region, %d cells, worst %.2f um to a complete group, least margin %.2f um" \
    $stage $kind [dict get $region_cells $kind] [dict get $region_worst $kind] [dict get $region_margin $kind]]
}
foreach clock $clocks {
  if {![dict exists $clock_registers $clock]} continue
  puts [format "spare_check %s: %s, %d registers, worst %.2f um to a spare flip-flop, least margin %.2f um" \
    $stage $clock [dict get $clock_registers $clock] [dict get $clock_worst $clock] [dict get $clock_margin $clock]]
}
if {$untraced} { puts "spare_check $stage: $untraced registers reach no clock root and were passed over" }
puts "spare_check $stage: $chains scan chains walked"

# Coverage left for the next change: the cells and registers with no unused spare of each kind within their
# rule, measured as the rules are, to a group's box and to a flip-flop's own box. It is a figure and not a
# rule, because a metal-only change spends spares that no later change can replace.
if {$mapping_file ne ""} {
  set line "spare_check $stage: mapping $mapping_file, spares joined [dict size $mapped], in use [llength $used_spares]"
  if {[llength $used_spares]} { append line " ([join [lsort $used_spares]])" }
  puts $line
  foreach inst $listed {
    set name [plain_name $inst]
    if {[info exists use_of($name)]} continue
    lassign $record_of($name) group kind
    incr unused($kind,$group)
  }

  proc report_coverage {label missing total unit} {
    set missing [lsort -index 0 $missing]
    set first [lmap entry [lrange $missing 0 [expr {$::shown - 1}]] {
      lassign $entry name distance
      expr {$distance >= 1e9 ? "$name (none)" : "$name ([format %.2f $distance] um)"}
    }]
    set line "spare_check $::stage: $label, [llength $missing] of $total $unit without an unused one within reach"
    if {[llength $first]} { append line ": [join $first {, }]" }
    puts $line
  }

  foreach {kind master count tie} $spare_cells {
    array unset kind_bins
    array set kind_bins {}
    set holders 0
    foreach group [dict keys $groups] {
      if {![info exists unused($kind,$group)]} continue
      bin_add kind_bins $group_box($group) $group
      incr holders
    }
    set missing {}
    foreach cell $coverage_cells {
      lassign $cell name x y rule distance nearest
      if {$distance <= $rule && [info exists unused($kind,$nearest)]} continue
      set found [expr {$holders ? [lindex [bin_nearest kind_bins $x $y] 0] : 1e9}]
      if {$found > $rule} { lappend missing [list $name $found] }
    }
    report_coverage $kind $missing [llength $coverage_cells] cells
  }

  foreach clock $clocks {
    array unset free_bins
    array set free_bins {}
    set holders 0
    foreach inst $usable {
      if {[spare_flop_clock $inst] ne $clock || [info exists use_of([plain_name $inst])]} continue
      bin_add free_bins [box_of $inst] [plain_name $inst]
      incr holders
    }
    set missing {}
    set total 0
    foreach register $coverage_registers {
      lassign $register name x y rule register_clock distance nearest
      if {$register_clock ne $clock} continue
      incr total
      if {$distance <= $rule && $nearest ne "" && ![info exists use_of($nearest)]} continue
      set found [expr {$holders ? [lindex [bin_nearest free_bins $x $y] 0] : 1e9}]
      if {$found > $rule} { lappend missing [list $name $found] }
    }
    report_coverage "ff on $clock" $missing $total registers
  }
}

# map of every spare
if {[info exists ::env(SPARE_MAP)]} {
  file mkdir [file dirname $::env(SPARE_MAP)]
  set map [open $::env(SPARE_MAP) w]
  set source [expr {$mapping_file eq "" ? $db_path : "$db_path with $mapping_file"}]
  puts $map "# generated by scripts/spare_check.tcl from $source; do not edit"
  puts $map "instance,cell,x_um,y_um,region,clock,chain[expr {$mapping_file eq "" ? "" : ",use"}]"
  set rows [lsort -index 0 [lmap inst [concat $listed $extras] { list [plain_name $inst] $inst }]]
  foreach row $rows {
    lassign $row name inst
    lassign [box_of $inst] x0 y0 x1 y1
    set region [lindex [region_at $regions {*}[box_centre [list $x0 $y0 $x1 $y1]]] 0]
    set clock [expr {[info exists traced_clock($name)] ? $traced_clock($name) : ""}]
    set chain [expr {[info exists chains_of($name)] ? [join $chains_of($name) " "] : ""}]
    set line [format "%s,%s,%.3f,%.3f,%s,%s,%s" $name [[$inst getMaster] getName] $x0 $y0 $region $clock $chain]
    # cells beyond the list fail the check, and their use is left blank
    if {$mapping_file ne ""} {
      append line "," [expr {![info exists record_of($name)] ? "" : ([info exists use_of($name)] ? "used" : "unused")}]
    }
    puts $map $line
  }
  close $map
  puts "spare_check $stage: map of [llength $rows] spares in $::env(SPARE_MAP)"
}

# verdict
set total 0
foreach kind [concat $failure_kinds [dict keys $failures]] {
  if {![dict exists $failures $kind] || [info exists printed($kind)]} continue
  set printed($kind) 1
  set messages [dict get $failures $kind]
  incr total [llength $messages]
  foreach message [lrange $messages 0 [expr {$shown - 1}]] { puts "FAIL: spare_check: $message" }
  if {[llength $messages] > $shown} {
    puts "FAIL: spare_check: $kind, [llength $messages] failures in all, the first $shown above"
  }
}
if {$total} {
  puts "spare_check $stage: $total failures"
  exit 1
}
puts "PASS: spare_check"
