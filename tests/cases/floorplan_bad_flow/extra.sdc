# a constraint on a port that the design lacks
set_input_delay -clock clk_core 100.0 [get_ports no_such_port]
