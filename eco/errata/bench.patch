Testbench, model and bench runs for the errata: line numbers after a
missing or late line in the leading plane and after framing faults in lines
of any period, one framing error per plane and line number, and patches held
across a core reset counted as lost by a later link reset. The model issues
a number before the planes join, only at a line start 56 or more cycles
after the last one: on a sol that cuts no line short, or on any other
attempt when a second plane tries in the same cycle or tried in vain in one
of the 8 cycles before. It lets a plane open the newest line again only on a
sol and only if it opened it without one, and counts each error under the
number that is newest at the start of its cycle. A core reset keeps
committed patches for the lost count and the high-water mark's bounds. The
random run adds framing faults to a tenth of its lines. The bench keeps to
twelve runs, so the new tests run after framing and core_reset in those
runs, each from its own power-on.
The line-number test also runs fifteen directed framing faults, each from its
own power-on and with its lost rows, framing counts and line count given
exactly: a longer line period with the leading plane missing, a late sol and
an extra beat at long periods, an extra beat beside the next line's sols, an
early eol with a trailing beat in the next join window, a sol 56 cycles into
a line, an early eol, a sol in mid-line and an extra beat in lines 200
cycles apart, a line without sol in every plane, a line cut short in every
plane, and, in lines 80 cycles apart, a line that two planes open without
sol before the third's sol: ref then test one cycle later, diff then test
one cycle later, test then ref one cycle later (the second plane takes the
number), and ref then test nine cycles later (the third plane's sol takes
it).
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,10 +73,10 @@
       "+test=workload",
       "+test=burst",
       "+test=random +seed=1 +parts=2",
-      "+test=core_reset",
+      "+test=core_reset,lost_after_core_reset",
       "+test=link_reset",
       "+test=ring_reset",
-      "+test=framing",
+      "+test=framing,framing_once,line_recovery",
       "+test=queue_full",
       "+test=records",
       "+test=ring",
diff -ruN a/model/dpc_model_pkg.sv b/model/dpc_model_pkg.sv
--- a/model/dpc_model_pkg.sv
+++ b/model/dpc_model_pkg.sv
@@ -14,6 +14,8 @@
   // LINE TIMING
   localparam int JOIN_CYCLES   = 8;
   localparam int ISSUE_CYCLES  = 64;
+  localparam int SOL_CYCLES    = ISSUE_CYCLES - JOIN_CYCLES;   // spacing of line numbers
+  localparam int NO_ERROR      = -2;      // a plane's error line before its first error, not "no line yet"
   localparam int LINE0_QUIET   = 8;
   localparam int LINE_WRAP     = 65536;   // the 16-bit line counter wraps here
 
@@ -122,7 +124,10 @@
     int              plane_line[PLANES];
     int              plane_beats[PLANES];
     int              joined[PLANES];
+    bit              joined_on_sol[PLANES];
+    longint          tried_cycle[PLANES];   // the plane's last failed attempt that could have taken a number
     int              error_line[PLANES];
+    int              cycle_newest;          // newest number at the start of the cycle
     int              framing[PLANES];
     bit [PLANES-1:0] row_done[int];
     longint          complete_cycle[int];
@@ -146,9 +151,9 @@
     endfunction
 
     function void start_epoch();
-      in_reset   = 1;
-      line0_open = 0;
-      newest     = -1;
+      in_reset      = 1;
+      line0_open    = 0;
+      newest        = -1;
       sol_cycles.delete();
       issue_cycle.delete();
       row_done.delete();
@@ -158,7 +163,9 @@
         plane_line[p]  = -1;
         plane_beats[p] = 0;
         joined[p]      = -1;
-        error_line[p]  = -1;
+        joined_on_sol[p] = 0;
+        error_line[p]  = NO_ERROR;
+        tried_cycle[p] = -1000;
         framing[p]     = 0;
       end
     endfunction
@@ -190,10 +197,50 @@
         in_reset      = 0;
         release_cycle = cycle;
       end
+      cycle_newest = newest;
+      take_number(cycle, valid, sol);
       for (int p = 0; p < PLANES; p++)
         if (valid[p]) take_beat(p, cycle, sol[p], eol[p], data[p]);
     endfunction
 
+    // A plane tries to open a line on a sol and on any beat after its line has ended.
+    function bit attempts(int p, bit sol);
+      case (state[p])
+        PLANE_IDLE:                          return 1;
+        PLANE_WAKE, PLANE_LINE, PLANE_DROP: return sol;
+        default:                             return 0;
+      endcase
+    endfunction
+
+    // A number is issued at a line start, SOL_CYCLES or more cycles after the last one: on a sol that
+    // cuts no line short, or on any other attempt when a second plane tries in the same cycle or tried
+    // in vain in one of the JOIN_CYCLES cycles before. One plane's other attempt alone fails.
+    function bit spaced(longint t);
+      return newest >= 0 && t - issue_cycle[newest] >= SOL_CYCLES;
+    endfunction
+
+    // The number is issued before the planes are taken in turn, so that every plane that tries in
+    // the cycle in which one of them takes a number joins that line.
+    function void take_number(longint t, bit valid[PLANES], bit sol[PLANES]);
+      bit take;
+      bit candidate[PLANES];
+      take = 0;
+      for (int p = 0; p < PLANES; p++) candidate[p] = valid[p] && attempts(p, sol[p]) && spaced(t);
+      for (int p = 0; p < PLANES; p++)
+        if (candidate[p]) begin
+          if (sol[p] && state[p] != PLANE_LINE) take = 1;
+          for (int q = 0; q < PLANES; q++)
+            if (q != p && (candidate[q] || (t - tried_cycle[q] >= 1 && t - tried_cycle[q] <= JOIN_CYCLES)))
+              take = 1;
+        end
+      if (!take) begin
+        for (int p = 0; p < PLANES; p++) if (candidate[p]) tried_cycle[p] = t;
+        return;
+      end
+      newest++;
+      issue_cycle[newest] = t;
+    endfunction
+
     // Line 0 needs LINE0_QUIET sol-free cycles out of reset. The internal reset ends up to PIPE_MAX
     // cycles after the port, so each possible end is tried and a split verdict is ambiguous.
     function int line0_decision(longint t);
@@ -233,59 +280,57 @@
               issue_cycle[0] = t;
               for (int q = 0; q < PLANES; q++)
                 if (q != p && state[q] == PLANE_IGNORE) state[q] = PLANE_WAKE;
