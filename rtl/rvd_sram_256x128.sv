module rvd_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wd,
  output logic [127:0] rd
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wd_q;

  always_ff @(posedge clk) begin
    ce_q   <= ce;
    we_q   <= we;
    addr_q <= addr;
    wd_q   <= wd;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wd_q),
    .rd_out  (rd)
  );

endmodule
