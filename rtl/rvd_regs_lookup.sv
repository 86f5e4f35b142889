module rvd_regs_lookup (
  input  logic          clk,
  input  logic [1023:0] qmat,
  input  logic [6:0]    q_index,
  output logic [7:0]    q_value
);

  logic [6:0] index_q;

  always_ff @(posedge clk) begin
    index_q <= q_index;
    q_value <= qmat[8*index_q +: 8];
  end

endmodule
