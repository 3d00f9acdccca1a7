# scan shift: every flop on scan_clk through the three clock muxes
set constraints_dir [file dirname [info script]]
set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# scan mode selects scan_clk at every clock root
set_case_analysis 1 [get_ports scan_mode]
# every flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# The resets are held inactive while the chains shift, as the tester drives them, so the reset synchronizers
# keep their state and no recovery or hold check applies to the raw reset pins in this mode.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n tx_rst_n}]

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir derates.sdc]

# every port against scan_clk, as the west edge
source /opt/signoff/sdc.tcl
set outside_scan [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside_scan -max [expr {0.50 * $scan_period}] $shift_inputs
set_input_delay {*}$outside_scan -min 0.0 $shift_inputs
set_output_delay {*}$outside_scan -max [expr {0.50 * $scan_period}] [all_outputs]
set_output_delay {*}$outside_scan -min 0.0 [all_outputs]

# Synchronizer first stages stay off the chains and, while shifting, capture from the other clock's tree.
# What they capture reaches only D pins of scan flops, which take their scan input while shifting, so a hold
# miss here corrupts nothing that shifts; the floorplan check fails any first stage with another load. The
# clk_core and clk_tx trees meet only through these inputs. The scan shift simulation of the netlist shows
# every chain shifting with these D inputs live.
set_false_path -hold -to [get_pins {g_port*.u_fifo.u_rd_ptr_sync.sync_q1*/D g_port*.u_fifo.u_wr_ptr_sync.sync_q1*/D}]
set_false_path -hold -to [get_pins {g_port*.u_fifo.u_flush_sync.sync_q1*/D}]

