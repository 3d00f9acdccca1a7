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

# The kill trunk runs about 210 um from the register interface to the scoreboard's far end, with one
# buffer for each port's four sessions.
set eco_trunk_buffer BUFx12f_ASAP7_75t_R
set eco_port_buffer BUFx6f_ASAP7_75t_R

# each session, beside its state registers
set eco_kill_select NOR2x2_ASAP7_75t_R
# XOR2x1 has pins on M2, where held wires pass over the fill; XOR2x2 keeps to M1.
set eco_xor XOR2x2_ASAP7_75t_R
set eco_kill_taken AND4x2_ASAP7_75t_R
set eco_inverter INVx2_ASAP7_75t_R
set eco_hold_high OR2x2_ASAP7_75t_R
set eco_hold_low AND2x2_ASAP7_75t_R
