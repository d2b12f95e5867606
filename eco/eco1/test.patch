diff --git a/tb/README.rst b/tb/README.rst
index c044ad3..ce902f6 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -143,6 +143,21 @@ word of every frame that ``frames.hex`` lists is compared with ``expect.hex``.
 The broadcast schedule of ``frames.hex`` must match the boundaries at which the
 testbench saw its blocks taken.
 
+2.1 Switch-Over Completion
+--------------------------
+
+PENDING clears, and FLAGS.SWITCHED sets, at the edge before the PHY takes the
+first word of the switch-over frame, ``BOUNDARY_TO_PHY_CYCLES - 1`` edges after
+the boundary that takes its block. A ``clk`` domain transfer taken at ``hclk``
+edge ``A`` flips the request toggle of the crossing at edge ``A+2``. Counted
+from the first ``clk`` edge after that flip, a STATUS read samples PENDING at
+the third edge and a FLAGS write clears its flags at the fourth. The offset of
+a probe is its clear edge less the set edge, so a FLAGS write at offset 0
+clears in the cycle of the set. A STATUS read at offset 1 still sees PENDING,
+and one at offset 2 does not, which ties this count to the ports. The bench
+works the offset out from the time at which the master's transfer was taken,
+and leaves out every ``hclk`` edge that falls within 10 ps of a ``clk`` edge.
+
 3 Runs
 ======
 
@@ -151,7 +166,10 @@ sends one resync beat, writes ``cfg.hex``, requests a switch-over and feeds
 its blocks. Every run also checks the register defaults after reset,
 ``cin_ready`` low during reset, the count of accepted beats, FLAGS, COUNTS and
 STATUS half a block after the last block is taken, and the underflow count of
-the boundaries after the last block. A ``clk`` domain access must end within
+the boundaries after the last block. ID must read 0xDBF00203, revision 2 at
+``TAPS`` 3, a value that the bench holds itself instead of taking it from the
+package. FLAGS shows SWITCHED from each completed switch-over until the bench
+clears it. A ``clk`` domain access must end within
 16 wait states (17 with an ERROR response) unless ``rst_n`` fell during it.
 After every ``clk`` reset the first access is a COEF read of slice 0, repeated
 until it answers OKAY, so it reaches the slice before the first transform
@@ -165,19 +183,28 @@ Run              Procedure and checks
                  the compared frames (125 at 1.0 ns).
 ``switch``       B0 to B5 in slots 0 to 5. ``cfg1.hex`` is written as soon as PENDING clears,
                  the second switch-over is requested before slot 4, and ``garbage.hex`` is
-                 written into the new shadow set as soon as PENDING clears again.
+                 written into the new shadow set as soon as PENDING clears again. SWITCHED
+                 sets at each switch-over, holds through ``cfg1.hex`` and through writes of 0
+                 and of the other flags' bits, and clears only with its own bit. Then each
+                 attempt requests a switch-over, feeds B0's last beat as a block of its own
+                 and aims one probe at the completion (section 2.1): FLAGS writes at offsets
+                 -1, 0 and 1 leave SWITCHED set, set and clear, and STATUS reads at offsets 1
+                 and 2 see PENDING set and clear. The attempts stop once every offset is hit,
+                 and the run fails if 12 attempts leave one out.
 ``double``       A second switch request and writes to the slot map, a weight, a coefficient and
                  ``COEF_ALL`` while pending answer ERROR. CTRL = 0, SCRATCH and window reads
-                 answer OKAY. STATUS shows PENDING, then SET once B0 starts.
+                 answer OKAY. STATUS shows PENDING, then SET once B0 starts. FLAGS reads 0
+                 after the refused switch request and SWITCHED once PENDING clears.
 ``rst_clk``      ``rst_n`` low for 20 cycles in frame 8 of B1's output, with B2 half sent and
                  a COEF read in flight. The output of B0 and B1 is compared up to the reset.
                  The STATUS read presented in the first ``hclk`` cycle after ``rst_n`` rises must
