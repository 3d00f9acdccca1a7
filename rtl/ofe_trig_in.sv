module ofe_trig_in (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         trig_valid,
  input  logic [255:0] trig_data,
  output logic         trig_valid_q,
  output logic [255:0] trig_data_q
);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      trig_valid_q <= 1'b0;
    end else begin
      trig_valid_q <= trig_valid;
    end
  end

  always_ff @(posedge clk) begin
    trig_data_q <= trig_data;
  end

endmodule
