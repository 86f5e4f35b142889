module rvd_lane_gate_check #(
  parameter int LANES = 5
) (
  input logic         clk,
  input logic         rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic [63:0]  s_axis_tdata,
  input logic         s_axis_tvalid,
  input logic         s_axis_tlast,
  input logic         m_axis_tready,
  input logic         ring_in_valid,
  input logic         ring_in_write,
  input logic         ring_in_ack,
  input logic [15:0]  ring_in_addr,
  input logic [31:0]  ring_in_data,
  input logic         scan_en,
  input logic [15:0]  scan_in
);

  evenlode_rvd #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tuser   (),
    .m_axis_tready  (m_axis_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_ack   (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       ()
  );

  // The script cuts busy and the internal core reset, so the rule is proved for any sequence
  // of them. The gate enable must be high in every cycle with the lane busy or the core reset
  // asserted, and in exactly the 15 cycles that follow the last such cycle. The script asserts
  // rule_holds, because the RTL's own assertions are not read.
  logic [LANES-1:0] lane_holds;
  logic             rule_holds;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       active;
    logic       enable;
    logic       seen = 1'b0;
    logic [4:0] since;

    assign active = dut.g_lane_gate[lane].busy || !dut.core_rst_n;
    assign enable = dut.g_lane_gate[lane].u_gate.enable;

    always_ff @(posedge clk) begin
      seen <= seen || active;
      if (active) begin
        since <= 5'd1;
      end else if (since != 5'd31) begin
        since <= since + 5'd1;
      end
    end

    assign lane_holds[lane] = active ? enable : (!seen || enable == (since <= 5'd15));
  end

  assign rule_holds = &lane_holds;

endmodule
