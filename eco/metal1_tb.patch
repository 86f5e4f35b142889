--- a/tb/evenlode_rvd_tb.sv
+++ b/tb/evenlode_rvd_tb.sv
@@ -9,6 +9,7 @@
   localparam real RING_PHASE_NS = 3.137;
   localparam real WATCHDOG_NS = 40000.0;
   localparam real RUN_LIMIT_NS = 4.0e6;
+  localparam real LONG_RUN_LIMIT_NS = 1.0e8;
   localparam real SNAPSHOT_WINDOW_NS = 200.0;
   // a transfer that a core reset meets, then the reload transfer, each at most 12 ring cycles
   localparam real TRANSFER_WINDOW_NS = 1000.0;
@@ -441,18 +442,21 @@
     if (!in_window(addr))
       stop_fail($sformatf("stim line %0d reads %h outside the node's window", step_index, addr));
     last_ring_step_commit = 0;
+    // the case files hold the base release's ID
+    if ({offset[11:2], 2'b00} == OFFSET_ID)
+      expected = ID_VALUE;
     if (shadow_from_bench && shadow_value(offset, model_value))
       expected = model_value;
     if (counters_from_bench && offset == OFFSET_TILES)
-      expected = scoreboard.tiles_seen;
+      expected = wrapped_count(scoreboard.tiles_seen);
     if (counters_from_bench && offset == OFFSET_FRAMES)
-      expected = scoreboard.frames_seen;
+      expected = wrapped_count(scoreboard.frames_seen);
     if (counters_from_bench && offset == OFFSET_EMPTY)
       expected = 0;
     if (counters_from_bench && offset == OFFSET_DROPPED)
-      expected = bench_dropped;
+      expected = saturated_count(bench_dropped);
     if (offset == OFFSET_DROPPED && dropped_slack != 0)
-      expect_register_either(offset, expected, expected + dropped_slack, $sformatf("step %0d", step_index));
+      expect_register_either(offset, expected, saturated_count(expected + dropped_slack), $sformatf("step %0d", step_index));
     else
       expect_register(offset, expected, is_polled(offset), $sformatf("step %0d", step_index));
   endtask
@@ -493,6 +497,8 @@
   endtask
 
   // watchdog
+  real run_limit_ns = RUN_LIMIT_NS;
+
   // ring traffic beside the stream does not count, only the stream and the steps of the case
   function automatic longint unsigned progress_now();
     return longint'(source.accepted) + longint'(scoreboard.received) + steps_done;
@@ -515,8 +521,8 @@
         stop_fail($sformatf("watchdog: no progress for %0.0f ns at stim line %0d of %0d, beat %0d of %0d (s_axis_tvalid %b tready %b, m_axis_tvalid %b tready %b)",
                             quiet_ns, step_index, step_total, scoreboard.next, scoreboard.total, s_axis_tvalid,
                             s_axis_tready, m_axis_tvalid, m_axis_tready));
-      if ($realtime >= RUN_LIMIT_NS)
-        stop_fail($sformatf("watchdog: run limit of %0.0f ns reached at stim line %0d", RUN_LIMIT_NS, step_index));
+      if ($realtime >= run_limit_ns)
+        stop_fail($sformatf("watchdog: run limit of %0.0f ns reached at stim line %0d", run_limit_ns, step_index));
     end
   end
 
@@ -2249,6 +2255,184 @@
     together_ring_end();
   endtask
 
+  // Counters that stop at all ones. Both runs send one-beat packets, so that the dispatcher's
+  // count rises by one each time and the bench can stop it at any value.
+  localparam int unsigned DROPPED_BEFORE = 65534;
+
+  function automatic logic [63:0] bad_sync_header(int unsigned index, int unsigned col, int unsigned row);
+    logic [63:0] header;
+    header = flat_header(index / 32 % 2 == 1, col, row);
+    header[15:0] = SYNC ^ 16'(1 << (index % 16));
+    return header;
+  endfunction
+
+  // packets at frame position 0: every other one has the right sync but no sof
+  function automatic logic [63:0] dropped_header(int unsigned index);
+    return index % 2 == 0 ? flat_header(0, 0, 0) : bad_sync_header(index / 2, 0, 0);
+  endfunction
+
+  int unsigned dropped_sent = 0;
+
+  task automatic send_dropped(int unsigned count);
+    repeat (count) begin
+      source.send_beat(dropped_header(dropped_sent), 1'b1);
+      dropped_sent++;
+    end
+  endtask
+
+  // A stale snapshot may already hold the saturated value, so the read waits for the snapshot's
+  // age to pass after the last event.
+  task automatic expect_count(logic [11:0] offset, string name, int unsigned events, string what);
+    logic [31:0] expected;
+    #(SNAPSHOT_WINDOW_NS);
+    expected = offset == OFFSET_DROPPED || offset == OFFSET_EMPTY ? saturated_count(events) : wrapped_count(events);
+    expect_value(offset, expected, 1, $sformatf("%s after %0d events, %s", name, events, what));
+  endtask
+
+  // A case ends in any state, so both resets come first, as at power-on. The first packet after
+  // them looks like the start of a frame and must still be dropped.
+  task automatic test_dropped_saturation();
+    int attempts;
+    while (scoreboard.next < scoreboard.total)
+      @(posedge clk);
+    repeat (40)
+      @(posedge ring_clk);
+    source.gap_percent = 0;
+    ring.acquire();
+    shadow_reset();
+    core_resets++;
+    ring_resets++;
+    power_on_reset();
+    ring.release_ring();
+    expect_value(OFFSET_ID, ID_VALUE, 0, "ID after both resets");
+    wait_ctrl_clear("transfer after both resets");
+    expect_count(OFFSET_DROPPED, "DROPPED", 0, "after both resets");
+
+    source.send_beat(flat_header(1, 0, 0), 1'b1);
+    send_dropped(DROPPED_BEFORE - 1);
+    expect_count(OFFSET_DROPPED, "DROPPED", DROPPED_BEFORE, "before the limit");
+    expect_value(OFFSET_STATUS, 32'h101, 1, "STATUS after dropped packets alone");
+    expect_count(OFFSET_TILES, "TILES", 0, "with dropped packets alone");
+    expect_count(OFFSET_FRAMES, "FRAMES", 0, "with dropped packets alone");
+    expect_count(OFFSET_EMPTY, "EMPTY", 0, "with dropped packets alone");
+    send_dropped(1);
+    expect_count(OFFSET_DROPPED, "DROPPED", DROPPED_BEFORE + 1, "at the limit");
+    send_dropped(2);
+    expect_count(OFFSET_DROPPED, "DROPPED", DROPPED_BEFORE + 3, "past the limit");
+
+    // cleared by a load, then by a core reset
+    write_register(OFFSET_CTRL, 1, attempts);
+    wait_ctrl_clear("commit at the limit");
+    expect_count(OFFSET_DROPPED, "DROPPED", 0, "cleared by a commit");
+    expect_value(OFFSET_STATUS, 32'h1, 1, "STATUS after a commit");
+    send_dropped(2);
+    expect_count(OFFSET_DROPPED, "DROPPED", 2, "after a commit");
+    rst_n = 0;
+    core_resets++;
+    #(RESET_NS);
+    release_core();
+    expect_count(OFFSET_DROPPED, "DROPPED", 0, "cleared by a core reset");
+    send_dropped(3);
+    expect_count(OFFSET_DROPPED, "DROPPED", 3, "after a core reset");
+    $display("[%0t] dropped_saturation: %0d dropped packets", $realtime, dropped_sent + 1);
+  endtask
+
+  // Empty tiles. The first tile of each frame has no payload and every later one a bad sync, so
+  // every photosite, and every output beat, is zero.
+  localparam int unsigned EMPTY_COLS = 128;
+  localparam int unsigned EMPTY_ROWS = 513;
+  localparam int unsigned EMPTY_READS [3] = '{65534, 65535, 65537};
+
+  function automatic logic [31:0] geometry_value(int unsigned cols, int unsigned rows);
+    return {6'b0, 10'(rows - 1), 9'b0, 7'(cols - 1)};
+  endfunction
+
+  // The scoreboard holds 2^18 beats and the run checks about 16.8 million, so the beats still
+  // due are moved to the front. No time passes while they move.
+  function automatic void rebase_scoreboard();
+    int unsigned due;
+    due = scoreboard.total - scoreboard.next;
+    for (int unsigned i = 0; i < due; i++)
+      scoreboard.expected[i] = scoreboard.expected[scoreboard.next + i];
+    scoreboard.total = due;
+    scoreboard.resync(0);
+  endfunction
+
+  longint unsigned zero_beats = 0;
+
+  function automatic void expect_zero_tile(int unsigned cols, int unsigned rows, int unsigned col, int unsigned row);
+    int unsigned beats;
+    beats = 16 * (rows == 1 ? 16 : row == 0 ? 15 : row == rows - 1 ? 17 : 16);
+    if (scoreboard.total + beats >= scoreboard.MAX_BEATS)
+      rebase_scoreboard();
+    if (scoreboard.total + beats >= scoreboard.MAX_BEATS)
+      stop_fail("empty tiles: the scoreboard is full");
+    for (int unsigned beat = 0; beat < beats; beat++) begin
+      scoreboard.expected[scoreboard.total] = {2'b00, col == 0 && row == 0 && beat == 0, beat == beats - 1, 128'h0};
+      scoreboard.total = scoreboard.total + 1;
+    end
+    zero_beats += beats;
+  endfunction
+
+  // An empty tile is counted when the dispatcher issues it, which waits for a free lane. The
+  // output tile before it needs its first column, so the count is read once that tile is out.
+  task automatic send_zero_frame(int unsigned cols, int unsigned rows, bit reads);
+    logic [63:0] header;
+    longint unsigned tile_start;
+    for (int unsigned position = 0; position < cols * rows; position++) begin
+      tile_start = zero_beats;
+      expect_zero_tile(cols, rows, position % cols, position / cols);
+      header = bad_sync_header(position, position % cols, position / cols);
+      if (position == 0) begin
+        header = flat_header(1, 0, 0);
+        header[28:20] = 9'd0;
+      end
+      source.send_beat(header, 1'b1);
+      if (reads && position % 8192 == 0)
+        $display("[%0t] empty tiles: %0d of %0d sent, %0d output beats", $realtime, position, cols * rows,
+                 scoreboard.received);
+      if (reads && position inside {EMPTY_READS[0], EMPTY_READS[1], EMPTY_READS[2]}) begin
+        wait (scoreboard.received >= tile_start);
+        expect_count(OFFSET_EMPTY, "EMPTY", position, "in the frame");
+      end
+    end
+    wait_preview($sformatf("frame of %0d x %0d empty tiles", cols, rows));
+  endtask
+
+  task automatic test_empty_saturation();
+    int attempts;
+    run_limit_ns = LONG_RUN_LIMIT_NS;
+    power_on_reset();
+    expect_value(OFFSET_ID, ID_VALUE, 0, "ID after power-on");
+    source.send_flush();
+    write_register(OFFSET_GEOMETRY, geometry_value(EMPTY_COLS, EMPTY_ROWS), attempts);
+    commit_plain("commit of the frame of empty tiles");
+    send_zero_frame(EMPTY_COLS, EMPTY_ROWS, 1);
+    expect_count(OFFSET_EMPTY, "EMPTY", EMPTY_COLS * EMPTY_ROWS - 1, "at the end of the frame");
+    expect_count(OFFSET_TILES, "TILES", EMPTY_COLS * EMPTY_ROWS, "at the end of the frame");
+    expect_count(OFFSET_FRAMES, "FRAMES", 1, "at the end of the frame");
+    expect_count(OFFSET_DROPPED, "DROPPED", 0, "at the end of the frame");
+    expect_value(OFFSET_STATUS, 32'h101, 1, "STATUS at the end of the frame");
+
+    // cleared by a load, then by a core reset, and counting again after each
+    write_register(OFFSET_GEOMETRY, geometry_value(3, 1), attempts);
+    commit_plain("commit at the limit");
+    expect_count(OFFSET_EMPTY, "EMPTY", 0, "cleared by a commit");
+    expect_count(OFFSET_TILES, "TILES", 0, "cleared by a commit");
+    send_zero_frame(3, 1, 0);
+    expect_count(OFFSET_EMPTY, "EMPTY", 2, "after a commit");
+    rst_n = 0;
+    core_resets++;
+    #(RESET_NS);
+    release_core();
+    expect_count(OFFSET_EMPTY, "EMPTY", 0, "cleared by a core reset");
+    source.send_flush();
+    send_zero_frame(3, 1, 0);
+    expect_count(OFFSET_EMPTY, "EMPTY", 2, "after a core reset");
+    expect_count(OFFSET_DROPPED, "DROPPED", 1, "after a core reset");
+    $display("[%0t] empty_saturation: %0d output beats checked", $realtime, scoreboard.received);
+  endtask
+
   // main
   initial begin
     $timeformat(-9, 3, " ns", 12);
@@ -2300,6 +2484,7 @@
       end
       "reset_alone", "reset_together", "reset_domains":
         sink.stall_percent = 15;
+      "dropped_saturation", "empty_saturation": ;
       default:
         stop_fail($sformatf("unknown test %s", test_name));
     endcase
@@ -2313,6 +2498,10 @@
       $display("%s: %0d frames checked against the active set, %0d core and %0d ring resets", test_name,
                flat_checks, core_resets, ring_resets);
     end
+    else if (test_name == "dropped_saturation")
+      test_dropped_saturation();
+    else if (test_name == "empty_saturation")
+      test_empty_saturation();
     else begin
       load_case(test_name);
       index_frames();
@@ -2321,7 +2510,10 @@
         "workload": test_workload();
         "random": test_play_with_ring_traffic(5);
         "long_symbols": test_play_with_ring_traffic(6);
-        "errors": test_play_with_ring_traffic(7);
+        "errors": begin
+          test_play_with_ring_traffic(7);
+          test_dropped_saturation();
+        end
         "geometry": test_play_with_ring_traffic(8);
         "commit": test_commit();
         "contention": test_play_with_ring_traffic(9);
--- a/tb/rvd_bench_pkg.sv
+++ b/tb/rvd_bench_pkg.sv
@@ -63,12 +63,24 @@
   localparam logic [11:0] OFFSET_QMAT0 = 12'h100;
   localparam logic [11:0] OFFSET_QMAT1 = 12'h140;
 
-  localparam logic [31:0] ID_VALUE = 32'h52564401;
+  // release 1.3.1 reads its own ID; the case files still hold the base release's
+  localparam logic [31:0] ID_VALUE = 32'h52564402;
   localparam logic [31:0] GEOMETRY_RESET = 32'h010D007F;
   localparam logic [31:0] QMAT_RESET = 32'h01010101;
 
   localparam logic [15:0] SYNC = 16'hB7E5;
 
+  // counters after a number of events: DROPPED and EMPTY stop at all ones, TILES and FRAMES wrap
+  localparam int unsigned COUNT_LIMIT = 32'h0000_FFFF;
+
+  function automatic logic [31:0] saturated_count(int unsigned events);
+    return events >= COUNT_LIMIT ? COUNT_LIMIT : events;
+  endfunction
+
+  function automatic logic [31:0] wrapped_count(int unsigned events);
+    return events & COUNT_LIMIT;
+  endfunction
+
   // case file commands
   localparam logic [3:0] CMD_BEAT = 4'd0;
   localparam logic [3:0] CMD_WRITE = 4'd1;
