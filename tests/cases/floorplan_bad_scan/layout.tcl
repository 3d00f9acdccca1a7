# Lengthens one clk_core chain of a copy of the placed design by about 15%, with flops taken from the other
# clk_core chains, which the floorplan check must report as a balance miss.
set block [ord::get_db_block]

# the scan input that a net reaches through buffers and inverters
proc next_scan_input {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 1000} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  return ""
}

# clk_core chains in stitching order
set core_chains {}
for {set index 0} {[$block findBTerm "$scan_in_port\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set members {}
  while {[set input [next_scan_input $net]] ne ""} {
    lappend members [$input getInst]
    set net [[[$input getInst] findITerm QN] getNet]
  }
  if {[clock_of [lindex $members 0]] eq "clk_core"} { lappend core_chains $members }
}

# Sixteen flops from each of the other thirteen chains go into the first one, after its 50th flop, so that it
# holds about 1,700 flops against about 1,475.
set host [lindex $core_chains 0 49]
foreach donor [lrange $core_chains 1 end] {
  set segment [lrange $donor 100 115]
  set head [[lindex $segment 0] findITerm SI]
  set tail_net [[[lindex $segment end] findITerm QN] getNet]
  set gap_net [$head getNet]
  set next_input [[lindex $donor 116] findITerm SI]
  $next_input disconnect
  $head disconnect
  $next_input connect $gap_net

  set follower [next_scan_input [[$host findITerm QN] getNet]]
  set splice_net [$follower getNet]
  $follower disconnect
  $follower connect $tail_net
  $head connect $splice_net
}
