source flow/settings.tcl
source flow/common.tcl
source flow/spare_settings.tcl

set mapping_file [expr {[info exists ::env(MAPPING)] ? $::env(MAPPING) : "eco2/mapping.txt"}]
set db_in $::env(DB_IN)
set db_out [expr {[info exists ::env(DB_OUT)] ? $::env(DB_OUT) : ""}]
set nets_file [expr {[info exists ::env(NETS_OUT)] ? $::env(NETS_OUT) : ""}]
set netlist_out [expr {[info exists ::env(NETLIST_OUT)] ? $::env(NETLIST_OUT) : ""}]
set def_out [expr {[info exists ::env(DEF_OUT)] ? $::env(DEF_OUT) : ""}]

if {![file exists $db_in]} { fail "eco2_map: no database $db_in" }
if {[file extension $db_in] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $db_in
} else {
  read_db $db_in
}
set block [ord::get_db_block]
set die_x [[$block getDieArea] xMin]

# the strobe pins, which the change needs on the west edge with nothing inside the block on their nets
set strobe_problems {}
for {set bit 0} {$bit < 4} {incr bit} {
  set port "axil_wstrb\[$bit\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    lappend strobe_problems "$port: no such port"
    continue
  }
  set west 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == $die_x} { set west 1 }
    }
  }
  if {!$west} { lappend strobe_problems "$port: no pin on the west edge" }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    lappend strobe_problems "$port: its net already reaches [llength [$net getITerms]] instance pins"
  }
}
if {[llength $strobe_problems]} {
  fail "eco2_map: the strobe pins cannot take the change: [join $strobe_problems {; }]"
}
puts "eco2_map: axil_wstrb\[3:0\] stand on the west edge with no load inside the block"

proc instance_pin {spec} {
  if {![regexp {^(.+)/([^/]+)$} $spec -> name pin]} { fail "eco2_map: '$spec' is not INSTANCE/PIN" }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "eco2_map: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "eco2_map: $name ([[$inst getMaster] getName]) has no pin $pin" }
  return $iterm
}

proc is_spare_name {name} { regexp "^${::spare_prefix}\\d+_" $name }

proc is_tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# read the mapping
set joins {}
set moves {}
set fh [open $mapping_file]
set line_number 0
while {[gets $fh line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} { continue }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    join {
      if {[llength $words] == 4 && [lindex $words 2] eq "port"} {
        lappend joins [list [lindex $words 1] port [lindex $words 3]]
      } elseif {[llength $words] == 3} {
        lappend joins [list [lindex $words 1] pin [lindex $words 2]]
      } else {
        fail "eco2_map: $mapping_file:$line_number: cannot read '$line'"
      }
    }
    move {
      if {[llength $words] != 3} { fail "eco2_map: $mapping_file:$line_number: cannot read '$line'" }
      lappend moves [lrange $words 1 2]
    }
    default { fail "eco2_map: $mapping_file:$line_number: cannot read '$line'" }
  }
}
close $fh
if {![llength $joins]} { fail "eco2_map: $mapping_file gives no spare pin" }

