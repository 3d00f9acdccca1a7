source flow/settings.tcl
source flow/common.tcl
read_db $build_dir/eco2_mapped.odb
set block [ord::get_db_block]

# every net whose pins changed loses its wires; the rest are held by the route's scratch session
set channel [open $build_dir/eco2_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "eco2_edit: no net $name" }
  if {[$net isSpecial]} { fail "eco2_edit: $name is a special net" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco2_edit: [llength $names] nets to route"
write_def $build_dir/eco2_edit.def
