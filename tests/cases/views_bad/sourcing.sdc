create_clock -name clk_core -period 941.176 [get_ports clk_core]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_core] -max 423.5 [get_ports trig_*]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports trig_*]
