module rvd_idct #(
  parameter int CREDITS = 4
) (
  input  logic             clk,
  input  logic             rst_n_i,
  input  logic [3:0]       slot_complete,
  input  logic [3:0][2:0]  slot_tile,
  input  logic [3:0][3:0]  slot_block,
  input  logic [3:0]       slot_zeros,
  input  logic [3:0][63:0] slot_valid,
  output logic             slot_release,
  output logic             read_enable,
  output logic [5:0]       read_address,
  input  logic [63:0]      read_data,
  output logic             out_valid,
  output logic [15:0]      out_data,
  output logic [9:0]       out_index,
  output logic [2:0]       out_slot,
  input  logic             out_credit
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  // the engine runs in steps of eight cycles and pauses only before phase 7;
  // coefficient reads leave in phases 0 and 4 and return in phases 2 and 6,
  // so no read is in flight during a pause
  logic       active;
  logic [2:0] phase;
  logic       decide;
  logic       go;

  // block sequence
  logic [2:0] period_column;
  logic       mode;
  logic       current_real;
  logic       current_fetch;
  logic [1:0] current_rf_slot;
  logic [2:0] current_tile;
  logic [3:0] current_block;
  logic       previous_real;
  logic [2:0] previous_tile;
  logic [3:0] previous_block;
  logic [1:0] read_slot;
  logic       zero_active;
  logic [2:0] zero_tile;
  logic [3:0] zero_block;

  // column in the column pass (phases 0 to 7)
  logic       column_shift;
  logic       column_fetch;
  logic [1:0] column_rf_slot;
  logic [2:0] column_index;
  logic       column_vertical;
  logic       column_row_real;
  logic [2:0] column_tile;
  logic [3:0] column_block;

  // row in the row pass (phase 5 to phase 4)
  logic       row_shift;
  logic       row_vertical;
  logic       row_real;
  logic [2:0] row_index;
  logic [2:0] row_tile;
  logic [3:0] row_block;

  // row waiting for the output
  logic       pending_real;
  logic [2:0] pending_index;
  logic [2:0] pending_tile;
  logic [3:0] pending_block;

  // row on the output (phase 7 to phase 6)
  logic             stream_real;
  logic [2:0]       stream_index;
  logic [2:0]       stream_tile;
  logic [3:0]       stream_block;
  logic [7:0][15:0] stream_samples;

  logic [CREDIT_WIDTH-1:0] credits;

  logic                    block_ready;
  logic                    busy;
  logic                    credit_ok;
  logic                    stream_start;

  assign decide       = !active || phase == 3'd6;
  assign block_ready  = zero_active || slot_complete[read_slot];
  assign credit_ok    = !pending_real || credits != '0;
  assign busy         = period_column != 3'd0 || block_ready || current_real || pending_real || row_real
                        || column_row_real;
  assign go           = decide && busy && credit_ok;
  assign stream_start = active && phase == 3'd7 && stream_real;

  // step control
  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      active <= 1'b0;
      phase  <= 3'd7;
    end else begin
      if (active) begin
        phase <= phase + 3'd1;
      end
      if (decide) begin
        active <= go;
      end
    end
  end

  // next column
  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      period_column   <= 3'd0;
      mode            <= 1'b0;
      current_real    <= 1'b0;
      current_fetch   <= 1'b0;
      previous_real   <= 1'b0;
      read_slot       <= 2'd0;
      zero_active     <= 1'b0;
      column_shift    <= 1'b0;
      column_fetch    <= 1'b0;
      column_row_real <= 1'b0;
    end else if (go) begin
      if (period_column != 3'd0) begin
        column_shift    <= 1'b1;
        column_fetch    <= current_fetch;
        column_rf_slot  <= current_rf_slot;
        column_index    <= period_column;
        column_vertical <= mode;
        column_row_real <= previous_real;
        column_tile     <= previous_tile;
        column_block    <= previous_block;
        period_column   <= period_column + 3'd1;
      end else if (block_ready || current_real) begin
        previous_real   <= current_real;
        previous_tile   <= current_tile;
        previous_block  <= current_block;
        mode            <= !mode;
        period_column   <= 3'd1;
        column_shift    <= 1'b1;
        column_index    <= 3'd0;
        column_vertical <= !mode;
        column_row_real <= current_real;
        column_tile     <= current_tile;
        column_block    <= current_block;
        if (block_ready) begin
          current_real <= 1'b1;
          if (zero_active) begin
            current_fetch <= 1'b0;
            current_tile  <= zero_tile;
            current_block <= zero_block;
            column_fetch  <= 1'b0;
            zero_block    <= zero_block + 4'd1;
            if (zero_block == 4'd15) begin
              zero_active <= 1'b0;
            end
          end else begin
            current_fetch   <= 1'b1;
            current_rf_slot <= read_slot;
            current_tile    <= slot_tile[read_slot];
            current_block   <= slot_block[read_slot];
            column_fetch    <= 1'b1;
            column_rf_slot  <= read_slot;
            read_slot       <= read_slot + 2'd1;
            // an early end of the tile leaves its later blocks to be zero
            if (slot_zeros[read_slot] && slot_block[read_slot] != 4'd15) begin
              zero_active <= 1'b1;
              zero_tile   <= slot_tile[read_slot];
              zero_block  <= slot_block[read_slot] + 4'd1;
            end
          end
        end else begin
          current_real  <= 1'b0;
          current_fetch <= 1'b0;
          column_fetch  <= 1'b0;
        end
      end else begin
        column_shift    <= 1'b0;
        column_fetch    <= 1'b0;
        column_row_real <= 1'b0;
      end
    end
  end

  // coefficient reads
  logic [3:0]  column_mask;
  logic [3:0]  mask_1;
  logic [3:0]  mask_2;
  logic [63:0] coefficient_word;
  logic [2:0]  column_frequency;
  logic [2:0]  row_step;

  assign read_enable  = active && column_fetch && phase[1:0] == 2'd0;
  assign read_address = {column_rf_slot, column_index, phase[2]};
  assign column_mask  = column_fetch ? slot_valid[column_rf_slot][{column_index, phase[2], 2'b00} +: 4] : 4'b0000;

  always_ff @(posedge clk) begin
    if (active) begin
      mask_1 <= column_mask;
      mask_2 <= mask_1;
      if (phase[1:0] == 2'd2) begin
        for (int field = 0; field < 4; field++) begin
          coefficient_word[16*field +: 16] <= mask_2[field] ? read_data[16*field +: 16] : 16'd0;
        end
      end
    end
  end

  // column pass
  logic signed [7:0][29:0] column_sums;
  logic signed [7:0][20:0] column_result;
  logic signed [15:0]      column_coefficient;

  assign column_frequency   = phase - 3'd3;
  assign column_coefficient = coefficient_word[16*column_frequency[1:0] +: 16];

  rvd_idct_column u_column (
    .clk        (clk),
    .advance    (active),
    .coefficient(column_coefficient),
    .frequency  (column_frequency),
    .sums       (column_sums)
  );

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      column_result[n] = column_sums[n][29:9];
    end
  end

  // transpose
  logic signed [7:0][20:0] row_values;

  rvd_idct_transpose u_transpose (
    .clk     (clk),
    .shift   (active && phase == 3'd4 && row_shift),
    .vertical(row_vertical),
    .column  (column_result),
    .row     (row_values)
  );

  // row pass, one step per cycle from phase 5
  logic [7:0][15:0] row_samples;

  assign row_step = phase + 3'd3;

  rvd_idct_row u_row (
    .clk    (clk),
    .advance(active),
    .row    (row_values),
    .step   (row_step),
    .samples(row_samples)
  );

  // row bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      row_shift    <= 1'b0;
      row_real     <= 1'b0;
      pending_real <= 1'b0;
      stream_real  <= 1'b0;
      stream_index <= 3'd0;
      stream_tile  <= 3'd0;
      stream_block <= 4'd0;
    end else if (active) begin
      if (phase == 3'd4) begin
        row_shift    <= column_shift;
        row_real     <= column_shift && column_row_real;
        pending_real <= row_real;
      end
      if (phase == 3'd6) begin
        stream_real  <= pending_real;
        stream_index <= pending_index;
        stream_tile  <= pending_tile;
        stream_block <= pending_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (phase == 3'd4) begin
        row_vertical  <= column_vertical;
        row_index     <= column_index;
        row_tile      <= column_tile;
        row_block     <= column_block;
        pending_index <= row_index;
        pending_tile  <= row_tile;
        pending_block <= row_block;
      end
    end
  end

  // samples
  always_ff @(posedge clk) begin
    if (active) begin
      if (phase == 3'd6) begin
        stream_samples <= row_samples;
      end else begin
        stream_samples <= {16'd0, stream_samples[7:1]};
      end
    end
  end

  assign out_valid = active && stream_real;
  assign out_data  = stream_samples[0];
  assign out_index = {stream_block, stream_index, phase + 3'd1};
  assign out_slot  = stream_tile;

  // credits and release
  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      credits      <= CREDIT_WIDTH'(CREDITS);
      slot_release <= 1'b0;
    end else begin
      credits      <= credits + CREDIT_WIDTH'(out_credit) - CREDIT_WIDTH'(stream_start);
      slot_release <= active && phase == 3'd6 && column_fetch && column_index == 3'd7;
    end
  end

endmodule
