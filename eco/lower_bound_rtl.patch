--- a/rtl/btl_compare_array.sv
+++ b/rtl/btl_compare_array.sv
@@ -39,11 +39,7 @@
   logic [63:0] high_key_q;
   logic range_q;
 
-  // Kept unread for the lower-bound ECO, which ORs it into the inner-node
-  // carry-in. Synthesis must keep this flop.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic lower_bound_q;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   btl_clock_gate u_key_gate (
     .clk      (clk),
@@ -62,8 +58,11 @@
   // compares
   // The carry out of separator + ~key + carry_in is (separator > key) or
   // (carry_in and separator == key). The carry-in is the leaf flag from node
-  // memory 5, two columns away from the comparators, so it enters last.
+  // memory 5, two columns away from the comparators, so it enters last. A
+  // lower-bound query sets it at inner nodes too, so an equal key descends
+  // left and the descent ends in the leaf of the first of a run of equal keys.
   logic node_leaf;
+  logic low_carry_in;
   logic [3:0] node_count;
   logic [63:0] separator [SEPARATORS_PER_PASS];
   logic [SEPARATORS_PER_PASS-1:0] low_greater;
@@ -73,6 +72,7 @@
 
   assign node_leaf = node[N_LEAF];
   assign node_count = node[N_COUNT +: 4];
+  assign low_carry_in = node_leaf | lower_bound_q;
 
   for (genvar i = 0; i < SEPARATORS_PER_PASS; i++) begin : g_comparator
     if (SEPARATORS_PER_PASS + i < KEYS) begin : g_shared
@@ -84,7 +84,7 @@
 
     assign low_greater[i] = separator[i] > low_key_q;
     assign low_equal[i] = separator[i] == low_key_q;
-    assign low_carry[i] = low_greater[i] | (node_leaf & low_equal[i]);
+    assign low_carry[i] = low_greater[i] | (low_carry_in & low_equal[i]);
     assign high_carry[i] = separator[i] > high_key_q;
   end
 
