module rvd_edge_rows (
  input  logic         clk,
  input  logic         rst_n_i,
  input  logic         rd_req,
  input  logic [6:0]   rd_column,
  input  logic         rd_bottom,
  input  logic [1:0]   rd_segment,
  input  logic         rd_odd,
  output logic [127:0] rd_data,
  input  logic         wr_valid,
  input  logic         wr_odd,
  input  logic [6:0]   wr_column,
  input  logic         wr_bottom,
  input  logic [1:0]   wr_segment,
  input  logic [127:0] wr_data
);

  logic [127:0]      even_half;
  logic              write;
  logic [3:0]        ce;
  logic [7:0]        addr;
  logic [255:0]      wd;
  logic [3:0][255:0] rd;

  // a word is written when its odd half arrives
  assign write = wr_valid && wr_odd;
  assign wd    = {wr_data, even_half};
  assign addr  = write ? {wr_bottom, wr_column[4:0], wr_segment} : {rd_bottom, rd_column[4:0], rd_segment};

  always_ff @(posedge clk) begin
    if (wr_valid && !wr_odd) begin
      even_half <= wr_data;
    end
  end

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      ce[macro] = (write && wr_column[6:5] == 2'(macro)) || (rd_req && rd_column[6:5] == 2'(macro));
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    rvd_sram_256x256 u_sram (
      .clk  (clk),
      .ce   (ce[macro]),
      .we   (write),
      .addr (addr),
      .wd   (wd),
      .rd   (rd[macro])
    );
  end

  // read return, one half word a cycle
  logic [1:0]      read_pending;
  logic [1:0][1:0] read_macro;
  logic [1:0]      read_odd;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], rd_req};
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= {read_macro[0], rd_column[6:5]};
    read_odd   <= {read_odd[0], rd_odd};
    if (read_pending[1]) begin
      rd_data <= read_odd[1] ? rd[read_macro[1]][255:128] : rd[read_macro[1]][127:0];
    end
  end

  // The sequencer keeps reads off the cycle in which a word is written.
  // A check is taken two edges after its attempt starts and is dropped if the reset is seen
  // meanwhile, so the state from before the reset has first reached this unit is never checked.
  read_or_write: assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1)
    ##2 ({rd_req, write} != 2'b11));

endmodule
