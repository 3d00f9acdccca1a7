# usage: MODE=func|shift CORNER=slow|fast; the mode's constraints as resolved on the built tree, standing alone
source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
read_db $build_dir/fill.odb
foreach file [concat [dict get [list slow $slow_libs fast $fast_libs] $corner] $macro_libs] { read_liberty $file }
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build_dir/ofe_top.spef

# Port budgets count from a reference arrival of their clock. At SS the functional clocks take the 325 ps that
# the neighbours build; the scan clock, and every clock at FF, take this layout's measured mean.
set references {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  if {$corner eq "slow" && $name in {clk_core clk_cfg clk_tx}} {
    set reference $insertion_target
  } else {
    set reference [format %.1f [mean_clock_arrival $name]]
  }
  dict set references $name $reference
}

file mkdir $build_dir/views
set resolved $build_dir/views/ofe_top_${mode}_$corner.resolved.sdc
write_sdc $resolved
set source [open $resolved]
set lines [split [read $source] \n]
close $source

# A delay against a reference pin becomes a number against the ideal edge. It is marked as holding the source
# latency, because clk_cfg would otherwise add its generated clock's latency from the clk_core port to every
# port delay, about 170 ps at SS.
set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
set written {}
set moved 0
foreach line $lines {
  if {[regexp $pattern $line -> command direction value clock options ports]} {
    if {![dict exists $references $clock]} { fail "handoff_sdc: no reference for $clock" }
    set reference [dict get $references $clock]
    set value [expr {$direction eq "input" ? $value + $reference : $value - $reference}]
    set line [format "%s %.4f -source_latency_included -clock \[get_clocks {%s}\] %s%s" $command $value $clock \
      $options $ports]
    incr moved
  }
  lappend written $line
}

set text [join $written \n]
foreach word {-reference_pin ^\s*source ^\s*proc mean_clock_arrival at_mean_arrival} {
  if {[regexp -line -- $word $text]} { fail "handoff_sdc: '$word' is left in the $mode constraints" }
}
if {!$moved} { fail "handoff_sdc: no port delay against a reference pin in the $mode constraints" }

set target [open $build_dir/views/ofe_top_${mode}_$corner.sdc w]
puts $target "# $mode mode at [dict get {slow SS fast FF} $corner]. Port delays count from the ideal clock edge and hold"
puts $target "# the reference arrival of their clock at the registers:"
dict for {name reference} $references { puts $target "#   $name $reference ps" }
puts $target $text
close $target
file delete $resolved
puts "handoff_sdc: $mode $corner, $moved port delays, references $references"
