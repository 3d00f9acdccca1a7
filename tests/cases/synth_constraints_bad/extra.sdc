
# a Gray pointer bound in the flat netlist's names alone
set_max_delay -ignore_clock_latency 150 -from [get_cells {g_port*.u_fifo.wr_gray_q*}] \
    -to [get_pins {g_port*.u_fifo.u_wr_ptr_sync.sync_q1*/D}]
