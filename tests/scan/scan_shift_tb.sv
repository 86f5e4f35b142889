`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 64;
  localparam int PATTERN = 3 * WINDOW;

  logic        clk;
  logic        ring_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  evenlode_rvd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .m_axis_tready (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_write (1'b0),
    .ring_in_ack   (1'b0),
    .ring_in_addr  (16'd0),
    .ring_in_data  (32'd0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_ack  (),
    .ring_out_addr (),
    .ring_out_data (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at the 10 ns shift period, in phase
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  end

  // Each chain sees alternating bits, then a walking one, then a walking zero. The single
  // bit sits at a different cycle in each chain, so that a short between chains shows.
  function automatic logic stimulus(int chain, int cycle);
    int phase;
    phase = cycle - WINDOW;
    if (cycle < WINDOW || cycle >= PATTERN) begin
      return logic'((cycle + chain) % 2);
    end else if (phase < WINDOW) begin
      return logic'(phase == 16 + chain);
    end else begin
      return logic'(phase - WINDOW != 16 + chain);
    end
  endfunction

  string       chains_path;
  int          length [CHAINS];
  int          inversions [CHAINS];
  string       clock_name [CHAINS];
  int          errors [CHAINS];
  int          checked [CHAINS];
  int          longest;
  int          failed;

  // chain file, one line a chain after the header
  initial begin
    int    stream;
    int    index;
    int    fields;
    string line;
    string clock;
    int    chain_length;
    int    chain_inversions;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $fatal(1, "no chain file: give +chains=PATH");
    end
    stream = $fopen(chains_path, "r");
    if (stream == 0) begin
      $fatal(1, "cannot open %s", chains_path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    void'($fgets(line, stream));
    while ($fgets(line, stream) != 0) begin
      fields = $sscanf(line, "%d %s %d %d", index, clock, chain_length, chain_inversions);
      if (fields != 4 || index < 0 || index >= CHAINS || chain_length <= 0) begin
        $fatal(1, "bad line in %s: %s", chains_path, line);
      end
      length[index] = chain_length;
      inversions[index] = chain_inversions;
      clock_name[index] = clock;
    end
    $fclose(stream);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $fatal(1, "chain %0d is missing from %s", chain, chains_path);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // Stimulus is applied on the falling edge and scan_out sampled on the next one, so the
  // bit applied in cycle t leaves a chain of length L in cycle t + L.
  initial begin
    logic expected;
    logic seen;

    scan_in = '0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    #1;

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stimulus(chain, cycle - length[chain]) ^ logic'(inversions[chain] % 2);
          seen = scan_out[chain];
          checked[chain]++;
          if (seen !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d %s length %5d inversions %5d: %0d cycles checked, %0d mismatches",
               chain, clock_name[chain], length[chain], inversions[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0) begin
        failed = 1;
      end
    end
    if (failed) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
