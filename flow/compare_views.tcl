# usage: MODE=func|shift CORNER=slow|fast NETLIST=file SPEF=file FLAT=file [LOAD=fF] [SLEW=ps] [RESETS=ports]
# Flat timing of the routed netlist, measured arc by arc as the timing model states it: every port clock
# propagated from an ideal edge at its port, no input driver, LOAD on every output and SLEW at every input.
# Each kind of arc is measured as the model writer measures it (see the integration notes, Timing models
# against flat timing): checks with the derates, delays and clock tree without them, pulse width without
# reconvergence pessimism removal, reset pins with their clock latency.
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set mode $::env(MODE)
set corner $::env(CORNER)
set flat $::env(FLAT)
set load [expr {[info exists ::env(LOAD)] ? $::env(LOAD) : 10.0}]
set slew [expr {[info exists ::env(SLEW)] ? $::env(SLEW) : 0.0}]
set reset_names [expr {[info exists ::env(RESETS)] ? $::env(RESETS) : {}}]

proc fail {message} {
  puts "FAIL: compare views $::mode $::corner: $message"
  exit 1
}

foreach file [concat [dict get [list slow $slow_libs fast $fast_libs] $corner] $macro_libs] { read_liberty $file }
if {[catch {read_verilog $::env(NETLIST)} message]} { fail "the netlist does not read: $message" }
if {![link_design ofe_top]} { fail "the netlist does not link" }

