# Release 2.1 keeps release 2.0's settings, and its closure keeps hold buffers off the verdict paths that
# lie within this window (ps) of the worst vd_* setup slack, so that hold is padded on the short arcs' own
# gate inputs (the plan, "Release 2.1: spare cells for metal-only changes").
source flow/settings_r2.tcl
set verdict_hold_window 30.0
# A vd_* arc whose own branch cannot take a hold buffer outside the window still gets one where its hold
# slack by the flow's timing is under this floor (ps), since sign-off read such arcs up to 0.6 ps worse.
set verdict_hold_floor 3.0
