# Breaks a copy of the stitched design in three ways that the flow check must report.
set block [ord::get_db_block]

# bank 1 moved onto bank 0
set zero [find_instance [bank_instance 0]]
set one [find_instance [bank_instance 1]]
set box [$zero getBBox]
$one setPlacementStatus PLACED
$one setLocation [expr {[$box xMin] + 1000}] [$box yMin]

# one cell loses its supply
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# one flop loses its clock
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
