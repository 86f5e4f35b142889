`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.952ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam int CORE_CYCLES = 2000;
  localparam int RING_CYCLES = 200;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  evenlode_rvd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_write (1'b0),
    .ring_in_ack   (1'b0),
    .ring_in_addr  (16'd0),
    .ring_in_data  (32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack  (ring_out_ack),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ring_clk starts out of phase with clk, as the clocks are asynchronous
  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.1ns;
    forever begin
      #(RING_PERIOD / 2);
      ring_clk = ~ring_clk;
    end
  end

  logic released;
  int   core_unknown;
  int   ring_unknown;

  // Both resets at their minimum length, the ring pin +ring_skew_ns after the core pin (or
  // before it, if negative), from the start. The design's assertions are off until both resets
  // are released, because their disable terms are unknown until the synchronized resets have
  // reached every register.
  real ring_skew_ns;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    $assertoff(0, dut);
    if (!$value$plusargs("ring_skew_ns=%f", ring_skew_ns)) begin
      ring_skew_ns = 0.0;
    end
    released = 1'b0;
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    fork
      begin
        if (ring_skew_ns < 0.0) #(-ring_skew_ns * 1ns);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
      begin
        if (ring_skew_ns > 0.0) #(ring_skew_ns * 1ns);
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        ring_rst_n = 1'b1;
      end
    join
    $display("resets released at %t, ring pin %0.1f ns after the core pin", $realtime, ring_skew_ns);
    released = 1'b1;
    $asserton(0, dut);
  end

  // control outputs, each sampled on the falling edge of its clock
  initial begin
    core_unknown = 0;
    wait (released);
    repeat (CORE_CYCLES) begin
      @(negedge clk);
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        if (core_unknown < 8) begin
          $display("%t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
        end
        core_unknown++;
      end
    end
  end

  initial begin
    ring_unknown = 0;
    wait (released);
    repeat (RING_CYCLES) begin
      @(negedge ring_clk);
      if ($isunknown({ring_out_valid, ring_out_write, ring_out_ack})) begin
        if (ring_unknown < 8) begin
          $display("%t: ring_out_valid %b ring_out_write %b ring_out_ack %b",
                   $realtime, ring_out_valid, ring_out_write, ring_out_ack);
        end
        ring_unknown++;
      end
    end
  end

  initial begin
    wait (released);
    #(RING_CYCLES * RING_PERIOD + 2 * RING_PERIOD);
    $display("clk outputs unknown in %0d of %0d cycles, ring_clk outputs in %0d of %0d cycles",
             core_unknown, CORE_CYCLES, ring_unknown, RING_CYCLES);
    if (core_unknown != 0 || ring_unknown != 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
