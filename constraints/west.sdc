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
set scan_inputs [get_ports {scan_clk scan_mode scan_en scan_in*}]
set_input_delay {*}$outside_core -max [expr {0.50 * $core_period}] $scan_inputs
set_input_delay {*}$outside_core -min 0.0 $scan_inputs
set_output_delay {*}$outside_core -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside_core -min 0.0 [get_ports scan_out*]
