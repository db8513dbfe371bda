diff -ruN a/tb/bench_harness.sv b/tb/bench_harness.sv
--- a/tb/bench_harness.sv
+++ b/tb/bench_harness.sv
@@ -150,6 +150,17 @@
   int          junk_cycles;
   int          finish_only;
 
+  // Finish reports placed by a test, each in a given cycle or in the cycle its tag is on the rename port
+  typedef struct {
+    longint     cycle;
+    bit         at_rename;
+    logic [6:0] tag;
+    int         slot;
+  } placed_report_t;
+
+  placed_report_t placed_reports [$];
+  longint         placed_cycle;
+
   localparam int FLUSH_TAG         = 0;
   localparam int FLUSH_NEXT        = 1;
   localparam int FLUSH_PORT        = 2;
@@ -255,6 +266,7 @@
     reported_at_rename = 0;
     junk_cycles = 0;
     finish_only = -1;
+    placed_cycle = -1;
     flush_armed = 0;
     flush_mode = FLUSH_TAG;
     flush_explicit = '0;
@@ -520,9 +532,32 @@
   endfunction
 
   // Back end: finish reports
+  function automatic int drive_placed_reports();
+    int lane = 0;
+    for (int i = 0; i < placed_reports.size(); ) begin
+      placed_report_t report = placed_reports[i];
+      bit due = report.at_rename ? now.rename_valid && now.rename_tag == report.tag : report.cycle == model.cycle + 1;
+      if (!report.at_rename && report.cycle < model.cycle + 1) begin
+        bench_fail($sformatf("finish report for tag %0d placed in cycle %0d was not driven", report.tag, report.cycle));
+        placed_reports.delete(i);
+      end else if (due && lane < 8) begin
+        finish_valid[lane] = 1'b1;
+        finish_tag[6 * lane +: 6] = report.tag[5:0];
+        finish_slot[3 * lane +: 3] = 3'(report.slot);
+        lane++;
+        placed_cycle = model.cycle + 1;
+        placed_reports.delete(i);
+      end else begin
+        i++;
+      end
+    end
+    return lane;
+  endfunction
+
   function automatic void drive_finish();
     finish_item ready [$];
     int lanes [$];
+    int placed;
     finish_valid = '0;
     finish_tag = {$urandom, $urandom};
     finish_slot = 24'($urandom);
@@ -536,9 +571,10 @@
       finish_valid = 8'hFF;
       return;
     end
+    placed = drive_placed_reports();
     if (finish_hold && finish_only < 0) return;
 
-    for (int i = 0; i < 8; i++) lanes.push_back(i);
+    for (int i = placed; i < 8; i++) lanes.push_back(i);
     lanes.shuffle();
 
     if (report_at_rename && now.rename_valid) begin
@@ -3555,6 +3591,213 @@
     expect_idle_status();
   endtask
 
