set core_period 941.176
set tx_period 2560.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx -period $tx_period [get_ports clk_tx]

# clk_cfg is the divider's clock gate, which passes every other clk_core pulse, seen behind the cfg clock mux on
# the mux's fixed leaf pin. It rises and falls with the first and second clk_core edges and rises again with
# the fifth, so its period is two clk_core periods and its high phase half of one.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_clk_rst.u_cfg_mux.u_out/Y]
set cfg_period [expr {2 * $core_period}]

# setup 3% of each period, hold 8 ps
set_clock_uncertainty -setup 28.24 [get_clocks clk_core]
set_clock_uncertainty -setup 56.5 [get_clocks clk_cfg]
set_clock_uncertainty -setup 76.8 [get_clocks clk_tx]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_core clk_cfg clk_tx}]
