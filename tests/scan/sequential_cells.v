`timescale 1ps / 1ps

// Outputs change 10 ps after the clock edge, so that no flop sees its neighbour's new value in the time
// step of the edge, however many gates its own clock passes.
`define cell_clock_to_q 10

`define scan_flop(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= #`cell_clock_to_q ~(SE ? SI : D); \
endmodule

`define plain_flop(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= #`cell_clock_to_q ~D; \
endmodule

// set wins when both are low
`define set_reset_flop(name) \
module name (output reg QN, input D, input RESETN, input SETN, input CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) begin \
    if (!SETN) QN <= #`cell_clock_to_q 1'b0; \
    else if (!RESETN) QN <= #`cell_clock_to_q 1'b1; \
    else QN <= #`cell_clock_to_q ~D; \
  end \
endmodule

`define clock_gate(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`scan_flop(SDFHx1_ASAP7_75t_R)
`scan_flop(SDFHx2_ASAP7_75t_R)
`scan_flop(SDFHx3_ASAP7_75t_R)
`scan_flop(SDFHx4_ASAP7_75t_R)
`scan_flop(SDFHx1_ASAP7_75t_L)
`scan_flop(SDFHx2_ASAP7_75t_L)
`scan_flop(SDFHx3_ASAP7_75t_L)
`scan_flop(SDFHx4_ASAP7_75t_L)
`scan_flop(SDFHx1_ASAP7_75t_SL)
`scan_flop(SDFHx2_ASAP7_75t_SL)
`scan_flop(SDFHx3_ASAP7_75t_SL)
`scan_flop(SDFHx4_ASAP7_75t_SL)

`plain_flop(DFFHQNx1_ASAP7_75t_R)
`plain_flop(DFFHQNx2_ASAP7_75t_R)
`plain_flop(DFFHQNx3_ASAP7_75t_R)
`plain_flop(DFFHQNx1_ASAP7_75t_L)
`plain_flop(DFFHQNx2_ASAP7_75t_L)
`plain_flop(DFFHQNx3_ASAP7_75t_L)
`plain_flop(DFFHQNx1_ASAP7_75t_SL)
`plain_flop(DFFHQNx2_ASAP7_75t_SL)
`plain_flop(DFFHQNx3_ASAP7_75t_SL)

`set_reset_flop(DFFASRHQNx1_ASAP7_75t_R)
`set_reset_flop(DFFASRHQNx1_ASAP7_75t_L)
`set_reset_flop(DFFASRHQNx1_ASAP7_75t_SL)

`clock_gate(ICGx1_ASAP7_75t_R)
`clock_gate(ICGx2_ASAP7_75t_R)
`clock_gate(ICGx3_ASAP7_75t_R)
`clock_gate(ICGx1_ASAP7_75t_L)
`clock_gate(ICGx2_ASAP7_75t_L)
`clock_gate(ICGx3_ASAP7_75t_L)
`clock_gate(ICGx1_ASAP7_75t_SL)
`clock_gate(ICGx2_ASAP7_75t_SL)
`clock_gate(ICGx3_ASAP7_75t_SL)

`define scan_flop_low(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(negedge CLK) QN <= #`cell_clock_to_q ~(SE ? SI : D); \
endmodule

`scan_flop_low(SDFLx1_ASAP7_75t_R)
`scan_flop_low(SDFLx2_ASAP7_75t_R)
`scan_flop_low(SDFLx3_ASAP7_75t_R)
`scan_flop_low(SDFLx4_ASAP7_75t_R)
`scan_flop_low(SDFLx1_ASAP7_75t_L)
`scan_flop_low(SDFLx2_ASAP7_75t_L)
`scan_flop_low(SDFLx3_ASAP7_75t_L)
`scan_flop_low(SDFLx4_ASAP7_75t_L)
`scan_flop_low(SDFLx1_ASAP7_75t_SL)
`scan_flop_low(SDFLx2_ASAP7_75t_SL)
`scan_flop_low(SDFLx3_ASAP7_75t_SL)
`scan_flop_low(SDFLx4_ASAP7_75t_SL)
