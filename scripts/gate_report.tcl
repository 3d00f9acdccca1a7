# usage: STAGE=name [SPEF=file] [OUT=file] layout-tool scripts/gate_report.tcl
# Each clock gate of clk_core at SS: its cell, place, load and own delay, against its registers and the free ones.
source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
source flow/clock_procs.tcl
source signoff/skew_schedule.tcl
set stage $::env(STAGE)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$report_dir/gates_$stage.tsv"}]

read_db $build_dir/$stage.odb
read_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
set_propagated_clock [all_clocks]

# registers behind a gate, through the buffers of its own branch
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads_of $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {![string match ICG* $master]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc um {dbu} { expr {$dbu / 1000.0} }

proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { set box [[$iterm getInst] getBBox]; set x [$box xMin]; set y [$box yMin] }
    lappend xs $x
    lappend ys $y
  }
  expr {[um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}
}

set gated {}
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  if {"clk_core" ni [lmap item [get_property $clock_pin clocks] { get_name $item }]} continue
  set registers [gated_registers $inst]
  if {![llength $registers]} continue
  foreach iterm $registers { dict set gated [$iterm getId] 1 }
  set output [$inst findITerm GCLK]
  set output_net [$output getNet]
  set times [lmap iterm $registers { arrival [sta::db_to_sta_pin $iterm] }]
  lassign [centre $registers] cx cy
  set box [$inst getBBox]
  set distance [um [expr {abs([$box xMin] - $cx) + abs([$box yMin] - $cy)}]]
  set input_net [[$inst findITerm CLK] getNet]
  set driver [net_driver $input_net]
  set driver_name [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
  set clock_arrival [arrival $clock_pin]
  set gate_arrival [arrival [sta::db_to_sta_pin $output]]
  lappend rows [list [plain_name $inst] [[$inst getMaster] getName] \
    [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]] [llength $registers] [format %.1f $distance] \
    [llength [loads_of $output_net]] [format %.1f [net_length $output_net]] \
    [format %.1f [get_property [sta::db_to_sta_pin $output] slew_max_rise]] \
    $driver_name [llength [loads_of $input_net]] [format %.1f [net_length $input_net]] \
    [format %.1f $clock_arrival] [format %.1f [expr {$gate_arrival - $clock_arrival}]] \
    [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
    [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]]]
}

set free {}
foreach pin [domain_pins clk_core] {
  if {[dict exists $gated [[sta::sta_to_db_pin $pin] getId]]} continue
  lappend free [arrival $pin]
}
set mean [domain_mean clk_core]

set channel [open $out w]
puts $channel "# $stage: clk_core mean [format %.1f $mean], free registers [llength $free] from [format %.1f [tcl::mathfunc::min {*}$free]] to [format %.1f [tcl::mathfunc::max {*}$free]], gates [llength $rows]"
puts $channel [join {gate cell x_um y_um registers distance_um gclk_loads gclk_um gclk_slew clk_driver clk_loads clk_um clk_arrival gate_delay registers_mean registers_min registers_max} \t]
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts "gate_report $stage: [llength $rows] gates, written to $out"
