# functional mode: clk_core, its divided clk_cfg and the asynchronous clk_tx
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]

# scan is off in functional mode, so the clock muxes pass clk_core, clk_tx and the divider
set_case_analysis 0 [get_ports scan_mode]
# the scan enable is held low in functional mode, so the scan flops capture their data inputs
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir derates.sdc]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
source [file join $constraints_dir north.sdc]
source [file join $constraints_dir south.sdc]
source [file join $constraints_dir west.sdc]

source [file join $constraints_dir crossings.sdc]
