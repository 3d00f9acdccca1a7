set outside_core [at_mean_arrival clk_core]

# trigger from the decision block
set_input_delay {*}$outside_core -max [expr {0.45 * $core_period}] [get_ports trig_*]
set_input_delay {*}$outside_core -min 0.0 [get_ports trig_*]

# verdict from the risk gate, status back to it
set_input_delay {*}$outside_core -max [expr {0.65 * $core_period}] [get_ports vd_*]
set_input_delay {*}$outside_core -min 0.0 [get_ports vd_*]
set_output_delay {*}$outside_core -max [expr {0.65 * $core_period}] [get_ports st_*]
set_output_delay {*}$outside_core -min 0.0 [get_ports st_*]