# every target resolved on the database as given, before any change
set spare_pins {}
set used_spares {}
set targets {}
foreach entry $joins {
  lassign $entry spec kind target
  if {[dict exists $spare_pins $spec]} { fail "eco2_map: $spec is joined twice" }
  set iterm [instance_pin $spec]
  set inst [$iterm getInst]
  if {![is_spare_name [$inst getName]]} { fail "eco2_map: $spec is no spare cell's pin" }
  set net [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    if {$net ne "NULL"} { fail "eco2_map: spare output $spec already drives [$net getName]" }
  } elseif {![is_tie_net $net]} {
    fail "eco2_map: spare input $spec is not on a tie cell (net [expr {$net eq "NULL" ? "none" : [$net getName]}])"
  }
  dict set spare_pins $spec $iterm
  if {[lsearch -exact $used_spares [$inst getName]] < 0} { lappend used_spares [$inst getName] }
  if {$kind eq "port"} {
    set bterm [$block findBTerm $target]
    if {$bterm eq "NULL"} { fail "eco2_map: no port $target" }
    dict set targets $spec [list port $bterm]
  } elseif {$target eq "new"} {
    dict set targets $spec [list new]
  } else {
    set target_iterm [instance_pin $target]
    if {[is_spare_name [[$target_iterm getInst] getName]]} {
      dict set targets $spec [list spare $target]
    } else {
      set target_net [$target_iterm getNet]
      if {$target_net eq "NULL"} { fail "eco2_map: $target is on no net" }
      dict set targets $spec [list net $target_net]
    }
  }
}
foreach entry $moves {
  lassign $entry spec to
  set iterm [instance_pin $spec]
  if {[is_spare_name [[$iterm getInst] getName]]} { fail "eco2_map: move $spec names a spare; join it instead" }
  if {[$iterm getNet] eq "NULL"} { fail "eco2_map: $spec is on no net" }
  if {![dict exists $spare_pins $to]} { fail "eco2_map: move $spec names $to, which no join gives" }
}

# nets that the change touches, for the router and the frozen check's ceiling
set touched {}
proc touch {net} {
  set name [$net getName]
  if {[lsearch -exact $::touched $name] < 0} { lappend ::touched $name }
}

# spare pins off their ties; outputs and 'new' targets get nets of their own
set new_nets {}
proc spare_net {spec} {
  if {![dict exists $::new_nets $spec]} {
    set name "eco2_[string map {/ _} $spec]"
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { fail "eco2_map: cannot create net $name" }
    $net setSigType SIGNAL
    dict set ::new_nets $spec $net
  }
  dict get $::new_nets $spec
}

# Spares and their tie nets are kept from the flow's optimisation, so the hold is lifted for the edit and put
# back afterwards.
set held_nets {}
foreach name $used_spares { [$block findInst $name] setDoNotTouch 0 }
dict for {spec iterm} $spare_pins {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held_nets $old
    }
    $iterm disconnect
  }
}

# a port's net that has no instance pin yet is the strobe's own; it joins the block through the spare
dict for {spec target} $targets {
  set iterm [dict get $spare_pins $spec]
  switch -- [lindex $target 0] {
    port {
      set bterm [lindex $target 1]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
      }
    }
    new { set net [spare_net $spec] }
    spare {
      set from [lindex $target 1]
      if {![dict exists $spare_pins $from]} { fail "eco2_map: $spec joins $from, which no join gives" }
      set net [spare_net $from]
    }
    net { set net [lindex $target 1] }
  }
  $iterm connect $net
  touch $net
}

# pins that move: loads onto a gate's output, or an old driver onto the gate's input
foreach entry $moves {
  lassign $entry spec to
  set iterm [instance_pin $spec]
  touch [$iterm getNet]
  $iterm disconnect
  set net [[dict get $spare_pins $to] getNet]
  $iterm connect $net
  touch $net
}

# every net now has one driver and a load
set net_problems {}
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1} { lappend net_problems "net $name has $drivers drivers" }
  if {$loads == 0 && ![is_tie_net $net]} { lappend net_problems "net $name has no load" }
}
foreach problem $net_problems { puts "FAIL: eco2_map: $problem after the change" }
if {[llength $net_problems]} { exit 1 }

foreach name $used_spares { [$block findInst $name] setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }

puts "eco2_map: [llength $used_spares] spares used: [join [lsort $used_spares]]"
puts "eco2_map: [llength $joins] spare pins joined, [llength $moves] pins moved, [llength $touched] nets touched"
if {$nets_file ne ""} {
  set fh [open $nets_file w]
  puts $fh [join [lsort $touched] \n]
  close $fh
}
if {$netlist_out ne ""} { write_verilog $netlist_out }
if {$def_out ne ""} { write_def $def_out }
if {$db_out ne ""} { write_db $db_out }
