source flow/settings.tcl
source flow/common.tcl
source flow/scan_procs.tcl
read_db $build_dir/place_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $port_buffer]

# scan flops by clock, with their places
foreach inst [$block getInsts] {
  if {![is_scan_register [[$inst getMaster] getName]]} continue
  set clock [clock_of $inst]
  if {$clock eq ""} { fail "no clock root found for [plain_name $inst]" }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
}
set total 0
foreach clock [array names flops] { incr total [llength $flops($clock)] }

set clocks [lsort [array names flops]]
set counts [lmap clock $clocks { llength $flops($clock) }]
# chains never mix clocks, and each clock has at least one
foreach clock $clocks share [share_chains $counts $scan_chain_count] { set chains($clock) $share }

# Each clock's flops are cut into vertical stripes of equal count, one chain each, and a chain runs back and
# forth across its stripe, band by band, eight rows to a band.
set band [dbu [expr {8 * $row_height}]]
set chain_index 0
set report [open $report_dir/scan_chains.rpt w]
foreach clock $clocks {
  set sorted [lsort -integer -index 1 $flops($clock)]
  set count [llength $sorted]
  for {set stripe 0} {$stripe < $chains($clock)} {incr stripe} {
    set first [expr {$stripe * $count / $chains($clock)}]
    set last [expr {($stripe + 1) * $count / $chains($clock) - 1}]
    set members {}
    foreach entry [lrange $sorted $first $last] {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 == 0 ? $x : -$x}]
      lappend members [list $inst $row $key]
    }
    set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]

    # scan input port, through a buffer, to the first flop
    set in_port [$block findBTerm "$scan_in_port\[$chain_index\]"]
    set out_port [$block findBTerm "$scan_out_port\[$chain_index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { fail "no scan port for chain $chain_index" }
    set in_net [$in_port getNet]
    set feed [odb::dbNet_create $block "scan_chain_${chain_index}_in"]
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain_index"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $feed
    set pin_x [[$in_port getBBox] xMin]
    set pin_y [[$in_port getBBox] yMin]
    $in_buffer setLocation $pin_x $pin_y
    $in_buffer setPlacementStatus PLACED

    set previous $feed
    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # last flop to the scan output port through a buffer, in place of the tie that held it low
    set out_net [$out_port getNet]
    set driver [net_driver $out_net]
    if {$driver eq ""} { fail "scan output $chain_index has no driver" }
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} { fail "scan output $chain_index is driven by [plain_name $tie]" }
    odb::dbInst_destroy $tie
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    set pin_x [[$out_port getBBox] xMin]
    set pin_y [[$out_port getBBox] yMin]
    $out_buffer setLocation $pin_x $pin_y
    $out_buffer setPlacementStatus PLACED

    set length [llength $members]
    puts $report "chain $chain_index $clock $length [plain_name [lindex $members 0 0]] [plain_name [lindex $members end 0]]"
    lappend lengths $length
    incr chain_index
  }
}
close $report

global_connect
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {1.0 - double($shortest) / $longest}]
puts "scan: $total flops in $chain_index chains, $shortest to $longest long, spread [format %.1f [expr {100 * $spread}]]%"
if {$spread > $scan_balance_limit} {
  puts "scan: the chains are not balanced within [expr {round(100 * $scan_balance_limit)}]%, because no chain may mix clocks"
}
foreach clock $clocks { puts "  $clock: [llength $flops($clock)] flops in $chains($clock) chains" }
write_verilog -remove_cells {TAPCELL*} $build_dir/stitched.v
write_def $build_dir/stitched.def
save_stage scan_stitch