-              join_line(p, 0);
+              join_line(p, 0, 1'b1);
               write_beat(p, t, eol, data);
             end
           end
         end
         PLANE_WAKE: begin
-          if (sol) open_line(p, t, eol, data);
+          if (sol) open_line(p, t, sol, eol, data);
           else note_ambiguity($sformatf("plane %0d beat without sol after line 0 at core cycle %0d", p, t));
         end
-        PLANE_IDLE: open_line(p, t, eol, data);
+        PLANE_IDLE: open_line(p, t, sol, eol, data);
         PLANE_LINE: begin
           if (sol) begin
-            framing_error(p, plane_line[p]);
-            open_line(p, t, eol, data);
+            framing_error(p);
+            open_line(p, t, sol, eol, data);
           end
           else write_beat(p, t, eol, data);
         end
         PLANE_DROP: begin
-          if (sol) open_line(p, t, eol, data);
+          if (sol) open_line(p, t, sol, eol, data);
           else if (eol) state[p] = PLANE_IDLE;
         end
         default: ;
       endcase
     endfunction
 
-    function void open_line(int p, longint t, bit eol, logic [63:0] data);
+    // A plane joins the newest line again only on a sol, and only if it opened it on a beat without sol.
+    function void open_line(int p, longint t, bit sol, bit eol, logic [63:0] data);
       longint since;
       since = t - issue_cycle[newest];
-      if (joined[p] != newest && since <= JOIN_CYCLES) join_line(p, newest);
-      else if (since >= ISSUE_CYCLES) begin
-        newest++;
-        issue_cycle[newest] = t;
-        join_line(p, newest);
-      end
+      if (since <= JOIN_CYCLES && (joined[p] != newest || (sol && !joined_on_sol[p]))) join_line(p, newest, sol);
       else begin
-        framing_error(p, newest);
+        framing_error(p);
         state[p] = eol ? PLANE_IDLE : PLANE_DROP;
         return;
       end
       write_beat(p, t, eol, data);
     endfunction
 
-    function void join_line(int p, int line);
-      state[p]       = PLANE_LINE;
-      plane_line[p]  = line;
-      plane_beats[p] = 0;
-      joined[p]      = line;
+    function void join_line(int p, int line, bit sol);
+      state[p]         = PLANE_LINE;
+      plane_line[p]    = line;
+      plane_beats[p]   = 0;
+      joined[p]        = line;
+      joined_on_sol[p] = sol;
     endfunction
 
-    function void framing_error(int p, int line);
-      if (error_line[p] != line) begin
+    // An error counts under the number that was newest at the start of its cycle, once per number.
+    function void framing_error(int p);
+      if (error_line[p] != cycle_newest) begin
         framing[p]++;
-        error_line[p] = line;
+        error_line[p] = cycle_newest;
       end
     endfunction
 
@@ -307,7 +352,7 @@
         state[p] = PLANE_IDLE;
       end
       else if (eol) begin
-        framing_error(p, line);
+        framing_error(p);
         state[p] = PLANE_IDLE;
       end
     endfunction
@@ -367,7 +412,8 @@
     longint       late_cycle;
     bit           lost_allowed;
     bit           abandon_allowed;
-    realtime      dispatched_by = -1.0;   // set where the bench knows the record has left the queue
+    realtime      dispatched_by = -1.0;   // set where the bench knows the record's patch is committed
+    int           lost_epoch = -1;        // epoch of the last link reset that found it unsent
 
     function string describe();
       return $sformatf("record tag %06h bottom %0d column %0d (epoch %0d, accepted at core cycle %0d)",
@@ -405,6 +451,7 @@
     window_t        restarts[$];
     window_t        realigns[$];
     realtime        core_resets[$];
+    realtime        power_ons[$];
     slot_fact_t     facts[$];
     mark_snapshot_t snapshots[$];
 
@@ -442,28 +489,30 @@
     endfunction
 
     // Last moment a record can hold a slot. A record that was never sent leaves at the first link
-    // realignment or core reset after its known dispatch, else at the last one after its acceptance,
-    // since it may have waited in the queue through the earlier ones. One never dispatched holds none.
+    // realignment after its known commit, since a core reset keeps committed patches, else at the last
+    // realignment or core reset after its acceptance, since it may have waited in the queue through the
+    // earlier ones. None outlasts the next power-on. One never dispatched holds none.
     function realtime hold_end(patch_record rec);
       realtime first;
       realtime last;
+      realtime limit;
       if (rec.kind == REC_INVALID || rec.kind == REC_LATE || rec.kind == REC_INCOMPLETE || rec.kind == REC_DISCARDED)
         return -1.0;
       if (rec.delivered) return rec.delivered_time + READ_LAG_NS;
       first = -1.0;
       last  = -1.0;
+      limit = 1.0e18;
+      foreach (power_ons[i])
+        if (power_ons[i] >= rec.accept_time && power_ons[i] < limit) limit = power_ons[i];
       foreach (realigns[i])
-        if (realigns[i].to >= rec.accept_time) begin
+        if (realigns[i].to >= rec.accept_time && realigns[i].from <= limit) begin
           if (realigns[i].to > last) last = realigns[i].to;
           if (rec.dispatched_by >= 0.0 && realigns[i].to >= rec.dispatched_by
               && (first < 0.0 || realigns[i].to < first)) first = realigns[i].to;
         end
       foreach (core_resets[i])
-        if (core_resets[i] >= rec.accept_time) begin
-          if (core_resets[i] > last) last = core_resets[i];
-          if (rec.dispatched_by >= 0.0 && core_resets[i] >= rec.dispatched_by
-              && (first < 0.0 || core_resets[i] < first)) first = core_resets[i];
-        end
+        if (core_resets[i] >= rec.accept_time && core_resets[i] <= limit && core_resets[i] > last) last = core_resets[i];
+      if (rec.dispatched_by >= 0.0 && first < 0.0) return limit;
       return (first >= 0.0) ? first : last;
     endfunction
 
@@ -696,7 +745,10 @@
 
     function void mark_link_reset();
       foreach (records[i])
-        if (!records[i].delivered) records[i].lost_allowed = 1;
+        if (!records[i].delivered) begin
+          records[i].lost_allowed = 1;
+          records[i].lost_epoch   = lines.epoch;
+        end
     endfunction
 
     // Compare a received packet with its record. Returns the first wrong beat, or -1.
diff -ruN a/tb/dpc_tb.sv b/tb/dpc_tb.sv
--- a/tb/dpc_tb.sv
+++ b/tb/dpc_tb.sv
@@ -183,6 +183,8 @@
     int eol_at   [PLANES];
     bit no_sol   [PLANES];
     int last_gap [PLANES];
+    bit [63:0] sol_extra [PLANES];     // beats that also carry sol
+    bit [63:0] eol_extra [PLANES];     // beats that also carry eol
     bit gaps;
   } line_plan_t;
 
@@ -222,6 +224,8 @@
       plan.eol_at[p]   = LINE_BEATS - 1;
       plan.no_sol[p]   = 1'b0;
       plan.last_gap[p] = 0;
+      plan.sol_extra[p] = '0;
+      plan.eol_extra[p] = '0;
     end
     plan.gaps = 1'b0;
     return plan;
@@ -238,8 +242,8 @@
       for (int b = first; b < last && b < plan.beats[p]; b++) begin
         pixel_beat_t beat;
         if (b == plan.beats[p] - 1) t += plan.last_gap[p];
-        beat.sol  = (b == 0) && !plan.no_sol[p];
-        beat.eol  = (b == plan.eol_at[p]);
+        beat.sol  = ((b == 0) && !plan.no_sol[p]) || plan.sol_extra[p][b];
+        beat.eol  = (b == plan.eol_at[p]) || plan.eol_extra[p][b];
         beat.data = pixel_word(plan_count, p, b, seed);
         schedule[p].at[t] = beat;
         t++;
@@ -275,15 +279,64 @@
     while (core_cycle < cycle) @(posedge core_clk);
   endtask
 
+  // FRAMING FAULTS
+  // One plane of one line in fault_percent of the lines of run_lines: the leading plane's line
+  // missing, a plane that starts 9 to 14 cycles after the line, an early eol followed by a retry and
+  // a second early eol, a lost sol that comes a few beats late, or two sols in mid-line. Each keeps
+  // the plane's 32nd beat inside its slot.
+  // A missing leading plane leaves the number to a later one. Its line and the next follow at the
+  // shortest spacing, so that the next line's sol comes 56 to 63 cycles after that number.
+  int fault_percent = 0;
+  bit tight_spacing = 1'b0;
+
+  function automatic line_plan_t faulty_line(line_plan_t plan, int kind);
+    int lead;
+    int plane;
+    int first;
+    lead = 0;
+    for (int p = 1; p < PLANES; p++)
+      if (plan.offset[p] < plan.offset[lead]) lead = p;
+    plane = rng_lines.below(PLANES);
+    case (kind)
+      0: begin
+        plan.beats[lead] = 0;
+        for (int p = 0; p < PLANES; p++)
+          if (p != lead) plan.offset[p] = rng_lines.range(1, JOIN_CYCLES);
+        tight_spacing = 1'b1;
+      end
+      1: plan.offset[plane] = rng_lines.range(JOIN_CYCLES + 1, JOIN_CYCLES + 6);
+      2: begin
+        first = rng_lines.range(1, 3);
+        plan.eol_extra[plane][first]     = 1'b1;
+        plan.eol_extra[plane][first + 3] = 1'b1;
+      end
+      3: begin
+        plan.no_sol[plane]                              = 1'b1;
+        plan.sol_extra[plane][rng_lines.range(1, 4)] = 1'b1;
+      end
+      default: begin
+        first = rng_lines.range(2, 8);
+        plan.sol_extra[plane][first]                           = 1'b1;
+        plan.sol_extra[plane][rng_lines.range(first + 2, 16)] = 1'b1;
+      end
+    endcase
+    return plan;
+  endfunction
+
   // Lines of 32 beats, one plane opening each line at its base, the others up to max_skew later.
   task automatic run_lines(int count, int spacing_low, int spacing_high, int max_skew, int gap_percent);
     lines_running++;
     for (int n = 0; n < count && !stop_lines; n++) begin
       longint     base;
       line_plan_t plan;
-      base      = next_base(rng_lines.range(spacing_low, spacing_high));
-      plan      = normal_line(max_skew);
-      plan.gaps = rng_lines.chance(gap_percent);
+      int         fault;
+      fault = (fault_percent > 0 && rng_lines.chance(fault_percent)) ? rng_lines.below(5) : -1;
+      if (fault == 0) tight_spacing = 1'b1;
+      base          = next_base(tight_spacing ? spacing_low : rng_lines.range(spacing_low, spacing_high));
+      tight_spacing = 1'b0;
+      plan          = normal_line(max_skew);
+      plan.gaps     = rng_lines.chance(gap_percent);
+      if (fault >= 0) plan = faulty_line(plan, fault);
       plan_line(base, plan);
       wait_core_until(base);
     end
@@ -835,6 +888,8 @@
     int accepted_high;
     int sent_low;
     int sent_high;
+    int framing_low  [PLANES];
+    int framing_high [PLANES];
   } snapshot_bounds_t;
 
   snapshot_bounds_t snapshot_bounds;
