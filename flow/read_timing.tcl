# usage: MODE=func|shift CORNER=slow|fast sta -exit flow/read_timing.tcl [VIEW_SDC=file]
# The hand-off netlist, parasitics and constraints of one mode and corner, read as the chip's timing reads them.
source flow/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ofe_top"}]
set views $build_dir/views
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views/ofe_top_${mode}_$corner.sdc"}]
set record [expr {[info exists ::env(RECORD_DIR)] ? $::env(RECORD_DIR) : "$views/read"}]

proc fail {message} {
  puts "FAIL: read timing $::mode $::corner: $message"
  exit 1
}

# A hand-off SDC stands alone, so it neither sources a file nor defines a command.
if {![file exists $sdc]} { fail "no $sdc" }
set channel [open $sdc]
set text [read $channel]
close $channel
foreach {pattern what} {{^\s*source\M} "sources a file" {^\s*proc\M} "defines a command"
                        {-reference_pin} "names a reference pin" {^\s*package\M} "loads a package"} {
  if {[regexp -line -- $pattern $text]} { fail "$sdc $what" }
}
if {![regexp -line {^\s*set_input_delay\M} $text]} { fail "$sdc sets no input delay" }

foreach file [concat [dict get [list slow $slow_libs fast $fast_libs] $corner] $macro_libs] { read_liberty $file }
if {[catch {read_verilog $views/ofe_top.v} message]} { fail "the netlist does not read: $message" }
if {![link_design ofe_top]} { fail "the netlist does not link" }
if {[catch {read_sdc $sdc} message]} { fail "$sdc does not read: $message" }
if {[catch {read_spef $views/ofe_top.spef} message]} { fail "the parasitics do not read: $message" }

set expected [dict get {func {clk_cfg clk_core clk_tx} shift scan_clk} $mode]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne $expected} { fail "clocks $clocks, expected $expected" }

# Drivers without parasitics count only where the net has a load: unconnected outputs and unloaded tree
# leaves have no wire.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { incr unannotated }
}
if {$unannotated} { fail "$unannotated loaded nets have no parasitics" }

with_output_to_variable report { check_setup -unconstrained_endpoints }
set unconstrained [expr {[regexp {There are (\d+) unconstrained endpoints} $report -> count] ? $count : 0}]

proc worst {side} {
  with_output_to_variable report [list report_worst_slack -$side -digits 1]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $report -> slack]} { fail "no $side path is timed" }
  return $slack
}
set setup [worst max]
set hold [worst min]

# worst slack of the paths from and to each group of ports, for the record
proc port_slack {option ports side} {
  with_output_to_variable report [list report_checks $option $ports -path_delay $side -format end -digits 1]
  set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $report] { set slack }]
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}
}
set port_lines {}
foreach pattern {trig_* vd_* st_* eg_* axil_* cfg_phase scan_* *_rst_n} {
  foreach {direction option} {input -from output -to} {
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    set ports [lsearch -all -inline -not -exact $ports [get_ports -quiet scan_clk]]
    if {![llength $ports]} continue
    lappend port_lines "$pattern $direction setup [port_slack $option $ports max] hold [port_slack $option $ports min]"
  }
}

file mkdir $record

# the AXI4-Lite ports one by one in the functional mode, for the run records of a change in that interface
if {$mode eq "func"} {
  set channel [open $record/axil_${mode}_$corner.tsv w]
  puts $channel "port\tdirection\tsetup_ps\thold_ps"
  foreach port [lsort [lmap port [get_ports axil_*] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    puts $channel "$port\t$direction\t[port_slack $option [get_ports $port] max]\t[port_slack $option [get_ports $port] min]"
  }
  close $channel
}

set channel [open $record/netlist_${mode}_$corner.ports w]
puts $channel [join [lsort [lmap port [get_ports *] { get_full_name $port }]] \n]
close $channel

puts "read timing $mode $corner: netlist [llength [get_cells *]] instances and [llength [get_ports *]] ports,\
  clocks [join $clocks {, }], parasitics on every loaded net, worst setup $setup ps, worst hold $hold ps,\
  $unconstrained unconstrained endpoints"
puts "read timing $mode $corner: port slack in ps, [join $port_lines {; }]"
puts "PASS: read timing $mode $corner"
