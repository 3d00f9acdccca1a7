source flow/settings.tcl
source flow/common.tcl
source flow/scan_procs.tcl
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} { fail "no net on $scan_enable_port" }

proc excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# swap plain flops for scan flops, keeping each register's name and group
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master -> base flavour]} continue
  if {![is_register $master]} continue
  set name [plain_name $inst]
  set clock [clock_of $inst]
  if {$clock eq ""} { fail "no clock root found for $name" }
  if {![dict exists $scan_swaps $base]} { lappend kept "$name $master not swappable"; continue }
  if {[excluded $name]} { lappend kept "$name excluded"; continue }
  if {[first_stage $inst $clock]} { lappend kept "$name synchronizer first stage"; continue }

  set scan_master [$db findMaster "[dict get $scan_swaps $base]$flavour"]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set group [$inst getGroup]
  set raw_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${raw_name}_scan_swap"]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $raw_name
  if {$group ne "NULL"} { $group addInst $scan_inst }
  incr swapped
}

# Clock gates that synthesis inferred take the scan enable on their test input. Their test input is tied low,
# which tells them from the divider's gate, whose test input the RTL drives.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set tie_net [$test getNet]
  if {$tie_net ne "NULL"} {
    set driver [net_driver $tie_net]
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  }
  $test disconnect
  $test connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

global_connect
set report [open $report_dir/scan_insert.rpt w]
puts $report "swapped $swapped"
puts $report "clock gates $gates"
puts $report "kept [llength $kept]"
foreach line $kept { puts $report "  $line" }
close $report
puts "scan: $swapped flops swapped, $gates clock gates on $scan_enable_port, [llength $kept] kept"
save_stage scan_insert
