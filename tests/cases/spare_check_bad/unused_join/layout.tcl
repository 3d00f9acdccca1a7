set block [ord::get_db_block]

# the fabric is kept from repair, and these edits need it released
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }

# the buffer joined and left movable, and the inverter left on its tie
set buffer [find_instance spare_001_buf]
set input [$buffer findITerm A]
$input disconnect
$input connect [[$block findBTerm {axil_wstrb[1]}] getNet]
[$buffer findITerm Y] connect [odb::dbNet_create $block case_buffered_strobe]
$buffer setPlacementStatus PLACED
