module rvd_active_regs (
  input  logic          clk,
  input  logic          rst_n_i,
  input  logic          scan_en,
  input  logic          request,
  output logic          echo,
  output logic          reload,
  input  logic          load_active,
  output logic          commit_pending,
  output logic          active_valid,
  input  logic [6:0]    shadow_cols_m1,
  input  logic [9:0]    shadow_rows_m1,
  input  logic [1:0]    shadow_bayer,
  input  logic [1023:0] shadow_qmat,
  output logic [6:0]    cols_m1,
  output logic [9:0]    rows_m1,
  output logic [1:0]    bayer_phase,
  output logic [1023:0] qmat
);

  localparam logic [6:0] COLS_M1_RESET = 7'd127;
  localparam logic [9:0] ROWS_M1_RESET = 10'd269;
  localparam logic [1023:0] QMAT_RESET = {128{8'h01}};

  logic request_sync;

  rvd_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // A request whose rise the core has not seen since its own reset is
  // answered without a load, because the ring side may already count that
  // transfer as done and change the shadow set. The reload that follows the
  // reset brings the active set up to date.
  logic armed;
  logic load;
  logic discard;

  assign commit_pending = armed & request_sync & ~echo;
  assign load = load_active & commit_pending;
  assign discard = ~armed & request_sync & ~echo;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      armed <= 1'b0;
    end else if (!request_sync && !echo) begin
      armed <= 1'b1;
    end
  end

  // echo runs through a core reset to finish a transfer in flight
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      echo <= 1'b0;
    end else if (load || discard) begin
      echo <= 1'b1;
    end
  end

  // reload request after every core reset
  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      active_valid <= 1'b0;
      reload <= 1'b0;
    end else begin
      if (load) begin
        active_valid <= 1'b1;
      end
      reload <= ~active_valid & ~load;
    end
  end

  // active set behind its own clock gate
  logic gated_clk;

  rvd_clock_gate u_gate (
    .clk       (clk),
    .enable    (load | ~rst_n_i),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n_i) begin
      cols_m1 <= COLS_M1_RESET;
      rows_m1 <= ROWS_M1_RESET;
      bayer_phase <= 2'd0;
      qmat <= QMAT_RESET;
    end else begin
      cols_m1 <= shadow_cols_m1;
      rows_m1 <= shadow_rows_m1;
      bayer_phase <= shadow_bayer;
      qmat <= shadow_qmat;
    end
  end

  // handshake rules
  // The first check needs the reset released at the edge before, and the second is taken two
  // edges after its attempt starts, so neither sees the state from before the first reset.
  echo_needs_request: assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1)
    $past(rst_n_i) && !echo && !request_sync |=> !echo);
  load_only_on_request: assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1)
    ##2 (load -> (request_sync && armed && ~echo)));

endmodule