-                 answer ERROR if taken at the first edge and OKAY from the sixth. STATUS, FLAGS
-                 and COUNTS return to reset values, then the set is reloaded and B3, B4 follow.
+                 answer ERROR if taken at the first edge and OKAY from the sixth. SWITCHED is
+                 read once the output is live, before the reset. STATUS, FLAGS and COUNTS
+                 return to reset values, then the set is reloaded and B3, B4 follow.
 ``rst_hclk``     ``hresetn`` low for 10 ``hclk`` cycles during a COEF read in B1's output. The ID
                  read of the first cycle after it must be taken at ``H0+2`` without wait states,
-                 then SCRATCH reads 0 and two COEF entries read back their own values. The output
-                 is compared without a break.
+                 then SCRATCH reads 0, two COEF entries read back their own values and FLAGS
+                 keeps SWITCHED. The output is compared without a break.
 ``underflow``    B0 in slot 0 and B1 in slot 2. UNDERFLOW and a count of 1, then a FLAGS clear.
 ``malformed``    B0 to B2 with beats of an invalid carrier, a subchannel beyond the width and a
                  slot beyond 63, B1 ending on a malformed beat. DROPPED and the dropped count.
@@ -219,7 +246,9 @@ Run              Procedure and checks
 
 Each run is one ``+test=NAME`` from the project root, and it passes when its
 last line is ``BENCH PASS``. A run reads ``tests/cases/NAME/`` unless
-``+case=CASE`` names another case. A watchdog ends a run after 1,500,000 ``clk``
+``+case=CASE`` names another case, and ``+cases_root=DIR/`` puts ``DIR/`` in
+place of ``tests/cases/``, so that a patched copy of the project can run its
+own cases from the project root. A watchdog ends a run after 1,500,000 ``clk``
 cycles. In a four-state simulator, ``+fill_weights`` must be added. It writes
 zero to every weight that a configuration file leaves unwritten before the
 file, because such a weight meets zero data and X times zero is X. The
diff --git a/tb/tb_aurochs_dbf.sv b/tb/tb_aurochs_dbf.sv
index 94adfc0..2ae324a 100644
--- a/tb/tb_aurochs_dbf.sv
+++ b/tb/tb_aurochs_dbf.sv
@@ -32,6 +32,10 @@ module tb_aurochs_dbf;
   localparam logic [31:0] FLAG_UNDERFLOW = 32'h1;
   localparam logic [31:0] FLAG_DROPPED   = 32'h2;
   localparam logic [31:0] FLAG_LOCK_LOST = 32'h4;
