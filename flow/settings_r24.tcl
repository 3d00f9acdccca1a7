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
set fill_from hold
