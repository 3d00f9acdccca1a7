# Breaks a copy of the placed design in five ways that the floorplan check must report.
set block [ord::get_db_block]

# bank 0 turned back to R0, so its pins face the west edge
set bank [find_instance [bank_instance 0]]
$bank setPlacementStatus PLACED
$bank setOrient R0

# cfg_phase moved to the east edge
set bterm [$block findBTerm cfg_phase]
set layer [[ord::get_db_tech] findLayer M4]
foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] $y [$die xMax] [expr {$y + 24}]
$pin setPlacementStatus PLACED

# two flops of different clocks trade their scan inputs
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  set clock [clock_of $inst]
  if {![info exists picked($clock)]} { set picked($clock) $inst }
}
set first $picked(clk_core)
set second $picked(clk_tx)
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net

# a logic cell dropped beside bank 3, inside its keep-out
set box [[find_instance [bank_instance 3]] getBBox]
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - 300}] [expr {[$box yMin] + 2700}]
    break
  }
}

# a Gray pointer's first synchronizer stage also drives a scan flop's scan input
set first_stage_cell [find_instance {g_port[0].u_fifo.u_rd_ptr_sync.sync_q1[0]$_DFF_P_}]
set stage_net [[$first_stage_cell findITerm QN] getNet]
set victim $picked(clk_cfg)
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect $stage_net
