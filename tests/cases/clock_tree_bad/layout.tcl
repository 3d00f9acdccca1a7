# A chain of eight buffers in front of one ordinary clk_core register, and a bank offset that the tree
# was never built for.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![is_register [[$inst getMaster] getName]]} continue
  if {[dict exists $scheduled [$inst getName]] || [clock_of $inst] ne "clk_core"} continue
  set victim $inst
  break
}
set pin [clock_pin $victim]
set net [$pin getNet]
lassign [$victim getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master "case_delay_$index"]
  set next [odb::dbNet_create $block "case_delay_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $next
}
$pin disconnect
$pin connect $net

dict set skew_schedule bank_clocks slow -150.0
dict set skew_schedule bank_clocks fast -150.0
