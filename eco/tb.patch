diff -ruN a/tb/rtr_link_models.sv b/tb/rtr_link_models.sv
--- a/tb/rtr_link_models.sv	2026-12-22 20:22:42.633875665 +0000
+++ b/tb/rtr_link_models.sv	2026-12-22 20:22:42.636484526 +0000
@@ -224,6 +224,11 @@
     int occupied[8];
     int pending[8];
     int next_vc;
+
+    // a VC's credits may be held back, or returned only in cycles where cycle % period == phase
+    bit return_held[8];
+    int return_period[8];
+    int return_phase[8];
     bit router_restart_seen;
     bit router_restart_reg;
     bit credit_returned;
@@ -251,6 +256,9 @@
         shadow_avail[v] = 0;
         shadow_in_use[v] = 0;
         limit_high[v] = CREDIT_MAX;
+        return_held[v] = 0;
+        return_period[v] = 0;
+        return_phase[v] = 0;
       end
       forward_delay = 0;
       backward_delay = 0;
@@ -313,6 +321,28 @@
       limit_high[vc] = new_limit;
     endfunction
 
+    function void hold_credits(int vc);
+      return_held[vc] = 1;
+    endfunction
+
+    // A VC on a pattern returns at most one credit in each of its slots, and takes the
+    // slot ahead of the other VCs, so that its credits reach the router on time.
+    function void credit_pattern(int vc, int period, int phase);
+      return_held[vc] = 0;
+      return_period[vc] = period;
+      return_phase[vc] = phase;
+    endfunction
+
+    function void release_credits(int vc);
+      credit_pattern(vc, 0, 0);
+    endfunction
+
+    function bit may_return(longint cycle, int vc);
+      if (return_held[vc])
+        return 0;
+      return return_period[vc] == 0 || cycle % return_period[vc] == return_phase[vc];
+    endfunction
+
     // a misbehaving neighbour that returns credits it does not owe
     function void give_extra(int vc, int count);
       pending[vc] += count;
@@ -444,16 +474,22 @@
         for (int v = 0; v < num_vcs; v++)
           pending[v] = depth[v] - occupied[v];
       end else if (!own_restart() && !stalled) begin
-        for (int i = 0; i < num_vcs; i++) begin
+        int chosen;
+        chosen = -1;
+        for (int v = 0; v < num_vcs; v++)
+          if (pending[v] > 0 && return_period[v] > 0 && may_return(cycle, v))
+            chosen = v;
+        for (int i = 0; i < num_vcs && chosen < 0; i++) begin
           int v;
           v = (next_vc + i) % num_vcs;
-          if (pending[v] > 0) begin
-            pending[v]--;
-            beat.valid = 1;
-            beat.vc = v;
-            next_vc = (v + 1) % num_vcs;
-            break;
-          end
+          if (pending[v] > 0 && may_return(cycle, v))
+            chosen = v;
+        end
+        if (chosen >= 0) begin
+          pending[chosen]--;
+          beat.valid = 1;
+          beat.vc = chosen;
+          next_vc = (chosen + 1) % num_vcs;
         end
       end
 
diff -ruN a/tb/trunkfish_rtr_tb.sv b/tb/trunkfish_rtr_tb.sv
--- a/tb/trunkfish_rtr_tb.sv	2026-12-22 20:22:42.634662309 +0000
+++ b/tb/trunkfish_rtr_tb.sv	2026-12-22 20:59:41.330717763 +0000
@@ -566,6 +566,17 @@
     return pick_destination(here, in_port, out_port, 0, dest_x, dest_y);
   endfunction
 
+  // VC code of a flit's next hop at the router's own place
+  function automatic int outgoing_vc(int in_port, int out_port, int vc);
+    place_t here;
+    int dateline;
+    here = registers.place();
+    if (out_port == PORT_LC)
+      return vc;
+    dateline = hop_wraps(here, out_port) | (keeps_dateline(in_port, out_port) && vc % 2 == 1);
+    return 2 * (vc / 2) + dateline;
+  endfunction
+
   // status 2 is allowed in core reset and up to 12 ring cycles after it
   function automatic bit core_reset_recent();
     return !rst_n || ring.sent_cycle - reset_rise_ring < 13;
@@ -613,6 +624,7 @@
   int traffic_realistic = 70;
   int traffic_hot_port = -1;
   int traffic_queue_limit = 8;
+  int traffic_quiet_port = -1;
 
   function automatic int random_output(int in_port);
     int out_port;
@@ -633,7 +645,7 @@
   always @(posedge clk) begin
     if (traffic_on) begin
       for (int p = 0; p < NUM_PORTS; p++) begin
-        if (senders[p].queue.size() >= traffic_queue_limit)
+        if (p == traffic_quiet_port || senders[p].queue.size() >= traffic_queue_limit)
           continue;
         if (rng.chance(traffic_load)) begin
           int out_port;
@@ -1094,10 +1106,12 @@
     endtask
 
     // Two turning flits wait against a straight stream and share one credit of their
-    // outgoing VC (limit 1). The first ages and wins, so the second, two cycles younger,
-    // presents no request until that credit comes back and its age count starts again from
-    // 0: it loses four more times and is at the pins 9 cycles after the credit was on crd_in.
-    task age_lost_without_request(int out_port, int stream_in, int first_in, int second_in);
+    // outgoing VC (limit 1). The first ages and wins, so the second, two cycles younger, has
+    // been refused 3 times (in its first three cycles as a head) when the credit goes. The
+    // head keeps that count while it waits without a credit, so the credit on crd_in in
+    // cycle c brings its fourth refusal in c + 2 against the stream's bypass, the aged
+    // request wins over the next bypass in c + 3, and the flit is at the pins in c + 6.
+    task age_kept_without_credit(int out_port, int stream_in, int first_in, int second_in);
       int out_vc;
       int first;
       int second;
@@ -1123,10 +1137,10 @@
       if (!departed_cycle.exists(first) || !departed_cycle.exists(second))
         fail($sformatf("flits of %s and %s sharing one credit of %s did not both leave",
                        port_name(first_in), port_name(second_in), port_name(out_port)));
