The 64-line derivative: 64 lines per plane, so that a record may arrive up to
36 lines after its bottom row, applied after the low-power revision's patches.

- Each plane keeps two RM_IHPSG13_1P_1024x64_c2_bm_bist banks, even and odd
  rows, behind the new wrapper dpc_sram_sp1024x64. Row r is stored in bank
  r[0] at address {r[5:1], beat}, and line r+64 rewrites its slot. The six
  bank instances keep their names, because the floorplan places them by name.
- The writers, the bank arbiter, the read path and the crop engines carry
  10-bit bank addresses and 6-bit slots. The line numbers keep 64 completion
  flags, and the dispatcher reads flag bottom[5:0].
- The head record is dropped as late from a lag of 47 and dispatched up to a
  lag of 46. The last dispatch therefore stays three line numbers ahead of
  the rewrite of the window's top row, as it does with 32 lines.
- The line buffer's read check (no grant of row r once line r+64 has a
  number) and the top's record-to-first-row check follow the new depth and
  limit.

Ports, clock gates, register names, NUM_ENGINES, the queue of 32 records and
the zero rows before line 0 are unchanged. design.json lists the new wrapper
in place of the 512x64 one, which no longer has an instance, and the 1024x64
macro in place of the 512x64 macro.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -4,7 +4,7 @@
     "rtl/dpc_sync.sv",
     "rtl/dpc_reset_sync.sv",
     "rtl/dpc_clock_gate.sv",
-    "rtl/dpc_sram_sp512x64.sv",
+    "rtl/dpc_sram_sp1024x64.sv",
     "rtl/dpc_sram_tp512x32.sv",
     "rtl/dpc_line_writer.sv",
     "rtl/dpc_line_numbers.sv",
