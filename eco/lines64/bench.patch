Testbench and model of the 64-line derivative: records offered 36 lines
after their bottom row, the late limit at 47 lines and the rewrite of a row's
slot by line r+64, with the figures record_delay_lines and late_limit_lines.
It also checks rec_ready after core resets, 128 lost patches and 71-cycle parity holds.
diff --git a/model/dpc_model_pkg.sv b/model/dpc_model_pkg.sv
index 7b76b5d..2a3aabc 100644
--- a/model/dpc_model_pkg.sv
+++ b/model/dpc_model_pkg.sv
@@ -3,14 +3,20 @@ package dpc_model_pkg;
   // GEOMETRY
   localparam int PLANES        = 3;
   localparam int LINE_BEATS    = 32;
-  localparam int SLOTS         = 32;
+  localparam int SLOTS         = 64;      // lines kept per plane
   localparam int PATCH_ROWS    = 16;
   localparam int PATCH_BEATS   = 1 + PLANES * PATCH_ROWS;
   localparam int QUEUE_ENTRIES = 32;
   localparam int ENGINES       = 3;
-  localparam int LATE_LINES    = 15;
   localparam int FIFO_SLOTS    = 10;
 
+  // RECORD TIMING
+  // The slot of row r is rewritten by line r + REWRITE_LINES. The head is dropped as late two numbers
+  // before that line reaches the window's top row, so the late-limit proof keeps its three numbers.
+  localparam int REWRITE_LINES      = SLOTS;
+  localparam int LATE_LINES         = REWRITE_LINES - (PATCH_ROWS - 1) - 2;
+  localparam int RECORD_DELAY_LINES = 36;   // port contract, newest line less bottom row
+
   // LINE TIMING
   localparam int JOIN_CYCLES   = 8;
   localparam int ISSUE_CYCLES  = 64;
@@ -365,6 +371,7 @@ package dpc_model_pkg;
     int           seq;
     bit           late_reached;
     longint       late_cycle;
+    int           delay;                  // newest line less bottom row when taken, -1 with no line
     bit           lost_allowed;
     bit           abandon_allowed;
     realtime      dispatched_by = -1.0;   // set where the bench knows the record has left the queue
@@ -585,6 +592,7 @@ package dpc_model_pkg;
       rec.seq          = -1;
       if (lines.newest >= 0) rec.line = lines.newest - signed16(lines.newest - int'(rec.bottom));
       else rec.line = int'(rec.bottom);
+      rec.delay        = (lines.newest >= 0) ? lines.newest - rec.line : -1;
       if (capture_state == 0) begin
         rec.kind       = REC_DISCARDED;
         rec.classified = 1;
diff --git a/tb/dpc_tb.sv b/tb/dpc_tb.sv
index ea345ac..b45d25e 100644
--- a/tb/dpc_tb.sv
+++ b/tb/dpc_tb.sv
@@ -89,6 +89,7 @@ module dpc_tb;
   localparam realtime CONFIG_LAG_NS  = 150.0;   // ring update edge to core, 4 core cycles with margin
   localparam int      LOAD_CYCLES    = 5;       // the same in core cycles, for the restart of the mark
   localparam realtime LOST_WINDOW_NS = 3000.0;  // link reset release to the core's abort, with margin
+  localparam int      RELOAD_CYCLES  = 34;      // core reset release to the configuration's return, at least
 
   dpc_model    model;
   tb_random    rng;
@@ -183,6 +184,7 @@ module dpc_tb;
     int eol_at   [PLANES];
     bit no_sol   [PLANES];
     int last_gap [PLANES];
+    int first_gap [PLANES];
     bit gaps;
   } line_plan_t;
 
@@ -222,6 +224,7 @@ module dpc_tb;
       plan.eol_at[p]   = LINE_BEATS - 1;
       plan.no_sol[p]   = 1'b0;
       plan.last_gap[p] = 0;
+      plan.first_gap[p] = 0;
     end
     plan.gaps = 1'b0;
     return plan;
@@ -243,6 +246,7 @@ module dpc_tb;
         beat.data = pixel_word(plan_count, p, b, seed);
         schedule[p].at[t] = beat;
         t++;
+        if (b == 0) t += plan.first_gap[p];
         if (budget > 0 && rng_lines.chance(20)) begin
           int idle;
           idle   = rng_lines.range(1, budget < 3 ? budget : 3);
@@ -291,6 +295,32 @@ module dpc_tb;
     lines_running--;
   endtask
 
