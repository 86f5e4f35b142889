diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -560,3 +560,139 @@
 ports in two-valued runs, as the last row shows. The case of review row E4 passes on both versions of
 the 1.1 patch, and the ports cannot show that it reached the window in which a stale echo could end
 a later transfer. Both runs use seed 1 only.
+
+Release 1.5
+-----------
+
+Release 1.5 mends two faults of the release 1.3.1 RTL that the runs above did not reach. A commit
+written just after the sof header of a frame could still take effect in that frame, and the first
+status snapshot after a ring reset could hold counts from before the reset, or the start state at
+power-up. The tests below, added by ``eco/order_tb.patch``, check both at the ports only. The
+sign-off list keeps its twelve runs, so the first test ends run ``commit``, the second ends run
+``ring_reset``, and two more runs stand outside the list.
+
+Commit order
+~~~~~~~~~~~~
+
+The ``commit_order`` case holds eight commits that are written right after a packet. Run ``commit``
+plays it after its own case and after both resets, and places each of these commits against a sof
+header as the table gives. The model takes a commit written after a packet as written after that
+packet's header, so a frame whose sof header came first is expected with the old set and the frame
+after it with the new one. The interface specification (Commit transfer) allows either set for a
+header taken within 4 ``clk`` cycles after the ring edge that takes the commit. Each point keeps
+clear of that window, and a point that the bench could not place fails.
+
+===== =============================== ============================================== ================
+Point Frames                          Timing                                         Old set until
+===== =============================== ============================================== ================
+0     4 x 2 tiles of about 32 words   The preview is stalled before frame A. Frame   The end of B
+                                      B's first packet follows 3,000 ``clk`` cycles
+                                      after A, with every lane and reorder slot
+                                      full. The commit is taken 20 to 120 ``clk``
+                                      cycles after B's header, and the preview is
+                                      then let go.
+1, 2  4 x 2                           The last beat of frame M is held. N's sof      The end of M
+                                      header is offered at the first falling edge
+                                      more than 4 (point 1) or 8 (point 2) ``clk``
+                                      cycles after the commit edge, and the hold
+                                      lasts 600 cycles.
+3-5   4 x 2, cut after 1, 2 and 3     The commit is taken 120, 130 and 140 ns after  The end of the
+      packets                         the mid-frame sof header, while the            frame that the
+                                      dispatcher inserts the empty tiles of the cut  mid-frame sof
+                                      frame.                                         starts
+6     5 x 1 tiles of 1,024 symbols    The commit is taken 20 to 120 ``clk`` cycles   The end of the
+      (135 to 141 words)              after the sof header that follows them, while  next frame
+                                      every lane decodes one of them.
+7     3 x 1 tiles of 1,024 symbols    As point 6, for three lanes.                   The end of the
+                                                                                     next frame
+===== =============================== ============================================== ================
+
+At points 0 and 3 to 7 the last beat of the frame that keeps the old set is held for a moment.
+CTRL must read 1 and STATUS 0x2 there, since the load waits for that frame to leave. At points 1
+and 2 the sof header waits in the dispatcher's input register, which may take two later beats, and
+the stream must then stall for the whole hold.
+
+The runs use the default of five lanes, where point 7 leaves two lanes free. For three lanes,
+``tb/rvd_lanes_override.sv`` is given as a second top (``rvd_lanes_override``) and sets ``LANES``
+of ``dut`` to 3. It stays out of ``files.f``, because a sign-off bench sets no parameter of the
+design, and the simulator's parameter option reaches only parameters of a top.
+
+Status snapshot after a ring reset
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The interface specification (Register ring) has the first snapshot after a ring reset taken within
+5 ``ring_clk`` cycles after the internal reset rises, from values that the core holds after that
+rise. The internal reset rises after the fourth ring edge that follows the pin, and the bench keeps
+the pin 0.5 ns clear of ring edges.
+
+At the end of run ``ring_reset``, after both resets, frames of one flat tile flow without gaps or
+stalls, one output tile about every 250 ns. Sixteen ring resets alone follow. Reset N is asserted
+5 + 15.5 N ns after an output tile has ended, so that in some of them the next tile ends during the
+reset, and every third one is held longer than the minimum. From the fifth ring edge after the pin
+(the sixth for odd N), TILES is read every other ring cycle, sixteen times. A read taken before the
+tenth edge may give 0. Every other read must give at least the tiles seen at the third edge, at
+least the read before it, and at most the tiles seen by then.
+
+Run ``snapshot_power_up`` stands alone and is meant for a random start state of the design, one per
+seed (the two-state start of the simulator, whose options stand in ``tools/``). By the seed, both
+pins are low from time 0, or the core pin falls up to 40 ns after the ring pin, or the ring pin up
+to 10 ns after the core pin. Each pin is held 40 to 60 ns, and no packet is sent. From the fifth
+ring edge after the ring pin rises, STATUS, TILES, FRAMES, DROPPED and EMPTY are read in turn, forty
+reads in all. STATUS may read 0 before the tenth edge and must then read 0x1, or 0x3 while the
+reload after the resets is pending, and the counts must read 0 throughout. After that CTRL must
+clear, STATUS read 0x1 and the counts 0, and DROPPED 1 after a one-beat packet. Before the core pin
+first falls the core runs from its start state, so the preview checks start at that fall. The
+design's own assertions are switched off at time 0, because they expect the internal reset before
+their first check and would fire on the start state while the core pin is still high, and switched
+on again at the third edge of each clock after its pin has fallen, once both domains are in reset.
+
+Results of the 1.5 tests
+~~~~~~~~~~~~~~~~~~~~~~~~
+
+Seed 1 unless given. The 1.3.1 RTL is the copy that the metal change builds, and the 1.5 RTL the
+same with ``eco/order_rtl.patch``.
+
+=========================== ============================================ ===============================
+Test                        1.3.1 RTL                                    1.5 RTL
+=========================== ============================================ ===============================
+Point 0                     Fails: frame B shows set B                   Pass
+Points 1 and 2              Pass                                         Pass, and both fail on a copy
+                                                                         that marks the beats with the
+                                                                         request 8 ``clk`` cycles late:
+                                                                         frame N shows the old set, and
+                                                                         171 to 174 beats pass during
+                                                                         the hold
+Points 3 to 5               Each fails: the frame that the mid-frame     Pass
+                            sof starts shows the new set
+Point 6, five lanes         Fails: the next 5 x 1 frame shows the new    Pass
+                            set
+Point 7, five lanes         Pass                                         Pass
+Points 6 and 7, three lanes Point 7 fails, point 6 passes                Pass
+Ring resets in traffic      Resets 11 to 13 of 16 fail: TILES reads 31   Pass
+                            with 32 tiles out before the reset
+Power-up, seeds 1 to 64     Seeds 13, 20, 21 and 26 fail: TILES reads    All pass
+                            0x6, 0xbef9, 0xf56a and 0xc0a7 at the
+                            seventh ring edge
+=========================== ============================================ ===============================
+
+On the 1.3.1 RTL run ``commit`` stops at point 0 (``ERROR preview: beat 2048 got tuser 1 tlast 0
+data 194ffd96_194ffd96_194fe596_194f9596, expected tuser 1 tlast 0 data
+15c3d95a_15c4355a_15c3c95a_15c4315a``), and run ``ring_reset`` at reset 11 (``ERROR snapshot after
+ring reset 11 (180.7 ns after an output tile, 90.0 ns long): TILES reads 31 at ring edge 6 after
+the pin, 32 tiles before the internal reset rose, 32 now``). The points after the first failing
+one were judged in a copy of the bench that does not stop at eight errors, with every failing
+output beat counted against its frame. Verilator draws the reset points in another order, and
+there reset 8 is the first to fail. The other ten runs pass on both versions.
+
+In Verilator, built as the sign-off command builds the bench, run ``commit`` takes 1.7 s for
+102 us of simulated time and run ``ring_reset`` 0.9 s for 32 us. The twelve runs of the sign-off
+list take 16.7 s together, against 15.5 s with the bench before these tests. Each run of
+``snapshot_power_up`` takes 0.3 s in the project simulator.
+
+Listed weaknesses of the 1.5 tests: the ports cannot show that the lanes and reorder slots were
+full at point 0, that the dispatcher was still inserting empty tiles at points 3 to 5, or that all
+lanes were busy at point 6, so these rest on the timing above. The reset points of the snapshot
+test are placed from the tile period of this run, and only those in which a tile ends during the
+reset reached the fault. The power-up fault shows in about one seed of sixteen, so the run takes
+many seeds. Run ``commit`` uses one seed, and point 7 checks three lanes only in the run with the
+override.
diff -ruN a/tb/evenlode_rvd_tb.sv b/tb/evenlode_rvd_tb.sv
--- a/tb/evenlode_rvd_tb.sv
+++ b/tb/evenlode_rvd_tb.sv
@@ -2433,6 +2433,488 @@
     $display("[%0t] empty_saturation: %0d output beats checked", $realtime, scoreboard.received);
   endtask
 
