# usage: MODE=func|shift; the mode's constraints as resolved on the built tree, with reference pins
source flow/settings.tcl
source flow/common.tcl
set mode $::env(MODE)
read_db $build_dir/fill.odb
read_libraries
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
read_spef $build_dir/ofe_top.spef
file mkdir $build_dir/views
write_sdc $build_dir/views/ofe_top_$mode.sdc
