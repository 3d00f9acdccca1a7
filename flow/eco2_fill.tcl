# The ECO keeps release 2.1's fill; its database is saved under the fill stage's name, which the hand-off and
# check scripts read.
source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/eco2_routed.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
save_stage fill