@@ -869,9 +924,11 @@
     epoch = model.lines.epoch;
     snapshot_bounds.accepted_low = model.counts(epoch).accepted - 2;
     snapshot_bounds.sent_low     = delivered_now() - 2;
+    foreach (snapshot_bounds.framing_low[p]) snapshot_bounds.framing_low[p] = model.lines.framing[p] - 1;
     ring_wait(6);
     snapshot_bounds.accepted_high = model.counts(epoch).accepted + model.counts(epoch).accepted_maybe;
     snapshot_bounds.sent_high     = delivered_now();
+    foreach (snapshot_bounds.framing_high[p]) snapshot_bounds.framing_high[p] = model.lines.framing[p];
     ring_wait(4 + hold);
     word      = random_word();
     word[7:0] = ring_image[7:0];
@@ -899,6 +956,13 @@
     if (now.sent < snapshot_bounds.sent_low || now.sent > snapshot_bounds.sent_high)
       fail($sformatf("patches sent reads %0d, bench saw %0d to %0d around the capture", now.sent,
                      snapshot_bounds.sent_low, snapshot_bounds.sent_high));
+
+    // An error reaches the counter a few cycles after its beat, and a plane counts at most one in that time.
+    for (int p = 0; p < PLANES; p++)
+      if (snapshot_bounds.framing_high[p] < 256
+          && (now.framing[p] < snapshot_bounds.framing_low[p] || now.framing[p] > snapshot_bounds.framing_high[p]))
+        fail($sformatf("framing errors of plane %0d read %0d, the model counted %0d to %0d around the capture", p,
+                       now.framing[p], snapshot_bounds.framing_low[p], snapshot_bounds.framing_high[p]));
     if (compare_before) begin
       if (now.accepted < previous.accepted || now.sent < previous.sent || now.late < previous.late
           || now.invalid < previous.invalid || now.lost < previous.lost)
