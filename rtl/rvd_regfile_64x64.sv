module rvd_regfile_64x64 (
  input  logic        clk,
  input  logic        rst_n_i,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;
  logic        read_enable_q;
  logic [5:0]  read_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
      read_enable_q  <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
    write_mask_q    <= write_mask;
    read_address_q  <= read_address;
  end

  fakeregfile_64x64 u_macro (
    .wclk     (clk),
    .rclk     (clk),
    .wen_in   (write_enable_q),
    .ren_in   (read_enable_q),
    .waddr_in (write_address_q),
    .raddr_in (read_address_q),
    .wdata_in (write_data_q),
    .wmask_in (write_mask_q),
    .rdata_out(read_data)
  );

endmodule
