# Cells inside modules: the flat netlist of the layout and sign-off joins every level of hierarchy with a dot,
# while synthesis keeps the modules and joins each kept level with a slash. A query names such a level with a
# bar, tries the flat name and then the kept one, and stops the constraints if neither finds anything.
proc block_objects {query path} {
  foreach separator {. /} {
    set objects [$query -quiet [string map [list | $separator] $path]]
    if {[llength $objects]} { return $objects }
  }
  error "$query: nothing is named [string map {| .} $path]"
}

# speed grade, from the environment: g1062 runs clk_core at 1062.5 MHz, g1100 at 1100 MHz
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : "g1062"}]

# clk_core period, and the setup uncertainties of clk_core and clk_cfg at 3% of each period, rounded up
set grade_clocks {
  g1062 {941.176 28.24 56.5}
  g1100 {909.091 27.3 54.6}
}
if {![dict exists $grade_clocks $speed_grade]} {
  error "SPEED_GRADE is $speed_grade, and the grades are [dict keys $grade_clocks]"
}
lassign [dict get $grade_clocks $speed_grade] core_period core_uncertainty cfg_uncertainty
set tx_period 2560.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx -period $tx_period [get_ports clk_tx]

# clk_cfg is the divider's clock gate, which passes every other clk_core pulse, seen behind the cfg clock mux on
# the mux's fixed leaf pin. It rises and falls with the first and second clk_core edges and rises again with
# the fifth, so its period is two clk_core periods and its high phase half of one.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} \
    [block_objects get_pins u_clk_rst|u_cfg_mux|u_out/Y]
set cfg_period [expr {2 * $core_period}]

# setup 3% of each period, hold 8 ps
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $cfg_uncertainty [get_clocks clk_cfg]
set_clock_uncertainty -setup 76.8 [get_clocks clk_tx]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_core clk_cfg clk_tx}]
