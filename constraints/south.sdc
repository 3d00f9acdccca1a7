set outside_tx [at_mean_arrival clk_tx]

# eight AXI4-Stream egress ports
set_input_delay {*}$outside_tx -max [expr {0.40 * $tx_period}] [get_ports eg_tready*]
set_input_delay {*}$outside_tx -min 0.0 [get_ports eg_tready*]
set egress_outputs [get_ports {eg_tdata* eg_tvalid* eg_tlast* eg_tuser*}]
set_output_delay {*}$outside_tx -max [expr {0.40 * $tx_period}] $egress_outputs
set_output_delay {*}$outside_tx -min 0.0 $egress_outputs
