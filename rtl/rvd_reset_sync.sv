module rvd_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // the only asynchronous clear in the design
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_sync_n = stage[1];

endmodule
