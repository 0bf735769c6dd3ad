--- a/tb/bench_runs.json
+++ b/tb/bench_runs.json
@@ -18,6 +18,7 @@
     "+test=link_restart",
     "+test=ring",
     "+test=ring_reset",
+    "+test=ring_abort",
     "+test=errors",
     "+test=routing",
     "+test=credit_loop",
--- a/tb/models/fakeregfile_64x64.sv
+++ b/tb/models/fakeregfile_64x64.sv
@@ -1,3 +1,40 @@
+// clock edges at each macro port, by the port's enable
+package rtr_sram_activity_pkg;
+
+  string names[$];
+  int unsigned read_edges[$];
+  int unsigned write_edges[$];
+  int unsigned idle_read_edges[$];
+  int unsigned idle_write_edges[$];
+
+  function automatic int add(string name);
+    names.push_back(name);
+    read_edges.push_back(0);
+    write_edges.push_back(0);
+    idle_read_edges.push_back(0);
+    idle_write_edges.push_back(0);
+    return names.size() - 1;
+  endfunction
+
+  function automatic void clear();
+    foreach (names[i]) begin
+      read_edges[i] = 0;
+      write_edges[i] = 0;
+      idle_read_edges[i] = 0;
+      idle_write_edges[i] = 0;
+    end
+  endfunction
+
+  function automatic int unsigned idle_total();
+    int unsigned total;
+    total = 0;
+    foreach (names[i])
+      total += idle_read_edges[i] + idle_write_edges[i];
+    return total;
+  endfunction
+
+endpackage
+
 module fakeregfile_64x64 (
   input  logic        rclk,
   input  logic        wclk,
@@ -11,6 +48,24 @@
 );
 
   logic [63:0] memory [64];
