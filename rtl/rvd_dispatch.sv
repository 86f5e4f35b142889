module rvd_dispatch #(
  parameter int LANES = 5
) (
  input  logic             clk,
  input  logic             rst_n_i,
  input  logic [63:0]      s_tdata,
  input  logic             s_tvalid,
  input  logic             s_tlast,
  output logic             s_tready,
  input  logic [6:0]       cols_m1,
  input  logic [9:0]       rows_m1,
  input  logic             active_valid,
  input  logic             commit_pending,
  output logic             load_active,
  output logic [LANES-1:0] load_start,
  output logic [2:0]       load_slot,
  output logic [2:0]       load_qshift,
  output logic [LANES-1:0] load_valid,
  output logic [63:0]      load_data,
  output logic [LANES-1:0] load_done,
  output logic [8:0]       load_words,
  input  logic [LANES-1:0] lane_decode_done,
  output logic             slot_claim,
  output logic [2:0]       slot_claim_id,
  input  logic [7:0]       slot_free,
  input  logic             tile_out,
  output logic             idle,
  output logic [3:0]       err_pulse,
  output logic [15:0]      tiles_count,
  output logic [15:0]      frames_count,
  output logic [15:0]      dropped_count,
  output logic [15:0]      empty_count
);

  localparam logic [15:0] SYNC = 16'hB7E5;
  localparam logic [8:0] MAX_WORDS = 9'd256;

  typedef enum logic [2:0] {
    STATE_RESYNC,
    STATE_HEADER,
    STATE_PAYLOAD,
    STATE_DROP,
    STATE_FILL
  } state_t;

  // input register slice
  logic        tready_q;
  logic        slice_valid;
  logic [64:0] slice_beat;
  logic        skid_valid;
  logic [64:0] skid_beat;
  logic        slice_ready;
  logic        accept;

  assign accept = s_tvalid & tready_q;
  assign s_tready = tready_q;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      tready_q <= 1'b0;
      slice_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!slice_valid || slice_ready) begin
      slice_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
      tready_q <= active_valid;
    end else begin
      skid_valid <= skid_valid | accept;
      tready_q <= active_valid & ~(skid_valid | accept);
    end
  end

  always_ff @(posedge clk) begin
    if (!slice_valid || slice_ready) begin
      slice_beat <= skid_valid ? skid_beat : {s_tlast, s_tdata};
    end
    if (!skid_valid) begin
      skid_beat <= {s_tlast, s_tdata};
    end
  end

  // beat register with header flags
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_sync_ok;
  logic        beat_sof;
  logic        beat_length_over;
  logic        take;

  assign slice_ready = ~beat_valid | take;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      beat_valid <= 1'b0;
    end else if (slice_ready) begin
      beat_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_ready && slice_valid) begin
      beat_data <= slice_beat[63:0];
      beat_last <= slice_beat[64];
      beat_sync_ok <= slice_beat[15:0] == SYNC;
      beat_sof <= slice_beat[16];
      beat_length_over <= slice_beat[28] & (|slice_beat[27:20]);
    end
  end

  logic [2:0] beat_qshift;
  logic [8:0] beat_length;
  logic [6:0] beat_col;
  logic [9:0] beat_row;

  assign beat_qshift = beat_data[19:17];
  assign beat_length = beat_data[28:20];
  assign beat_col = beat_data[38:32];
  assign beat_row = beat_data[49:40];

  // state
  state_t           state;
  logic [6:0]       col;
  logic [9:0]       row;
  logic [2:0]       sequence_number;
  logic [LANES-1:0] busy;
  logic [LANES-1:0] current_lane;
  logic [8:0]       stored;
  logic [8:0]       store_left;
  logic [8:0]       words_left;
  logic             words_over;
  logic             check_tlast;
  logic [3:0]       in_block;
  logic             load_active_q;
  logic             load_settle;

  // lane and slot choice, registered for the next tile
  logic [LANES-1:0] pick;
  logic             lane_free;
  logic             slot_ok;
  logic             can_issue;

  assign can_issue = lane_free & slot_ok;

  // frame position flags, registered for the next tile
  logic position_zero;
  logic position_last_col;
  logic position_last_row;
  logic position_last;

  assign position_last = position_last_col & position_last_row;

  // commit drain
  logic between_frames;
  logic load_now;

  assign between_frames = (state == STATE_RESYNC) ||
                          (position_zero && (state == STATE_HEADER || state == STATE_DROP));
  assign load_now = commit_pending && !load_active_q && between_frames && (in_block == 4'd0);
  assign load_active = load_active_q;

  // decision
  logic   run;
  state_t next_state;
  logic   issue;
  logic   issue_empty;
  logic   header_tile;
  logic   start_frame;
  logic   drop_packet;
  logic   store;
  logic   done_now;
  logic   error_sync;
  logic   error_tlast;

  // The position flags are refreshed in the cycle after a load, because the
  // geometry changes with the load.
  assign run = beat_valid & active_valid & ~load_active_q & ~load_settle;

  always_comb begin
    next_state = state;
    take = 1'b0;
    issue = 1'b0;
    issue_empty = 1'b0;
    header_tile = 1'b0;
    start_frame = 1'b0;
    drop_packet = 1'b0;
    store = 1'b0;
    done_now = 1'b0;
    error_sync = 1'b0;
    error_tlast = 1'b0;

    case (state)
      STATE_RESYNC: begin
        if (run) begin
          take = 1'b1;
          if (beat_last) begin
            drop_packet = 1'b1;
            next_state = STATE_HEADER;
          end
        end
      end

      STATE_HEADER: begin
        if (run) begin
          if (position_zero) begin
            if (!beat_sync_ok || !beat_sof) begin
              take = 1'b1;
              drop_packet = 1'b1;
              error_sync = ~beat_sync_ok;
              next_state = beat_last ? STATE_HEADER : STATE_DROP;
            end else if (!commit_pending && can_issue) begin
              take = 1'b1;
              issue = 1'b1;
              header_tile = 1'b1;
              start_frame = 1'b1;
            end
          end else if (!beat_sync_ok) begin
            if (can_issue) begin
              take = 1'b1;
              issue = 1'b1;
              issue_empty = 1'b1;
              done_now = 1'b1;
              error_sync = 1'b1;
              next_state = beat_last ? STATE_HEADER : STATE_DROP;
            end
          end else if (beat_sof) begin
            next_state = STATE_FILL;
          end else if (can_issue) begin
            take = 1'b1;
            issue = 1'b1;
            header_tile = 1'b1;
          end
        end

        if (header_tile) begin
          if (beat_last) begin
            done_now = 1'b1;
            error_tlast = beat_length != 9'd0;
            next_state = STATE_HEADER;
          end else if (beat_length == 9'd0) begin
            done_now = 1'b1;
            next_state = STATE_DROP;
          end else begin
            next_state = STATE_PAYLOAD;
          end
        end
      end

      STATE_PAYLOAD: begin
        if (run) begin
          take = 1'b1;
          store = 1'b1;
          if (beat_last) begin
            done_now = 1'b1;
            error_tlast = words_left != 9'd1;
            next_state = STATE_HEADER;
          end else if (store_left == 9'd1) begin
            done_now = 1'b1;
            next_state = STATE_DROP;
          end
        end
      end

      STATE_DROP: begin
        if (run) begin
          take = 1'b1;
          if (beat_last) begin
            error_tlast = check_tlast && (words_over || words_left != 9'd1);
            next_state = STATE_HEADER;
          end
        end
      end

      STATE_FILL: begin
        if (active_valid && !load_settle && can_issue) begin
          issue = 1'b1;
          issue_empty = 1'b1;
          done_now = 1'b1;
          if (position_last) begin
            next_state = STATE_HEADER;
          end
        end
      end

      default: begin
        next_state = STATE_RESYNC;
      end
    endcase
  end

  // next lane, slot and position
  logic [LANES-1:0] busy_next;
  logic [2:0]       sequence_next;
  logic [6:0]       col_next;
  logic [9:0]       row_next;

  assign busy_next = (busy | (issue ? pick : '0)) & ~lane_decode_done;
  assign sequence_next = issue ? sequence_number + 3'd1 : sequence_number;

  always_comb begin
    col_next = col;
    row_next = row;
    if (issue) begin
      if (position_last_col) begin
        col_next = 7'd0;
        row_next = position_last_row ? 10'd0 : row + 10'd1;
      end else begin
        col_next = col + 7'd1;
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      state <= STATE_RESYNC;
      col <= 7'd0;
      row <= 10'd0;
      position_zero <= 1'b1;
      position_last_col <= 1'b0;
      position_last_row <= 1'b0;
      sequence_number <= 3'd0;
      busy <= '0;
      pick <= LANES'(1);
      lane_free <= 1'b1;
      slot_ok <= 1'b0;
      current_lane <= '0;
      in_block <= 4'd0;
      load_active_q <= 1'b0;
      load_settle <= 1'b0;
      check_tlast <= 1'b0;
      words_over <= 1'b0;
    end else begin
      state <= next_state;
      load_active_q <= load_now;
      load_settle <= load_active_q;

      busy <= busy_next;
      pick <= ~busy_next & (busy_next + 1'b1);
      lane_free <= ~&busy_next;
      sequence_number <= sequence_next;
      slot_ok <= slot_free[sequence_next];

      col <= col_next;
      row <= row_next;
      position_zero <= (col_next == 7'd0) && (row_next == 10'd0);
      position_last_col <= col_next == cols_m1;
      position_last_row <= row_next == rows_m1;

      if (issue && !tile_out) begin
        in_block <= in_block + 4'd1;
      end else if (!issue && tile_out) begin
        in_block <= in_block - 4'd1;
      end

      if (header_tile) begin
        current_lane <= pick;
      end

      if (header_tile) begin
        check_tlast <= 1'b1;
      end else if (drop_packet || issue_empty) begin
        check_tlast <= 1'b0;
      end

      if (header_tile) begin
        words_over <= 1'b0;
      end else if (state == STATE_DROP && take && words_left == 9'd0) begin
        words_over <= 1'b1;
      end
    end
  end

  // payload counts
  always_ff @(posedge clk) begin
    if (header_tile) begin
      stored <= 9'd0;
      store_left <= beat_length_over ? MAX_WORDS : beat_length;
      words_left <= beat_length;
    end else if (take && (state == STATE_PAYLOAD || state == STATE_DROP)) begin
      if (store) begin
        stored <= stored + 9'd1;
        store_left <= store_left - 9'd1;
      end
      if (words_left != 9'd0) begin
        words_left <= words_left - 9'd1;
      end
    end
  end

  // load bus
  logic [LANES-1:0] done_lane;
  logic [8:0]       done_words;
  logic [LANES-1:0] pending_done_lane;
  logic [8:0]       pending_done_words;

  assign done_lane = (state == STATE_PAYLOAD) ? current_lane : pick;
  assign done_words = (state == STATE_PAYLOAD) ? stored + 9'd1 : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      load_start <= '0;
      load_valid <= '0;
      load_done <= '0;
      pending_done_lane <= '0;
      slot_claim <= 1'b0;
    end else begin
      load_start <= issue ? pick : '0;
      load_valid <= store ? current_lane : '0;
      pending_done_lane <= done_now ? done_lane : '0;
      load_done <= pending_done_lane;
      slot_claim <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      load_slot <= sequence_number;
      load_qshift <= issue_empty ? 3'd0 : beat_qshift;
      slot_claim_id <= sequence_number;
    end
    if (store) begin
      load_data <= beat_data;
    end
    if (done_now) begin
      pending_done_words <= done_words;
    end
    load_words <= pending_done_words;
  end

  // errors and status
  logic error_length;
  logic error_position;

  assign error_length = header_tile & beat_length_over;
  assign error_position = header_tile & ((beat_col != col) || (beat_row != row));

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      err_pulse <= 4'd0;
      idle <= 1'b1;
    end else begin
      err_pulse <= {error_position, error_tlast, error_length, error_sync};
      idle <= in_block == 4'd0;
    end
  end

  // counters, cleared by every load of the active set
  always_ff @(posedge clk) begin
    if (!rst_n_i || load_active_q) begin
      tiles_count <= 16'd0;
      frames_count <= 16'd0;
      dropped_count <= 16'd0;
      empty_count <= 16'd0;
    end else begin
      if (tile_out) begin
        tiles_count <= tiles_count + 16'd1;
      end
      if (start_frame) begin
        frames_count <= frames_count + 16'd1;
      end
      if (drop_packet) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (issue_empty) begin
        empty_count <= empty_count + 16'd1;
      end
    end
  end

endmodule
