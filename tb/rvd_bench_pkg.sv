`timescale 1ns/1ps

package rvd_bench_pkg;

  localparam int ERROR_LIMIT = 8;

  int unsigned error_count = 0;
  string first_error = "";

  // report a mismatch and keep going
  function automatic void report_error(string reason);
    error_count++;
    if (error_count == 1)
      first_error = reason;
    $display("[%0t] ERROR %s", $realtime, reason);
    if (error_count >= ERROR_LIMIT)
      stop_fail($sformatf("%0d errors, first: %s", error_count, first_error));
  endfunction

  // a simulator may stop at the first $error, so the verdict is printed ahead of it
  function automatic void stop_fail(string reason);
    $display("[%0t] BENCH FAIL %s", $realtime, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void finish_run();
    if (error_count != 0)
      stop_fail($sformatf("%0d errors, first: %s", error_count, first_error));
    $display("BENCH PASS");
    $finish;
  endfunction

  // xorshift32, the same sequence in every simulator
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seed_state(int unsigned seed, int unsigned stream);
    int unsigned state;
    state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (stream * 32'hc2b2ae35);
    if (state == 0)
      state = 1;
    for (int i = 0; i < 8; i++)
      void'(next_random(state));
    return state;
  endfunction

  // register map
  localparam logic [15:0] RING_WINDOW = 16'h4000;
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CTRL = 12'h004;
  localparam logic [11:0] OFFSET_GEOMETRY = 12'h008;
  localparam logic [11:0] OFFSET_BAYER = 12'h00C;
  localparam logic [11:0] OFFSET_STATUS = 12'h010;
  localparam logic [11:0] OFFSET_TILES = 12'h014;
  localparam logic [11:0] OFFSET_FRAMES = 12'h018;
  localparam logic [11:0] OFFSET_DROPPED = 12'h01C;
  localparam logic [11:0] OFFSET_EMPTY = 12'h020;
  localparam logic [11:0] OFFSET_QMAT0 = 12'h100;
  localparam logic [11:0] OFFSET_QMAT1 = 12'h140;

  localparam logic [31:0] ID_VALUE = 32'h52564401;
  localparam logic [31:0] GEOMETRY_RESET = 32'h010D007F;
  localparam logic [31:0] QMAT_RESET = 32'h01010101;

  localparam logic [15:0] SYNC = 16'hB7E5;

  // case file commands
  localparam logic [3:0] CMD_BEAT = 4'd0;
  localparam logic [3:0] CMD_WRITE = 4'd1;
  localparam logic [3:0] CMD_READ = 4'd2;
  localparam logic [3:0] CMD_WAIT = 4'd3;

endpackage
