--- a/rtl/mse_mon.sv
+++ b/rtl/mse_mon.sv
@@ -39,6 +39,8 @@
   logic [11:0] count_last;
   logic        take;
   logic        skip;
+  logic [7:0]  silence;
+  logic        timeout;
   logic        finish;
   logic        store;
   logic [4:0]  store_pair;
@@ -97,6 +99,19 @@
   assign take = enable && !skip && square_valid && square_tag == pair;
   assign {low_carry, low_next} = {1'b0, sum_low} + 25'(square);
 
+  // timeout of a silent pair
+  // A pair whose port runs but sends no valid vectors is left after 256
+  // cycles without a take, and its result is not written.
+  assign timeout = enable && !skip && !take && silence == 8'd255;
+
+  always_ff @(posedge clk)
+    if (rst || restart)
+      silence <= 8'd0;
+    else if (skip || take || timeout)
+      silence <= 8'd0;
+    else if (enable)
+      silence <= silence + 8'd1;
+
   always_ff @(posedge clk)
     if (rst || restart) begin
       pair <= 5'd0;
@@ -111,13 +126,16 @@
       store <= finish;
       carry <= 1'b0;
       sum_high <= sum_high + 11'(carry);
-      if (store || skip) begin
+      if (store || skip || timeout) begin
         sum_low <= 24'd0;
         sum_high <= 11'd0;
       end
       if (skip) begin
         pair <= {pair[4:2] + 3'd1, 2'd0};
         count <= 12'd0;
+      end else if (timeout) begin
+        pair <= pair + 5'd1;
+        count <= 12'd0;
       end else if (take) begin
         sum_low <= low_next;
         carry <= low_carry;