@@ -921,6 +985,7 @@
     int        lost_high;
     int        delivered;
     int        old_sent;
+    int        old_lost;
     int        balance;
     read_counters(counters);
     epoch         = model.lines.epoch;
@@ -931,9 +996,14 @@
     late_low      = 0;
     late_high     = 0;
     lost_high     = 0;
+    old_lost      = 0;
     foreach (model.records[i]) begin
       patch_record rec;
       rec = model.records[i];
+
+      // A core reset keeps the committed patches, and a later link reset counts them as lost.
+      if (rec.epoch < epoch && !rec.delivered && rec.lost_epoch == epoch
+          && (rec.kind == REC_PENDING || rec.kind == REC_EITHER)) old_lost++;
       if (rec.epoch != epoch || rec.kind == REC_DISCARDED) continue;
       if (rec.kind == REC_LATE) begin
         late_high++;
@@ -947,6 +1017,8 @@
     end
     delivered = delivered_epoch.exists(epoch) ? delivered_epoch[epoch] : 0;
     old_sent  = old_delivered.exists(epoch) ? old_delivered[epoch] : 0;
+    if (old_lost > FIFO_SLOTS) old_lost = FIFO_SLOTS;
+    lost_high += old_lost;
 
     $display("COUNTERS %s: accepted %0d sent %0d late %0d invalid %0d lost %0d framing %0d %0d %0d (bench: delivered %0d)",
              test_name, counters.accepted, counters.sent, counters.late, counters.invalid, counters.lost,
@@ -959,7 +1031,8 @@
       fail($sformatf("late drops read %0d, expected %0d to %0d", counters.late, late_low, late_high));
     if (!late_allowed && counters.late != 0) fail($sformatf("late drops read %0d where none may occur", counters.late));
     if (counters.lost > lost_high)
-      fail($sformatf("patches lost reads %0d, at most %0d could be lost", counters.lost, lost_high));
+      fail($sformatf("patches lost reads %0d, at most %0d could be lost (%0d of them from before the core reset)",
+                     counters.lost, lost_high, old_lost));
     if (counters.sent < delivered || counters.sent > delivered + old_sent)
       fail($sformatf("patches sent reads %0d, bench received %0d whole packets (%0d of them from before the core reset)",
                      counters.sent, delivered + old_sent, old_sent));
@@ -967,7 +1040,7 @@
       if (counters.framing[p] != (model.lines.framing[p] & 8'hff))
         fail($sformatf("framing errors of plane %0d read %0d, expected %0d", p, counters.framing[p], model.lines.framing[p]));
     balance = counters.sent + counters.late + counters.invalid + counters.lost - counters.accepted;
-    if (balance < 0 || balance > old_sent)
+    if (balance < 0 || balance > old_sent + old_lost)
       fail($sformatf("counters do not balance at rest: sent %0d + late %0d + invalid %0d + lost %0d against accepted %0d",
                      counters.sent, counters.late, counters.invalid, counters.lost, counters.accepted));
   endtask
@@ -1057,6 +1130,7 @@
     link_rst_n = 1'b0;
     ring_rst_n = 1'b0;
     model.marks.core_resets.push_back($realtime);
+    model.marks.power_ons.push_back($realtime);
     #(0.5);
     test_mode = 1'b0;
     #(399.5);
@@ -1115,14 +1189,15 @@
     rec_valid = 1'b0;
   endtask
 
-  // Releases at the first safe cycle, with a record offered in the first cycle after the reset.
-  task automatic core_reset_release(longint release_cycle = -1);
+  // Releases at the first safe cycle, with a record offered in the first cycle after the reset unless
+  // offer is cleared.
+  task automatic core_reset_release(longint release_cycle = -1, bit offer = 1'b1);
     @(posedge core_clk);
     if (release_cycle < 0) begin
       while (!release_is_safe(core_cycle + 1)) @(posedge core_clk);
     end
     else wait_core_until(release_cycle - 1);
-    access_after_reset = 1'b1;
+    access_after_reset = offer;
     pt_access          = 1'b1;
     @(negedge core_clk);
     core_rst_n = 1'b1;
@@ -1289,10 +1364,12 @@
     random_threads  = 3;
     fork
       begin
+        fault_percent = 10;
         for (int chunk = 0; chunk < 8; chunk++) begin
           run_lines(rng.range(20, 34), 64, 100, 8, 50);
           wait_core(rng.range(0, 600));
         end
+        fault_percent  = 0;
         random_traffic = 1'b0;
         random_threads--;
       end
@@ -2130,6 +2207,496 @@
     check_counters_at_rest(1'b0);
   endtask
 
+  // LINE NUMBERS AFTER A MISSING OR LATE LINE
+  // Test, ref and diff open line n in cycles 64n, 64n + 2 and 64n + 4. In line 6 test sends nothing,
+  // so ref takes number 6 on its sol, 66 cycles after number 5, and test takes number 7 on its sol
+  // 62 cycles later: only row 6 is lost. In the second case test starts line 6 ten cycles late and
+  // joins it in the last cycle of its window, so no row is lost. Each row has one record, offered
+  // OFFER_LINES lines after it.
+  localparam int OFFER_LINES   = 2;
+  localparam int RECOVERY_ROWS = 14;
+  localparam int MISSING_LINE  = 6;
+
+  task automatic recovery_case(bit late);
+    line_plan_t  plan;
+    longint      start;
+    logic [23:0] tags[RECOVERY_ROWS];
+    counters_t   counters;
+    int          lost;
+    string       what;
+    what = late ? "test plane 10 cycles late in line 6" : "test plane missing in line 6";
+    power_on();
+    write_config(4'h6, 1'b1);
+    start = core_cycle + 20;
+    for (int n = 0; n < RECOVERY_ROWS + OFFER_LINES + 2; n++) begin
+      plan        = normal_line(0);
+      plan.offset = '{0, 2, 4};
+      if (n == MISSING_LINE && late) plan.offset[0] = 10;
+      if (n == MISSING_LINE && !late) plan.beats[0] = 0;
+      plan_line(start + ISSUE_CYCLES * n, plan);
+    end
+    for (int row = 0; row < RECOVERY_ROWS; row++) begin
+      wait_line(row + OFFER_LINES);
+      wait_core(16);
+      tags[row] = send_record(row, rng_records.below(256));
+    end
+    wait_core_until(last_line_end + 2);
+    wait_quiet();
+
+    // exact outcome
+    lost = late ? 0 : 1;
+    foreach (tags[row]) begin
+      bit sent;
+      sent = late || row != MISSING_LINE;
+      if (!model.by_tag.exists(int'(tags[row]))) fail($sformatf("%s: the record on row %0d was not taken", what, row));
+      else if (model.by_tag[int'(tags[row])].delivered != sent)
+        fail($sformatf("%s: the record on row %0d was %s", what, row, sent ? "not sent" : "sent"));
+    end
+    read_counters(counters);
+    if (counters.accepted != RECOVERY_ROWS || counters.sent != RECOVERY_ROWS - lost || counters.invalid != lost
+        || counters.late != 0 || counters.lost != 0)
+      fail($sformatf("%s: counters accepted %0d sent %0d invalid %0d late %0d lost %0d, expected %0d %0d %0d 0 0", what,
+                     counters.accepted, counters.sent, counters.invalid, counters.late, counters.lost, RECOVERY_ROWS,
+                     RECOVERY_ROWS - lost, lost));
+    for (int p = 0; p < PLANES; p++)
+      if (counters.framing[p] != 0)
+        fail($sformatf("%s: %0d framing errors in plane %0d, expected none", what, counters.framing[p], p));
+    check_counters_at_rest(1'b0);
+  endtask
+
+  // LINE NUMBERS AFTER FRAMING FAULTS
+  // Each case starts from its own power-on, with one record per row offered OFFER_LINES lines after
+  // it. Lines are 32 beats with sol on the first and eol on the last unless the case changes them,
+  // consecutive or a few cycles apart, and the lost rows, framing counts and line count are worked
+  // out from the line number rules by hand. Every case ends at number FAULT_LINES - 1, one line
+  // earlier where the lines are numbered one high.
+  localparam int FAULT_CASES = 15;
+  localparam int LONG_PERIOD = 200;      // lines of a beat every third cycle, 200 cycles apart
+  localparam int LONG_STEP   = 3;
+  localparam int FAULT_LINES = RECOVERY_ROWS + OFFER_LINES + 2;
+  localparam int ATTEMPT_PERIOD = 80;    // cases 11 to 14: lines 80 cycles apart, no skew
+  localparam int ATTEMPT_LINE   = 3;
+
+  // First-beat cycle of each plane in line ATTEMPT_LINE of cases 11 to 14, from the line's start.
+  function automatic int attempt_offset(int number, int plane);
+    case (number)
+      11: return (plane == 0) ? 1 : (plane == 1) ? 0 : 2;      // ref, test 1 later, diff 2 later
+      12: return (plane == 0) ? 1 : (plane == 1) ? 2 : 0;      // diff, test 1 later, ref 2 later
+      13: return (plane == 0) ? 9 : (plane == 1) ? 0 : 10;     // ref, test 9 later, diff 10 later
+      default: return (plane == 0) ? 0 : (plane == 1) ? 1 : 2; // test, ref 1 later, diff 2 later
+    endcase
+  endfunction
+
+  // Whether plane p's line n in each case starts with a sol. In line ATTEMPT_LINE of cases 11 to 14
+  // only the plane that comes last sends one.
+  function automatic bit fault_line_sol(int number, int plane, int n);
+    int last;
+    if (number == 9 && n == 3) return 1'b0;
+    if (number < 11 || n != ATTEMPT_LINE) return 1'b1;
+    last = 0;
+    for (int q = 0; q < PLANES; q++)
+      if (attempt_offset(number, q) > last) last = attempt_offset(number, q);
+    return attempt_offset(number, plane) == last;
+  endfunction
+
+  function automatic void put_beat(int plane, longint at, bit sol, bit eol, int index);
+    pixel_beat_t beat;
+    beat.sol  = sol;
+    beat.eol  = eol;
+    beat.data = pixel_word(plan_count, plane, index, seed);
+    schedule[plane].at[at] = beat;
+    if (at + 1 > last_line_end) last_line_end = at + 1;
+  endfunction
+
+  // One plane's line, its beats step cycles apart, with eol on beat eol_at (none for -1).
+  function automatic void put_line(int plane, longint start, int beats, int eol_at, int step, bit sol = 1'b1);
+    plan_count++;
+    for (int b = 0; b < beats; b++) put_beat(plane, start + step * b, sol && b == 0, b == eol_at, b);
+  endfunction
+
+  // Sol cycle of plane p's line n in each case, from the first line's, or -1 for no line.
+  function automatic longint fault_line_start(int number, int plane, int n);
+    case (number)
+      0: return (n == 6 && plane == 0) ? -1 : ISSUE_CYCLES * n + ((n >= 6) ? 32 : 0) + 2 * plane;
+      1: return 112 * n + ((plane != 1 || n < 2) ? 0 : (n == 2) ? 56 : 8);
+      2: return 120 * n;
+      3: return ISSUE_CYCLES * n + ((plane == 1) ? 4 : 0);
+      4: return ISSUE_CYCLES * n + ((plane == 1) ? 8 : 0);
+      5: return ISSUE_CYCLES * n + ((plane == 2) ? 2 : 0);
+      6, 7, 8: return LONG_PERIOD * n;
+      11, 12, 13, 14: return ATTEMPT_PERIOD * n + ((n == ATTEMPT_LINE) ? attempt_offset(number, plane) : 0);
+      default: return ISSUE_CYCLES * n + 2 * plane;
+    endcase
+  endfunction
+
+  task automatic fault_case(int number);
+    longint      start;
+    longint      base;
+    string       what;
+    logic [31:0] lost;
+    int          framing[PLANES];
+    int          lines;
+    int          beats;
+    int          step;
+    longint      extra;
+    bit          extra_sol;
+    bit          extra_eol;
+    int          extra_plane;
+    int          extra_index;
+    logic [23:0] tags[RECOVERY_ROWS];
+    counters_t   counters;
+    power_on();
+    write_config(4'h7, 1'b1);
+    start       = core_cycle + 20;
+    lost        = '0;
+    lines       = FAULT_LINES;
+    step        = 1;
+    extra       = -1;
+    extra_sol   = 1'b0;
+    extra_eol   = 1'b0;
+    extra_plane = 1;
+    extra_index = 0;
+    case (number)
+
+      // line 6 96 cycles after line 5, without test
+      // Ref takes number 6 and test's next sol, 62 cycles after it, takes number 7.
+      0: begin
+        what    = "line 6 starting 96 cycles after line 5 without test";
+        lost[6] = 1'b1;
+        framing = '{0, 0, 0};
+      end
+
+      // ref 56 cycles late in line 2, lines 112 cycles apart
+      // Ref's late sol takes number 3, and test's and diff's line 3 takes number 4 with ref joining
+      // 8 cycles later, so rows 2 and 3 each miss a plane and every later line is numbered one high.
+      1: begin
+        what        = "ref 56 cycles late in line 2 of lines 112 cycles apart";
+        lost[2]     = 1'b1;
+        lost[3]     = 1'b1;
+        framing     = '{0, 0, 0};
+        lines       = FAULT_LINES - 1;
+      end
+
+      // extra ref beat 64 cycles after number 2, lines 120 cycles apart
+      // No other plane tries beside the beat, so it fails and counts one error in ref. Row 2 is
+      // whole, and line 3 takes number 3 on its sols.
+      2: begin
+        what    = "extra ref beat 64 cycles after number 2 of lines 120 cycles apart";
+        framing = '{0, 1, 0};
+        extra   = 2 * 120 + ISSUE_CYCLES;
+      end
+
+      // ref's 33rd beat of line 3 beside the sols of line 4
+      // The beat opens line 4 without sol, and ref's sol 4 cycles later joins it again. That sol
+      // falls inside the line the beat opened, so it counts one error in ref.
+      3: begin
+        what    = "ref's 33rd beat of line 3 in the cycle of line 4's sols";
+        framing = '{0, 1, 0};
+        extra   = 4 * ISSUE_CYCLES;
+      end
+
+      // ref 8 cycles behind, eol on its 20th beat of line 2 and its 21st beat inside line 3's window
+      // Ref counts the early eol under number 2 and its sol inside the line that the trailing beat
+      // opened under number 3.
+      4: begin
+        what    = "ref's early eol in line 2 and a trailing beat in line 3's window";
+        lost[2] = 1'b1;
+        framing = '{0, 2, 0};
+        extra   = 3 * ISSUE_CYCLES + 4;
+      end
+
+      // a beat every second cycle, diff 2 behind, sol on ref's beat 28 of line 2
+      // The sol cuts ref's line short 56 cycles after number 2 and fails. Ref drops the rest of the
+      // line and opens line 3 on its sol.
+      5: begin
+        what      = "sol on ref's beat 28 of line 2, a beat every second cycle";
+        lost[2]   = 1'b1;
+        framing   = '{0, 1, 0};
+        step      = 2;
+        extra     = 2 * ISSUE_CYCLES + 56;
+        extra_sol = 1'b1;
+      end
+
+      // lines 200 cycles apart, no skew, diff's eol on beat 22 of line 3 and the rest of the line sent
+      // Diff's beat 23, 69 cycles after number 3, is the only attempt and fails. Diff counts one
+      // error under number 3 and drops the line up to its eol, and line 4 takes number 4.
+      6: begin
+        what        = "diff's eol on beat 22 of line 3, lines 200 cycles apart";
+        lost[3]     = 1'b1;
+        framing     = '{0, 0, 1};
+        step        = LONG_STEP;
+        extra       = 3 * LONG_PERIOD + 22 * LONG_STEP;
+        extra_plane = 2;
+        extra_index = 22;
+        extra_eol   = 1'b1;
+      end
+
+      // lines 200 cycles apart, no skew, sol on diff's beat 23 of line 3
+      // The sol cuts diff's line short 69 cycles after number 3, no other plane tries, and it fails.
+      7: begin
+        what        = "sol on diff's beat 23 of line 3, lines 200 cycles apart";
+        lost[3]     = 1'b1;
+        framing     = '{0, 0, 1};
+        step        = LONG_STEP;
+        extra       = 3 * LONG_PERIOD + 23 * LONG_STEP;
+        extra_plane = 2;
+        extra_index = 23;
+        extra_sol   = 1'b1;
+      end
+
+      // lines 200 cycles apart, no skew, an extra diff beat 2 cycles after its eol of line 3
+      // The beat fails alone and counts one error in diff. Row 3 is whole.
+      8: begin
+        what        = "extra diff beat after line 3, lines 200 cycles apart";
+        framing     = '{0, 0, 1};
+        step        = LONG_STEP;
+        extra       = 3 * LONG_PERIOD + 31 * LONG_STEP + 2;
+        extra_plane = 2;
+      end
+
+      // ref 2 and diff 4 cycles behind, line 3 without sol in every plane
+      // Test's first beat fails alone, ref's 2 cycles later takes number 3 beside it, and diff joins.
+      // Test counts one error and loses row 3.
+      9: begin
+        what    = "line 3 without sol in every plane";
+        lost[3] = 1'b1;
+        framing = '{1, 0, 0};
+      end
+
+      // lines 80 cycles apart, no skew, line 3 opened by ref without sol, test 1 cycle later
+      // without sol and diff 2 cycles later with sol
+      // Ref's beat fails alone and counts one error. Test's, 1 cycle after ref's failed attempt,
+      // takes number 3, and diff's sol joins. Ref loses row 3; test writes it.
+      11: begin
+        what    = "line 3 opened by ref, test 1 and diff 2 cycles later, only diff with sol";
+        lost[3] = 1'b1;
+        framing = '{0, 1, 0};
+      end
+
+      // lines 80 cycles apart, no skew, line 3 opened by diff without sol, test 1 cycle later
+      // without sol and ref 2 cycles later with sol
+      // Diff's beat fails alone, test's takes number 3 and ref's sol joins. Diff loses row 3.
+      12: begin
+        what    = "line 3 opened by diff, test 1 and ref 2 cycles later, only ref with sol";
+        lost[3] = 1'b1;
+        framing = '{0, 0, 1};
+      end
+
+      // lines 80 cycles apart, no skew, line 3 opened by ref without sol, test 9 cycles later
+      // without sol and diff 10 cycles later with sol
+      // Ref's failed attempt is 9 cycles back when test tries, so test's fails too. Diff's sol takes
+      // number 3. Ref and test each count one error and lose row 3.
+      13: begin
+        what    = "line 3 opened by ref, test 9 and diff 10 cycles later, only diff with sol";
+        lost[3] = 1'b1;
+        framing = '{1, 1, 0};
+      end
+
+      // lines 80 cycles apart, no skew, line 3 opened by test without sol, ref 1 cycle later
+      // without sol and diff 2 cycles later with sol
+      // Test's beat fails alone, ref's takes number 3 and diff's sol joins. Test loses row 3.
+      14: begin
+        what    = "line 3 opened by test, ref 1 and diff 2 cycles later, only diff with sol";
+        lost[3] = 1'b1;
+        framing = '{1, 0, 0};
+      end
+
+      // ref 2 and diff 4 cycles behind, line 2 of 20 beats without eol in every plane
+      // Test's sol of line 3 cuts its line short and fails alone, ref's takes number 3 beside it,
+      // and diff's joins. Each plane counts the cut, row 2 is lost and test loses row 3.
+      10: begin
+        what    = "line 2 cut short by line 3's sols in every plane";
+        lost[2] = 1'b1;
+        lost[3] = 1'b1;
+        framing = '{1, 1, 1};
+      end
+    endcase
+
+    for (int n = 0; n < lines; n++)
+      for (int p = 0; p < PLANES; p++) begin
+        base = fault_line_start(number, p, n);
+        if (base < 0) continue;
+        beats = ((number == 4 && p == 1 && n == 2) || (number == 10 && n == 2)) ? 20 : LINE_BEATS;
+        put_line(p, start + base, beats, (number == 10 && n == 2) ? -1 : beats - 1, step, fault_line_sol(number, p, n));
+      end
+    if (extra >= 0) put_beat(extra_plane, start + extra, extra_sol, extra_eol, extra_index);
+
+    for (int row = 0; row < RECOVERY_ROWS; row++) begin
+      wait_line(row + OFFER_LINES);
+      wait_core(16);
+      tags[row] = send_record(row, rng_records.below(256));
+    end
+    wait_core_until(last_line_end + 2);
+    wait_quiet();
+    if (model.lines.newest != FAULT_LINES - 1)
+      fail($sformatf("%s: the model numbered the last line %0d, expected %0d", what, model.lines.newest, FAULT_LINES - 1));
+
+    // exact outcome
+    foreach (tags[row]) begin
+      bit sent;
+      sent = !lost[row];
+      if (!model.by_tag.exists(int'(tags[row]))) fail($sformatf("%s: the record on row %0d was not taken", what, row));
+      else if (model.by_tag[int'(tags[row])].delivered != sent)
+        fail($sformatf("%s: the record on row %0d was %s", what, row, sent ? "not sent" : "sent"));
+    end
+    read_counters(counters);
+    if (counters.accepted != RECOVERY_ROWS || counters.sent != RECOVERY_ROWS - $countones(lost)
+        || counters.invalid != $countones(lost) || counters.late != 0 || counters.lost != 0)
+      fail($sformatf("%s: counters accepted %0d sent %0d invalid %0d late %0d lost %0d, expected %0d %0d %0d 0 0", what,
+                     counters.accepted, counters.sent, counters.invalid, counters.late, counters.lost, RECOVERY_ROWS,
+                     RECOVERY_ROWS - $countones(lost), $countones(lost)));
+    for (int p = 0; p < PLANES; p++)
+      if (counters.framing[p] != framing[p])
+        fail($sformatf("%s: %0d framing errors in plane %0d, expected %0d", what, counters.framing[p], p, framing[p]));
+    check_counters_at_rest(1'b0);
+  endtask
+
+  task automatic test_line_recovery();
+    recovery_case(1'b0);
+    recovery_case(1'b1);
+    for (int number = 0; number < FAULT_CASES; number++) fault_case(number);
+  endtask
+
+  // FRAMING ERRORS ONCE PER NUMBER
+  // Lines 64 cycles apart with no skew. In the faulty line diff sends only the beats listed, at these
+  // offsets from the line's start, and the next line starts 200 cycles after it. Each case is one
+  // error in diff: two sols outside the join window; an early eol, a retry inside the window and a
+  // second early eol; two sols in the line that diff opened on a sol, the first inside the window.
+  task automatic framing_case(int number);
+    int          at[$];
+    bit          sols[$];
+    bit          eols[$];
+    string       what;
+    line_plan_t  plan;
+    longint      base;
+    counters_t   earlier;
+    counters_t   later;
+    case (number)
+      0: begin
+        what = "two sols after the join window";
+        at   = '{10, 11, 20, 21};
+        sols = '{1, 0, 1, 0};
+        eols = '{0, 0, 0, 0};
+      end
+      1: begin
+        what = "early eol, retry in the window, second early eol";
+        at   = '{0, 1, 2, 3, 4, 5, 6};
+        sols = '{1, 0, 0, 0, 0, 0, 0};
+        eols = '{0, 0, 0, 1, 0, 0, 1};
+      end
+      default: begin
+        what = "sols in mid-line inside and after the window";
+        at   = '{0, 1, 2, 3, 4, 5, 6, 12, 13};
+        sols = '{1, 0, 0, 0, 0, 1, 0, 1, 0};
+        eols = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
+      end
+    endcase
+    read_counters(earlier);
+    run_lines(4, ISSUE_CYCLES, ISSUE_CYCLES, 0, 0);
+    base          = next_base(ISSUE_CYCLES);
+    plan          = normal_line(0);
+    plan.beats[2] = 0;
+    plan_line(base, plan);
+    foreach (at[i]) begin
+      pixel_beat_t beat;
+      beat.sol  = sols[i];
+      beat.eol  = eols[i];
+      beat.data = pixel_word(plan_count, 2, i, seed);
+      schedule[2].at[base + at[i]] = beat;
+    end
+    plan_line(base + 200, normal_line(0));
+    run_lines(4, ISSUE_CYCLES, ISSUE_CYCLES, 0, 0);
+    read_counters(later);
+    for (int p = 0; p < PLANES; p++) begin
+      int rise;
+      rise = (later.framing[p] - earlier.framing[p]) & 8'hff;
+      if (rise != ((p == 2) ? 1 : 0))
+        fail($sformatf("%s: framing errors of plane %0d rose by %0d, expected %0d", what, p, rise, (p == 2) ? 1 : 0));
+    end
+  endtask
+
+  task automatic test_framing_once();
+    power_on();
+    write_config(4'h1, 1'b1);
+    detect_mode = DETECT_LINE;
+    run_lines(20, ISSUE_CYCLES, ISSUE_CYCLES, 0, 0);
+    for (int number = 0; number < 3; number++) framing_case(number);
+    run_lines(OFFER_LINES + 4, ISSUE_CYCLES, ISSUE_CYCLES, 0, 0);
+    detect_mode = DETECT_OFF;
+    wait_quiet();
+    check_counters_at_rest(1'b0);
+  endtask
+
+  // PATCHES HELD ACROSS A CORE RESET
+  // With the link held, patches committed before a core reset stay in the FIFO, and a link reset after
+  // it counts them as lost, with one more dispatched between the two resets in the second case. In
+  // the third the link reset is still requesting its realignment when the core leaves its settle
+  // cycles, as at power-on, and counts none.
+  task automatic core_reset_alone();
+    longint release_cycle;
+    core_reset_assert();
+    release_cycle = core_cycle + rng.range(3, 12);
+    while (!release_is_safe(release_cycle)) release_cycle++;
+    core_reset_release(release_cycle, 1'b0);
+  endtask
+
+  task automatic test_lost_after_core_reset();
+    counters_t earlier;
+    counters_t later;
+    int        held;
+    int        expected;
+    string     what;
+    power_on();
+    write_config(4'he, 1'b1);
+    fork
+      run_lines(5000, ISSUE_CYCLES, ISSUE_CYCLES, 8, 0);
+    join_none
+    wait_new_lines(20);
+    for (int number = 0; number < 3; number++) begin
+      held = rng.range(2, 8);
+      ready_percent = 0;
+      offer_burst(held);
+      expected = held;
+      if (number < 2) begin
+        core_reset_alone();
+        wait_ready(10000.0);
+        if (number == 1) begin
+          wait_new_lines(3);
+          offer_burst(1);
+          expected++;
+        end
+        what = $sformatf("%0d patches held across a core reset", expected);
+        read_counters(earlier, 0, what, 1);
+        if (earlier.accepted != number || earlier.sent != 0 || earlier.lost != 0 || earlier.late != 0 || earlier.invalid != 0)
+          fail($sformatf("%s: counters accepted %0d sent %0d lost %0d late %0d invalid %0d before the link reset", what,
+                         earlier.accepted, earlier.sent, earlier.lost, earlier.late, earlier.invalid));
+        link_reset(rng.range(2, 20));
+      end
+      else begin
+        expected = 0;
+        what     = $sformatf("%0d patches held into a link reset overlapping a core reset", held);
+        earlier  = '{default: 0};
+        fork
+          link_reset(400);
+          begin
+            repeat (20) @(negedge link_clk);
+            core_reset_alone();
+          end
+        join
+        wait_ready(10000.0);
+      end
+      ready_percent = 100;
+      wait_new_lines(2);
+      read_counters(later, 0, $sformatf("%s, after the link reset", what), number < 2);
+      if (16'(later.lost - earlier.lost) != expected || later.sent != earlier.sent)
+        fail($sformatf("%s: patches lost went from %0d to %0d and sent from %0d to %0d, expected %0d more lost", what,
+                       earlier.lost, later.lost, earlier.sent, later.sent, expected));
+    end
+    halt_lines();
+    wait_quiet();
+    check_counters_at_rest(1'b1);
+  endtask
+
   // MAIN
   // A later seed also starts the pixel data and the line plans afresh, and the segment and the
   // configuration as a power-on leaves them.
@@ -2157,7 +2724,43 @@
     end
   endfunction
 
+  task automatic run_test(string name);
+    test_name = name;
+    case (name)
+      "workload":              test_workload();
+      "burst":                 test_burst();
+      "random":                test_random();
+      "core_reset":            test_core_reset();
+      "link_reset":            test_link_reset();
+      "ring_reset":            test_ring_reset();
+      "framing":               test_framing();
+      "queue_full":            test_queue_full();
+      "records":               test_records();
+      "ring":                  test_ring();
+      "damaged_row":           test_damaged_row();
+      "high_water":            test_high_water();
+      "line_recovery":         test_line_recovery();
+      "framing_once":          test_framing_once();
+      "lost_after_core_reset": test_lost_after_core_reset();
+      default:                 fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // A run may name several tests, separated by commas, so that the bench keeps to twelve runs. Each
+  // later test starts from its own power-on with the seed's generators started afresh, and so draws
+  // what a run of its own would, with a watchdog of its own.
+  function automatic void split_tests(string list, ref string names[$]);
+    int from;
+    from = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+  endfunction
+
   initial begin
+    string names[$];
     for (int p = 0; p < PLANES; p++) begin
       pix_valid[p] = 1'b0;
       pix_sol[p]   = 1'b0;
@@ -2184,21 +2787,16 @@
       end
     join_none
     $display("TEST %s seed %0d core period %0.3f ns", test_name, seed, core_period);
-    case (test_name)
-      "workload":    test_workload();
-      "burst":       test_burst();
-      "random":      test_random();
-      "core_reset":  test_core_reset();
-      "link_reset":  test_link_reset();
-      "ring_reset":  test_ring_reset();
-      "framing":     test_framing();
-      "queue_full":  test_queue_full();
-      "records":     test_records();
-      "ring":        test_ring();
-      "damaged_row": test_damaged_row();
-      "high_water":  test_high_water();
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+    split_tests(test_name, names);
+    foreach (names[i]) begin
+      if (i > 0) begin
+        check_fates();
+        start_seed(seed);
+        watchdog_ns = $realtime + 2.0e6;
+        $display("EVENT %0.1f ns: test %s", $realtime, names[i]);
+      end
+      run_test(names[i]);
+    end
     check_marks();
     check_fates();
     $display("TEST %s done: %0d records, %0d packets (%0d row beats checked whole, %0d in part), %0d core cycles",