# The constraints as the model writer reads them, without set_driving_cell. The port delays go too, because
# each arc below is measured from a delay of its own.
set copy_dir [file rootname $flat]_constraints
file mkdir $copy_dir
foreach file [glob constraints/*.sdc] {
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set target [open $copy_dir/[file tail $file] w]
  puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M}] \n]
  close $target
}
set ::clock_tree_built 1
read_sdc $copy_dir/$mode.sdc
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF)} message]} { fail "the parasitics do not read: $message" }
set_load $load [all_outputs]
set_input_transition $slew [all_inputs]
set resets {}
foreach name $reset_names {
  set port [get_ports -quiet $name]
  if {![llength $port]} { fail "no reset port $name" }
  lappend resets $port
}

# port clock of every clock: itself on a port, or the clock port that drives a generated clock's source
set port_clock {}
set periods {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {[$source is_top_level_port]} {
      dict set port_clock [get_name $clock] [get_name $clock]
      dict set periods [get_name $clock] [$clock period]
    }
  }
}
foreach clock [all_clocks] {
  if {[dict exists $port_clock [get_name $clock]]} continue
  set fanin [lmap pin [get_fanin -to [$clock sources] -startpoints_only] { get_full_name $pin }]
  foreach name [dict keys $periods] {
    if {$name in $fanin} { dict set port_clock [get_name $clock] $name }
  }
  if {![dict exists $port_clock [get_name $clock]]} { fail "no clock port drives [get_name $clock]" }
}

# Every check is taken at a rising edge, one period after launch for setup and at the launch edge for hold.
if {[llength [all_registers -fall_clock [all_clocks]]] || [llength [all_registers -level_sensitive]]} {
  fail "falling-edge registers or latches, which this comparison does not time"
}

set rows {}
proc row {kind port clock edge transition side value} {
  lappend ::rows [join [list $kind $port $clock $edge $transition $side [format %.3f [sta::time_sta_ui $value]]] \t]
}

# {clock edge time} of each path through a pin, the latest or earliest, by port clock and edge
proc clocked_times {pin transition side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
    if {![dict exists $::port_clock $clock]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    set key [list [dict get $::port_clock $clock] $edge]
    if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
      dict set found $key $time
    }
  }
  $paths finish
  return $found
}

# clock checks, with the constraints' uncertainty as the model writer counts it
dict for {clock period} $periods {
  set minimum [sta::find_clk_min_period [sta::find_clock $clock] 1]
  row minimum_period $clock $clock rise rise max $minimum
  row minimum_period $clock $clock rise fall max $minimum
}

# The pulse that a port must give, from each register's pulse check: a pulse at a generated clock's register
# shrinks by as much as the port's pulse does. The writer keeps the derated edges' full spread here, so clock
# reconvergence pessimism removal is off for this report only.
set pulse_report [file rootname $flat]_pulse.rpt
set ::sta_crpr_enabled 0
report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 4 > $pulse_report
set ::sta_crpr_enabled 1
set channel [open $pulse_report]
set pulses {}
set clock ""
set checks 0
set read 0
while {[gets $channel line] >= 0} {
  if {[regexp {^Pin: } $line]} { incr checks }
  if {$clock eq "" && [regexp {clock (\S+) \((?:rise|fall) edge\)} $line -> clock]} continue
  regexp {required pulse width \((high|low)\)} $line -> level
  if {![regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} continue
  set primary [dict get $port_clock $clock]
  set waveform [lmap time [[sta::find_clock $primary] waveform] { sta::time_sta_ui $time }]
  set high [expr {[lindex $waveform 1] - [lindex $waveform 0]}]
  set period [sta::time_sta_ui [dict get $periods $primary]]
  set width [expr {$level eq "high" ? $high - $slack : $period - $high - $slack}]
  set key [list $primary [expr {$level eq "high" ? "rise" : "fall"}]]
  if {![dict exists $pulses $key] || $width > [dict get $pulses $key]} { dict set pulses $key $width }
  set clock ""
  incr read
}
close $channel
if {!$checks || $read != $checks} { fail "$read of the $checks pulse width checks in $pulse_report read" }
dict for {key width} $pulses {
  lassign $key clock level
  row min_pulse_width $clock $clock rise $level max [sta::time_ui_sta $width]
}

# The block's own bound on each reset wire, from the pin to the synchronizer with the clock latency ignored.
# The model cannot state it, so it is checked here and not compared.
foreach port $resets {
  foreach transition {rise fall} {
    foreach end [find_timing_paths -from $port -${transition}_from $port -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_path_delay]} continue
      set clock [get_name [$end target_clk]]
      set margin [$end margin]
      row reset_wire [get_full_name $port] $clock rise $transition max [expr {[$end data_arrival_time] + $margin}]
      row reset_limit [get_full_name $port] $clock rise $transition max [expr {[$end data_required_time] + $margin}]
    }
  }
}

# Port arcs without the block's uncertainty, which the chip adds to the model's checks.
set_clock_uncertainty 0 [all_clocks]
sta::find_requireds

# Setup and hold of each input against each port clock: an input delay of 0 on that clock, and paths into
# the registers of other port clocks cut. The slack at the input pin is that of its worst path. The reset
# pins lose their latency-free bound here, because the writer times them as ordinary recovery checks.
if {[llength $resets]} { unset_path_exceptions -setup -from $resets }
set inputs [all_inputs -no_clocks]
dict for {launch period} $periods {
  set others [lmap clock [all_clocks] {
    if {[dict get $port_clock [get_name $clock]] eq $launch} continue
    set clock
  }]
  set_input_delay 0 -clock $launch $inputs
  if {[llength $others]} { set_false_path -from [get_clocks $launch] -to $others }
  sta::find_requireds
  foreach input $inputs {
    set vertex [lindex [[sta::get_port_pin $input] vertices] 0]
    foreach transition {rise fall} {
      foreach side {max min} {
        set worst ""
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock] || $clock ne $launch} continue
          set slack [$path slack]
          # no required time, so unconstrained
          if {abs($slack) > 1.0} continue
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        $paths finish
        if {$worst eq ""} continue
        if {$side eq "max"} {
          set kind [expr {$input in $resets ? "reset_setup" : "setup"}]
          row $kind [get_full_name $input] $launch rise $transition max [expr {$period - $worst}]
        } else {
          row hold [get_full_name $input] $launch rise $transition min [expr {-$worst}]
        }
      }
    }
  }
  unset_input_delay -clock $launch $inputs
  if {[llength $others]} { unset_path_exceptions -from [get_clocks $launch] -to $others }
}

# Delay arcs and clock tree without derates, as the writer leaves them.
unset_timing_derate
sta::find_requireds

# clock to output and output transition
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {max min} {
      dict for {key time} [clocked_times $pin $transition $side] {
        lassign $key clock edge
        row clock_to_output [get_full_name $port] $clock $edge $transition $side $time
        row output_transition [get_full_name $port] $clock $edge $transition $side [$vertex slew $transition $side]
      }
    }
  }
}

# clock tree: the earliest and latest arrival at a register or macro clock pin
set tree {}
foreach pin [all_registers -clock_pins] {
  foreach transition {rise fall} {
    foreach side {min max} {
      dict for {key time} [clocked_times $pin $transition $side] {
        lassign $key clock edge
        if {$edge ne $transition} continue
        set key [list $clock $transition $side]
        if {![dict exists $tree $key] || ($side eq "max" ? $time > [dict get $tree $key] : $time < [dict get $tree $key])} {
          dict set tree $key $time
        }
      }
    }
  }
}
dict for {key time} $tree {
  lassign $key clock transition side
  row clock_tree $clock $clock rise $transition $side $time
}

set channel [open $flat w]
puts $channel "# mode $mode corner $corner load $load slew $slew resets [expr {[llength $reset_names] ? [join $reset_names ,] : "none"}] netlist $::env(NETLIST) spef $::env(SPEF)"
puts $channel [join $rows \n]
puts $channel "# end, [llength $rows] arcs"
close $channel
puts "compare views $mode $corner: [llength $rows] arcs measured flat into $flat"
