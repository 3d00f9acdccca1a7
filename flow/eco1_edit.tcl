# usage: RELEASE_DIR=build/ofe_top BUILD_DIR=build/ofe_top_eco1 layout-tool flow/eco1_edit.tcl
source flow/settings.tcl
source flow/common.tcl
source flow/eco1_settings.tcl
source flow/eco1_procs.tcl
read_db $::env(RELEASE_DIR)/fill.odb
set block [ord::get_db_block]
set eco_cells {}
set removed_fill {}

set registers_by_name [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} { dict set registers_by_name [regsub {\$.*} [plain_name $inst] {}] $inst }
}

# kill decode: a write of SESSION_KILL (0x0018) taken by the scoreboard
proc address_bit {bit} { register_output "u_axil.acc_addr_q\[$bit\]" }
set core_reset [register_output u_clk_rst.u_core_rst_sync.sync_q2]
set decode_point [inst_centre [list [dict get $registers_by_name u_axil.core_sel_q\[0\]] \
  [dict get $registers_by_name u_sb.cfg_ack]]]
set reset_net [nearest_repeater_net $core_reset 0 $decode_point]

set upper_low [eco_cell $eco_and5 [list A [address_bit 15] B [address_bit 14] C [address_bit 13] D [address_bit 12] E [address_bit 11]] $decode_point]
set middle_low [eco_cell $eco_and5 [list A [address_bit 10] B [address_bit 9] C [address_bit 8] D [address_bit 7] E [address_bit 6]] $decode_point]
set lower_low [eco_cell $eco_and4 [list A [address_bit 5] B [address_bit 2] C [register_output u_sb.cfg_ack] D $reset_net] $decode_point]
set high_bits [eco_cell $eco_or4 [list A [register_output u_axil.core_sel_q\[0\]] B [register_output u_axil.acc_write_q] \
  C [address_bit 4] D [address_bit 3]] $decode_point]
set low_bits [eco_cell $eco_nand3 [list A $upper_low B $middle_low C $lower_low] $decode_point]
set kill_write_n [eco_cell $eco_kill_driver [list A $low_bits B $high_bits] $decode_point]

# The kill runs on a trunk along the scoreboard to one buffer for the four sessions of each port.
set kill_trunk [eco_cell $eco_trunk_buffer [list A $kill_write_n] $decode_point]

# Each session's kill acts as the clk_tx reset does in QUEUED and WAITING. The pins where the session's
# state and timer logic reads that reset are moved to the reset ORed with the kill of a QUEUED or WAITING
# session, so the verdict's gates and wires stay as they are.
set tx_reset [register_output u_clk_rst.u_tx_rst_core_sync.sync_q2]
set session_pins [dict create]
foreach {iterm polarity} [repeater_loads $tx_reset] {
  set sessions {}
  foreach register [fanout_registers $iterm 400] {
    if {[regexp {^u_sb\.state_q\[(\d+)\]} $register -> bit]} {
      lappend sessions [expr {$bit / 3}]
    } elseif {[regexp {^u_sb\.timer_q\[(\d+)\]} $register -> bit]} {
      lappend sessions [expr {$bit / 16}]
    } else {
      lappend sessions other
    }
  }
  set sessions [lsort -unique $sessions]
  if {[llength $sessions] == 1 && $sessions ne "other"} { dict lappend session_pins $sessions $iterm $polarity }
}
if {[dict size $session_pins] != 32} { fail "reset pins found for [dict size $session_pins] sessions, not 32" }

set rewired 0
set port_points [dict create]
dict for {session pins} $session_pins {
  dict lappend port_points [expr {$session / 4}] {*}[dict keys $pins]
}
dict for {port pins} $port_points {
  dict set port_kill $port [eco_cell $eco_port_buffer [list A $kill_trunk] [pin_centre $pins]]
}

