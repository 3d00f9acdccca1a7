# usage: openroad -exit flow/read_netlist_pg.tcl; the power-aware netlist as the chip's layout links it for LVS
source flow/settings.tcl
source flow/common.tcl
set views $build_dir/views
set netlist $views/ofe_top_pg.v
set record [expr {[info exists ::env(RECORD_DIR)] ? $::env(RECORD_DIR) : "$views/read"}]

# The cells come from their LEF alone: the SRAM Liberty views have no supply pins, so a link through them
# would drop the macros' supply connections.
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
if {![file exists $netlist]} { fail "read power netlist: no $netlist" }
if {[catch {read_verilog $netlist} message]} { fail "read power netlist: $netlist does not read: $message" }
if {[catch {link_design ofe_top} message]} { fail "read power netlist: $netlist does not link: $message" }

set block [ord::get_db_block]
set instances [$block getInsts]
if {![llength $instances]} { fail "read power netlist: no instance" }
set failures {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "read power netlist: no net $name" }
  if {![llength [$net getBTerms]]} { lappend failures "$name is no port" }
}
set unpowered 0
foreach inst $instances {
  foreach name {VDD VSS} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
      incr unpowered
      if {$unpowered <= 10} { lappend failures "[$inst getName]/$name is not on $name" }
    }
  }
}

set signals [lsort [lmap bterm [$block getBTerms] {
  if {[$bterm getName] in {VDD VSS}} continue
  $bterm getName
}]]
file mkdir $record
set channel [open $record/netlist_pg.ports w]
puts $channel [join $signals \n]
close $channel

foreach failure $failures { puts "FAIL: read power netlist: $failure" }
if {[llength $failures]} { exit 1 }
set macros [llength [lsearch -all -inline -regexp [lmap inst $instances { [$inst getMaster] isBlock }] 1]]
puts "read power netlist: [llength $instances] instances ($macros macros), each with VDD and VSS on the supply ports,\
  [llength $signals] signal ports"
puts "PASS: read power netlist $netlist"
