set outside_cfg [at_mean_arrival clk_cfg]
set outside_core [at_mean_arrival clk_core]

# AXI4-Lite slave
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$outside_cfg -max [expr {0.50 * $cfg_period}] $axil_inputs
set_input_delay {*}$outside_cfg -min 0.0 $axil_inputs
set_output_delay {*}$outside_cfg -max [expr {0.50 * $cfg_period}] $axil_outputs
set_output_delay {*}$outside_cfg -min 0.0 $axil_outputs

# configuration phase
set_output_delay {*}$outside_core -max [expr {0.50 * $core_period}] [get_ports cfg_phase]
set_output_delay {*}$outside_core -min 0.0 [get_ports cfg_phase]

# scan pins, idle in functional mode
set scan_controls [get_ports {scan_clk scan_mode scan_en}]
set_input_delay {*}$outside_core -max [expr {0.50 * $core_period}] $scan_controls
set_input_delay {*}$outside_core -min 0.0 $scan_controls

# Each chain holds one clock's flops, so its ends are timed on that clock: the stitch gives chain 0 to
# clk_cfg, chains 1 to 14 to clk_core and chain 15 to clk_tx.
set outside_tx [at_mean_arrival clk_tx]
foreach {chains clock outside period} [list \
    {0} clk_cfg $outside_cfg $cfg_period \
    {1 2 3 4 5 6 7 8 9 10 11 12 13 14} clk_core $outside_core $core_period \
    {15} clk_tx $outside_tx $tx_period] {
  foreach chain $chains {
    set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}
