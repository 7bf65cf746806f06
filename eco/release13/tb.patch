--- a/tb/octant_concentrator_tb.sv
+++ b/tb/octant_concentrator_tb.sv
@@ -1601,6 +1601,71 @@
   int last_status_low = -1;
   bit final_status = 1'b0;
   int final_from = NEVER;
+  int status_header_g = -1;
+  bit status_history_full = 1'b0;
+  logic [9:0] status_parity;
+
+  // history count: crossings framed since the voter's last start, saturating at 64
+  localparam int HISTORY_CROSSINGS = 64;
+  int core_reset_cycles [$];
+
+  // A framed crossing is counted in its cycle 8, the cycle of its record on the record bus, and shows from
+  // cycle 9. A restart clears the count within about a crossing after the last framed one.
+  function automatic void history_count(int t, output int minimum, output int maximum);
+    int s;
+    int first_p7;
+    int last_p7;
+    int written;
+    bit ended;
+    minimum = 0;
+    maximum = 0;
+    s = -1;
+    for (int j = 0; j < segment_count; j++)
+      if (segment_first_cycle[j] - L1_LATENCY + 9 <= t)
+        s = j;
+    if (s < 0)
+      return;
+    first_p7 = segment_first_cycle[s] - L1_LATENCY + 7;
+    last_p7 = segment_last_cycle[s] - L1_LATENCY + 7;
+    foreach (core_reset_cycles[j])
+      if (core_reset_cycles[j] >= first_p7 && core_reset_cycles[j] + 1 < t)
+        return;
+    ended = s != current_segment || core_cycle > segment_last_cycle[s] + 8;
+    if (ended && t > last_p7 + 2)
+      written = (last_p7 - first_p7) / 8 + 1;
+    else
+      written = (t - 2 - first_p7) / 8 + 1;
+    if (written > HISTORY_CROSSINGS)
+      written = HISTORY_CROSSINGS;
+    minimum = written;
+    maximum = written;
+    if (ended && t > last_p7 + 2)
+      minimum = 0;
+    if (ended && t > last_p7 + 18)
+      maximum = 0;
+  endfunction
+
+  function automatic void check_history_full(bit seen, int low, int high);
+    int minimum;
+    int maximum;
+    int lowest;
+    int highest;
+    lowest = HISTORY_CROSSINGS;
+    highest = 0;
+    for (int t = low; t <= high; t++) begin
+      history_count(t, minimum, maximum);
+      if (minimum < lowest)
+        lowest = minimum;
+      if (maximum > highest)
+        highest = maximum;
+    end
+    status_history_full = seen;
+    if (seen && highest < HISTORY_CROSSINGS)
+      fail($sformatf("status history full is 1, header in cycles %0d to %0d with %0d to %0d crossings written",
+                     low, high, lowest, highest));
+    if (!seen && lowest >= HISTORY_CROSSINGS)
+      fail($sformatf("status history full is 0, header in cycles %0d to %0d with 64 crossings written", low, high));
+  endfunction
 
   function automatic int last_p7_before(int cycle);
     int best;
@@ -1712,10 +1777,14 @@
     int s;
     int number;
     int last_p7;
+    int header_p0;
     logic [31:0] w [5];
     for (int k = 0; k < 5; k++)
       w[k] = entry.words[k];
     status_received++;
+    status_header_g = -1;
+    status_parity = w[1][9:0];
+    header_p0 = -1;
 
     // the oldest request not yet answered
     request = -1;
@@ -1790,6 +1859,8 @@
             int phase0;
             phase0 = crossing_l1_cycle[g] >= 0 ? crossing_l1_cycle[g] - L1_LATENCY
                      : segment_first_cycle[s] - L1_LATENCY + 8 * (g - segment_first_g[s]);
+            status_header_g = g;
+            header_p0 = phase0;
             if (phase0 + 17 < low || phase0 - 9 > high)
               fail($sformatf("status header crossing counter %0d lies outside cycles %0d to %0d of its request",
                              number, low, high));
@@ -1810,8 +1881,15 @@
     check_flag_field("overflow", FL_OVERFLOW, w[2][19:10], low, high);
     check_flag_field("accept", FL_ACCEPT, w[2][29:20], low, high);
     check_flag_field("order", FL_ORDER, w[3][29:20], low, high);
