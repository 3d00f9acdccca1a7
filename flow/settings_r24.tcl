# Release 2.4 keeps release 2.1's settings. On its first layout sign-off read the hold at FF of one vd_* arc
# that had no other place, vd_mask[13] into the scoreboard state, 4.8 ps worse than the flow (+3.5 ps against
# -1.3 ps in shift mode, route-v4), so the ECO pads such arcs up to a floor of 7 ps.
source flow/settings_r21.tcl
set verdict_hold_floor 7.0
# With that floor sign-off still read another arc, vd_mask[16] into its verdict register, at -0.2 ps (-0.9 ps
# in shift mode), where the flow read +7.0 ps, and +6.2 ps with the fast corner alone (route-v5 and route-v6):
# sign-off takes the input's reference at a register that its tree reaches 3.1 ps earlier, and the capture
# clock 3.2 ps later. A stage after the ECO times hold with the fast corner alone and pads the vd_* arcs
# below this floor (ps), which covers that 6.4 ps, the 0.7 ps of shift mode and 3 ps of margin.
set fast_hold_floor 10.0
# The tree of route-v8 put the divider gate at -192.6 ps from the clk_core mean at SS and -127.4 ps at FF,
# against -170 and -102 ps planned: its branch is of low-Vt buffers, which gain less delay at SS over FF than
# the tree does. A clock ECO after the hold stage (flow/schedule.tcl) puts a BUFx4 in front of the gate, about
# 25 ps at SS and 14 ps at FF, and takes the last clk_cfg root pad, about 22 and 11 ps, out of the tree behind
# it; a BUFx2 in front of the cfg mux's scan input stands in for that pad in shift mode. Routed, the gate came
# to -168.0 ps at SS and -113.1 ps at FF, and clk_cfg moved by -0.5 and +1.3 ps in the functional mode.
set schedule_gate_delay {BUFx4_ASAP7_75t_L}
set schedule_cfg_pads_moved 1
set schedule_scan_delay {BUFx2_ASAP7_75t_L}
# The reroute took 0.04 ps from sign-off's worst setup at 1100 MHz, vd_mask[17] into u_sb.state_q[51]
# (+0.16 to +0.12 ps), through the wires of its clock paths. The path's AO32 in regular Vt goes to low Vt, which
# the layout tool read as 11.9 ps more setup at that register and the same hold at SS and FF.
set schedule_vt_swaps {u_sb._21838_ AO32x1_ASAP7_75t_L}
set fill_from schedule
