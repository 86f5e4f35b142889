`timescale 1ns/1ps

module evenlode_rvd_tb;
  import rvd_bench_pkg::*;

  localparam int MAX_STEPS = 1 << 18;
  localparam real RESET_NS = 40.0;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 3.137;
  localparam real WATCHDOG_NS = 40000.0;
  localparam real RUN_LIMIT_NS = 4.0e6;
  localparam real SNAPSHOT_WINDOW_NS = 200.0;
  // a transfer that a core reset meets, then the reload transfer, each at most 12 ring cycles
  localparam real TRANSFER_WINDOW_NS = 1000.0;

  // clocks
  real period_ns = 0.952;
  logic clk = 0;
  logic ring_clk = 0;
  bit clk_run = 1;
  bit ring_run = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk || clk_run)
        clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_HALF_NS);
      if (ring_clk || ring_run)
        ring_clk = ~ring_clk;
    end
  end

  // design
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic [63:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tready;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic         ring_in_ack;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  evenlode_rvd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  rvd_stream_source source (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready)
  );

  rvd_preview_sink sink (
    .clk           (clk),
    .m_axis_tready (m_axis_tready)
  );

  rvd_scoreboard scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  rvd_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  int unsigned random_state;

  function automatic int unsigned draw(int unsigned range);
    return next_random(random_state) % range;
  endfunction

  // port checks at the pins
  bit core_checks = 0;
  bit ring_checks = 0;

  // Outputs are judged on falling edges. They change only at rising edges, or fall when a
  // reset is asserted, which the checks below catch at once. Control outputs must be known
  // at all times after the first reset, and data whenever they are valid.
  always @(negedge clk) begin
    if (rst_n !== 1'b1 && core_checks && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      report_error($sformatf("transfer possible while rst_n is asserted: s_axis_tready %b m_axis_tvalid %b",
                             s_axis_tready, m_axis_tvalid));
    if (core_checks && ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out})
                        || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))))
      report_error($sformatf("unknown core output: tready %b tvalid %b tlast %b tuser %b tdata %h scan_out %h",
                             s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata, scan_out));
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1 && ring_checks && ring_out_valid !== 1'b0)
      report_error("ring_out_valid high while ring_rst_n is asserted");
    if (ring_checks && ($isunknown(ring_out_valid)
                        || (ring_out_valid === 1'b1 && $isunknown({ring_out_write, ring_out_ack, ring_out_addr, ring_out_data}))))
      report_error($sformatf("unknown ring output: valid %b write %b ack %b addr %h data %h", ring_out_valid,
                             ring_out_write, ring_out_ack, ring_out_addr, ring_out_data));
  end

  // the gates on the ports act with the pin, even with the clock stopped
  always @(negedge rst_n) begin
    #0.001;
    if (core_checks && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      report_error($sformatf("rst_n asserted but tready %b tvalid %b did not fall at once", s_axis_tready,
                             m_axis_tvalid));
  end

  always @(negedge ring_rst_n) begin
    #0.001;
    if (ring_checks && ring_out_valid !== 1'b0)
      report_error("ring_rst_n asserted but ring_out_valid did not fall at once");
  end

  // case files
  logic [71:0] steps [0:MAX_STEPS-1];
  int unsigned step_total = 0;
  int unsigned frame_header[$];
  int unsigned frame_first_beat[$];

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic logic [3:0] step_cmd(int unsigned index);
    return steps[index][71:68];
  endfunction

  function automatic bit step_last(int unsigned index);
    return steps[index][64];
  endfunction

  function automatic logic [63:0] step_data(int unsigned index);
    return steps[index][63:0];
  endfunction

  function automatic bit good_sof(logic [63:0] header);
    return header[15:0] == SYNC && header[16];
  endfunction

  task automatic load_case(string name);
    string folder;
    logic [31:0] counts [0:2];
    folder = {case_root, "/", name};
    foreach (counts[i])
      counts[i] = '1;
    if (!file_exists({folder, "/counts.hex"}) || !file_exists({folder, "/stim.hex"})
        || !file_exists({folder, "/expect.hex"}))
      stop_fail($sformatf("case %s: missing counts.hex, stim.hex or expect.hex", folder));
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[0] === '1 || counts[1] === '1 || counts[2] !== '1)
      stop_fail($sformatf("case %s: counts.hex does not hold two counts", folder));
    if (counts[0] == 0 || counts[0] > MAX_STEPS - 1)
      stop_fail($sformatf("case %s: %0d steps, the bench holds 1 to %0d", folder, counts[0], MAX_STEPS - 1));
    step_total = counts[0];
    for (int i = 0; i <= step_total; i++)
      steps[i] = '1;
    $readmemh({folder, "/stim.hex"}, steps);
    for (int i = 0; i < step_total; i++)
      if (steps[i][71:68] > CMD_WAIT || steps[i][67:65] != 3'b000)
        stop_fail($sformatf("case %s: stim line %0d missing or malformed", folder, i));
    if (steps[step_total] !== '1)
      stop_fail($sformatf("case %s: stim.hex has more lines than its count", folder));
    if (!scoreboard.load({folder, "/expect.hex"}, counts[1]))
      stop_fail($sformatf("case %s: expect.hex unusable", folder));
    $display("case %s: %0d steps, %0d output beats", folder, step_total, counts[1]);
  endtask

  // Frames of the case in order: its start-of-frame headers (the model always drops the first
  // packet) against the beats that carry tuser.
  function automatic void index_frames();
    bit at_header;
    int unsigned packets;
    at_header = 1;
    packets = 0;
    frame_header.delete();
    frame_first_beat.delete();
    for (int unsigned i = 0; i < step_total; i++) begin
      if (step_cmd(i) != CMD_BEAT)
        continue;
      if (at_header) begin
        packets++;
        if (packets > 1 && good_sof(step_data(i)))
          frame_header.push_back(i);
      end
      at_header = step_last(i);
    end
    for (int unsigned i = 0; i < scoreboard.total; i++)
      if (scoreboard.expected[i][129])
        frame_first_beat.push_back(i);
  endfunction

  function automatic int unsigned next_beat_step(int unsigned index);
    while (index < step_total && step_cmd(index) != CMD_BEAT)
      index++;
    return index;
  endfunction

  // shadow set as the bench wrote it
  logic [31:0] shadow_geometry;
  logic [31:0] shadow_bayer;
  logic [31:0] shadow_qmat [0:31];
  bit shadow_from_bench = 0;

  function automatic void shadow_reset();
    shadow_geometry = GEOMETRY_RESET;
    shadow_bayer = 0;
    foreach (shadow_qmat[i])
      shadow_qmat[i] = QMAT_RESET;
  endfunction

  function automatic bit in_window(logic [15:0] addr);
    return addr[15:12] == RING_WINDOW[15:12];
  endfunction

  function automatic bit is_qmat(logic [11:0] offset);
    return offset >= OFFSET_QMAT0 && offset < OFFSET_QMAT1 + 12'h040 && offset[1:0] == 2'b00;
  endfunction

  function automatic void shadow_write(logic [15:0] addr, logic [31:0] value);
    logic [9:0] rows_m1;
    if (!in_window(addr))
      return;
    if (addr[11:0] == OFFSET_GEOMETRY) begin
      rows_m1 = value[25:16];
      if (rows_m1 == 10'd1023)
        rows_m1 = 10'd1022;
      shadow_geometry = {6'b0, rows_m1, 9'b0, value[6:0]};
    end
    else if (addr[11:0] == OFFSET_BAYER)
      shadow_bayer = {30'b0, value[1:0]};
    else if (is_qmat(addr[11:0]))
      shadow_qmat[5'((addr[11:0] - OFFSET_QMAT0) >> 2)] = value;
  endfunction

  function automatic bit shadow_value(logic [11:0] offset, output logic [31:0] value);
    value = 0;
    if (offset == OFFSET_GEOMETRY)
      value = shadow_geometry;
    else if (offset == OFFSET_BAYER)
      value = shadow_bayer;
    else if (is_qmat(offset))
      value = shadow_qmat[5'((offset - OFFSET_QMAT0) >> 2)];
    else
      return 0;
    return 1;
  endfunction

  function automatic bit is_commit(logic [15:0] addr, logic [31:0] value);
    return in_window(addr) && addr[11:0] == OFFSET_CTRL && value[0];
  endfunction

  // Counters after a core reset follow the bench, not the case, until the next commit clears both.
  bit counters_from_bench = 0;
  int unsigned bench_dropped = 0;
  int unsigned dropped_slack = 0;

  // player
  int unsigned step_index = 0;
  longint unsigned steps_done = 0;
  bit beat_waiting = 0;
  bit last_ring_step_commit = 0;
  int unsigned writes_refused_after_commit = 0;
  int unsigned writes_after_commit = 0;
  int unsigned ring_writes = 0;
  int unsigned ring_reads = 0;
  int unsigned polled_reads = 0;

  // The next message after a commit reaches the node two ring cycles after the request rose,
  // well inside any transfer, so a write there must come back with ack clear.
  int unsigned transfer_writes_refused = 0;

  task automatic check_refused_during_transfer();
    bit answered;
    bit got_ack;
    ring.write_once(RING_WINDOW | {4'h0, OFFSET_BAYER}, shadow_bayer, answered, got_ack);
    if (answered && got_ack)
      report_error("write to BAYER taken two ring cycles after a commit, during the transfer");
    else if (answered)
      transfer_writes_refused++;
    else
      $display("[%0t] note: write after commit lost in a ring reset", $realtime);
  endtask

  // An idle commit is over within 12 ring cycles. One still in flight after that waits for the
  // end of a frame, and STATUS must show it pending with tiles in the block.
  int unsigned pending_commits_seen = 0;

  task automatic check_pending_status();
    logic [31:0] value;
    realtime start;
    repeat (14)
      @(posedge ring_clk);
    ring.read(RING_WINDOW | {4'h0, OFFSET_CTRL}, value);
    if (value[0] !== 1'b1)
      return;
    pending_commits_seen++;
    $display("[%0t] commit at stim line %0d waits for the end of a frame", $realtime, step_index);
    start = $realtime;
    do
      ring.read(RING_WINDOW | {4'h0, OFFSET_STATUS}, value);
    while (value[1:0] !== 2'b10 && $realtime - start <= SNAPSHOT_WINDOW_NS);
    if (value[1:0] !== 2'b10)
      report_error($sformatf("STATUS %h during a commit that waits for the end of a frame, expected pending and busy",
                             value));
  endtask

  task automatic ring_write_step(logic [15:0] addr, logic [31:0] value);
    int attempts;
    bit commit;
    commit = is_commit(addr, value);
    ring.write(addr, value, attempts);
    ring_writes++;
    shadow_write(addr, value);
    if (last_ring_step_commit) begin
      writes_after_commit++;
      if (attempts > 1)
        writes_refused_after_commit++;
    end
    last_ring_step_commit = commit;
    if (commit) begin
      counters_from_bench = 0;
      check_refused_during_transfer();
      if (test_name == "commit")
        check_pending_status();
    end
    repeat (64)
      @(posedge clk);
  endtask

  function automatic bit is_polled(logic [11:0] offset);
    return offset == OFFSET_CTRL || (offset >= OFFSET_STATUS && offset <= OFFSET_EMPTY);
  endfunction

  // Status is a snapshot at most 16 ring cycles old, and an idle commit lasts at most 12 ring
  // cycles, so such reads are repeated until they match for that long and no longer.
  task automatic expect_register(logic [11:0] offset, logic [31:0] expected, bit poll, string what);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      ring.read(RING_WINDOW | {4'h0, offset}, value);
      ring_reads++;
      if (value === expected || !poll || $realtime - start > SNAPSHOT_WINDOW_NS)
        break;
      polled_reads++;
    end
    if (value !== expected)
      report_error($sformatf("ring read %s (offset %h) gave %h, expected %h", what, offset, value, expected));
  endtask

  task automatic expect_register_either(logic [11:0] offset, logic [31:0] first, logic [31:0] second, string what);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    do begin
      ring.read(RING_WINDOW | {4'h0, offset}, value);
      ring_reads++;
    end while (value !== first && value !== second && $realtime - start <= SNAPSHOT_WINDOW_NS);
    if (value !== first && value !== second)
      report_error($sformatf("ring read %s (offset %h) gave %h, expected %h or %h", what, offset, value, first, second));
  endtask

  task automatic ring_read_step(logic [15:0] addr, logic [31:0] expected);
    logic [11:0] offset;
    logic [31:0] model_value;
    offset = addr[11:0];
    if (!in_window(addr))
      stop_fail($sformatf("stim line %0d reads %h outside the node's window", step_index, addr));
    last_ring_step_commit = 0;
    if (shadow_from_bench && shadow_value(offset, model_value))
      expected = model_value;
    if (counters_from_bench && offset == OFFSET_TILES)
      expected = scoreboard.tiles_seen;
    if (counters_from_bench && offset == OFFSET_FRAMES)
      expected = scoreboard.frames_seen;
    if (counters_from_bench && offset == OFFSET_EMPTY)
      expected = 0;
    if (counters_from_bench && offset == OFFSET_DROPPED)
      expected = bench_dropped;
    if (offset == OFFSET_DROPPED && dropped_slack != 0)
      expect_register_either(offset, expected, expected + dropped_slack, $sformatf("step %0d", step_index));
    else
      expect_register(offset, expected, is_polled(offset), $sformatf("step %0d", step_index));
  endtask

  task automatic wait_output(int unsigned count);
    if (count > scoreboard.total)
      stop_fail($sformatf("stim line %0d waits for %0d beats of %0d", step_index, count, scoreboard.total));
    while (scoreboard.next < count)
      @(posedge clk);
  endtask

  task automatic run_step(int unsigned index);
    step_index = index;
    case (step_cmd(index))
      CMD_BEAT: begin
        last_ring_step_commit = 0;
        beat_waiting = 1;
        source.send_beat(step_data(index), step_last(index));
        beat_waiting = 0;
      end
      CMD_WRITE:
        ring_write_step(step_data(index)[47:32], step_data(index)[31:0]);
      CMD_READ:
        ring_read_step(step_data(index)[47:32], step_data(index)[31:0]);
      default: begin
        last_ring_step_commit = 0;
        wait_output(step_data(index)[31:0]);
      end
    endcase
  endtask

  task automatic play(int unsigned from, int unsigned to);
    for (int unsigned i = from; i < to; i++) begin
      run_step(i);
      steps_done++;
    end
    step_index = to;
  endtask

  // watchdog
  // ring traffic beside the stream does not count, only the stream and the steps of the case
  function automatic longint unsigned progress_now();
    return longint'(source.accepted) + longint'(scoreboard.received) + steps_done;
  endfunction

  initial begin
    longint unsigned seen;
    real quiet_ns;
    seen = 0;
    quiet_ns = 0.0;
    forever begin
      #1000.0;
      if (progress_now() != seen) begin
        seen = progress_now();
        quiet_ns = 0.0;
      end
      else
        quiet_ns += 1000.0;
      if (quiet_ns >= WATCHDOG_NS)
        stop_fail($sformatf("watchdog: no progress for %0.0f ns at stim line %0d of %0d, beat %0d of %0d (s_axis_tvalid %b tready %b, m_axis_tvalid %b tready %b)",
                            quiet_ns, step_index, step_total, scoreboard.next, scoreboard.total, s_axis_tvalid,
                            s_axis_tready, m_axis_tvalid, m_axis_tready));
      if ($realtime >= RUN_LIMIT_NS)
        stop_fail($sformatf("watchdog: run limit of %0.0f ns reached at stim line %0d", RUN_LIMIT_NS, step_index));
    end
  end

  // resets
  int unsigned core_resets = 0;
  int unsigned ring_resets = 0;

  task automatic release_resets(bit core, bit ring_domain);
    if (core)
      rst_n = 1;
    if (ring_domain)
      ring_rst_n = 1;
  endtask

  // With line coverage, Verilator 5.046 split a fork here from its join and the generated code
  // did not compile. Ring edges are counted apart instead, so the checks start without a fork.
  int unsigned ring_edges = 0;

  always @(posedge ring_clk)
    ring_edges++;

  task automatic power_on_reset();
    int unsigned ring_start;
    rst_n = 0;
    ring_rst_n = 0;
    #(RESET_NS);
    release_resets(1, 1);
    ring_start = ring_edges;
    repeat (8)
      @(posedge clk);
    core_checks = 1;
    wait (ring_edges >= ring_start + 8);
    ring_checks = 1;
  endtask

  // where output starts again after a core reset that catches the stream at this beat
  function automatic void plan_resync(int unsigned first_open);
    int unsigned index;
    int unsigned packets;
    bit at_header;
    index = first_open;
    while (index < step_total && !(step_cmd(index) == CMD_BEAT && step_last(index)))
      index++;
    bench_dropped = 1;
    at_header = 1;
    packets = 0;
    for (int unsigned i = index + 1; i < step_total; i++) begin
      if (step_cmd(i) != CMD_BEAT)
        continue;
      if (at_header) begin
        if (good_sof(step_data(i))) begin
          for (int f = 0; f < frame_header.size(); f++)
            if (frame_header[f] == i) begin
              scoreboard.resync(frame_first_beat[f]);
              $display("[%0t] core reset at stim line %0d: output resumes at beat %0d (frame %0d, stim line %0d)",
                       $realtime, first_open, frame_first_beat[f], f, i);
            end
          bench_dropped = 1 + packets;
          return;
        end
        packets++;
      end
      at_header = step_last(i);
    end
    scoreboard.resync(scoreboard.total);
    bench_dropped = 1 + packets;
    $display("[%0t] core reset at stim line %0d: no whole frame follows", $realtime, first_open);
  endfunction

  // rst_n alone, asserted between clock edges while the stream runs
  task automatic core_reset_in_traffic(real length_ns, bit stop_clock);
    int unsigned first_open;
    bit tready_before;
    bit tvalid_before;
    if (stop_clock) begin
      if (clk !== 1'b0)
        @(negedge clk);
      clk_run = 0;
      #(2.0 * period_ns);
    end
    first_open = beat_waiting ? step_index : next_beat_step(step_index);
    tready_before = s_axis_tready === 1'b1;
    tvalid_before = m_axis_tvalid === 1'b1;
    rst_n = 0;
    core_resets++;
    scoreboard.mark();
    plan_resync(first_open);
    counters_from_bench = 1;
    if (stop_clock) begin
      #0.001;
      $display("[%0t] rst_n asserted with clk stopped: tready %b -> %b, tvalid %b -> %b", $realtime, tready_before,
               s_axis_tready, tvalid_before, m_axis_tvalid);
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        report_error("stopped clock: tready or tvalid still high after rst_n asserted");
      #5.0;
      clk_run = 1;
    end
    #(length_ns);
    rst_n = 1;
  endtask

  // ring_rst_n alone; the node may lose the messages that it takes during its reset
  task automatic ring_reset(real length_ns);
    ring_rst_n = 0;
    ring_resets++;
    shadow_reset();
    shadow_from_bench = 1;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  task automatic check_shadow_reset_values();
    expect_register(OFFSET_GEOMETRY, GEOMETRY_RESET, 0, "GEOMETRY after ring reset");
    expect_register(OFFSET_BAYER, 0, 0, "BAYER after ring reset");
    for (int i = 0; i < 16; i++) begin
      expect_register(OFFSET_QMAT0 + 12'(4 * i), QMAT_RESET, 0, "QMAT0 after ring reset");
      expect_register(OFFSET_QMAT1 + 12'(4 * i), QMAT_RESET, 0, "QMAT1 after ring reset");
    end
    expect_register(OFFSET_CTRL, 0, 0, "CTRL after ring reset");
    expect_register(OFFSET_ID, ID_VALUE, 0, "ID after ring reset");
  endtask

  // ring traffic beside the stream
  bit background_on = 0;
  int unsigned background_messages = 0;

  task automatic background_ring(int unsigned stream);
    int unsigned state;
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    logic [11:0] offset;
    bit answered;
    bit got_ack;
    state = seed_state(seed, stream);
    while (background_on) begin
      case (next_random(state) % 8)
        0: expect_register(OFFSET_ID, ID_VALUE, 0, "ID beside traffic");
        1: begin
          // the expected value is taken after the read, since a write of the case may finish first
          offset = next_random(state) % 2 == 1 ? OFFSET_GEOMETRY : OFFSET_QMAT0 + 12'(4 * (next_random(state) % 32));
          ring.read(RING_WINDOW | {4'h0, offset}, data);
          ring_reads++;
          void'(shadow_value(offset, value));
          if (data !== value)
            report_error($sformatf("ring read of shadow offset %h beside traffic gave %h, expected %h", offset, data, value));
        end
        2, 3: begin
          addr = 16'(next_random(state));
          if (in_window(addr))
            addr[15:12] = addr[15:12] ^ 4'h8;
          data = next_random(state);
          ring.pass(next_random(state) % 2 == 1, next_random(state) % 2 == 1, addr, data);
        end
        4: begin
          // already taken by an earlier node, so it must pass untouched
          data = next_random(state);
          ring.pass(1, 1, RING_WINDOW | {4'h0, OFFSET_GEOMETRY}, data);
        end
        5: begin
          // addr[1:0] select nothing
          ring.read(RING_WINDOW | {4'h0, OFFSET_ID} | 16'(1 + next_random(state) % 3), value);
          if (value !== ID_VALUE)
            report_error($sformatf("ring read of ID at a byte offset gave %h", value));
        end
        6: begin
          // unmapped offsets ignore writes and read 0
          offset = 12'h200 + 12'(4 * (next_random(state) % 64));
          ring.write_once(RING_WINDOW | {4'h0, offset}, next_random(state), answered, got_ack);
          expect_register(offset, 0, 0, "unmapped offset after a write");
        end
        default: ring.pass(0, 1, RING_WINDOW | {4'h0, OFFSET_BAYER}, next_random(state));
      endcase
      background_messages++;
      repeat (1 + next_random(state) % 24)
        @(posedge ring_clk);
    end
  endtask

  // end of a run
  task automatic drain_and_finish();
    while (scoreboard.next < scoreboard.total)
      @(posedge clk);
    repeat (3000)
      @(posedge clk);
    if (source.accepted == 0)
      report_error("no beat was taken");
    $display("run %s seed %0d: %0d steps, %0d beats taken, %0d output beats checked, %0d ring writes, %0d reads (%0d repeated), %0d messages passed, %0d refused, %0d lost",
             test_name, seed, step_total, source.accepted, scoreboard.received, ring_writes, ring_reads,
             polled_reads, ring.checked_passes, ring.refused, ring.lost);
    finish_run();
  endtask

  // tests
  task automatic test_workload();
    longint unsigned cycles;
    real pixels_per_cycle;
    real payload_words;
    int unsigned packets;
    bit at_header;
    play(0, step_total);
    while (scoreboard.next < scoreboard.total)
      @(posedge clk);
    cycles = scoreboard.last_cycle - scoreboard.first_cycle + 1;
    pixels_per_cycle = 4.0 * real'(scoreboard.received) / real'(cycles);
    payload_words = 0.0;
    packets = 0;
    at_header = 1;
    for (int unsigned i = 0; i < step_total; i++) begin
      if (step_cmd(i) != CMD_BEAT)
        continue;
      if (at_header && step_data(i)[15:0] == SYNC) begin
        payload_words += real'(step_data(i)[28:20]);
        packets++;
      end
      at_header = step_last(i);
    end
    $display("preview: %0d beats in %0d cycles", scoreboard.received, cycles);
    $display("mean payload length %0.1f words over %0d tiles", payload_words / real'(packets), packets);
    $display("FIGURE preview_pixels_per_cycle %0.3f", pixels_per_cycle);
  endtask

  task automatic test_play_with_ring_traffic(int unsigned stream);
    background_on = 1;
    fork
      background_ring(stream);
    join_none
    play(0, step_total);
    background_on = 0;
  endtask

  task automatic test_commit();
    play(0, step_total);
    $display("commit: %0d writes refused during transfers; of %0d case writes right after a commit, %0d were refused first",
             transfer_writes_refused, writes_after_commit, writes_refused_after_commit);
    $display("commit: %0d commits waited for the end of a frame", pending_commits_seen);
    if (transfer_writes_refused == 0)
      report_error("commit: no write was refused during a transfer");
    if (pending_commits_seen == 0)
      report_error("commit: no commit waited for the end of a frame");
  endtask

  // A commit that waits for the end of a frame is unanswered when the core reset comes. The core
  // must echo it without a load, so the ring sees the transfer end and the reload follows.
  task automatic core_reset_in_pending_commit();
    logic [31:0] value;
    realtime start;
    ring.read(RING_WINDOW | {4'h0, OFFSET_CTRL}, value);
    if (value[0] !== 1'b1)
      report_error("core_reset: the commit was no longer pending when the third reset came");
    core_reset_in_traffic(RESET_NS, 0);
    start = $realtime;
    do
      ring.read(RING_WINDOW | {4'h0, OFFSET_CTRL}, value);
    while (value[0] !== 1'b0 && $realtime - start <= TRANSFER_WINDOW_NS);
    $display("[%0t] CTRL reads %h after the core reset that met a pending commit", $realtime, value);
    if (value[0] !== 1'b0)
      report_error($sformatf("CTRL still reads 1 %0.0f ns after a core reset that met a pending commit",
                             TRANSFER_WINDOW_NS));
  endtask

  // rst_n in mid-packet, then at a packet boundary with the clock stopped, both mid-frame, and
  // last in mid-packet while a commit is pending
  task automatic test_core_reset();
    int unsigned targets [2];
    int unsigned frame;
    int unsigned first;
    int unsigned last;
    int unsigned pending_commit;
    if (frame_header.size() < 5)
      stop_fail("core_reset: the case needs five frames or more");
    pending_commit = 0;
    for (int unsigned i = frame_header[0]; i < step_total; i++)
      if (step_cmd(i) == CMD_WRITE && is_commit(step_data(i)[47:32], step_data(i)[31:0]))
        pending_commit = i;
    if (pending_commit <= frame_header[3])
      stop_fail("core_reset: the case needs a commit inside a frame after the fourth");
    for (int n = 0; n < 2; n++) begin
      frame = 1 + 2 * n;
      first = frame_header[frame];
      last = frame_header[frame + 1];
      // a header in the middle of the frame
      targets[n] = first;
      for (int unsigned i = first + 1; i < last; i++)
        if (step_cmd(i) == CMD_BEAT && step_last(i - 1) && i - first >= (last - first) / 2) begin
          targets[n] = i;
          break;
        end
      // mid-packet: two beats into that packet
      if (n == 0)
        targets[n] = targets[n] + 2;
    end
    fork
      play(0, step_total);
      begin
        for (int n = 0; n < 2; n++) begin
          // the second reset stops the clock as the header is offered, so it lands between packets
          wait (step_index >= targets[n]);
          if (n == 0)
            #(period_ns * (0.2 + 0.6 * real'(draw(1000)) / 1000.0));
          core_reset_in_traffic(n == 0 ? RESET_NS : RESET_NS + 20.0, n == 1);
          // an access in the first cycle after the reset: the beat on offer and a ring read
          fork
            expect_register(OFFSET_GEOMETRY, shadow_geometry, 0, "GEOMETRY right after core reset");
          join_none
          @(posedge clk);
          if (s_axis_tvalid !== 1'b1)
            $display("[%0t] note: no beat on offer in the first cycle after the core reset", $realtime);
        end
        wait (step_index > pending_commit);
        core_reset_in_pending_commit();
      end
    join
    if (core_resets != 3)
      report_error("core_reset: a reset point was never reached");
  endtask

  // ring_rst_n alone mid-traffic, then with ring_clk stopped and a message in the node
  task automatic test_ring_reset();
    int unsigned last_write;
    int unsigned beats;
    int unsigned third;
    bit answered;
    bit got_ack;
    logic [31:0] data;
    last_write = 0;
    beats = 0;
    for (int unsigned i = 0; i < step_total; i++) begin
      if (step_cmd(i) == CMD_WRITE)
        last_write = i;
      if (step_cmd(i) == CMD_BEAT)
        beats++;
    end
    third = beats / 3;
    background_on = 1;
    fork
      background_ring(11);
    join_none
    fork
      play(0, step_total);
      begin
        wait (step_index > last_write && source.accepted >= third);
        ring.acquire();
        @(posedge ring_clk);
        #(1.0 + 0.01 * real'(draw(700)));
        ring_reset(RESET_NS);
        // a read in the first ring cycle after the reset ends; the node may still drop it
        ring.message(0, 0, RING_WINDOW | {4'h0, OFFSET_GEOMETRY}, 0, answered, got_ack, data);
        $display("[%0t] read in the first ring cycle after ring reset: %s %h", $realtime,
                 answered ? "answered" : "lost", data);
        if (answered && (!got_ack || data !== GEOMETRY_RESET))
          report_error($sformatf("first read after ring reset gave ack %b data %h", got_ack, data));
        ring.release_ring();
        check_shadow_reset_values();

        wait (source.accepted >= 2 * third);
        ring.acquire();
        // stop ring_clk while the node holds a valid message, then reset it
        fork
          ring.message(0, 0, 16'h9000, 32'h0, answered, got_ack, data);
          begin
            @(posedge ring_out_valid);
            ring_run = 0;
            #(7.0);
            if (ring_out_valid !== 1'b1)
              report_error("ring_out_valid not held with ring_clk stopped");
            ring_rst_n = 0;
            ring_resets++;
            #0.001;
            if (ring_out_valid !== 1'b0)
              report_error("ring_out_valid did not fall at once with ring_clk stopped");
            #20.0;
            ring_run = 1;
            #(RESET_NS);
            ring_rst_n = 1;
          end
        join
        ring.release_ring();
        check_shadow_reset_values();
      end
    join
    background_on = 0;
    if (ring_resets != 2)
      report_error("ring_reset: a reset point was never reached");
  endtask

  // Segments of the case each program the whole shadow set, commit, and decode a frame. Before
  // a segment, or inside its commit transfer, one reset of minimum length is applied.
  // Segments 0 to 17 commit between frames, so the transfer runs at once and its ring cycles
  // are swept one by one. Segments 18 to 21 commit after the first tile of a frame, so the
  // ring reset falls while the core still waits for the end of the frame.
  typedef enum int {BEFORE_CORE, BEFORE_RING, BEFORE_BOTH, COMMIT_RING, COMMIT_CORE} sweep_kind_t;
  localparam int SWEEP_SEGMENTS = 22;
  localparam int PENDING_CYCLES [4] = '{0, 3, 10, 40};

  task automatic sweep_commit(logic [15:0] addr, logic [31:0] value, sweep_kind_t kind, int cycles);
    bit answered;
    bit got_ack;
    logic [31:0] data;
    ring.acquire();
    fork
      ring.message(1, 0, addr, value, answered, got_ack, data);
      begin
        // the node takes the write at the edge after ring_in_valid rises
        @(posedge ring_in_valid);
        @(posedge ring_clk);
        repeat (cycles)
          @(posedge ring_clk);
        #(1.0 + 0.01 * real'(draw(800)));
        if (kind == COMMIT_RING)
          ring_reset(RESET_NS);
        else begin
          rst_n = 0;
          core_resets++;
          #(RESET_NS);
          rst_n = 1;
        end
      end
    join
    ring.release_ring();
    if (answered && !got_ack)
      report_error($sformatf("sweep: commit refused with no transfer in flight"));
    ring_writes++;
    shadow_write(addr, value);
    if (kind == COMMIT_CORE)
      source.send_flush();
    repeat (64)
      @(posedge clk);
  endtask

  task automatic test_reset_sweep();
    int unsigned segment_start[$];
    int unsigned segment;
    int unsigned index;
    sweep_kind_t kind;
    int cycles;
    bit previous_was_write;
    previous_was_write = 0;
    for (int unsigned i = 0; i < step_total; i++) begin
      if (step_cmd(i) == CMD_WRITE && !previous_was_write)
        segment_start.push_back(i);
      previous_was_write = step_cmd(i) == CMD_WRITE;
    end
    segment_start.push_back(step_total);
    if (segment_start.size() != SWEEP_SEGMENTS + 1)
      stop_fail($sformatf("reset_sweep: the case has %0d segments, the sweep needs %0d", segment_start.size() - 1,
                          SWEEP_SEGMENTS));
    for (segment = 0; segment < SWEEP_SEGMENTS; segment++) begin
      cycles = 0;
      if (segment == 0)
        kind = BEFORE_CORE;
      else if (segment <= 3)
        kind = sweep_kind_t'(segment - 1);
      else if (segment <= 14) begin
        kind = COMMIT_RING;
        cycles = segment - 4;
      end
      else if (segment <= 17) begin
        kind = COMMIT_CORE;
        cycles = 2 * (segment - 15);
      end
      else begin
        kind = COMMIT_RING;
        cycles = PENDING_CYCLES[segment - 18];
      end
      if (segment > 0 && kind inside {BEFORE_CORE, BEFORE_RING, BEFORE_BOTH}) begin
        ring.acquire();
        #(1.0 + 0.01 * real'(draw(900)));
        $display("[%0t] sweep segment %0d: %s reset before the segment", $realtime, segment, kind.name());
        if (kind != BEFORE_CORE) begin
          ring_rst_n = 0;
          ring_resets++;
          shadow_reset();
        end
        if (kind != BEFORE_RING) begin
          rst_n = 0;
          core_resets++;
        end
        #(RESET_NS);
        release_resets(1, 1);
        ring.release_ring();
        if (kind != BEFORE_RING)
          source.send_flush();
      end
      shadow_from_bench = 0;
      counters_from_bench = 0;
      // a core reset inside the transfer may leave the flush counted after the last load
      dropped_slack = kind == COMMIT_CORE ? 1 : 0;
      for (index = segment_start[segment]; index < segment_start[segment + 1]; index++) begin
        if (segment > 3 && step_cmd(index) == CMD_WRITE && is_commit(step_data(index)[47:32], step_data(index)[31:0])) begin
          $display("[%0t] sweep segment %0d: %s reset %0d ring cycles into the commit", $realtime, segment,
                   kind == COMMIT_RING ? "ring" : "core", cycles);
          step_index = index;
          sweep_commit(step_data(index)[47:32], step_data(index)[31:0], kind, cycles);
          // after a ring reset the shadow reads back its reset values
          if (kind == COMMIT_RING)
            shadow_from_bench = 1;
        end
        else
          run_step(index);
        steps_done++;
      end
    end
  endtask

  // main
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    random_state = seed_state(seed, 1);
    source.random_state = seed_state(seed, 2);
    sink.random_state = seed_state(seed, 3);
    shadow_reset();
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": ;
      "random": begin
        if (seed <= 1) begin
          source.gap_percent = 20;
          source.gap_max = 6;
          sink.stall_percent = 30;
        end
        else begin
          source.gap_percent = 35;
          source.gap_max = 24;
          sink.stall_percent = 60;
          sink.burst_per_mille = 3;
          sink.burst_max = 400;
        end
      end
      "long_symbols", "errors", "geometry": begin
        source.gap_percent = 10;
        source.gap_max = 4;
        sink.stall_percent = 15;
      end
      "commit": ;
      "contention": begin
        source.gap_percent = 5;
        source.gap_max = 2;
        sink.stall_percent = 8;
      end
      "core_reset", "ring_reset": begin
        source.gap_percent = 10;
        source.gap_max = 3;
        sink.stall_percent = 40;
      end
      "reset_sweep": begin
        source.gap_percent = 10;
        source.gap_max = 3;
        sink.stall_percent = 20;
      end
      default:
        stop_fail($sformatf("unknown test %s", test_name));
    endcase

    load_case(test_name);
    index_frames();
    power_on_reset();

    case (test_name)
      "workload": test_workload();
      "random": test_play_with_ring_traffic(5);
      "long_symbols": test_play_with_ring_traffic(6);
      "errors": test_play_with_ring_traffic(7);
      "geometry": test_play_with_ring_traffic(8);
      "commit": test_commit();
      "contention": test_play_with_ring_traffic(9);
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      default: test_reset_sweep();
    endcase
    drain_and_finish();
  end

endmodule