-    if (w[1][31:30] != 0 || w[2][31:30] != 0 || w[3][30] != 0)
-      fail($sformatf("status reserved bits set: %h %h %h", w[1], w[2], w[3]));
+    if (w[1][31:30] != 0 || w[2][31:30] != 0)
+      fail($sformatf("status reserved bits set: %h %h", w[1], w[2]));
+
+    // the counter runs with the crossing's phases 0 to 7, so where it names a crossing of a run the header
+    // was written in one of those cycles
+    if (header_p0 >= 0)
+      check_history_full(w[3][30], header_p0, header_p0 + 7);
+    else
+      check_history_full(w[3][30], low, high);
     if (!register_allowed(R_MASK, w[3][9:0], low, high, last_p7))
       fail($sformatf("status mask %b not a value in effect", w[3][9:0]));
 
@@ -1989,6 +2067,7 @@
 
   // a core reset ends: registers to reset values, flags and counters cleared
   function automatic void core_released();
+    core_reset_cycles.push_back(generation_cycle);
     register_reset(core_cycle);
     clear_cycles.push_back(core_cycle);
     for (int i = 0; i < LINKS; i++)
@@ -3129,6 +3208,222 @@
     final_check();
   endtask
 
+  // history full
+  int status_latency = -1;
+
+  function automatic int crossing_p0(int g);
+    return segment_first_cycle[current_segment] - L1_LATENCY + 8 * (g - segment_first_g[current_segment]);
+  endfunction
+
+  task automatic wait_status(int seen);
+    int start;
+    start = core_cycle;
+    while (status_received == seen && core_cycle - start < 1500)
+      @(negedge core_clk);
+    if (status_received == seen)
+      fail("status record not received");
+  endtask
+
+  task automatic status_at(int cycle);
+    int seen;
+    seen = status_received;
+    queue_byte_at(8'h21, cycle);
+    wait_status(seen);
+  endtask
+
+  function automatic void expect_history(bit full, string what);
+    if (status_history_full != full)
+      fail($sformatf("history full %0d %s, expected %0d", status_history_full, what, full));
+  endfunction
+
+  // Requests a cycle later each time, one per crossing, walk the header across a phase 7 to phase 0 boundary,
+  // which the counter in the header shows. Copies are off, so the write port is idle.
+  task automatic measure_status_latency();
+    int target [8];
+    int seen [8];
+    int g;
+    int found;
+    int request;
+    int seen_records;
+    quiet_period();
+    for (int k = 0; k < 8; k++) begin
+      wait_l1(200, g);
+      target[k] = g + 3;
+      status_at(crossing_p0(target[k]) + k);
+      seen[k] = status_header_g;
+    end
+    found = 0;
+    for (int latency = 1; latency < 64; latency++) begin
+      bit fits;
+      fits = 1'b1;
+      for (int k = 0; k < 8; k++)
+        if (seen[k] - target[k] != (k + latency) / 8)
+          fits = 1'b0;
+      if (fits) begin
+        status_latency = latency;
+        found++;
+      end
+    end
+    if (found != 1) begin
+      status_latency = -1;
+      fail($sformatf("status headers in crossings %p for requests 0 to 7 cycles after phase 0 of crossings %p",
+                     seen, target));
+      return;
+    end
+    $display("status header written %0d cycles after its STATUS_REQUEST", status_latency);
+
+    // the same cycle from the CLEAR_ERRORS rule: taken two cycles before the header it is in the record,
+    // one cycle before it is not
+    for (int gap = 2; gap > 0; gap--) begin
+      if (status_latency - gap < 1)
+        continue;
+      g = inject(2, X_PARITY1);
+      wait_for_crossing(g + 2, 400);
+      wait_commands();
+      request = core_cycle + 4;
+      seen_records = status_received;
+      queue_byte_at(8'h21, request);
+      queue_byte_at(8'h20, request + status_latency - gap);
+      wait_status(seen_records);
+      if (status_parity[2] != (gap == 1))
+        fail($sformatf("parity flag %0d with a CLEAR_ERRORS %0d cycles before the header that the counter places",
+                       status_parity[2], gap));
+      command_clear();
+      wait_crossings(3);
+    end
+  endtask
+
+  // parity errors on six links leave a crossing unframed
+  function automatic int unframe_crossing();
+    int g;
+    restart_allowed = 1'b1;
+    framing_expected = 1'b0;
+    g = newest_generated() + 2;
+    for (int i = 0; i < 6; i++) begin
+      fault_at[g][i] |= X_PARITY0;
+      add_event(FL_PARITY, i, core_cycle, core_cycle + 120, 1'b1);
+    end
+    return g;
+  endfunction
+
+  task automatic wait_restart(int runs);
+    int start;
+    start = core_cycle;
+    while (segment_count == runs && core_cycle - start < 600)
+      @(negedge core_clk);
+    if (segment_count == runs)
+      fail("framing did not start again after an unframed crossing");
+    framing_expected = 1'b1;
+    restart_allowed = 1'b0;
+  endtask
+
+  task automatic run_history();
+    int g;
+    int first;
+    int runs;
+    int start;
+    int release_cycle;
+    setup_links(1, 0.05, 0.5);
+    ro_mode = RO_ALWAYS;
+    #200;
+    bring_up();
+
+    step("history full below 64 crossings");
+    request_status_and_wait();
+    expect_history(1'b0, "a few crossings after the start");
+    probe_phase();
+    measure_status_latency();
+
+    step("a voter restart clears history full, seen during the start and after it");
+    wait_commands();
+    runs = segment_count;
+    g = unframe_crossing();
+    wait_for_crossing(g - 1, 400);
+    wait_cycles(10);
+    request_status_and_wait();
+    expect_history(1'b0, "during the start after a restart");
+    wait_restart(runs);
+    request_status_and_wait();
+    expect_history(1'b0, "after a restart");
+
+    // the 64th crossing is counted in its cycle 8, phase 0 of the 65th, and each aim needs a run of its own
+    step("headers in the cycle that counts the 64th crossing and in the cycle after it");
+    if (status_latency < 0)
+      fail("no header aimed at the 64th crossing, since the status latency is not known");
+    for (int j = 0; j < 2 && status_latency >= 0; j++) begin
+      if (j > 0) begin
+        runs = segment_count;
+        void'(unframe_crossing());
+        wait_restart(runs);
+      end
+      first = segment_first_g[current_segment];
+      status_at(crossing_p0(first + 64) + j - status_latency);
+      if (status_header_g != first + 64)
+        fail($sformatf("status header in crossing %0d of the run, aimed at crossing 65", status_header_g - first + 1));
+      else
+        expect_history(j[0], $sformatf("with the header %0d cycles after the cycle that counts the 64th crossing", j));
+    end
+
+    step("CLEAR_ERRORS leaves history full");
+    command_clear();
+    request_status_and_wait();
+    expect_history(1'b1, "after CLEAR_ERRORS");
+
+    step("link 5 reset alone in mid-traffic, a crossing and a STATUS_REQUEST in the first cycle after it");
+    accept_percent = 10;
+    wait_crossings(6);
+    link_reset(5, 5);
+    status_at(core_cycle + 1);
+    expect_history(1'b1, "after a link reset");
+    wait_crossings(8);
+    request_status_and_wait();
+    expect_history(1'b1, "after a link reset and 8 crossings");
+
+    step("readout reset alone in mid-traffic, a STATUS_REQUEST in the first cycle after it");
+    accept_percent = 25;
+    ro_mode = RO_RANDOM;
+    ro_ready_percent = 60;
+    start = core_cycle;
+    while ((record_buffer.size() < 3 || record_need != 41) && core_cycle - start < 3000)
+      @(negedge ro_clk);
+    if (record_buffer.size() < 3)
+      fail("no copy record in flight for the readout reset");
+    ro_mode = RO_ALWAYS;
+    readout_reset(3);
+    repeat (2)
+      @(posedge ro_clk);
+    accept_percent = 10;
+    status_at(core_cycle + 1);
+    expect_history(1'b1, "after a readout reset");
+    wait_crossings(8);
+    request_status_and_wait();
+    expect_history(1'b1, "after a readout reset and 8 crossings");
+
+    step("core reset alone in mid-traffic, a STATUS_REQUEST in the first cycle after it");
+    wait_commands();
+    @(negedge core_clk);
+    #(core_period / 4.0);
+    core_rst_n = 1'b0;
+    reset_generation++;
+    generation_cycle = core_cycle;
+    mark_unresolved(2);
+    mark_requests_lost();
+    wait_cycles(6);
+    core_released();
+    core_rst_n = 1'b1;
+    release_cycle = core_cycle;
+    framing_expected = 1'b0;
+    status_at(release_cycle + 2);
+    expect_history(1'b0, "after a core reset");
+    wait_l1(500, g);
+    framing_expected = 1'b1;
+    probe_phase();
+    wait_for_crossing(segment_first_g[current_segment] + 64, 1200);
+    request_status_and_wait();
+    expect_history(1'b1, "64 crossings after a core reset");
+    final_check();
+  endtask
+
   initial begin
     wait (config_ready);
     case (test_name)
@@ -3141,6 +3436,7 @@
       "link_errors": run_link_errors();
       "accepts": run_accepts();
       "commands": run_commands();
+      "history": run_history();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
--- a/design.json
+++ b/design.json
@@ -180,7 +180,8 @@
       "+test=align",
       "+test=link_errors",
       "+test=accepts",
-      "+test=commands"
+      "+test=commands",
+      "+test=history"
     ]
   },
   "spec": "doc/interface.rst",