-      else if (departed_cycle[second] != credit_cycle + 9)
-        fail($sformatf("flit of %s left %s %0d cycles after the credit it waited for, expected 9",
+      else if (departed_cycle[second] != credit_cycle + 6)
+        fail($sformatf("flit of %s left %s %0d cycles after the credit it waited for, expected 6",
                        port_name(second_in), port_name(out_port), departed_cycle[second] - credit_cycle));
-      settle(200, "age count without a request");
+      settle(200, "refusals kept without a credit");
       reg_write(addr_limit(out_port, out_vc), 63);
     endtask
 
@@ -1151,7 +1165,658 @@
       settle(100, "aged against young request at xp");
     endtask
 
+    task wait_departed(int tags[$], int timeout, string what);
+      longint start;
+      bit left;
+      start = cycle;
+      left = 0;
+      while (!left && cycle - start < timeout) begin
+        @(posedge clk);
+        left = 1;
+        foreach (tags[i])
+          if (!departed_cycle.exists(tags[i]))
+            left = 0;
+      end
+      if (!left)
+        fail($sformatf("%s: flits still held after %0d cycles", what, timeout));
+    endtask
+
+    // The neighbour keeps back the credits of one outgoing VC and the router spends all but
+    // keep of them, so that the bench decides when that VC can request again.
+    task drain_credits(int out_port, int in_port, int vc, int keep);
+      int out_vc;
+      int tags[$];
+      out_vc = outgoing_vc(in_port, out_port, vc);
+      receivers[out_port].hold_credits(out_vc);
+      for (int i = 0; i < receivers[out_port].depth[out_vc] - keep; i++)
+        tags.push_back(send_to(in_port, out_port, vc, 0));
+      wait_departed(tags, 200, $sformatf("credits of %s VC %0d", port_name(out_port), out_vc));
+    endtask
+
+    // Every head of an input counts its own refusals, and aged heads take the input first in
+    // the order of its VC pointer. A lone grant of VC 0 of waiting_in leaves the output's
+    // pointer just after waiting_in and its VC pointer on VC 1. The five other inputs send
+    // one flit each in cycle t and win in t + 2 to t + 6. The heads of waiting_in on VC 3,
+    // 2 and 1 arrive in t, t + 1 and t + 2 and are refused until its turn in t + 7, when
+    // VC 3 and VC 2 are aged and VC 1 has three refusals. VC 2 wins in t + 7, VC 3 in t + 8
+    // and VC 1, aged by then, in t + 9.
+    task aged_heads_first(int out_port, int waiting_in);
+      int others[$];
+      longint start;
+      expect_latency(send_to(waiting_in, out_port, 0, 0), 5);
+      settle(60, $sformatf("pointers of %s after %s", port_name(out_port), port_name(waiting_in)));
+
+      for (int k = 1; k < NUM_PORTS; k++)
+        if ((waiting_in + k) % NUM_PORTS != out_port)
+          others.push_back((waiting_in + k) % NUM_PORTS);
+      start = cycle + 2;
+      foreach (others[k])
+        expect_latency(send_to(others[k], out_port, 0, 0, start), 5 + k);
+      expect_latency(send_to(waiting_in, out_port, 3, 0, start), 11);
+      expect_latency(send_to(waiting_in, out_port, 2, 0, start + 1), 9);
+      expect_latency(send_to(waiting_in, out_port, 1, 0, start + 2), 10);
+      settle(100, $sformatf("aged heads of %s at %s", port_name(waiting_in), port_name(out_port)));
+    endtask
+
+    // Two inputs age in the same cycle at an output that a bypass reaches. The first waiting
+    // input goes first, and it is taken from the aged pointer, not from the output's pointer.
+    // A primer that ages alone and is granted leaves the aged pointer on the input after the
+    // primer, so the first of the two from there wins in t + 6 (9 cycles to the pins). Its
+    // grant moves the aged pointer past it, and the other, now the first waiting input,
+    // follows in t + 7.
+    task aged_tie(int out_port, int stream_in, int primer_in, int first_in, int second_in);
+      longint start;
+      int first_tag;
+      int second_tag;
+      bit first_ahead;
+      start = cycle + 2;
+      for (int i = 0; i < 14; i++)
+        cap_latency(send_to(stream_in, out_port, 2 + i % 2, 1, start + i), 5);
+      expect_latency(send_to(primer_in, out_port, 0, 0, start + 2), 9);
+      settle(100, $sformatf("aged pointer of %s after %s", port_name(out_port),
+                            port_name(primer_in)));
+
+      first_ahead = 1;
+      for (int p = (primer_in + 1) % NUM_PORTS; p != first_in; p = (p + 1) % NUM_PORTS)
+        if (p == second_in)
+          first_ahead = 0;
+      start = cycle + 2;
+      for (int i = 0; i < 16; i++) begin
+        int tag;
+        tag = send_to(stream_in, out_port, 2 + i % 2, 1, start + i);
+        if (i < 7)
+          expect_latency(tag, 4);
+      end
+      first_tag = send_to(first_in, out_port, 0, 0, start + 2);
+      second_tag = send_to(second_in, out_port, 0, 0, start + 2);
+      expect_latency(first_tag, first_ahead ? 9 : 10);
+      expect_latency(second_tag, first_ahead ? 10 : 9);
+      settle(100, $sformatf("aged tie of %s and %s at %s", port_name(first_in),
+                            port_name(second_in), port_name(out_port)));
+    endtask
+
+    // The aged pointer moves to the input after an aged input that is granted as the first
+    // waiting one. walk lists inputs in falling port order, so that each step's pointer
+    // has to come round the ring to reach the next one. A lone aging of input k leaves the
+    // pointer on k + 1, and in a tie of k with the next input of the walk above it that
+    // input is the first waiting one and goes first (9 and 10 cycles to the pins), which
+    // leaves the pointer on k + 1 again.
+    task aged_walk(int out_port, int stream_in, int walk[$], int vcs[$]);
+      foreach (walk[s]) begin
+        int k;
+        int above;
+        longint start;
+        k = walk[s];
+        above = walk[s == 0 ? walk.size() - 1 : s - 1];
+
+        // lone aging
+        start = cycle + 2;
+        for (int i = 0; i < 10; i++)
+          void'(send_to(stream_in, out_port, 2 + i % 2, 1, start + i));
+        expect_latency(send_to(k, out_port, vcs[s], 0, start + 2), 9);
+        settle(100, $sformatf("lone aging of %s VC %0d at %s", port_name(k), vcs[s],
+                              port_name(out_port)));
+
+        // tie with the input above
+        start = cycle + 2;
+        for (int i = 0; i < 10; i++)
+          void'(send_to(stream_in, out_port, 2 + i % 2, 1, start + i));
+        expect_latency(send_to(above, out_port, (vcs[s] + 1) % NUM_VCS, 0, start + 2), 9);
+        expect_latency(send_to(k, out_port, (vcs[s] + 2) % NUM_VCS, 0, start + 2), 10);
+        settle(100, $sformatf("aged pointer of %s after %s", port_name(out_port), port_name(k)));
+      end
+    endtask
+
+    // Two heads wait for the same outgoing VC without its credit: a straight flit that
+    // could not bypass and a turning one. Neither is refused meanwhile, so both are young
+    // when the credit comes back, and the output's pointer, set by a lone grant of primer_in,
+    // gives the first credit to the turning head (at the pins 5 cycles after the credit on
+    // crd_in) and the next one to the straight head.
+    task credit_tie(int out_port, int straight_in, int turn_in, int primer_in);
+      int out_vc;
+      int straight_tag;
+      int turn_tag;
+      longint released;
+      longint credit_cycle;
+      out_vc = outgoing_vc(straight_in, out_port, 0);
+      if (outgoing_vc(turn_in, out_port, 0) != out_vc)
+        fail($sformatf("credit tie at %s: the two heads use different VCs", port_name(out_port)));
+      drain_credits(out_port, turn_in, 0, 0);
+      expect_latency(send_to(primer_in, out_port, 2, 0), 5);
+      wait_cycles(12);
+
+      straight_tag = send_to(straight_in, out_port, 0, 1, cycle + 2);
+      turn_tag = send_to(turn_in, out_port, 0, 0, cycle + 2);
+      wait_cycles(20);
+      released = cycle;
+      receivers[out_port].release_credits(out_vc);
+      while (credit_in_at[out_port][out_vc] < released && cycle - released < 20)
+        @(posedge clk);
+      credit_cycle = credit_in_at[out_port][out_vc];
+      wait_departed('{straight_tag, turn_tag}, 60, "heads sharing a returned credit");
+      if (departed_cycle.exists(turn_tag) && departed_cycle[turn_tag] != credit_cycle + 5)
+        fail($sformatf("flit of %s left %s %0d cycles after the credit, expected 5",
+                       port_name(turn_in), port_name(out_port), departed_cycle[turn_tag] - credit_cycle));
+      if (departed_cycle.exists(turn_tag) && departed_cycle.exists(straight_tag) &&
+          departed_cycle[straight_tag] <= departed_cycle[turn_tag])
+        fail($sformatf("flit of %s left %s before the one of %s", port_name(straight_in),
+                       port_name(out_port), port_name(turn_in)));
+      settle(200, $sformatf("credit tie of %s and %s at %s", port_name(straight_in),
+                            port_name(turn_in), port_name(out_port)));
+    endtask
+
+    // At an output without bypass an aged head without a credit holds nothing, and the
+    // pointer moves past its input at every grant as in release 1.2. order lists the six
+    // inputs from the pointer on, which a lone grant of primer_in sets, and all six send in
+    // cycle t. order[3] spends the last credit of the outgoing VC of order[4] in t + 5, after
+    // order[4] has been refused four times, so order[4] waits aged without a credit. The
+    // other four send four flits each on VC 2 and take the output in turn: flit j of order[k]
+    // (k < 3) is granted in t + 2 + k for j = 0 and in t + 3 + 4j + k after, and flit j of
+    // order[5] in t + 6 + 4j. A credit on crd_in in cycle c then puts the waiting flit at the
+    // pins in c + 5.
+    task round_robin_kept(int out_port, int primer_in, int order[6]);
+      int waiting_in;
+      int spender_in;
+      int out_vc;
+      int waiting_tag;
+      int tags[$];
+      longint start;
+      longint released;
+      longint credit_cycle;
+      waiting_in = order[4];
+      spender_in = order[3];
+      out_vc = outgoing_vc(waiting_in, out_port, 0);
+      if (outgoing_vc(spender_in, out_port, 0) != out_vc)
+        fail($sformatf("round robin at %s: the two heads use different VCs", port_name(out_port)));
+      drain_credits(out_port, spender_in, 0, 1);
+      expect_latency(send_to(primer_in, out_port, 2, 0), 5);
+      wait_cycles(12);
+
+      start = cycle + 2;
+      waiting_tag = send_to(waiting_in, out_port, 0, 0, start);
+      tags.push_back(send_to(spender_in, out_port, 0, 0, start));
+      expect_latency(tags[$], 8);
+      for (int j = 0; j < 4; j++)
+        foreach (order[k])
+          if (k < 3 || k == 5) begin
+            tags.push_back(send_to(order[k], out_port, 2, 0, start));
+            if (k == 5)
+              expect_latency(tags[$], 9 + 3 * j);
+            else
+              expect_latency(tags[$], j == 0 ? 5 + k : 6 + 3 * j + k);
+          end
+      wait_departed(tags, 60, $sformatf("inputs sharing %s", port_name(out_port)));
+      if (departed_cycle.exists(waiting_tag))
+        fail($sformatf("flit of %s left %s without a credit", port_name(waiting_in),
+                       port_name(out_port)));
+
+      released = cycle;
+      receivers[out_port].release_credits(out_vc);
+      while (credit_in_at[out_port][out_vc] < released && cycle - released < 20)
+        @(posedge clk);
+      credit_cycle = credit_in_at[out_port][out_vc];
+      wait_departed('{waiting_tag}, 60, "aged head after its credit");
+      if (departed_cycle.exists(waiting_tag) && departed_cycle[waiting_tag] != credit_cycle + 5)
+        fail($sformatf("flit of %s left %s %0d cycles after its credit, expected 5",
+                       port_name(waiting_in), port_name(out_port),
+                       departed_cycle[waiting_tag] - credit_cycle));
+      settle(300, $sformatf("round robin of %s past %s", port_name(out_port),
+                            port_name(waiting_in)));
+    endtask
+
+    // An ejection VC paused by LIMIT while paused_in holds a head for it. With the pointer
+    // of lc on xp, paused_in, first_in and second_in (in port order) send VC 1 flits for lc
+    // from cycle t, four, twelve and twelve of them, and are served in turn as in release
+    // 1.2. Flit j of the k-th input is granted in t + 2 + k + 3j while paused_in has VC 1
+    // flits, and then first_in and second_in alternate from t + 14.
+    task paused_eject(int paused_in, int first_in, int second_in);
+      int paused_tag;
+      int tags[$];
+      longint start;
+      reg_write(addr_limit(PORT_LC, 0), 0);
+      expect_latency(send_to(PORT_EM, PORT_LC, 2, 0), 5);
+      settle(60, "pointer of lc on xp");
+      paused_tag = send_to(paused_in, PORT_LC, 0, 1);
+      wait_cycles(8);
+
+      start = cycle + 2;
+      for (int j = 0; j < 12; j++) begin
+        if (j < 4) begin
+          tags.push_back(send_to(paused_in, PORT_LC, 1, 1, start));
+          expect_latency(tags[$], 5 + 2 * j);
+        end
+        tags.push_back(send_to(first_in, PORT_LC, 1, 1, start));
+        expect_latency(tags[$], j < 4 ? 6 + 2 * j : 9 + j);
+        tags.push_back(send_to(second_in, PORT_LC, 1, 1, start));
+        expect_latency(tags[$], j < 4 ? 7 + 2 * j : 10 + j);
+      end
+      wait_departed(tags, 80, "inputs sharing lc past a paused head");
+      if (departed_cycle.exists(paused_tag))
+        fail($sformatf("flit of %s left lc on a paused VC", port_name(paused_in)));
+      reg_write(addr_limit(PORT_LC, 0), 63);
+      settle(100, "paused ejection VC");
+    endtask
+
+    // Two young heads of one input that can request in the same cycle: the neighbours at
+    // outs[0] and outs[1] return the heads' credits together. A lone flit on the VC before
+    // pointer sets the VC pointer, and the head it reaches first is at the pins 5 cycles
+    // after the credits, the other one a cycle later. The heads arrive in the other order.
+    task young_heads_at_input(int in_port, int pointer, int vcs[2], int outs[2], int primer_out);
+      int out_vcs[2];
+      int order[2];
+      int tags[2];
+      longint released;
+      longint credit_cycle[2];
+      if ((vcs[0] - pointer + NUM_VCS) % NUM_VCS < (vcs[1] - pointer + NUM_VCS) % NUM_VCS)
+        order = '{0, 1};
+      else
+        order = '{1, 0};
+      foreach (outs[k]) begin
+        out_vcs[k] = outgoing_vc(in_port, outs[k], vcs[k]);
+        drain_credits(outs[k], in_port, vcs[k], 0);
+      end
+      expect_latency(send_to(in_port, primer_out, (pointer + NUM_VCS - 1) % NUM_VCS, 0), 5);
+      wait_cycles(12);
+
+      tags[order[1]] = send_to(in_port, outs[order[1]], vcs[order[1]], 0, cycle + 2);
+      tags[order[0]] = send_to(in_port, outs[order[0]], vcs[order[0]], 0, cycle + 3);
+      wait_cycles(20);
+      released = cycle;
+      foreach (outs[k])
+        receivers[outs[k]].release_credits(out_vcs[k]);
+      while ((credit_in_at[outs[0]][out_vcs[0]] < released ||
+              credit_in_at[outs[1]][out_vcs[1]] < released) && cycle - released < 20)
+        @(posedge clk);
+      foreach (outs[k])
+        credit_cycle[k] = credit_in_at[outs[k]][out_vcs[k]];
+      if (credit_cycle[0] != credit_cycle[1])
+        fail($sformatf("credits of %s and %s came back in cycles %0d and %0d", port_name(outs[0]),
+                       port_name(outs[1]), credit_cycle[0], credit_cycle[1]));
+
+      wait_departed('{tags[0], tags[1]}, 60, $sformatf("young heads of %s", port_name(in_port)));
+      foreach (order[r])
+        if (departed_cycle.exists(tags[order[r]]) &&
+            departed_cycle[tags[order[r]]] != credit_cycle[0] + 5 + r)
+          fail($sformatf("VC %0d head of %s left %s %0d cycles after the credit, expected %0d",
+                         vcs[order[r]], port_name(in_port), port_name(outs[order[r]]),
+                         departed_cycle[tags[order[r]]] - credit_cycle[0], 5 + r));
+      settle(200, $sformatf("young heads of %s, VC pointer on %0d", port_name(in_port), pointer));
+    endtask
+
+    // An aged head of paused_in, LIMIT 0 on its VC, is the first waiting input at out_port.
+    // The outgoing VC keeps one credit, and primer_in and paused_in age one cycle apart
+    // against a straight stream on the other traffic class, so that the primer spends the
+    // credit in the cycle of the paused head's fourth refusal. The primer's aged grant
+    // leaves the aged pointer just after it.
+    task pause_aged_head(int out_port, int straight_in, int primer_in, int paused_in, int vc,
+                         output int paused_tag);
+      int paused_vc;
+      int stream_vc;
+      int tags[$];
+      longint start;
+      paused_vc = outgoing_vc(paused_in, out_port, vc);
+      stream_vc = vc < 2 ? 2 : 0;
+      if (outgoing_vc(primer_in, out_port, vc) != paused_vc ||
+          outgoing_vc(straight_in, out_port, stream_vc) == paused_vc ||
+          outgoing_vc(straight_in, out_port, stream_vc + 1) == paused_vc)
+        fail($sformatf("paused aged head at %s: VCs do not separate", port_name(out_port)));
+      drain_credits(out_port, primer_in, vc, 1);
+      start = cycle + 2;
+      for (int i = 0; i < 14; i++)
+        cap_latency(send_to(straight_in, out_port, stream_vc + i % 2, 1, start + i), 5);
+      tags.push_back(send_to(primer_in, out_port, vc, 0, start + 2));
+      expect_latency(tags[$], 9);
+      paused_tag = send_to(paused_in, out_port, vc, 0, start + 3);
+      wait_departed(tags, 60, $sformatf("flit of %s with the last credit of %s",
+                                        port_name(primer_in), port_name(out_port)));
+      reg_write(addr_limit(out_port, paused_vc), 0);
+      receivers[out_port].release_credits(paused_vc);
+      wait_cycles(40);
+      if (departed_cycle.exists(paused_tag))
+        fail($sformatf("flit of %s left %s on a paused VC", port_name(paused_in),
+                       port_name(out_port)));
+    endtask
+
+    task resume_aged_head(int out_port, int paused_in, int vc, int paused_tag);
+      reg_write(addr_limit(out_port, outgoing_vc(paused_in, out_port, vc)), 63);
+      wait_departed('{paused_tag}, 60, $sformatf("paused head of %s at %s", port_name(paused_in),
+                                                 port_name(out_port)));
+      settle(200, $sformatf("paused aged head of %s at %s", port_name(paused_in),
+                            port_name(out_port)));
+    endtask
+
+    // Behind a paused first waiting input the output's pointer orders aged requests and
+    // moves past each winner. first_in sends turning heads on VCs 2 and 3 and second_in one
+    // on VC 2, in t and t + 1. The VC 2 heads age in t + 6, and first_in, ahead from the
+    // stream's pointer, wins. Its VC 3 head ages in t + 7, but the pointer now puts
+    // second_in first.
+    task aged_by_output_pointer(int out_port, int straight_in, int primer_in, int paused_in,
+                                int first_in, int second_in);
+      int paused_tag;
+      int tags[$];
+      longint start;
+      pause_aged_head(out_port, straight_in, primer_in, paused_in, 0, paused_tag);
+
+      start = cycle + 2;
+      for (int i = 0; i < 16; i++) begin
+        int tag;
+        tag = send_to(straight_in, out_port, 2 + i % 2, 1, start + i);
+        if (i < 7)
+          expect_latency(tag, 4);
+      end
+      tags.push_back(send_to(first_in, out_port, 2, 0, start + 2));
+      expect_latency(tags[$], 9);
+      tags.push_back(send_to(second_in, out_port, 2, 0, start + 2));
+      expect_latency(tags[$], 10);
+      tags.push_back(send_to(first_in, out_port, 3, 0, start + 3));
+      expect_latency(tags[$], 10);
+      wait_departed(tags, 60, $sformatf("aged heads of %s and %s at %s", port_name(first_in),
+                                        port_name(second_in), port_name(out_port)));
+      resume_aged_head(out_port, paused_in, 0, paused_tag);
+    endtask
+
+    // An aged grant moves the output's pointer too. Behind a paused first waiting input a
+    // straight stream refuses leader_in from cycle t - 1 and first_in and second_in from t.
+    // leader_in ages first and wins in t + 3, and the other two age in t + 4, where the
+    // pointer just after leader_in puts first_in before second_in.
+    // second_in is a straight input, so its flit queues behind one of the same VC that ages
+    // at cross_out and leaves in t - 1. It becomes a head in t and cannot bypass.
+    task aged_after_aged_grant(int out_port, int straight_in, int primer_in, int paused_in,
+                               int leader_in, int first_in, int second_in, int cross_out,
+                               int cross_straight_in);
+      int paused_tag;
+      int out_vc;
+      int tags[$];
+      longint t;
+      out_vc = outgoing_vc(second_in, out_port, 0);
+      if (!straight_pair(second_in, out_port) || outgoing_vc(leader_in, out_port, 0) != out_vc ||
+          outgoing_vc(first_in, out_port, 0) != out_vc)
+        fail($sformatf("aged tie after an aged grant at %s: VCs do not match", port_name(out_port)));
+      pause_aged_head(out_port, straight_in, primer_in, paused_in, 2, paused_tag);
+
+      t = cycle + 12;
+      for (int i = -8; i < 12; i++) begin
+        int tag;
+        tag = send_to(straight_in, out_port, (i + 8) % 2, 1, t + i);
+        if (i < 2)
+          expect_latency(tag, 4);
+        if (i < 3)
+          void'(send_to(cross_straight_in, cross_out, 2 + (i + 8) % 2, 1, t + i));
+      end
+      expect_latency(send_to(second_in, cross_out, 0, 0, t - 7), 9);
+      tags.push_back(send_to(second_in, out_port, 0, 0, t - 6));
+      expect_latency(tags[$], 14);
+      tags.push_back(send_to(leader_in, out_port, 0, 0, t - 3));
+      expect_latency(tags[$], 9);
+      tags.push_back(send_to(first_in, out_port, 0, 0, t - 2));
+      expect_latency(tags[$], 9);
+      wait_departed(tags, 60, $sformatf("aged heads of %s and %s at %s", port_name(first_in),
+                                        port_name(second_in), port_name(out_port)));
+      resume_aged_head(out_port, paused_in, 2, paused_tag);
+    endtask
+
+    // A VC of xp paused by LIMIT with an aged head for ym holds up no other VC of xp. The
+    // outgoing VC keeps one credit, and a local flit and the xp head arrive one cycle apart
+    // against a straight stream from yp. The local flit ages first and spends the credit in
+    // the cycle of the fourth refusal of the xp head, which then waits aged, and LIMIT 0
+    // keeps it paused.
+    // A turning head on VC 1 of xp against a straight stream from ym at yp then ages on its
+    // own count and is granted at its fifth request, 9 cycles from the pins, as in age_guard.
+    // Last, VC 1 of xp drains a backlog to yp one flit a cycle, which leaves the VC pointer
+    // on VC 2, and a lone flit on VC 3 for ym is granted at its first request and at the
+    // pins 5 cycles after it arrived.
+    task paused_aged_sibling();
+      int paused_vc;
+      int turn_vc;
+      int paused_tag;
+      int tags[$];
+      longint start;
+      longint released;
+      paused_vc = outgoing_vc(PORT_XP, PORT_YM, 0);
+      turn_vc = outgoing_vc(PORT_XP, PORT_YP, 1);
+      if (outgoing_vc(PORT_LC, PORT_YM, 0) != paused_vc || outgoing_vc(PORT_XP, PORT_YM, 3) == paused_vc)
+        fail("paused sibling: VCs at ym do not separate");
+
+      // aged head paused
+      pause_aged_head(PORT_YM, PORT_YP, PORT_LC, PORT_XP, 0, paused_tag);
+
+      // steady head beside it
+      start = cycle + 2;
+      tags.delete();
+      for (int i = 0; i < 14; i++) begin
+        tags.push_back(send_to(PORT_YM, PORT_YP, 2 + i % 2, 1, start + i));
+        cap_latency(tags[$], 5);
+      end
+      tags.push_back(send_to(PORT_XP, PORT_YP, 1, 0, start + 2));
+      expect_latency(tags[$], 9);
+      wait_departed(tags, 80, "turning head of xp beside a paused aged head");
+
+      // lone flit on a third VC
+      drain_credits(PORT_YP, PORT_XP, 1, 0);
+      tags.delete();
+      for (int i = 0; i < 10; i++)
+        tags.push_back(send_to(PORT_XP, PORT_YP, 1, 0));
+      wait_cycles(20);
+      released = cycle;
+      receivers[PORT_YP].release_credits(turn_vc);
+      while (credit_in_at[PORT_YP][turn_vc] < released && cycle - released < 20)
+        @(posedge clk);
+      tags.push_back(send_to(PORT_XP, PORT_YM, 3, 0, cycle + 2));
+      expect_latency(tags[$], 5);
+      wait_departed(tags, 80, "lone flit of xp beside a paused aged head");
+      if (departed_cycle.exists(paused_tag))
+        fail("flit of xp left ym on a paused VC");
+
+      reg_write(addr_limit(PORT_YM, paused_vc), 63);
+      settle(100, "paused aged head of xp");
+    endtask
+
+    // An aged head without a credit stays the first waiting input at its output but holds
+    // up no other request. xm gets an aged head on VC 0 paused by LIMIT as in
+    // paused_aged_sibling, and the aged grant of the local flit leaves the aged pointer on
+    // xp. ep, em and lc then stream on VCs 2 and 3 and keep aged requests at the output.
+    // The first VC 2 head of xp is at the aged pointer and wins once aged, which moves the
+    // pointer onto xm, where it stays. From then on xm is the first waiting input and never
+    // requests, so the aged requests go by the output's pointer, which moves past every
+    // winner. Each later xp head keeps its credit, is refused at most four times and is then
+    // passed by at most one grant of each of the five other inputs: a wait of at most 9
+    // cycles, 14 to the pins. Ordered from the aged pointer instead, those heads would come
+    // last behind the streams for as long as these last. With lone_flits set, xp then sends
+    // a VC 1 flit and later a VC 0 flit for lc. No aged head of xp is left ahead of them, so
+    // each is at the pins in cycle 5. A VC 2 head that kept losing would hold up both, and
+    // the VC 0 flit without end once the grant of VC 1 left the VC pointer on VC 2.
+    task paused_first_waiting(int out_port, int straight_in, bit lone_flits);
+      localparam int STREAM_LENGTH = 90;
+      int streams[3] = '{PORT_EP, PORT_EM, PORT_LC};
+      int paused_vc;
+      int stream_vc;
+      int paused_tag;
+      int longest;
+      int tags[$];
+      longint start;
+      paused_vc = outgoing_vc(PORT_XM, out_port, 0);
+      stream_vc = outgoing_vc(PORT_XP, out_port, 2);
+      if (outgoing_vc(PORT_LC, out_port, 0) != paused_vc || stream_vc == paused_vc)
+        fail($sformatf("first waiting at %s: VCs do not separate", port_name(out_port)));
+      foreach (streams[s])
+        if (outgoing_vc(streams[s], out_port, 2) != stream_vc ||
+            outgoing_vc(streams[s], out_port, 3) != stream_vc)
+          fail($sformatf("first waiting at %s: streams use other VCs", port_name(out_port)));
+
+      // aged head paused
+      pause_aged_head(out_port, straight_in, PORT_LC, PORT_XM, 0, paused_tag);
+
+      // streams and the heads of xp
+      start = cycle + 2;
+      tags.delete();
+      for (int i = 0; i < STREAM_LENGTH; i++)
+        foreach (streams[s])
+          void'(send_to(streams[s], out_port, 2 + i % 2, 1, start + i));
+      for (int j = 0; j < 4; j++) begin
+        tags.push_back(send_to(PORT_XP, out_port, 2, 0, start + 40 + 30 * j));
+        cap_latency(tags[$], 14);
+      end
+      if (lone_flits) begin
+        tags.push_back(send_to(PORT_XP, PORT_LC, 1, 0, start + 160));
+        expect_latency(tags[$], 5);
+        tags.push_back(send_to(PORT_XP, PORT_LC, 0, 0, start + 180));
+        expect_latency(tags[$], 5);
+      end
+      wait_departed(tags, 400, $sformatf("heads of xp at %s past a paused first waiting input",
+                                         port_name(out_port)));
+      longest = 0;
+      for (int j = 0; j < 4; j++)
+        if (departed_cycle.exists(tags[j]) && departed_latency[tags[j]] - 5 > longest)
+          longest = departed_latency[tags[j]] - 5;
+      $display("heads of xp at %s past a paused first waiting input waited up to %0d cycles",
+               port_name(out_port), longest);
+      if (departed_cycle.exists(paused_tag))
+        fail($sformatf("flit of xm left %s on a paused VC", port_name(out_port)));
+
+      reg_write(addr_limit(out_port, paused_vc), 63);
+      settle(400, $sformatf("paused first waiting input at %s", port_name(out_port)));
+    endtask
+
+    // This records a weakness listed in the design review and does not fail. At lc round
+    // robin alone picks, and a head whose credit comes and goes can be passed without end
+    // when its own input has another VC there. The endpoint returns the credits of VC 0 in
+    // one cycle of period. ym streams on VC 0 and yp on VC 1, and the wait is that of a
+    // lone yp head on VC 0.
+    task plain_output_wait(int period, output int head_wait);
+      localparam int WAIT_CAP = 400;
+      int head_tag;
+      longint start;
+      longint head_from;
+      drain_credits(PORT_LC, PORT_YM, 0, 0);
+      for (int i = 0; i < 160; i++)
+        void'(send_to(PORT_YM, PORT_LC, 0, 1));
+      for (int i = 0; i < 320; i++) begin
+        void'(send_to(PORT_YP, PORT_LC, 1, 1));
+        if (i == 8)
+          head_tag = send_to(PORT_YP, PORT_LC, 0, 1);
+      end
+      receivers[PORT_LC].credit_pattern(0, period, 0);
+
+      log_arrivals = 1;
+      start = cycle;
+      while (!arrival_cycle.exists(head_tag) && cycle - start < 100)
+        @(posedge clk);
+      head_from = arrival_cycle.exists(head_tag) ? arrival_cycle[head_tag] + 2 : cycle;
+      while (!departed_cycle.exists(head_tag) && cycle < head_from + WAIT_CAP + 3)
+        @(posedge clk);
+      log_arrivals = 0;
+      head_wait = WAIT_CAP;
+      if (departed_cycle.exists(head_tag) && departed_latency[head_tag] - 5 < WAIT_CAP)
+        head_wait = departed_latency[head_tag] - 5;
+      receivers[PORT_LC].release_credits(0);
+      settle(1200, "head at lc with an intermittent credit");
+    endtask
+
+    // Head with an intermittent credit. The neighbour returns the credits of the head's
+    // outgoing VC in one cycle of four, and a straight stream from spender_in spends each
+    // one that the head does not. Rounds of 8 cycles, k being the cycle in the round:
+    //   k = 0       credit present, the rival is aged and wins
+    //   k = 1       credit still present, the spender's bypass wins and spends it
+    //   k = 2       VC 1 of the head's input bypasses
+    //   k = 3       the rival wins alone
+    //   k = 4       credit present, the spender's bypass wins and spends it
+    //   k = 5 to 7  VC 1 bypasses, and the rival is refused for the fourth time in k = 7
+    // The head can request in k = 0, 1 and 4, so at least once in every 4 cycles, and the
+    // bound is 15 N - 5 = 55. Under the rule of release 1.2 the grants of VC 1 cleared the
+    // input's count and the head lost every round. The head becomes a head in k = 4 of
+    // round 2 and is refused there and in k = 0, 1 and 4 of round 3, so it is aged in the
+    // next k = 0. Both inputs wait there, and the rival's own aged grants left the aged
+    // pointer just after the rival, so the head's input is the first waiting one and wins:
+    // a wait of 12 cycles.
+    // The wait runs from the head's first cycle as a head to its grant, its latency less 5.
+    task intermittent_credit(int out_port, int head_in, int spender_in, int rival_in,
+                             output int head_wait);
+      localparam int ROUNDS = 56;
+      localparam int WAIT_CAP = 400;
+      int out_vc;
+      int head_tag;
+      longint base;
+      longint head_from;
+      out_vc = outgoing_vc(head_in, out_port, 0);
+      if (outgoing_vc(head_in, out_port, 1) == out_vc || outgoing_vc(rival_in, out_port, 2) == out_vc ||
+          outgoing_vc(spender_in, out_port, 0) != out_vc)
+        fail($sformatf("intermittent credit at %s: VCs do not separate", port_name(out_port)));
+      drain_credits(out_port, spender_in, 0, 0);
+
+      // rounds
+      base = cycle + 40;
+      for (int m = 0; m < ROUNDS; m++) begin
+        longint round;
+        round = base + 8 * m;
+        void'(send_to(spender_in, out_port, 0, 1, round));
+        void'(send_to(spender_in, out_port, 0, 1, round + 3));
+        void'(send_to(head_in, out_port, 1, 1, round + 1));
+        if (m == 2)
+          head_tag = send_to(head_in, out_port, 0, 1, round + 2);
+        for (int k = 4; k < 7; k++)
+          void'(send_to(head_in, out_port, 1, 1, round + k));
+      end
+      for (int i = 0; i < 2 * ROUNDS; i++)
+        void'(send_to(rival_in, out_port, 2, 0, base + 9));
+
+      // the first slot brings the credit for k = 0 of round 0
+      while (cycle < base - 4)
+        @(posedge clk);
+      receivers[out_port].credit_pattern(out_vc, 4, int'((base + 2) % 4));
+
+      // wait of the head
+      log_arrivals = 1;
+      while (!arrival_cycle.exists(head_tag) && cycle < base + 40)
+        @(posedge clk);
+      head_from = arrival_cycle.exists(head_tag) ? arrival_cycle[head_tag] + 2 : base + 20;
+      while (!departed_cycle.exists(head_tag) && cycle < head_from + WAIT_CAP + 3)
+        @(posedge clk);
+      log_arrivals = 0;
+      if (departed_cycle.exists(head_tag))
+        head_wait = departed_latency[head_tag] - 5;
+      else begin
+        head_wait = WAIT_CAP;
+        fail($sformatf("head of %s VC 0 not granted at %s within %0d cycles", port_name(head_in),
+                       port_name(out_port), WAIT_CAP));
+      end
+      $display("head of %s VC 0 at %s with an intermittent credit waited %0d cycles",
+               port_name(head_in), port_name(out_port), head_wait);
+      if (head_wait > 15 * 4 - 5 && head_wait < WAIT_CAP)
+        fail($sformatf("head of %s VC 0 waited %0d cycles at %s, bound 55", port_name(head_in),
+                       head_wait, port_name(out_port)));
+      else if (head_wait != 12 && head_wait < WAIT_CAP)
+        fail($sformatf("head of %s VC 0 waited %0d cycles at %s, expected 12", port_name(head_in),
+                       head_wait, port_name(out_port)));
+
+      while (cycle < base + 8 * ROUNDS)
+        @(posedge clk);
+      receivers[out_port].release_credits(out_vc);
+      settle(600, $sformatf("intermittent credit at %s", port_name(out_port)));
+    endtask
+
     task test_latency();
+      int head_wait;
+      int longest_wait;
       int lone_flits;
       place_t here;
       longint start;
@@ -1248,13 +1913,55 @@
               if (waiting_in != out_port && !straight_pair(waiting_in, out_port))
                 age_guard(out_port, stream_in, waiting_in);
       aged_at_plain_output();
-      age_lost_without_request(PORT_EP, PORT_EM, PORT_LC, PORT_XP);
-      age_lost_without_request(PORT_EP, PORT_EM, PORT_LC, PORT_YP);
-      age_lost_without_request(PORT_EP, PORT_EM, PORT_LC, PORT_YM);
-      age_lost_without_request(PORT_EP, PORT_EM, PORT_XP, PORT_LC);
-      age_lost_without_request(PORT_YP, PORT_YM, PORT_LC, PORT_XM);
-      age_lost_without_request(PORT_YP, PORT_YM, PORT_LC, PORT_EP);
-      age_lost_without_request(PORT_YP, PORT_YM, PORT_LC, PORT_EM);
+      age_kept_without_credit(PORT_EP, PORT_EM, PORT_LC, PORT_XP);
+      age_kept_without_credit(PORT_EP, PORT_EM, PORT_LC, PORT_YP);
+      age_kept_without_credit(PORT_EP, PORT_EM, PORT_LC, PORT_YM);
+      age_kept_without_credit(PORT_EP, PORT_EM, PORT_XP, PORT_LC);
+      age_kept_without_credit(PORT_YP, PORT_YM, PORT_LC, PORT_XM);
+      age_kept_without_credit(PORT_YP, PORT_YM, PORT_LC, PORT_EP);
+      age_kept_without_credit(PORT_YP, PORT_YM, PORT_LC, PORT_EM);
+
+      // age guard: intermittent credit, aged heads at the input, aged pointer, young ties
+      // on a returned credit, plain outputs, paused VCs, paused first waiting input
+      intermittent_credit(PORT_EP, PORT_EM, PORT_XM, PORT_YP, head_wait);
+      longest_wait = head_wait;
+      intermittent_credit(PORT_EM, PORT_EP, PORT_XP, PORT_LC, head_wait);
+      if (head_wait > longest_wait)
+        longest_wait = head_wait;
+      $display("FIGURE aged_wait_cycles %0d", longest_wait);
+      aged_heads_first(PORT_XP, PORT_LC);
+      aged_heads_first(PORT_XM, PORT_YP);
+      aged_heads_first(PORT_LC, PORT_XP);
+      aged_tie(PORT_EP, PORT_EM, PORT_YP, PORT_XP, PORT_YM);
+      aged_tie(PORT_EM, PORT_EP, PORT_XM, PORT_LC, PORT_YP);
+      aged_tie(PORT_YP, PORT_YM, PORT_XP, PORT_EM, PORT_XM);
+      aged_tie(PORT_YM, PORT_YP, PORT_LC, PORT_XP, PORT_EP);
+      aged_walk(PORT_EP, PORT_EM, '{PORT_LC, PORT_YM, PORT_YP, PORT_XP}, '{0, 3, 1, 2});
+      aged_walk(PORT_EM, PORT_EP, '{PORT_LC, PORT_YM, PORT_YP, PORT_XM}, '{1, 2, 3, 0});
+      aged_walk(PORT_YP, PORT_YM, '{PORT_LC, PORT_EM, PORT_EP, PORT_XM, PORT_XP}, '{2, 1, 3, 1, 0});
+      aged_walk(PORT_YM, PORT_YP, '{PORT_LC, PORT_EM, PORT_EP, PORT_XM, PORT_XP}, '{3, 2, 0, 2, 1});
+      credit_tie(PORT_EP, PORT_EM, PORT_YP, PORT_XP);
+      credit_tie(PORT_EM, PORT_EP, PORT_YP, PORT_LC);
+      credit_tie(PORT_YP, PORT_YM, PORT_XM, PORT_XP);
+      credit_tie(PORT_YM, PORT_YP, PORT_EM, PORT_EP);
+      round_robin_kept(PORT_XP, PORT_YM, '{PORT_EP, PORT_EM, PORT_LC, PORT_XM, PORT_YP, PORT_YM});
+      round_robin_kept(PORT_XM, PORT_YP, '{PORT_YM, PORT_EP, PORT_EM, PORT_LC, PORT_XP, PORT_YP});
+      round_robin_kept(PORT_LC, PORT_EM, '{PORT_XP, PORT_XM, PORT_YP, PORT_YM, PORT_EP, PORT_EM});
+      paused_eject(PORT_YP, PORT_YM, PORT_EP);
+      paused_aged_sibling();
+      paused_first_waiting(PORT_YM, PORT_YP, 0);
+      paused_first_waiting(PORT_YP, PORT_YM, 1);
+      plain_output_wait(3, head_wait);
+      $display("FIGURE plain_output_wait_cycles %0d", head_wait);
+
+      // age guard: young heads of one input, aged ties behind a paused first waiting input
+      young_heads_at_input(PORT_YP, 0, '{0, 3}, '{PORT_XM, PORT_LC}, PORT_EM);
+      young_heads_at_input(PORT_YP, 2, '{0, 3}, '{PORT_XM, PORT_LC}, PORT_EM);
+      young_heads_at_input(PORT_XM, 1, '{2, 1}, '{PORT_YP, PORT_LC}, PORT_YM);
+      aged_by_output_pointer(PORT_YP, PORT_YM, PORT_EM, PORT_LC, PORT_XP, PORT_XM);
+      aged_by_output_pointer(PORT_YM, PORT_YP, PORT_EM, PORT_LC, PORT_XP, PORT_XM);
+      aged_after_aged_grant(PORT_EP, PORT_XM, PORT_YP, PORT_YM, PORT_LC, PORT_XP, PORT_EM,
+                            PORT_YM, PORT_YP);
       check_counters();
     endtask
 
@@ -1507,6 +2214,28 @@
       wait_cycles(300);
       // cleared and set again as fast as the ring allows, with flits held behind a stalled
       // neighbour and flits on the links; only flits that meet the restart are discarded
+      // Random traffic backs every input up behind the two stalled outputs before the clear
+      // takes effect, and whether a sender on a delayed link still holds a credit by then
+      // depends on the order of grants. xp is therefore taken out of the random traffic and
+      // carries a stream of its own to lc, which no stalled output blocks, through the clear.
+      traffic_quiet_port = PORT_XP;
+      begin
+        longint quiet_from;
+        bit drained;
+        quiet_from = cycle;
+        drained = 0;
+        while (!drained && cycle - quiet_from < 200) begin
+          @(posedge clk);
+          drained = senders[PORT_XP].idle();
+          for (int v = 0; v < NUM_VCS; v++)
+            if (senders[PORT_XP].owed(v) != 0)
+              drained = 0;
+        end
+        if (!drained)
+          fail("input xp still holds random traffic after 200 cycles");
+      end
+      for (int i = 0; i < 160; i++)
+        void'(send_to(PORT_XP, PORT_LC, i % NUM_VCS, 1));
       receivers[PORT_YP].stalled = 1;
       receivers[PORT_EM].stalled = 1;
       wait_cycles(40);
@@ -1525,6 +2254,7 @@
         if (held == 0 || board.discarded == discarded_before)
           fail("the configured bit was cleared without flits held and in flight");
       end
+      traffic_quiet_port = -1;
       wait_cycles(300);
       stop_traffic(1000, "traffic after the neighbour restarts");
       begin
