module rvd_regs #(
  parameter int LANES = 5,
  parameter logic [15:0] RING_BASE = 16'h4000
) (
  input  logic                  clk,
  input  logic                  rst_n_i,
  input  logic                  scan_en,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n_i,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_write,
  input  logic                  ring_in_ack,
  input  logic [15:0]           ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_write,
  output logic                  ring_out_ack,
  output logic [15:0]           ring_out_addr,
  output logic [31:0]           ring_out_data,
  input  logic                  load_active,
  output logic                  commit_pending,
  output logic                  active_valid,
  output logic [6:0]            cols_m1,
  output logic [9:0]            rows_m1,
  output logic [1:0]            bayer_phase,
  input  logic                  idle,
  input  logic [3:0]            dispatch_errors,
  input  logic [LANES-1:0]      lane_err_past63,
  input  logic [LANES-1:0]      lane_err_past_end,
  input  logic [15:0]           tiles_count,
  input  logic [15:0]           frames_count,
  input  logic [15:0]           dropped_count,
  input  logic [15:0]           empty_count,
  input  logic [LANES-1:0][6:0] q_index,
  output logic [LANES-1:0][7:0] q_value
);

  // ring node
  logic          write_strobe;
  logic [9:0]    write_offset;
  logic [31:0]   write_data;
  logic          write_allowed;
  logic          transfer_busy;
  logic [6:0]    shadow_cols_m1;
  logic [9:0]    shadow_rows_m1;
  logic [1:0]    shadow_bayer;
  logic [1023:0] shadow_qmat;
  logic [31:0]   status_word;
  logic [15:0]   ring_tiles_count;
  logic [15:0]   ring_frames_count;
  logic [15:0]   ring_dropped_count;
  logic [15:0]   ring_empty_count;

  rvd_ring_node #(
    .RING_BASE (RING_BASE)
  ) u_node (
    .ring_clk       (ring_clk),
    .rst_n_i        (ring_rst_n_i),
    .in_valid       (ring_in_valid),
    .in_write       (ring_in_write),
    .in_ack         (ring_in_ack),
    .in_addr        (ring_in_addr),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_write      (ring_out_write),
    .out_ack        (ring_out_ack),
    .out_addr       (ring_out_addr),
    .out_data       (ring_out_data),
    .write_strobe   (write_strobe),
    .write_offset   (write_offset),
    .write_data     (write_data),
    .write_allowed  (write_allowed),
    .transfer_busy  (transfer_busy),
    .shadow_cols_m1 (shadow_cols_m1),
    .shadow_rows_m1 (shadow_rows_m1),
    .shadow_bayer   (shadow_bayer),
    .shadow_qmat    (shadow_qmat),
    .status_word    (status_word),
    .tiles_count    (ring_tiles_count),
    .frames_count   (ring_frames_count),
    .dropped_count  (ring_dropped_count),
    .empty_count    (ring_empty_count)
  );

  // shadow set and ring side of the commit transfer
  logic request;
  logic echo;
  logic reload;

  rvd_shadow_regs u_shadow (
    .ring_clk      (ring_clk),
    .rst_n_i       (ring_rst_n_i),
    .write_strobe  (write_strobe),
    .write_offset  (write_offset),
    .write_data    (write_data),
    .write_allowed (write_allowed),
    .transfer_busy (transfer_busy),
    .request       (request),
    .echo          (echo),
    .reload        (reload),
    .cols_m1       (shadow_cols_m1),
    .rows_m1       (shadow_rows_m1),
    .bayer_phase   (shadow_bayer),
    .qmat          (shadow_qmat)
  );

  // active set and core side of the commit transfer
  logic [1023:0] qmat;

  rvd_active_regs u_active (
    .clk            (clk),
    .rst_n_i        (rst_n_i),
    .scan_en        (scan_en),
    .request        (request),
    .echo           (echo),
    .reload         (reload),
    .load_active    (load_active),
    .commit_pending (commit_pending),
    .active_valid   (active_valid),
    .shadow_cols_m1 (shadow_cols_m1),
    .shadow_rows_m1 (shadow_rows_m1),
    .shadow_bayer   (shadow_bayer),
    .shadow_qmat    (shadow_qmat),
    .cols_m1        (cols_m1),
    .rows_m1        (rows_m1),
    .bayer_phase    (bayer_phase),
    .qmat           (qmat)
  );

  // status snapshot
  rvd_status_sync u_status (
    .clk                (clk),
    .rst_n_i            (rst_n_i),
    .ring_clk           (ring_clk),
    .ring_rst_n_i       (ring_rst_n_i),
    .idle               (idle),
    .commit_pending     (commit_pending),
    .clear              (load_active),
    .error_pulse        ({|lane_err_past_end, |lane_err_past63, dispatch_errors}),
    .tiles_count        (tiles_count),
    .frames_count       (frames_count),
    .dropped_count      (dropped_count),
    .empty_count        (empty_count),
    .status_word        (status_word),
    .ring_tiles_count   (ring_tiles_count),
    .ring_frames_count  (ring_frames_count),
    .ring_dropped_count (ring_dropped_count),
    .ring_empty_count   (ring_empty_count)
  );

  // quantization lookup per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lookup
    rvd_regs_lookup u_lookup (
      .clk     (clk),
      .qmat    (qmat),
      .q_index (q_index[lane]),
      .q_value (q_value[lane])
    );
  end

endmodule
