# cells of the session kill, all RVT
# address decode beside the register interface
set eco_and5 AND5x1_ASAP7_75t_R
set eco_and4 AND4x1_ASAP7_75t_R
set eco_or4 OR4x1_ASAP7_75t_R
set eco_or5 OR5x1_ASAP7_75t_R
set eco_nand3 NAND3x1_ASAP7_75t_R
set eco_nor3 NOR3x1_ASAP7_75t_R
set eco_kill_driver OR2x4_ASAP7_75t_R
set eco_page_select AO31x2_ASAP7_75t_R

# Each session's kill is decoded beside its data register and driven to the session's state logic, up to
# 210 um away, by a buffer of its own.
set eco_kill_select NOR2x2_ASAP7_75t_R
set eco_kill_repeater BUFx6f_ASAP7_75t_R

# each session, beside its state registers
# XOR2x1 has pins on M2, where held wires pass over the fill; XOR2x2 keeps to M1.
set eco_xor XOR2x2_ASAP7_75t_R
set eco_kill_taken AND4x2_ASAP7_75t_R
set eco_inverter INVx2_ASAP7_75t_R
set eco_hold_high OR2x2_ASAP7_75t_R
set eco_hold_low AND2x2_ASAP7_75t_R