+  // Lines 64 cycles apart that hold their parity for 71 cycles, the longest the join rules allow. Test
+  // writes in cycles 0 to 31, ref opens at 1 and writes from 32 to 62, and diff opens at 7 and writes
+  // from 40 to 70, inside the next line's join window. The lines overlap, so the bases are set here.
+  task automatic run_held_lines(int count);
+    longint     base;
+    line_plan_t plan;
+    lines_running++;
+    for (int p = 0; p < PLANES; p++) begin
+      plan.beats[p]    = LINE_BEATS;
+      plan.eol_at[p]   = LINE_BEATS - 1;
+      plan.no_sol[p]   = 1'b0;
+      plan.last_gap[p] = 0;
+    end
+    plan.offset    = '{0, 1, 7};
+    plan.first_gap = '{0, 30, 32};
+    plan.gaps      = 1'b0;
+    base = next_base(ISSUE_CYCLES);
+    for (int n = 0; n < count && !stop_lines; n++) begin
+      plan_line(base, plan);
+      wait_core_until(base);
+      base += ISSUE_CYCLES;
+    end
+    wait_core_until(last_line_end + 2);
+    lines_running--;
+  endtask
+
   task automatic wait_lines_done();
     wait_core(2);
     while (lines_running > 0) @(posedge core_clk);
@@ -381,9 +411,13 @@ module dpc_tb;
   string        deadline_note[int];
   realtime      lost_window_end = -1.0;
 
+  // A record is made when the detector reports it, so it is offered no earlier.
+  realtime made_at[int];
+
   function automatic logic [47:0] make_record(int bottom, int column);
     logic [47:0] data;
     data     = {16'(bottom), 8'(column), next_tag};
