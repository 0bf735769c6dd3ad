--- a/rtl/rtr_ring_node.sv
+++ b/rtl/rtr_ring_node.sv
@@ -86,8 +86,9 @@
     end
   end
 
-  // held word: owned once its request is raised, done once it has its status
-  assign raise = holding & ~owned & ~access_request & ~releasing & ~acknowledge_sync & ~flag_sync;
+  // held word: owned once its request is raised, done once it has its status or is
+  // aborted, and never raised once done
+  assign raise = holding & ~owned & ~done & ~access_request & ~releasing & ~acknowledge_sync & ~flag_sync;
   assign word_abort = holding & ~done & flag_sync;
   assign word_complete = owned & ~done & access_request & acknowledge_sync & ~flag_sync;
   assign send = holding & done & ~ring_in_valid;
