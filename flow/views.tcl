# usage: MODE=func|shift CORNER=slow|fast; one corner a session, so that each view has its own clock-to-output times
source flow/settings.tcl
source flow/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
read_db $build_dir/fill.odb
foreach file [concat [dict get [list slow $slow_libs fast $fast_libs] $corner] $macro_libs] { read_liberty $file }

# The model is written from a run-time copy of the constraints without set_driving_cell, because the model
# would count the input driver into every arc. Each session has its own copy.
set copy_dir $build_dir/views/constraints_${mode}_$corner
file mkdir $copy_dir
foreach file [glob constraints/*.sdc] {
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set target [open $copy_dir/[file tail $file] w]
  puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $target
}

set ::clock_tree_built 1
read_sdc $copy_dir/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build_dir/ofe_top.spef
write_timing_model -library_name ofe_top_${mode}_$corner -cell_name ofe_top $build_dir/views/ofe_top_${mode}_$corner.lib
