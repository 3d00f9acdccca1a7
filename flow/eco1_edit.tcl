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
# The reset register's own output, because the tree's far branches near the decode come 300 ps later.
set reset_net $core_reset
set decode_point [inst_centre [list [dict get $registers_by_name u_axil.core_sel_q\[0\]] \
  [dict get $registers_by_name u_sb.cfg_ack]]]

set upper_low [eco_cell $eco_and5 [list A [address_bit 15] B [address_bit 14] C [address_bit 13] D [address_bit 12] \
  E [address_bit 11]] $decode_point]
set middle_low [eco_cell $eco_and5 [list A [address_bit 10] B [address_bit 9] C [address_bit 8] D [address_bit 7] \
  E [address_bit 6]] $decode_point]
set lower_low [eco_cell $eco_and4 [list A [address_bit 5] B [address_bit 2] C [register_output u_sb.cfg_ack] \
  D $reset_net] $decode_point]
set high_bits [eco_cell $eco_or4 [list A [register_output u_axil.core_sel_q\[0\]] B [register_output u_axil.acc_write_q] \
  C [address_bit 4] D [address_bit 3]] $decode_point]
set low_bits [eco_cell $eco_nand3 [list A $upper_low B $middle_low C $lower_low] $decode_point]

# A kill select is the NOR of the two halves of the decode and of the inverted data bit. Each half has a
# buffer for each eight sessions, beside their data registers.
set kill_drivers {}
for {set group 0} {$group < 4} {incr group} {
  set registers {}
  for {set session [expr {8 * $group}]} {$session < 8 * $group + 8} {incr session} {
    lappend registers [dict get $registers_by_name "u_axil.acc_wdata_q\[$session\]"]
  }
  set point [inst_centre $registers]
  lappend kill_drivers [list [eco_cell $eco_kill_driver [list A $low_bits] $point] \
    [eco_cell $eco_kill_driver [list A $high_bits] $point]]
}

# Each session's kill. The verdict inputs reach the state registers through a few gates of their own, which
# stay as they are. Where the kill takes a QUEUED or WAITING session with no clk_tx reset, other inputs of
# those gates are held at the constants that eco1_overrides.txt gives, which make them give COMMITTED or
# KILLED on a verdict and EXPIRED without one, and inputs of the gates that only the timer uses are held so
# that the timer is cleared.
set tx_reset [register_output u_clk_rst.u_tx_rst_core_sync.sync_q2]
set session_points [dict create]
for {set session 0} {$session < 32} {incr session} {
  set flops {}
  foreach bit {0 1 2} { lappend flops [dict get $registers_by_name "u_sb.state_q\[[expr {3 * $session + $bit}]\]"] }
  dict set session_points $session [inst_centre $flops]
}

set overrides [dict create]
set channel [open $build_dir/eco1_overrides.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 5} continue
  lassign $line session inst_name pin net_name value
  dict lappend overrides $session [list $inst_name $pin $value]
}
close $channel
if {[dict size $overrides] != 32} { fail "held pins given for [dict size $overrides] sessions, not 32" }
set insts_by_name [dict create]
foreach inst [$block getInsts] { dict set insts_by_name [plain_name $inst] $inst }

set held 0
dict for {session session_point} $session_points {
  set state_bits {}
  foreach bit {0 1 2} { lappend state_bits [register_output "u_sb.state_q\[[expr {3 * $session + $bit}]\]"] }
  lassign $state_bits state0_n state1_n state2_n
  set data_register [dict get $registers_by_name "u_axil.acc_wdata_q\[$session\]"]
  set data_point [inst_centre [list $data_register]]
  lassign [lindex $kill_drivers [expr {$session / 8}]] low_group high_group
  set kill_near [eco_cell $eco_kill_select [list A $low_group B $high_group C [output_net $data_register]] $data_point]
  # repeaters every eco_repeater_span along the way, the first beside the decode
  lassign $data_point x0 y0
  lassign $session_point x1 y1
  set stages [expr {max(1, int(ceil([microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] / $eco_repeater_span)))}]
  set kill $kill_near
  for {set stage 0} {$stage < $stages} {incr stage} {
    set point [list [expr {$x0 + ($x1 - $x0) * $stage / $stages}] [expr {$y0 + ($y1 - $y0) * $stage / $stages}]]
    set kill [eco_cell $eco_kill_repeater [list A $kill] $point]
  }
  set queued_or_waiting [eco_cell $eco_xor [list A $state0_n B $state1_n] $session_point]
  set killable [eco_cell $eco_killable [list A $state2_n B $queued_or_waiting \
    C [nearest_repeater_net $tx_reset 1 $session_point]] $session_point]
  set taken [eco_cell $eco_kill_taken [list A $kill B $killable] $session_point]
  set taken_n [eco_cell $eco_kill_inverter [list A $taken] $session_point]

  # held inputs of the verdict's and the timer's gates, one gate for each net held
  set held_nets [dict create]
  foreach entry [dict get $overrides $session] {
    lassign $entry inst_name pin value
    if {![dict exists $insts_by_name $inst_name]} { fail "no instance $inst_name" }
    set iterm [[dict get $insts_by_name $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { fail "$inst_name has no pin $pin" }
    set net [$iterm getNet]
    set key [list [$net getName] $value]
    if {![dict exists $held_nets $key]} {
      if {$value} {
        dict set held_nets $key [eco_cell $eco_hold_high [list A $net B $taken] [pin_centre [list $iterm]]]
      } else {
        dict set held_nets $key [eco_cell $eco_hold_low [list A $net B $taken_n] [pin_centre [list $iterm]]]
      }
    }
    move_pin $iterm [dict get $held_nets $key]
    incr held
  }
}
puts "eco1: $held pins of the verdict and timer gates held for the kill"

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
set channel [open $build_dir/eco1_fill_taken.txt w]
puts $channel [join [lsort $removed_fill] \n]
close $channel
puts "eco1: [dict size $touched_nets] nets to route"

check_placement
write_db $build_dir/eco1_edit.odb
write_def $build_dir/eco1_edit.def
