# clock tree
# SLVT tree cells, so that the tree comes in under the 325 ps aim and root pads make up the rest. An RVT tree
# reached about 410 ps at SS on the full netlist.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_offset_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_wire_layer M5
# Without a bound the tree builder spends skew on timing: 77 ps of clk_core skew after the tree, against 62.
set clock_skew_bound 50.0
# a gate drives this many registers without a buffer of its own
set gate_branch_limit 8
# The tree builder takes its leaf slew from a clock-path max transition. Sign-off allows 60 ps at TT, and the
# same figure held at SS keeps the leaves short: clk_core skew at placement fell from 76 to 45 ps.
set clock_slew_aim 60.0
set insertion_target 325.0
set insertion_range {300.0 350.0}
set cfg_insertion_limit 420.0
set skew_limit 80.0
set schedule_tolerance 25.0
set clock_mux_outputs {
  clk_core u_clk_rst.u_core_mux.u_out
  clk_cfg u_clk_rst.u_cfg_mux.u_out
  clk_tx u_clk_rst.u_tx_mux.u_out
}

# repair
# Repair after the tree may size the scan flops that came in after the floorplan (SDFHx1 to x4, the same pins),
# which synthesis leaves out. An SDFHx1 Gray pointer register took 134 ps from clock to QN in the first run at
# 54% utilization, against the 150 ps bound on its crossing.
set layout_dont_use [lsearch -all -inline -not -exact $dont_use SDF*]
lappend layout_dont_use SDFL*
set setup_margin 5.0
set hold_margin 5.0

# eco
# The flow's extraction read the verdict paths about 18 ps better than sign-off's did in route-l1, so the
# ECO repairs setup to a 20 ps margin and keeps it while it repairs hold.
set eco_setup_margin 20.0
set eco_hold_margin 0.0

# routing
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# fill, from the ECO's database unless a variant adds a stage after it
set fill_from eco
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# A layout variant's own settings come last and override these.
if {[info exists ::env(LAYOUT_VARIANT)]} {
  source flow/settings_$::env(LAYOUT_VARIANT).tcl
}
