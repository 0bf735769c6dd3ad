--- a/rtl/rtr_switch_alloc.sv
+++ b/rtl/rtr_switch_alloc.sv
@@ -51,8 +51,15 @@
   logic [NUM_PORTS-1:0][VW-1:0] candidate_out_vc;
 
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_pointer;
-  logic [NUM_PORTS-1:0][1:0] loss_count;
-  logic [NUM_PORTS-1:0] aged;
+  logic [NUM_PORTS-1:0][NUM_VCS-1:0][1:0] loss_count;
+  logic [NUM_PORTS-1:0][NUM_VCS-1:0] aged;
+  logic [NUM_PORTS-1:0][NUM_VCS-1:0] eligible;
+  logic [NUM_PORTS-1:0] aged_request;
+  logic [NUM_PORTS-1:0][NUM_VCS-1:0] advance;
+  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] aged_waiting;
+  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] aged_grant;
+  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] aged_pointer;
+  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] first_waiting;
   logic [NUM_PORTS-1:0] buffered_high;
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] beats;
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0] win;
@@ -102,16 +109,18 @@
   end
 
   // input stage
-  // Buffered heads come first, round robin among vcs. The bypass candidate takes the input
-  // only when no buffered head can request.
+  // Buffered heads come first, aged heads before young ones, round robin among vcs. The
+  // bypass candidate takes the input only when no buffered head can request.
   always_comb begin
     for (int i = 0; i < NUM_PORTS; i++) begin
       any_buffered[i] = |buffered_request[i];
+      aged_request[i] = |(buffered_request[i] & aged[i]);
+      eligible[i] = buffered_request[i] & (aged[i] | {NUM_VCS{!aged_request[i]}});
       for (int a = 0; a < NUM_VCS; a++) begin
-        vc_win[i][a] = buffered_request[i][a];
+        vc_win[i][a] = eligible[i][a];
         for (int b = 0; b < NUM_VCS; b++) begin
           if (b != a) begin
