module rvd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  // no reset: the handshakes must keep running through a reset of this domain
  always_ff @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule
