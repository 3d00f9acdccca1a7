# Both corners in one session: SS for setup and hold, FF for hold. The constraints are read after
# ::clock_tree_built is set, so that port budgets count from the built tree.
proc read_corners {} {
  global slow_libs fast_libs macro_libs platform_dir clock_wire_layer
  define_corners slow fast
  foreach file [concat $slow_libs $macro_libs] { read_liberty -corner slow $file }
  foreach file [concat $fast_libs $macro_libs] { read_liberty -corner fast $file }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
}

proc report_corner_summary {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    puts $channel "$corner setup_wns [format %.1f [worst_slack -max -corner $corner]] setup_tns [format %.1f [total_negative_slack -max -corner $corner]]"
    puts $channel "$corner hold_wns [format %.1f [worst_slack -min -corner $corner]] hold_tns [format %.1f [total_negative_slack -min -corner $corner]]"
  }
  close $channel
  puts [exec cat $file]
}
