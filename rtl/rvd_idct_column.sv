module rvd_idct_column
  import rvd_idct_pkg::*;
(
  input  logic                    clk,
  input  logic                    advance,
  input  logic signed [15:0]      coefficient,
  input  logic [2:0]              frequency,
  output logic signed [7:0][29:0] sums
);

  // sums reach 32768 * 10822 + 256 in magnitude
  logic signed [26:0] products [4];
  logic               first;
  logic               negate;

  // products
  always_ff @(posedge clk) begin
    if (advance) begin
      first  <= frequency == 3'd0;
      negate <= frequency[0];
      for (int n = 0; n < 4; n++) begin
        logic signed [26:0] product;
        product     = coefficient * basis(frequency, 2'(n));
        products[n] <= product;
      end
    end
  end

  // sums, the rounding term enters with the first input
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int n = 0; n < 4; n++) begin
        logic signed [29:0] low_base;
        logic signed [29:0] high_base;
        logic signed [29:0] term;
        low_base  = first ? 30'sd256 : sums[n];
        high_base = first ? 30'sd256 : sums[7-n];
        term      = 30'(products[n]);
        sums[n]   <= low_base + term;
        sums[7-n] <= negate ? high_base - term : high_base + term;
      end
    end
  end

endmodule
