# Cells of the session kill, all SLVT, because the kill crosses the block from the register interface to
# the scoreboard's far end and joins the state logic where the verdict does. With RVT cells the kill
# missed setup at SS by 77 ps.

# address decode beside the register interface
set eco_and5 AND5x1_ASAP7_75t_SL
set eco_and4 AND4x1_ASAP7_75t_SL
set eco_or4 OR4x1_ASAP7_75t_SL
set eco_or5 OR5x1_ASAP7_75t_SL
set eco_nand3 NAND3x1_ASAP7_75t_SL
set eco_nor3 NOR3x1_ASAP7_75t_SL
set eco_page_select AO31x2_ASAP7_75t_SL
# the decode's two halves reach the kill selects through four buffers each, eight selects a buffer
set eco_kill_driver BUFx4f_ASAP7_75t_SL

# Each session's kill is decoded beside its data register and driven to the session's state logic, up to
# 215 um away, through repeaters. One buffer over 200 um gave 510 ps of slew at SS, against a 320 ps limit.
set eco_kill_select NOR3x1_ASAP7_75t_SL
set eco_kill_repeater BUFx8_ASAP7_75t_SL
set eco_repeater_span 70.0

# each session, beside its state registers
# XOR2x1 has pins on M2, where held wires pass over the fill; XOR2x2 keeps to M1.
set eco_xor XOR2x2_ASAP7_75t_SL
# a QUEUED or WAITING session without the clk_tx reset, ahead of the kill's late arrival
set eco_killable AND3x1_ASAP7_75t_SL
set eco_kill_taken AND2x2_ASAP7_75t_SL
set eco_kill_inverter INVx2_ASAP7_75t_SL
set eco_hold_high OR2x2_ASAP7_75t_SL
set eco_hold_low AND2x2_ASAP7_75t_SL
