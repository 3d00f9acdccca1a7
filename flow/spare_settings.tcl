# instance names: prefix, group number, kind
set spare_prefix spare_

# The cells of one group besides its flip-flops: kind, master, count, the tie that holds its inputs. The logic
# gates are SLVT, since a metal-only fix can no longer change a cell's threshold; the hold buffers are the
# cell that hold repair uses, at its threshold (S2); the ties are the flow's own.
set spare_cells {
  tiehi TIEHIx1_ASAP7_75t_R   1 -
  tielo TIELOx1_ASAP7_75t_R   1 -
  nand2 NAND2x1_ASAP7_75t_SL  2 hi
  nor2  NOR2x1_ASAP7_75t_SL   2 lo
  inv   INVx1_ASAP7_75t_SL    2 lo
  ao21  AO21x1_ASAP7_75t_SL   1 lo
  oa21  OA21x2_ASAP7_75t_SL   1 hi
  xor2  XOR2x1_ASAP7_75t_SL   1 lo
  buf   BUFx4_ASAP7_75t_SL    1 lo
  hold  BUFx2_ASAP7_75t_R     2 lo
}
# Two scan flip-flops of the kind that the design's registers use, for each clock whose registers lie within
# the group's reach (S1). Their data input is held low; scan input, scan enable and clock are the chain's.
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops_per_clock 2

# Distance rules (Manhattan, um, from a cell's centre to the nearest edge of a complete group, or for a
# register to its clock's nearest spare flip-flop). The scoreboard and the trigger register take the tighter
# rule wherever they lie in the upper region.
set spare_reach {strip 20.0 channel 20.0 upper 20.0}
set spare_critical_reach 12.0
set spare_critical_units {u_sb. u_trig.}

# The grid is laid out this much inside each rule, for the group's size and the packing round via columns.
set spare_grid_slack 1.0
# Spare cells keep this far from an M5 strap, where the rail-to-strap via stacks stand, and this far beyond a
# bank's halo on its pin side.
set spare_via_clearance 0.108
set spare_pin_access 2.16
# Coverage is sampled on this grid (um) when the fabric is laid out.
set spare_sample_step 1.0
