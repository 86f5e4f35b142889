module rvd_ring_node #(
  parameter logic [15:0] RING_BASE = 16'h4000
) (
  input  logic          ring_clk,
  input  logic          rst_n_i,
  input  logic          in_valid,
  input  logic          in_write,
  input  logic          in_ack,
  input  logic [15:0]   in_addr,
  input  logic [31:0]   in_data,
  output logic          out_valid,
  output logic          out_write,
  output logic          out_ack,
  output logic [15:0]   out_addr,
  output logic [31:0]   out_data,
  output logic          write_strobe,
  output logic [9:0]    write_offset,
  output logic [31:0]   write_data,
  input  logic          write_allowed,
  input  logic          transfer_busy,
  input  logic [6:0]    shadow_cols_m1,
  input  logic [9:0]    shadow_rows_m1,
  input  logic [1:0]    shadow_bayer,
  input  logic [1023:0] shadow_qmat,
  input  logic [31:0]   status_word,
  input  logic [15:0]   tiles_count,
  input  logic [15:0]   frames_count,
  input  logic [15:0]   dropped_count,
  input  logic [15:0]   empty_count
);

  localparam logic [31:0] ID_VALUE = 32'h52564401;

  // address decode
  logic       hit;
  logic [9:0] offset;

  assign hit = in_valid & ~in_ack & (in_addr[15:12] == RING_BASE[15:12]);
  assign offset = in_addr[11:2];

  assign write_strobe = hit & in_write & write_allowed;
  assign write_offset = offset;
  assign write_data = in_data;

  // read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (offset[9:5] == 5'b00010) begin
      read_value = shadow_qmat[32*offset[4:0] +: 32];
    end else begin
      case (offset)
        10'd0: read_value = ID_VALUE;
        10'd1: read_value = {31'd0, transfer_busy};
        10'd2: read_value = {6'd0, shadow_rows_m1, 9'd0, shadow_cols_m1};
        10'd3: read_value = {30'd0, shadow_bayer};
        10'd4: read_value = status_word;
        10'd5: read_value = {16'd0, tiles_count};
        10'd6: read_value = {16'd0, frames_count};
        10'd7: read_value = {16'd0, dropped_count};
        10'd8: read_value = {16'd0, empty_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  // message register, one ring cycle per node
  always_ff @(posedge ring_clk) begin
    if (!rst_n_i) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_ack <= 1'b0;
      out_addr <= 16'd0;
      out_data <= 32'd0;
    end else begin
      out_valid <= in_valid;
      out_write <= in_write;
      out_ack <= in_ack | (hit & (~in_write | write_allowed));
      out_addr <= in_addr;
      out_data <= (hit & ~in_write) ? read_value : in_data;
    end
  end

endmodule
