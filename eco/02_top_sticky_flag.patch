--- a/rtl/top/decide.sv
+++ b/rtl/top/decide.sv
@@ -17,6 +17,7 @@
 
   input  logic [3:0]       cost_valid,
   input  logic [3:0][36:0] cost_data,
+  input  logic [3:0]       cost_sat,
   output logic [3:0]       sel_valid,
   output logic [3:0][2:0]  sel_data,
 
@@ -93,6 +94,7 @@
   logic             res_valid_q;
   logic [62:0]      res_data_q;
   logic             res_flag_q;
+  logic             sat_flag_q;
   logic [1:0]       res_slot_q;
   logic             res_taken_q;
   logic [1:0]       taken_slot_q;
@@ -324,13 +326,21 @@
     res_taken_q <= pin_rst_n && res_valid_q && res_ready;
   end
 
-  // Bit 63 is a register of its own that loads 0 with every record. Revision
-  // A1 rewires its input to the sticky saturation flag, so it must be kept
-  // through synthesis.
+  // sticky saturation flag, cleared only by reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sat_flag_q <= 1'b0;
+    end else if (|(cost_valid & cost_sat)) begin
+      sat_flag_q <= 1'b1;
+    end
+  end
+
+  // Bit 63 takes the flag only when a record is loaded, so that it stays
+  // fixed while the record waits for res_ready.
   always_ff @(posedge clk) begin
     if (rq_pop) begin
       res_data_q <= record;
-      res_flag_q <= 1'b0;
+      res_flag_q <= sat_flag_q;
       res_slot_q <= head;
     end
     taken_slot_q <= res_slot_q;
--- a/rtl/top/sbt_rdo.sv
+++ b/rtl/top/sbt_rdo.sv
@@ -92,6 +92,7 @@
   logic [68:0]       cand_data;
   logic [3:0]        cost_valid;
   logic [3:0][36:0]  cost_data;
+  logic [3:0]        cost_sat;
   logic [3:0]        sel_valid;
   logic [3:0][2:0]   sel_data;
   logic [3:0]        out_valid;
@@ -208,7 +209,7 @@
     .cand_data  (cand_data),
     .cost_valid (cost_valid[0]),
     .cost_data  (cost_data[0]),
-    .cost_sat   (),
+    .cost_sat   (cost_sat[0]),
     .sel_valid  (sel_valid[0]),
     .sel_data   (sel_data[0]),
     .out_valid  (out_valid[0]),
@@ -232,7 +233,7 @@
     .cand_data  (cand_data),
     .cost_valid (cost_valid[1]),
     .cost_data  (cost_data[1]),
-    .cost_sat   (),
+    .cost_sat   (cost_sat[1]),
     .sel_valid  (sel_valid[1]),
     .sel_data   (sel_data[1]),
     .out_valid  (out_valid[1]),
@@ -256,7 +257,7 @@
     .cand_data  (cand_data),
     .cost_valid (cost_valid[2]),
     .cost_data  (cost_data[2]),
-    .cost_sat   (),
+    .cost_sat   (cost_sat[2]),
     .sel_valid  (sel_valid[2]),
     .sel_data   (sel_data[2]),
     .out_valid  (out_valid[2]),
@@ -280,7 +281,7 @@
     .cand_data  (cand_data),
     .cost_valid (cost_valid[3]),
     .cost_data  (cost_data[3]),
-    .cost_sat   (),
+    .cost_sat   (cost_sat[3]),
     .sel_valid  (sel_valid[3]),
     .sel_data   (sel_data[3]),
     .out_valid  (out_valid[3]),
@@ -309,6 +310,7 @@
     .lanes_idle  (lanes_idle),
     .cost_valid  (cost_valid),
     .cost_data   (cost_data),
+    .cost_sat    (cost_sat),
     .sel_valid   (sel_valid),
     .sel_data    (sel_data),
     .res_valid   (res_valid),
