Clock gates for the registers that load every cycle, applied after the
high-water mark's patches. The figures are sign-off's instance power of
1.1-base on the workload (doc/power_plan.rst); an ungated register costs 4 to
6 uW at 115 MHz, one behind a closed gate about 0.8 uW.

- u_read_path bank_word (384 registers, 2.09 mW): loads only in the cycle its
  bank's read data settles. The enable comes from the fetch registers, so the
  read from the macro, the block's binding path, gains no multiplexer.
- u_read_path bank_wdata (192, 1.11 mW) and bank_addr (54, 0.34 mW): load only
  for a write of their plane or an access of their bank; the macro ignores
  them while MEN is low.
- the writers' wr_data and wr_addr (219, 1.25 mW): load only with a write.
- the writers' beat_data (192, 1.16 mW): its hold multiplexer on pix_valid
  becomes a clock gate.
- u_counters count_* (104, 0.50 mW, most never toggling): each counter's
  clock runs only on its event.
- u_counters snap_data and snap_high_water (108, 0.52 mW): load once for
  each snapshot request.

Every gate is the project's wrapper on the kit's gate, with its test enable
on scan_en, so shift reaches every register. The top's ports are unchanged;
the line buffer and the counters take scan_en.

diff -ru a/rtl/dpc.sv b/rtl/dpc.sv
--- a/rtl/dpc.sv
+++ b/rtl/dpc.sv
@@ -159,6 +159,7 @@
   ) u_line_buffer (
     .clk              (core_clk),
     .rst_n            (core_rst_sync_n),
+    .scan_en          (scan_en),
     .pix_test_valid   (pix_test_valid),
     .pix_test_sol     (pix_test_sol),
     .pix_test_eol     (pix_test_eol),
@@ -313,6 +314,7 @@
   dpc_counters u_counters (
     .clk             (core_clk),
     .rst_n           (core_rst_sync_n),
+    .scan_en         (scan_en),
     .ev_accepted     (ev_accepted),
     .ev_sent         (ev_sent),
     .ev_late         (ev_late),
diff -ru a/rtl/dpc_counters.sv b/rtl/dpc_counters.sv
--- a/rtl/dpc_counters.sv
+++ b/rtl/dpc_counters.sv
@@ -2,6 +2,7 @@
 module dpc_counters (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         ev_accepted,
   input  logic         ev_sent,
   input  logic         ev_late,
@@ -30,26 +31,60 @@
   // Counters wrap and are never cleared by a capture, so a snapshot that the
   // ring discards costs no event.
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      count_accepted <= '0;
-      count_sent <= '0;
-      count_late <= '0;
-      count_invalid <= '0;
-      count_lost <= '0;
-      count_framing_test <= '0;
-      count_framing_ref <= '0;
-      count_framing_diff <= '0;
-    end else begin
-      count_accepted <= count_accepted + {15'd0, ev_accepted};
-      count_sent <= count_sent + {15'd0, ev_sent};
-      count_late <= count_late + {15'd0, ev_late};
-      count_invalid <= count_invalid + {15'd0, ev_invalid};
-      count_lost <= count_lost + {12'd0, ev_lost};
-      count_framing_test <= count_framing_test + {7'd0, ev_framing[0]};
-      count_framing_ref <= count_framing_ref + {7'd0, ev_framing[1]};
-      count_framing_diff <= count_framing_diff + {7'd0, ev_framing[2]};
-    end
+  // Each counter's clock runs only on its event
+  logic [7:0] count_event;
+  logic [7:0] count_clk;
+
+  assign count_event = {ev_framing[2], ev_framing[1], ev_framing[0], |ev_lost,
+                        ev_invalid, ev_late, ev_sent, ev_accepted};
+
+  for (genvar i = 0; i < 8; i++) begin : g_count_gate
+    dpc_clock_gate u_count_gate (
+      .clk       (clk),
+      .enable    (count_event[i]),
+      .scan_en   (scan_en),
+      .gated_clk (count_clk[i])
+    );
+  end
+
+  always_ff @(posedge count_clk[0] or negedge rst_n) begin
+    if (!rst_n) count_accepted <= '0;
+    else count_accepted <= count_accepted + 16'd1;
+  end
+
+  always_ff @(posedge count_clk[1] or negedge rst_n) begin
+    if (!rst_n) count_sent <= '0;
+    else count_sent <= count_sent + 16'd1;
+  end
+
+  always_ff @(posedge count_clk[2] or negedge rst_n) begin
+    if (!rst_n) count_late <= '0;
+    else count_late <= count_late + 16'd1;
+  end
+
+  always_ff @(posedge count_clk[3] or negedge rst_n) begin
+    if (!rst_n) count_invalid <= '0;
+    else count_invalid <= count_invalid + 16'd1;
+  end
+
+  always_ff @(posedge count_clk[4] or negedge rst_n) begin
+    if (!rst_n) count_lost <= '0;
+    else count_lost <= count_lost + {12'd0, ev_lost};
+  end
+
+  always_ff @(posedge count_clk[5] or negedge rst_n) begin
+    if (!rst_n) count_framing_test <= '0;
+    else count_framing_test <= count_framing_test + 8'd1;
+  end
+
+  always_ff @(posedge count_clk[6] or negedge rst_n) begin
+    if (!rst_n) count_framing_ref <= '0;
+    else count_framing_ref <= count_framing_ref + 8'd1;
+  end
+
+  always_ff @(posedge count_clk[7] or negedge rst_n) begin
+    if (!rst_n) count_framing_diff <= '0;
+    else count_framing_diff <= count_framing_diff + 8'd1;
   end
 
   // SNAPSHOT HANDSHAKE
@@ -81,19 +116,27 @@
   end
 
   // The snapshot has no reset. The ring samples it while the acknowledge is
-  // high, and a core reset at that moment must not change it.
-  always_ff @(posedge clk) begin
-    if (snap_req_sync && snap_settle[4] && !snap_ack) begin
-      snap_data <= {count_accepted,
-                    count_sent,
-                    count_late,
-                    count_invalid,
-                    count_lost,
-                    count_framing_test,
-                    count_framing_ref,
-                    count_framing_diff};
-      snap_high_water <= high_water;
-    end
+  // high, and a core reset at that moment must not change it. It loads once
+  // for each request, behind a clock gate.
+  logic snap_clk;
+
+  dpc_clock_gate u_snap_gate (
+    .clk       (clk),
+    .enable    (snap_req_sync && snap_settle[4] && !snap_ack),
+    .scan_en   (scan_en),
+    .gated_clk (snap_clk)
+  );
+
+  always_ff @(posedge snap_clk) begin
+    snap_data <= {count_accepted,
+                  count_sent,
+                  count_late,
+                  count_invalid,
+                  count_lost,
+                  count_framing_test,
+                  count_framing_ref,
+                  count_framing_diff};
+    snap_high_water <= high_water;
   end
 
 endmodule
diff -ru a/rtl/dpc_line_buffer.sv b/rtl/dpc_line_buffer.sv
--- a/rtl/dpc_line_buffer.sv
+++ b/rtl/dpc_line_buffer.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          scan_en,
   input  logic                          pix_test_valid,
   input  logic                          pix_test_sol,
   input  logic                          pix_test_eol,
@@ -64,6 +65,7 @@
     dpc_line_writer u_writer (
       .clk           (clk),
       .rst_n         (rst_n),
+      .scan_en       (scan_en),
       .pix_valid     (pix_valid[p]),
       .pix_sol       (pix_sol[p]),
       .pix_eol       (pix_eol[p]),
@@ -140,6 +142,7 @@
   dpc_read_path u_read_path (
     .clk         (clk),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .wr_valid    (wr_valid),
     .wr_parity   (wr_parity),
     .wr_addr     (wr_addr),
diff -ru a/rtl/dpc_line_writer.sv b/rtl/dpc_line_writer.sv
--- a/rtl/dpc_line_writer.sv
+++ b/rtl/dpc_line_writer.sv
@@ -2,6 +2,7 @@
 module dpc_line_writer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        pix_valid,
   input  logic        pix_sol,
   input  logic        pix_eol,
@@ -47,10 +48,18 @@
   end
 
   // Only valid beats load the data, so idle pins do not toggle the write path.
-  always_ff @(posedge clk) begin
-    if (pix_valid) begin
-      beat_data <= pix_data;
-    end
+  // The registers sit behind a clock gate rather than a hold multiplexer.
+  logic beat_clk;
+
+  dpc_clock_gate u_beat_gate (
+    .clk       (clk),
+    .enable    (pix_valid),
+    .scan_en   (scan_en),
+    .gated_clk (beat_clk)
+  );
+
+  always_ff @(posedge beat_clk) begin
+    beat_data <= pix_data;
   end
 
   // FRAMING
@@ -137,7 +146,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Address and data load only with a write, behind a clock gate.
+  logic write_clk;
+
+  dpc_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
     wr_addr <= {write_slot[4:1], beat_index};
     wr_data <= beat_data;
   end
diff -ru a/rtl/dpc_read_path.sv b/rtl/dpc_read_path.sv
--- a/rtl/dpc_read_path.sv
+++ b/rtl/dpc_read_path.sv
@@ -2,6 +2,7 @@
 module dpc_read_path (
   input  logic                    clk,
   input  logic                    rst_n,
+  input  logic                    scan_en,
   // writes, one per plane
   input  logic [2:0]              wr_valid,
   input  logic [2:0]              wr_parity,
@@ -52,13 +53,35 @@
     end
   end
 
-  // Address and data load every cycle because the macro ignores them while MEN is low.
-  always_ff @(posedge clk) begin
-    for (int p = 0; p < 3; p++) begin
-      for (int q = 0; q < 2; q++) begin
+  // Address and data load only for an access of their bank or plane, each
+  // behind a clock gate; the macro ignores them while MEN is low.
+  for (genvar p = 0; p < 3; p++) begin : g_plane_in
+    logic wdata_clk;
+
+    dpc_clock_gate u_wdata_gate (
+      .clk       (clk),
+      .enable    (wr_valid[p]),
+      .scan_en   (scan_en),
+      .gated_clk (wdata_clk)
+    );
+
+    always_ff @(posedge wdata_clk) begin
+      bank_wdata[p] <= wr_data[p];
+    end
+
+    for (genvar q = 0; q < 2; q++) begin : g_bank_in
+      logic addr_clk;
+
+      dpc_clock_gate u_addr_gate (
+        .clk       (clk),
+        .enable    (write_hit[p][q] | read_hit[q]),
+        .scan_en   (scan_en),
+        .gated_clk (addr_clk)
+      );
+
+      always_ff @(posedge addr_clk) begin
         bank_addr[p][q] <= write_hit[p][q] ? wr_addr[p] : read_addr;
       end
-      bank_wdata[p] <= wr_data[p];
     end
   end
 
@@ -98,11 +121,26 @@
 
   // OUTPUT REGISTERS
 
-  // The macro output holds between reads, so the registers load every cycle without an enable.
+  // Each bank's output registers load only in the cycle its read data settles.
+  // The gate's enable comes from registers, so the read from the macro keeps
+  // its whole cycle and gains no multiplexer.
   logic [2:0][1:0][63:0] bank_word;
 
-  always_ff @(posedge clk) begin
-    bank_word <= bank_rdata;
+  for (genvar p = 0; p < 3; p++) begin : g_plane_out
+    for (genvar q = 0; q < 2; q++) begin : g_bank_out
+      logic word_clk;
+
+      dpc_clock_gate u_word_gate (
+        .clk       (clk),
+        .enable    (fetch_valid & (fetch_parity == q[0])),
+        .scan_en   (scan_en),
+        .gated_clk (word_clk)
+      );
+
+      always_ff @(posedge word_clk) begin
+        bank_word[p][q] <= bank_rdata[p][q];
+      end
+    end
   end
 
   always_comb begin
