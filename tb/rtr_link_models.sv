`timescale 1ns/1ps

package rtr_link_pkg;

  import rtr_ref_pkg::*;

  typedef struct {
    logic [255:0] flit;
    int vc;
    int route;
    longint not_before;
    bit ignore_credit;
    bit expect_full;
  } send_item_t;

  typedef struct {
    bit valid;
    int vc;
    bit restart;
  } credit_beat_t;

  typedef struct {
    bit valid;
    int vc;
    int route;
    logic [255:0] flit;
    bit restart;
    bit ignore_credit;
    bit expect_full;
  } flit_beat_t;

  // the neighbour that sends into one input port of the router
  class rtr_link_sender;
    int port;
    int num_vcs;
    int depth;
    int forward_delay;
    int backward_delay;
    int latency;

    send_item_t queue[$];
    credit_beat_t credit_line[$];
    flit_beat_t flit_line[$];

    int avail[8];
    int credits_seen[8];
    int flits_sent[8];
    int full_sent[8];
    bit router_restart;
    int reset_left;
    int hold_left;

    int errors;

    function new(int port, int num_vcs);
      this.port = port;
      this.num_vcs = num_vcs;
      depth = input_depth(port, num_vcs);
      forward_delay = 0;
      backward_delay = 0;
      latency = 1;
      errors = 0;
      router_restart = 1;
      reset_left = 0;
      hold_left = 0;
      clear_counts();
      set_link(0, 0, 1);
    endfunction

    function void clear_counts();
      for (int v = 0; v < 8; v++) begin
        avail[v] = 0;
        credits_seen[v] = 0;
        flits_sent[v] = 0;
        full_sent[v] = 0;
      end
    endfunction

    // link delay each way and the cycles from a credit at the neighbour's pins to its next flit;
    // called only while the link is idle, since the lines are refilled with the restart state
    function void set_link(int forward_delay, int backward_delay, int latency);
      credit_beat_t credit_fill;
      flit_beat_t flit_fill;
      this.forward_delay = forward_delay;
      this.backward_delay = backward_delay;
      this.latency = latency;
      credit_fill.valid = 0;
      credit_fill.vc = 0;
      credit_fill.restart = router_restart;
      flit_fill.valid = 0;
      flit_fill.vc = 0;
      flit_fill.route = 0;
      flit_fill.flit = '0;
      flit_fill.restart = own_restart();
      flit_fill.ignore_credit = 0;
      flit_fill.expect_full = 0;
      credit_line.delete();
      flit_line.delete();
      repeat (backward_delay + latency - 1)
        credit_line.push_back(credit_fill);
      repeat (forward_delay)
        flit_line.push_back(flit_fill);
    endfunction

    function void start_reset(int cycles);
      reset_left = cycles;
      hold_left = RESTART_HOLD;
      clear_counts();
    endfunction

    function bit own_restart();
      return reset_left > 0 || hold_left > 0;
    endfunction

    function bit idle();
      return queue.size() == 0 && lines_empty();
    endfunction

    function bit lines_empty();
      foreach (credit_line[i])
        if (credit_line[i].valid)
          return 0;
      foreach (flit_line[i])
        if (flit_line[i].valid)
          return 0;
      return 1;
    endfunction

    function void push(send_item_t item, bit jump);
      if (jump)
        queue.push_front(item);
      else
        queue.push_back(item);
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      if (errors <= 10)
        $display("ERROR cycle %0d sender %s: %s", cycle, port_name(port), text);
    endfunction

    // one cycle at the neighbour: send first, then take this cycle's credit into the line
    function flit_beat_t step(longint cycle, credit_beat_t from_router);
      flit_beat_t beat;
      credit_beat_t due;
      bit blocked;
      beat.valid = 0;
      beat.vc = 0;
      beat.route = 0;
      beat.flit = '0;
      beat.restart = own_restart();
      beat.ignore_credit = 0;
      beat.expect_full = 0;

      if (queue.size() == 0 || own_restart())
        blocked = 1;
      else if (queue[0].ignore_credit)
        blocked = 0;
      else
        blocked = router_restart;
      if (!blocked && queue[0].not_before <= cycle + forward_delay) begin
        if (queue[0].ignore_credit || avail[queue[0].vc] > 0) begin
          send_item_t item;
          item = queue.pop_front();
          if (avail[item.vc] > 0)
            avail[item.vc]--;
          flits_sent[item.vc]++;
          if (item.expect_full)
            full_sent[item.vc]++;
          beat.valid = 1;
          beat.vc = item.vc;
          beat.route = item.route;
          beat.flit = item.flit;
          beat.ignore_credit = item.ignore_credit;
          beat.expect_full = item.expect_full;
        end
      end

      if (reset_left > 0)
        reset_left--;
      else if (hold_left > 0)
        hold_left--;

      credit_line.push_back(from_router);
      due = credit_line.pop_front();
      router_restart = due.restart;
      if (due.restart || own_restart())
        clear_counts();
      else if (due.valid) begin
        if (due.vc >= num_vcs)
          fail(cycle, $sformatf("credit for VC %0d", due.vc));
        else begin
          avail[due.vc]++;
          credits_seen[due.vc]++;
          if (credits_seen[due.vc] - flits_sent[due.vc] > depth)
            fail(cycle, $sformatf("VC %0d got a credit beyond the depth of %0d", due.vc, depth));
        end
      end

      flit_line.push_back(beat);
      return flit_line.pop_front();
    endfunction

    // credits the router still owes; a flit dropped for a full VC held none
    function int owed(int vc);
      return depth - full_sent[vc] - (credits_seen[vc] - flits_sent[vc]);
    endfunction
  endclass

  // the neighbour that receives from one output port of the router
  class rtr_link_receiver;
    int port;
    int num_vcs;
    int depth[8];
    int forward_delay;
    int backward_delay;
    int release_delay;
    bit stalled;

    flit_beat_t flit_line[$];
    credit_beat_t credit_line[$];
    int release_line[$];

    int occupied[8];
    int pending[8];
    int next_vc;
    bit router_restart_seen;
    bit router_restart_reg;
    bit credit_returned;
    int late_credits;
    int reset_left;
    int hold_left;

    // credit state of the router's output port, as seen at its pins
    int shadow_avail[8];
    int shadow_in_use[8];
    int limit_high[8];
    longint restart_rose;
    bit restarting;
    int credits_over;

    int errors;

    function new(int port, int num_vcs, int depth);
      this.port = port;
      this.num_vcs = num_vcs;
      for (int v = 0; v < 8; v++) begin
        this.depth[v] = depth;
        occupied[v] = 0;
        pending[v] = 0;
        shadow_avail[v] = 0;
        shadow_in_use[v] = 0;
        limit_high[v] = CREDIT_MAX;
      end
      forward_delay = 0;
      backward_delay = 0;
      release_delay = 1;
      stalled = 0;
      next_vc = 0;
      router_restart_seen = 1;
      router_restart_reg = 1;
      reset_left = 0;
      hold_left = 0;
      restart_rose = -1;
      restarting = 0;
      credits_over = 0;
      credit_returned = 0;
      late_credits = 0;
      errors = 0;
      set_link(0, 0, 1);
    endfunction

    // link delay each way and the cycles from a flit at the neighbour's pins to its credit;
    // called only while the link is idle, since the lines are refilled with the restart state
    function void set_link(int forward_delay, int backward_delay, int release_delay);
      credit_beat_t credit_fill;
      flit_beat_t flit_fill;
      this.forward_delay = forward_delay;
      this.backward_delay = backward_delay;
      this.release_delay = release_delay;
      credit_fill.valid = 0;
      credit_fill.vc = 0;
      credit_fill.restart = own_restart();
      flit_fill.valid = 0;
      flit_fill.vc = 0;
      flit_fill.route = 0;
      flit_fill.flit = '0;
      flit_fill.restart = router_restart_seen;
      flit_fill.ignore_credit = 0;
      flit_fill.expect_full = 0;
      flit_line.delete();
      credit_line.delete();
      release_line.delete();
      repeat (forward_delay)
        flit_line.push_back(flit_fill);
      repeat (backward_delay)
        credit_line.push_back(credit_fill);
      repeat (release_delay)
        release_line.push_back(-1);
    endfunction

    function void set_depth(int vc, int entries);
      depth[vc] = entries;
    endfunction

    // a lower limit holds from the end of the ring write, a higher one may act from its start
    function void limit_changing(int vc, int new_limit);
      if (new_limit > limit_high[vc])
        limit_high[vc] = new_limit;
    endfunction

    function void limit_settled(int vc, int new_limit);
      limit_high[vc] = new_limit;
    endfunction

    // a misbehaving neighbour that returns credits it does not owe
    function void give_extra(int vc, int count);
      pending[vc] += count;
      depth[vc] += count;
    endfunction

    function void start_reset(int cycles);
      reset_left = cycles;
      hold_left = RESTART_HOLD;
      release_line.delete();
      repeat (release_delay)
        release_line.push_back(-1);
      for (int v = 0; v < 8; v++) begin
        occupied[v] = 0;
        pending[v] = (v < num_vcs) ? depth[v] : 0;
      end
    endfunction

    function bit own_restart();
      return reset_left > 0 || hold_left > 0;
    endfunction

    function bit lines_empty();
      foreach (credit_line[i])
        if (credit_line[i].valid)
          return 0;
      foreach (flit_line[i])
        if (flit_line[i].valid)
          return 0;
      foreach (release_line[i])
        if (release_line[i] >= 0)
          return 0;
      return 1;
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      if (errors <= 10)
        $display("ERROR cycle %0d receiver %s: %s", cycle, port_name(port), text);
    endfunction

    // pin-level credit check of the router's output: a send needs a credit and room under the
    // limit; flits granted up to the cycle in which a restart reaches the pins may still leave
    function void check_pins(longint cycle, flit_beat_t from_router, bit credit_restart,
                             bit credit_valid, int credit_vc);
      if (from_router.restart || credit_restart) begin
        if (!restarting) begin
          restart_rose = cycle;
          restarting = 1;
        end
        for (int v = 0; v < 8; v++) begin
          shadow_avail[v] = 0;
          shadow_in_use[v] = 0;
        end
      end else begin
        restarting = 0;
        if (credit_valid) begin
          // a credit ignored at 63 leaves in_use as it is
          if (shadow_avail[credit_vc] >= CREDIT_MAX)
            credits_over++;
          else begin
            shadow_avail[credit_vc]++;
            if (shadow_in_use[credit_vc] > 0)
              shadow_in_use[credit_vc]--;
          end
        end
      end
      if (from_router.valid) begin
        if (from_router.restart)
          fail(cycle, "flit sent while the port's restart is high");
        if (from_router.vc >= num_vcs)
          fail(cycle, $sformatf("flit on VC %0d", from_router.vc));
        else if (restart_rose >= 0 && cycle - restart_rose <= 4) begin
          // granted before the restart was seen, or in the first restarting cycle, whose
          // request flag was registered before the restart
        end else begin
          if (restarting)
            fail(cycle, $sformatf("flit sent on VC %0d, granted %0d cycles after the neighbour's restart reached the pins",
                                  from_router.vc, cycle - 3 - restart_rose));
          else if (shadow_avail[from_router.vc] <= 0)
            fail(cycle, $sformatf("flit sent on VC %0d without a credit", from_router.vc));
          if (shadow_in_use[from_router.vc] >= limit_high[from_router.vc])
            fail(cycle, $sformatf("flit sent on VC %0d with %0d in use against a limit of %0d",
                                  from_router.vc, shadow_in_use[from_router.vc],
                                  limit_high[from_router.vc]));
          shadow_avail[from_router.vc]--;
          shadow_in_use[from_router.vc]++;
        end
      end
    endfunction

    // one cycle: the router's flit enters the link, the neighbour frees entries and returns credits
    function credit_beat_t step(longint cycle, flit_beat_t from_router);
      flit_beat_t arrived;
      credit_beat_t beat;
      int freed;

      flit_line.push_back(from_router);
      arrived = flit_line.pop_front();

      router_restart_reg = router_restart_seen;
      router_restart_seen = arrived.restart;
      // a credit left in the cycle before the router's restart arrived
      if (router_restart_seen && !router_restart_reg && credit_returned)
        late_credits++;

      freed = -1;
      if (arrived.valid && arrived.vc < num_vcs && !own_restart()) begin
        occupied[arrived.vc]++;
        if (occupied[arrived.vc] + pending[arrived.vc] > depth[arrived.vc])
          fail(cycle, $sformatf("buffer of VC %0d overrun (depth %0d)", arrived.vc,
                                depth[arrived.vc]));
        freed = arrived.vc;
      end
      release_line.push_back(freed);
      begin
        int done;
        done = release_line.pop_front();
        if (done >= 0) begin
          occupied[done]--;
          pending[done]++;
        end
      end

      beat.valid = 0;
      beat.vc = 0;
      beat.restart = own_restart();
      if (router_restart_reg && !own_restart()) begin
        for (int v = 0; v < num_vcs; v++)
          pending[v] = depth[v] - occupied[v];
      end else if (!own_restart() && !stalled) begin
        for (int i = 0; i < num_vcs; i++) begin
          int v;
          v = (next_vc + i) % num_vcs;
          if (pending[v] > 0) begin
            pending[v]--;
            beat.valid = 1;
            beat.vc = v;
            next_vc = (v + 1) % num_vcs;
            break;
          end
        end
      end

      if (reset_left > 0)
        reset_left--;
      else if (hold_left > 0)
        hold_left--;

      credit_returned = beat.valid;
      credit_line.push_back(beat);
      return credit_line.pop_front();
    endfunction
  endclass

endpackage
