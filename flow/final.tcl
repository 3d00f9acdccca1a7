source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
source flow/eco_procs.tcl
read_db $build_dir/fill.odb
read_libraries

# The DEF goes out before extraction, which drops the router's patches.
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $build_dir/final_pg.v

# one RC set in this kit, so one SPEF serves both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/ofe_top.spef
