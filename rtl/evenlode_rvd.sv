module evenlode_rvd #(
  parameter int LANES = 5,
  parameter logic [15:0] RING_BASE = 16'h4000
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CREDITS = 2;

  // core reset
  logic       core_sync_n;
  logic [1:0] core_delay;
  logic       core_rst_n;

  rvd_reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_delay <= {core_delay[0], core_sync_n};
  end

  assign core_rst_n = core_delay[1];

  // ring reset
  logic       ring_sync_n;
  logic [1:0] ring_delay;
  logic       ring_rst_n_i;

  rvd_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_pin_n  (ring_rst_n),
    .rst_sync_n (ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_delay <= {ring_delay[0], ring_sync_n};
  end

  assign ring_rst_n_i = ring_delay[1];

  // dispatcher
  logic             s_tready;
  logic [6:0]       cols_m1;
  logic [9:0]       rows_m1;
  logic [1:0]       bayer_phase;
  logic             active_valid;
  logic             commit_pending;
  logic             load_active;
  logic [LANES-1:0] dispatch_start;
  logic [2:0]       dispatch_slot;
  logic [2:0]       dispatch_qshift;
  logic [LANES-1:0] dispatch_valid;
  logic [63:0]      dispatch_data;
  logic [LANES-1:0] dispatch_done;
  logic [8:0]       dispatch_words;
  logic [LANES-1:0] lane_decode_done;
  logic             slot_claim;
  logic [2:0]       slot_claim_id;
  logic [7:0]       slot_free;
  logic             tile_out;
  logic             idle;
  logic [3:0]       dispatch_errors;
  logic [15:0]      tiles_count;
  logic [15:0]      frames_count;
  logic [15:0]      dropped_count;
  logic [15:0]      empty_count;

  rvd_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk              (clk),
    .rst_n_i          (core_rst_n),
    .s_tdata          (s_axis_tdata),
    .s_tvalid         (s_axis_tvalid),
    .s_tlast          (s_axis_tlast),
    .s_tready         (s_tready),
    .cols_m1          (cols_m1),
    .rows_m1          (rows_m1),
    .active_valid     (active_valid),
    .commit_pending   (commit_pending),
    .load_active      (load_active),
    .load_start       (dispatch_start),
    .load_slot        (dispatch_slot),
    .load_qshift      (dispatch_qshift),
    .load_valid       (dispatch_valid),
    .load_data        (dispatch_data),
    .load_done        (dispatch_done),
    .load_words       (dispatch_words),
    .lane_decode_done (lane_decode_done),
    .slot_claim       (slot_claim),
    .slot_claim_id    (slot_claim_id),
    .slot_free        (slot_free),
    .tile_out         (tile_out),
    .idle             (idle),
    .err_pulse        (dispatch_errors),
    .tiles_count      (tiles_count),
    .frames_count     (frames_count),
    .dropped_count    (dropped_count),
    .empty_count      (empty_count)
  );

  // load bus stage at the middle lane strip
  logic [LANES-1:0] load_start;
  logic [2:0]       load_slot;
  logic [2:0]       load_qshift;
  logic [LANES-1:0] load_valid;
  logic [63:0]      load_data;
  logic [LANES-1:0] load_done;
  logic [8:0]       load_words;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load_start <= '0;
      load_valid <= '0;
      load_done <= '0;
    end else begin
      load_start <= dispatch_start;
      load_valid <= dispatch_valid;
      load_done <= dispatch_done;
    end
  end

  always_ff @(posedge clk) begin
    load_slot <= dispatch_slot;
    load_qshift <= dispatch_qshift;
    load_data <= dispatch_data;
    load_words <= dispatch_words;
  end

  // lane clock gates
  logic [LANES-1:0]       lane_clk;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][15:0] lane_out_data;
  logic [LANES-1:0][9:0]  lane_out_index;
  logic [LANES-1:0][2:0]  lane_out_slot;
  logic [LANES-1:0]       lane_credit;
  logic [LANES-1:0]       lane_err_past63;
  logic [LANES-1:0]       lane_err_past_end;
  logic [LANES-1:0][6:0]  q_index;
  logic [LANES-1:0][7:0]  q_value;

  // A lane runs from its load until its last sample has left and every
  // packer credit is back, then a few cycles more so that its output
  // strobes fall before the clock stops.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    logic [2:0] tiles;
    logic [2:0] credits_out;
    logic [3:0] linger;
    logic       tile_end;
    logic       word_sent;
    logic       busy;

    assign busy = load_start[lane] || (tiles != 3'd0) || (credits_out != 3'd0);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        tile_end <= 1'b0;
        word_sent <= 1'b0;
        tiles <= 3'd0;
        credits_out <= 3'd0;
        linger <= 4'hF;
      end else begin
        tile_end <= lane_out_valid[lane] && (lane_out_index[lane] == 10'h3FF);
        word_sent <= lane_out_valid[lane] && (lane_out_index[lane][2:0] == 3'd0);
        tiles <= tiles + {2'd0, load_start[lane]} - {2'd0, tile_end};
        credits_out <= credits_out + {2'd0, word_sent} - {2'd0, lane_credit[lane]};
        if (busy) begin
          linger <= 4'hF;
        end else if (linger != 4'd0) begin
          linger <= linger - 4'd1;
        end
      end
    end

    rvd_clock_gate u_gate (
      .clk       (clk),
      .enable    (busy | (linger != 4'd0) | ~core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[lane])
    );
  end

  // decode lanes
  rvd_lane #(
    .CREDITS (CREDITS)
  ) u_lane [LANES-1:0] (
    .clk          (lane_clk),
    .rst_n_i      (core_rst_n),
    .scan_en      (scan_en),
    .load_start   (load_start),
    .load_slot    (load_slot),
    .load_qshift  (load_qshift),
    .load_valid   (load_valid),
    .load_data    (load_data),
    .load_done    (load_done),
    .load_words   (load_words),
    .decode_done  (lane_decode_done),
    .err_past63   (lane_err_past63),
    .err_past_end (lane_err_past_end),
    .bayer_phase  (bayer_phase),
    .q_index      (q_index),
    .q_value      (q_value),
    .out_valid    (lane_out_valid),
    .out_data     (lane_out_data),
    .out_index    (lane_out_index),
    .out_slot     (lane_out_slot),
    .out_credit   (lane_credit)
  );

  // reorder buffer
  logic [7:0]       slot_complete;
  logic [3:0]       rd_req;
  logic [3:0][7:0]  rd_addr;
  logic [3:0][127:0] rd_data;
  logic             slot_release;
  logic [2:0]       slot_release_id;

  rvd_reorder #(
    .LANES   (LANES),
    .CREDITS (CREDITS)
  ) u_reorder (
    .clk             (clk),
    .rst_n_i         (core_rst_n),
    .lane_valid      (lane_out_valid),
    .lane_data       (lane_out_data),
    .lane_index      (lane_out_index),
    .lane_slot       (lane_out_slot),
    .lane_credit     (lane_credit),
    .slot_claim      (slot_claim),
    .slot_claim_id   (slot_claim_id),
    .slot_free       (slot_free),
    .slot_complete   (slot_complete),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id)
  );

  // demosaic behind its own clock gate
  logic       demosaic_clk;
  logic [5:0] demosaic_linger;
  logic       m_tvalid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      demosaic_linger <= 6'h3F;
    end else if (!idle) begin
      demosaic_linger <= 6'h3F;
    end else if (demosaic_linger != 6'd0) begin
      demosaic_linger <= demosaic_linger - 6'd1;
    end
  end

  rvd_clock_gate u_demosaic_gate (
    .clk       (clk),
    .enable    (~idle | (demosaic_linger != 6'd0) | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (demosaic_clk)
  );

  rvd_demosaic u_demosaic (
    .clk             (demosaic_clk),
    .rst_n_i         (core_rst_n),
    .scan_en         (scan_en),
    .cols_m1         (cols_m1),
    .rows_m1         (rows_m1),
    .bayer_phase     (bayer_phase),
    .slot_complete   (slot_complete),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .tile_out        (tile_out),
    .m_tdata         (m_axis_tdata),
    .m_tvalid        (m_tvalid),
    .m_tlast         (m_axis_tlast),
    .m_tuser         (m_axis_tuser),
    .m_tready        (m_axis_tready)
  );

  // register ring, shadow and active sets
  logic ring_valid;

  rvd_regs #(
    .LANES     (LANES),
    .RING_BASE (RING_BASE)
  ) u_regs (
    .clk               (clk),
    .rst_n_i           (core_rst_n),
    .scan_en           (scan_en),
    .ring_clk          (ring_clk),
    .ring_rst_n_i      (ring_rst_n_i),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_ack       (ring_in_ack),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_ack      (ring_out_ack),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .load_active       (load_active),
    .commit_pending    (commit_pending),
    .active_valid      (active_valid),
    .cols_m1           (cols_m1),
    .rows_m1           (rows_m1),
    .bayer_phase       (bayer_phase),
    .idle              (idle),
    .dispatch_errors   (dispatch_errors),
    .lane_err_past63   (lane_err_past63),
    .lane_err_past_end (lane_err_past_end),
    .tiles_count       (tiles_count),
    .frames_count      (frames_count),
    .dropped_count     (dropped_count),
    .empty_count       (empty_count),
    .q_index           (q_index),
    .q_value           (q_value)
  );

  // port gating by the resets of each domain
  // The pin joins the synchronized resets so that the ports are closed from
  // the first instant of a reset, even before its synchronizer has seen a
  // clock edge or with the clock stopped.
  assign s_axis_tready = s_tready & rst_n & core_sync_n & core_rst_n;
  assign m_axis_tvalid = m_tvalid & rst_n & core_sync_n & core_rst_n;
  assign ring_out_valid = ring_valid & ring_rst_n & ring_sync_n & ring_rst_n_i;

  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = 16'd0;

  // no transfer while a reset is asserted
  stream_in_reset: assert property (@(posedge clk)
    !(core_sync_n && core_rst_n) |-> !(s_axis_tvalid && s_axis_tready));
  preview_in_reset: assert property (@(posedge clk)
    !(core_sync_n && core_rst_n) |-> !(m_axis_tvalid && m_axis_tready));
  ring_in_reset: assert property (@(posedge ring_clk)
    !(ring_sync_n && ring_rst_n_i) |-> !ring_out_valid);

endmodule
