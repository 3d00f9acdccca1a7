# worst setup endpoints of each clock on the routed layout, with the propagated trees and the ECO's
# extraction, at SS, for the run records
source flow/settings.tcl
source flow/common.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
read_db $build_dir/eco.odb
read_corners
read_spef $build_dir/eco_after.spef
foreach group {clk_core clk_cfg clk_tx} {
  report_checks -path_delay max -corner slow -path_group $group -group_path_count 25 -endpoint_path_count 1 \
    -format end > $report_dir/routed_worst_$group.rpt
}
report_checks -path_delay max -corner slow -path_group clk_core -group_path_count 3 \
  -format full_clock_expanded -fields {fanout cap slew} > $report_dir/routed_worst_clk_core_paths.rpt