@@ -89,7 +89,7 @@
   "spec": "doc/spec.rst",
   "model": "model/dpc_model_pkg.sv",
   "macros": [
-    "RM_IHPSG13_1P_512x64_c2_bm_bist",
+    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
     "RM_IHPSG13_2P_512x32_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
diff -ruN a/rtl/dpc.sv b/rtl/dpc.sv
--- a/rtl/dpc.sv
+++ b/rtl/dpc.sv
@@ -87,13 +87,13 @@
   logic [15:0]                   line_newest;
   logic                          line_wrapped;
   logic                          line_window_open;
-  logic [31:0]                   row_complete;
+  logic [63:0]                   row_complete;
   logic                          wr_busy;
   logic [2:0]                    ev_framing;
 
   logic [NUM_ENGINES-1:0]        rd_req;
   logic [NUM_ENGINES-1:0]        rd_parity;
-  logic [NUM_ENGINES-1:0][8:0]   rd_addr;
+  logic [NUM_ENGINES-1:0][9:0]   rd_addr;
   logic [NUM_ENGINES-1:0][15:0]  rd_row;
   logic [NUM_ENGINES-1:0]        rd_grant;
   logic                          rd_valid;
@@ -397,7 +397,7 @@
 
   assign bound_bottom = rec_data[47:32];
   assign bound_lag = line_newest - bound_bottom;
-  assign bound_fresh = line_valid && !bound_lag[15] && (bound_lag < 16'd15);
+  assign bound_fresh = line_valid && !bound_lag[15] && (bound_lag < 16'd47);
   assign bound_column = rec_data[31:24];
   assign bound_two_words = (bound_column <= 8'd8) || (bound_column >= 8'd248) || (bound_column[2:0] == 3'd0);
 
@@ -409,7 +409,7 @@
                     && fifo_ready
                     && cfg_capture_en
                     && bound_fresh
-                    && row_complete[bound_bottom[4:0]]
+                    && row_complete[bound_bottom[5:0]]
                     && (line_wrapped || (bound_bottom >= 16'd15))
                     && !wr_busy;
 
diff -ruN a/rtl/dpc_bank_arbiter.sv b/rtl/dpc_bank_arbiter.sv
--- a/rtl/dpc_bank_arbiter.sv
+++ b/rtl/dpc_bank_arbiter.sv
@@ -11,12 +11,12 @@
   // engine requests
   input  logic [NUM_ENGINES-1:0]         rd_req,
   input  logic [NUM_ENGINES-1:0]         rd_parity,
-  input  logic [NUM_ENGINES-1:0][8:0]    rd_addr,
+  input  logic [NUM_ENGINES-1:0][9:0]    rd_addr,
   output logic [NUM_ENGINES-1:0]         rd_grant,
   // granted read toward the bank registers
   output logic                           read_go,
   output logic                           read_parity,
-  output logic [8:0]                     read_addr,
+  output logic [9:0]                     read_addr,
   output logic [1:0]                     read_engine
 );
 
@@ -70,10 +70,10 @@
 
   always_comb begin
     read_parity = 1'b0;
-    read_addr = 9'd0;
+    read_addr = 10'd0;
     for (int e = 0; e < NUM_ENGINES; e++) begin
       read_parity = read_parity | (rd_grant[e] & rd_parity[e]);
-      read_addr = read_addr | ({9{rd_grant[e]}} & rd_addr[e]);
+      read_addr = read_addr | ({10{rd_grant[e]}} & rd_addr[e]);
     end
   end
 
diff -ruN a/rtl/dpc_crop.sv b/rtl/dpc_crop.sv
--- a/rtl/dpc_crop.sv
+++ b/rtl/dpc_crop.sv
@@ -21,7 +21,7 @@
 
   output logic [NUM_ENGINES-1:0]        rd_req,
   output logic [NUM_ENGINES-1:0]        rd_parity,
-  output logic [NUM_ENGINES-1:0][8:0]   rd_addr,
+  output logic [NUM_ENGINES-1:0][9:0]   rd_addr,
   output logic [NUM_ENGINES-1:0][15:0]  rd_row,
   input  logic [NUM_ENGINES-1:0]        rd_grant,
   input  logic                          rd_valid,
diff -ruN a/rtl/dpc_crop_engine.sv b/rtl/dpc_crop_engine.sv
--- a/rtl/dpc_crop_engine.sv
+++ b/rtl/dpc_crop_engine.sv
@@ -22,7 +22,7 @@
 
   output logic         rd_req,
   output logic         rd_parity,
-  output logic [8:0]   rd_addr,
+  output logic [9:0]   rd_addr,
   output logic [15:0]  rd_row,
   input  logic         rd_grant,
   input  logic         rd_valid,
@@ -59,7 +59,7 @@
   logic                               fill_first;
 
   logic [1:0][4:0]                    cursor;           // next row of each index parity, 16 and up when done
-  logic [1:0][4:0]                    row_low;          // bank slot of each cursor row
+  logic [1:0][5:0]                    row_low;          // bank slot of each cursor row
   logic [1:0][1:0]                    word_next;
   logic [1:0][4:0]                    word_addr;
   logic [1:0]                         open;
@@ -173,7 +173,7 @@
 
   assign rd_req = can[0] | can[1];
   assign rd_parity = ~bottom[0] ^ choice;
-  assign rd_addr = {row_low[choice][4:1], word_addr[choice]};
+  assign rd_addr = {row_low[choice][5:1], word_addr[choice]};
   assign rd_row = bottom - 16'd15 + 16'(cursor[choice][3:0]);
 
   assign request_go = rd_req & rd_grant;
@@ -451,8 +451,8 @@
         fill_left <= 6'(load_zero_rows) * 6'd3 + 6'd1;
         fill_header <= 1'b1;
         fill_first <= 1'b0;
-        row_low[0] <= load_bottom[4:0] + 5'd17 + cursor_start[0];
-        row_low[1] <= load_bottom[4:0] + 5'd17 + cursor_start[1];
+        row_low[0] <= load_bottom[5:0] + 6'd49 + {1'b0, cursor_start[0]};
+        row_low[1] <= load_bottom[5:0] + 6'd49 + {1'b0, cursor_start[1]};
         word_next <= '0;
         word_addr[0] <= load_c0[7:3];
         word_addr[1] <= load_c0[7:3];
@@ -483,7 +483,7 @@
       if (request_go) begin
         if (request_last) begin
           cursor[choice] <= cursor_step[choice];
-          row_low[choice] <= row_low[choice] + 5'd2;
+          row_low[choice] <= row_low[choice] + 6'd2;
           word_next[choice] <= 2'd0;
           word_addr[choice] <= c0[7:3];
           open[choice] <= 1'b0;
diff -ruN a/rtl/dpc_dispatch.sv b/rtl/dpc_dispatch.sv
--- a/rtl/dpc_dispatch.sv
+++ b/rtl/dpc_dispatch.sv
@@ -14,7 +14,7 @@
   input  logic [15:0]            line_newest,
   input  logic                   line_wrapped,
   input  logic                   line_window_open,
-  input  logic [31:0]            row_complete,
+  input  logic [63:0]            row_complete,
   input  logic [NUM_ENGINES-1:0] eng_free,
   output logic [NUM_ENGINES-1:0] eng_load,
   output logic [15:0]            load_bottom,
@@ -105,8 +105,8 @@
   assign head_row = head_record[47:32];
   assign head_column = head_record[31:24];
   assign head_lag = line_newest - head_row;
-  assign head_late = head_lag > 16'd14;
-  assign head_complete = row_complete[head_row[4:0]];
+  assign head_late = head_lag > 16'd46;
+  assign head_complete = row_complete[head_row[5:0]];
   assign head_final = (head_lag > 16'd1) || (head_lag == 16'd1 && !line_window_open);
   assign resources = (|eng_free) & slot_avail & fifo_ready & ~abort;
 
diff -ruN a/rtl/dpc_line_buffer.sv b/rtl/dpc_line_buffer.sv
--- a/rtl/dpc_line_buffer.sv
+++ b/rtl/dpc_line_buffer.sv
@@ -23,13 +23,13 @@
   output logic [15:0]                   line_newest,
   output logic                          line_wrapped,
   output logic                          line_window_open,
-  output logic [31:0]                   row_complete,
+  output logic [63:0]                   row_complete,
   output logic                          wr_busy,
   output logic [2:0]                    ev_framing,
   // engine reads
   input  logic [NUM_ENGINES-1:0]        rd_req,
   input  logic [NUM_ENGINES-1:0]        rd_parity,
-  input  logic [NUM_ENGINES-1:0][8:0]   rd_addr,
+  input  logic [NUM_ENGINES-1:0][9:0]   rd_addr,
   input  logic [NUM_ENGINES-1:0][15:0]  rd_row,
   output logic [NUM_ENGINES-1:0]        rd_grant,
   // plane buses
@@ -47,13 +47,13 @@
   logic [2:0]        pix_eol;
   logic [2:0][63:0]  pix_data;
   logic              open_ok;
-  logic [4:0]        open_slot;
+  logic [5:0]        open_slot;
   logic [2:0]        open_request;
   logic [2:0]        open_sol;
   logic [2:0]        row_done;
   logic [2:0]        wr_valid;
   logic [2:0]        wr_parity;
-  logic [2:0][8:0]   wr_addr;
+  logic [2:0][9:0]   wr_addr;
   logic [2:0][63:0]  wr_data;
 
   assign pix_valid = {pix_diff_valid, pix_ref_valid, pix_test_valid};
@@ -108,7 +108,7 @@
 
   logic       read_go;
   logic       read_parity;
-  logic [8:0] read_addr;
+  logic [9:0] read_addr;
   logic [1:0] read_engine;
   logic [1:0] wr_parity_busy;     // bit q: a plane writes parity q this cycle
 
@@ -134,7 +134,7 @@
 
   logic [2:0][1:0]       bank_enable;
   logic [2:0][1:0]       bank_write;
-  logic [2:0][1:0][8:0]  bank_addr;
+  logic [2:0][1:0][9:0]  bank_addr;
   logic [2:0][63:0]      bank_wdata;
   logic [2:0][1:0][63:0] bank_rdata;
   logic [2:0][63:0]      rd_data;
@@ -167,7 +167,7 @@
 
   // BANKS
 
-  dpc_sram_sp512x64 u_test_even (
+  dpc_sram_sp1024x64 u_test_even (
     .clk    (clk),
     .enable (bank_enable[0][0]),
     .write  (bank_write[0][0]),
@@ -176,7 +176,7 @@
     .rdata  (bank_rdata[0][0])
   );
 
-  dpc_sram_sp512x64 u_test_odd (
+  dpc_sram_sp1024x64 u_test_odd (
     .clk    (clk),
     .enable (bank_enable[0][1]),
     .write  (bank_write[0][1]),
@@ -185,7 +185,7 @@
     .rdata  (bank_rdata[0][1])
   );
 
-  dpc_sram_sp512x64 u_ref_even (
+  dpc_sram_sp1024x64 u_ref_even (
     .clk    (clk),
     .enable (bank_enable[1][0]),
     .write  (bank_write[1][0]),
@@ -194,7 +194,7 @@
     .rdata  (bank_rdata[1][0])
   );
 
-  dpc_sram_sp512x64 u_ref_odd (
+  dpc_sram_sp1024x64 u_ref_odd (
     .clk    (clk),
     .enable (bank_enable[1][1]),
     .write  (bank_write[1][1]),
@@ -203,7 +203,7 @@
     .rdata  (bank_rdata[1][1])
   );
 
-  dpc_sram_sp512x64 u_diff_even (
+  dpc_sram_sp1024x64 u_diff_even (
     .clk    (clk),
     .enable (bank_enable[2][0]),
     .write  (bank_write[2][0]),
@@ -212,7 +212,7 @@
     .rdata  (bank_rdata[2][0])
   );
 
-  dpc_sram_sp512x64 u_diff_odd (
+  dpc_sram_sp1024x64 u_diff_odd (
     .clk    (clk),
     .enable (bank_enable[2][1]),
     .write  (bank_write[2][1]),
@@ -223,7 +223,7 @@
 
   // CHECKS
 
-  // Row r may be read only while line r+32 has not opened, since its first beat rewrites the slot.
+  // Row r may be read only while line r+64 has not opened, since its first beat rewrites the slot.
   for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_read_check
     logic [15:0] read_distance;
 
@@ -231,11 +231,11 @@
 
     always_ff @(posedge clk) begin
       if (rst_n & rd_grant[e]) begin
-        assert (line_valid & (read_distance < 16'd32))
+        assert (line_valid & (read_distance < 16'd64))
           else $error("engine %0d read row %0d with line %0d open", e, rd_row[e], line_newest);
       end
       if (rst_n & rd_req[e]) begin
-        assert ((rd_parity[e] == rd_row[e][0]) & (rd_addr[e][8:5] == rd_row[e][4:1]))
+        assert ((rd_parity[e] == rd_row[e][0]) & (rd_addr[e][9:5] == rd_row[e][5:1]))
           else $error("engine %0d read address does not match row %0d", e, rd_row[e]);
       end
     end
diff -ruN a/rtl/dpc_line_numbers.sv b/rtl/dpc_line_numbers.sv
--- a/rtl/dpc_line_numbers.sv
+++ b/rtl/dpc_line_numbers.sv
@@ -7,14 +7,14 @@
   input  logic [2:0]  open_sol,
   input  logic [2:0]  row_done,
   output logic        open_ok,
-  output logic [4:0]  open_slot,
+  output logic [5:0]  open_slot,
   // status
   output logic        rec_line0,
   output logic        line_valid,
   output logic [15:0] line_newest,
   output logic        line_wrapped,
   output logic        line_window_open,
-  output logic [31:0] row_complete
+  output logic [63:0] row_complete
 );
 
   localparam int JOIN_CYCLES = 8;
@@ -34,7 +34,7 @@
   assign open_ok = line_window_open | issue_ok;
   assign issue = (|open_request) & issue_ok;
   assign next_number = line_valid ? line_newest + 16'd1 : 16'd0;
-  assign open_slot = issue ? next_number[4:0] : line_newest[4:0];
+  assign open_slot = issue ? next_number[5:0] : line_newest[5:0];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -99,7 +99,7 @@
   logic [2:0] done_previous;
   logic [2:0] merged_newest;
   logic [2:0] merged_previous;
-  logic [4:0] previous_slot;
+  logic [5:0] previous_slot;
 
   always_comb begin
     for (int p = 0; p < 3; p++) begin
@@ -108,7 +108,7 @@
     end
   end
 
-  assign previous_slot = line_newest[4:0] - 5'd1;
+  assign previous_slot = line_newest[5:0] - 6'd1;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -125,14 +125,14 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      row_complete <= 32'd0;
+      row_complete <= 64'd0;
     end else begin
-      for (int s = 0; s < 32; s++) begin
-        if (issue & (next_number[4:0] == 5'(s))) begin
+      for (int s = 0; s < 64; s++) begin
+        if (issue & (next_number[5:0] == 6'(s))) begin
           row_complete[s] <= 1'b0;
-        end else if ((&merged_newest) & (line_newest[4:0] == 5'(s))) begin
+        end else if ((&merged_newest) & (line_newest[5:0] == 6'(s))) begin
           row_complete[s] <= 1'b1;
-        end else if ((&merged_previous) & (previous_slot == 5'(s))) begin
+        end else if ((&merged_previous) & (previous_slot == 6'(s))) begin
           row_complete[s] <= 1'b1;
         end
       end
diff -ruN a/rtl/dpc_line_writer.sv b/rtl/dpc_line_writer.sv
--- a/rtl/dpc_line_writer.sv
+++ b/rtl/dpc_line_writer.sv
@@ -10,7 +10,7 @@
   // line numbering
   input  logic        line_valid,
   input  logic        open_ok,
-  input  logic [4:0]  open_slot,
+  input  logic [5:0]  open_slot,
   output logic        open_request,
   output logic        open_sol,
   output logic        row_done,
@@ -18,7 +18,7 @@
   // bank write, one cycle after framing
   output logic        wr_valid,
   output logic        wr_parity,
-  output logic [8:0]  wr_addr,
+  output logic [9:0]  wr_addr,
   output logic [63:0] wr_data
 );
 
@@ -67,13 +67,13 @@
   frame_state_t state;
   frame_state_t state_next;
   logic [4:0]   beat_count;
-  logic [4:0]   slot;               // row[4:0] of the line being written
+  logic [5:0]   slot;               // row[5:0] of the line being written
   logic         attempt;
   logic         opened;
   logic         failed;
   logic         write;
   logic [4:0]   beat_index;
-  logic [4:0]   write_slot;
+  logic [5:0]   write_slot;
   logic         last_beat;
   logic         cut_short;
   logic         ended_short;
@@ -109,7 +109,7 @@
     if (!rst_n) begin
       state <= DROPPING;
       beat_count <= 5'd0;
-      slot <= 5'd0;
+      slot <= 6'd0;
       framing_error <= 1'b0;
       error_counted <= 1'b0;
     end else begin
@@ -157,7 +157,7 @@
   );
 
   always_ff @(posedge write_clk) begin
-    wr_addr <= {write_slot[4:1], beat_index};
+    wr_addr <= {write_slot[5:1], beat_index};
     wr_data <= beat_data;
   end
 
diff -ruN a/rtl/dpc_read_path.sv b/rtl/dpc_read_path.sv
--- a/rtl/dpc_read_path.sv
+++ b/rtl/dpc_read_path.sv
@@ -6,17 +6,17 @@
   // writes, one per plane
   input  logic [2:0]              wr_valid,
   input  logic [2:0]              wr_parity,
-  input  logic [2:0][8:0]         wr_addr,
+  input  logic [2:0][9:0]         wr_addr,
   input  logic [2:0][63:0]        wr_data,
   // granted read
   input  logic                    read_go,
   input  logic                    read_parity,
-  input  logic [8:0]              read_addr,
+  input  logic [9:0]              read_addr,
   input  logic [1:0]              read_engine,
   // bank pins, indexed [plane][parity]
   output logic [2:0][1:0]         bank_enable,
   output logic [2:0][1:0]         bank_write,
-  output logic [2:0][1:0][8:0]    bank_addr,
+  output logic [2:0][1:0][9:0]    bank_addr,
   output logic [2:0][63:0]        bank_wdata,     // shared by the two banks of a plane
   input  logic [2:0][1:0][63:0]   bank_rdata,
   // plane buses
diff -ruN a/rtl/dpc_sram_sp1024x64.sv b/rtl/dpc_sram_sp1024x64.sv
--- /dev/null
+++ b/rtl/dpc_sram_sp1024x64.sv
@@ -0,0 +1,36 @@
+// Single-port 1024x64 SRAM for one line buffer bank.
+module dpc_sram_sp1024x64 (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        write,
+  input  logic [9:0]  addr,
+  input  logic [63:0] wdata,
+  output logic [63:0] rdata
+);
+
+  logic read;
+
+  // REN stays low on a write, so the output keeps the last word read.
+  assign read = enable & ~write;
+
+  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (enable),
+    .A_WEN       (write),
+    .A_REN       (read),
+    .A_ADDR      (addr),
+    .A_DIN       (wdata),
+    .A_DLY       (1'b1),
+    .A_DOUT      (rdata),
+    .A_BM        ({64{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (10'd0),
+    .A_BIST_DIN  (64'd0),
+    .A_BIST_BM   (64'd0)
+  );
+
+endmodule
