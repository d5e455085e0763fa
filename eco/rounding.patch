diff --git a/rtl/part/bfly_lane.sv b/rtl/part/bfly_lane.sv
index 3758c05..427bd17 100644
--- a/rtl/part/bfly_lane.sv
+++ b/rtl/part/bfly_lane.sv
@@ -324,9 +324,12 @@ module bfly_lane
   end
 
   // SCALER
-  // Shift right by 15 + extra with truncation; the extra is 3 for the chirp
-  // multiply, 2 + sh for the filter stage and sh for the butterflies. The
-  // choice is registered one-hot, so the scaler is a single AND-OR level.
+  // Shift right by 15 + extra, rounding half to even; the extra is 3 for the
+  // chirp multiply, 2 + sh for the filter stage and sh for the butterflies.
+  // The choice is registered one-hot, so the shift is a single AND-OR level,
+  // and the increment follows it in the same cycle. Whether to round up is
+  // decided a cycle earlier, beside E4, so that the dropped bits need no
+  // register.
   logic [2:0] extra;
   logic [4:0] scale_sel;
 
@@ -346,13 +349,47 @@ module bfly_lane
     end
   end
 
-  function automatic logic [15:0] scale(logic [37:0] value, logic [4:0] select);
+  // Up when the dropped bits are over one half, or exactly one half with an
+  // odd kept LSB.
+  function automatic logic round_up(logic [37:0] value, logic [4:0] select);
+    logic sticky;
+    logic up;
+    up = 1'b0;
+    for (int k = 0; k < 5; k++) begin
+      sticky = |(value & ((38'd1 << (14 + k)) - 38'd1));
+      up = up | (select[k] & value[14 + k] & (value[15 + k] | sticky));
+    end
+    return up;
+  endfunction
+
+  logic round_a_re;
+  logic round_a_im;
+  logic round_b_re;
+  logic round_b_im;
+
+  always_ff @(posedge lane_clk) begin
+    if (!rst_n) begin
+      round_a_re <= 1'b0;
+      round_a_im <= 1'b0;
+      round_b_re <= 1'b0;
+      round_b_im <= 1'b0;
+    end else begin
+      round_a_re <= round_up(value_a_re, 5'd1 << extra);
+      round_a_im <= round_up(value_a_im, 5'd1 << extra);
+      round_b_re <= round_up(value_b_re, 5'd1 << extra);
+      round_b_im <= round_up(value_b_im, 5'd1 << extra);
+    end
+  end
+
+  // A rounded result of 2^15 would wrap. The block scaling leaves that
+  // headroom, and the reference model stops on any value outside 16 bits.
+  function automatic logic [15:0] scale(logic [37:0] value, logic [4:0] select, logic up);
     logic [15:0] result;
     result = '0;
     for (int k = 0; k < 5; k++) begin
       result = result | (value[15 + k +: 16] & {16{select[k]}});
     end
-    return result;
+    return result + 16'(up);
   endfunction
 
   always_ff @(posedge lane_clk) begin
@@ -362,10 +399,10 @@ module bfly_lane
       out_b_re <= '0;
       out_b_im <= '0;
     end else begin
-      out_a_re <= scale(e4_a_re, scale_sel);
-      out_a_im <= scale(e4_a_im, scale_sel);
-      out_b_re <= scale(e4_b_re, scale_sel);
-      out_b_im <= scale(e4_b_im, scale_sel);
+      out_a_re <= scale(e4_a_re, scale_sel, round_a_re);
+      out_a_im <= scale(e4_a_im, scale_sel, round_a_im);
+      out_b_re <= scale(e4_b_re, scale_sel, round_b_re);
+      out_b_im <= scale(e4_b_im, scale_sel, round_b_im);
     end
   end
 
diff --git a/tb/prach_tb.sv b/tb/prach_tb.sv
index a3bf146..b947399 100644
--- a/tb/prach_tb.sv
+++ b/tb/prach_tb.sv
@@ -1190,6 +1190,7 @@ module prach_tb;
     report_latency("dft139_cycles", 139, 1'b0, 1'b0);
     report_latency("symbol_cycles", 139, 1'b1, 1'b0);
     report_latency("dft839_cycles", 839, 1'b0, 1'b0);
+    u_check.report_scaler_error();
   endtask
 
   // Runs the case until every partition has sent its first `limit` blocks and
diff --git a/tb/tb_result_checker.sv b/tb/tb_result_checker.sv
index 2b5a55c..72a2c08 100644
--- a/tb/tb_result_checker.sv
+++ b/tb/tb_result_checker.sv
@@ -36,6 +36,15 @@ module tb_result_checker #(
   int longest_hold;
   int hold_length;
 
+  // SCALER ERRORS
+  // Where the case gives them (scaler.hex), each block's count of scaled
+  // values and the sum of their errors in 2^-20 LSB. A block adds its share
+  // only when it arrives equal to the model.
+  logic [95:0] scaler_lines [BLOCKS];
+  logic        scaler_given;
+  longint      scaler_error_sum;
+  longint      scaler_values;
+
   // BLOCKS OUTSIDE THE CASE
   // Once peers is set, a block that the case does not hold must equal, but for
   // its partition field, the other partitions' block of the same antenna,
@@ -77,6 +86,9 @@ module tb_result_checker #(
     for (int i = 0; i < (1 << 17); i++) begin
       key_block[i] = -1;
     end
+    scaler_given = 1'b0;
+    scaler_error_sum = 0;
+    scaler_values = 0;
     peers = 1'b0;
     peer_received = 0;
     peer_used = 0;
@@ -117,6 +129,7 @@ module tb_result_checker #(
     int i;
     int part;
     int antenna;
+    int scaler_file;
     logic [16:0] key;
 
     if (count > DEPTH) begin
@@ -125,6 +138,12 @@ module tb_result_checker #(
     end
     $readmemh($sformatf("%s/expect.hex", directory), lines);
     line_count = count;
+    scaler_file = $fopen($sformatf("%s/scaler.hex", directory), "r");
+    scaler_given = scaler_file != 0;
+    if (scaler_given) begin
+      $fclose(scaler_file);
+      $readmemh($sformatf("%s/scaler.hex", directory), scaler_lines);
+    end
 
     i = 0;
     while (i < line_count && block_count < BLOCKS) begin
@@ -154,6 +173,8 @@ module tb_result_checker #(
     required_seen = 0;
     received = 0;
     current_length = 0;
+    scaler_error_sum = 0;
+    scaler_values = 0;
     for (int b = 0; b < block_count; b++) begin
       block_seen[b] = 1'b0;
       block_done_cycle[b] = -1;
@@ -315,6 +336,18 @@ module tb_result_checker #(
     end else if (first_bad >= 0) begin
       fail($sformatf("%s differs from the model at word %0d: 0x%016h, expected 0x%016h", header_text(header),
                      first_bad, current[first_bad], lines[block_start[b] + first_bad][63:0]));
+    end else if (scaler_given) begin
+      scaler_error_sum += longint'(scaler_lines[b][63:0]);
+      scaler_values += longint'(scaler_lines[b][95:64]);
+    end
+  endfunction
+
+  // Mean scaler error in LSB over the blocks of this pass that arrived equal
+  // to the model, and the number of values it covers.
+  function automatic void report_scaler_error();
+    if (scaler_given && scaler_values > 0) begin
+      $display("FIGURE scaler_mean_error_lsb %.7f", real'(scaler_error_sum) / real'(scaler_values) / 1048576.0);
+      $display("FIGURE scaler_values %0d", scaler_values);
     end
   endfunction
 
diff --git a/tests/unit/engine/run.py b/tests/unit/engine/run.py
index a98a127..70e744e 100755
--- a/tests/unit/engine/run.py
+++ b/tests/unit/engine/run.py
@@ -15,6 +15,8 @@ sys.path.insert(0, str(ROOT / "model"))
 import czt  # noqa: E402
 import tables  # noqa: E402
 
+czt.set_rounding("even")
+
 RTL = [
     "rtl/common/prach_coef_pkg.sv",
     "rtl/part/engine_pkg.sv",
diff --git a/tests/unit/part/gen_smoke.py b/tests/unit/part/gen_smoke.py
index 5d952fa..44b2d54 100644
--- a/tests/unit/part/gen_smoke.py
+++ b/tests/unit/part/gen_smoke.py
@@ -11,6 +11,8 @@ import czt  # noqa: E402
 import frontend  # noqa: E402
 import tables  # noqa: E402
 
+czt.set_rounding("even")
+
 FORMAT = 8
 CP_LEN = 288
 SYMBOL = 2192
