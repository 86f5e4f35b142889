`timescale 1ns/1ps

module rvd_stream_source
  import rvd_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  output logic        s_axis_tlast,
  input  logic        s_axis_tready
);

  // gap settings, written by the test before the first beat
  int unsigned gap_percent = 0;
  int unsigned gap_max = 1;
  int unsigned random_state = 1;

  int unsigned accepted = 0;
  realtime aligned_time = -1.0;

  initial begin
    s_axis_tdata = 0;
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
  end

  function automatic int unsigned draw_gap();
    if (gap_percent == 0)
      return 0;
    if (next_random(random_state) % 100 >= gap_percent)
      return 0;
    return 1 + next_random(random_state) % gap_max;
  endfunction

  // Inputs change on the falling edge, away from the edge that the design samples. A beat
  // counts as taken at a rising edge when tready was high before it and rst_n still is.
  task automatic send_beat(input logic [63:0] data, input logic last);
    int unsigned gap;
    bit ready;
    gap = draw_gap();
    if ($realtime != aligned_time)
      @(negedge clk);
    if (gap != 0) begin
      s_axis_tvalid = 0;
      repeat (gap)
        @(negedge clk);
    end
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1;
    forever begin
      ready = s_axis_tready === 1'b1;
      @(posedge clk);
      ready = ready && rst_n === 1'b1;
      @(negedge clk);
      if (ready)
        break;
    end
    accepted++;
    s_axis_tvalid = 0;
    aligned_time = $realtime;
  endtask

  // a beat with tlast that the dispatcher must drop while it hunts
  task automatic send_flush();
    send_beat(64'h0, 1'b1);
  endtask

endmodule
