set block [ord::get_db_block]

# the fabric is kept from repair, and these edits need it released
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }
set spare_sets [spare_groups]
lassign [lsort [dict keys $spare_sets]] clock_group enable_group chain_group tie_group output_group

proc group_member {group suffix} {
  find_instance "${::spare_prefix}${group}_$suffix"
}

proc first_flop {group} {
  foreach inst [lsort [lmap inst [dict get $::spare_sets $group] { plain_name $inst }]] {
    if {[regexp {_ff_\w+_\d+$} $inst]} { return [find_instance $inst] }
  }
}

# a flip-flop with no clock
[[first_flop $clock_group] findITerm CLK] disconnect

# a scan enable on the group's low tie
set lo_net [[[group_member $enable_group tielo] findITerm L] getNet]
set se [[first_flop $enable_group] findITerm SE]
$se disconnect
$se connect $lo_net

# a scan input taken off its chain, onto the group's high tie
set hi_net [[[group_member $chain_group tiehi] findITerm H] getNet]
set si [[first_flop $chain_group] findITerm SI]
$si disconnect
$si connect $hi_net

# an inverter of a low-tie kind on the high tie
set input [[group_member $tie_group inv0] findITerm A]
$input disconnect
$input connect [[[group_member $tie_group tiehi] findITerm H] getNet]

# a flip-flop output that also feeds a functional gate
set qn_net [[[first_flop $output_group] findITerm QN] getNet]
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [plain_name $inst]] || ![string match NAND2* [[$inst getMaster] getName]]} continue
  set gate_input [$inst findITerm B]
  break
}
$gate_input disconnect
$gate_input connect $qn_net