-            vc_win[i][a] = vc_win[i][a] & (!buffered_request[i][b] | comes_before(8'(vc_pointer[i]), NUM_VCS, a, b));
+            vc_win[i][a] = vc_win[i][a] & (!eligible[i][b] | comes_before(8'(vc_pointer[i]), NUM_VCS, a, b));
           end
         end
       end
@@ -142,11 +151,12 @@
 
   // output stage
   // At an output that a bypass can reach, an aged buffered request beats a bypass, and a
-  // bypass beats any other buffered request. Within a class, and at every other output,
-  // the order is round robin from the output's pointer.
+  // bypass beats any other buffered request. Among aged requests the first waiting input
+  // goes first. Within the classes, and at every other output, the order is round robin
+  // from the output's pointer.
   always_comb begin
     for (int i = 0; i < NUM_PORTS; i++) begin
-      buffered_high[i] = aged[i] & any_buffered[i];
+      buffered_high[i] = aged_request[i];
     end
     for (int o = 0; o < NUM_PORTS; o++) begin
       for (int i = 0; i < NUM_PORTS; i++) begin
@@ -154,8 +164,11 @@
           beats[o][i][j] = comes_before(8'(output_pointer[o]), NUM_PORTS, i, j);
           if (output_has_bypass(o)) begin
             beats[o][i][j] = (buffered_high[i] & !buffered_high[j])
+                           | (buffered_high[i] & buffered_high[j] & first_waiting[o][i])
+                           | (buffered_high[i] & buffered_high[j] & !first_waiting[o][j] & beats[o][i][j])
                            | (is_straight(i, o) & bypass_go[i] & !buffered_high[j] & !(is_straight(j, o) & bypass_go[j]))
-                           | (buffered_high[i] == buffered_high[j] && (is_straight(i, o) & bypass_go[i]) == (is_straight(j, o) & bypass_go[j]) && beats[o][i][j]);
+                           | (!buffered_high[i] & !buffered_high[j]
+                              && (is_straight(i, o) & bypass_go[i]) == (is_straight(j, o) & bypass_go[j]) && beats[o][i][j]);
           end
         end
       end
@@ -223,16 +236,62 @@
     end
   end
 
-  // age guard: four refusals in a row of an input's buffered request
+  // age guard
+  // Each head counts the cycles in which it can request and is refused. The count holds
+  // while the head has no credit, so a credit that comes and goes cannot clear it, and the
+  // fourth refusal ages the head until its grant.
+  always_comb begin
+    for (int i = 0; i < NUM_PORTS; i++) begin
+      for (int v = 0; v < NUM_VCS; v++) begin
+        advance[i][v] = vc_win[i][v] & granted[i] & any_buffered[i];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < NUM_PORTS; i++) begin
-      if (!reset_n || !any_buffered[i] || granted[i]) begin
-        loss_count[i] <= '0;
-        aged[i] <= 1'b0;
-      end else begin
-        loss_count[i] <= loss_count[i] + {1'b0, loss_count[i] != 2'd3};
-        aged[i] <= aged[i] | loss_count[i] == 2'd3;
+      for (int v = 0; v < NUM_VCS; v++) begin
+        if (!reset_n || head_request[i][v] == '0 || advance[i][v]) begin
+          loss_count[i][v] <= '0;
+          aged[i][v] <= 1'b0;
+        end else if (buffered_request[i][v] && !aged[i][v]) begin
+          loss_count[i][v] <= loss_count[i][v] + 1'b1;
+          aged[i][v] <= loss_count[i][v] == 2'd3;
+        end
+      end
+    end
+  end
+
+  // aged order at each output that a bypass reaches
+  // An input waits at an output while one of its aged heads routes there, with or without
+  // credit. The aged pointer moves past the first waiting input at or after it only when
+  // that input is granted with an aged head, so a grant made while a waiting head has no
+  // credit never sends its turn round the ring again. Only the first waiting input takes
+  // precedence from it, so a waiting head without credit holds up no other aged request.
+  always_comb begin
+    for (int o = 0; o < NUM_PORTS; o++) begin
+      for (int i = 0; i < NUM_PORTS; i++) begin
+        aged_waiting[o][i] = 1'b0;
+        for (int v = 0; v < NUM_VCS; v++) begin
+          aged_waiting[o][i] = aged_waiting[o][i] | (aged[i][v] & head_request[i][v][o]);
+        end
+      end
+      first_waiting[o] = NUM_PORTS'(round_robin(8'(aged_waiting[o]), 8'(aged_pointer[o]), NUM_PORTS));
+      aged_grant[o] = win[o] & first_waiting[o] & buffered_high;
+    end
+  end
+
+  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_aged_order
+    if (output_has_bypass(o)) begin : g_pointer
+      always_ff @(posedge clk) begin
+        if (!reset_n) begin
+          aged_pointer[o] <= NUM_PORTS'(1);
+        end else if (|aged_grant[o]) begin
+          aged_pointer[o] <= {aged_grant[o][NUM_PORTS-2:0], aged_grant[o][NUM_PORTS-1]};
+        end
       end
+    end else begin : g_no_pointer
+      assign aged_pointer[o] = '0;
     end
   end
 
@@ -272,6 +331,18 @@
 
       output_pointer_moved: assert property (@(posedge clk) disable iff (!reset_n)
         $past(|win[o]) && (requesters & ~$past(win[o])) != '0 |-> (win[o] & $past(win[o])) == '0);
+    end else begin : g_aged_check
+      logic [NUM_PORTS-1:0] requesters;
+
+      always_comb begin
+        for (int i = 0; i < NUM_PORTS; i++) begin
+          requesters[i] = target[i][o];
+        end
+      end
+
+      // the first waiting input's aged request wins whenever it is made
+      first_waiting_wins: assert property (@(posedge clk) disable iff (!reset_n)
+        (first_waiting[o] & buffered_high & requesters) != '0 |-> win[o] == first_waiting[o]);
     end
   end
 
@@ -287,7 +358,11 @@
     input_one_grant: assert property (@(posedge clk) disable iff (!reset_n) $onehot0(grants));
 
     vc_pointer_moved: assert property (@(posedge clk) disable iff (!reset_n)
-      $past(granted[i] && any_buffered[i]) && (buffered_request[i] & ~$past(vc_win[i])) != '0 |-> (vc_win[i] & $past(vc_win[i])) == '0);
+      $past(granted[i] && any_buffered[i]) && (eligible[i] & ~$past(vc_win[i])) != '0 |-> (vc_win[i] & $past(vc_win[i])) == '0);
+
+    // an aged head that can request takes the input before any young one
+    aged_heads_first: assert property (@(posedge clk) disable iff (!reset_n)
+      aged_request[i] |-> (vc_win[i] & aged[i]) != '0);
   end
 
 endmodule
