module rvd_shadow_regs (
  input  logic          ring_clk,
  input  logic          rst_n_i,
  input  logic          write_strobe,
  input  logic [9:0]    write_offset,
  input  logic [31:0]   write_data,
  output logic          write_allowed,
  output logic          transfer_busy,
  output logic          request,
  input  logic          echo,
  input  logic          reload,
  output logic [6:0]    cols_m1,
  output logic [9:0]    rows_m1,
  output logic [1:0]    bayer_phase,
  output logic [1023:0] qmat
);

  localparam logic [6:0] COLS_M1_RESET = 7'd127;
  localparam logic [9:0] ROWS_M1_RESET = 10'd269;
  localparam logic [1023:0] QMAT_RESET = {128{8'h01}};

  // crossings from the core
  logic echo_sync;
  logic reload_sync;

  rvd_sync u_echo_sync (
    .clk (ring_clk),
    .d   (echo),
    .q   (echo_sync)
  );

  rvd_sync u_reload_sync (
    .clk (ring_clk),
    .d   (reload),
    .q   (reload_sync)
  );

  // transfer state
  logic in_flight;
  logic reset_pending;
  logic keep_shadow;
  logic commit_write;

  assign in_flight = request | echo_sync;
  assign transfer_busy = in_flight;
  assign write_allowed = rst_n_i & ~reset_pending & ~in_flight;
  assign keep_shadow = (rst_n_i & ~reset_pending) | in_flight;
  assign commit_write = write_strobe & (write_offset == 10'd1) & write_data[0];

  // A ring reset that meets a transfer in flight is held back until the
  // core's echo has fallen, because the core may load the shadow set at any
  // time while the request is high.
  always_ff @(posedge ring_clk) begin
    if (!rst_n_i) begin
      reset_pending <= 1'b1;
    end else if (!in_flight) begin
      reset_pending <= 1'b0;
    end
  end

  // request, four-phase with the core's echo
  always_ff @(posedge ring_clk) begin
    if (rst_n_i || in_flight) begin
      if (request && echo_sync) begin
        request <= 1'b0;
      end else if (write_allowed && (commit_write || reload_sync)) begin
        request <= 1'b1;
      end
    end else begin
      request <= 1'b0;
    end
  end

  // shadow set
  always_ff @(posedge ring_clk) begin
    if (keep_shadow) begin
      if (write_strobe && write_offset == 10'd2) begin
        cols_m1 <= write_data[6:0];
        rows_m1 <= (write_data[25:16] == 10'd1023) ? 10'd1022 : write_data[25:16];
      end
      if (write_strobe && write_offset == 10'd3) begin
        bayer_phase <= write_data[1:0];
      end
      for (int word = 0; word < 32; word++) begin
        if (write_strobe && write_offset == 10'h040 + 10'(word)) begin
          qmat[32*word +: 32] <= write_data;
        end
      end
    end else begin
      cols_m1 <= COLS_M1_RESET;
      rows_m1 <= ROWS_M1_RESET;
      bayer_phase <= 2'd0;
      qmat <= QMAT_RESET;
    end
  end

  // handshake rules
  // Checks also need the reset released at the edge before, so that the state from before the
  // reset has first reached this unit is never checked.
  shadow_stable: assert property (@(posedge ring_clk) disable iff (rst_n_i !== 1'b1)
    $past(rst_n_i) && in_flight |=> $stable({cols_m1, rows_m1, bayer_phase, qmat}));
  request_held: assert property (@(posedge ring_clk) disable iff (rst_n_i !== 1'b1)
    $past(rst_n_i) && request && !echo_sync |=> request);
  request_waits: assert property (@(posedge ring_clk) disable iff (rst_n_i !== 1'b1)
    $past(rst_n_i) && !request && echo_sync |=> !request);

endmodule