+  // Commit order. Every commit of the commit_order case that is written right after a packet is
+  // a point of the table below. The case gives the order at the ports, and the bench times each
+  // commit against the sof header that comes before it, or the one that follows it.
+  typedef enum int {ORDER_FULL_BLOCK, ORDER_LATE_HEADER, ORDER_MID_FRAME, ORDER_BUSY_LANES} order_kind_t;
+  localparam int ORDER_POINTS = 8;
+  localparam order_kind_t ORDER_KIND [ORDER_POINTS] = '{ORDER_FULL_BLOCK, ORDER_LATE_HEADER, ORDER_LATE_HEADER,
+                                                        ORDER_MID_FRAME, ORDER_MID_FRAME, ORDER_MID_FRAME,
+                                                        ORDER_BUSY_LANES, ORDER_BUSY_LANES};
+  // Clk cycles from the commit edge to the header for a late header, and ns from the header to
+  // the commit edge in mid-frame. The other commits are taken 20 to 120 clk cycles after the header.
+  localparam int ORDER_DELAY [ORDER_POINTS] = '{0, 4, 8, 120, 130, 140, 0, 0};
+  // the design may take a sof header with either set up to 4 clk cycles after the commit edge
+  localparam int ORDER_WINDOW_CYCLES = 4;
+  localparam int ORDER_FILL_CYCLES = 3000;
+  localparam int ORDER_HOLD_CYCLES = 600;
+  localparam int unsigned ORDER_HELD_BEATS = 3;
+  localparam int unsigned SINK_HOLD = 32'd100000000;
+
+  int unsigned order_checked = 0;
+
+  function automatic int unsigned frame_of_header(int unsigned header);
+    foreach (frame_header[f])
+      if (frame_header[f] == header)
+        return f;
+    stop_fail($sformatf("commit_order: stim line %0d is not the sof header of a frame", header));
+    return 0;
+  endfunction
+
+  function automatic int unsigned next_frame_beat(int unsigned header);
+    int unsigned frame;
+    frame = frame_of_header(header);
+    if (frame + 1 >= frame_first_beat.size())
+      stop_fail($sformatf("commit_order: no frame follows the frame of stim line %0d", header));
+    return frame_first_beat[frame + 1];
+  endfunction
+
+  // The frame of the given header must keep the old set to its end, so the load waits for its
+  // last beat, which is held while CTRL and STATUS are read.
+  task automatic hold_frame_end(int unsigned header, string what);
+    int unsigned last_beat;
+    last_beat = next_frame_beat(header) - 1;
+    wait (scoreboard.next >= last_beat);
+    sink.burst_left = SINK_HOLD;
+    repeat (2)
+      @(posedge clk);
+    if (scoreboard.next != last_beat)
+      report_error($sformatf("%s: the last beat of the frame left before it could be held", what));
+    expect_register(OFFSET_CTRL, 1, 0, {what, ": CTRL with the last beat of the frame held"});
+    expect_register(OFFSET_STATUS, 32'h2, 1, {what, ": STATUS with the last beat of the frame held"});
+    sink.burst_left = 0;
+  endtask
+
+  // the commit step, with its edge placed about 5 ns either side of the target
+  task automatic timed_commit(int unsigned step, realtime target, realtime header_time, real low_ns, real high_ns,
+                              string what);
+    realtime edge_before;
+    edge_before = commit_edge_time;
+    if (target - 10.0 > $realtime)
+      #(target - 10.0 - $realtime);
+    run_step(step);
+    if (commit_edge_time == edge_before)
+      report_error($sformatf("%s: the commit was not taken", what));
+    else if (commit_edge_time - header_time < low_ns || commit_edge_time - header_time > high_ns)
+      report_error($sformatf("%s: commit edge %0.1f ns after the header, outside %0.1f to %0.1f ns", what,
+                             commit_edge_time - header_time, low_ns, high_ns));
+    else
+      $display("[%0t] %s: commit taken %0.1f ns (%0.1f clk cycles) after the sof header", $realtime, what,
+               commit_edge_time - header_time, (commit_edge_time - header_time) / period_ns);
+  endtask
+
+  task automatic header_step(int unsigned step, output realtime header_time);
+    run_step(step);
+    steps_done++;
+    // the source returns at the falling edge after the rising edge that took the beat
+    header_time = $realtime - period_ns / 2.0;
+  endtask
+
+  // a commit that meets a frame whose sof header was taken before it
+  task automatic order_header_first(int unsigned point, int unsigned commit_step, int unsigned run_start,
+                                    int unsigned header, string what);
+    realtime header_time;
+    real delay_ns;
+    real low_ns;
+    real high_ns;
+    int unsigned run_end;
+    play(run_start, header);
+    if (ORDER_KIND[point] == ORDER_FULL_BLOCK) begin
+      repeat (ORDER_FILL_CYCLES)
+        @(posedge clk);
+      if (m_axis_tvalid !== 1'b1)
+        report_error($sformatf("%s: no output beat on offer with the preview stalled", what));
+    end
+    header_step(header, header_time);
+    run_end = commit_step + 1;
+    while (run_end < step_total && step_cmd(run_end) == CMD_BEAT)
+      run_end++;
+    if (ORDER_KIND[point] == ORDER_MID_FRAME) begin
+      delay_ns = ORDER_DELAY[point];
+      low_ns = delay_ns - 6.0;
+      high_ns = delay_ns + 6.0;
+    end
+    else begin
+      delay_ns = real'(26 + draw(89)) * period_ns;
+      low_ns = 20.0 * period_ns;
+      high_ns = 120.0 * period_ns;
+    end
+
+    // with the preview stalled the payload waits for a lane, and the rest of the frame follows
+    // once the preview runs again
+    if (ORDER_KIND[point] == ORDER_FULL_BLOCK) begin
+      fork
+        play(header + 1, commit_step);
+        begin
+          timed_commit(commit_step, header_time + delay_ns, header_time, low_ns, high_ns, what);
+          sink.burst_left = 0;
+        end
+      join
+      fork
+        play(commit_step + 1, run_end);
+        hold_frame_end(header, what);
+      join
+    end
+    else
+      fork
+        begin
+          play(header + 1, commit_step);
+          play(commit_step + 1, run_end);
+        end
+        timed_commit(commit_step, header_time + delay_ns, header_time, low_ns, high_ns, what);
+        hold_frame_end(header, what);
+      join
+    step_index = run_end;
+  endtask
+
+  // a sof header offered more than the window after the commit edge, while the last beat of the
+  // frame before it is held, so the load waits: the frame must wait for it too
+  task automatic order_header_late(int unsigned point, int unsigned commit_step, int unsigned run_start, string what);
+    realtime commit_edge;
+    realtime header_time;
+    int unsigned next_first;
+    int unsigned accepted_before;
+    int unsigned halfway;
+    int unsigned run_end;
+    bit edge_seen;
+    next_first = frame_first_beat[frame_of_header(commit_step + 1)];
+    run_end = commit_step + 1;
+    while (run_end < step_total && step_cmd(run_end) == CMD_BEAT)
+      run_end++;
+    fork
+      play(run_start, commit_step);
+      begin
+        wait (scoreboard.next >= next_first - 1);
+        sink.burst_left = SINK_HOLD;
+      end
+    join
+    if (scoreboard.next != next_first - 1)
+      report_error($sformatf("%s: the frame before the commit ended before its last beat could be held", what));
+    edge_seen = 0;
+    accepted_before = source.accepted;
+    fork
+      run_step(commit_step);
+      begin
+        @(posedge ring_in_valid);
+        @(posedge ring_clk);
+        commit_edge = $realtime;
+        edge_seen = 1;
+        while ($realtime <= commit_edge + real'(ORDER_DELAY[point]) * period_ns)
+          @(negedge clk);
+        source.aligned_time = $realtime;
+        header_step(commit_step + 1, header_time);
+        play(commit_step + 2, run_end);
+      end
+      // the header waits in the input register with at most two later beats
+      begin
+        wait (edge_seen);
+        repeat (ORDER_HOLD_CYCLES / 2)
+          @(posedge clk);
+        halfway = source.accepted;
+        repeat (ORDER_HOLD_CYCLES / 2)
+          @(posedge clk);
+        if (source.accepted != halfway || source.accepted - accepted_before > ORDER_HELD_BEATS)
+          report_error($sformatf("%s: %0d beats from the sof header on taken while the commit waited for the frame before it",
+                                 what, source.accepted - accepted_before));
+        sink.burst_left = 0;
+      end
+    join
+    steps_done++;
+    if (commit_edge_time != commit_edge)
+      report_error($sformatf("%s: the commit was not taken at its first attempt", what));
+    else if (header_time - commit_edge <= real'(ORDER_WINDOW_CYCLES) * period_ns)
+      report_error($sformatf("%s: sof header taken %0.2f ns after the commit edge, inside the window", what,
+                             header_time - commit_edge));
+    else
+      $display("[%0t] %s: sof header offered %0.1f clk cycles after the commit edge, taken %0.1f ns after it, %0d beats taken during the hold",
+               $realtime, what, real'(ORDER_DELAY[point]) + 0.5, header_time - commit_edge, halfway - accepted_before);
+    step_index = run_end;
+  endtask
+
+  task automatic test_commit_order();
+    int unsigned commits[$];
+    int unsigned index;
+    int unsigned run_start;
+    int unsigned header;
+    string what;
+    while (scoreboard.next < scoreboard.total)
+      @(posedge clk);
+    repeat (40)
+      @(posedge ring_clk);
+    ring.acquire();
+    shadow_reset();
+    core_resets++;
+    ring_resets++;
+    power_on_reset();
+    ring.release_ring();
+    load_case("commit_order");
+    index_frames();
+    scoreboard.resync(0);
+    scoreboard.mark();
+    for (int unsigned i = 1; i < step_total; i++)
+      if (step_cmd(i) == CMD_WRITE && is_commit(step_data(i)[47:32], step_data(i)[31:0]) && step_cmd(i - 1) == CMD_BEAT)
+        commits.push_back(i);
+    if (commits.size() != ORDER_POINTS)
+      stop_fail($sformatf("commit_order: the case has %0d commits after a packet, the bench times %0d",
+                          commits.size(), ORDER_POINTS));
+    index = 0;
+    foreach (commits[point]) begin
+      run_start = commits[point];
+      while (run_start > index && step_cmd(run_start - 1) == CMD_BEAT)
+        run_start--;
+      header = commits[point] - 1;
+      while (header > run_start && !step_last(header - 1))
+        header--;
+      what = $sformatf("commit_order point %0d (%s, stim line %0d)", point, ORDER_KIND[point].name(), commits[point]);
+      $display("[%0t] %s", $realtime, what);
+      play(index, run_start);
+      if (ORDER_KIND[point] == ORDER_FULL_BLOCK)
+        sink.burst_left = SINK_HOLD;
+      if (ORDER_KIND[point] == ORDER_LATE_HEADER)
+        order_header_late(point, commits[point], run_start, what);
+      else begin
+        if (!good_sof(step_data(header)))
+          stop_fail($sformatf("%s: the packet before the commit has no sof", what));
+        order_header_first(point, commits[point], run_start, header, what);
+      end
+      index = step_index;
+      order_checked++;
+    end
+    play(index, step_total);
+    while (scoreboard.next < scoreboard.total)
+      @(posedge clk);
+    $display("commit_order: %0d points, %0d output beats checked", order_checked, scoreboard.next);
+  endtask
+
+  // Status snapshot after a ring reset alone, with frames of one tile flowing. The internal ring
+  // reset rises after the fourth ring edge that follows the pin, and the first snapshot after it
+  // is taken within 5 ring cycles from the counts of that moment on. Reads from the fifth edge
+  // on, every other cycle, may give 0 until then, and never a count from before.
+  localparam int SNAPSHOT_POINTS = 16;
+  localparam int SNAPSHOT_READS = 16;
+  // the first edge whose read must return the new snapshot
+  localparam int SNAPSHOT_DUE_EDGE = 10;
+
+  task automatic ring_pin_clear_of_edges();
+    if ($realtime - ring_edge_time < 0.5 || $realtime - ring_edge_time > 9.5)
+      #(1.0);
+  endtask
+
+  task automatic snapshot_reads_after_ring_reset(int unsigned point, real delay_ns, real length_ns);
+    int unsigned tiles;
+    int unsigned low;
+    int unsigned previous;
+    int unsigned edge_count;
+    int unsigned first_edge;
+    int unsigned first_value;
+    bit answered;
+    bit got_ack;
+    logic [31:0] value;
+    string what;
+    first_edge = 0;
+    first_value = 0;
+    tiles = scoreboard.tiles_seen;
+    wait (scoreboard.tiles_seen != tiles);
+    ring.acquire();
+    #(delay_ns);
+    ring_pin_clear_of_edges();
+    ring_rst_n = 0;
+    ring_resets++;
+    shadow_reset();
+    #(length_ns);
+    ring_pin_clear_of_edges();
+    ring_rst_n = 1;
+    what = $sformatf("snapshot after ring reset %0d (%0.1f ns after an output tile, %0.1f ns long)", point, delay_ns,
+                     length_ns);
+    repeat (3)
+      @(posedge ring_clk);
+    low = scoreboard.tiles_seen;
+    @(posedge ring_clk);
+    edge_count = 4;
+    if (point % 2 == 1) begin
+      @(posedge ring_clk);
+      edge_count++;
+    end
+    previous = 0;
+    for (int read = 0; read < SNAPSHOT_READS; read++) begin
+      edge_count++;
+      ring.message(0, 0, RING_WINDOW | {4'h0, OFFSET_TILES}, 0, answered, got_ack, value);
+      ring_reads++;
+      if (!answered || !got_ack)
+        report_error($sformatf("%s: read of TILES at ring edge %0d lost", what, edge_count));
+      else if (value == 0) begin
+        if (previous != 0 || edge_count >= SNAPSHOT_DUE_EDGE)
+          report_error($sformatf("%s: TILES reads 0 at ring edge %0d after the pin", what, edge_count));
+      end
+      else if (value < low || value < previous || value > wrapped_count(scoreboard.tiles_seen))
+        report_error($sformatf("%s: TILES reads %0d at ring edge %0d after the pin, %0d tiles before the internal reset rose, %0d now",
+                               what, value, edge_count, low, scoreboard.tiles_seen));
+      if (answered && value != 0 && previous == 0) begin
+        first_edge = edge_count;
+        first_value = value;
+      end
+      if (answered && value != 0)
+        previous = value;
+      edge_count++;
+    end
+    ring.release_ring();
+    $display("[%0t] %s: TILES %0d from ring edge %0d, %0d at the end, %0d before the internal reset rose", $realtime,
+             what, first_value, first_edge, previous, low);
+  endtask
+
+  task automatic test_snapshot_after_ring_reset();
+    settings_t settings;
+    while (scoreboard.next < scoreboard.total)
+      @(posedge clk);
+    repeat (40)
+      @(posedge ring_clk);
+    source.gap_percent = 0;
+    sink.stall_percent = 0;
+    ring.acquire();
+    shadow_reset();
+    core_resets++;
+    ring_resets++;
+    power_on_reset();
+    ring.release_ring();
+    wait_ctrl_clear("snapshot test after both resets");
+    source.send_flush();
+    prepare_flat_tiles();
+    settings = '{32'h0, 32'(1 + draw(3)), {24'h0, 8'(2 + draw(8))}, {24'h0, 8'(2 + draw(8))}};
+    program_settings(settings, 1);
+    commit_plain("commit of the frames of one tile");
+    scoreboard.mark();
+    traffic_stop = 0;
+    fork
+      flat_traffic();
+      begin
+        wait (scoreboard.tiles_seen >= 2);
+        for (int point = 0; point < SNAPSHOT_POINTS; point++)
+          snapshot_reads_after_ring_reset(point, 5.0 + 15.5 * real'(point) + 0.01 * real'(draw(1000)),
+                                          point % 3 == 2 ? RESET_NS + real'(draw(60)) : RESET_NS);
+        #(1.3);
+        traffic_stop = 1;
+      end
+    join
+    wait_preview("frames of one tile after the ring resets");
+    expect_value(OFFSET_TILES, wrapped_count(scoreboard.tiles_seen), 1, "TILES after the ring resets");
+    expect_value(OFFSET_STATUS, 32'h1, 1, "STATUS after the ring resets");
+  endtask
+
+  // Power-up from the start state that the simulator gives: one pin low from time 0, the other
+  // falling with it or up to 40 ns later (the core pin) or 10 ns later (the ring pin), each held
+  // 40 to 60 ns. No packet is sent, so the status reads 0 and then idle with every count 0.
+  localparam logic [11:0] SNAPSHOT_OFFSETS [5] = '{OFFSET_STATUS, OFFSET_TILES, OFFSET_FRAMES, OFFSET_DROPPED,
+                                                   OFFSET_EMPTY};
+  localparam int POWER_UP_READS = 40;
+
+  task automatic test_snapshot_power_up();
+    real skew;
+    real core_fall;
+    real ring_fall;
+    real core_ns;
+    real ring_ns;
+    realtime ring_release;
+    int unsigned edge_count;
+    bit answered;
+    bit got_ack;
+    bit status_seen;
+    logic [31:0] value;
+    logic [11:0] offset;
+    string what;
+    case (draw(3))
+      0: skew = 0.0;
+      1: skew = -0.01 * real'(draw(4001));
+      default: skew = 0.01 * real'(draw(1001));
+    endcase
+    core_fall = skew < 0.0 ? -skew : 0.0;
+    ring_fall = skew > 0.0 ? skew : 0.0;
+    core_ns = 40.0 + 0.01 * real'(draw(2001));
+    ring_ns = 40.0 + 0.01 * real'(draw(2001));
+    // keep the ring pin's rise clear of ring edges, which fall on 3.137 + 5k ns
+    ring_release = ring_fall + ring_ns;
+    while (ring_release - 3.137 - 10.0 * $floor((ring_release - 3.137) / 10.0) - 5.0 < 0.5
+           || ring_release - 3.137 - 10.0 * $floor((ring_release - 3.137) / 10.0) - 5.0 > 9.5)
+      ring_release += 0.7;
+    ring_ns = ring_release - ring_fall;
+    what = $sformatf("power-up, ring pin %0.2f ns after the core pin, core reset %0.2f ns, ring reset %0.2f ns", skew,
+                     core_ns, ring_ns);
+    $display("[%0t] %s", $realtime, what);
+    // a core pin that is still high runs the core from its start state, whose output means nothing
+    rst_n = core_fall == 0.0 ? 1'b0 : 1'b1;
+    ring_rst_n = ring_fall == 0.0 ? 1'b0 : 1'b1;
+    scoreboard.enabled = core_fall == 0.0;
+    // the design's assertions hold from the start state only once both domains are in reset
+    $assertoff(0, dut);
+    ring.acquire();
+    fork
+      begin
+        fork
+          begin
+            wait (rst_n === 1'b0);
+            repeat (3)
+              @(posedge clk);
+          end
+          begin
+            wait (ring_rst_n === 1'b0);
+            repeat (3)
+              @(posedge ring_clk);
+          end
+        join
+        $asserton(0, dut);
+        $display("[%0t] design assertions on", $realtime);
+      end
+      begin
+        #(core_fall);
+        rst_n = 0;
+        scoreboard.enabled = 1;
+        #(core_ns);
+        release_core();
+        repeat (8)
+          @(posedge clk);
+        core_checks = 1;
+      end
+      begin
+        #(ring_fall);
+        ring_rst_n = 0;
+        #(ring_ns);
+        ring_rst_n = 1;
+        repeat (4)
+          @(posedge ring_clk);
+        edge_count = 4;
+        status_seen = 0;
+        for (int read = 0; read < POWER_UP_READS; read++) begin
+          edge_count++;
+          offset = SNAPSHOT_OFFSETS[read % 5];
+          ring.message(0, 0, RING_WINDOW | {4'h0, offset}, 0, answered, got_ack, value);
+          ring_reads++;
+          if (read == 4)
+            ring_checks = 1;
+          if (!answered || !got_ack)
+            report_error($sformatf("%s: read of offset %h at ring edge %0d lost", what, offset, edge_count));
+          else if (offset == OFFSET_STATUS) begin
+            if (value == 0 && (status_seen || edge_count >= SNAPSHOT_DUE_EDGE))
+              report_error($sformatf("%s: STATUS reads 0 at ring edge %0d after the pin", what, edge_count));
+            else if (value != 0 && value != 32'h1 && value != 32'h3)
+              report_error($sformatf("%s: STATUS reads %h at ring edge %0d after the pin", what, value, edge_count));
+            status_seen = status_seen || value != 0;
+          end
+          else if (value != 0)
+            report_error($sformatf("%s: offset %h reads %h at ring edge %0d after the pin", what, offset, value, edge_count));
+          edge_count++;
+        end
+      end
+    join
+    core_resets++;
+    ring_resets++;
+    ring.release_ring();
+    wait_ctrl_clear("power-up");
+    expect_value(OFFSET_STATUS, 32'h1, 1, "STATUS after power-up");
+    for (int i = 1; i < 5; i++)
+      expect_value(SNAPSHOT_OFFSETS[i], 0, 1, "count after power-up");
+    source.send_flush();
+    expect_value(OFFSET_DROPPED, 1, 1, "DROPPED after the first packet");
+  endtask
+
   // main
   initial begin
     $timeformat(-9, 3, " ns", 12);
@@ -2484,7 +2966,7 @@
       end
       "reset_alone", "reset_together", "reset_domains":
         sink.stall_percent = 15;
-      "dropped_saturation", "empty_saturation": ;
+      "dropped_saturation", "empty_saturation", "snapshot_power_up": ;
       default:
         stop_fail($sformatf("unknown test %s", test_name));
     endcase
@@ -2502,6 +2984,8 @@
       test_dropped_saturation();
     else if (test_name == "empty_saturation")
       test_empty_saturation();
+    else if (test_name == "snapshot_power_up")
+      test_snapshot_power_up();
     else begin
       load_case(test_name);
       index_frames();
@@ -2515,10 +2999,16 @@
           test_dropped_saturation();
         end
         "geometry": test_play_with_ring_traffic(8);
-        "commit": test_commit();
+        "commit": begin
+          test_commit();
+          test_commit_order();
+        end
         "contention": test_play_with_ring_traffic(9);
         "core_reset": test_core_reset();
-        "ring_reset": test_ring_reset();
+        "ring_reset": begin
+          test_ring_reset();
+          test_snapshot_after_ring_reset();
+        end
         default: test_reset_sweep();
       endcase
     end
diff -ruN a/tb/rvd_lanes_override.sv b/tb/rvd_lanes_override.sv
--- /dev/null
+++ b/tb/rvd_lanes_override.sv
@@ -0,0 +1,4 @@
+// Second top for runs of the design with three lanes. The bench itself keeps the default.
+module rvd_lanes_override;
+  defparam evenlode_rvd_tb.dut.LANES = 3;
+endmodule
diff -ruN a/tb/rvd_scoreboard.sv b/tb/rvd_scoreboard.sv
--- a/tb/rvd_scoreboard.sv
+++ b/tb/rvd_scoreboard.sv
@@ -28,6 +28,9 @@
   bit held = 0;
   logic [129:0] held_beat;
 
+  // cleared while the core runs from its start state before the first reset
+  bit enabled = 1;
+
   always @(posedge clk)
     cycle++;
 
@@ -80,7 +83,7 @@
 
   always @(posedge clk) begin
     sampled_ready = m_axis_tready;
-    if (rst_n !== 1'b1)
+    if (rst_n !== 1'b1 || !enabled)
       held = 0;
     else begin
       // a beat on offer must stay until taken