set far_taps 0
dict for {session pins} $session_pins {
  set state_bits {}
  foreach bit {0 1 2} { lappend state_bits [register_output "u_sb.state_q\[[expr {3 * $session + $bit}]\]"] }
  lassign $state_bits state0_n state1_n state2_n
  set reset_point [pin_centre [dict keys $pins]]
  set data_tap [nearest_repeater_net [register_output "u_axil.acc_wdata_q\[$session\]"] 0 $reset_point]
  if {[distance $data_tap $reset_point] > 30} { incr far_taps }
  set kill [eco_cell $eco_kill_select [list A [dict get $port_kill [expr {$session / 4}]] B $data_tap] $reset_point]
  set queued_or_waiting [eco_cell $eco_xor [list A $state0_n B $state1_n] $reset_point]
  set reset_or_kill [eco_cell $eco_reset_or_kill [list A1 $kill A2 $state2_n A3 $queued_or_waiting \
    B [nearest_repeater_net $tx_reset 0 $reset_point]] $reset_point]
  set inverted ""
  foreach {iterm polarity} $pins {
    if {$polarity && $inverted eq ""} { set inverted [eco_cell $eco_inverter [list A $reset_or_kill] $reset_point] }
    move_pin $iterm [expr {$polarity ? $inverted : $reset_or_kill}]
    incr rewired
  }
}
puts "eco1: $rewired reset pins of 32 sessions moved to their kill, $far_taps data taps over 30 um away"

# A write of 0x0018 is sent to the scoreboard as a write of its SEQ page would be: the address decode of
# that target reads bit 9 set for it. The address register itself keeps the written address.
proc address_port {bit} { port_net "axil_awaddr\[$bit\]" }
set page_loads [repeater_loads [address_port 9]]
set page_point [pin_centre [[dict get $registers_by_name u_axil.acc_sel_q\[0\]] getITerms]]
proc address_tap {bit} { nearest_repeater_net [address_port $bit] 0 $::page_point }
set upper_set [eco_cell $eco_or5 [list A [address_tap 15] B [address_tap 14] C [address_tap 13] D [address_tap 12] E [address_tap 11]] $page_point]
set middle_set [eco_cell $eco_or5 [list A [address_tap 10] B [address_tap 8] C [address_tap 7] D [address_tap 6] E [address_tap 5]] $page_point]
set kill_address [eco_cell $eco_nor3 [list A $upper_set B $middle_set C [address_tap 2]] $page_point]
set seq_page_bit [eco_cell $eco_page_select [list A1 $kill_address A2 [address_tap 4] A3 [address_tap 3] B [address_tap 9]] $page_point]

set page_pins 0
foreach {iterm polarity} $page_loads {
  set registers [fanout_registers $iterm 400]
  if {[lsearch -glob $registers u_axil.acc_addr_q*] >= 0} continue
  if {[lsearch -exact $registers u_axil.acc_sel_q\[0\]] < 0} continue
  if {$polarity} { fail "address bit 9 reaches the target decode inverted at [[$iterm getInst] getName]" }
  move_pin $iterm $seq_page_bit
  incr page_pins
}
if {$page_pins == 0} { fail "no pin of the target decode reads address bit 9" }
puts "eco1: $page_pins target decode pins read the kill address as the SEQ page"

# repeaters left without loads by the moves are taken out
set removed_cells {}
set swept 1
while {$swept} {
  set swept 0
  dict for {name net} $touched_nets {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    if {![is_repeater $driver]} { fail "[$driver getName] is left without loads" }
    touch [[$driver findITerm A] getNet]
    lappend removed_cells [$driver getName]
    dict unset touched_nets $name
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set swept 1
    break
  }
}
puts "eco1: [llength $removed_cells] repeaters without loads taken out: [lsort $removed_cells]"

# placement on fill, each cell near the pins that it connects
set fill_by_row [fill_rows]
set worst 0
foreach inst $eco_cells {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} { lappend pins $other }
    }
  }
  if {[dict exists $eco_points $inst]} {
    set aim [dict get $eco_points $inst]
  } else {
    set aim [pin_centre $pins]
  }
  set distance [place_on_fill $inst $aim]
  set worst [expr {max($worst, $distance)}]
}
puts "eco1: [llength $eco_cells] cells placed, [llength $removed_fill] fill cells taken, farthest [microns $worst] um from its aim"
global_connect

# every net whose pins changed loses its wires, and the rest are held
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set channel [open $build_dir/eco1_nets.txt w]
puts $channel [join [lsort [dict keys $touched_nets]] \n]
close $channel
set channel [open $build_dir/eco1_cells.txt w]
foreach inst $eco_cells {
  set box [$inst getBBox]
  puts $channel "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
set channel [open $build_dir/eco1_removed.txt w]
puts $channel [join [lsort $removed_cells] \n]
close $channel
set channel [open $build_dir/eco1_fill_taken.txt w]
puts $channel [join [lsort $removed_fill] \n]
close $channel
puts "eco1: [dict size $touched_nets] nets to route"

check_placement
write_db $build_dir/eco1_edit.odb
write_def $build_dir/eco1_edit.def
