# usage: openroad -exit flow/read_abstract.tcl [VIEW_LEF=file]; the hand-off abstract as the chip's layout reads it
source flow/settings.tcl
source flow/common.tcl
set views $build_dir/views
set lef [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views/ofe_top.lef"}]
set record [expr {[info exists ::env(RECORD_DIR)] ? $::env(RECORD_DIR) : "$views/read"}]

read_lef $tech_lef
if {![file exists $lef]} { fail "read abstract: no $lef" }
if {[catch {read_lef $lef} message]} { fail "read abstract: $lef does not read: $message" }
set master [[ord::get_db] findMaster ofe_top]
if {$master eq "NULL"} { fail "read abstract: $lef holds no macro ofe_top" }
if {[$master getType] ne "BLOCK"} { fail "read abstract: ofe_top is of class [$master getType], not BLOCK" }

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
if {$width <= 0 || $height <= 0} { fail "read abstract: ofe_top has no size" }

# signal pins on the die edge, on the pin layers of the floorplan
set failures {}
set rows {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  if {![llength $boxes]} { lappend failures "pin $name has no shape"; continue }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} { lappend failures "supply pin $name has a shape on $layer" }
      dict incr supplies "$name [$mterm getSigType] $layer"
    }
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edge ""
  if {[$box xMin] == 0} { set edge west }
  if {[$box xMax] == $width} { set edge east }
  if {[$box yMin] == 0} { set edge south }
  if {[$box yMax] == $height} { set edge north }
  if {$edge eq ""} { lappend failures "pin $name does not reach the die edge"; continue }
  if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} { lappend failures "pin $name is on $layer" }
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  lappend rows [list $name [string tolower [$mterm getIoType]] $edge $layer [format %.3f $x] [format %.3f $y]]
}
if {![llength $rows]} { fail "read abstract: ofe_top has no signal pin" }
foreach {name type} {VDD POWER VSS GROUND} {
  foreach layer {M8 M9} {
    if {![dict exists $supplies "$name $type $layer"]} { lappend failures "no $type pin $name on $layer" }
  }
}

# M1 to M7 blocked over the whole die, M8 and M9 left to the supply pins
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set blocked $layer 1
  }
  if {$layer in {M8 M9}} { lappend failures "obstruction on $layer" }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer]} { lappend failures "$layer is not blocked over the whole die" }
}

file mkdir $record
set channel [open $record/abstract_pins.tsv w]
puts $channel "pin\tdirection\tedge\tlayer\tx_um\ty_um"
foreach row [lsort -index 0 $rows] { puts $channel [join $row \t] }
close $channel
set channel [open $record/abstract.size w]
puts $channel "[expr {double($width) / $dbu}] [expr {double($height) / $dbu}]"
close $channel

foreach failure [lrange $failures 0 19] { puts "FAIL: read abstract: $failure" }
if {[llength $failures]} { exit 1 }
set edges {}
foreach row $rows { dict incr edges "[lindex $row 2] [lindex $row 3]" }
set counts [join [lmap {key count} $edges { string cat $key " " $count }] {, }]
puts "read abstract: ofe_top [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um,\
  [llength $rows] signal pins ($counts)"
puts "read abstract: supply shapes [join [lmap {key count} $supplies {string cat $key " " $count}] {, }]"
puts "PASS: read abstract $lef"
