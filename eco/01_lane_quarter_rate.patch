--- a/rtl/lane/quantizer.sv
+++ b/rtl/lane/quantizer.sv
@@ -3,6 +3,7 @@
   input  logic                rst_n,
 
   input  logic                job_load,
+  input  logic                job_quarter,
   input  logic [5:0]          job_qp,
   input  logic [16:0]         job_lambda,
   input  logic [3:0]          job_cshift,
@@ -61,11 +62,15 @@
     endcase
   end
 
-  // Revision A1 puts a 2:1 select for quarter candidates in front of
-  // lambda_q, so its input must stay a plain load from the job port.
+  // A quarter candidate takes twice the lambda, which doubles its rate term.
+  // The select is built from spare cells in front of lambda_q.
+  logic [16:0] lambda_next;
+
+  assign lambda_next = job_quarter ? {job_lambda[15:0], 1'b0} : job_lambda;
+
   always_ff @(posedge clk) begin
     if (job_load) begin
-      lambda_q <= job_lambda;
+      lambda_q <= lambda_next;
       qs_q <= qs_next;
       per_q <= per_next;
       delta_q <= 17'({10'd0, ls_next} << per_next);
--- a/rtl/lane/quant_path.sv
+++ b/rtl/lane/quant_path.sv
@@ -141,24 +141,25 @@
   logic        bm_sign;
 
   quantizer u_quantizer (
-    .clk        (quant_clk),
-    .rst_n      (rst_n),
-    .job_load   (job_start),
-    .job_qp     (job_qp),
-    .job_lambda (job_lambda),
-    .job_cshift (job_cshift),
-    .job_lsum   (job_lsum),
-    .rate_table (rate_table),
-    .in_valid   (coef_accept),
-    .in_last    (coef_last),
-    .in_coef    (coef_data),
-    .bm_valid   (bm_valid),
-    .bm_last    (bm_last),
-    .bm_metric  (bm_metric),
-    .bm_clipped (bm_clipped),
-    .bm_t0      (bm_t0),
-    .bm_sign    (bm_sign),
-    .active     (quantizer_active)
+    .clk         (quant_clk),
+    .rst_n       (rst_n),
+    .job_load    (job_start),
+    .job_quarter (job_cand[2]),
+    .job_qp      (job_qp),
+    .job_lambda  (job_lambda),
+    .job_cshift  (job_cshift),
+    .job_lsum    (job_lsum),
+    .rate_table  (rate_table),
+    .in_valid    (coef_accept),
+    .in_last     (coef_last),
+    .in_coef     (coef_data),
+    .bm_valid    (bm_valid),
+    .bm_last     (bm_last),
+    .bm_metric   (bm_metric),
+    .bm_clipped  (bm_clipped),
+    .bm_t0       (bm_t0),
+    .bm_sign     (bm_sign),
+    .active      (quantizer_active)
   );
 
   // trellis
@@ -351,6 +352,7 @@
     if (rst_n && checks_armed) begin
       if (job_start) begin
         assert (job_ready);
+        // a quarter's doubled lambda drops bit 16, so it must be 0
         assert (!job_lambda[16]);
       end
       if (coef_accept && coef_last) begin
