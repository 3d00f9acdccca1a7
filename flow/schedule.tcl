source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
source flow/eco_procs.tcl
source flow/clock_procs.tcl
source [expr {[info exists ::env(SKEW_SCHEDULE)] ? $::env(SKEW_SCHEDULE) : "signoff/skew_schedule.tcl"}]

# Clock ECO on the routed database: the divider gate's branch takes delay from the clk_cfg root pads.
# The gate's branch is built of low-Vt buffers, whose delay at FF is a smaller share of their delay at SS than
# the tree's is, so a gate set to its offset at SS lands early at FF. Delay cells in front of the gate's
# clock pin move it later at both corners. As many pads at the clk_cfg root, the last ones before its tree,
# come out, so that clk_cfg stays where the tree put it in the functional mode; and, since those pads also
# carried scan_clk in shift mode, delay cells go in front of the cfg mux's scan input. The cells are given
# by the variant's settings (schedule_gate_delay, schedule_cfg_pads_moved, schedule_scan_delay). Threshold
# swaps after the route give back setup that the new wires' coupling took from the paths next to them.
foreach name {schedule_gate_delay schedule_cfg_pads_moved schedule_scan_delay schedule_vt_swaps} {
  if {![info exists $name]} { fail "schedule: the layout variant sets no $name" }
}

read_stage hold
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
report_schedule "before the clock ECO (placement estimate, SS)" $report_dir/schedule_before.rpt

# the clk_cfg root pads, from the mux's output to the tree's root buffer
proc cfg_root_pads {} {
  global clock_mux_outputs
  set mux [find_instance [dict get $clock_mux_outputs clk_cfg]]
  set net [[$mux findITerm Y] getNet]
  set pads {}
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match clk_cfg_pad_buffer_* [$inst getName]]} break
    lappend pads $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $pads
}

# delay cells in a chain in front of one input pin, placed beside it
proc chain_before {iterm masters prefix} {
  set net [$iterm getNet]
  set added {}
  foreach master $masters {
    set buffer [add_buffer $net [list $iterm] $master $prefix [[$iterm getInst] getLocation]]
    keep $buffer
    lappend added [$buffer getName]
    set net [[$buffer findITerm Y] getNet]
  }
  return $added
}

set snapshot [instance_snapshot]
global_route -start_incremental

set gate_pin [lindex [schedule_iterms divider_gate] 0]
set added [chain_before $gate_pin $schedule_gate_delay schedule_gate]

set pads [cfg_root_pads]
if {[llength $pads] < $schedule_cfg_pads_moved} {
  fail "schedule: clk_cfg has [llength $pads] root pads, fewer than the $schedule_cfg_pads_moved to move"
}
set dropped {}
set reconnected {}
foreach pad [lrange $pads end-[expr {$schedule_cfg_pads_moved - 1}] end] {
  lappend dropped [$pad getName]
  lappend reconnected [[$pad findITerm A] getNet]
  drop_buffer $pad
}

set mux [find_instance [dict get $clock_mux_outputs clk_cfg]]
set scan_pin [$mux findITerm B1]
if {$scan_pin eq "NULL"} { fail "schedule: the clk_cfg mux has no B1 pin" }
lappend added {*}[chain_before $scan_pin $schedule_scan_delay schedule_scan]

detailed_placement
check_placement
# the nets that lost a pad join another pin, so their wires go too
foreach net $reconnected {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
unroute_touched $snapshot
global_route -end_incremental
detailed_route -output_drc $report_dir/schedule_drc.rpt -verbose 1

# Threshold swaps of the variant's settings (schedule_vt_swaps: instance and master), after the route: the
# flavours of one cell share their outline and pins, so the wires stay as they are.
set swapped {}
foreach {name master_name} $schedule_vt_swaps {
  set inst [find_instance $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "schedule: no cell $master_name" }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    fail "schedule: $master_name has another outline than [$old getName] of $name"
  }
  $inst swapMaster $master
  lappend swapped "$name [$old getName] to $master_name"
}
global_connect
save_stage schedule

set channel [open $report_dir/schedule_edits.rpt w]
puts $channel "added [llength $added]: [join $added { }]"
puts $channel "dropped [llength $dropped]: [join $dropped { }]"
puts $channel "swapped [llength $swapped]: [join $swapped {, }]"
close $channel
puts [exec cat $report_dir/schedule_edits.rpt]
estimate_parasitics -placement
report_schedule "after the clock ECO (placement estimate, SS)" $report_dir/schedule_after.rpt
