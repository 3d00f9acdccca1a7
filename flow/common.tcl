set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ofe_top"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

proc read_libraries {} {
  global slow_libs macro_libs
  foreach file [concat $slow_libs $macro_libs] { read_liberty $file }
}

proc read_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  read_libraries
  read_sdc constraints/func.sdc
  source $::platform_dir/setRC.tcl
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# instance names without the reader's escapes, so that g_port[3].u_fifo. matches as written
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc insts_under {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc find_instance {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain_name $inst] eq $name} { return $inst }
  }
  fail "no instance $name"
}

# cell area of the instances under the prefixes, macros left out
proc cell_area {prefixes} {
  set area 0
  foreach inst [insts_under $prefixes] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