+  localparam logic [31:0] FLAG_SWITCHED  = 32'h8;
+
+  // ID of release 1.4, revision 2
+  localparam logic [31:0] ID_EXPECTED = {16'hDBF0, 8'h02, 8'(TAPS)};
 
   localparam logic [2:0] SIZE_BYTE = 3'b000;
   localparam logic [2:0] SIZE_HALF = 3'b001;
@@ -201,6 +205,7 @@ module tb_aurochs_dbf;
   longint unsigned switch_edge      = 0;
   longint unsigned slot0_edge       = 0;
   int              switches         = 0;
+  int              switches_cleared = 0;
 
   // Blocks the input has completed, with the boundary that takes them
   bit              resync_open      = 1'b1;
@@ -262,6 +267,7 @@ module tb_aurochs_dbf;
   int unsigned bench_errors = 0;
   string       test_name    = "workload";
   string       case_name    = "";
+  string       cases_root   = "tests/cases/";
 
   function automatic void fail(input string text);
     bench_errors++;
@@ -358,7 +364,7 @@ module tb_aurochs_dbf;
     string path;
     int    first;
 
-    case_dir = {"tests/cases/", case_name};
+    case_dir = {cases_root, case_name};
     load_manifest();
 
     // Blocks and beats
@@ -724,9 +730,10 @@ module tb_aurochs_dbf;
     rst_n <= 1'b1;
     segment_e0[segment]       = cycle;
     segment_boundary[segment] = cycle + dbf_pkg::RESET_RELEASE_CYCLES;
-    resync_open = 1'b1;
-    last_take   = 0;
-    switches    = 0;
+    resync_open      = 1'b1;
+    last_take        = 0;
+    switches         = 0;
+    switches_cleared = 0;
   endtask
 
   // ==========================================================================
@@ -911,6 +918,25 @@ module tb_aurochs_dbf;
     $display("SWITCH requested at edge %0d, slot 0 boundary at edge %0d", switch_edge, slot0_edge);
   endtask
 
+  // SWITCHED stays set from a completed switch-over until the bench clears it
+  function automatic logic [31:0] switched_flag();
+    return switches > switches_cleared ? FLAG_SWITCHED : 32'h0;
+  endfunction
+
+  task automatic clear_switched();
+    write_ok(ADDR_FLAGS, FLAG_SWITCHED);
+    switches_cleared = switches;
+  endtask
+
+  // SWITCHED alone, where other flags depend on the set that went live
+  task automatic check_switched(input bit expected, input string when);
+    logic [31:0] flags;
+    read_ok(ADDR_FLAGS, flags);
+    if (flags[31:4] !== '0 || flags[3] !== expected) begin
+      fail($sformatf("FLAGS %h %s, expected SWITCHED %b", flags, when, expected));
+    end
+  endtask
+
   task automatic wait_pending_clear(input string when);
     logic [31:0] status;
     longint unsigned deadline;
@@ -960,7 +986,7 @@ module tb_aurochs_dbf;
 
     if (early) begin
       first_traffic(coef_addr(0, 3, 1), 32'h5A3);
-      read_fast(ADDR_ID, dbf_pkg::ID_VALUE, "ID");
+      read_fast(ADDR_ID, ID_EXPECTED, "ID");
       read_fast(ADDR_SCRATCH, 32'h0, "SCRATCH");
       read_expect(ADDR_CTRL, 32'h0, "CTRL");
       read_expect(ADDR_FLAGS, 32'h0, "FLAGS");
@@ -975,7 +1001,7 @@ module tb_aurochs_dbf;
     // filter's first transform and must still be answered in time.
     wait_clk_domain_ready(coef_addr(0, 3, 1));
     expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, "after reset");
-    read_fast(ADDR_ID, dbf_pkg::ID_VALUE, "ID");
+    read_fast(ADDR_ID, ID_EXPECTED, "ID");
     read_fast(ADDR_SCRATCH, 32'h0, "SCRATCH");
     read_expect(ADDR_CTRL, 32'h0, "CTRL");
     read_expect(ADDR_FLAGS, 32'h0, "FLAGS");
@@ -1002,7 +1028,7 @@ module tb_aurochs_dbf;
 
   task automatic expected_counters();
     logic [31:0] flags;
-    flags = '0;
+    flags = switched_flag();
     if (manifest_value("flag_underflow", 0) != 0) begin
       flags |= FLAG_UNDERFLOW;
     end
@@ -1095,17 +1121,192 @@ module tb_aurochs_dbf;
       run_slots(0, 6, 0);
       begin
         wait_pending_clear("after the first switch");
+        read_expect(ADDR_FLAGS, FLAG_SWITCHED, "FLAGS after the first switch-over");
         write_config("cfg1.hex");
         if (cycle >= slot_edge(4)) begin
           fail("cfg1.hex not written before slot 4");
         end
+
+        // SWITCHED holds until a 1 is written to its own bit
+        read_expect(ADDR_FLAGS, FLAG_SWITCHED, "FLAGS after cfg1.hex");
+        write_ok(ADDR_FLAGS, 32'h0);
+        read_expect(ADDR_FLAGS, FLAG_SWITCHED, "FLAGS after writing 0");
+        write_ok(ADDR_FLAGS, FLAG_UNDERFLOW | FLAG_DROPPED | FLAG_LOCK_LOST);
+        read_expect(ADDR_FLAGS, FLAG_SWITCHED, "FLAGS after clearing the other flags");
+        clear_switched();
+        read_expect(ADDR_FLAGS, 32'h0, "FLAGS after clearing SWITCHED");
+
         request_switch_again();
+        read_expect(ADDR_FLAGS, 32'h0, "FLAGS while the second switch-over is pending");
         wait_pending_clear("after the second switch");
+        read_expect(ADDR_FLAGS, FLAG_SWITCHED, "FLAGS after the second switch-over");
         write_config("garbage.hex");
       end
     join
     expected_counters();
     finish_case();
+    switched_sweep();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // SWITCHED against a clear that meets its set
+  // --------------------------------------------------------------------------
+  // A clk domain transfer taken at hclk edge A flips the request toggle at
+  // edge A+2. From the first clk edge after the flip, a STATUS read samples
+  // PENDING at the third clk edge and a FLAGS write clears at the fourth.
+  // PENDING clears and SWITCHED sets at the edge before the PHY takes the
+  // first word of the switch-over frame. Each attempt below makes one
+  // switch-over and aims one probe at an offset from that edge.
+  localparam real HCLK_PERIOD_NS = 2.0 * HCLK_HALF_NS;
+  localparam int  CLEAR_EDGES    = 4;
+  localparam int  SWEEP_ATTEMPTS = 12;
+  localparam int  SWEEP_TARGETS  = 5;
+
+  // Offset of the clear edge from the set edge, by probe, in order of need
+  bit sweep_writes  [SWEEP_TARGETS] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
+  int sweep_offsets [SWEEP_TARGETS] = '{0, 1, -1, 1, 2};
+  int sweep_hits    [SWEEP_TARGETS];
+
+  // Index of the first clk edge after time t. An edge within 10 ps of t
+  // gives -1, because the order of the two is not defined there.
+  function automatic longint clk_edge_after(input realtime t);
+    real position;
+    position = t / period_ns - 0.5;
+    if (position - $floor(position) < 0.01 || $ceil(position) - position < 0.01) begin
+      return -1;
+    end
+    return longint'($floor(position)) + 1;
+  endfunction
+
+  // Choose the hclk edge after which to queue the probe. A request queued
+  // after edge j is taken at edge j+2 and flips the toggle at edge j+4.
+  task automatic aim_probe(input longint unsigned set_edge, output int target, output int delay,
+                           output bit write, output int offset);
+    realtime now;
+    int      best_distance;
+    @(posedge hclk);
+    now           = $realtime;
+    target        = -1;
+    delay         = -1;
+    best_distance = 1000;
+    for (int edges = 0; edges < 48; edges++) begin
+      longint flip_edge;
+      int     reach;
+      flip_edge = clk_edge_after(now + (edges + 4) * HCLK_PERIOD_NS);
+      if (flip_edge < 0) begin
+        continue;
+      end
+      reach = int'(flip_edge + CLEAR_EDGES - longint'(set_edge));
+      for (int index = 0; index < SWEEP_TARGETS; index++) begin
+        if (sweep_hits[index] == 0 && sweep_offsets[index] == reach && (target < 0 || index < target)) begin
+          target = index;
+          delay  = edges;
+          write  = sweep_writes[index];
+          offset = reach;
+        end
+      end
+      if (target < 0 && (reach < 0 ? -reach : reach) < best_distance) begin
+        best_distance = reach < 0 ? -reach : reach;
+        delay         = edges;
+        write         = 1'b1;
+        offset        = reach;
+      end
+    end
+  endtask
+
+  task automatic switched_sweep();
+    logic [63:0]     beat;
+    longint unsigned accept_edge;
+    longint unsigned set_edge;
+    bit              covered;
+    int              attempts;
+
+    beat = beat_words[block_first[0] + int'(block_sizes[0]) - 1];
+    clear_switched();
+    foreach (sweep_hits[index]) begin
+      sweep_hits[index] = 0;
+    end
+    covered  = 1'b0;
+    attempts = 0;
+    while (!covered && attempts < SWEEP_ATTEMPTS) begin
+      ahb_master_pkg::ahb_request request;
+      int                         target;
+      int                         delay;
+      bit                         write;
+      int                         offset;
+      longint                     flip_edge;
+      logic [31:0]                flags;
+      bit                         expected;
+
+      // One-beat block, B0's cin_last beat
+      attempts++;
+      request_switch();
+      send_beat(beat, accept_edge);
+      feeder.pause();
+      block_completed(0, accept_edge);
+      set_edge = last_take + dbf_pkg::BOUNDARY_TO_PHY_CYCLES - 1;
+      check_switched(1'b0, "while the switch-over is pending");
+
+      // Probe
+      wait_edge(set_edge - 100);
+      aim_probe(set_edge, target, delay, write, offset);
+      repeat (delay) @(posedge hclk);
+      #(1.0);
+      request         = new();
+      request.address = write ? ADDR_FLAGS : ADDR_STATUS;
+      request.write   = write;
+      request.wdata   = FLAG_SWITCHED;
+      request.size    = SIZE_WORD;
+      request.trans   = TRANS_NONSEQ;
+      access_start    = cycle;
+      master.run(request);
+      access_end      = cycle;
+      if (request.aborted || request.error || request.waits > CROSSING_WAITS) begin
+        fail($sformatf("sweep %s answered %s after %0d wait states", write ? "FLAGS write" : "STATUS read",
+                       request.aborted ? "nothing" : request.error ? "ERROR" : "OKAY", request.waits));
+      end
+      flip_edge = clk_edge_after(request.accepted + 2 * HCLK_PERIOD_NS);
+      if (flip_edge < 0 || int'(flip_edge + CLEAR_EDGES - longint'(set_edge)) != offset) begin
+        fail($sformatf("sweep %s taken at %t, not at the planned offset %0d", write ? "FLAGS write" : "STATUS read",
+                       request.accepted, offset));
+        target = -1;
+      end
+      if (!write && request.rdata[STATUS_PENDING] !== (offset <= 1)) begin
+        fail($sformatf("STATUS %h read at offset %0d from the set edge %0d, expected PENDING %b",
+                       request.rdata, offset, set_edge, offset <= 1));
+      end
+
+      // Outcome, set wins at offset 0
+      wait_edge(set_edge + 16);
+      expected = !write || offset <= 0;
+      read_ok(ADDR_FLAGS, flags);
+      if (flags[31:4] !== '0 || flags[3] !== expected) begin
+        fail($sformatf("FLAGS %h after a clear at offset %0d from the set edge %0d, expected SWITCHED %b",
+                       flags, offset, set_edge, expected));
+      end
+      expect_status(1'b0, 1'(switches % 2), 1'b1, 1'b1, 1'b0, "after a sweep switch-over");
+      $display("NOTE sweep attempt %0d: %s at offset %0d, SWITCHED %b", attempts,
+               write ? "FLAGS clear" : "STATUS read", offset, flags[3]);
+      if (target >= 0) begin
+        sweep_hits[target]++;
+      end
+      if (flags[3] === 1'b1) begin
+        clear_switched();
+      end
+
+      covered = 1'b1;
+      foreach (sweep_hits[index]) begin
+        if (sweep_hits[index] == 0) begin
+          covered = 1'b0;
+        end
+      end
+    end
+
+    $display("NOTE sweep: %0d attempts, FLAGS clears at offsets 0 +1 -1: %0d %0d %0d, STATUS reads at +1 +2: %0d %0d",
+             attempts, sweep_hits[0], sweep_hits[1], sweep_hits[2], sweep_hits[3], sweep_hits[4]);
+    if (!covered) begin
+      fail($sformatf("sweep left an offset unprobed after %0d attempts", attempts));
+    end
   endtask
 
   // The second request keeps the slot numbering of the first
@@ -1123,6 +1324,7 @@ module tb_aurochs_dbf;
       run_slots(0, 2, 0);
       begin
         write_error(ADDR_CTRL, 32'h1, "second switch while pending");
+        read_expect(ADDR_FLAGS, 32'h0, "FLAGS after a refused switch request");
         write_error(ADDR_SLOTMAP + 4 * 7, 32'h0, "slot map while pending");
         write_error(weight_addr(2, 3, 17, 1), 32'h0, "weight while pending");
         write_error(coef_addr(1, 5, 2), 32'h0, "coefficient while pending");
@@ -1142,6 +1344,7 @@ module tb_aurochs_dbf;
         wait_edge(slot_edge(0) + 64);
         expect_status(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, "while pending, after B0 starts");
         wait_pending_clear("after the switch");
+        read_expect(ADDR_FLAGS, FLAG_SWITCHED, "FLAGS after the switch-over");
         write_ok(ADDR_SLOTMAP + 4 * 127, 32'h0);
         read_expect(ADDR_SLOTMAP + 4 * 127, 32'h0, "SLOTMAP[127]");
         read_fast(ADDR_SCRATCH, 32'h600D_CAFE, "SCRATCH");
@@ -1170,6 +1373,7 @@ module tb_aurochs_dbf;
     while (out_state != OUT_LIVE) begin
       @(posedge clk);
     end
+    read_expect(ADDR_FLAGS, FLAG_SWITCHED, "FLAGS before the clk reset");
     reset_edge = live_edge + longint'(kept) * FRAME_CYCLES + FRAME_CYCLES / 2;
     fork
       begin
@@ -1254,7 +1458,7 @@ module tb_aurochs_dbf;
       expect_status(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, "after the clk reset");
       read_expect(ADDR_FLAGS, 32'h0, "FLAGS after the clk reset");
       read_expect(ADDR_COUNTS, 32'h0, "COUNTS after the clk reset");
-      read_fast(ADDR_ID, dbf_pkg::ID_VALUE, "ID");
+      read_fast(ADDR_ID, ID_EXPECTED, "ID");
       read_fast(ADDR_SCRATCH, 32'h2468_ACE0, "SCRATCH after the clk reset");
       read_back_slot_map();
       configure_and_switch();
@@ -1384,6 +1588,7 @@ module tb_aurochs_dbf;
         read_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after hresetn");
         read_expect(coef_addr(1, 5, 1), 32'h123, "COEF after hresetn");
         read_expect(coef_addr(2, 9, 2), 32'hABC, "second COEF after hresetn");
+        read_expect(ADDR_FLAGS, FLAG_SWITCHED, "FLAGS after hresetn");
         expect_status(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, "after hresetn");
       end
     join
@@ -1405,7 +1610,7 @@ module tb_aurochs_dbf;
         edge_time[n] = $realtime;
       end
     join
-    if (request.aborted || request.error || request.rdata !== dbf_pkg::ID_VALUE || request.waits != 0) begin
+    if (request.aborted || request.error || request.rdata !== ID_EXPECTED || request.waits != 0) begin
       fail($sformatf("ID read in the first cycle after hresetn: %s, data %h, %0d wait states",
                      request.aborted ? "cut short" : request.error ? "ERROR" : "OKAY", request.rdata, request.waits));
     end
@@ -1420,7 +1625,7 @@ module tb_aurochs_dbf;
     feed_in_slot(1, 2);
     expected_counters();
     write_ok(ADDR_FLAGS, FLAG_UNDERFLOW);
-    read_expect(ADDR_FLAGS, 32'h0, "FLAGS after clearing UNDERFLOW");
+    read_expect(ADDR_FLAGS, FLAG_SWITCHED, "FLAGS after clearing UNDERFLOW");
     finish_case();
   endtask
 
@@ -1431,7 +1636,7 @@ module tb_aurochs_dbf;
     dropped = manifest_value("dropped_count", -1);
     expected_counters();
     write_ok(ADDR_FLAGS, FLAG_DROPPED | FLAG_LOCK_LOST);
-    read_expect(ADDR_FLAGS, 32'h0, "FLAGS after clearing DROPPED");
+    read_expect(ADDR_FLAGS, FLAG_SWITCHED, "FLAGS after clearing DROPPED");
     read_expect(ADDR_COUNTS, {16'(manifest_value("underflow_count", 0)), 16'(dropped)}, "COUNTS after clearing DROPPED");
     finish_case();
   endtask
@@ -1451,7 +1656,7 @@ module tb_aurochs_dbf;
     int unsigned waits;
 
     // Defaults and SCRATCH
-    read_fast(ADDR_ID, dbf_pkg::ID_VALUE, "ID");
+    read_fast(ADDR_ID, ID_EXPECTED, "ID");
     read_fast(ADDR_SCRATCH, 32'h0, "SCRATCH");
     foreach (scratch_patterns[i]) begin
       write_ok(ADDR_SCRATCH, scratch_patterns[i]);
@@ -1575,6 +1780,7 @@ module tb_aurochs_dbf;
     void'($value$plusargs("test=%s", test_name));
     case_name = test_name;
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("cases_root=%s", cases_root));
     void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
     fill_weights = $test$plusargs("fill_weights");
     $display("TEST %s, clk period %0.3f ns", test_name, period_ns);
