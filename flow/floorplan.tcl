source flow/settings.tcl
source flow/common.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
read_libraries
read_verilog $build_dir/synth.v
link_design ofe_top
read_sdc constraints/func.sdc
source flow/geometry.tcl

# outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# template banks
for {set port 0} {$port < 8} {incr port} {
  set bank [find_instance [bank_instance $port]]
  place_macro -macro_name [$bank getName] -location [list $bank_x($port) $band_y0] \
    -orientation $bank_orient($port) -exact
  $bank setPlacementStatus FIRM
}

# session banks
for {set bank 0} {$bank < 2} {incr bank} {
  set session [find_instance [session_instance $bank]]
  place_macro -macro_name [$session getName] -location [list $session_x($bank) $session_y] -orientation R0 -exact
  $session setPlacementStatus FIRM
}

# rows and taps, with a keep-out round each macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/regions.tcl
source flow/pins.tcl

# utilization of the synthesized cells and the macros, before taps
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
odb::dbDoubleProperty_create [ord::get_db_block] floorplan_utilization $utilization
puts "floorplan: core $core_width x $core_height um, utilization [format %.3f $utilization], channels [format %.2f $channel_width] um"
save_stage floorplan