+  // Finish reports next to the rename port cycle P
+  function automatic fetch_group lone_addi(logic [63:0] address);
+    fetch_group fg = new_group(address);
+    fg.valid = 8'h01;
+    fg.instr[0] = with_po(6'd14);
+    fg.pd[0] = 8'h00;
+    fg.number = fetch_number++;
+    return fg;
+  endfunction
+
+  function automatic void place_report(logic [6:0] tag, longint cycle, bit at_rename = 0);
+    placed_report_t report;
+    report.cycle = cycle;
+    report.at_rename = at_rename;
+    report.tag = tag;
+    report.slot = 0;
+    placed_reports.push_back(report);
+  endfunction
+
+  // Called in the cycle the entry commits
+  function automatic void check_lone_commit(flight_entry entry, logic [63:0] address, longint report, string what);
+    record_t rec = record_t'(now.commit_record);
+    $display("early_finish: %s: tag %0d reported in %0d, commits in %0d", what, entry.tag, report, model.cycle);
+    if (now.commit_tag !== entry.tag) bench_fail($sformatf("%s: commit of tag %0d, expected %0d", what, now.commit_tag, entry.tag));
+    if (model.cycle < report + 3)
+      bench_fail($sformatf("%s: tag %0d commits in cycle %0d, its report was in %0d", what, entry.tag, model.cycle, report));
+    if (entry.done_cycle[0] != report)
+      bench_fail($sformatf("%s: the model took the report of cycle %0d for tag %0d, expected %0d", what, entry.done_cycle[0],
+                           entry.tag, report));
+    if ((rec.slots[0].row ? rec.address1 : rec.address0) !== address || (!rec.slots[0].row && rec.address1 !== 64'd0)
+        || rec.count !== 3'd1 || rec.slots[0].valid !== 1'b1 || rec.slots[0].op_class !== 3'd0 || rec.slots[0].slot !== 3'd0
+        || rec.slots[4:1] !== '0)
+      bench_fail($sformatf("%s: tag %0d commits with %s, not its own record of one addi fetched at %016h", what,
+                           entry.tag, record_text(rec), address));
+    if (rec !== entry.rec) bench_fail($sformatf("%s: record of tag %0d differs from the model's", what, entry.tag));
+  endfunction
+
+  task automatic wait_commit(flight_entry entry, int limit, output longint at);
+    at = -1;
+    for (int i = 0; i < limit && !entry.committed; i++) begin
+      tick();
+      if (model.committed_this_cycle == entry) at = model.cycle;
+    end
+  endtask
+
+  task automatic hold_in_flight(flight_entry entry, int cycles, string what);
+    for (int i = 0; i < cycles && !entry.committed; i++) begin
+      tick();
+      if (model.committed_this_cycle == entry)
+        bench_fail($sformatf("%s: tag %0d commits in cycle %0d with no report taken", what, entry.tag, model.cycle));
+    end
+  endtask
+
+  function automatic void drop_placed_reports();
+    if (placed_reports.size() > 0) bench_fail($sformatf("%0d placed finish reports not driven", placed_reports.size()));
+    placed_reports.delete();
+  endfunction
+
+  task automatic restart_tags();
+    drop_placed_reports();
+    drain();
+    core_reset(6);
+    wait_active(10);
+    if (model.next_tag != 7'd0) bench_fail($sformatf("next tag %0d after a core reset", model.next_tag));
+  endtask
+
+  // One addi from an empty block, reported in P, or in P - 1 and again 16 cycles after P. The
+  // bench cannot see P coming, so the early report is placed from the latency that the report in
+  // P measured, and the port cycle is then checked against it.
+  task automatic early_single(bit early, logic [63:0] address, inout int latency);
+    string what = early ? "first report in P - 1" : "first report in P";
+    logic [6:0] tag = model.next_tag;
+    longint sent = model.groups_sent;
+    longint fetched, port, report, commit;
+    flight_entry entry;
+
+    finish_hold = 1;
+    placed_cycle = -1;
+    fetch_q.push_back(lone_addi(address));
+    while (fetch_q.size() > 0) tick();
+    fetched = model.cycle;
+    if (early) place_report(tag, fetched + latency - 1);
+    else place_report(tag, 0, 1);
+
+    wait_groups(sent + 1, 20, what);
+    if (model.groups_sent != sent + 1) return;
+    entry = model.flight[model.flight.size() - 1];
+    port = entry.sent_cycle;
+    if (!early) latency = int'(port - fetched);
+    $display("early_finish: %s: fetch in %0d, report in %0d, tag %0d on the rename port in %0d", what, fetched,
+             placed_cycle, entry.tag, port);
+    if (entry.tag != tag || entry.slots != 5'b00001)
+      bench_fail($sformatf("%s: tag %0d with slots %05b, expected tag %0d with slot 0", what, entry.tag, entry.slots, tag));
+    if (placed_cycle != port - (early ? 1 : 0)) begin
+      bench_fail($sformatf("%s: report in cycle %0d for port cycle %0d", what, placed_cycle, port));
+      placed_reports.delete();
+    end
+
+    report = placed_cycle;
+    if (early) begin
+      hold_in_flight(entry, 16, what);
+      if (entry.committed) return;
+      report = model.cycle + 1;
+      place_report(tag, report);
+    end
+    wait_commit(entry, 40, commit);
+    if (commit < 0) bench_fail($sformatf("%s: tag %0d has not committed after its report in %0d", what, tag, report));
+    else check_lone_commit(entry, address, report, what);
+  endtask
+
+  // 64 lone addi groups fill the table and two more wait. The oldest is reported and commits in
+  // cycle C, and tag 64 takes its entry in P. The oldest's report is repeated in P, or in P - 1
+  // placed from the P - C of the first pass. The other 63 are then reported, and tag 64 commits
+  // on the repeat in P, or waits for a report of its own.
+  task automatic early_table(bit early, inout int gap);
+    string what = early ? "repeat in P - 1" : "repeat in P";
+    logic [63:0] base = 64'h0000_0000_0000_8000;
+    logic [6:0] first = model.next_tag;
+    logic [6:0] reuse = first + 7'd64;
+    longint sent = model.groups_sent;
+    longint commit, port, report;
+    flight_entry oldest, last, entry;
+
+    finish_hold = 1;
+    placed_cycle = -1;
+    for (int i = 0; i < 66; i++) fetch_q.push_back(lone_addi(base + 64'(32 * i)));
+    wait_groups(sent + 64, 1000, what);
+    tick(40);
+    if (model.flight.size() != 64 || model.groups_sent != sent + 64) begin
+      bench_fail($sformatf("%s: %0d groups in flight and %0d sent, expected 64", what, model.flight.size(),
+                           model.groups_sent - sent));
+      return;
+    end
+    foreach (model.flight[i])
+      if (model.flight[i].slots != 5'b00001) bench_fail($sformatf("%s: tag %0d with slots %05b", what,
+                                                                  model.flight[i].tag, model.flight[i].slots));
+
+    // oldest out
+    oldest = model.flight[0];
+    last = model.flight[63];
+    place_report(first, model.cycle + 2);
+    wait_commit(oldest, 20, commit);
+    if (commit < 0) begin
+      bench_fail($sformatf("%s: tag %0d has not committed", what, first));
+      return;
+    end
+
+    // repeat of the oldest's report
+    if (!early) begin
+      place_report(reuse, 0, 1);
+    end else if (gap >= 2) begin
+      place_report(reuse, commit + gap - 1);
+    end else begin
+      // The bench learns of the commit only when its cycle has closed, too late for a report in it.
+      bench_fail($sformatf("%s: tag %0d took its entry %0d cycle after the commit", what, reuse, gap));
+      return;
+    end
+    wait_groups(sent + 65, 20, what);
+    if (model.groups_sent != sent + 65) return;
+    entry = model.flight[model.flight.size() - 1];
+    port = entry.sent_cycle;
+    if (!early) gap = int'(port - commit);
+    $display("early_finish: %s: tag %0d reported in %0d, commits in %0d, repeat in %0d, tag %0d on the rename port in %0d",
+             what, first, oldest.done_cycle[0], commit, placed_cycle, entry.tag, port);
+    if (entry.tag != reuse || entry.slots != 5'b00001)
+      bench_fail($sformatf("%s: tag %0d with slots %05b, expected tag %0d with slot 0", what, entry.tag, entry.slots, reuse));
+    if (placed_cycle != port - (early ? 1 : 0)) begin
+      bench_fail($sformatf("%s: repeat in cycle %0d for port cycle %0d", what, placed_cycle, port));
+      placed_reports.delete();
+    end
+    report = placed_cycle;
+
+    // the other 63, four a cycle
+    for (int k = 1; k < 64; k++) place_report(first + 7'(k), model.cycle + 1 + (k - 1) / 4);
+    wait_commit(last, 200, commit);
+    if (commit < 0) begin
+      bench_fail($sformatf("%s: tag %0d has not committed", what, last.tag));
+      return;
+    end
+
+    if (early) begin
+      hold_in_flight(entry, 16, what);
+      if (entry.committed) return;
+      report = model.cycle + 1;
+      place_report(reuse, report);
+    end
+    wait_commit(entry, 40, commit);
+    if (commit < 0) bench_fail($sformatf("%s: tag %0d has not committed after its report in %0d", what, reuse, report));
+    else check_lone_commit(entry, base + 64'(32 * 64), report, what);
+  endtask
+
+  // The first pass reports in P and measures P, the second reports in P - 1
+  task automatic test_early_finish();
+    int latency = 0;
+    int gap = 0;
+    duplicate_pct = 0;
+    junk_pct = 0;
+    for (int early = 0; early < 2; early++) begin
+      restart_tags();
+      early_single(early, 64'h0000_0000_0000_1000, latency);
+      restart_tags();
+      early_table(early, gap);
+    end
+    drop_placed_reports();
+    back_end_defaults();
+  endtask
+
   // ---------------------------------------------------------------------------
   initial begin
     bench_progress = 0;
@@ -3568,7 +3811,10 @@
       "latency":  test_latency();
       "rules":    test_rules();
       "flush":    test_flush();
-      "commit":   test_commit();
+      "commit":   begin
+        test_commit();
+        test_early_finish();
+      end
       "credits":  test_credits();
       "full":     test_full();
       "idle":     test_idle();
@@ -3577,6 +3823,7 @@
       "ring":     test_ring();
       "serialize", "single_store": ;
       "random":   test_random();
+      "early_finish": test_early_finish();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
 
