module rvd_axis_out #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n_i,
  input  logic         push,
  input  logic [119:0] push_data,
  input  logic         push_last,
  input  logic         push_user,
  output logic         pop,
  output logic         tile_out,
  output logic [127:0] m_tdata,
  output logic         m_tvalid,
  output logic         m_tlast,
  output logic         m_tuser,
  input  logic         m_tready
);

  localparam int AW = $clog2(DEPTH);

  logic [DEPTH-1:0][121:0] entry;
  logic [AW-1:0]           write_pointer;
  logic [AW-1:0]           read_pointer;
  logic [AW:0]             count;
  logic [121:0]            head;

  assign head = entry[read_pointer];
  assign pop  = (count != '0) && (!m_tvalid || m_tready);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {push_user, push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      m_tvalid      <= 1'b0;
      tile_out      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (32'(write_pointer) == DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (32'(read_pointer) == DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (AW+1)'(push) - (AW+1)'(pop);
      if (pop) begin
        m_tvalid <= 1'b1;
      end else if (m_tready) begin
        m_tvalid <= 1'b0;
      end
      tile_out <= m_tvalid && m_tready && m_tlast;
    end
  end

  // output register, pixel bits 31:30 are zero
  always_ff @(posedge clk) begin
    if (pop) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        m_tdata[32*pixel +: 32] <= {2'b00, head[30*pixel +: 30]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      m_tlast <= 1'b0;
      m_tuser <= 1'b0;
    end else if (pop) begin
      m_tlast <= head[120];
      m_tuser <= head[121];
    end
  end

  // The sequencer reserves an entry for every beat it starts.
  // A check is taken two edges after its attempt starts and is dropped if the reset is seen
  // meanwhile, so the state from before the reset has first reached this unit is never checked.
  no_overflow: assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1)
    ##2 (push -> (32'(count) < DEPTH || pop)));

endmodule