+  int activity;
+
+  initial activity = rtr_sram_activity_pkg::add($sformatf("%m"));
+
+  // edges for the testbench
+  always @(posedge wclk) begin
+    if (wen_in === 1'b1)
+      rtr_sram_activity_pkg::write_edges[activity]++;
+    else
+      rtr_sram_activity_pkg::idle_write_edges[activity]++;
+  end
+
+  always @(posedge rclk) begin
+    if (ren_in === 1'b1)
+      rtr_sram_activity_pkg::read_edges[activity]++;
+    else
+      rtr_sram_activity_pkg::idle_read_edges[activity]++;
+  end
 
   // write port
   always @(posedge wclk) begin
--- a/tb/rtr_ring_master.sv
+++ b/tb/rtr_ring_master.sv
@@ -27,6 +27,7 @@
   bit done = 0;
   bit timed_out = 0;
   bit abandoned = 0;
+  bit request_lost = 0;
   longint sent_cycle = 0;
   longint abandon_at = 0;
   ring_word_t reply_word;
@@ -99,6 +100,13 @@
       busy = 1;
       sent_cycle = ring_cycle;
       abandon_at = 0;
+
+      // a word that must be lost is not waited for, so anything that comes back is unexpected
+      if (request_lost) begin
+        busy = 0;
+        abandoned = 1;
+        done = 1;
+      end
     end
   end
 
@@ -114,6 +122,7 @@
     done = 0;
     timed_out = 0;
     abandoned = 0;
+    request_lost = 0;
     request = 1;
     wait (done);
     reply = reply_word;
@@ -121,4 +130,17 @@
     lost = timed_out || abandoned;
   endtask
 
+  // one word that the node must lose; returns once it is sent
+  task automatic send_lost(input ring_word_t word, input longint not_before);
+    request_word = word;
+    request_not_before = not_before;
+    done = 0;
+    timed_out = 0;
+    abandoned = 0;
+    request_lost = 1;
+    request = 1;
+    wait (done);
+    request_lost = 0;
+  endtask
+
 endmodule
--- a/tb/trunkfish_rtr_tb.sv
+++ b/tb/trunkfish_rtr_tb.sv
@@ -26,10 +26,14 @@
     end
   end
 
+  // a test can lengthen one low phase of ring_clk to move the ring edges against clk
+  real ring_delay_ns = 0.0;
+
   initial begin
     #(0.3);
     forever begin
-      #(ring_period_ns / 2.0) ring_clk = 1'b1;
+      #(ring_period_ns / 2.0 + ring_delay_ns) ring_clk = 1'b1;
+      ring_delay_ns = 0.0;
       #(ring_period_ns / 2.0) ring_clk = 1'b0;
     end
   end
@@ -57,6 +61,7 @@
   logic [63:0]    ring_in_data;
   logic           ring_out_valid;
   logic [63:0]    ring_out_data;
+  logic           scan_en = 1'b0;
   logic [15:0]    scan_out;
 
   assign tx_route[PORT_LC] = 3'd0;
@@ -66,7 +71,7 @@
     .ring_clk           (ring_clk),
     .rst_n              (rst_n),
     .ring_rst_n         (ring_rst_n),
-    .scan_en            (1'b0),
+    .scan_en            (scan_en),
     .scan_in            (16'd0),
     .scan_out           (scan_out),
     .rx_xp_valid        (rx_valid[PORT_XP]),
@@ -465,7 +470,9 @@
       if (rst_n && reset_rise >= 0 && since_release >= RESTART_HOLD + 2 && tx_restart[p])
         fail($sformatf("tx restart of %s still high %0d cycles after the reset", port_name(p),
                        since_release));
-      if (rst_n && reset_rise >= 0 && since_release <= RESTART_HOLD) begin
+      // the restarts rise in the third cycle of a reset, after a reset of one or two
+      // cycles has ended
+      if (rst_n && reset_rise >= 0 && since_release <= RESTART_HOLD && cycle >= reset_fall + 3) begin
         if (!tx_restart[p])
           fail($sformatf("tx restart of %s fell %0d cycles after the reset", port_name(p),
                          since_release));
@@ -697,6 +704,102 @@
   int outcome_done;
   int outcome_refused;
 
+  // Ring edges s and f of the last core reset, the node seeing the flag in ring cycles s to
+  // f - 1, worked out from the pins and the two flip-flops of each crossing. A window is not
+  // exact when a level changed at an edge of the clock that takes it.
+  longint flag_from = -1;
+  longint flag_until = -1;
+  bit flag_window_known = 0;
+  bit flag_window_exact = 0;
+  realtime clk_edge_at = 0;
+  realtime ring_edge_at = 0;
+
+  always @(posedge clk)
+    clk_edge_at = $realtime;
+
+  always @(posedge ring_clk)
+    ring_edge_at = $realtime;
+
+  function automatic bit same_time(realtime first, realtime second);
+    return first - second < 0.0005 && second - first < 0.0005;
+  endfunction
+
+  function automatic bit on_clk_edge(realtime at);
+    return same_time(at, clk_edge_at) || same_time(at, clk_edge_at + period_ns);
+  endfunction
+
+  function automatic bit on_ring_edge(realtime at);
+    return same_time(at, ring_edge_at) || same_time(at, ring_edge_at + ring_period_ns);
+  endfunction
+
+  // edge a takes rst_n low and the flag rises at a + 2; the core clears it at the third clk
+  // edge after s or at b + 3, whichever is later
+  always @(negedge rst_n) begin
+    bit exact;
+    flag_window_known = 0;
+    repeat (3) @(posedge clk);
+    exact = !on_ring_edge($realtime);
+    repeat (2) @(posedge ring_clk);
+    flag_from = ring.ring_cycle + 1;
+    exact &= !on_clk_edge($realtime);
+    repeat (3) @(posedge clk);
+    while (!rst_n || cycle + 1 < reset_rise + 3)
+      @(posedge clk);
+    exact &= !on_ring_edge($realtime);
+    repeat (2) @(posedge ring_clk);
+    flag_until = ring.ring_cycle + 1;
+    flag_window_exact = exact;
+    flag_window_known = 1;
+  end
+
+  // a word first held in ring cycle h against that window
+  typedef enum int {
+    HELD_BEFORE_FLAG,
+    HELD_IN_FLAG,
+    HELD_IN_LAST_FLAG_CYCLE,
+    HELD_FIRST_AFTER_FLAG,
+    HELD_LATER,
+    HELD_UNSURE
+  } held_case_e;
+
+  function automatic held_case_e held_case(longint held);
+    if (!flag_window_exact)
+      return HELD_UNSURE;
+    if (held < flag_from)
+      return HELD_BEFORE_FLAG;
+    if (held < flag_until - 1)
+      return HELD_IN_FLAG;
+    if (held == flag_until - 1)
+      return HELD_IN_LAST_FLAG_CYCLE;
+    if (held == flag_until)
+      return HELD_FIRST_AFTER_FLAG;
+    return HELD_LATER;
+  endfunction
+
+  function automatic string held_case_name(held_case_e kind);
+    case (kind)
+      HELD_BEFORE_FLAG: return "first held before s";
+      HELD_IN_FLAG: return "first held in s to f - 2";
+      HELD_IN_LAST_FLAG_CYCLE: return "first held in f - 1";
+      HELD_FIRST_AFTER_FLAG: return "first held in f";
+      HELD_LATER: return "first held after f";
+      default: return "window not exact";
+    endcase
+  endfunction
+
+  function automatic string access_name(bit write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  int held_seen[2][HELD_UNSURE + 1];
+  int reset_status_seen[2][4];
+  int ring_reset_lost[2];
+  int second_flag_seen[2][2];
+  int second_flag_missed[2][2];
+  int unlisted_raced[2][4];
+
   // route vectors
   function automatic int port_code(string name);
     for (int p = 0; p < NUM_PORTS; p++)
@@ -930,6 +1033,7 @@
       ring.judge = 1;
       wait (rst_n && ring_rst_n);
       wait_ring_cycles(3);
+      rtr_sram_activity_pkg::clear();
     endtask
 
     task core_reset(int cycles);
@@ -2167,6 +2271,8 @@
       end
       check_full_credit();
       check_counters();
+
+      sram_clocks();
     endtask
 
     // the neighbours restart alone in mid-traffic, in both directions
@@ -2686,6 +2792,574 @@
       check_counters();
     endtask
 
+    // the word sent right after another one gets its own access
+    task next_read(int address, string what);
+      int status;
+      logic [31:0] data;
+      ring_complete(0, address, 0, status, data);
+      if (status != STATUS_DONE || data !== registers.read(address))
+        fail($sformatf("read of %h right after %s returned %h with status %0d, expected %h with status 1",
+                       address, what, data, status, registers.read(address)));
+    endtask
+
+    task next_write(int address, logic [31:0] value, string what);
+      int status;
+      logic [31:0] data;
+      ring_complete(1, address, value, status, data);
+      if (status != STATUS_DONE)
+        fail($sformatf("write of %h to %h right after %s returned status %0d", value, address, what,
+                       status));
+      else
+        registers.write(address, value);
+    endtask
+
+    // the register holds what the replies say
+    task read_back(int address, string what);
+      int status;
+      logic [31:0] data;
+      ring_complete(0, address, 0, status, data);
+      if (status != STATUS_DONE || data !== registers.read(address))
+        fail($sformatf("register %h reads %h (status %0d) after %s, expected %h", address, data,
+                       status, what, registers.read(address)));
+    endtask
+
+    // One word sent step ring cycles after the ring cycle in which a core reset of length
+    // cycles starts. A write of COORD is followed at once by a read of ID, and a read of a
+    // LIMIT by a write of SIZE. Then the register written is read back.
+    task word_across_reset(bit write, int length, int step, output held_case_e kind);
+      int status;
+      int expected;
+      logic [31:0] data;
+      logic [31:0] value;
+      string what;
+      value = {18'd0, 6'(length), 2'd0, 6'(step)};
+      @(posedge ring_clk);
+      @(posedge clk);
+      core_reset_left = length;
+      wait (!rst_n);
+      if (write)
+        ring_access(1, ADDR_COORD, value, status, data, ring.ring_cycle + step);
+      else
+        ring_access(0, addr_limit(PORT_EM, 2), 0, status, data, ring.ring_cycle + step);
+      wait (flag_window_known);
+      kind = held_case(ring.sent_cycle + 1);
+      what = $sformatf("a %s sent %0d ring cycles into a %0d-cycle core reset (%s, h - f = %0d)",
+                       access_name(write), step, length, held_case_name(kind),
+                       ring.sent_cycle + 1 - flag_until);
+
+      // status by the case, and the read data
+      case (kind)
+        HELD_BEFORE_FLAG, HELD_IN_FLAG, HELD_IN_LAST_FLAG_CYCLE: expected = STATUS_CORE_RESET;
+        HELD_FIRST_AFTER_FLAG, HELD_LATER: expected = STATUS_DONE;
+        default: expected = (status == STATUS_CORE_RESET) ? STATUS_CORE_RESET : STATUS_DONE;
+      endcase
+      if (status != expected)
+        fail($sformatf("%s returned status %0d, expected %0d", what, status, expected));
+      if (status == STATUS_DONE && write)
+        registers.write(ADDR_COORD, value);
+      if (status == STATUS_DONE && !write && data !== registers.read(addr_limit(PORT_EM, 2)))
+        fail($sformatf("%s returned %h, expected %h", what, data, registers.read(addr_limit(PORT_EM, 2))));
+
+      // the next word at once, then whether the access took effect
+      if (write) begin
+        next_read(ADDR_ID, what);
+        read_back(ADDR_COORD, what);
+      end else begin
+        next_write(ADDR_SIZE, {18'd0, 6'(step), 2'd0, 6'(length)}, what);
+        read_back(ADDR_SIZE, what);
+      end
+    endtask
+
+    // A core reset of 6 cycles that starts offset cycles after a word went out. The register
+    // is back at its reset value afterwards, and a read that completed returns the value from
+    // before the reset.
+    task core_reset_in_word(bit write, int offset);
+      int status;
+      logic [31:0] data;
+      string what;
+      reg_write(ADDR_COORD, 32'h0a15);
+      fork
+        ring_access(write, ADDR_COORD, 32'h0b2a, status, data);
+        begin
+          wait (ring_in_valid);
+          wait_cycles(offset);
+          @(posedge clk);
+          core_reset_left = 6;
+          wait (!rst_n);
+          wait (rst_n);
+        end
+      join
+      what = $sformatf("a %s with a core reset %0d cycles into it", access_name(write), offset);
+      if (status != STATUS_DONE && status != STATUS_CORE_RESET)
+        fail($sformatf("%s returned status %0d", what, status));
+      else
+        reset_status_seen[write][status]++;
+      if (status == STATUS_DONE && !write && data != 32'h0a15)
+        fail($sformatf("%s returned %h as good data, expected the value before the reset", what,
+                       data));
+      next_read(ADDR_ID, what);
+      read_back(ADDR_COORD, what);
+    endtask
+
+    // A ring reset of 2 ring cycles that starts offset ring cycles after a word went out, alone
+    // or with a core reset of 6 cycles. A lost write may have taken effect unless the core
+    // reset came too.
+    task ring_reset_in_word(bit write, int offset, bit with_core_reset);
+      ring_word_t reply;
+      int latency;
+      bit lost;
+      int status;
+      logic [31:0] data;
+      string what;
+      reg_write(ADDR_COORD, 32'h0a15);
+      fork
+        ring.transfer(make_word(0, write, ADDR_COORD, 32'h0b2a), 0, reply, latency, lost);
+        begin
+          wait (ring_in_valid);
+          wait_ring_cycles(offset);
+          ring.pulse_reset(2);
+          wait (!ring_rst_n);
+          if (with_core_reset) begin
+            @(posedge clk);
+            core_reset_left = 6;
+            wait (!rst_n);
+          end
+          wait (rst_n && ring_rst_n);
+        end
+      join
+      what = $sformatf("a %s with a ring reset%s %0d ring cycles into it", access_name(write),
+                       with_core_reset ? " and a core reset" : "", offset);
+      if (lost) begin
+        ring_reset_lost[with_core_reset]++;
+      end else if (with_core_reset) begin
+        if (reply.status != STATUS_DONE && reply.status != STATUS_CORE_RESET)
+          fail($sformatf("%s came back as %h", what, reply));
+      end else if (reply.status != STATUS_DONE || (!write && reply.data != 32'h0a15)) begin
+        fail($sformatf("%s came back as %h", what, reply));
+      end else if (write) begin
+        registers.write(ADDR_COORD, 32'h0b2a);
+      end
+
+      // the first word after the ring reset
+      ring_access(0, ADDR_ID, 0, status, data, ring.reset_released + 2);
+      if (status == STATUS_CORE_RESET && with_core_reset)
+        next_read(ADDR_ID, what);
+      else if (status != STATUS_DONE || data !== registers.id_value())
+        fail($sformatf("first read of ID after %s returned %h with status %0d", what, data, status));
+
+      // a lost write cut off by the ring reset alone may have been carried out
+      if (lost && write && !with_core_reset) begin
+        reg_read(ADDR_COORD, data);
+        if (data != 32'h0a15 && data != 32'h0b2a)
+          fail($sformatf("COORD reads %h after %s", data, what));
+        registers.write(ADDR_COORD, data);
+      end
+      read_back(ADDR_COORD, what);
+    endtask
+
+    // Lengthen one low phase of ring_clk so that its edges come fraction of a clk period after
+    // a clk edge. The two clocks drift by 1 ps per ring cycle only, so the phase holds for a
+    // case.
+    task ring_phase(real fraction);
+      real late;
+      @(posedge ring_clk);
+      late = $realtime + ring_period_ns - clk_edge_at;
+      late -= period_ns * $floor(late / period_ns);
+      ring_delay_ns = fraction * period_ns - late;
+      if (ring_delay_ns < 0.0)
+        ring_delay_ns += period_ns;
+      @(posedge ring_clk);
+      @(negedge ring_clk);
+    endtask
+
+    // Two core resets of length cycles, the first at the clk edge after ring edge start, the
+    // second gap cycles after the first. One word goes out in ring cycle start + step, a write
+    // of a value of its own to COORD or a read of COORD. A write returned with status 2 must
+    // have had no effect, and one returned with status 1 must have taken effect unless the
+    // node took it before the first reset, which undid it.
+    task word_across_two_resets(bit write, int length, int gap, int step, real phase);
+      longint start;
+      longint held;
+      longint first_from;
+      longint first_until;
+      realtime first_at;
+      realtime taken_at;
+      logic [31:0] value;
+      logic [31:0] previous;
+      logic [31:0] data;
+      int status;
+      bit early;
+      string what;
+
+      wait (flag_window_known);
+      value = {18'd0, 6'(gap), 2'd0, 6'(step + 8)};
+      previous = registers.read(ADDR_COORD);
+      ring_phase(phase);
+      start = ring.ring_cycle + 1 + ((step < 0) ? -step : 0);
+      fork
+        ring_access(write, ADDR_COORD, value, status, data, start + step);
+        begin
+          do
+            @(posedge ring_clk);
+          while (!ring_in_valid);
+          taken_at = $realtime;
+        end
+        begin
+          wait (ring.ring_cycle == start);
+          @(posedge clk);
+          core_reset_left = length;
+          @(posedge clk);
+          first_at = $realtime;
+          repeat (gap - 1) @(posedge clk);
+          core_reset_left = length;
+          wait (!rst_n);
+          wait (rst_n);
+        end
+        begin
+          @(negedge rst_n);
+          #(0.1);
+          wait (flag_window_known);
+          first_from = flag_from;
+          first_until = flag_until;
+        end
+      join
+      held = ring.sent_cycle + 1;
+      early = taken_at < first_at;
+      what = $sformatf("a %s sent %0d ring cycles after the first of two %0d-cycle core resets %0d cycles apart (phase %0.2f, h - f = %0d)",
+                       access_name(write), step, length, gap, phase, held - first_until);
+
+      // status by the first reset's flag window
+      if (status != STATUS_DONE && status != STATUS_CORE_RESET) begin
+        fail($sformatf("%s returned status %0d", what, status));
+        return;
+      end
+      if (held >= first_from && held < first_until && status != STATUS_CORE_RESET)
+        fail($sformatf("%s returned status %0d while the node saw the flag", what, status));
+      if (held == first_until) begin
+        if (status == STATUS_CORE_RESET)
+          second_flag_seen[write][length > 1]++;
+        else
+          second_flag_missed[write][length > 1]++;
+      end
+
+      // effect
+      if (write) begin
+        if (status == STATUS_DONE && !early)
+          registers.write(ADDR_COORD, value);
+        read_back(ADDR_COORD, $sformatf("%s, returned with status %0d", what, status));
+      end else if (status == STATUS_DONE && data !== (early ? previous : registers.read(ADDR_COORD))) begin
+        fail($sformatf("%s returned %h, expected %h", what, data,
+                       early ? previous : registers.read(ADDR_COORD)));
+      end
+    endtask
+
+    // Writes in ring cycles q, q + 1 and q + 2 of a ring reset, to COORD, SIZE and a counter.
+    // The first two must be lost and never come back, and the third completes. A reset of one
+    // ring cycle has q = p, so the node takes the word in q before its first reset edge and
+    // raises the request at p + 2, and that write stands.
+    task words_after_ring_reset(int length);
+      int status;
+      logic [31:0] data;
+      longint last;
+      string what;
+      what = $sformatf("writes in ring cycles q to q + 2 of a %0d-cycle ring reset", length);
+      wait_ring_cycles(12);
+      ring.pulse_reset(length);
+      wait (!ring_rst_n);
+      last = ring.reset_started + length;
+      ring.send_lost(make_word(0, 1, ADDR_COORD, 32'(16'h0300 + length)), last);
+      ring.send_lost(make_word(0, 1, ADDR_SIZE, 32'(16'h0300 + length)), last + 1);
+      ring_access(1, addr_drop_full(PORT_XM), 32'(16'h3300 + length), status, data, last + 2);
+      if (ring.reset_released != last || ring.sent_cycle != last + 2)
+        fail($sformatf("%s: reset released in %0d and third write sent in %0d, expected %0d and %0d",
+                       what, ring.reset_released, ring.sent_cycle, last, last + 2));
+      if (status != STATUS_DONE)
+        fail($sformatf("%s: third write returned status %0d", what, status));
+      else
+        registers.write(addr_drop_full(PORT_XM), 32'(16'h3300 + length));
+      if (length == 1)
+        registers.write(ADDR_COORD, 32'(16'h0300 + length));
+
+      // no reply to the lost words, well past the hold bound
+      wait_ring_cycles(40);
+      read_back(ADDR_COORD, what);
+      read_back(ADDR_SIZE, what);
+      read_back(addr_drop_full(PORT_XM), what);
+    endtask
+
+    // A write of COORD in ring cycle p + offset of a ring reset of 8 ring cycles, so that q is
+    // p + 7, and COORD read in q + 2. The idle node takes a word in cycle r at edge r + 1 and
+    // raises its request at r + 2, so the write must stand exactly for offsets up to 0.
+    task write_into_ring_reset(int offset);
+      int status;
+      logic [31:0] data;
+      logic [31:0] value;
+      longint first;
+      string what;
+      reg_write(ADDR_COORD, 32'(16'h0100 + offset + 2));
+      value = 32'(16'h0200 + offset + 2);
+      what = $sformatf("a write in ring cycle p %s %0d of an 8-cycle ring reset",
+                       (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+
+      // the previous handshake has ended
+      wait_ring_cycles(12);
+      @(posedge ring_clk);
+      ring.pulse_reset(8);
+      if (offset < 0) begin
+        ring.send_lost(make_word(0, 1, ADDR_COORD, value), 0);
+      end else begin
+        wait (!ring_rst_n);
+        ring.send_lost(make_word(0, 1, ADDR_COORD, value), ring.reset_started + 1 + offset);
+      end
+      wait (ring_rst_n);
+      first = ring.reset_started + 1;
+      if (ring.sent_cycle != first + offset || ring.reset_released != first + 7)
+        fail($sformatf("%s: sent in %0d with p %0d and q %0d", what, ring.sent_cycle, first,
+                       ring.reset_released));
+
+      ring_access(0, ADDR_COORD, 0, status, data, ring.reset_released + 2);
+      if (offset <= 0)
+        registers.write(ADDR_COORD, value);
+      if (ring.sent_cycle != ring.reset_released + 2)
+        fail($sformatf("%s: read sent in q + %0d", what, ring.sent_cycle - ring.reset_released));
+      if (status != STATUS_DONE || data !== registers.read(ADDR_COORD))
+        fail($sformatf("%s: COORD reads %h with status %0d in q + 2, expected %h", what, data,
+                       status, registers.read(ADDR_COORD)));
+    endtask
+
+    // A word to an unlisted address sent lead ring cycles before a core reset of 6 cycles.
+    task unlisted_before_flag(bit write, int lead);
+      int status;
+      logic [31:0] data;
+      longint held;
+      longint reset_ring_cycle;
+      held_case_e kind;
+      string what;
+      fork
+        ring_access(write, 'h0004, 32'h3f3f, status, data);
+        begin
+          wait (ring_in_valid);
+          wait_ring_cycles(lead);
+          @(posedge clk);
+          core_reset_left = 6;
+          wait (!rst_n);
+          reset_ring_cycle = ring.ring_cycle;
+          wait (rst_n);
+        end
+      join
+      wait (flag_window_known);
+      held = ring.sent_cycle + 1;
+      kind = held_case(held);
+      what = $sformatf("a %s of 0004 sent %0d ring cycles before a core reset (%s, h - s = %0d, back in s + %0d)",
+                       access_name(write), lead, held_case_name(kind), held - flag_from,
+                       ring.reply_cycle - flag_from);
+
+      // Before s the status depends on how fast the core answers, so only the cycles that
+      // decide it are judged. The acknowledge of a request raised at edge h + 1 is seen at
+      // edge h + 3 at the earliest, and the node sees the flag from edge s.
+      if (status != STATUS_CORE_RESET && status != STATUS_BAD_ADDRESS)
+        fail($sformatf("%s returned status %0d", what, status));
+      else
+        case (kind)
+          HELD_BEFORE_FLAG:
+            if (held + 3 >= flag_from && status != STATUS_CORE_RESET)
+              fail($sformatf("%s returned status %0d, expected 2", what, status));
+            else if (ring.reply_cycle < flag_from && status != STATUS_BAD_ADDRESS)
+              fail($sformatf("%s returned status %0d, expected 3", what, status));
+            else if (ring.reply_cycle >= reset_ring_cycle)
+              unlisted_raced[write][status]++;
+          HELD_IN_FLAG, HELD_IN_LAST_FLAG_CYCLE:
+            if (status != STATUS_CORE_RESET)
+              fail($sformatf("%s returned status %0d, expected 2", what, status));
+          HELD_FIRST_AFTER_FLAG, HELD_LATER:
+            if (status != STATUS_BAD_ADDRESS)
+              fail($sformatf("%s returned status %0d, expected 3", what, status));
+          default: ;
+        endcase
+      next_read(ADDR_ID, what);
+    endtask
+
+    // ring words at every ring cycle around a core reset, and resets in mid-word
+    task test_ring_abort();
+      held_case_e kind;
+      real phases[3] = '{0.15, 0.45, 0.75};
+      links_fast();
+      power_up();
+
+      // Sweep from the ring cycle in which the reset starts to the second ring cycle after f.
+      // Lengths of 5 to 27 cycles in steps of 2 end the reset in each of the 11 core cycles of
+      // a ring cycle, and the two longest ones keep the flag up for several ring cycles after
+      // the node has seen it.
+      for (int write = 0; write < 2; write++)
+        for (int length = 5; length <= 65; length += (length < 27) ? 2 : 19) begin
+          kind = HELD_BEFORE_FLAG;
+          for (int step = 0; kind != HELD_LATER && step < 30; step++) begin
+            word_across_reset(write == 1, length, step, kind);
+            held_seen[write][kind]++;
+          end
+        end
+      for (int write = 0; write < 2; write++) begin
+        note($sformatf("%ss around the end of a core reset: %0d %s, %0d %s, %0d %s, %0d %s, %0d %s, %0d %s",
+                       access_name(write),
+                       held_seen[write][HELD_BEFORE_FLAG], held_case_name(HELD_BEFORE_FLAG),
+                       held_seen[write][HELD_IN_FLAG], held_case_name(HELD_IN_FLAG),
+                       held_seen[write][HELD_IN_LAST_FLAG_CYCLE], held_case_name(HELD_IN_LAST_FLAG_CYCLE),
+                       held_seen[write][HELD_FIRST_AFTER_FLAG], held_case_name(HELD_FIRST_AFTER_FLAG),
+                       held_seen[write][HELD_LATER], held_case_name(HELD_LATER),
+                       held_seen[write][HELD_UNSURE], held_case_name(HELD_UNSURE)));
+        for (int k = HELD_BEFORE_FLAG; k <= HELD_FIRST_AFTER_FLAG; k++)
+          if (held_seen[write][k] == 0)
+            fail($sformatf("no %s was %s", access_name(write), held_case_name(held_case_e'(k))));
+      end
+
+      // core reset alone in mid-word
+      for (int write = 0; write < 2; write++) begin
+        for (int offset = 0; offset < 64; offset += 4)
+          core_reset_in_word(write == 1, offset);
+        note($sformatf("%ss with a core reset in mid-word: %0d done, %0d refused",
+                       access_name(write), reset_status_seen[write][STATUS_DONE],
+                       reset_status_seen[write][STATUS_CORE_RESET]));
+        if (reset_status_seen[write][STATUS_DONE] == 0 || reset_status_seen[write][STATUS_CORE_RESET] == 0)
+          fail("the core resets in mid-word did not meet both outcomes");
+      end
+
+      // ring reset alone, and both resets, in mid-word
+      for (int both = 0; both < 2; both++) begin
+        for (int write = 0; write < 2; write++)
+          for (int offset = 0; offset < 8; offset++)
+            ring_reset_in_word(write == 1, offset, both == 1);
+        if (ring_reset_lost[both] == 0)
+          fail("no word was lost to a ring reset");
+      end
+
+      // words in q and q + 1 of a ring reset, and writes on both sides of p
+      for (int length = 1; length <= 2; length++)
+        words_after_ring_reset(length);
+      for (int offset = -1; offset <= 8; offset++)
+        write_into_ring_reset(offset);
+
+      // unlisted address before s, at two ring clock phases
+      for (int phase = 0; phase < 2; phase++) begin
+        ring_phase(phase ? 0.65 : 0.15);
+        for (int write = 0; write < 2; write++)
+          for (int lead = 0; lead < 12; lead++)
+            unlisted_before_flag(write == 1, lead);
+      end
+      for (int write = 0; write < 2; write++) begin
+        note($sformatf("unlisted %ss first held before s and back after the core reset began: %0d with status 3, %0d with status 2",
+                       access_name(write), unlisted_raced[write][STATUS_BAD_ADDRESS],
+                       unlisted_raced[write][STATUS_CORE_RESET]));
+        if (unlisted_raced[write][STATUS_BAD_ADDRESS] == 0)
+          fail($sformatf("no unlisted %s held before s came back with status 3 after the core reset began",
+                         access_name(write)));
+      end
+
+      // A second core reset from the ring cycle in which the node sees the first flag to
+      // a few cycles after its acknowledge falls at f. Every gap is run for the writes first
+      // held in f and f + 1, every fourth gap for the other writes and every eighth for reads.
+      foreach (phases[i])
+        for (int length = 1; length <= 5; length += 4)
+          for (int step = -3; step <= 5; step++)
+            for (int gap = 20; gap <= 44; gap += (step == 3 || step == 4) ? 1 : 4) begin
+              word_across_two_resets(1, length, gap, step, phases[i]);
+              if (gap % 8 == 4)
+                word_across_two_resets(0, length, gap, step, phases[i]);
+            end
+      for (int write = 0; write < 2; write++)
+        for (int longer = 0; longer < 2; longer++) begin
+          note($sformatf("%ss first held in f around two %0d-cycle core resets: %0d aborted by the second flag, %0d done",
+                         access_name(write), longer ? 5 : 1, second_flag_seen[write][longer],
+                         second_flag_missed[write][longer]));
+          if (write && (second_flag_seen[write][longer] == 0 || second_flag_missed[write][longer] == 0))
+            fail("the second core resets did not meet both outcomes for a write first held in f");
+        end
+    endtask
+
+    // macros whose ports were clocked, and whether every edge came with the port's enable
+    task check_sram_edges(string what, int clocked_expected, int edges_expected);
+      int clocked;
+      clocked = 0;
+      foreach (rtr_sram_activity_pkg::names[i]) begin
+        int unsigned reads;
+        int unsigned writes;
+        reads = rtr_sram_activity_pkg::read_edges[i] + rtr_sram_activity_pkg::idle_read_edges[i];
+        writes = rtr_sram_activity_pkg::write_edges[i] + rtr_sram_activity_pkg::idle_write_edges[i];
+        if (reads + writes != 0)
+          clocked++;
+        if (edges_expected >= 0 && (reads != edges_expected || writes != edges_expected))
+          fail($sformatf("%s: %s had %0d read and %0d write clock edges, expected %0d each", what,
+                         rtr_sram_activity_pkg::names[i], reads, writes, edges_expected));
+        if (edges_expected < 0 && rtr_sram_activity_pkg::idle_read_edges[i] +
+            rtr_sram_activity_pkg::idle_write_edges[i] != 0)
+          fail($sformatf("%s: %s had %0d read and %0d write clock edges with the port's enable low",
+                         what, rtr_sram_activity_pkg::names[i],
+                         rtr_sram_activity_pkg::idle_read_edges[i],
+                         rtr_sram_activity_pkg::idle_write_edges[i]));
+      end
+      if (clocked_expected >= 0 && clocked != clocked_expected)
+        fail($sformatf("%s: %0d macros clocked, expected %0d", what, clocked, clocked_expected));
+    endtask
+
+    // In func an SRAM port clock pulses only at edges at which the port reads or writes, and in
+    // shift at every clk edge. A scan load leaves the router to be reset.
+    task sram_clocks();
+      int slices;
+      int macros;
+      int written;
+      longint arrived;
+      slices = $bits(rx_flit[0]) / 64;
+      macros = slices * PORT_LC;
+      if (rtr_sram_activity_pkg::names.size() != macros)
+        fail($sformatf("%0d SRAM macros, expected %0d", rtr_sram_activity_pkg::names.size(), macros));
+
+      // idle
+      rtr_sram_activity_pkg::clear();
+      wait_cycles(200);
+      check_sram_edges("idle router", 0, 0);
+
+      // flits on ep alone, straight ones that may bypass and turning ones that never do
+      rtr_sram_activity_pkg::clear();
+      arrived = rx_count[PORT_EP];
+      for (int i = 0; i < 24; i++) begin
+        void'(send_to(PORT_EP, PORT_EM, i % NUM_VCS, 1));
+        void'(send_to(PORT_EP, PORT_YP, i % NUM_VCS, 1));
+      end
+      settle(600, "flits on ep");
+      written = int'(rx_count[PORT_EP] - arrived);
+      check_sram_edges("flits on ep alone", slices, -1);
+      foreach (rtr_sram_activity_pkg::names[i])
+        if (rtr_sram_activity_pkg::write_edges[i] + rtr_sram_activity_pkg::read_edges[i] != 0) begin
+          if (rtr_sram_activity_pkg::write_edges[i] != written)
+            fail($sformatf("%s written %0d times for %0d flits", rtr_sram_activity_pkg::names[i],
+                           rtr_sram_activity_pkg::write_edges[i], written));
+          if (rtr_sram_activity_pkg::read_edges[i] < 24)
+            fail($sformatf("%s read %0d times for 24 turning flits", rtr_sram_activity_pkg::names[i],
+                           rtr_sram_activity_pkg::read_edges[i]));
+        end
+      check_counters();
+
+      // scan shift: the outputs mean nothing until the router is reset again
+      judge = 0;
+      ring.judge = 0;
+      @(posedge clk);
+      scan_en = 1'b1;
+      @(negedge clk);
+      rtr_sram_activity_pkg::clear();
+      repeat (50) @(posedge clk);
+      scan_en = 1'b0;
+      @(negedge clk);
+      check_sram_edges("scan shift of 50 cycles", macros, 50);
+
+      // the queues start from reset
+      power_up();
+      configure(make_place(3, 3, 8, 8));
+      for (int p = 0; p < PORT_LC; p++)
+        for (int v = 0; v < NUM_VCS; v++)
+          void'(send_to(p, (p + 2) % PORT_LC, v, 1));
+      settle(600, "flits after the scan shift");
+      check_counters();
+    endtask
+
     // error injection: each drop kind counted, credits checked afterwards
     task fill_and_overflow(int in_port, int vc, int out_port, bit bad_too);
       int count;
@@ -3025,6 +3699,7 @@
         "link_restart": test_link_restart();
         "ring": test_ring();
         "ring_reset": test_ring_reset();
+        "ring_abort": test_ring_abort();
         "errors": test_errors();
         "routing": test_routing();
         "credit_loop": test_credit_loop();
@@ -3050,6 +3725,7 @@
     case (test_name)
       "ring": watchdog_us = 120;
       "ring_reset": watchdog_us = 80;
+      "ring_abort": watchdog_us = 400;
       default: watchdog_us = 40;
     endcase
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
@@ -3080,6 +3756,10 @@
     foreach (vector_of_tag[tag])
       if (!vectors[vector_of_tag[tag]].drop && !departed_latency.exists(tag))
         fail($sformatf("flit of vector line %0d never left", vectors[vector_of_tag[tag]].line));
+    // in func an SRAM port clock never pulses with the port's enable low
+    if (rtr_sram_activity_pkg::idle_total() != 0 && scan_en === 1'b0)
+      fail($sformatf("%0d SRAM clock edges came with the port's enable low",
+                     rtr_sram_activity_pkg::idle_total()));
     total = error_total();
     $display("cycles %0d, flits delivered %0d, discarded %0d, dropped %0d", cycle,
              board.delivered, board.discarded, board.dropped_bad + board.dropped_full);
