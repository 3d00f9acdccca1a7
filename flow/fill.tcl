source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
read_db $build_dir/$fill_from.odb

filler_placement $fill_cells
global_connect
check_placement
save_stage fill
