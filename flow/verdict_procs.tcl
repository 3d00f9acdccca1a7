# The vd_* ports have no minimum input delay, so the verdict cone's short arcs need hold delay. It belongs on
# those arcs' own gate inputs, not on a net that a setup-critical verdict path crosses (the pin's net, the
# input buffer's trunk, a shared D pin).

# worst setup slack from a vd_* port
proc worst_verdict_slack {} {
  set paths [find_timing_paths -from [get_ports vd_*] -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { fail "verdict: no timed path from vd_*" }
  get_property [lindex $paths 0] slack
}

# cells on the vd_* paths within the window of the worst setup slack
proc verdict_cells {window} {
  set worst [worst_verdict_slack]
  set paths [find_timing_paths -from [get_ports vd_*] -path_delay max -slack_max [expr {$worst + $window}] \
    -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint]
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
      dict set cells [get_name [get_cells -of_objects $pin]] 1
    }
  }
  puts [format "verdict: worst vd_* setup slack %.1f ps, %d paths within %.0f ps through %d cells" \
    $worst [llength $paths] $window [dict size $cells]]
  dict keys $cells
}

proc hold_buffers_among {cells} {
  lsearch -all -inline -regexp $cells {^hold(_arc)?\d+$}
}

# Hold buffers come off the verdict paths within the window, and hold repair then keeps every path's setup
# slack at the window's top. Hold repair still lets a few buffers onto such paths, or brings paths with
# buffers into the window, so these come off again, and the arcs left short are padded on their own inputs.
proc repair_hold_off_verdict {window hold_margin setup_margin report} {
  set removed [hold_buffers_among [verdict_cells $window]]
  if {[llength $removed]} { remove_buffers {*}[get_cells $removed] }
  set margin [expr {max($setup_margin, [worst_verdict_slack] + $window)}]
  puts [format "verdict: %d hold buffers off, hold repair keeps %.1f ps of setup slack" [llength $removed] $margin]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $margin
  set slipped [hold_buffers_among [verdict_cells $window]]
  if {[llength $slipped]} { remove_buffers {*}[get_cells $slipped] }
  puts "verdict: [llength $slipped] hold buffers off again"
  set padded [pad_verdict_arcs $window $hold_margin]
  # later pads can bring an earlier one into the window
  for {set round 1} {$round <= 3} {incr round} {
    set left [hold_buffers_among [verdict_cells $window]]
    if {![llength $left]} break
    remove_buffers {*}[get_cells $left]
    lappend slipped {*}$left
    incr padded [pad_verdict_arcs $window $hold_margin]
  }
  set exceptions [pad_verdict_exceptions $::verdict_hold_floor BUFx2_ASAP7_75t_R]
  set left [hold_buffers_among [verdict_cells $window]]
  set channel [open $report w]
  puts $channel "window_ps $window"
  puts $channel "hold_buffers_removed [expr {[llength $removed] + [llength $slipped]}]"
  puts $channel "hold_repair_setup_margin_ps [format %.1f $margin]"
  puts $channel "short_arcs_padded $padded"
  puts $channel "exceptions [llength $exceptions]"
  puts $channel "worst_verdict_setup_ps [format %.1f [worst_verdict_slack]]"
  puts $channel "worst_verdict_hold_ps [format %.1f [worst_verdict_hold]]"
  puts $channel "hold_buffers_on_verdict_paths [llength $left]"
  foreach buffer $left { puts $channel "  $buffer" }
  close $channel
  puts "verdict: [llength $left] hold buffers on the verdict paths after hold repair"
}

proc worst_verdict_hold {} {
  set paths [find_timing_paths -from [get_ports vd_*] -path_delay min -group_path_count 1 -sort_by_slack]
  get_property [lindex $paths 0] slack
}

# Hold repair leaves a vd_* short arc short where its only branch point is a net that a critical path
# drives. A hold buffer goes in front of the arc's own gate input nearest the capturing pin, and drives that
# input alone. It stays only if the paths through it keep their setup slack above the window, and a faster
# buffer is tried where the slowest does not fit.
set verdict_pad_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
proc pad_verdict_arcs {window hold_margin} {
  global verdict_pad_buffers
  set top [expr {[worst_verdict_slack] + $window}]
  set added 0
  set tried [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -from [get_ports vd_*] -path_delay min -slack_max $hold_margin \
      -group_path_count 10000 -endpoint_path_count 1]
    set inserted 0
    foreach path $paths {
      set points [get_property $path points]
      set done 0
      for {set index [expr {[llength $points] - 1}]} {$index > 0 && !$done} {incr index -1} {
        set pin [get_property [lindex $points $index] pin]
        set name [get_full_name $pin]
        if {[get_ports -quiet $name] ne "" || [get_property $pin direction] ne "input"} continue
        if {[dict exists $tried $name] || [get_property $pin slack_max] < $top} continue
        dict set tried $name 1
        foreach cell $verdict_pad_buffers {
          insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_arc -net_name hold_arc_net
          set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
          if {[get_property [get_pins -of_objects $buffer -filter "direction == input"] slack_max] >= $top} {
            set done 1
            break
          }
          remove_buffers $buffer
        }
      }
      if {$done} { incr inserted }
    }
    incr added $inserted
    if {!$inserted} break
  }
  puts "verdict: $added hold buffers on short arcs' own inputs"
  return $added
}

# An arc that no buffer outside the window can pad, because its own branch is too short, takes a hold buffer
# at the input of its path with the most setup slack. Each such buffer is an exception to the window rule.
proc pad_verdict_exceptions {hold_floor buffer_cell} {
  set added {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set paths [find_timing_paths -from [get_ports vd_*] -path_delay min -slack_max $hold_floor \
      -group_path_count 10000 -endpoint_path_count 1]
    if {![llength $paths]} break
    foreach path $paths {
      set target ""
      set most -1e9
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin slack_max] <= $most} continue
        set target $pin
        set most [get_property $pin slack_max]
      }
      if {$target eq "" || [endpoint_hold [get_property $path endpoint]] >= $hold_floor} continue
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $target] -buffer_name hold_arc -net_name hold_arc_net
      lappend added [get_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $target] \
        -filter "direction == output"]]]
    }
  }
  puts "verdict: [llength $added] hold buffers on verdict paths where no other place was found"
  return $added
}

proc endpoint_hold {pin} {
  get_property [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0] slack
}
