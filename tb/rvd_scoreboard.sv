`timescale 1ns/1ps

module rvd_scoreboard
  import rvd_bench_pkg::*;
#(
  parameter int MAX_BEATS = 1 << 18
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] m_axis_tdata,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tlast,
  input  logic         m_axis_tuser,
  input  logic         m_axis_tready
);

  logic [131:0] expected [0:MAX_BEATS-1];
  int unsigned total = 0;
  int unsigned next = 0;
  int unsigned received = 0;
  int unsigned tiles_seen = 0;
  int unsigned frames_seen = 0;

  longint unsigned cycle = 0;
  longint unsigned first_cycle = 0;
  longint unsigned last_cycle = 0;

  bit held = 0;
  logic [129:0] held_beat;

  always @(posedge clk)
    cycle++;

  // A line left at all ones was not in the file, and bits 131:130 are zero in every real line.
  function automatic bit load(string path, int unsigned lines);
    if (lines > MAX_BEATS - 1) begin
      report_error($sformatf("%s: %0d lines, the bench holds %0d", path, lines, MAX_BEATS - 1));
      return 0;
    end
    for (int i = 0; i <= lines; i++)
      expected[i] = '1;
    $readmemh(path, expected);
    for (int i = 0; i < lines; i++)
      if (expected[i][131:130] !== 2'b00) begin
        report_error($sformatf("%s: line %0d missing or malformed", path, i));
        return 0;
      end
    if (expected[lines] !== '1) begin
      report_error($sformatf("%s: more lines than its count of %0d", path, lines));
      return 0;
    end
    total = lines;
    return 1;
  endfunction

  // the next beat that must arrive
  function automatic void resync(int unsigned index);
    next = index;
  endfunction

  function automatic void mark();
    tiles_seen = 0;
    frames_seen = 0;
  endfunction

  function automatic string pixels(logic [127:0] data);
    return $sformatf("%h_%h_%h_%h", data[127:96], data[95:64], data[63:32], data[31:0]);
  endfunction

  // outputs are sampled on the falling edge and judged at the next rising edge, with the
  // tready that the sink set on that falling edge
  logic         sampled_valid = 0;
  logic         sampled_ready = 0;
  logic [129:0] sampled_beat;

  always @(negedge clk) begin
    sampled_valid = m_axis_tvalid;
    sampled_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
  end

  always @(posedge clk) begin
    sampled_ready = m_axis_tready;
    if (rst_n !== 1'b1)
      held = 0;
    else begin
      // a beat on offer must stay until taken
      if (held && (sampled_valid !== 1'b1 || sampled_beat !== held_beat))
        report_error($sformatf("preview: beat %0d changed or withdrawn while stalled (valid %b, %h now, %h before)", next, sampled_valid, sampled_beat, held_beat));
      held = sampled_valid === 1'b1 && sampled_ready !== 1'b1;
      held_beat = sampled_beat;

      if (sampled_valid === 1'b1 && sampled_ready === 1'b1) begin
        if (received == 0)
          first_cycle = cycle;
        last_cycle = cycle;
        received++;
        if (sampled_beat[128] === 1'b1)
          tiles_seen++;
        if (sampled_beat[129] === 1'b1)
          frames_seen++;
        if (next >= total)
          report_error($sformatf("preview: beat beyond the %0d expected (tuser %b tlast %b data %s)",
                                 total, sampled_beat[129], sampled_beat[128], pixels(sampled_beat[127:0])));
        else begin
          if (sampled_beat !== expected[next][129:0])
            report_error($sformatf("preview: beat %0d got tuser %b tlast %b data %s, expected tuser %b tlast %b data %s",
                                   next, sampled_beat[129], sampled_beat[128], pixels(sampled_beat[127:0]),
                                   expected[next][129], expected[next][128], pixels(expected[next][127:0])));
          next++;
        end
      end
    end
  end

endmodule
