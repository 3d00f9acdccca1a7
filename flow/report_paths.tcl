# worst endpoints of each clock, one line each, for the run records
source flow/settings.tcl
source flow/common.tcl
read_stage $::env(STAGE)
estimate_parasitics -placement
foreach group {clk_core clk_cfg clk_tx} {
  report_checks -path_delay max -path_group $group -group_path_count 25 -endpoint_path_count 1 \
    -format end > $report_dir/worst_$group.rpt
}
report_checks -path_delay max -path_group clk_core -group_path_count 3 -format full > $report_dir/worst_clk_core_paths.rpt
report_checks -path_delay max -path_group clk_cfg -group_path_count 3 -format full > $report_dir/worst_clk_cfg_paths.rpt

# failing endpoints by clock
set counts [open $report_dir/failing_endpoints.rpt w]
foreach group {clk_core clk_cfg clk_tx} {
  with_output_to_variable text {
    report_checks -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -format end
  }
  puts $counts "$group [regexp -all {VIOLATED} $text]"
}
close $counts
