module rvd_status_sync (
  input  logic        clk,
  input  logic        rst_n_i,
  input  logic        ring_clk,
  input  logic        ring_rst_n_i,
  input  logic        idle,
  input  logic        commit_pending,
  input  logic        clear,
  input  logic [5:0]  error_pulse,
  input  logic [15:0] tiles_count,
  input  logic [15:0] frames_count,
  input  logic [15:0] dropped_count,
  input  logic [15:0] empty_count,
  output logic [31:0] status_word,
  output logic [15:0] ring_tiles_count,
  output logic [15:0] ring_frames_count,
  output logic [15:0] ring_dropped_count,
  output logic [15:0] ring_empty_count
);

  // sticky errors
  logic [5:0] sticky;

  always_ff @(posedge clk) begin
    if (!rst_n_i || clear) begin
      sticky <= 6'd0;
    end else begin
      sticky <= sticky | error_pulse;
    end
  end

  // core side: hold register and request
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_sync;
  logic [71:0] live;
  logic [71:0] hold;

  assign live = {empty_count, dropped_count, frames_count, tiles_count, sticky, commit_pending, idle};

  rvd_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // The snapshot runs on its own and ignores the core reset, so that the
  // hold register never changes while the ring side may still sample it.
  always_ff @(posedge clk) begin
    request <= ~acknowledge_sync;
  end

  // The held arm comes first so that a four-state simulation from an
  // unknown start samples known values.
  always_ff @(posedge clk) begin
    if (request || acknowledge_sync) begin
      hold <= hold;
    end else begin
      hold <= live;
    end
  end

  // ring side: acknowledge and snapshot
  logic [71:0] snapshot;

  rvd_sync u_request_sync (
    .clk (ring_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_i) begin
      acknowledge <= 1'b0;
      snapshot <= 72'd0;
    end else begin
      acknowledge <= request_sync;
      if (request_sync && !acknowledge) begin
        snapshot <= hold;
      end
    end
  end

  assign status_word = {18'd0, snapshot[7:2], 6'd0, snapshot[1:0]};
  assign ring_tiles_count = snapshot[23:8];
  assign ring_frames_count = snapshot[39:24];
  assign ring_dropped_count = snapshot[55:40];
  assign ring_empty_count = snapshot[71:56];

  // Checks also need the reset released at the edge before, so that the state from before the
  // reset has first reached this unit is never checked.
  hold_stable: assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1)
    $past(rst_n_i) && request |=> $stable(hold));

endmodule
