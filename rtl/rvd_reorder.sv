module rvd_reorder #(
  parameter int LANES   = 5,
  parameter int CREDITS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n_i,
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0][15:0]  lane_data,
  input  logic [LANES-1:0][9:0]   lane_index,
  input  logic [LANES-1:0][2:0]   lane_slot,
  output logic [LANES-1:0]        lane_credit,
  input  logic                    slot_claim,
  input  logic [2:0]              slot_claim_id,
  output logic [7:0]              slot_free,
  output logic [7:0]              slot_complete,
  input  logic [3:0]              rd_req,
  input  logic [3:0][7:0]         rd_addr,
  output logic [3:0][127:0]       rd_data,
  input  logic                    slot_release,
  input  logic [2:0]              slot_release_id
);

  logic [LANES-1:0]         word_valid;
  logic [LANES-1:0]         word_pair;
  logic [LANES-1:0][7:0]    word_addr;
  logic [LANES-1:0]         word_last;
  logic [LANES-1:0][2:0]    word_slot;
  logic [LANES-1:0][127:0]  word_data;
  logic [LANES-1:0]         word_grant;
  logic [LANES-1:0]         word_side;
  logic [LANES-1:0]         pair0_valid;
  logic [LANES-1:0]         pair1_valid;
  logic [LANES-1:0]         pair0_grant;
  logic [LANES-1:0]         pair1_grant;
  logic [127:0]             pair0_data;
  logic [127:0]             pair1_data;

  // lane packers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rvd_packer #(
      .CREDITS (CREDITS)
    ) u_packer (
      .clk          (clk),
      .rst_n_i      (rst_n_i),
      .sample_valid (lane_valid[lane]),
      .sample_data  (lane_data[lane]),
      .sample_index (lane_index[lane]),
      .sample_slot  (lane_slot[lane]),
      .credit       (lane_credit[lane]),
      .word_valid   (word_valid[lane]),
      .word_pair    (word_pair[lane]),
      .word_side    (word_side[lane]),
      .word_addr    (word_addr[lane]),
      .word_last    (word_last[lane]),
      .word_slot    (word_slot[lane]),
      .word_data    (word_data[lane]),
      .word_grant   (word_grant[lane])
    );

    assign pair0_valid[lane] = word_valid[lane] && !word_pair[lane];
    assign pair1_valid[lane] = word_valid[lane] && word_pair[lane];
  end

  assign word_grant = pair0_grant | pair1_grant;

  // bank pairs: B0 with B2, B1 with B3
  rvd_reorder_pair #(
    .LANES (LANES)
  ) u_pair0 (
    .clk        (clk),
    .rst_n_i    (rst_n_i),
    .word_valid (pair0_valid),
    .word_side  (word_side),
    .word_addr  (word_addr),
    .word_data  (word_data),
    .word_grant (pair0_grant),
    .rd_req     ({rd_req[2], rd_req[0]}),
    .rd_addr    ({rd_addr[2], rd_addr[0]}),
    .rd_data    (pair0_data)
  );

  rvd_reorder_pair #(
    .LANES (LANES)
  ) u_pair1 (
    .clk        (clk),
    .rst_n_i    (rst_n_i),
    .word_valid (pair1_valid),
    .word_side  (word_side),
    .word_addr  (word_addr),
    .word_data  (word_data),
    .word_grant (pair1_grant),
    .rd_req     ({rd_req[3], rd_req[1]}),
    .rd_addr    ({rd_addr[3], rd_addr[1]}),
    .rd_data    (pair1_data)
  );

  // the demosaic reads at most one bank of a pair in a cycle, so both banks share one bus
  assign rd_data[0] = pair0_data;
  assign rd_data[2] = pair0_data;
  assign rd_data[1] = pair1_data;
  assign rd_data[3] = pair1_data;

  // a packer writes its words in order, so the write of a tile's last word completes the
  // slot, a cycle later
  logic [LANES-1:0]      last_written;
  logic [LANES-1:0][2:0] last_written_slot;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      last_written <= '0;
    end else begin
      last_written <= word_grant & word_last;
    end
  end

  always_ff @(posedge clk) begin
    last_written_slot <= word_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      slot_free     <= '1;
      slot_complete <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (last_written[lane]) begin
          slot_complete[last_written_slot[lane]] <= 1'b1;
        end
      end
      if (slot_release) begin
        slot_free[slot_release_id]     <= 1'b1;
        slot_complete[slot_release_id] <= 1'b0;
      end
      if (slot_claim) begin
        slot_free[slot_claim_id]     <= 1'b0;
        slot_complete[slot_claim_id] <= 1'b0;
      end
    end
  end

endmodule
