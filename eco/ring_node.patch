--- a/rtl/rtr_ring_node.sv
+++ b/rtl/rtr_ring_node.sv
@@ -24,6 +24,7 @@
 
   logic        acknowledge_sync;
   logic        flag_sync;
+  logic        flag_previous;
 
   logic [7:0]  in_hop;
   logic        in_write;
@@ -63,6 +64,14 @@
   // the synchronized flag goes straight back as its acknowledge
   assign core_reset_flag_acknowledge = flag_sync;
 
+  // A core reset that starts while the core still sees the acknowledge of the last one
+  // can raise its flag for as little as one core cycle, which the node can see one ring
+  // cycle after the last flag fell. No request is raised in that cycle, so the node never
+  // aborts a word whose request the core may already carry out.
+  always_ff @(posedge ring_clk) begin
+    flag_previous <= flag_sync;
+  end
+
   // arriving word
   assign in_hop = ring_in_data[63:56];
   assign in_write = ring_in_data[55];
@@ -86,8 +95,9 @@
     end
   end
 
-  // held word: owned once its request is raised, done once it has its status
-  assign raise = holding & ~owned & ~access_request & ~releasing & ~acknowledge_sync & ~flag_sync;
+  // held word: owned once its request is raised, done once it has its status or is
+  // aborted, and never raised once done
+  assign raise = holding & ~owned & ~done & ~access_request & ~releasing & ~acknowledge_sync & ~flag_sync & ~flag_previous;
   assign word_abort = holding & ~done & flag_sync;
   assign word_complete = owned & ~done & access_request & acknowledge_sync & ~flag_sync;
   assign send = holding & done & ~ring_in_valid;
