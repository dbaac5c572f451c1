diff -ruN a/rtl/dpc_line_buffer.sv b/rtl/dpc_line_buffer.sv
--- a/rtl/dpc_line_buffer.sv
+++ b/rtl/dpc_line_buffer.sv
@@ -46,10 +46,12 @@
   logic [2:0]        pix_sol;
   logic [2:0]        pix_eol;
   logic [2:0][63:0]  pix_data;
-  logic              open_ok;
+  logic [2:0]        open_ok;
+  logic              number_issued;
   logic [5:0]        open_slot;
   logic [2:0]        open_request;
   logic [2:0]        open_sol;
+  logic [2:0]        open_fresh;
   logic [2:0]        row_done;
   logic [2:0]        wr_valid;
   logic [2:0]        wr_parity;
@@ -71,10 +73,12 @@
       .pix_eol       (pix_eol[p]),
       .pix_data      (pix_data[p]),
       .line_valid    (line_valid),
-      .open_ok       (open_ok),
+      .open_ok       (open_ok[p]),
       .open_slot     (open_slot),
+      .number_issued (number_issued),
       .open_request  (open_request[p]),
       .open_sol      (open_sol[p]),
+      .open_fresh    (open_fresh[p]),
       .row_done      (row_done[p]),
       .framing_error (ev_framing[p]),
       .wr_valid      (wr_valid[p]),
@@ -93,9 +97,11 @@
     .rst_n            (rst_n),
     .open_request     (open_request),
     .open_sol         (open_sol),
+    .open_fresh       (open_fresh),
     .row_done         (row_done),
     .open_ok          (open_ok),
     .open_slot        (open_slot),
+    .number_issued    (number_issued),
     .rec_line0        (rec_line0),
     .line_valid       (line_valid),
     .line_newest      (line_newest),
diff -ruN a/rtl/dpc_line_numbers.sv b/rtl/dpc_line_numbers.sv
--- a/rtl/dpc_line_numbers.sv
+++ b/rtl/dpc_line_numbers.sv
@@ -5,9 +5,11 @@
   // per plane, in the writers' framing cycle
   input  logic [2:0]  open_request,
   input  logic [2:0]  open_sol,
+  input  logic [2:0]  open_fresh,     // a sol that cuts no line short
   input  logic [2:0]  row_done,
-  output logic        open_ok,
+  output logic [2:0]  open_ok,
   output logic [5:0]  open_slot,
+  output logic        number_issued,
   // status
   output logic        rec_line0,
   output logic        line_valid,
@@ -19,20 +21,46 @@
 
   localparam int JOIN_CYCLES = 8;
   localparam int QUIET_CYCLES = 8;
+  localparam int LINE_SPACING = 56;
 
   // NUMBER ISSUE
 
   logic        sampling;           // port registers hold pin samples
   logic [3:0]  quiet_cycles;       // cycles without sol, saturates at 8
   logic [6:0]  since_issue;        // cycles since the last number, saturates at 64
-  logic        issue_ok;
+  logic        spaced;
+  logic [2:0]  candidate;          // an attempt 56 or more cycles after the last number
+  logic [2:0][3:0] tried_age;      // cycles since the plane's last failed candidate, 0 for none
+  logic [2:0]  tried;              // the plane's candidate failed in one of the last 8 cycles
+  logic [2:0]  issue_ok;
   logic        issue;
   logic [15:0] next_number;
+  logic [2:0]  in_newest;          // the plane has opened the newest line
+  logic [2:0]  newest_on_sol;      // and opened it on a sol
 
