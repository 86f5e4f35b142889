module rvd_iq (
  input  logic               clk,
  input  logic signed [15:0] level,
  input  logic [7:0]         step,
  input  logic [2:0]         shift,
  output logic signed [15:0] coefficient
);

  logic signed [15:0] level_q;
  logic signed [8:0]  step_q;
  logic [2:0]         shift_q;
  logic signed [23:0] product;
  logic [2:0]         product_shift;

  always_ff @(posedge clk) begin
    level_q       <= level;
    step_q        <= {1'b0, step};
    shift_q       <= shift;
    product       <= level_q * step_q;
    product_shift <= shift_q;
  end

  // the shifted product fits 16 bits when every bit above bit 15 equals the sign
  logic signed [30:0] scaled;
  logic               fits;

  always_comb begin
    scaled = 31'(product) <<< product_shift;
    fits   = scaled[30:15] == {16{scaled[30]}};
    if (fits) begin
      coefficient = scaled[15:0];
    end else if (scaled[30]) begin
      coefficient = -16'sd32768;
    end else begin
      coefficient = 16'sd32767;
    end
  end

endmodule
