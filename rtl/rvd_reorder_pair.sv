module rvd_reorder_pair
  import rvd_reorder_pkg::RD_LATENCY;
#(
  parameter int LANES = 5
) (
  input  logic                     clk,
  input  logic                     rst_n_i,
  input  logic [LANES-1:0]         word_valid,
  input  logic [LANES-1:0]         word_side,
  input  logic [LANES-1:0][7:0]    word_addr,
  input  logic [LANES-1:0][127:0]  word_data,
  output logic [LANES-1:0]         word_grant,
  input  logic [1:0]               rd_req,
  input  logic [1:0][7:0]          rd_addr,
  output logic [127:0]             rd_data
);

  logic [LANES-1:0] eligible;
  logic [LANES-1:0] grant;
  logic [1:0]       write;
  logic [7:0]       write_addr;
  logic [127:0]     write_data;
  logic [1:0]       ce;
  logic [1:0]       we;
  logic [1:0][7:0]  addr;
  logic [1:0][127:0] rd;

  // a lane may write when its bank is not being read (side 1 is B2 or B3)
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = word_valid[lane] && !rd_req[word_side[lane]];
    end
  end

  // round-robin, one write a cycle for the pair: lanes after the last grant come first
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] first_after;
  logic [LANES-1:0] first_any;

  assign first_after = (eligible & after_last) & (~(eligible & after_last) + 1'b1);
  assign first_any   = eligible & (~eligible + 1'b1);
  assign grant       = ((eligible & after_last) != '0) ? first_after : first_any;
  assign word_grant  = grant;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      after_last <= '1;
    end else if (grant != '0) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

  // write word
  always_comb begin
    write      = '0;
    write_addr = '0;
    write_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        write[word_side[lane]] = 1'b1;
        write_addr = write_addr | word_addr[lane];
        write_data = write_data | word_data[lane];
      end
    end
  end

  // bank inputs
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      ce[side]   = rd_req[side] || write[side];
      we[side]   = !rd_req[side];
      addr[side] = rd_req[side] ? rd_addr[side] : write_addr;
    end
  end

  rvd_sram_256x128 u_bank_low (
    .clk  (clk),
    .ce   (ce[0]),
    .we   (we[0]),
    .addr (addr[0]),
    .wd   (write_data),
    .rd   (rd[0])
  );

  rvd_sram_256x128 u_bank_high (
    .clk  (clk),
    .ce   (ce[1]),
    .we   (we[1]),
    .addr (addr[1]),
    .wd   (write_data),
    .rd   (rd[1])
  );

  // read return, one bus for the pair, registered after the macro
  logic [RD_LATENCY-2:0] read_pending;
  logic [RD_LATENCY-2:0] read_high;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[RD_LATENCY-3:0], rd_req != 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    read_high <= {read_high[RD_LATENCY-3:0], rd_req[1]};
    if (read_pending[RD_LATENCY-2]) begin
      rd_data <= read_high[RD_LATENCY-2] ? rd[1] : rd[0];
    end
  end

  // A check is taken two edges after its attempt starts and is dropped if the reset is seen
  // meanwhile, so the state from before the reset has first reached this unit is never checked.
  one_read_per_pair: assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1)
    ##2 (rd_req != 2'b11));

endmodule
