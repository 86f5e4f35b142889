module rvd_idct_transpose (
  input  logic                    clk,
  input  logic                    shift,
  input  logic                    vertical,
  input  logic signed [7:0][20:0] column,
  output logic signed [7:0][20:0] row
);

  // columns enter at the right or, for every other block, at the bottom, so
  // each entered column pushes one row of the previous block out at the left
  // or top
  logic signed [20:0] cells [8][8];

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          if (vertical) begin
            cells[y][x] <= (y == 7) ? column[x] : cells[y+1][x];
          end else begin
            cells[y][x] <= (x == 7) ? column[y] : cells[y][x+1];
          end
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      row[index] = vertical ? cells[0][index] : cells[index][0];
    end
  end

endmodule
