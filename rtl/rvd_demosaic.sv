module rvd_demosaic
  import rvd_demosaic_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n_i,
  // the top places the clock gate of this unit, so scan_en is not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]        cols_m1,
  input  logic [9:0]        rows_m1,
  input  logic [1:0]        bayer_phase,
  input  logic [7:0]        slot_complete,
  output logic [3:0]        rd_req,
  output logic [3:0][7:0]   rd_addr,
  input  logic [3:0][127:0] rd_data,
  output logic              slot_release,
  output logic [2:0]        slot_release_id,
  output logic              tile_out,
  output logic [127:0]      m_tdata,
  output logic              m_tvalid,
  output logic              m_tlast,
  output logic              m_tuser,
  input  logic              m_tready
);

  localparam int DEPTH = 8;

  token_t       token;
  logic         pop;
  logic         push;
  logic [119:0] push_data;
  logic         push_last;
  logic         push_user;
  logic         edge_rd_req;
  logic [6:0]   edge_rd_column;
  logic         edge_rd_bottom;
  logic [1:0]   edge_rd_segment;
  logic         edge_rd_odd;
  logic [127:0] edge_rd_data;
  logic         edge_wr_valid;
  logic         edge_wr_odd;
  logic [6:0]   edge_wr_column;
  logic         edge_wr_bottom;
  logic [1:0]   edge_wr_segment;
  logic [127:0] edge_wr_data;

  rvd_demosaic_seq #(
    .DEPTH (DEPTH)
  ) u_seq (
    .clk             (clk),
    .rst_n_i         (rst_n_i),
    .cols_m1         (cols_m1),
    .rows_m1         (rows_m1),
    .bayer_phase     (bayer_phase),
    .slot_complete   (slot_complete),
    .pop             (pop),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .edge_rd_req     (edge_rd_req),
    .edge_rd_column  (edge_rd_column),
    .edge_rd_bottom  (edge_rd_bottom),
    .edge_rd_segment (edge_rd_segment),
    .edge_rd_odd     (edge_rd_odd),
    .token           (token),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id)
  );

  rvd_demosaic_core u_core (
    .clk             (clk),
    .rst_n_i         (rst_n_i),
    .token           (token),
    .rd_data         (rd_data),
    .edge_rd_data    (edge_rd_data),
    .edge_wr_valid   (edge_wr_valid),
    .edge_wr_odd     (edge_wr_odd),
    .edge_wr_column  (edge_wr_column),
    .edge_wr_bottom  (edge_wr_bottom),
    .edge_wr_segment (edge_wr_segment),
    .edge_wr_data    (edge_wr_data),
    .push            (push),
    .push_data       (push_data),
    .push_last       (push_last),
    .push_user       (push_user)
  );

  rvd_edge_rows u_edge_rows (
    .clk        (clk),
    .rst_n_i    (rst_n_i),
    .rd_req     (edge_rd_req),
    .rd_column  (edge_rd_column),
    .rd_bottom  (edge_rd_bottom),
    .rd_segment (edge_rd_segment),
    .rd_odd     (edge_rd_odd),
    .rd_data    (edge_rd_data),
    .wr_valid   (edge_wr_valid),
    .wr_odd     (edge_wr_odd),
    .wr_column  (edge_wr_column),
    .wr_bottom  (edge_wr_bottom),
    .wr_segment (edge_wr_segment),
    .wr_data    (edge_wr_data)
  );

  rvd_axis_out #(
    .DEPTH (DEPTH)
  ) u_axis_out (
    .clk       (clk),
    .rst_n_i   (rst_n_i),
    .push      (push),
    .push_data (push_data),
    .push_last (push_last),
    .push_user (push_user),
    .pop       (pop),
    .tile_out  (tile_out),
    .m_tdata   (m_tdata),
    .m_tvalid  (m_tvalid),
    .m_tlast   (m_tlast),
    .m_tuser   (m_tuser),
    .m_tready  (m_tready)
  );

endmodule
