set block [ord::get_db_block]

# the fabric is kept from repair, and these edits need it released
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }
set fabric_regions [spare_regions]
set spare_sets [spare_groups]

proc group_member {group suffix} {
  find_instance "${::spare_prefix}${group}_$suffix"
}

# the strip group nearest the middle of the core that holds clk_tx flops, and the upper region's groups
set core [$block getCoreArea]
set middle [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set strip_group ""
set strip_offset 1e9
set upper_groups {}
foreach group [lsort [dict keys $spare_sets]] {
  set tiehi [group_member $group tiehi]
  lassign [box_centre [box_of $tiehi]] x y
  set kind [lindex [region_at $fabric_regions $x $y] 1]
  if {$kind eq "upper"} { lappend upper_groups $group }
  if {$kind ne "strip"} continue
  set has_tx 0
  foreach inst [dict get $spare_sets $group] { if {[spare_flop_clock $inst] eq "clk_tx"} { set has_tx 1 } }
  if {$has_tx && abs($x - $middle) < $strip_offset} {
    set strip_group $group
    set strip_offset [expr {abs($x - $middle)}]
  }
}
lassign $upper_groups short_group output_group gated_group placed_group

# one NAND2 gone
odb::dbInst_destroy [group_member $short_group nand20]

# a NOR2 output onto the net of a functional NAND2
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [plain_name $inst]] || ![string match NAND2* [[$inst getMaster] getName]]} continue
  set functional_net [[$inst findITerm Y] getNet]
  if {$functional_net ne "NULL"} break
}
[[group_member $output_group nor20] findITerm Y] connect $functional_net

# a clk_core flop clocked behind one of clk_core's clock gates
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clk_rst.* [plain_name $inst]]} continue
  if {[clock_of $inst] eq "clk_core"} break
}
set gated_net [[$inst findITerm GCLK] getNet]
foreach flop [dict get $spare_sets $gated_group] {
  if {[spare_flop_clock $flop] eq "clk_core"} break
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated_net

# a tie cell left movable
[group_member $placed_group tiehi] setPlacementStatus PLACED

# the strip group moved to the top of the core
set dy [expr {[$core yMax] - [dbu 2.0] - [lindex [[group_member $strip_group tiehi] getLocation] 1]}]
set dy [expr {$dy - $dy % [dbu $row_height]}]
foreach inst [dict get $spare_sets $strip_group] {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + $dy}]
  $inst setPlacementStatus $status
}
puts "case: groups $short_group, $output_group, $gated_group, $placed_group broken, $strip_group moved by [microns $dy] um"
