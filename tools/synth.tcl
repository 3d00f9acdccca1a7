# usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top ofe_top
source flow/settings.tcl

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# slow corner, macros last
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low -per_port

# Registers keep their names and polarity, and constant or equal ones stay, because the RTL check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $clock_gate_cell

# Logic is optimised across module borders and then grouped back into its modules, so that each cell's name
# begins with its instance path and placement can guide it by module.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_hints $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
