module rvd_packer #(
  parameter int CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst_n_i,
  input  logic         sample_valid,
  input  logic [15:0]  sample_data,
  input  logic [9:0]   sample_index,
  input  logic [2:0]   sample_slot,
  output logic         credit,
  output logic         word_valid,
  output logic         word_pair,
  output logic         word_side,
  output logic [7:0]   word_addr,
  output logic         word_last,
  output logic [2:0]   word_slot,
  output logic [127:0] word_data,
  input  logic         word_grant
);

  localparam int PW = (CREDITS > 1) ? $clog2(CREDITS) : 1;

  logic [CREDITS-1:0][127:0] buffer_data;
  logic [CREDITS-1:0][2:0]   buffer_slot;
  logic [CREDITS-1:0][1:0]   buffer_plane;
  logic [CREDITS-1:0][4:0]   buffer_row_block;
  logic [CREDITS-1:0][1:0]   buffer_bank;
  logic [CREDITS-1:0]        buffer_full;
  logic [PW-1:0]             fill;
  logic [PW-1:0]             drain;

  logic [1:0] sample_plane;
  logic [1:0] sample_block;
  logic [2:0] sample_row;
  logic [2:0] sample_column;

  assign sample_plane  = sample_index[9:8];
  assign sample_block  = sample_index[7:6];
  assign sample_row    = sample_index[5:3];
  assign sample_column = sample_index[2:0];

  // fill side
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CREDITS; entry++) begin
      for (int column = 0; column < 8; column++) begin
        if (sample_valid && 32'(fill) == entry && 32'(sample_column) == column) begin
          buffer_data[entry][16*column +: 16] <= sample_data;
        end
      end
    end
    if (sample_valid) begin
      if (sample_column == 3'd0) begin
        buffer_slot[fill]      <= sample_slot;
        buffer_plane[fill]     <= sample_plane;
        buffer_row_block[fill] <= {sample_row, sample_block};
        buffer_bank[fill]      <= sample_plane + {sample_slot[0], 1'b0};
      end
    end
  end

  // the head's request is kept in flops for the arbiters, and a grant only picks between
  // the two possible next heads
  logic [CREDITS-1:0] full_filled;
  logic [PW-1:0]      fill_after;
  logic [PW-1:0]      drain_after;

  assign fill_after  = (32'(fill) == CREDITS - 1) ? '0 : fill + 1'b1;
  assign drain_after = (32'(drain) == CREDITS - 1) ? '0 : drain + 1'b1;

  always_comb begin
    full_filled = buffer_full;
    if (sample_valid && sample_column == 3'd7) begin
      full_filled[fill] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      fill        <= '0;
      drain       <= '0;
      buffer_full <= '0;
      credit      <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      credit <= word_grant;
      if (sample_valid && sample_column == 3'd7) begin
        fill <= fill_after;
      end
      buffer_full <= full_filled;
      word_valid  <= full_filled[drain];
      if (word_grant) begin
        buffer_full[drain] <= 1'b0;
        drain      <= drain_after;
        word_valid <= (CREDITS > 1) && full_filled[drain_after];
      end
    end
  end

  // the bank is stored with the first sample, long before the word is complete
  always_ff @(posedge clk) begin
    {word_side, word_pair} <= word_grant ? buffer_bank[drain_after] : buffer_bank[drain];
  end

  // head word
  assign word_data  = buffer_data[drain];
  assign word_slot  = buffer_slot[drain];
  assign word_addr  = {buffer_slot[drain], buffer_row_block[drain]};
  assign word_last  = (buffer_plane[drain] == 2'd3) && (buffer_row_block[drain] == 5'b11111);

  // The lane holds a credit for every word it starts, so a sample never lands in a full buffer.
  // A check is taken two edges after its attempt starts and is dropped if the reset is seen
  // meanwhile, so the state from before the reset has first reached this unit is never checked.
  no_overflow: assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1)
    ##2 (sample_valid -> ~buffer_full[fill]));

endmodule
