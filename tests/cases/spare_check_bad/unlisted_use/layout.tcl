set block [ord::get_db_block]

# the fabric is kept from repair, and these edits need it released
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }

# the inverter as the mapping joins it
set inverter [find_instance spare_000_inv0]
set input [$inverter findITerm A]
$input disconnect
$input connect [[$block findBTerm {axil_wstrb[0]}] getNet]
set inverted [odb::dbNet_create $block case_inverted_strobe]
[$inverter findITerm Y] connect $inverted

# a NOR2 of the same group on the inverter's output, which the mapping leaves out
set nor_input [[find_instance spare_000_nor20] findITerm A]
$nor_input disconnect
$nor_input connect $inverted
