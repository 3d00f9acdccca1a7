# kit
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]

# liberty by corner, RVT first because the first library sets the units
proc corner_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# synthesis
# Scan flops come in after the floorplan, and DFFHQx4 and DFFLQx4 have no scan twin with the same output.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set clock_gate_cell ICGx1_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# floorplan
# The outline holds the standard cells of the netlist at EGRESS_FIFO_DEPTH 4 (12,890 um2 as the floorplan
# counts them, before taps) plus the ten macros at 54% of a 2:1 core. The first full synthesis at depth 8
# had 13,810.1 um2, which left the depth-4 netlist at 51.5%.
set target_utilization 0.54
set first_cell_area_um2 12890.0
set core_margin 2.16
set macro_grid_y 2.16
set macro_halo 2.16
# The egress strip is 72 rows, over the 15 um minimum, so that depth-8 FIFOs stay near 54%, and the band starts
# on a multiple of 2.16 um, where rows and the banks' M4 pins both meet their grids.
set band_raise 19.44
set session_gap 4.32
set region_density 0.50
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
# layer, width, pitch of a VDD and VSS pair, offset
# Every layer from M5 up carries straps of its own. A via stack from M5 straight to M8 left M6 pads as tall
# as an M8 strap, over M6's 640 nm width limit, and V7 cuts without enough M7 around them (signoff-l1).
set strap_layers {
  M5 0.120 5.400 1.080
  M6 0.288 4.320 2.160
  M7 0.544 12.960 6.480
  M8 1.600 10.800 2.700
  M9 1.600 14.400 3.600
}
set macro_strap {M5 0.120 2.160 0.540}

# scan
set scan_chain_count 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swaps {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set clock_roots {
  u_clk_rst.u_core_mux.u_out clk_core
  u_clk_rst.u_tx_mux.u_out clk_tx
  u_clk_rst.u_cfg_mux.u_out clk_cfg
}
# The reset synchronizers, and the synchronizers that carry a raw reset into another clock, stay off the chains.
set scan_exclude {u_clk_rst.u_*_rst_sync.* u_clk_rst.u_*_rst_*_sync.*}
set asynchronous_ports {core_rst_n cfg_rst_n tx_rst_n}
set port_buffer BUFx4_ASAP7_75t_R
set scan_balance_limit 0.10
set scan_enable_fanout 64
# Groups of clocks that are timed together. Data from another group passes a synchronizer, whose first stage stays
# off the chains.
set synchronous_clocks {{clk_core clk_cfg} {clk_tx}}

# placement
set place_density 0.62

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
