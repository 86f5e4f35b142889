`timescale 1ns/1ps

module rvd_preview_sink
  import rvd_bench_pkg::*;
(
  input  logic clk,
  output logic m_axis_tready
);

  // back-pressure settings, written by the test before traffic starts
  int unsigned stall_percent = 0;
  int unsigned burst_per_mille = 0;
  int unsigned burst_max = 1;
  int unsigned random_state = 2;

  int unsigned burst_left = 0;

  initial
    m_axis_tready = 1;

  always @(negedge clk) begin
    if (burst_left != 0) begin
      burst_left = burst_left - 1;
      m_axis_tready = 0;
    end
    else if (burst_per_mille != 0 && next_random(random_state) % 1000 < burst_per_mille) begin
      burst_left = next_random(random_state) % burst_max;
      m_axis_tready = 0;
    end
    else if (stall_percent != 0)
      m_axis_tready = next_random(random_state) % 100 >= stall_percent;
    else
      m_axis_tready = 1;
  end

endmodule
