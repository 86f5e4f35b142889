module rvd_idct_row
  import rvd_idct_pkg::*;
(
  input  logic                    clk,
  input  logic                    advance,
  input  logic signed [7:0][20:0] row,
  input  logic [2:0]              step,
  output logic [7:0][15:0]        samples
);

  // photosites come in pairs m and 7-m: step 2m forms the odd-frequency sum
  // and step 2m+1 the even one, and the pair is ready two steps later
  logic signed [31:0] products [4];
  logic               even_1;
  logic [1:0]         pair_1;
  logic signed [32:0] total;
  logic               even_2;
  logic [1:0]         pair_2;
  logic signed [32:0] odd_total;

  always_ff @(posedge clk) begin
    if (advance) begin
      even_1 <= step[0];
      pair_1 <= step[2:1];
      for (int j = 0; j < 4; j++) begin
        logic [2:0]         frequency;
        logic signed [20:0] value;
        logic signed [31:0] product;
        frequency   = {2'(j), !step[0]};
        value       = row[frequency];
        product     = value * basis(frequency, step[2:1]);
        products[j] <= product;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      even_2 <= even_1;
      pair_2 <= pair_1;
      total  <= 33'(products[0]) + 33'(products[1]) + 33'(products[2]) + 33'(products[3]);
      if (!even_2) begin
        odd_total <= total;
      end
    end
  end

  // rounding and clamping
  function automatic logic [15:0] clamp(input logic signed [22:0] value);
    if (value < 0) begin
      return 16'd0;
    end else if (value > 23'sd65535) begin
      return 16'hffff;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [22:0] low_value;
  logic signed [22:0] high_value;
  logic [15:0]        low_sample;
  logic [15:0]        high_sample;
  logic [2:0][15:0]   low_held;
  logic [2:0][15:0]   high_held;

  assign low_value   = 23'((34'(total) + 34'(odd_total) + 34'sd1024) >>> 11);
  assign high_value  = 23'((34'(total) - 34'(odd_total) + 34'sd1024) >>> 11);
  assign low_sample  = clamp(low_value);
  assign high_sample = clamp(high_value);

  always_ff @(posedge clk) begin
    if (advance && even_2 && pair_2 != 2'd3) begin
      low_held[pair_2]  <= low_sample;
      high_held[pair_2] <= high_sample;
    end
  end

  // the last pair is passed on in the cycle it is formed
  assign samples = {high_held[0], high_held[1], high_held[2], high_sample,
                    low_sample, low_held[2], low_held[1], low_held[0]};

endmodule