+    made_at[int'(next_tag)] = $realtime;
     next_tag = next_tag + 24'd1;
     return data;
   endfunction
@@ -410,17 +444,28 @@ module dpc_tb;
     if (draw < 5) return newest + 1 + rng_records.below(3);
     if (draw < 7) return newest + 30000;
     if (draw < 13) return newest - LATE_LINES - rng_records.below(20);
-    if (newest < 14) return rng_records.range(0, newest);
+    if (newest < LATE_LINES - 1) return rng_records.range(0, newest);
     return newest - rng_records.below(LATE_LINES);
   endfunction
 
   // The detector restarts its rows on rec_line0, numbering as row 0 the line whose sol was at the pins
   // two cycles before the pulse. check_line0 holds the pulse to the model's line 0, so from then on the
   // model's line numbers are the detector's rows.
+  // It reports a row's records RECORD_DELAY_LINES lines after the row. At a core reset it drops the
+  // rows it still holds, because the block would read them against the new numbering.
   bit detector_synced = 1'b0;
+  int stale_rows      = 0;
 
   function automatic void run_detector();
     if (model.lines.epoch != detect_epoch) begin
+      int first;
+      first = detect_newest - RECORD_DELAY_LINES + 1;
+      if (first < 0) first = 0;
+      if (detect_mode != DETECT_OFF && detect_newest >= first) begin
+        $display("EVENT %0.1f ns: detector drops the records of rows %0d to %0d, numbered before the reset",
+                 $realtime, first, detect_newest);
+        stale_rows += detect_newest - first + 1;
+      end
       detect_epoch    = model.lines.epoch;
       detect_newest   = -1;
       detector_synced = 1'b0;
@@ -431,7 +476,7 @@ module dpc_tb;
     while (model.lines.newest > detect_newest) begin
       int bottom;
       detect_newest++;
-      bottom = detect_newest - 4;
+      bottom = detect_newest - RECORD_DELAY_LINES;
       case (detect_mode)
         DETECT_WORKLOAD: if (bottom >= 0) schedule_records(bottom, (bottom % 2 == 0) ? 2 : 1);
         DETECT_BURST:    if (bottom >= 0 && bottom % 24 < 16) schedule_records(bottom, (bottom % 2 == 0) ? 2 : 1);
@@ -448,12 +493,18 @@ module dpc_tb;
     end
   endfunction
 
+  // The detector offers nothing from before rec_line0, so the record in the first cycle after a reset
+  // carries row 65535. No line reaches that row before the counter wraps, so it is always invalid.
+  localparam int ACCESS_ROW = 65535;
+
+  realtime line0_time[int];
+
   always @(negedge core_clk) begin
     if (!rec_valid || record_taken) begin
       record_taken = 1'b0;
       if (access_after_reset) begin
         rec_valid          = 1'b1;
-        rec_data           = make_record(0, rng_records.below(256));
+        rec_data           = make_record(ACCESS_ROW, rng_records.below(256));
         access_after_reset = 1'b0;
       end
       else if (record_queue.size() > 0 && core_rst_n) begin
@@ -469,6 +520,7 @@ module dpc_tb;
   bit     core_was_up        = 1'b0;
   int     line0_pulse_epoch  = -1;
   bit     watch_rec_valid    = 1'b0;
+  bit     ready_before       = 1'b0;
 
   // Pass-through reference: two stages, with "maybe" flags for the cycles the internal reset may still hold.
   bit           pt_s1_valid = 1'b0;
@@ -557,6 +609,7 @@ module dpc_tb;
       end
       if (line0_pulse_epoch == model.lines.epoch) fail("rec_line0 pulsed twice after one reset");
       line0_pulse_epoch = model.lines.epoch;
+      line0_time[model.lines.epoch] = $realtime;
     end
     else if (rec_line0 !== 1'b0) fail("rec_line0 is unknown");
     if (model.lines.line0_open && core_cycle == model.lines.line0_cycle + 3
@@ -593,6 +646,10 @@ module dpc_tb;
       if (rec_ready !== 1'b0 && (!core_rst_n || core_cycle <= core_release_cycle + 1))
         fail("rec_ready is not low while the core domain is in reset");
       else if (rec_ready !== 1'b0 && rec_ready !== 1'b1) fail("rec_ready is unknown");
+      else if (rec_ready && !ready_before && core_cycle - core_release_cycle < RELOAD_CYCLES)
+        fail($sformatf("rec_ready rose %0d cycles after the core reset ended, before the configuration can come back",
+                       core_cycle - core_release_cycle));
+      ready_before = rec_ready === 1'b1;
       if (watch_rec_valid && rec_valid !== 1'b1) fail("bench left rec_valid low in the full-queue phase");
       if (rec_valid && rec_ready === 1'b1 && core_rst_n) begin
         patch_record rec;
@@ -677,7 +734,7 @@ module dpc_tb;
 
     case (rec.kind)
       REC_INVALID:    fail($sformatf("%s sent, but its bottom row was ahead of the newest line", rec.describe()));
-      REC_LATE:       fail($sformatf("%s sent, but line bottom+15 had started when it arrived", rec.describe()));
+      REC_LATE:       fail($sformatf("%s sent, but line bottom+%0d had started when it arrived", rec.describe(), LATE_LINES));
       REC_INCOMPLETE: fail($sformatf("%s sent, but its bottom row never completed", rec.describe()));
       REC_DISCARDED:  fail($sformatf("%s sent, but capture was disabled when it arrived", rec.describe()));
       default: ;
@@ -688,7 +745,9 @@ module dpc_tb;
       return;
     end
     if (rec.late_reached && rec.ready_cycle > rec.late_cycle + PIPE_MAX)
-      fail($sformatf("%s sent, but it could not leave previous line bottom+15 started", rec.describe()));
+      fail($sformatf("%s sent, but it could not leave previous line bottom+%0d started", rec.describe(), LATE_LINES));
+    if (!line0_time.exists(rec.epoch) || !made_at.exists(tag) || made_at[tag] < line0_time[rec.epoch])
+      fail($sformatf("%s sent, but the detector made it before the rec_line0 pulse of its numbering", rec.describe()));
 
     foreach (got[b]) got[b] = packet[b];
     for (int b = 1; b < PATCH_BEATS; b++)
@@ -835,10 +894,24 @@ module dpc_tb;
     int accepted_high;
     int sent_low;
     int sent_high;
+    int late_high;
   } snapshot_bounds_t;
 
   snapshot_bounds_t snapshot_bounds;
 
+  // Records that can have been dropped as late so far: late at arrival, or past their limit unsent.
+  function automatic int late_possible(int epoch);
+    int total;
+    total = 0;
+    foreach (model.records[i]) begin
+      patch_record rec;
+      rec = model.records[i];
+      if (rec.epoch != epoch) continue;
+      if (rec.kind == REC_LATE || ((rec.kind == REC_PENDING || rec.kind == REC_EITHER) && rec.late_reached)) total++;
+    end
+    return total;
+  endfunction
+
   function automatic int delivered_now();
     int total;
     total = old_delivered.exists(model.lines.epoch) ? old_delivered[model.lines.epoch] : 0;
@@ -872,6 +945,7 @@ module dpc_tb;
     ring_wait(6);
     snapshot_bounds.accepted_high = model.counts(epoch).accepted + model.counts(epoch).accepted_maybe;
     snapshot_bounds.sent_high     = delivered_now();
+    snapshot_bounds.late_high     = late_possible(epoch);
     ring_wait(4 + hold);
     word      = random_word();
     word[7:0] = ring_image[7:0];
@@ -899,6 +973,9 @@ module dpc_tb;
     if (now.sent < snapshot_bounds.sent_low || now.sent > snapshot_bounds.sent_high)
       fail($sformatf("patches sent reads %0d, bench saw %0d to %0d around the capture", now.sent,
                      snapshot_bounds.sent_low, snapshot_bounds.sent_high));
+    if (now.late > snapshot_bounds.late_high)
+      fail($sformatf("late drops read %0d, but only %0d records had passed their late limit by the capture", now.late,
+                     snapshot_bounds.late_high));
     if (compare_before) begin
       if (now.accepted < previous.accepted || now.sent < previous.sent || now.late < previous.late
           || now.invalid < previous.invalid || now.lost < previous.lost)
@@ -1004,6 +1081,18 @@ module dpc_tb;
     if (wrong > 0) fail($sformatf("%0d high-water mark snapshots outside what port activity allows", wrong));
   endfunction
 
+  // A run whose records all come from the detector prints the smallest delay of a record it took.
+  bit record_delay_figure = 1'b0;
+
+  function automatic void print_record_delay();
+    int smallest;
+    smallest = -1;
+    foreach (model.records[i])
+      if (i == 0 || model.records[i].delay < smallest) smallest = model.records[i].delay;
+    if (model.records.size() == 0) fail("bench error: no record was taken");
+    else $display("FIGURE record_delay_lines %0d", smallest);
+  endfunction
+
   function automatic void check_fates();
     foreach (model.records[i]) begin
       patch_record rec;
@@ -1214,16 +1303,18 @@ module dpc_tb;
 
   // TESTS
   task automatic test_workload();
-    int      warmup;
-    int      measure;
-    int      count;
-    realtime start;
-    realtime stop;
-    warmup  = 40;
+    counters_t counters;
+    int        warmup;
+    int        measure;
+    int        count;
+    realtime   start;
+    realtime   stop;
+    warmup  = RECORD_DELAY_LINES + 40;
     measure = 400;
     power_on();
     write_config(4'h6, 1'b1);
-    detect_mode = DETECT_WORKLOAD;
+    detect_mode         = DETECT_WORKLOAD;
+    record_delay_figure = 1'b1;
     fork
       run_lines(warmup + measure + 16, 64, 64, 8, 0);
     join_none
@@ -1232,6 +1323,8 @@ module dpc_tb;
     wait_line(warmup + measure);
     stop = issue_time[warmup + measure];
     detect_mode = DETECT_OFF;
+    read_counters(counters);
+    check_snapshot(counters, counters, 1'b0);
     count = 0;
     foreach (delivery_times[i])
       if (delivery_times[i] >= start && delivery_times[i] < stop) count++;
@@ -1245,8 +1338,9 @@ module dpc_tb;
     counters_t counters;
     power_on();
     write_config(4'h2, 1'b1);
-    detect_mode = DETECT_BURST;
-    run_lines(6 * 24 + 8, 64, 64, 8, 0);
+    detect_mode         = DETECT_BURST;
+    record_delay_figure = 1'b1;
+    run_lines(RECORD_DELAY_LINES + 6 * 24 + 8, 64, 64, 8, 0);
     detect_mode = DETECT_OFF;
     wait_quiet();
     check_counters_at_rest(1'b1);
@@ -1338,15 +1432,18 @@ module dpc_tb;
     check_counters_at_rest(1'b1);
   endtask
 
+  // Resets at about 20 lines after line 0 find the detector still holding every record of the
+  // epoch. The later ones fall in mid-traffic, and every second one in mid-packet.
   task automatic test_core_reset();
+    int reset_line[6] = '{20, 56, 60, 52, 20, 58};
     power_on();
     write_config(4'h3, 1'b1);
     detect_mode = DETECT_WORKLOAD;
     fork
-      run_lines(240, 64, 72, 8, 30);
+      run_lines(5000, 64, 72, 8, 30);
     join_none
     for (int k = 0; k < 6; k++) begin
-      wait_new_lines(rng.range(24, 32));
+      wait_line(reset_line[k]);
       if (k % 2 == 1) begin
         repeat (20000) begin
           if (m_axis_tvalid === 1'b1 && packet.size() > 5) break;
@@ -1356,11 +1453,13 @@ module dpc_tb;
       else wait_core(rng.range(0, 63));
       core_reset(rng.range(2, 40));
     end
-    wait_new_lines(30);
+    wait_line(RECORD_DELAY_LINES + 30);
     detect_mode = DETECT_OFF;
-    wait_lines_done();
+    halt_lines();
     wait_quiet();
     check_counters_at_rest(1'b1);
+    $display("RESETS detector rows dropped at the resets %0d, patches %0d", stale_rows, delivered_total);
+    if (stale_rows == 0) fail("bench error: no reset found records held in the detector");
   endtask
 
   // Stream offsets of the link resets: beats of the packet already taken, 0 for a patch still being
@@ -1371,10 +1470,12 @@ module dpc_tb;
     counters_t now;
     power_on();
     write_config(4'h4, 1'b1);
-    detect_mode = DETECT_WORKLOAD;
+    detect_mode         = DETECT_WORKLOAD;
+    record_delay_figure = 1'b1;
     fork
-      run_lines(1000, 64, 64, 8, 0);
+      run_lines(5000, 64, 64, 8, 0);
     join_none
+    wait_line(RECORD_DELAY_LINES);
     foreach (offsets[k]) begin
       wait_new_lines(rng.range(8, 12));
       if (offsets[k] == 0) begin
@@ -1403,6 +1504,23 @@ module dpc_tb;
       check_snapshot(now, previous, k > 0);
       previous = now;
     end
+
+    // resets with the link held and the FIFO full, each losing all ten slots, until 128 or more
+    // patches are lost in all
+    for (int k = 0; k < 8 && previous.lost < 128; k++) begin
+      ready_percent = 0;
+      wait_new_lines(10);
+      link_reset(rng.range(2, 20));
+      ready_percent = 100;
+      wait_new_lines(4);
+      read_counters(now);
+      check_snapshot(now, previous, 1);
+      if (16'(now.lost - previous.lost) != FIFO_SLOTS)
+        fail($sformatf("patches lost went from %0d to %0d at a link reset with the FIFO full, expected %0d more",
+                       previous.lost, now.lost, FIFO_SLOTS));
+      previous = now;
+    end
+    if (previous.lost < 128) fail($sformatf("bench error: only %0d patches lost by the link resets", previous.lost));
     wait_new_lines(20);
     detect_mode = DETECT_OFF;
     halt_lines();
@@ -1418,11 +1536,12 @@ module dpc_tb;
     realtime      shift_start;
     power_on();
     write_config(4'h9, 1'b1);
-    detect_mode = DETECT_LINE;
+    detect_mode         = DETECT_LINE;
+    record_delay_figure = 1'b1;
     fork
       run_lines(260, 64, 64, 8, 0);
     join_none
-    wait_new_lines(12);
+    wait_line(RECORD_DELAY_LINES + 12);
     read_counters(previous);
     check_snapshot(previous, previous, 0);
 
@@ -1535,7 +1654,7 @@ module dpc_tb;
     plan.beats[0]  = 31;
     plan.eol_at[0] = 30;
     plan_line(next_base(64), plan);
-    run_lines(24, 64, 64, 8, 0);
+    run_lines(RECORD_DELAY_LINES + 20, 64, 64, 8, 0);
     detect_mode = DETECT_OFF;
     wait_quiet();
     check_counters_at_rest(1'b0);
@@ -1550,7 +1669,7 @@ module dpc_tb;
     power_on();
     write_config(4'h7, 1'b1);
     detect_mode = DETECT_LINE;
-    run_lines(24, 64, 64, 8, 0);
+    run_lines(RECORD_DELAY_LINES + 20, 64, 64, 8, 0);
     detect_mode = DETECT_OFF;
     wait_quiet();
 
@@ -1581,6 +1700,91 @@ module dpc_tb;
     run_lines(12, 64, 64, 8, 0);
     detect_mode = DETECT_OFF;
     wait_quiet();
+
+    hold_across_late_limit();
+    check_counters_at_rest(1'b1);
+  endtask
+
+  // RECORDS HELD ACROSS THE LATE LIMIT
+  // Ten patches fill the FIFO with the link held, and two records taken RECORD_DELAY_LINES after their
+  // bottom row wait at the head. One packet leaves while line bottom + LATE_LINES - 1 is the newest and
+  // one while line bottom + LATE_LINES is: the first record must take its slot and the second must
+  // already have been dropped as late. Lines come every 128 cycles, so that each slot is freed well
+  // inside its line.
+  task automatic pass_one_packet();
+    int target;
+    target        = delivered_total + 1;
+    ready_percent = 100;
+    while (delivered_total < target) begin
+      @(posedge link_clk);
+      #(0.1);
+    end
+    ready_percent = 0;
+  endtask
+
+  task automatic hold_across_late_limit();
+    counters_t   opening;
+    counters_t   closing;
+    int          bottom;
+    int          limit;
+    logic [23:0] tags[2];
+    patch_record first;
+    patch_record second;
+    fork
+      run_lines(LATE_LINES + 12, 128, 128, 8, 0);
+    join_none
+    wait_new_lines(2);
+    bottom = model.lines.newest;
+    read_counters(opening);
+
+    // ten patches on a recent row fill the FIFO
+    wait_line(bottom + RECORD_DELAY_LINES - 8);
+    ready_percent = 0;
+    for (int i = 0; i < FIFO_SLOTS; i++) void'(send_record(model.lines.newest - 1, 13 + 24 * i));
+
+    wait_line(bottom + RECORD_DELAY_LINES);
+    wait_core(20);
+    foreach (tags[i]) tags[i] = send_record(bottom, 60 + 100 * i);
+    wait_core(20);
+    if (!model.by_tag.exists(int'(tags[0])) || !model.by_tag.exists(int'(tags[1]))) begin
+      fail("bench error: the records held at the late limit were not taken");
+      return;
+    end
+    first  = model.by_tag[int'(tags[0])];
+    second = model.by_tag[int'(tags[1])];
+    if (first.delay != RECORD_DELAY_LINES || second.delay != RECORD_DELAY_LINES)
+      fail($sformatf("bench error: records held at the late limit taken %0d and %0d lines late", first.delay,
+                     second.delay));
+
+    // one slot in each of the last two lines
+    for (int lag = LATE_LINES - 1; lag <= LATE_LINES; lag++) begin
+      wait_line(bottom + lag);
+      wait_core(10);
+      pass_one_packet();
+      if (model.lines.newest != bottom + lag)
+        fail($sformatf("bench error: the slot for lag %0d was freed in line %0d", lag, model.lines.newest - bottom));
+    end
+    wait_core(300);
+    ready_percent = 100;
+    wait_quiet();
+    read_counters(closing);
+    halt_lines();
+
+    // A record dropped before it reached the limit gives at most LATE_LINES - 1, one kept past it
+    // LATE_LINES + 1.
+    if (!first.delivered) begin
+      limit = LATE_LINES - 1;
+      fail($sformatf("%s was not sent, although a slot was freed in line bottom+%0d", first.describe(), LATE_LINES - 1));
+    end
+    else if (second.delivered) begin
+      limit = LATE_LINES + 1;
+      fail($sformatf("%s was sent from a slot freed in line bottom+%0d", second.describe(), LATE_LINES));
+    end
+    else limit = LATE_LINES;
+    if (closing.late - opening.late != 1)
+      fail($sformatf("late drops rose by %0d while records were held across the late limit, expected 1",
+                     closing.late - opening.late));
+    $display("FIGURE late_limit_lines %0d", limit);
   endtask
 
   task automatic test_records();
@@ -1594,9 +1798,9 @@ module dpc_tb;
     wait_core(200);
     write_config(4'ha, 1'b1);
 
-    // rows 0 to 15 straight after reset
+    // rows 0 to 15 straight after reset, offered from line RECORD_DELAY_LINES on
     detect_mode = DETECT_ROWS;
-    run_lines(24, 64, 64, 8, 0);
+    run_lines(RECORD_DELAY_LINES + PATCH_ROWS + 8, 64, 64, 8, 0);
     detect_mode = DETECT_OFF;
 
     // invalid, late and edge rows during traffic
@@ -1611,22 +1815,23 @@ module dpc_tb;
         0: void'(send_record(newest + 1, 30));
         1: void'(send_record(newest + 1000, 31));
         2: void'(send_record(newest + 40000, 32));
-        3: void'(send_record(newest - 15, 33));
-        4: void'(send_record(newest - 20, 34));
-        5: void'(send_record(newest - 14, 35));
+        3: void'(send_record(newest - LATE_LINES, 33));
+        4: void'(send_record(newest - LATE_LINES - 5, 34));
+        5: void'(send_record(newest - (LATE_LINES - 1), 35));
         6: void'(send_record(newest, 36));
-        default: void'(send_record(newest - 5, 37));
+        default: void'(send_record(newest - RECORD_DELAY_LINES, 37));
       endcase
     end
     wait_lines_done();
     wait_quiet();
 
-    // one record per engine at the late limit, lines burst-written
-    // Each batch is taken shortly before the next line is numbered, so the newest line is bottom + 14
-    // at dispatch and the engines share the read slot while the writers hold one parity and then the
-    // other. Row 0 of every window must still be read before line bottom + 17 rewrites it.
+    // one record per engine at the late limit, each parity held for 71 cycles of every line
+    // Each batch is taken shortly before the next line is numbered, so the newest line is
+    // bottom + LATE_LINES - 1 at dispatch and the engines share the read slot while the writers hold one
+    // parity and then the other. Row 0 of every window must still be read before line
+    // bottom - 15 + REWRITE_LINES rewrites it, and a read after that returns the new line's pixels.
     fork
-      run_lines(48, 64, 64, 8, 0);
+      run_held_lines(48);
     join_none
     for (int k = 0; k < 8; k++) begin
       wait_new_lines(k == 0 ? 16 : 4);
@@ -1668,7 +1873,7 @@ module dpc_tb;
     foreach (columns[i]) begin
       wait_new_lines(1);
       wait_core(20);
-      void'(send_record(model.lines.newest - 4, columns[i]));
+      void'(send_record(model.lines.newest - RECORD_DELAY_LINES, columns[i]));
     end
     wait_lines_done();
     wait_quiet();
@@ -1686,8 +1891,9 @@ module dpc_tb;
     wait_core(8);
   endtask
 
-  // Lines from here to the last one given. Ref ends row 65535 a beat short, so that row never completes.
-  task automatic run_lines_across_wrap(int last);
+  // Lines from the next number to the last one given. Ref ends each damaged row a beat short, so that
+  // the row never completes.
+  task automatic run_damaged_lines(int last, int damaged[$]);
     lines_running++;
     for (int line = model.lines.newest + 1; line <= last; line++) begin
       longint     base;
@@ -1695,10 +1901,11 @@ module dpc_tb;
       base      = next_base(rng_lines.range(64, 72));
       plan      = normal_line(8);
       plan.gaps = rng_lines.chance(20);
-      if (line == LINE_WRAP - 1) begin
-        plan.beats[1]  = LINE_BEATS - 1;
-        plan.eol_at[1] = LINE_BEATS - 2;
-      end
+      foreach (damaged[i])
+        if (line == damaged[i]) begin
+          plan.beats[1]  = LINE_BEATS - 1;
+          plan.eol_at[1] = LINE_BEATS - 2;
+        end
       plan_line(base, plan);
       wait_core_until(base);
     end
@@ -1712,6 +1919,7 @@ module dpc_tb;
     int          straddling;
     int          mixed;
     int          incomplete;
+    int          last;
     longint      wrap_cycle;
     patch_record rec;
     watchdog_ns = $realtime + 1.25 * (LINE_WRAP - model.lines.newest) * ISSUE_CYCLES * core_period + 2.0e6;
@@ -1725,8 +1933,9 @@ module dpc_tb;
     $display("EVENT %0.1f ns: line %0d, %0d lines before the wrap", $realtime, model.lines.newest,
              LINE_WRAP - model.lines.newest);
 
+    last = LINE_WRAP + RECORD_DELAY_LINES + PATCH_ROWS + 20;
     fork
-      run_lines_across_wrap(LINE_WRAP + 40);
+      run_damaged_lines(last, '{LINE_WRAP - 1});
     join_none
 
     // ordinary records, then a drained stream
@@ -1750,13 +1959,13 @@ module dpc_tb;
     void'(send_record(LINE_WRAP, 91));
     void'(send_record(LINE_WRAP + 100, 92));
 
-    // rows 65522 to 65525, queued after the wrap and late at lines 1 to 4
+    // rows 65490 to 65493, queued after the wrap and late at lines 1 to 4
     wait_line(LINE_WRAP);
     wait_core(16);
-    offer_record(LINE_WRAP - 13, 100);
-    offer_record(LINE_WRAP - 11, 101);
-    offer_record(LINE_WRAP - 14, 102);
-    offer_record(LINE_WRAP - 12, 103);
+    offer_record(LINE_WRAP + 2 - LATE_LINES, 100);
+    offer_record(LINE_WRAP + 4 - LATE_LINES, 101);
+    offer_record(LINE_WRAP + 1 - LATE_LINES, 102);
+    offer_record(LINE_WRAP + 3 - LATE_LINES, 103);
 
     // rows on both sides of the wrap in mixed order, 8 cycles apart, some of them still incomplete
     wait_line(LINE_WRAP + 2);
@@ -1775,18 +1984,18 @@ module dpc_tb;
     offer_record(LINE_WRAP + 3, 249);
     ready_percent = 100;
 
-    // windows over the wrap while the queue drains
-    wait_line(LINE_WRAP + 10);
+    // windows over the wrap, bottom rows 0 to 15 from the detector
+    wait_line(LINE_WRAP + RECORD_DELAY_LINES);
     detect_mode = DETECT_LINE;
-    wait_line(LINE_WRAP + 24);
+    wait_line(LINE_WRAP + RECORD_DELAY_LINES + PATCH_ROWS);
     detect_mode = DETECT_OFF;
 
     // late and invalid at arrival, after the wrap
     wait_core(24);
     newest = model.lines.newest;
     void'(send_record(LINE_WRAP - 2, 40));
-    void'(send_record(newest - 15, 41));
-    void'(send_record(newest - 14, 42));
+    void'(send_record(newest - LATE_LINES, 41));
+    void'(send_record(newest - (LATE_LINES - 1), 42));
     void'(send_record(newest + 1, 43));
     void'(send_record(newest - 32767, 44));
     void'(send_record(newest - 32768, 45));
@@ -1803,7 +2012,7 @@ module dpc_tb;
     incomplete  = 0;
     foreach (model.records[i]) begin
       rec = model.records[i];
-      if (rec.epoch != model.lines.epoch || rec.line < LINE_WRAP - 48 || rec.line > LINE_WRAP + 48) continue;
+      if (rec.epoch != model.lines.epoch || rec.line < LINE_WRAP - 48 || rec.line > last) continue;
       if (rec.kind == REC_PENDING && !rec.delivered && rec.late_reached && rec.line < LINE_WRAP
           && rec.accept_cycle > wrap_cycle) late_across++;
       if (rec.delivered && rec.line >= LINE_WRAP && rec.line < LINE_WRAP + PATCH_ROWS - 1) straddling++;
@@ -1812,8 +2021,8 @@ module dpc_tb;
     end
     $display("WRAP late after the wrap %0d, windows over the wrap %0d, older rows sent after the wrap %0d, incomplete row 65535 %0d",
              late_across, straddling, mixed, incomplete);
-    if (model.lines.newest != LINE_WRAP + 40)
-      fail($sformatf("bench error: line %0d at the end, expected %0d", model.lines.newest, LINE_WRAP + 40));
+    if (model.lines.newest != last)
+      fail($sformatf("bench error: line %0d at the end, expected %0d", model.lines.newest, last));
     if (late_across < 4) fail($sformatf("bench error: %0d records turned late after the wrap, expected 4 or more", late_across));
     if (straddling < 10) fail($sformatf("bench error: only %0d windows over the wrap were sent", straddling));
     if (mixed < 4) fail($sformatf("bench error: only %0d rows before the wrap were sent from the mixed queue", mixed));
@@ -1834,7 +2043,7 @@ module dpc_tb;
     fork
       run_lines(1000, 64, 64, 8, 0);
     join_none
-    wait_new_lines(8);
+    wait_line(RECORD_DELAY_LINES + 8);
     read_counters(previous);
     check_snapshot(previous, previous, 0);
     for (int i = 0; i < 3; i++) begin
@@ -1908,52 +2117,64 @@ module dpc_tb;
 
     // the configuration survives the core reset: headers keep tap c
     fork
-      run_lines(30, 64, 64, 8, 0);
+      run_lines(RECORD_DELAY_LINES + 30, 64, 64, 8, 0);
     join_none
     detect_mode = DETECT_LINE;
-    wait_line(24);
+    wait_line(RECORD_DELAY_LINES + 24);
     detect_mode = DETECT_OFF;
     wait_lines_done();
     wait_quiet();
     check_counters_at_rest(1'b0);
   endtask
 
+  // Damaged rows with bit 5 of the row number set and clear. Every record comes RECORD_DELAY_LINES
+  // after its row, when the row ALIAS_LINES later is complete, so a completion flag taken at row mod
+  // ALIAS_LINES would send a damaged row's record or drop the record on the complete row ALIAS_LINES
+  // before it.
+  localparam int ALIAS_LINES = 32;
+
   task automatic test_damaged_row();
-    line_plan_t plan;
-    longint     base;
-    int         damaged;
+    int damaged[$] = '{40, 77, 83, 110};
+    int last;
+    int incomplete;
+    int neighbours;
+    int neighbours_sent;
     power_on();
     write_config(4'h8, 1'b1);
-    detect_mode = DETECT_LINE;
-    run_lines(40, 64, 64, 8, 0);
-
-    // one row of ref ends a beat short
-    plan           = normal_line(8);
-    plan.beats[1]  = 31;
-    plan.eol_at[1] = 30;
-    base = next_base(64);
-    plan_line(base, plan);
-    wait_core_until(base + 2);
-    damaged = model.lines.newest;
-    fork
-      run_lines(30, 64, 64, 8, 0);
-    join_none
-    wait_line(damaged + 5);
-    wait_core(30);
-    void'(send_record(damaged, 3));
-    void'(send_record(damaged - 1, 130));
-    void'(send_record(damaged + 1, 250));
-    void'(send_record(damaged + 2, 77));
-    wait_lines_done();
+    detect_mode         = DETECT_LINE;
+    record_delay_figure = 1'b1;
+    last = damaged[damaged.size() - 1] + ALIAS_LINES + RECORD_DELAY_LINES + 4;
+    run_damaged_lines(last, damaged);
     detect_mode = DETECT_OFF;
     wait_quiet();
-    begin
-      int incomplete;
-      incomplete = 0;
-      foreach (model.records[i])
-        if (model.records[i].kind == REC_INCOMPLETE) incomplete++;
-      if (incomplete != 2) fail($sformatf("bench error: %0d records on the damaged row, expected 2", incomplete));
+
+    incomplete      = 0;
+    neighbours      = 0;
+    neighbours_sent = 0;
+    foreach (damaged[d]) begin
+      if (model.lines.row_complete(damaged[d]) || !model.lines.row_complete(damaged[d] - ALIAS_LINES)
+          || !model.lines.row_complete(damaged[d] + ALIAS_LINES))
+        fail($sformatf("bench error: row %0d is not the only incomplete row of its flag", damaged[d]));
+      foreach (model.records[i]) begin
+        patch_record rec;
+        rec = model.records[i];
+        if (rec.line == damaged[d]) begin
+          if (rec.kind == REC_INCOMPLETE) incomplete++;
+          if (rec.delay <= ALIAS_LINES) fail($sformatf("bench error: %s taken after %0d lines", rec.describe(), rec.delay));
+        end
+        if (rec.line == damaged[d] - ALIAS_LINES || rec.line == damaged[d] + ALIAS_LINES) begin
+          neighbours++;
+          if (rec.delivered) neighbours_sent++;
+        end
+      end
     end
+    $display("DAMAGED rows %0d, records dropped as incomplete %0d, records %0d rows away sent %0d of %0d",
+             damaged.size(), incomplete, ALIAS_LINES, neighbours_sent, neighbours);
+    if (incomplete != damaged.size())
+      fail($sformatf("%0d records on the damaged rows dropped as incomplete, expected %0d", incomplete, damaged.size()));
+    if (neighbours != 2 * damaged.size() || neighbours_sent != neighbours)
+      fail($sformatf("%0d of %0d records %0d rows from a damaged row sent, expected %0d", neighbours_sent, neighbours,
+                     ALIAS_LINES, 2 * damaged.size()));
     check_counters_at_rest(1'b0);
   endtask
 
@@ -2199,6 +2420,7 @@ module dpc_tb;
       "high_water":  test_high_water();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
+    if (record_delay_figure) print_record_delay();
     check_marks();
     check_fates();
     $display("TEST %s done: %0d records, %0d packets (%0d row beats checked whole, %0d in part), %0d core cycles",