-  // Line 0 needs a sol after a quiet spell, and later numbers need 64 cycles of spacing.
-  assign issue_ok = line_valid ? since_issue[6] : (quiet_cycles[3] & (|open_sol));
-  assign open_ok = line_window_open | issue_ok;
-  assign issue = (|open_request) & issue_ok;
+  // Line 0 needs a sol after a quiet spell. A later number is issued at a
+  // line start, 56 or more cycles after the last number: on a sol that cuts
+  // no line short, or on another attempt (a beat without sol, or a sol that
+  // cuts its line short) when a second plane tries too, in the same cycle or
+  // in one of the 8 cycles before. One plane's attempt without a fresh sol is
+  // an extra beat, the beat after an early eol or a sol in mid-line, and it
+  // fails whatever the line period.
+  assign spaced = (since_issue >= 7'(LINE_SPACING));
+  assign candidate = open_request & {3{line_valid & spaced}};
+
+  always_comb begin
+    for (int p = 0; p < 3; p++) begin
+      tried[p] = (tried_age[p] != 4'd0);
+      issue_ok[p] = line_valid ? (spaced & (open_fresh[p] | (|((candidate | tried) & ~(3'b001 << p)))))
+                               : (quiet_cycles[3] & (|open_sol));
+    end
+  end
+
+  // A plane may join the newest line again only on a sol, and only if it
+  // opened that line on a beat without sol.
+  assign issue = |(open_request & issue_ok);
+  assign open_ok = {3{issue}} | ({3{line_window_open}} & (~in_newest | (open_sol & ~newest_on_sol)));
+  assign number_issued = issue;
   assign next_number = line_valid ? line_newest + 16'd1 : 16'd0;
   assign open_slot = issue ? next_number[5:0] : line_newest[5:0];
 
@@ -70,21 +98,48 @@
     end
   end
 
+  // A failed candidate counts towards a second plane's attempt for 8 cycles.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tried_age <= '0;
+    end else begin
+      for (int p = 0; p < 3; p++) begin
+        if (issue) begin
+          tried_age[p] <= 4'd0;
+        end else if (candidate[p]) begin
+          tried_age[p] <= 4'd1;
+        end else if (tried[p]) begin
+          tried_age[p] <= (tried_age[p] == 4'(JOIN_CYCLES)) ? 4'd0 : tried_age[p] + 4'd1;
+        end
+      end
+    end
+  end
+
   // PLANE AGE
 
   // Age of each plane's row: 0 newest, 1 the line before, 2 older or none.
   logic [2:0][1:0] plane_age;
   logic [2:0]      opened;
+  logic [2:0]      opened_on_sol;
 
-  assign opened = open_request & {3{open_ok}};
+  assign opened = open_request & open_ok;
+
+  always_comb begin
+    for (int p = 0; p < 3; p++) begin
+      in_newest[p] = (plane_age[p] == 2'd0);
+      newest_on_sol[p] = in_newest[p] & opened_on_sol[p];
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       plane_age <= {3{2'd2}};
+      opened_on_sol <= 3'b000;
     end else begin
       for (int p = 0; p < 3; p++) begin
         if (opened[p]) begin
           plane_age[p] <= 2'd0;
+          opened_on_sol[p] <= open_sol[p];
         end else if (issue & (plane_age[p] != 2'd2)) begin
           plane_age[p] <= plane_age[p] + 2'd1;
         end
@@ -143,10 +198,12 @@
 
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!(line_window_open & issue_ok))
+      assert (!(line_window_open & spaced))
         else $error("join window and new line number overlap");
-      assert (!(issue & line_valid & (since_issue < 7'd64)))
+      assert (!(issue & line_valid & ~spaced))
         else $error("line number issued %0d cycles after the last one", since_issue);
+      assert (!(issue & line_valid & ~(|(open_request & open_fresh)) & ($countones(candidate | tried) < 2)))
+        else $error("line number issued to one plane's attempt without a fresh sol");
     end
   end
 
diff -ruN a/rtl/dpc_line_writer.sv b/rtl/dpc_line_writer.sv
--- a/rtl/dpc_line_writer.sv
+++ b/rtl/dpc_line_writer.sv
@@ -11,8 +11,10 @@
   input  logic        line_valid,
   input  logic        open_ok,
   input  logic [5:0]  open_slot,
+  input  logic        number_issued,
   output logic        open_request,
   output logic        open_sol,
+  output logic        open_fresh,
   output logic        row_done,
   output logic        framing_error,     // registered pulse
   // bank write, one cycle after framing
@@ -77,7 +79,8 @@
   logic         last_beat;
   logic         cut_short;
   logic         ended_short;
-  logic         error_counted;      // this line has already counted its framing error
+  logic         error_counted;      // an error is counted under the newest number
+  logic         error_seen;
   logic         error_now;
 
   assign attempt = beat_sol | (beat_valid & (state == LINE_ENDED));
@@ -90,8 +93,10 @@
   assign cut_short = beat_sol & (state == IN_LINE);
   assign ended_short = write & beat_eol & (beat_index != 5'd31);
 
-  // A line that ended early and then fails to open on its next beat counts one error, not two.
-  assign error_now = cut_short | ended_short | (failed & line_valid & (beat_sol | ~error_counted));
+  // An error counts under the number that is newest at the start of its
+  // cycle, and at most once for each number.
+  assign error_seen = cut_short | ended_short | (failed & line_valid);
+  assign error_now = error_seen & ~error_counted;
 
   always_comb begin
     state_next = state;
@@ -120,18 +125,14 @@
       if (opened) begin
         slot <= open_slot;
       end
-      // A sol that cuts a line short and then fails to open counts once.
       framing_error <= error_now;
-      if (opened) begin
-        error_counted <= ended_short;
-      end else begin
-        error_counted <= error_now | (error_counted & ~beat_sol);
-      end
+      error_counted <= ~number_issued & (error_counted | error_seen);
     end
   end
 
   assign open_request = attempt;
   assign open_sol = beat_sol;
+  assign open_fresh = beat_sol & ~cut_short;
   assign row_done = last_beat;
 
   // WRITE REGISTERS
diff -ruN a/rtl/dpc_patch_fifo.sv b/rtl/dpc_patch_fifo.sv
--- a/rtl/dpc_patch_fifo.sv
+++ b/rtl/dpc_patch_fifo.sv
@@ -254,7 +254,6 @@
       slot_avail <= 1'b0;
       ev_sent <= 1'b0;
       ev_lost <= 4'd0;
-      lost_armed <= 1'b0;
     end else begin
       read_view <= from_gray(read_gray_sync);
       read_prev <= read_view;
@@ -263,11 +262,17 @@
       // drain counts only after a first realign or reservation.
       ev_sent <= (fifo_ready || ((core_state == CORE_DRAIN) && lost_armed)) && (read_view != read_prev);
       ev_lost <= (abort && lost_armed) ? reserved - read_view : 4'd0;
-      // Counts are trusted after a realign or after the first reservation
-      // since core reset. Before that they may be the power-on state.
-      if (slot_take || (core_state == CORE_WAIT)) begin
-        lost_armed <= 1'b1;
-      end
+    end
+  end
+
+  // Counts are trusted after a realign or a reservation, and a core reset
+  // keeps them. A realign already requested when the core leaves its settle
+  // cycles may be the power-on one, whose counts are not yet known.
+  always_ff @(posedge core_clk) begin
+    if (slot_take || (core_state == CORE_WAIT)) begin
+      lost_armed <= 1'b1;
+    end else if ((core_state == CORE_SETTLE) && (core_count == 3'd7) && core_req_sync) begin
+      lost_armed <= 1'b0;
     end
   end
 
