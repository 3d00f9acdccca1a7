source flow/settings.tcl
source flow/common.tcl
read_db $build_dir/floorplan.odb
source flow/geometry.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 up to straps on M8 and M9, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $strap_layers {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing [expr {$pitch / 2.0 - $width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 need cut pitches of their own: V6 spacing fails at the default array, and V8 breaks the GDS.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# straps over each macro's M4 supply pins
lassign $macro_strap layer width pitch offset
define_pdn_grid -macro -name macros -cells [list $bank_master $session_master] -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$macro_halo / 2.0}]]
add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net }
save_stage pdn
