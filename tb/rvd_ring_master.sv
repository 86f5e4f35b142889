`timescale 1ns/1ps

module rvd_ring_master
  import rvd_bench_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic        ring_in_ack,
  output logic [15:0] ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_write,
  input  logic        ring_out_ack,
  input  logic [15:0] ring_out_addr,
  input  logic [31:0] ring_out_data
);

  // Messages taken while the node is still in reset may be lost. The node keeps its
  // internal reset for a few ring cycles after the pin rises, so that many are allowed.
  localparam int RESET_TAIL_CYCLES = 6;
  localparam int MAX_ATTEMPTS = 20000;

  bit busy = 0;
  int unsigned messages = 0;
  int unsigned answered = 0;
  int unsigned acked = 0;
  int unsigned lost = 0;
  int unsigned refused = 0;
  int unsigned checked_passes = 0;
  int cycles_since_reset = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_ack = 0;
    ring_in_addr = 0;
    ring_in_data = 0;
  end

  // reset window seen at the pin
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      cycles_since_reset = 0;
    else if (cycles_since_reset < 1000)
      cycles_since_reset++;
  end

  function automatic bit in_reset_window();
    return !ring_rst_n || cycles_since_reset <= RESET_TAIL_CYCLES;
  endfunction

  function automatic bit for_node(logic [15:0] addr, logic ack);
    return !ack && addr[15:12] == RING_WINDOW[15:12];
  endfunction

  // pass-through monitor: the message that the node takes at a rising edge must come out as
  // seen on the next falling edge
  logic        seen_valid = 0;
  logic        seen_write = 0;
  logic        seen_ack = 0;
  logic [15:0] seen_addr = 0;
  logic [31:0] seen_data = 0;
  bit          seen_in_reset = 1;

  always @(negedge ring_clk) begin
    if (!seen_in_reset && !in_reset_window()) begin
      if (ring_out_valid !== seen_valid)
        report_error($sformatf("ring: message valid %b came out as %b", seen_valid, ring_out_valid));
      else if (seen_valid) begin
        if (ring_out_addr !== seen_addr || ring_out_write !== seen_write)
          report_error($sformatf("ring: message addr %h write %b came out as addr %h write %b",
                                 seen_addr, seen_write, ring_out_addr, ring_out_write));
        else if (!for_node(seen_addr, seen_ack)) begin
          checked_passes++;
          if (ring_out_ack !== seen_ack || ring_out_data !== seen_data)
            report_error($sformatf("ring: passing message addr %h ack %b data %h came out with ack %b data %h",
                                   seen_addr, seen_ack, seen_data, ring_out_ack, ring_out_data));
        end
        else if (seen_write && ring_out_data !== seen_data)
          report_error($sformatf("ring: write to %h changed data %h to %h", seen_addr, seen_data, ring_out_data));
        else if (!seen_write && ring_out_ack !== 1'b1)
          report_error($sformatf("ring: read of %h not acknowledged", seen_addr));
      end
    end
    else if (ring_rst_n === 1'b1 && ring_out_valid === 1'b1) begin
      // a message that survives the reset tail must still be well formed
      if (!seen_valid)
        report_error("ring: valid message out of nothing after reset");
      else if (ring_out_addr !== seen_addr || ring_out_write !== seen_write)
        report_error($sformatf("ring: message addr %h came out as %h after reset", seen_addr, ring_out_addr));
    end
  end

  always @(posedge ring_clk) begin
    seen_valid = ring_in_valid;
    seen_write = ring_in_write;
    seen_ack = ring_in_ack;
    seen_addr = ring_in_addr;
    seen_data = ring_in_data;
    seen_in_reset = in_reset_window();
  end

  task automatic acquire();
    while (busy)
      @(posedge ring_clk);
    busy = 1;
  endtask

  task automatic release_ring();
    busy = 0;
  endtask

  // One message, driven on a falling edge and taken by the node at the next rising edge. Its
  // answer is read half a cycle later and counts if ring_rst_n is still high at the edge where
  // the next node would take it.
  task automatic message(input bit write, input bit ack, input logic [15:0] addr, input logic [31:0] data,
                         output bit got_valid, output bit got_ack, output logic [31:0] got_data);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_write = write;
    ring_in_ack = ack;
    ring_in_addr = addr;
    ring_in_data = data;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_ack = 0;
    ring_in_addr = 0;
    ring_in_data = 0;
    got_valid = ring_out_valid === 1'b1;
    got_ack = ring_out_ack === 1'b1;
    got_data = ring_out_data;
    @(posedge ring_clk);
    got_valid = got_valid && ring_rst_n === 1'b1;
    messages++;
    if (got_valid)
      answered++;
    else
      lost++;
    if (got_valid && got_ack)
      acked++;
  endtask

  // write, retried while it comes back with ack clear
  task automatic write(input logic [15:0] addr, input logic [31:0] data, output int attempts);
    bit got_valid;
    bit got_ack;
    logic [31:0] got_data;
    attempts = 0;
    acquire();
    do begin
      message(1, 0, addr, data, got_valid, got_ack, got_data);
      attempts++;
      if (got_valid && !got_ack)
        refused++;
      if (attempts >= MAX_ATTEMPTS)
        stop_fail($sformatf("ring: write of %h to %h refused %0d times", data, addr, attempts));
    end while (!(got_valid && got_ack));
    release_ring();
  endtask

  // single write attempt, for checks of refusal
  task automatic write_once(input logic [15:0] addr, input logic [31:0] data, output bit got_valid, output bit got_ack);
    logic [31:0] got_data;
    acquire();
    message(1, 0, addr, data, got_valid, got_ack, got_data);
    if (got_valid && !got_ack)
      refused++;
    release_ring();
  endtask

  // read, repeated only if the message was lost in a reset
  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    bit got_valid;
    bit got_ack;
    int attempts;
    attempts = 0;
    acquire();
    do begin
      message(0, 0, addr, 0, got_valid, got_ack, data);
      attempts++;
      if (!got_valid && !in_reset_window())
        report_error($sformatf("ring: read of %h lost outside reset", addr));
      if (attempts >= 64)
        stop_fail($sformatf("ring: read of %h lost %0d times", addr, attempts));
    end while (!got_valid);
    release_ring();
  endtask

  // a message for another node, or one already taken
  task automatic pass(input bit write, input bit ack, input logic [15:0] addr, input logic [31:0] data);
    bit got_valid;
    bit got_ack;
    logic [31:0] got_data;
    acquire();
    message(write, ack, addr, data, got_valid, got_ack, got_data);
    release_ring();
  endtask

endmodule
