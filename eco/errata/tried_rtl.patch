The line numbering's failed attempts in a block of their own: each plane's
issue_ok reads the tried flag of every plane, so tried is written in one
always_comb block and read in the next. Simulation then sees a second
plane's attempt in one of the 8 cycles after a failed one as the netlist
does, whichever plane comes first. Applied after rtl.patch or
lines64_rtl.patch, whose dpc_line_numbers it changes in the same lines.
diff -ruN a/rtl/dpc_line_numbers.sv b/rtl/dpc_line_numbers.sv
--- a/rtl/dpc_line_numbers.sv
+++ b/rtl/dpc_line_numbers.sv
@@ -51,6 +51,13 @@
   always_comb begin
     for (int p = 0; p < 3; p++) begin
       tried[p] = (tried_age[p] != 4'd0);
+    end
+  end
+
+  // Each plane's issue_ok reads every plane's tried, so tried is written in
+  // a block of its own.
+  always_comb begin
+    for (int p = 0; p < 3; p++) begin
       issue_ok[p] = line_valid ? (spaced & (open_fresh[p] | (|((candidate | tried) & ~(3'b001 << p)))))
                                : (quiet_cycles[3] & (|open_sol));
     end
