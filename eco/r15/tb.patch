--- a/tb/levee_rnk_tb.sv
+++ b/tb/levee_rnk_tb.sv
@@ -3023,6 +3023,9 @@
       "ring": test_ring();
       "tap": test_tap();
       "mbist": test_mbist();
+      "ring_reset_idle": test_ring_reset_idle();
+      "ring_reset_cut": test_ring_reset_cut();
+      "lost_start_edge": test_lost_start_edge();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     latency_check("at the end of the run");
@@ -3040,4 +3043,308 @@
     finish_run();
   end
 
+  // FIRST RING ACCESS AFTER RR_RST_N
+  // These runs follow MAIN so that the lines above keep their numbers, which the derivative's
+  // bench patch relies on.
+  // Before each trial one low phase of clk is stretched by a random part of its period, which
+  // moves the core clock against rr_clk without ever running it faster than its period.
+  int idle_trials = 30;
+  int cut_trials = 60;
+
+  task automatic clk_slip();
+    realtime nominal;
+    @(posedge clk);
+    nominal = clk_low;
+    clk_low = nominal + period_ns * $urandom_range(999) / 1000.0;
+    @(negedge clk);
+    #0.001;
+    clk_low = nominal;
+  endtask
+
+  // the ring master forgets every frame, as after a reset that no rr_clk edge saw
+  task automatic ring_master_clear();
+    forward_queue.delete();
+    in_second = 1'b0;
+    out_second = 1'b0;
+    pending = 1'b0;
+    got_reply = 1'b0;
+    stray_edge = -10;
+  endtask
+
+  // Called in the low phase before rr_clk edge 3 after the rise of rr_rst_n: a write of SCRATCH
+  // whose word 0 goes out on that edge, then a read of it.
+  task automatic first_write_check(input string what);
+    logic [31:0] data;
+    logic [31:0] echo;
+    logic [31:0] value;
+    bit error;
+    realtime phase;
+    phase = $realtime + 2.0 - clk_rise_time;
+    while (phase >= period_ns)
+      phase -= period_ns;
+    data = $urandom;
+    ring_access(1'b1, REG_SCRATCH, data, echo, error, 1'b1);
+    if (error)
+      fail($sformatf("%s: write of SCRATCH on rr_clk edge 3, %0.3f ns after a clk edge, got an error reply", what,
+                     phase));
+    ring_access(1'b0, REG_SCRATCH, '0, value, error);
+    if (error)
+      fail($sformatf("%s: read of SCRATCH after the first write got an error reply", what));
+    else if (value !== data)
+      fail($sformatf("%s: SCRATCH reads %h after the first write of %h, on rr_clk edge 3 %0.3f ns after a clk edge",
+                     what, value, data, phase));
+  endtask
+
+  // +test=ring_reset_idle
+  // rr_rst_n for 8 rr_clk cycles or more with the core idle, then the first write on edge 3.
+  task automatic test_ring_reset_idle();
+    int wrong;
+    void'($value$plusargs("trials=%d", idle_trials));
+    read_docs();
+    wrong = 0;
+    for (int trial = 0; trial < idle_trials; trial++) begin
+      int errors_before;
+      string what;
+      errors_before = errors;
+      what = $sformatf("idle trial %0d", trial);
+
+      // odd trials leave the request toggle at 1, so the ring reset moves it
+      if (trial % 2 == 1)
+        reg_expect(REG_ID, ID_VALUE, $sformatf("%s, ID before rr_rst_n", what));
+
+      @(posedge rr_clk);
+      #0.7;
+      rr_rst_n = 1'b0;
+      clk_slip();
+      repeat (8) @(posedge rr_clk);
+      @(negedge rr_clk);
+      #(0.2 + $urandom_range(1600) / 1000.0);
+      rr_rst_n = 1'b1;
+      ring_reset_release();
+      first_write_check(what);
+      if (errors != errors_before)
+        wrong++;
+    end
+    $display("ring_reset_idle: %0d of %0d trials wrong at clk %0.3f ns", wrong, idle_trials, period_ns);
+    reg_expect(REG_CTRL, 32'h0, "CTRL after the ring resets");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after the ring resets");
+  endtask
+
+  // +test=ring_reset_cut
+  // An access of SCRATCH is cut by rr_rst_n in one of the first four rr_clk cycles after its
+  // word 1 was taken. It may or may not be done, and its reply is lost.
+  task automatic test_ring_reset_cut();
+    int wrong;
+    void'($value$plusargs("trials=%d", cut_trials));
+    read_docs();
+    wrong = 0;
+    for (int trial = 0; trial < cut_trials; trial++) begin
+      int errors_before;
+      bit cut_write;
+      int delay;
+      bit short_pulse;
+      int length;
+      realtime offset;
+      string what;
+      errors_before = errors;
+      cut_write = $urandom_range(1);
+      delay = $urandom_range(1) ? 1 : $urandom_range(4, 2);
+      short_pulse = $urandom_range(3) != 0;
+      length = $urandom_range(4, 1);
+      // the short pulse may span a rising edge, but no edge of rr_rst_n meets one
+      do
+        offset = $urandom_range(3900, 100) / 1000.0;
+      while (short_pulse && offset > 3.05 && offset < 3.15);
+      what = $sformatf("cut trial %0d (%0s, rr_rst_n %0.3f ns into rr_clk cycle %0d after word 1, for %0s)", trial,
+                       cut_write ? "write" : "read", offset, delay,
+                       short_pulse ? "0.9 ns" : $sformatf("%0d cycles", length));
+
+      clk_slip();
+      pending = 1'b1;
+      pending_write = cut_write;
+      pending_addr = REG_SCRATCH;
+      got_reply = 1'b0;
+      ring_drive(1'b1, 1'b1, request_word(5'd0, cut_write, REG_SCRATCH));
+      ring_drive(1'b1, 1'b0, $urandom);
+      fork
+        ring_idle();
+      join_none
+      @(posedge rr_clk);
+      repeat (delay - 1) @(posedge rr_clk);
+      #(offset);
+      rr_rst_n = 1'b0;
+      if (short_pulse) begin
+        #0.9;
+      end else begin
+        repeat (length) @(posedge rr_clk);
+        #(offset);
+      end
+      rr_rst_n = 1'b1;
+      ring_master_clear();
+      ring_reset_release();
+      first_write_check(what);
+      if (errors != errors_before)
+        wrong++;
+    end
+    $display("ring_reset_cut: %0d of %0d trials wrong at clk %0.3f ns", wrong, cut_trials, period_ns);
+  endtask
+
+  // MEMORY TEST STARTED AT A BATCH BOUNDARY
+  // The start is placed by tck_place, so the test starts on core edge start_edge + 4. The bench
+  // takes that edge from the DUT's own running flag and fails the trial if the placement missed.
+  typedef enum {
+    LAST_BEAT_ON_4,
+    LAST_BEAT_ON_5,
+    LAST_AND_FIRST_ON_4,
+    LAST_BEAT_ON_3,
+    FIRST_BEAT_ON_4,
+    LAST_ON_4_NEXT_IN_FLIGHT
+  } boundary_t;
+
+  localparam int START_EDGE = 4;
+
+  // As mbist_start_placed, but the streams run on until the test has started, so that a model
+  // beat can still move on its start edge.
+  task automatic mbist_start_streaming(input logic [4:0] select, output longint start_edge);
+    logic [63:0] ignored;
+    tap_ir(IR_MBIST_CTRL);
+    tck_place(0, 12, 1, start_edge);
+    placed_start_edge = start_edge;
+    tap_dr(8, {58'h0, 1'b1, select}, ignored);
+    wait (clk_rises >= start_edge + START_EDGE);
+    bist_running = 1'b1;
+    ready_allowed = 1'b0;
+    stall_check_on = 1'b0;
+    ready_guard_until = core_cycle + 40;
+    datapath_cleared = 1'b1;
+    score_disrupted = 1'b1;
+    streams_on = 1'b0;
+  endtask
+
+  task automatic boundary_trial(input boundary_t kind);
+    logic [23:0] done;
+    logic [23:0] failed;
+    logic [31:0] count;
+    logic [31:0] status;
+    longint start_edge;
+    longint limit;
+    int last_edge;
+    bit completes;
+    bit lost;
+    int errors_before;
+    string what;
+    errors_before = errors;
+    what = kind.name();
+    last_edge = kind == LAST_BEAT_ON_5 ? 5 : kind == LAST_BEAT_ON_3 ? 3 : 4;
+    completes = kind != LAST_BEAT_ON_5 && kind != FIRST_BEAT_ON_4;
+    lost = kind != LAST_BEAT_ON_4 && kind != LAST_BEAT_ON_3;
+    reg_read(REG_BATCH, count);
+
+    // the epoch held at its first score beat, or at its first model beat
+    restart_epoch(kind == LAST_AND_FIRST_ON_4 || kind == LAST_ON_4_NEXT_IN_FLIGHT ? 2 : 1);
+    scores_hold_at(0);
+    if (kind == FIRST_BEAT_ON_4)
+      mdl_gap = 100;
+    else if (kind == LAST_AND_FIRST_ON_4)
+      fork
+        model_hold_before(1);
+      join_none
+    set_run(1'b1);
+    start_streams();
+    limit = core_cycle + 20000;
+    if (kind == FIRST_BEAT_ON_4) begin
+      while (mdl_ready !== 1'b1 && core_cycle < limit)
+        @(posedge clk);
+    end else begin
+      while (!(score_valid === 1'b1 && mdl_batches_done >= 1 && (kind != LAST_AND_FIRST_ON_4 || mdl_ready === 1'b1)
+               && (kind != LAST_ON_4_NEXT_IN_FLIGHT || batches_started == 2)) && core_cycle < limit)
+        @(posedge clk);
+    end
+    if (core_cycle >= limit) begin
+      fail($sformatf("%s: the batch was not held at its boundary", what));
+      finish_run();
+    end
+    wait_cycles(20);
+
+    // The model beat is offered in the low phase after edge 3, and score_ready rises in the low
+    // phase before the first of D/2 beats on consecutive edges.
+    stall_check_on = 1'b0;
+    placed_start_edge = 0;
+    fork
+      begin
+        wait (placed_start_edge != 0);
+        if (kind != FIRST_BEAT_ON_4)
+          score_release = placed_start_edge + last_edge - docs / 2;
+        if (kind == FIRST_BEAT_ON_4 || kind == LAST_AND_FIRST_ON_4) begin
+          wait (clk_rises >= placed_start_edge + START_EDGE - 1);
+          if (clk_rises != placed_start_edge + START_EDGE - 1)
+            fail($sformatf("%s: the model beat was released late", what));
+          mdl_gap = 0;
+        end
+      end
+    join_none
+    mbist_start_streaming(5'd8, start_edge);
+    tap_ir(IR_MBIST_STATUS);
+    mbist_wait(24'h1 << 8, 40000, done, failed);
+    score_stop = -1;
+    mdl_gap = 0;
+    if (failed !== 24'h0)
+      fail($sformatf("%s: the memory test failed macros %h", what, failed));
+
+    // The placement, from the bench's own counts of moved beats. The bench reads no net inside the
+    // DUT, so that it runs on the netlist too. A start one edge off fails a control: a start on edge
+    // 3 cuts the batch of LAST_BEAT_ON_4, and one on edge 5 lets LAST_BEAT_ON_5 complete.
+    if (completes && batches_scored != 1)
+      fail($sformatf("%s: %0d batches scored, expected the last score beat on edge %0d", what, batches_scored,
+                     last_edge));
+    else if (completes && batch_end_cycle[0] + 1 != start_edge + last_edge)
+      fail($sformatf("%s: the last score beat moved on edge %0d, not %0d", what, batch_end_cycle[0] + 1 - start_edge,
+                     last_edge));
+    if (kind == LAST_BEAT_ON_5 && (batches_scored != 0 || score_beats != docs / 2 - 1))
+      fail($sformatf("%s: %0d batches scored with %0d score beats, expected %0d beats", what, batches_scored,
+                     score_beats, docs / 2 - 1));
+    if (kind == FIRST_BEAT_ON_4 || kind == LAST_AND_FIRST_ON_4) begin
+      if (batches_started != epoch_batches)
+        fail($sformatf("%s: %0d batches started, expected %0d", what, batches_started, epoch_batches));
+      else if (batch_first_cycle[epoch_batches - 1] + 1 != start_edge + START_EDGE)
+        fail($sformatf("%s: the first model beat moved on edge %0d, not %0d", what,
+                       batch_first_cycle[epoch_batches - 1] + 1 - start_edge, START_EDGE));
+    end
+
+    // the results over the ring
+    reg_read(REG_STATUS, status);
+    if (status !== {30'h0, lost, 1'b0})
+      fail($sformatf("%s: STATUS reads %h after the memory test, expected %h", what, status, {30'h0, lost, 1'b0}));
+    reg_expect(REG_BATCH, count + 32'(completes), $sformatf("%s: BATCH_COUNT", what));
+    latency_check($sformatf("%s: BATCH_CYCLES", what));
+    if (status[1])
+      reg_write(REG_STATUS, 32'h2);
+    $display("%s: memory test on edge %0d, STATUS %h, BATCH_COUNT %0s", what, START_EDGE, status,
+             completes ? "counts the batch" : "unchanged");
+    if (errors != errors_before)
+      $display("%s: wrong", what);
+  endtask
+
+  // +test=lost_start_edge
+  task automatic test_lost_start_edge();
+    int wrong;
+    boundary_t kinds [6] = '{LAST_BEAT_ON_4, LAST_BEAT_ON_5, LAST_AND_FIRST_ON_4, LAST_BEAT_ON_3, FIRST_BEAT_ON_4,
+                             LAST_ON_4_NEXT_IN_FLIGHT};
+    load_case("small");
+    read_docs();
+    if (leaf_blocks != 1) begin
+      fail("the lost_start_edge run needs a case of one block");
+      finish_run();
+    end
+    wrong = 0;
+    foreach (kinds[i]) begin
+      int errors_before;
+      errors_before = errors;
+      boundary_trial(kinds[i]);
+      if (errors != errors_before)
+        wrong++;
+    end
+    $display("lost_start_edge: %0d of %0d placements wrong", wrong, $size(kinds));
+  endtask
+
 endmodule
