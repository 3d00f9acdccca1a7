# usage: MODE=func|shift CORNER=slow|fast sta -exit flow/read_model.tcl
# The timing model of one mode and corner, read and instantiated as the chip's timing does.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ofe_top"}]
set views $build_dir/views
set mode $::env(MODE)
set corner $::env(CORNER)
set library ofe_top_${mode}_$corner
set model [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/$library.lib"}]
set record [expr {[info exists ::env(RECORD_DIR)] ? $::env(RECORD_DIR) : "$views/read"}]

proc fail {message} {
  puts "FAIL: read model $::mode $::corner: $message"
  exit 1
}

if {![file exists $model]} { fail "no $model" }
if {[catch {read_liberty $model} message]} { fail "$model does not read: $message" }
set cell [get_lib_cells -quiet $library/ofe_top]
if {$cell eq ""} { fail "$model holds no cell ofe_top in library $library" }

# arcs by kind, and the clock pins that the checks refer to
set roles {}
set clocks {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr roles $role
  if {$role in {setup hold}} { dict set clocks [get_name [$arc_set from]] 1 }
}
foreach role {setup hold {Reg Clk to Q}} {
  if {![dict exists $roles $role]} { fail "the model has no $role arc" }
}
set expected [dict get {func {clk_core clk_tx} shift scan_clk} $mode]
if {[lsort [dict keys $clocks]] ne $expected} { fail "checks against [lsort [dict keys $clocks]], expected $expected" }

# a top that holds the block, with the ports of the hand-off netlist
set ports {}
set declarations {}
set channel [open $views/ofe_top.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\w+);} $line -> direction range name]} {
    lappend ports $name
    lappend declarations $line
  }
}
close $channel
if {![llength $ports]} { fail "no port in the module header of $views/ofe_top.v" }
file mkdir $record
set top $record/model_top_${mode}_$corner.v
set channel [open $top w]
puts $channel "module handoff_top ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  ofe_top u_block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
if {![link_design handoff_top]} { fail "the model does not link under a top" }
set bits [llength [get_ports *]]
set connected [llength [get_pins u_block/*]]
if {$connected != $bits} { fail "$connected of the $bits ports of the netlist reach the model" }

# Clocks of the hand-off constraints on their ports; the data ports at the edge, to see that paths are timed.
set sdc $views/ofe_top_${mode}_$corner.sdc
set channel [open $sdc]
set text [read $channel]
close $channel
set created 0
set pattern {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]}
foreach {line name period port} [regexp -all -inline -line $pattern $text] {
  create_clock -name $name -period $period [get_ports $port]
  incr created
}
if {!$created} { fail "no clock on a port in $sdc" }
set reference [lindex [all_clocks] 0]
set_input_delay 0 -clock $reference [all_inputs -no_clocks]
set_output_delay 0 -clock $reference [all_outputs]
foreach side {max min} {
  with_output_to_variable report [list report_worst_slack -$side -digits 1]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $report -> slack($side)]} { fail "no $side path through the model is timed" }
}

puts "read model $mode $corner: library $library, [dict get $roles setup] setup, [dict get $roles hold] hold and\
  [dict get $roles {Reg Clk to Q}] clock-to-output arcs on [join $expected {, }], $connected pins linked"
puts "PASS: read model $mode $corner"
