Late change of the RTL, with saturating sketch adders, the slice's meter-saturated bit and its read bit at the top

--- a/rtl/slice/sketch_row.sv
+++ b/rtl/slice/sketch_row.sv
@@ -23,6 +23,7 @@
   input  logic        s5_live,
   input  logic [13:0] s3_length,
 
+  output logic        s3_carry,
   output logic [31:0] s4_counter
 );
 
@@ -49,6 +50,7 @@
   logic [3:0]  s2_select;
   logic [63:0] s3_base;
   logic [31:0] s3_counter;
+  logic [31:0] s3_total;
   logic [31:0] s3_sum;
   logic [63:0] s3_result;
 
@@ -118,9 +120,10 @@
                     | ({32{s3_select[1]}} & s3_word[63:32])
                     | ({32{s3_select[0]}} & s3_word[31:0]);
 
-  // S3 adder, wrapping
+  // S3 adder, saturating at all ones
   always_comb begin
-    s3_sum = s3_counter + {18'd0, s3_length};
+    {s3_carry, s3_total} = {1'b0, s3_counter} + {19'd0, s3_length};
+    s3_sum = s3_total | {32{s3_carry}};
   end
 
   // S3 half merge
--- a/rtl/slice/sketch_meter.sv
+++ b/rtl/slice/sketch_meter.sv
@@ -22,7 +22,10 @@
   output logic [31:0] s5_estimate,
   output logic [63:0] s5_desc,
   output logic [7:0]  s5_index,
-  output logic        s5_gen
+  output logic        s5_gen,
+
+  input  logic        saturated_clear,
+  output logic        saturated
 );
 
   logic        s1_gen;
@@ -50,6 +53,9 @@
   logic        s4_live;
   logic        s5_live;
 
+  logic [SKETCH_ROWS-1:0] s3_carry;
+  logic        meter_saturated_q;
+
   logic [31:0] s4_counter [SKETCH_ROWS];
   logic [5:0]  less;
   logic [3:0]  smallest;
@@ -142,10 +148,25 @@
       .s4_live    (s4_live),
       .s5_live    (s5_live),
       .s3_length  (s3_desc[D_LEN_LSB +: 14]),
+      .s3_carry   (s3_carry[row]),
       .s4_counter (s4_counter[row])
     );
   end
 
+  // The bit is set at the end of S3 by a live add that carries out in any row. The set wins over a clear at the
+  // same edge, so no saturation goes unreported, and the epoch pulse leaves the bit alone.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      meter_saturated_q <= 1'b0;
+    end else if (s3_live && (s3_carry != '0)) begin
+      meter_saturated_q <= 1'b1;
+    end else if (saturated_clear) begin
+      meter_saturated_q <= 1'b0;
+    end
+  end
+
+  assign saturated = meter_saturated_q;
+
   // S4 minimum of the four rows: all six compares side by side, then a one-hot pick (ties to the lower row)
   assign less[0] = s4_counter[1] < s4_counter[0];
   assign less[1] = s4_counter[2] < s4_counter[0];
--- a/rtl/slice/dispatcher_slice.sv
+++ b/rtl/slice/dispatcher_slice.sv
@@ -92,7 +92,6 @@
   logic [5:0]  table_occupancy;
 
   assign scan_out = '0;
-  assign status_spare = 1'b0;
 
   // Local copies of the resets, bypassed in test mode so that the pins control them
   always_ff @(posedge clk) begin
@@ -116,21 +115,23 @@
   );
 
   sketch_meter u_sketch (
-    .clk         (clk),
-    .rst_n       (local_rst_n),
-    .cfg_epoch   (cfg_epoch),
-    .s0_advance  (s0_advance),
-    .s0_desc     (s0_desc),
-    .s0_index    (alloc_index),
-    .s0_gen      (alloc_gen),
-    .s1_valid    (s1_valid),
-    .s1_desc     (s1_desc),
-    .s1_index    (s1_index),
-    .s5_valid    (s5_valid),
-    .s5_estimate (s5_estimate),
-    .s5_desc     (s5_desc),
-    .s5_index    (s5_index),
-    .s5_gen      (s5_gen)
+    .clk             (clk),
+    .rst_n           (local_rst_n),
+    .cfg_epoch       (cfg_epoch),
+    .s0_advance      (s0_advance),
+    .s0_desc         (s0_desc),
+    .s0_index        (alloc_index),
+    .s0_gen          (alloc_gen),
+    .s1_valid        (s1_valid),
+    .s1_desc         (s1_desc),
+    .s1_index        (s1_index),
+    .s5_valid        (s5_valid),
+    .s5_estimate     (s5_estimate),
+    .s5_desc         (s5_desc),
+    .s5_index        (s5_index),
+    .s5_gen          (s5_gen),
+    .saturated_clear (status_spare_clear),
+    .saturated       (status_spare)
   );
 
   elephant_table #(
--- a/rtl/top/core_regs.sv
+++ b/rtl/top/core_regs.sv
@@ -30,9 +30,7 @@
   output logic [1:0]                       status_sel,
   output logic                             status_north,
   input  logic [PORTS/2-1:0][31:0]         column_status,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [PORTS-1:0]                 status_spare,
-  // verilator lint_on UNUSEDSIGNAL
   output logic [PORTS-1:0][4:0]            status_clear,
   output logic [PORTS-1:0]                 status_spare_clear,
 
@@ -333,9 +331,10 @@
     end
   end
 
-  // Bit 24 of SLICE_STATE is the spare status bit and reads 0 in this revision.
+  // Bit 24 of SLICE_STATE is the slice's meter-saturated bit. It comes straight from the slice's spare output
+  // rather than through the column stages, and is sampled by the read data register in step 5.
   assign slice_status = column_status[slice_index[SLICE_W-1:1]];
-  assign spare_read = (slice_offset[1:0] == SLICE_STATE) ? 1'b0 : slice_status[24];
+  assign spare_read = (slice_offset[1:0] == SLICE_STATE) ? status_spare[slice_index] : slice_status[24];
   assign slice_word = {slice_status[31:25], spare_read, slice_status[23:0]};
 
   // read data and ack
