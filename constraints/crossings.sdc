# The resets are asserted asynchronously and reach only the reset synchronizers. Their wire is bounded by one
# clk_core period and has no hold check, because release is retimed by the synchronizers.
set reset_ports [get_ports {core_rst_n cfg_rst_n tx_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# clk_core and clk_tx meet only in the egress FIFOs (Gray pointers through two-flop synchronizers, data words
# qualified by them) and in the reset synchronizers. Each crossing is bounded by one clk_core period, so a Gray
# pointer's bits arrive within one write cycle of each other, and has no hold check between the unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# At depth 4 the egress refill loop leaves about 410 ps for both Gray pointer crossings together, so each
# pointer is held to 150 ps from its register to the first synchronizer stage, which places the two side by side.
set_max_delay -ignore_clock_latency 150 -from [block_objects get_cells {g_port*.u_fifo|wr_gray_q*}] \
    -to [block_objects get_pins {g_port*.u_fifo|u_wr_ptr_sync|sync_q1*/D}]
set_max_delay -ignore_clock_latency 150 -from [block_objects get_cells {g_port*.u_fifo|rd_gray_q*}] \
    -to [block_objects get_pins {g_port*.u_fifo|u_rd_ptr_sync|sync_q1*/D}]
