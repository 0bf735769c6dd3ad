`timescale 1ns/1ps

module trunkfish_rtr_tb;

  import rtr_ref_pkg::*;
  import rtr_link_pkg::*;
  import rtr_scoreboard_pkg::*;

  localparam int NUM_VCS = 4;
  localparam int VW = $clog2(NUM_VCS);
  localparam int NETWORK_DEPTH = BUFFER_ENTRIES / NUM_VCS;

  // clocks
  real period_ns = 0.909;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #(0.3);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // pins, indexed by port (6 is the local inject and eject)
  logic           rst_n = 1'b0;
  logic           ring_rst_n;
  logic           rx_valid[NUM_PORTS];
  logic [VW-1:0]  rx_vc[NUM_PORTS];
  logic [2:0]     rx_route[NUM_PORTS];
  logic [255:0]   rx_flit[NUM_PORTS];
  logic           rx_restart[NUM_PORTS];
  logic           crd_out_valid[NUM_PORTS];
  logic [VW-1:0]  crd_out_vc[NUM_PORTS];
  logic           crd_out_restart[NUM_PORTS];
  logic           tx_valid[NUM_PORTS];
  logic [VW-1:0]  tx_vc[NUM_PORTS];
  logic [2:0]     tx_route[NUM_PORTS];
  logic [255:0]   tx_flit[NUM_PORTS];
  logic           tx_restart[NUM_PORTS];
  logic           crd_in_valid[NUM_PORTS];
  logic [VW-1:0]  crd_in_vc[NUM_PORTS];
  logic           crd_in_restart[NUM_PORTS];
  logic           ring_in_valid;
  logic [63:0]    ring_in_data;
  logic           ring_out_valid;
  logic [63:0]    ring_out_data;
  logic [15:0]    scan_out;

  assign tx_route[PORT_LC] = 3'd0;

  trunkfish_rtr dut (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out),
    .rx_xp_valid        (rx_valid[PORT_XP]),
    .rx_xp_vc           (rx_vc[PORT_XP]),
    .rx_xp_route        (rx_route[PORT_XP]),
    .rx_xp_flit         (rx_flit[PORT_XP]),
    .rx_xp_restart      (rx_restart[PORT_XP]),
    .rx_xm_valid        (rx_valid[PORT_XM]),
    .rx_xm_vc           (rx_vc[PORT_XM]),
    .rx_xm_route        (rx_route[PORT_XM]),
    .rx_xm_flit         (rx_flit[PORT_XM]),
    .rx_xm_restart      (rx_restart[PORT_XM]),
    .rx_yp_valid        (rx_valid[PORT_YP]),
    .rx_yp_vc           (rx_vc[PORT_YP]),
    .rx_yp_route        (rx_route[PORT_YP]),
    .rx_yp_flit         (rx_flit[PORT_YP]),
    .rx_yp_restart      (rx_restart[PORT_YP]),
    .rx_ym_valid        (rx_valid[PORT_YM]),
    .rx_ym_vc           (rx_vc[PORT_YM]),
    .rx_ym_route        (rx_route[PORT_YM]),
    .rx_ym_flit         (rx_flit[PORT_YM]),
    .rx_ym_restart      (rx_restart[PORT_YM]),
    .rx_ep_valid        (rx_valid[PORT_EP]),
    .rx_ep_vc           (rx_vc[PORT_EP]),
    .rx_ep_route        (rx_route[PORT_EP]),
    .rx_ep_flit         (rx_flit[PORT_EP]),
    .rx_ep_restart      (rx_restart[PORT_EP]),
    .rx_em_valid        (rx_valid[PORT_EM]),
    .rx_em_vc           (rx_vc[PORT_EM]),
    .rx_em_route        (rx_route[PORT_EM]),
    .rx_em_flit         (rx_flit[PORT_EM]),
    .rx_em_restart      (rx_restart[PORT_EM]),
    .inj_valid          (rx_valid[PORT_LC]),
    .inj_vc             (rx_vc[PORT_LC]),
    .inj_flit           (rx_flit[PORT_LC]),
    .inj_restart        (rx_restart[PORT_LC]),
    .crd_out_xp_valid   (crd_out_valid[PORT_XP]),
    .crd_out_xp_vc      (crd_out_vc[PORT_XP]),
    .crd_out_xp_restart (crd_out_restart[PORT_XP]),
    .crd_out_xm_valid   (crd_out_valid[PORT_XM]),
    .crd_out_xm_vc      (crd_out_vc[PORT_XM]),
    .crd_out_xm_restart (crd_out_restart[PORT_XM]),
    .crd_out_yp_valid   (crd_out_valid[PORT_YP]),
    .crd_out_yp_vc      (crd_out_vc[PORT_YP]),
    .crd_out_yp_restart (crd_out_restart[PORT_YP]),
    .crd_out_ym_valid   (crd_out_valid[PORT_YM]),
    .crd_out_ym_vc      (crd_out_vc[PORT_YM]),
    .crd_out_ym_restart (crd_out_restart[PORT_YM]),
    .crd_out_ep_valid   (crd_out_valid[PORT_EP]),
    .crd_out_ep_vc      (crd_out_vc[PORT_EP]),
    .crd_out_ep_restart (crd_out_restart[PORT_EP]),
    .crd_out_em_valid   (crd_out_valid[PORT_EM]),
    .crd_out_em_vc      (crd_out_vc[PORT_EM]),
    .crd_out_em_restart (crd_out_restart[PORT_EM]),
    .crd_out_lc_valid   (crd_out_valid[PORT_LC]),
    .crd_out_lc_vc      (crd_out_vc[PORT_LC]),
    .crd_out_lc_restart (crd_out_restart[PORT_LC]),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .tx_xp_valid        (tx_valid[PORT_XP]),
    .tx_xp_vc           (tx_vc[PORT_XP]),
    .tx_xp_route        (tx_route[PORT_XP]),
    .tx_xp_flit         (tx_flit[PORT_XP]),
    .tx_xp_restart      (tx_restart[PORT_XP]),
    .tx_xm_valid        (tx_valid[PORT_XM]),
    .tx_xm_vc           (tx_vc[PORT_XM]),
    .tx_xm_route        (tx_route[PORT_XM]),
    .tx_xm_flit         (tx_flit[PORT_XM]),
    .tx_xm_restart      (tx_restart[PORT_XM]),
    .tx_yp_valid        (tx_valid[PORT_YP]),
    .tx_yp_vc           (tx_vc[PORT_YP]),
    .tx_yp_route        (tx_route[PORT_YP]),
    .tx_yp_flit         (tx_flit[PORT_YP]),
    .tx_yp_restart      (tx_restart[PORT_YP]),
    .tx_ym_valid        (tx_valid[PORT_YM]),
    .tx_ym_vc           (tx_vc[PORT_YM]),
    .tx_ym_route        (tx_route[PORT_YM]),
    .tx_ym_flit         (tx_flit[PORT_YM]),
    .tx_ym_restart      (tx_restart[PORT_YM]),
    .tx_ep_valid        (tx_valid[PORT_EP]),
    .tx_ep_vc           (tx_vc[PORT_EP]),
    .tx_ep_route        (tx_route[PORT_EP]),
    .tx_ep_flit         (tx_flit[PORT_EP]),
    .tx_ep_restart      (tx_restart[PORT_EP]),
    .tx_em_valid        (tx_valid[PORT_EM]),
    .tx_em_vc           (tx_vc[PORT_EM]),
    .tx_em_route        (tx_route[PORT_EM]),
    .tx_em_flit         (tx_flit[PORT_EM]),
    .tx_em_restart      (tx_restart[PORT_EM]),
    .ej_valid           (tx_valid[PORT_LC]),
    .ej_vc              (tx_vc[PORT_LC]),
    .ej_flit            (tx_flit[PORT_LC]),
    .ej_restart         (tx_restart[PORT_LC]),
    .crd_in_xp_valid    (crd_in_valid[PORT_XP]),
    .crd_in_xp_vc       (crd_in_vc[PORT_XP]),
    .crd_in_xp_restart  (crd_in_restart[PORT_XP]),
    .crd_in_xm_valid    (crd_in_valid[PORT_XM]),
    .crd_in_xm_vc       (crd_in_vc[PORT_XM]),
    .crd_in_xm_restart  (crd_in_restart[PORT_XM]),
    .crd_in_yp_valid    (crd_in_valid[PORT_YP]),
    .crd_in_yp_vc       (crd_in_vc[PORT_YP]),
    .crd_in_yp_restart  (crd_in_restart[PORT_YP]),
    .crd_in_ym_valid    (crd_in_valid[PORT_YM]),
    .crd_in_ym_vc       (crd_in_vc[PORT_YM]),
    .crd_in_ym_restart  (crd_in_restart[PORT_YM]),
    .crd_in_ep_valid    (crd_in_valid[PORT_EP]),
    .crd_in_ep_vc       (crd_in_vc[PORT_EP]),
    .crd_in_ep_restart  (crd_in_restart[PORT_EP]),
    .crd_in_em_valid    (crd_in_valid[PORT_EM]),
    .crd_in_em_vc       (crd_in_vc[PORT_EM]),
    .crd_in_em_restart  (crd_in_restart[PORT_EM]),
    .crd_in_lc_valid    (crd_in_valid[PORT_LC]),
    .crd_in_lc_vc       (crd_in_vc[PORT_LC]),
    .crd_in_lc_restart  (crd_in_restart[PORT_LC]),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data)
  );

  rtr_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // models
  rtr_reg_model registers;
  rtr_scoreboard board;
  rtr_link_sender senders[NUM_PORTS];
  rtr_link_receiver receivers[NUM_PORTS];
  rtr_random rng;

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int shown = 0;
  longint cycle = 0;
  bit judge = 0;
  int next_tag = 1;

  // core reset pin and what the bench knows about the reset
  int core_reset_left = 0;
  longint reset_fall = -100;
  longint reset_rise = -100;
  longint reset_rise_ring = -100;
  bit reset_pending_purge = 0;
  bit control_write_busy = 0;

  // initial credits of each input after a core reset
  int buffer_owed[NUM_PORTS] = '{default: 0};
  bit crd_out_restart_before[NUM_PORTS] = '{default: 1};
  longint restart_fell[NUM_PORTS] = '{default: 0};
  longint restart_rose[NUM_PORTS] = '{default: -1};

  // timing records for the ring and age tests
  bit log_arrivals = 0;
  longint arrival_cycle[int];
  longint credit_in_at[NUM_PORTS][8];
  bit rx_restart_before[NUM_PORTS] = '{default: 1};
  int early_restart_credits[NUM_PORTS] = '{default: 0};

  // per-flit expectations kept by the bench
  int trace_port = -1;
  int exact_latency[int];
  int latency_cap[int];
  int departed_latency[int];
  longint departed_cycle[int];

  typedef struct {
    int line;
    place_t here;
    int in_port;
    int in_vc;
    int in_route;
    int dest_x;
    int dest_y;
    bit drop;
    int out_port;
    int out_vc;
    int out_route;
  } route_vector_t;

  route_vector_t vectors[$];
  int vector_of_tag[int];

  // activity counters
  longint tx_count[NUM_PORTS];
  longint rx_count[NUM_PORTS];
  longint credit_out_count[NUM_PORTS];
  longint tx_vc_count[NUM_PORTS][8];

  function automatic void fail(string text);
    errors++;
    if (shown < 60) begin
      shown++;
      $display("ERROR cycle %0d %s: %s", cycle, test_name, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d %s: %s", cycle, test_name, text);
  endfunction

  initial begin
    registers = new(NUM_VCS);
    board = new(NUM_VCS, registers);
    for (int p = 0; p < NUM_PORTS; p++) begin
      senders[p] = new(p, NUM_VCS);
      receivers[p] = new(p, NUM_VCS, (p == PORT_LC) ? 16 : NETWORK_DEPTH);
      tx_count[p] = 0;
      rx_count[p] = 0;
      credit_out_count[p] = 0;
      for (int v = 0; v < 8; v++)
        tx_vc_count[p][v] = 0;
      rx_valid[p] = 1'b0;
      rx_vc[p] = '0;
      rx_route[p] = '0;
      rx_flit[p] = '0;
      rx_restart[p] = 1'b1;
      crd_in_valid[p] = 1'b0;
      crd_in_vc[p] = '0;
      crd_in_restart[p] = 1'b1;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // one core cycle at the falling edge: sample the router's outputs, step the models, drive inputs
  always @(negedge clk)
    if (senders[0] != null)
      step_cycle();

  function automatic int error_total();
    int total;
    total = errors + board.errors + ring.errors;
    for (int p = 0; p < NUM_PORTS; p++)
      total += senders[p].errors + receivers[p].errors;
    return total;
  endfunction

  function automatic void step_cycle();
    bit maybe_lost;

    // a run with this many errors stops, so that a broken design fails fast
    if (cycle % 64 == 0 && error_total() > 40) begin
      $display("stopping after %0d errors", error_total());
      finish_run();
    end

    // core reset pin
    if (core_reset_left > 0) begin
      if (rst_n) begin
        reset_fall = cycle;
        reset_pending_purge = 1;
        board.core_reset_begin();
        registers.reset();
        for (int p = 0; p < NUM_PORTS; p++)
          for (int v = 0; v < NUM_VCS; v++)
            receivers[p].limit_settled(v, CREDIT_MAX);
        // the die resets the local endpoint with the core
        senders[PORT_LC].start_reset(core_reset_left + 2);
        receivers[PORT_LC].start_reset(core_reset_left + 2);
      end
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      if (!rst_n) begin
        reset_rise = cycle;
        reset_rise_ring = ring.ring_cycle;
      end
      rst_n = 1'b1;
    end
    if (reset_pending_purge && cycle >= reset_fall + 4) begin
      board.core_reset_acted();
      reset_pending_purge = 0;
    end
    maybe_lost = (cycle >= reset_fall && cycle < reset_fall + 4) || !rst_n;

    if (judge)
      check_port_rules();

    for (int p = 0; p < NUM_PORTS; p++) begin
      flit_beat_t from_router;
      credit_beat_t to_router;
      credit_beat_t credit_back;
      flit_beat_t to_input;

      from_router.valid = tx_valid[p];
      from_router.vc = int'(tx_vc[p]);
      from_router.route = int'(tx_route[p]);
      from_router.flit = tx_flit[p];
      from_router.restart = tx_restart[p];
      from_router.ignore_credit = 0;
      from_router.expect_full = 0;
      if (!judge) begin
        from_router.valid = 0;
        from_router.restart = 1;
      end
      to_router = receivers[p].step(cycle, from_router);
      crd_in_valid[p] = to_router.valid;
      crd_in_vc[p] = VW'(to_router.vc);
      crd_in_restart[p] = to_router.restart;
      if (to_router.valid && !to_router.restart)
        credit_in_at[p][to_router.vc] = cycle;
      if (p == trace_port)
        $display("TRACE %0d %s tx %0d/%0d/r%0d crd_in %0d/%0d/r%0d avail %0d %0d %0d %0d crd_out %0d/%0d/r%0d rx %0d/%0d/r%0d",
                 cycle, port_name(p), tx_valid[p], tx_vc[p], tx_restart[p], to_router.valid,
                 to_router.vc, to_router.restart, receivers[p].shadow_avail[0],
                 receivers[p].shadow_avail[1], receivers[p].shadow_avail[2],
                 receivers[p].shadow_avail[3], crd_out_valid[p], crd_out_vc[p],
                 crd_out_restart[p], rx_valid[p], rx_vc[p], rx_restart[p]);
      if (judge) begin
        int over_before;
        over_before = receivers[p].credits_over;
        receivers[p].check_pins(cycle, from_router, to_router.restart, to_router.valid,
                                to_router.vc);
        if (receivers[p].credits_over != over_before)
          registers.count_credit_over(p);
      end
      if (judge && from_router.valid) begin
        tx_count[p]++;
        tx_vc_count[p][from_router.vc]++;
        board.depart(cycle, p, from_router.vc, from_router.route, from_router.flit);
        if (board.last_tag == flit_tag(from_router.flit)) begin
          int tag;
          tag = board.last_tag;
          departed_latency[tag] = int'(board.last_latency);
          departed_cycle[tag] = cycle;
          if (exact_latency.exists(tag) && exact_latency[tag] != board.last_latency)
            fail($sformatf("flit %0d left %s after %0d cycles, expected exactly %0d", tag,
                           port_name(p), board.last_latency, exact_latency[tag]));
          if (latency_cap.exists(tag) && board.last_latency > latency_cap[tag])
            fail($sformatf("flit %0d left %s after %0d cycles, limit %0d", tag, port_name(p),
                           board.last_latency, latency_cap[tag]));
          if (vector_of_tag.exists(tag))
            check_vector(vectors[vector_of_tag[tag]], p, from_router.vc, from_router.route);
        end
      end

      credit_back.valid = judge && crd_out_valid[p];
      credit_back.vc = int'(crd_out_vc[p]);
      credit_back.restart = !judge || crd_out_restart[p];
      if (credit_back.valid)
        credit_out_count[p]++;
      to_input = senders[p].step(cycle, credit_back);
      rx_valid[p] = to_input.valid;
      rx_vc[p] = VW'(to_input.vc);
      rx_route[p] = 3'(to_input.route);
      rx_flit[p] = to_input.valid ? to_input.flit : rx_flit[p];
      rx_restart[p] = to_input.restart;
      // a credit left the input in the cycle in which its sender's restart reaches the pins
      if (judge && to_input.restart && !rx_restart_before[p] && crd_out_valid[p])
        early_restart_credits[p]++;
      rx_restart_before[p] = to_input.restart;
      if (to_input.valid && log_arrivals)
        arrival_cycle[flit_tag(to_input.flit)] = cycle;
      // a flit is discarded when its input's restart is up in the cycle it is on the pins
      if (to_input.valid) begin
        rx_count[p]++;
        board.arrive(cycle, p, to_input.vc, to_input.route, to_input.flit,
                     judge && crd_out_restart[p], maybe_lost, to_input.expect_full, 0);
      end
    end
  endfunction

  function automatic void check_vector(route_vector_t vector, int port, int vc, int route);
    if (vector.drop)
      fail($sformatf("vector line %0d: flit left on %s, expected a drop", vector.line,
                     port_name(port)));
    else if (port != vector.out_port || vc != vector.out_vc ||
             (port != PORT_LC && route != vector.out_route))
      fail($sformatf("vector line %0d: flit left on %s VC %0d route %0d, expected %s VC %0d route %0d",
                     vector.line, port_name(port), vc, route, port_name(vector.out_port),
                     vector.out_vc, vector.out_route));
  endfunction

  // restart and reset behaviour seen at the pins
  function automatic void check_port_rules();
    longint low_for;
    longint since_release;
    low_for = rst_n ? 0 : cycle - reset_fall;
    since_release = cycle - reset_rise;
    for (int p = 0; p < NUM_PORTS; p++) begin
      // A credit may still leave in the first cycle of a restart; the sender ignores it.
      if (crd_out_valid[p] && crd_out_restart[p] && crd_out_restart_before[p])
        fail($sformatf("credit on %s while its restart is high", port_name(p)));
      if (!rst_n && low_for >= 4) begin
        if (tx_valid[p] || crd_out_valid[p])
          fail($sformatf("port %s active in core reset", port_name(p)));
        if (!tx_restart[p] || !crd_out_restart[p])
          fail($sformatf("port %s restart low in core reset", port_name(p)));
      end
      if (rst_n && reset_rise >= 0 && since_release >= RESTART_HOLD + 2 && tx_restart[p])
        fail($sformatf("tx restart of %s still high %0d cycles after the reset", port_name(p),
                       since_release));
      if (rst_n && reset_rise >= 0 && since_release <= RESTART_HOLD) begin
        if (!tx_restart[p])
          fail($sformatf("tx restart of %s fell %0d cycles after the reset", port_name(p),
                         since_release));
        if (!crd_out_restart[p])
          fail($sformatf("crd_out restart of %s fell %0d cycles after the reset",
                         port_name(p), since_release));
      end
      if (rst_n && registers.control[0] == 1'b0 && !control_write_busy && !crd_out_restart[p])
        fail($sformatf("crd_out restart of %s low while not configured", port_name(p)));

      // after a core reset an input returns its whole buffer, one credit in every cycle
      if (!rst_n && crd_out_restart[p])
        buffer_owed[p] = input_depth(p, NUM_VCS) * NUM_VCS;
      if (crd_out_restart_before[p] && !crd_out_restart[p])
        restart_fell[p] = cycle;
      if (!crd_out_restart_before[p] && crd_out_restart[p])
        restart_rose[p] = cycle;
      crd_out_restart_before[p] = crd_out_restart[p];
      if (!crd_out_restart[p] && buffer_owed[p] > 0) begin
        if (crd_out_valid[p])
          buffer_owed[p]--;
        else if (cycle > restart_fell[p] + 1) begin
          fail($sformatf("input %s left cycle %0d without a credit, %0d of its buffer still owed",
                         port_name(p), cycle, buffer_owed[p]));
          buffer_owed[p] = 0;
        end
      end
    end
  endfunction

  // flits
  function automatic int new_tag();
    return next_tag++;
  endfunction

  function automatic int send_flit(int port, int vc, int route, int dest_x, int dest_y,
                                   longint not_before = 0, bit ignore_credit = 0,
                                   bit expect_full = 0, bit jump = 0);
    send_item_t item;
    int tag;
    tag = new_tag();
    item.flit = make_flit(dest_x, dest_y, tag, rng.wide());
    item.vc = vc;
    item.route = route;
    item.not_before = not_before;
    item.ignore_credit = ignore_credit;
    item.expect_full = expect_full;
    senders[port].push(item, jump);
    return tag;
  endfunction

  // a destination that the neighbour behind the input port would route into it
  function automatic bit plausible(place_t here, int port, int dest_x, int dest_y);
    if (port == PORT_LC)
      return 1;
    return route_at(neighbour(here, port), dest_x, dest_y) == opposite(port);
  endfunction

  // a flit for the given input and output, with a destination that needs that output
  function automatic bit pick_destination(place_t here, int in_port, int out_port, bit realistic,
                                          output int dest_x, output int dest_y);
    for (int attempt = 0; attempt < 200; attempt++) begin
      dest_x = rng.below(here.size_x);
      dest_y = rng.below(here.size_y);
      if (route_at(here, dest_x, dest_y) != out_port)
        continue;
      if (realistic && !plausible(here, in_port, dest_x, dest_y))
        continue;
      return 1;
    end
    return 0;
  endfunction

  // flit with a route that the router at here computes for it
  function automatic int send_to(int in_port, int out_port, int vc, bit realistic = 1,
                                 longint not_before = 0);
    int dest_x;
    int dest_y;
    place_t here;
    here = registers.place();
    if (!pick_destination(here, in_port, out_port, realistic, dest_x, dest_y))
      if (!pick_destination(here, in_port, out_port, 0, dest_x, dest_y)) begin
        // any destination will do when the output is only named by the route field
        dest_x = rng.below(here.size_x);
        dest_y = rng.below(here.size_y);
      end
    return send_flit(in_port, vc, out_port, dest_x, dest_y, not_before);
  endfunction

  // the router's own route decides the output of an injected flit
  function automatic bit can_reach(int in_port, int out_port);
    place_t here;
    int dest_x;
    int dest_y;
    here = registers.place();
    if (in_port != PORT_LC)
      return out_port != in_port;
    return pick_destination(here, in_port, out_port, 0, dest_x, dest_y);
  endfunction

  // status 2 is allowed in core reset and up to 12 ring cycles after it
  function automatic bit core_reset_recent();
    return !rst_n || ring.sent_cycle - reset_rise_ring < 13;
  endfunction

  // every flit delivered, every credit back where it belongs
  function automatic bit links_settled();
    if (board.outstanding() != 0)
      return 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (senders[p].queue.size() != 0 || !senders[p].lines_empty() || senders[p].own_restart())
        return 0;
      for (int v = 0; v < NUM_VCS; v++)
        if (senders[p].owed(v) != 0)
          return 0;
      if (!receivers[p].stalled) begin
        if (!receivers[p].lines_empty() || receivers[p].own_restart())
          return 0;
        for (int v = 0; v < NUM_VCS; v++)
          if (receivers[p].pending[v] != 0 || receivers[p].occupied[v] != 0)
            return 0;
      end
    end
    return 1;
  endfunction

  // the router's count at each output, seen at the pins, equals what the neighbour gave it
  function automatic void check_output_credits();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (receivers[p].stalled)
        continue;
      for (int v = 0; v < NUM_VCS; v++) begin
        int expected;
        expected = receivers[p].depth[v] > CREDIT_MAX ? CREDIT_MAX : receivers[p].depth[v];
        if (receivers[p].shadow_avail[v] != expected)
          fail($sformatf("output %s VC %0d holds %0d credits, expected %0d", port_name(p), v,
                         receivers[p].shadow_avail[v], expected));
      end
    end
  endfunction

  // background traffic
  bit traffic_on = 0;
  int traffic_load = 50;
  int traffic_realistic = 70;
  int traffic_hot_port = -1;
  int traffic_queue_limit = 8;

  function automatic int random_output(int in_port);
    int out_port;
    for (int attempt = 0; attempt < 50; attempt++) begin
      if (traffic_hot_port >= 0 && rng.chance(70))
        out_port = traffic_hot_port;
      else
        out_port = rng.below(NUM_PORTS);
      if (out_port == in_port)
        continue;
      if (!can_reach(in_port, out_port))
        continue;
      return out_port;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (traffic_on) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (senders[p].queue.size() >= traffic_queue_limit)
          continue;
        if (rng.chance(traffic_load)) begin
          int out_port;
          out_port = random_output(p);
          if (out_port >= 0)
            void'(send_to(p, out_port, rng.below(NUM_VCS), rng.chance(traffic_realistic)));
        end
      end
    end
  end

  // rates over a window
  longint window_start;
  longint window_tx[NUM_PORTS];
  longint window_rx[NUM_PORTS];

  function automatic real tx_rate(int port);
    return real'(tx_count[port] - window_tx[port]) / real'(cycle - window_start);
  endfunction

  function automatic real rx_rate(int port);
    return real'(rx_count[port] - window_rx[port]) / real'(cycle - window_start);
  endfunction

  // workload results
  real workload_rate_min = 1.0e9;
  bit input_loaded[NUM_PORTS];
  bit output_loaded[NUM_PORTS];

  // every register address
  function automatic int all_addresses(ref int list[$]);
    list.delete();
    list.push_back(ADDR_ID);
    list.push_back(ADDR_COORD);
    list.push_back(ADDR_SIZE);
    list.push_back(ADDR_CONTROL);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VCS; v++)
        list.push_back(addr_limit(p, v));
    for (int p = 0; p < NUM_PORTS; p++) begin
      list.push_back(addr_drop_full(p));
      list.push_back(addr_drop_bad(p));
      list.push_back(addr_credit_over(p));
    end
    return list.size();
  endfunction

  // outcomes of accesses across a core reset
  int outcome_done;
  int outcome_refused;

  // route vectors
  function automatic int port_code(string name);
    for (int p = 0; p < NUM_PORTS; p++)
      if (name == port_name(p))
        return p;
    if (name == "7")
      return ROUTE_INVALID;
    return 0;
  endfunction

  function automatic void read_vectors(string path);
    int file;
    int line;
    string text;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line = 0;
    while (!$feof(file)) begin
      route_vector_t vector;
      int size_x;
      int size_y;
      int x;
      int y;
      string in_name;
      string route_name;
      string arrow;
      string out_name;
      string out_vc_text;
      string out_route_name;
      int fields;
      text = "";
      void'($fgets(text, file));
      line++;
      if (text.len() < 2 || text.substr(0, 0) == "#")
        continue;
      fields = $sscanf(text, "%d %d %d %d %s %d %s %d %d %s %s %s %s", size_x, size_y, x, y,
                       in_name, vector.in_vc, route_name, vector.dest_x, vector.dest_y, arrow,
                       out_name, out_vc_text, out_route_name);
      if (fields != 13 || arrow != "->") begin
        fail($sformatf("%s line %0d not read: %s", path, line, text));
        continue;
      end
      vector.line = line;
      vector.here = make_place(x, y, size_x, size_y);
      vector.in_port = port_code(in_name);
      vector.in_route = port_code(route_name);
      vector.drop = out_name == "drop";
      vector.out_port = port_code(out_name);
      vector.out_vc = out_vc_text.atoi();
      vector.out_route = port_code(out_route_name);
      vectors.push_back(vector);
    end
    $fclose(file);
    if (vectors.size() < 40)
      fail($sformatf("only %0d vectors in %s", vectors.size(), path));
  endfunction

  // the reference model must agree with every vector before the router is judged
  function automatic void check_model_vectors();
    foreach (vectors[i]) begin
      outcome_t got;
      route_vector_t vector;
      vector = vectors[i];
      got = predict(vector.here, NUM_VCS, vector.in_port, vector.in_vc, vector.in_route,
                    vector.dest_x, vector.dest_y);
      if (vector.drop) begin
        if (got.fate != FATE_DROP_BAD)
          fail($sformatf("model keeps the flit of vector line %0d", vector.line));
      end else if (got.fate != FATE_DELIVER || got.out_port != vector.out_port ||
                   got.out_vc != vector.out_vc ||
                   (vector.out_port != PORT_LC && got.out_route != vector.out_route))
        fail($sformatf("model gives %s VC %0d route %0d for vector line %0d", port_name(got.out_port),
                       got.out_vc, got.out_route, vector.line));
    end
  endfunction

  function automatic bit same_place(place_t a, place_t b);
    return a.x == b.x && a.y == b.y && a.size_x == b.size_x && a.size_y == b.size_y;
  endfunction

  // sweep results; a loop with a fork in it ends on its condition, because with a break
  // the simulator lost these counts
  int sweep_before;
  int sweep_after;
  logic [31:0] sweep_value;

  // test sequences; methods of a class are compiled one by one, which keeps the
  // simulator's build small
  class bench_sequences;

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_ring_cycles(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    // one word with hop 0; checks the fields that every reply keeps
    task ring_access(bit write, int address, logic [31:0] data, output int status,
                     output logic [31:0] read_data, input longint not_before = 0);
      ring_word_t word;
      ring_word_t reply;
      int latency;
      bit lost;
      word = make_word(0, write, address, data);
      ring.transfer(word, not_before, reply, latency, lost);
      if (lost) begin
        status = -1;
        read_data = '0;
        return;
      end
      status = int'(reply.status);
      read_data = reply.data;
      if (latency > 12)
        fail($sformatf("ring word %h came back after %0d ring cycles", word, latency));
      if (reply.hop != 0 || reply.write != write || reply.address != address[15:0] || reply.zero != 0)
        fail($sformatf("ring reply %h to word %h changed its fields", reply, word));
      case (status)
        STATUS_PENDING: fail($sformatf("ring word %h came back with status 0", word));
        STATUS_DONE:
          if (write && reply.data != data)
            fail($sformatf("ring write reply %h changed the data", reply));
        default: begin
          if (write && reply.data != data)
            fail($sformatf("ring write reply %h changed the data", reply));
          if (!write && reply.data != 0)
            fail($sformatf("ring read reply %h with status %0d carries data", reply, status));
        end
      endcase
    endtask

    // an access that must complete; status 2 is retried shortly after a core reset
    task ring_complete(bit write, int address, logic [31:0] data, output int status,
                       output logic [31:0] read_data);
      for (int attempt = 0; attempt < 40; attempt++) begin
        ring_access(write, address, data, status, read_data);
        if (status != STATUS_CORE_RESET)
          return;
        if (!core_reset_recent()) begin
          fail($sformatf("ring access to %h refused for a core reset %0d cycles after it ended",
                         address, cycle - reset_rise));
          return;
        end
        wait_ring_cycles(2);
      end
      fail($sformatf("ring access to %h refused for a core reset 40 times", address));
    endtask

    task reg_write(int address, logic [31:0] data);
      int status;
      logic [31:0] read_data;
      int port;
      int vc;
      reg_kind_e kind;
      int expected;
      kind = registers.decode(address, port, vc);
      expected = (kind == REG_NONE) ? STATUS_BAD_ADDRESS : STATUS_DONE;
      if (kind == REG_LIMIT)
        receivers[port].limit_changing(vc, int'(data[5:0]));
      if (kind == REG_CONTROL)
        control_write_busy = 1;
      ring_complete(1, address, data, status, read_data);
      if (status != expected)
        fail($sformatf("ring write of %h to %h: status %0d, expected %0d", data, address, status,
                       expected));
      if (status == STATUS_DONE)
        registers.write(address, data);
      if (kind == REG_LIMIT)
        receivers[port].limit_settled(vc, int'(registers.limit[port][vc]));
      if (kind == REG_CONTROL)
        control_write_busy = 0;
    endtask

    task reg_read(int address, output logic [31:0] data);
      int status;
      int expected;
      expected = registers.valid_address(address) ? STATUS_DONE : STATUS_BAD_ADDRESS;
      ring_complete(0, address, 0, status, data);
      if (status != expected)
        fail($sformatf("ring read of %h: status %0d, expected %0d", address, status, expected));
    endtask

    task reg_check(int address);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== registers.read(address))
        fail($sformatf("register %h reads %h, expected %h", address, data, registers.read(address)));
    endtask

    task check_counters();
      for (int p = 0; p < NUM_PORTS; p++) begin
        reg_check(addr_drop_full(p));
        reg_check(addr_drop_bad(p));
        reg_check(addr_credit_over(p));
      end
    endtask

    // link set-ups
    task links_fast();
      for (int p = 0; p < NUM_PORTS; p++) begin
        senders[p].set_link(0, 0, 1);
        receivers[p].set_link(0, 0, 1);
      end
    endtask

    // network links at the assumed round trip: 4 cycles each way, a neighbour that needs 5
    // cycles from a credit to its next flit and 3 from a flit to its credit (buffered)
    task links_stated();
      for (int p = 0; p < PORT_LC; p++) begin
        senders[p].set_link(4, 4, 5);
        receivers[p].set_link(4, 4, 3);
      end
      senders[PORT_LC].set_link(0, 0, 2);
      receivers[PORT_LC].set_link(0, 0, 1);
    endtask

    task power_up();
      for (int p = 0; p < NUM_PORTS; p++) begin
        senders[p].start_reset(24);
        receivers[p].start_reset(24);
      end
      core_reset_left = 24;
      ring.pulse_reset(4);
      wait_cycles(6);
      judge = 1;
      wait_ring_cycles(3);
      ring.judge = 1;
      wait (rst_n && ring_rst_n);
      wait_ring_cycles(3);
    endtask

    task core_reset(int cycles);
      @(posedge clk);
      core_reset_left = cycles;
      wait (!rst_n);
      wait (rst_n);
    endtask

    task configure(place_t here);
      reg_write(ADDR_COORD, {18'd0, 6'(here.y), 2'd0, 6'(here.x)});
      reg_write(ADDR_SIZE, {18'd0, 6'(here.size_y - 1), 2'd0, 6'(here.size_x - 1)});
      reg_write(ADDR_CONTROL, 32'd1);
      check_inputs_open();
      wait_ready();
    endtask

    // the ring reply comes at least 16 core cycles after the write took effect
    task check_inputs_open();
      wait_cycles(4);
      if (cycle - reset_rise > RESTART_HOLD + 2)
        for (int p = 0; p < NUM_PORTS; p++)
          if (crd_out_restart[p])
            fail($sformatf("crd_out restart of %s still high after CONTROL.configured was set",
                           port_name(p)));
    endtask

    task wait_ready();
      longint start;
      bit ready;
      start = cycle;
      ready = 0;
      while (!ready && cycle - start < 400) begin
        @(posedge clk);
        ready = 1;
        for (int p = 0; p < NUM_PORTS; p++)
          if (tx_restart[p] || crd_out_restart[p])
            ready = 0;
      end
      if (!ready)
        fail("restart still high 400 cycles after configuration");
      if (reset_rise >= 0 && cycle - reset_rise > RESTART_HOLD + 8)
        for (int p = 0; p < NUM_PORTS; p++)
          if (tx_restart[p])
            fail($sformatf("tx restart of %s still high %0d cycles after the reset", port_name(p),
                           cycle - reset_rise));
      settle(300, "credits after configuration");
    endtask

    task settle(int timeout, string what);
      longint start;
      start = cycle;
      while (!links_settled() && cycle - start < timeout)
        @(posedge clk);
      wait_cycles(6);
      if (!links_settled()) begin
        fail($sformatf("not settled after %0d cycles: %s", timeout, what));
        board.report_outstanding(cycle);
        for (int p = 0; p < NUM_PORTS; p++) begin
          for (int v = 0; v < NUM_VCS; v++) begin
            if (senders[p].owed(v) != 0)
              note($sformatf("input %s VC %0d: %0d credits not returned", port_name(p), v,
                             senders[p].owed(v)));
            if (receivers[p].pending[v] + receivers[p].occupied[v] != 0)
              note($sformatf("output %s VC %0d: neighbour holds %0d", port_name(p), v,
                             receivers[p].pending[v] + receivers[p].occupied[v]));
          end
          if (senders[p].queue.size() != 0)
            note($sformatf("input %s: %0d flits not sent", port_name(p), senders[p].queue.size()));
        end
      end
      check_output_credits();
    endtask

    task stop_traffic(int timeout, string what);
      traffic_on = 0;
      settle(timeout, what);
    endtask

    task open_window();
      window_start = cycle;
      for (int p = 0; p < NUM_PORTS; p++) begin
        window_tx[p] = tx_count[p];
        window_rx[p] = rx_count[p];
      end
    endtask

    task workload_phase(int phase, int flows_in[$], int flows_out[$], int warmup,
                        int measure);
      int count;
      count = warmup + measure + 60;
      for (int f = 0; f < flows_in.size(); f++)
        for (int i = 0; i < count; i++)
          void'(send_to(flows_in[f], flows_out[f], rng.below(NUM_VCS), 1));
      wait_cycles(warmup);
      open_window();
      wait_cycles(measure);
      for (int f = 0; f < flows_in.size(); f++) begin
        real rate_in;
        real rate_out;
        rate_in = rx_rate(flows_in[f]);
        rate_out = tx_rate(flows_out[f]);
        $display("phase %0d %s->%s: %0.3f flits per cycle in, %0.3f out", phase,
                 port_name(flows_in[f]), port_name(flows_out[f]), rate_in, rate_out);
        if (rate_in < 1.0 || rate_out < 1.0)
          fail($sformatf("phase %0d %s->%s below one flit per cycle", phase,
                         port_name(flows_in[f]), port_name(flows_out[f])));
        if (rate_in < workload_rate_min)
          workload_rate_min = rate_in;
        if (rate_out < workload_rate_min)
          workload_rate_min = rate_out;
        input_loaded[flows_in[f]] = 1;
        output_loaded[flows_out[f]] = 1;
      end
      settle(400, $sformatf("workload phase %0d", phase));
    endtask

    task test_workload();
      place_t here;
      int first_in[$];
      int first_out[$];
      int second_in[$];
      int second_out[$];
      real start_ns;
      here = make_place(14, 15, 16, 16);
      links_stated();
      power_up();
      configure(here);
      board.track_latency = 1;
      board.clear_latency();
      start_ns = $realtime;
      first_in = '{PORT_YM, PORT_YP, PORT_EM, PORT_EP, PORT_XP, PORT_LC};
      first_out = '{PORT_YP, PORT_YM, PORT_EP, PORT_EM, PORT_LC, PORT_XP};
      second_in = '{PORT_LC, PORT_XM, PORT_YM, PORT_YP, PORT_EM, PORT_EP};
      second_out = '{PORT_XM, PORT_LC, PORT_YP, PORT_YM, PORT_EP, PORT_EM};
      workload_phase(1, first_in, first_out, 60, 600);
      workload_phase(2, second_in, second_out, 60, 600);
      for (int p = 0; p < NUM_PORTS; p++)
        if (!input_loaded[p] || !output_loaded[p])
          fail($sformatf("port %s not loaded in any phase", port_name(p)));
      $display("FIGURE port_gbps_min %0.2f", workload_rate_min * 256.0 / period_ns);
      $display("FIGURE straight_latency_cycles %0d", board.max_straight);
      $display("FIGURE turn_latency_cycles %0d", board.max_turn);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      if (board.max_straight == 0 || board.max_turn == 0)
        fail("no latency measured");
      check_counters();
    endtask

    // latency bounds and ordering
    task expect_latency(int tag, int cycles);
      exact_latency[tag] = cycles;
    endtask

    task cap_latency(int tag, int cycles);
      latency_cap[tag] = cycles;
    endtask

    // a turning flit against a straight stream at one output: it loses four times and wins
    // as an aged request at its fifth
    task age_guard(int out_port, int stream_in, int waiting_in);
      longint start;
      int tag;
      start = cycle + 2;
      for (int i = 0; i < 14; i++) begin
        tag = send_to(stream_in, out_port, 2 + i % 2, 1, start + i);
        cap_latency(tag, 5);
      end
      tag = send_to(waiting_in, out_port, waiting_in % 2, 0, start + 2);
      expect_latency(tag, 9);
      settle(100, $sformatf("age guard of %s against %s at %s", port_name(waiting_in),
                            port_name(stream_in), port_name(out_port)));
    endtask

    // Two turning flits wait against a straight stream and share one credit of their
    // outgoing VC (limit 1). The first ages and wins, so the second, two cycles younger,
    // presents no request until that credit comes back and its age count starts again from
    // 0: it loses four more times and is at the pins 9 cycles after the credit was on crd_in.
    task age_lost_without_request(int out_port, int stream_in, int first_in, int second_in);
      int out_vc;
      int first;
      int second;
      longint start;
      longint credit_cycle;
      out_vc = hop_wraps(registers.place(), out_port);
      reg_write(addr_limit(out_port, out_vc), 1);
      start = cycle + 2;
      for (int i = 0; i < 36; i++)
        if (i < 10 || i >= 12)
          void'(send_to(stream_in, out_port, 2 + i % 2, 1, start + i));
      first = send_to(first_in, out_port, 0, 0, start + 2);
      second = send_to(second_in, out_port, 0, 0, start + 4);
      expect_latency(first, 9);
      while (!departed_cycle.exists(first) && cycle - start < 120)
        @(posedge clk);
      while (departed_cycle.exists(first) &&
             credit_in_at[out_port][out_vc] <= departed_cycle[first] && cycle - start < 120)
        @(posedge clk);
      credit_cycle = credit_in_at[out_port][out_vc];
      while (!departed_cycle.exists(second) && cycle - start < 120)
        @(posedge clk);
      if (!departed_cycle.exists(first) || !departed_cycle.exists(second))
        fail($sformatf("flits of %s and %s sharing one credit of %s did not both leave",
                       port_name(first_in), port_name(second_in), port_name(out_port)));
      else if (departed_cycle[second] != credit_cycle + 9)
        fail($sformatf("flit of %s left %s %0d cycles after the credit it waited for, expected 9",
                       port_name(second_in), port_name(out_port), departed_cycle[second] - credit_cycle));
      settle(200, "age count without a request");
      reg_write(addr_limit(out_port, out_vc), 63);
    endtask

    // At an output that no bypass reaches, the pointer alone decides. With the pointer on
    // xm, four inputs win in turn while the local flit loses four times; its age gives it
    // no priority there, so the young request of em, next for the pointer, goes first.
    task aged_at_plain_output();
      int aged_tag;
      int young_tag;
      longint start;
      void'(send_to(PORT_LC, PORT_XP, 0, 0));
      settle(60, "output pointer of xp after the local input");
      start = cycle + 2;
      void'(send_to(PORT_XM, PORT_XP, 0, 0, start));
      void'(send_to(PORT_YP, PORT_XP, 0, 0, start));
      void'(send_to(PORT_YM, PORT_XP, 0, 0, start));
      void'(send_to(PORT_EP, PORT_XP, 0, 0, start));
      aged_tag = send_to(PORT_LC, PORT_XP, 0, 0, start);
      young_tag = send_to(PORT_EM, PORT_XP, 0, 0, start + 4);
      expect_latency(aged_tag, 10);
      expect_latency(young_tag, 5);
      settle(100, "aged against young request at xp");
    endtask

    task test_latency();
      int lone_flits;
      place_t here;
      longint start;
      int tag;
      int turn;
      lone_flits = 0;
      here = make_place(3, 3, 8, 8);
      links_fast();
      power_up();
      configure(here);

      // lone flits on every input and output pair
      for (int in_port = 0; in_port < NUM_PORTS; in_port++)
        for (int out_port = 0; out_port < NUM_PORTS; out_port++)
          if (can_reach(in_port, out_port) && in_port != out_port) begin
            tag = send_to(in_port, out_port, rng.below(NUM_VCS), 1, cycle + 2);
            expect_latency(tag, straight_pair(in_port, out_port) ? 4 : 5);
            lone_flits++;
            wait_cycles(10);
          end
      if (lone_flits != 42)
        fail($sformatf("%0d lone flits sent, expected 42", lone_flits));
      settle(100, "lone flits");

      // a turning flit ahead of a straight stream on the same input
      start = cycle + 2;
      turn = send_to(PORT_EM, PORT_YP, 1, 1, start);
      expect_latency(turn, 5);
      for (int i = 1; i <= 24; i++) begin
        tag = send_to(PORT_EM, PORT_EP, 0, 1, start + i);
        cap_latency(tag, 5);
      end
      settle(200, "turn ahead of a straight stream");

      // the same on the Y ring, with the turn ejecting
      start = cycle + 2;
      turn = send_to(PORT_YM, PORT_LC, 3, 1, start);
      expect_latency(turn, 5);
      for (int i = 1; i <= 24; i++) begin
        tag = send_to(PORT_YM, PORT_YP, 2, 1, start + i);
        cap_latency(tag, 5);
      end
      settle(200, "eject ahead of a straight stream");

      // straight stream with alternating VCs bypasses every flit
      start = cycle + 2;
      for (int i = 0; i < 32; i++) begin
        tag = send_to(PORT_EM, PORT_EP, i % NUM_VCS, 1, start + i);
        expect_latency(tag, 4);
      end
      settle(200, "alternating straight stream");
      start = cycle + 2;
      for (int i = 0; i < 32; i++) begin
        tag = send_to(PORT_XM, PORT_EP, (i + 1) % 2, 1, start + i);
        expect_latency(tag, 4);
      end
      settle(200, "alternating stream from the regular link");

      // bypass and buffered request at one output in one cycle: the bypass wins
      start = cycle + 2;
      tag = send_to(PORT_LC, PORT_EP, 0, 1, start);
      expect_latency(tag, 6);
      tag = send_to(PORT_EM, PORT_EP, 1, 1, start + 1);
      expect_latency(tag, 4);
      settle(100, "bypass against buffered");

      // age guard: a buffered request wins after losing four times in a row
      start = cycle + 2;
      for (int i = 0; i < 40; i++) begin
        tag = send_to(PORT_EM, PORT_EP, i % NUM_VCS, 1, start + i);
        cap_latency(tag, 5);
        if (i < 10)
          expect_latency(tag, 4);
      end
      tag = send_to(PORT_LC, PORT_EP, 2, 1, start + 6);
      expect_latency(tag, 9);
      settle(300, "age guard");

      // the same with the waiting flit on a network input
      start = cycle + 2;
      for (int i = 0; i < 40; i++) begin
        tag = send_to(PORT_YM, PORT_YP, i % NUM_VCS, 1, start + i);
        cap_latency(tag, 5);
      end
      tag = send_to(PORT_XP, PORT_YP, 1, 1, start + 8);
      expect_latency(tag, 9);
      settle(300, "age guard from a network input");

      // every turning input against every straight stream at its output
      for (int out_port = 0; out_port < PORT_LC; out_port++)
        for (int stream_in = 0; stream_in < PORT_LC; stream_in++)
          if (straight_pair(stream_in, out_port))
            for (int waiting_in = 0; waiting_in < NUM_PORTS; waiting_in++)
              if (waiting_in != out_port && !straight_pair(waiting_in, out_port))
                age_guard(out_port, stream_in, waiting_in);
      aged_at_plain_output();
      age_lost_without_request(PORT_EP, PORT_EM, PORT_LC, PORT_XP);
      age_lost_without_request(PORT_EP, PORT_EM, PORT_LC, PORT_YP);
      age_lost_without_request(PORT_EP, PORT_EM, PORT_LC, PORT_YM);
      age_lost_without_request(PORT_EP, PORT_EM, PORT_XP, PORT_LC);
      age_lost_without_request(PORT_YP, PORT_YM, PORT_LC, PORT_XM);
      age_lost_without_request(PORT_YP, PORT_YM, PORT_LC, PORT_EP);
      age_lost_without_request(PORT_YP, PORT_YM, PORT_LC, PORT_EM);
      check_counters();
    endtask

    // random traffic with the scoreboard
    task randomize_links();
      for (int p = 0; p < PORT_LC; p++) begin
        senders[p].set_link(rng.range(0, 4), rng.range(0, 4), rng.range(1, 5));
        receivers[p].set_link(rng.range(0, 4), rng.range(0, 4), rng.range(1, 3));
      end
      senders[PORT_LC].set_link(0, 0, rng.range(1, 2));
      receivers[PORT_LC].set_link(0, 0, rng.range(1, 2));
    endtask

    task random_stalls(int cycles, int percent);
      repeat (cycles) begin
        @(posedge clk);
        for (int p = 0; p < NUM_PORTS; p++)
          if (rng.chance(percent))
            receivers[p].stalled = !receivers[p].stalled && rng.chance(50);
      end
      for (int p = 0; p < NUM_PORTS; p++)
        receivers[p].stalled = 0;
    endtask

    task test_random();
      place_t here;
      case (seed)
        1: here = make_place(3, 5, 8, 8);
        2: here = make_place(8, 0, 9, 5);
        default: here = make_place(rng.below(9), rng.below(6), 9, 6);
      endcase
      randomize_links();
      power_up();
      configure(here);

      traffic_on = 1;
      traffic_load = 40;
      wait_cycles(600);
      traffic_load = 90;
      random_stalls(800, 3);
      traffic_hot_port = rng.below(NUM_PORTS);
      note($sformatf("all inputs to %s", port_name(traffic_hot_port)));
      wait_cycles(600);
      traffic_hot_port = -1;
      traffic_load = 100;
      traffic_realistic = 20;
      wait_cycles(600);
      stop_traffic(800, "random traffic");
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++)
          if (tx_vc_count[p][v] == 0 && p != PORT_LC)
            note($sformatf("output %s never carried VC %0d", port_name(p), v));
      check_counters();
    endtask

    // With its neighbour stalled, an output sends exactly as many flits on a VC as the
    // neighbour's depth: a credit gained or lost in a restart shows here.
    task check_full_credit();
      place_t here;
      here = registers.place();
      for (int out_port = 0; out_port < NUM_PORTS; out_port++) begin
        longint sent_before[8];
        int out_vcs[$];
        receivers[out_port].stalled = 1;
        for (int v = 0; v < NUM_VCS; v++)
          sent_before[v] = tx_vc_count[out_port][v];
        if (out_port == PORT_LC) begin
          for (int i = 0; i < NETWORK_DEPTH + 2; i++)
            for (int v = 0; v < NUM_VCS; v++)
              void'(send_to(PORT_XM, PORT_LC, v, 1));
          out_vcs = '{0, 1, 2, 3};
        end else begin
          for (int i = 0; i < NETWORK_DEPTH + 2; i++) begin
            void'(send_to(PORT_LC, out_port, 0, 1));
            void'(send_to(PORT_LC, out_port, 2, 1));
          end
          out_vcs = '{hop_wraps(here, out_port), 2 + hop_wraps(here, out_port)};
        end
        wait_cycles(100);
        foreach (out_vcs[k])
          if (tx_vc_count[out_port][out_vcs[k]] - sent_before[out_vcs[k]] !=
              receivers[out_port].depth[out_vcs[k]])
            fail($sformatf("output %s sent %0d flits on VC %0d to a stalled neighbour of depth %0d",
                           port_name(out_port), tx_vc_count[out_port][out_vcs[k]] - sent_before[out_vcs[k]],
                           out_vcs[k], receivers[out_port].depth[out_vcs[k]]));
        receivers[out_port].stalled = 0;
        settle(400, $sformatf("full credit of %s", port_name(out_port)));
      end
    endtask

    // core reset alone in mid-traffic, restart handshake and the configured bit
    task test_core_reset();
      place_t first_place;
      place_t second_place;
      longint start;
      longint credits_before[NUM_PORTS];
      longint tx_before[NUM_PORTS];
      int status;
      logic [31:0] data;

      first_place = make_place(2, 6, 8, 8);
      second_place = make_place(5, 1, 9, 9);
      for (int p = 0; p < PORT_LC; p++) begin
        if (p % 2 == 0) begin
          senders[p].set_link(4, 4, 5);
          receivers[p].set_link(4, 4, 3);
        end else begin
          senders[p].set_link(0, 0, 1);
          receivers[p].set_link(0, 0, 1);
        end
      end
      senders[PORT_LC].set_link(0, 0, 1);
      receivers[PORT_LC].set_link(0, 0, 1);
      power_up();
      configure(first_place);

      traffic_load = 95;
      traffic_on = 1;
      wait_cycles(300);
      for (int p = 0; p < NUM_PORTS; p++)
        if (tx_count[p] == 0 || rx_count[p] == 0)
          fail($sformatf("port %s not loaded before the reset", port_name(p)));

      // short reset with every port loaded; the queued flits wait for credits. The neighbours
      // hold back credits and release them just before the reset, so credits leave them in
      // the cycles before the router's restart reaches them and arrive during it.
      for (int p = 0; p < PORT_LC; p++)
        receivers[p].stalled = 1;
      wait_cycles(24);
      traffic_on = 0;
      for (int p = 0; p < PORT_LC; p++)
        receivers[p].stalled = 0;
      core_reset(12);
      start = cycle;
      for (int p = 0; p < NUM_PORTS; p++) begin
        credits_before[p] = credit_out_count[p];
        tx_before[p] = tx_count[p];
      end

      // unconfigured: no credit, no flit, even from a sender that ignores credits
      wait_cycles(40);
      for (int i = 0; i < 3; i++) begin
        void'(send_flit(PORT_XM, i, PORT_LC, first_place.x, first_place.y, cycle + 2 + i, 1, 0, 1));
        void'(send_flit(PORT_LC, i, 0, 0, 0, cycle + 2 + i, 1, 0, 1));
        void'(send_flit(PORT_YM, i, PORT_YP, 0, 3, cycle + 2 + i, 1, 0, 1));
      end
      ring_complete(0, ADDR_CONTROL, 0, status, data);
      if (status == STATUS_DONE && data != 0)
        fail($sformatf("CONTROL reads %h after a core reset", data));
      wait_cycles(60);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (credit_out_count[p] != credits_before[p])
          fail($sformatf("input %s returned credits before configuration", port_name(p)));
        if (tx_count[p] != tx_before[p])
          fail($sformatf("output %s sent flits before configuration", port_name(p)));
      end
      check_counters();

      // configured with other coordinates; queued flits go in the first cycle a credit allows
      configure_no_wait(second_place);
      traffic_on = 1;
      wait_cycles(300);

      // a long reset with ring accesses inside it
      traffic_on = 0;
      fork
        core_reset(300);
        begin
          ring_word_t word;
          ring_word_t reply;
          int latency;
          bit lost;
          wait_cycles(60);
          ring_access(0, ADDR_ID, 0, status, data);
          if (status != STATUS_CORE_RESET)
            fail($sformatf("read in core reset returned status %0d", status));
          ring_access(1, ADDR_COORD, 32'h0105, status, data);
          if (status != STATUS_CORE_RESET)
            fail($sformatf("write in core reset returned status %0d", status));
          word = make_word(1, 0, ADDR_ID, 32'h1234);
          ring.transfer(word, 0, reply, latency, lost);
          word.hop = 0;
          if (lost || reply !== word || latency != 1)
            fail($sformatf("word for the next node came back as %h after %0d ring cycles", reply,
                           latency));
        end
      join
      wait_cycles(100);
      reg_check(ADDR_COORD);
      configure(second_place);
      traffic_on = 1;
      wait_cycles(300);
      stop_traffic(1000, "traffic after the resets");
      begin
        int late;
        late = 0;
        for (int p = 0; p < PORT_LC; p++)
          late += receivers[p].late_credits;
        note($sformatf("%0d credits left a neighbour in the cycle before the router's restart reached it",
                       late));
        if (late == 0)
          fail("no credit left a neighbour in the cycle before the router's restart reached it");
      end
      check_full_credit();
      check_counters();
    endtask

    // the neighbours restart alone in mid-traffic, in both directions
    task test_link_restart();
      place_t here;
      here = make_place(4, 2, 8, 8);
      for (int p = 0; p < PORT_LC; p++) begin
        if (p % 2 == 0) begin
          senders[p].set_link(4, 4, 5);
          receivers[p].set_link(4, 4, 3);
        end else begin
          senders[p].set_link(0, 0, 1);
          receivers[p].set_link(0, 0, 1);
        end
      end
      senders[PORT_LC].set_link(0, 0, 1);
      receivers[PORT_LC].set_link(0, 0, 1);
      power_up();
      configure(here);
      traffic_load = 95;
      traffic_on = 1;
      wait_cycles(300);

      // receivers restart: the router's output counts start again from the neighbour's depth
      receivers[PORT_XP].start_reset(10);
      receivers[PORT_YM].start_reset(3);
      wait_cycles(200);
      // senders restart: the router returns what its buffers do not hold
      senders[PORT_EP].start_reset(10);
      senders[PORT_XM].start_reset(6);
      wait_cycles(200);
      // both ends of one link, and the local endpoint alone
      receivers[PORT_YP].start_reset(5);
      senders[PORT_YP].start_reset(5);
      wait_cycles(200);
      receivers[PORT_LC].start_reset(8);
      senders[PORT_LC].start_reset(8);
      wait_cycles(200);

      // software clears CONTROL.configured: every input restarts, held flits still leave
      reg_write(ADDR_CONTROL, 32'd0);
      wait_cycles(100);
      reg_write(ADDR_CONTROL, 32'd1);
      check_inputs_open();
      wait_cycles(300);
      // cleared and set again as fast as the ring allows, with flits held behind a stalled
      // neighbour and flits on the links; only flits that meet the restart are discarded
      receivers[PORT_YP].stalled = 1;
      receivers[PORT_EM].stalled = 1;
      wait_cycles(40);
      begin
        longint discarded_before;
        int held;
        held = board.outstanding();
        discarded_before = board.discarded;
        reg_write(ADDR_CONTROL, 32'd0);
        reg_write(ADDR_CONTROL, 32'd1);
        check_inputs_open();
        receivers[PORT_YP].stalled = 0;
        receivers[PORT_EM].stalled = 0;
        note($sformatf("configured bit cleared with %0d flits held, %0d discarded", held,
                       board.discarded - discarded_before));
        if (held == 0 || board.discarded == discarded_before)
          fail("the configured bit was cleared without flits held and in flight");
      end
      wait_cycles(300);
      stop_traffic(1000, "traffic after the neighbour restarts");
      begin
        int early;
        early = 0;
        for (int p = 0; p < PORT_LC; p++)
          early += early_restart_credits[p];
        note($sformatf("%0d credits left the router in the cycle in which a sender's restart reached it",
                       early));
        if (early == 0)
          fail("no credit left the router in the cycle in which a sender's restart reached it");
      end
      check_full_credit();
      check_counters();
    endtask

    task configure_no_wait(place_t here);
      reg_write(ADDR_COORD, {18'd0, 6'(here.y), 2'd0, 6'(here.x)});
      reg_write(ADDR_SIZE, {18'd0, 6'(here.size_y - 1), 2'd0, 6'(here.size_x - 1)});
      reg_write(ADDR_CONTROL, 32'd1);
      check_inputs_open();
    endtask

    task check_all_registers();
      int list[$];
      void'(all_addresses(list));
      foreach (list[i])
        reg_check(list[i]);
    endtask

    task forward_check(ring_word_t word);
      ring_word_t reply;
      ring_word_t expected;
      int latency;
      bit lost;
      expected = word;
      if (word.status == 0)
        expected.hop = word.hop - 1;
      ring.transfer(word, 0, reply, latency, lost);
      if (lost || reply !== expected || latency != 1)
        fail($sformatf("word %h came back as %h after %0d ring cycles, expected %h after 1", word,
                       reply, latency, expected));
    endtask

    task limit_pause(int out_port, int vc);
      longint sent;
      int tag;
      longint start;
      // a steady stream from the local input, then the limit drops to 0 and comes back
      start = cycle + 2;
      for (int i = 0; i < 400; i++)
        void'(send_to(PORT_LC, out_port, vc, 1, start + i));
      wait_cycles(60);
      reg_write(addr_limit(out_port, vc), 0);
      wait_cycles(6);
      sent = tx_vc_count[out_port][vc];
      wait_cycles(80);
      if (tx_vc_count[out_port][vc] != sent)
        fail($sformatf("%0d flits left %s VC %0d at a limit of 0", tx_vc_count[out_port][vc] - sent,
                       port_name(out_port), vc));
      reg_write(addr_limit(out_port, vc), 63);
      wait_cycles(20);
      if (tx_vc_count[out_port][vc] == sent)
        fail($sformatf("%s VC %0d did not resume after the limit was raised", port_name(out_port),
                       vc));
      // a limit below the flits in use holds the VC back until enough credits return
      reg_write(addr_limit(out_port, vc), 2);
      wait_cycles(40);
      reg_write(addr_limit(out_port, vc), 63);
      settle(1000, "limit lowered to 0 and raised");
    endtask

    task limit_hold(int out_port, int vc, int inject_vc);
      longint sent;
      // the neighbour stops returning credits; the limit alone decides how many flits leave
      receivers[out_port].stalled = 1;
      reg_write(addr_limit(out_port, vc), 8);
      receivers[out_port].set_depth(vc, 8);
      sent = tx_vc_count[out_port][vc];
      for (int i = 0; i < 24; i++)
        void'(send_to(PORT_LC, out_port, inject_vc, 1));
      wait_cycles(60);
      if (tx_vc_count[out_port][vc] - sent != 8)
        fail($sformatf("%0d flits left %s VC %0d at a limit of 8", tx_vc_count[out_port][vc] - sent,
                       port_name(out_port), vc));
      receivers[out_port].set_depth(vc, 12);
      reg_write(addr_limit(out_port, vc), 12);
      wait_cycles(40);
      if (tx_vc_count[out_port][vc] - sent != 12)
        fail($sformatf("%0d flits left %s VC %0d at a limit of 12", tx_vc_count[out_port][vc] - sent,
                       port_name(out_port), vc));
      reg_write(addr_limit(out_port, vc), 0);
      receivers[out_port].stalled = 0;
      wait_cycles(60);
      if (tx_vc_count[out_port][vc] - sent != 12)
        fail($sformatf("%0d flits left %s VC %0d after the limit went to 0",
                       tx_vc_count[out_port][vc] - sent, port_name(out_port), vc));
      receivers[out_port].set_depth(vc, NETWORK_DEPTH);
      reg_write(addr_limit(out_port, vc), 63);
      settle(400, "limit held by the neighbour");

      // nothing was lost: every credit is still there
      receivers[out_port].stalled = 1;
      sent = tx_vc_count[out_port][vc];
      for (int i = 0; i < 24; i++)
        void'(send_to(PORT_LC, out_port, inject_vc, 1));
      wait_cycles(80);
      if (tx_vc_count[out_port][vc] - sent != NETWORK_DEPTH)
        fail($sformatf("%0d flits left %s VC %0d on its own credits, expected %0d",
                       tx_vc_count[out_port][vc] - sent, port_name(out_port), vc, NETWORK_DEPTH));
      receivers[out_port].stalled = 0;
      settle(400, "credits after the limit changes");
    endtask

    // core cycles from a ring word to the edge at which its write takes effect, seen on the
    // credit restarts that a write of 0 to CONTROL raises in the next cycle
    int write_edge_min;
    int write_edge_max;

    task measure_write_edge();
      longint sent;
      int edge_offset;
      write_edge_min = 1 << 20;
      write_edge_max = -(1 << 20);
      for (int trial = 0; trial < 4; trial++) begin
        wait_ring_cycles(trial);
        restart_rose[PORT_XP] = -1;
        fork
          reg_write(ADDR_CONTROL, 32'd0);
          begin
            wait (ring_in_valid);
            sent = cycle;
          end
        join
        if (restart_rose[PORT_XP] < sent) begin
          fail("a write of 0 to CONTROL raised no credit restart");
          edge_offset = 0;
        end else
          edge_offset = int'(restart_rose[PORT_XP] - 1 - sent);
        if (edge_offset < write_edge_min)
          write_edge_min = edge_offset;
        if (edge_offset > write_edge_max)
          write_edge_max = edge_offset;
        reg_write(ADDR_CONTROL, 32'd1);
        wait_ready();
      end
      note($sformatf("ring writes take effect %0d to %0d cycles after the word", write_edge_min,
                     write_edge_max));
    endtask

    // A ring write to a counter at the edge of an increment stores the written value. The
    // write is carried out at one edge only, so a drop counted at any later edge is kept.
    task write_against_increment();
      longint sent;
      int tag;
      int edge_offset;
      measure_write_edge();
      sweep_before = 0;
      sweep_after = 0;
      log_arrivals = 1;
      for (int offset = 0; offset < write_edge_max + 30; offset++) begin
        reg_write(addr_drop_bad(PORT_XM), 32'h0500);
        fork
          reg_write(addr_drop_bad(PORT_XM), 32'h0100);
          begin
            wait (ring_in_valid);
            sent = cycle;
            wait_cycles(offset);
            tag = send_flit(PORT_XM, 0, ROUTE_INVALID, 0, 0);
          end
        join
        wait_cycles(20);
        reg_read(addr_drop_bad(PORT_XM), sweep_value);
        // the drop's increment edge, two cycles after the flit was on the pins
        edge_offset = arrival_cycle.exists(tag) ? int'(arrival_cycle[tag] + 2 - sent) : -1000;
        if (sweep_value == 32'h0100) begin
          sweep_before++;
          if (edge_offset > write_edge_max + 1)
            fail($sformatf("a drop counted %0d cycles after the word was lost to the write, which takes effect after %0d to %0d",
                           edge_offset, write_edge_min, write_edge_max));
        end else if (sweep_value == 32'h0101) begin
          sweep_after++;
          if (edge_offset < write_edge_min)
            fail($sformatf("a drop counted %0d cycles after the word survived the write, which takes effect after %0d to %0d",
                           edge_offset, write_edge_min, write_edge_max));
        end else
          fail($sformatf("DROP_BAD reads %h after a write of 100 and a drop %0d cycles after the word",
                         sweep_value, offset));
      end
      log_arrivals = 0;
      if (sweep_before == 0 || sweep_after == 0)
        fail($sformatf("the sweep did not reach the write (%0d before, %0d after)", sweep_before,
                       sweep_after));
      registers.drop_bad[PORT_XM] = sweep_value;
      reg_check(addr_drop_bad(PORT_XM));
    endtask

    task test_ring();
      int list[$];
      int bad[$];
      logic [31:0] data;
      int status;
      longint release_cycle;
      links_fast();
      power_up();

      // reset values, then two patterns in every register
      check_all_registers();
      void'(all_addresses(list));
      foreach (list[i])
        reg_write(list[i], 32'hffffffff);
      check_all_registers();
      foreach (list[i])
        reg_write(list[i], 32'h5a5a0000 | ((i * 37 + 11) & 32'h3f3f));
      check_all_registers();
      foreach (list[i])
        if (list[i] != ADDR_CONTROL)
          reg_write(list[i], 32'(i * 7 + 3));
      check_all_registers();

      // bad addresses
      bad = '{'h0004, 'h000f, 'h0010, 'h001f, 'h0027, 'h002f, 'h0037, 'h003f, 'h0044, 'h0047,
             'h0078, 'h0100, 'h8000, 'hffff};
      foreach (bad[i]) begin
        if (registers.valid_address(bad[i]))
          fail($sformatf("bad address list holds %h", bad[i]));
        ring_access(0, bad[i], 0, status, data);
        if (status != STATUS_BAD_ADDRESS)
          fail($sformatf("read of %h: status %0d", bad[i], status));
        ring_access(1, bad[i], 32'h3f3f, status, data);
        if (status != STATUS_BAD_ADDRESS)
          fail($sformatf("write of %h: status %0d", bad[i], status));
      end
      check_all_registers();

      // words for other nodes and words already done
      forward_check(make_word(1, 0, ADDR_ID, 32'hdeadbeef));
      forward_check(make_word(2, 1, ADDR_COORD, 32'h0000_0101));
      forward_check(make_word(255, 1, ADDR_CONTROL, 32'h1));
      for (int s = 1; s < 4; s++) begin
        ring_word_t word;
        word = make_word(s - 1, s % 2, ADDR_COORD, 32'h0000_0a0a);
        word.status = 2'(s);
        forward_check(word);
      end
      check_all_registers();

      // access in the first ring cycle after a ring reset ends
      ring.pulse_reset(3);
      wait (!ring_rst_n);
      wait (ring_rst_n);
      release_cycle = ring.reset_released;
      begin
        ring_word_t reply;
        int latency;
        bit lost;
        ring.transfer(make_word(0, 0, ADDR_SIZE, 0), release_cycle + 2, reply, latency, lost);
        if (lost || reply.status != STATUS_DONE || reply.data !== registers.read(ADDR_SIZE))
          fail($sformatf("first access after the ring reset returned %h", reply));
      end

      // a word that arrives during a ring reset is lost and never comes back
      ring.pulse_reset(6);
      wait (!ring_rst_n);
      wait_ring_cycles(3);
      begin
        ring_word_t reply;
        int latency;
        bit lost;
        ring.transfer(make_word(0, 1, ADDR_COORD, 32'h0707), 0, reply, latency, lost);
        if (!lost)
          fail($sformatf("a word sent in a ring reset came back as %h", reply));
      end
      wait (ring_rst_n);
      wait_ring_cycles(20);
      reg_check(ADDR_COORD);

      // core reset: every register back to its reset value; an access in the first ring
      // cycle after it is refused, later ones complete
      core_reset(10);
      ring_access(0, ADDR_ID, 0, status, data);
      if (status != STATUS_CORE_RESET)
        fail($sformatf("access right after a core reset: status %0d, expected 2", status));
      ring_complete(0, ADDR_ID, 0, status, data);
      if (status != STATUS_DONE || data != registers.id_value())
        fail($sformatf("ID after a core reset: status %0d data %h", status, data));
      check_all_registers();

      // limits in mid-traffic
      configure(make_place(1, 1, 8, 8));
      limit_pause(PORT_XP, 0);
      limit_pause(PORT_YM, 2);
      limit_hold(PORT_YP, 0, 1);
      limit_hold(PORT_EP, 2, 3);
      check_full_credit();

      write_against_increment();
      check_counters();
    endtask

    // one access with a core reset of the given length starting offset core cycles after the
    // word went out; the register keeps no value across the reset
    task access_across_core_reset(bit write, int offset, int length, bit align_to_ring);
      int status;
      logic [31:0] data;
      reg_write(ADDR_COORD, 32'h0a15);
      fork
        ring_access(write, ADDR_COORD, 32'h0b2a, status, data);
        begin
          wait (ring_in_valid);
          wait_cycles(offset);
          if (align_to_ring)
            @(posedge ring_clk);
          @(posedge clk);
          core_reset_left = length;
          wait (!rst_n);
          wait (rst_n);
        end
      join
      case (status)
        STATUS_DONE: begin
          outcome_done++;
          if (!write && data != 32'h0a15)
            fail($sformatf("read across a core reset (offset %0d) returned %h as good data", offset,
                           data));
        end
        STATUS_CORE_RESET:
          outcome_refused++;
        default:
          fail($sformatf("access across a core reset (offset %0d) returned status %0d", offset,
                         status));
      endcase
      // the first ring cycle after the reset
      ring_complete(0, ADDR_COORD, 0, status, data);
      if (status != STATUS_DONE || data != 32'h0)
        fail($sformatf("COORD reads %h (status %0d) after a core reset at offset %0d of a %s",
                       data, status, offset, write ? "write" : "read"));
    endtask

    // A second core reset that comes while the first one's reset flag is still being
    // acknowledged must neither hang the ring nor let a stale access run.
    task double_core_reset(int gap);
      int status;
      logic [31:0] data;
      reg_write(ADDR_COORD, 32'h0a15);
      @(posedge clk);
      core_reset_left = 5;
      wait (!rst_n);
      wait (rst_n);
      wait_cycles(gap);
      @(posedge clk);
      core_reset_left = 5;
      wait (!rst_n);
      wait (rst_n);
      ring_complete(0, ADDR_COORD, 0, status, data);
      if (status != STATUS_DONE || data != 32'h0)
        fail($sformatf("COORD reads %h (status %0d) after two core resets %0d cycles apart",
                       data, status, gap));
    endtask

    task test_ring_reset();
      int status;
      logic [31:0] data;
      place_t here;
      links_fast();
      power_up();

      // core reset at each step of the handshake
      for (int kind = 0; kind < 2; kind++) begin
        outcome_done = 0;
        outcome_refused = 0;
        for (int offset = 0; offset < 100; offset += (offset < 40) ? 2 : 8)
          access_across_core_reset(kind == 1, offset, 6, 0);
        if (kind == 1)
          note($sformatf("write across a core reset: %0d done, %0d refused", outcome_done,
                         outcome_refused));
        else
          note($sformatf("read across a core reset: %0d done, %0d refused", outcome_done,
                         outcome_refused));
        if (outcome_done == 0 || outcome_refused == 0)
          fail("the sweep did not cover both outcomes of the handshake");
      end

      // a core reset of 5 cycles between two ring clock edges
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset < 90; offset += 11)
          access_across_core_reset(kind == 1, offset, 5, 1);

      // a second short core reset around the end of the first one's flag handshake
      for (int gap = 0; gap < 120; gap += 6)
        double_core_reset(gap);

      // ring reset alone in mid-access, with traffic running
      here = make_place(4, 4, 8, 8);
      configure(here);
      reg_write(ADDR_SIZE, 32'h0707);
      traffic_load = 60;
      traffic_on = 1;
      for (int offset = 0; offset < 8; offset++) begin
        ring_word_t reply;
        int latency;
        bit lost;
        longint release_cycle;
        reg_write(addr_drop_full(PORT_YM), 32'h0a15);
        fork
          ring.transfer(make_word(0, 1, addr_drop_full(PORT_YM), 32'h0c33), 0, reply, latency, lost);
          begin
            wait (ring_in_valid);
            wait_ring_cycles(offset);
            ring.pulse_reset(2);
            wait (!ring_rst_n);
          end
        join
        wait (ring_rst_n);
        release_cycle = ring.reset_released;
        ring.transfer(make_word(0, 0, ADDR_SIZE, 0), release_cycle + 2, reply, latency, lost);
        if (lost || reply.status != STATUS_DONE || reply.data != 32'h0707)
          fail($sformatf("first access after a ring reset at offset %0d returned %h", offset, reply));
        reg_read(addr_drop_full(PORT_YM), data);
        if (data != 32'h0a15 && data != 32'h0c33)
          fail($sformatf("counter reads %h after a write cut off by a ring reset", data));
        registers.drop_full[PORT_YM] = data;
        for (int p = 0; p < NUM_PORTS; p++)
          if (tx_restart[p] || crd_out_restart[p])
            fail($sformatf("port %s restarted on a ring reset", port_name(p)));
      end
      reg_write(addr_drop_full(PORT_YM), 0);
      stop_traffic(1000, "traffic across ring resets");
      check_counters();
    endtask

    // error injection: each drop kind counted, credits checked afterwards
    task fill_and_overflow(int in_port, int vc, int out_port, bit bad_too);
      int count;
      int dest_x;
      int dest_y;
      outcome_t outcome;
      longint start;
      // the neighbour stops taking flits: the output's credits run out, then the VC fills
      receivers[out_port].stalled = 1;
      void'(pick_destination(registers.place(), in_port, out_port, 1, dest_x, dest_y));
      outcome = predict(registers.place(), NUM_VCS, in_port, vc, out_port, dest_x, dest_y);
      count = receivers[out_port].shadow_avail[outcome.out_vc] + input_depth(in_port, NUM_VCS);
      for (int i = 0; i < count; i++)
        void'(send_flit(in_port, vc, out_port, dest_x, dest_y));
      start = cycle;
      while (!senders[in_port].idle() && cycle - start < 400)
        @(posedge clk);
      wait_cycles(30);
      if (senders[in_port].avail[vc] != 0 || !senders[in_port].idle())
        fail($sformatf("input %s VC %0d not full with its output blocked", port_name(in_port), vc));
      // a sender that ignores credits: every flit for the full VC is dropped, a bad one too
      for (int i = 0; i < 3; i++)
        void'(send_flit(in_port, vc, out_port, dest_x, dest_y, 0, 1, 1));
      if (bad_too) begin
        void'(send_flit(in_port, vc, ROUTE_INVALID, dest_x, dest_y, 0, 1, 1));
        void'(send_flit(in_port, vc, in_port, dest_x, dest_y, 0, 1, 1));
      end
      wait_cycles(30);
      if (senders[in_port].avail[vc] != 0)
        fail($sformatf("input %s returned a credit for a flit dropped as full", port_name(in_port)));
      receivers[out_port].stalled = 0;
      settle(800, $sformatf("full VC on %s", port_name(in_port)));
    endtask

    task test_errors();
      longint sent_before;
      place_t here;
      int tag;
      int status;
      logic [31:0] data;
      here = make_place(3, 3, 8, 8);
      links_fast();
      power_up();
      configure(here);

      // route 7 and U-turns between good flits on every network input
      for (int p = 0; p < PORT_LC; p++) begin
        for (int i = 0; i < 3; i++) begin
          void'(send_to(p, (p + 2) % PORT_LC, i, 1));
          void'(send_flit(p, (i + p) % NUM_VCS, ROUTE_INVALID, rng.below(8), rng.below(8)));
          void'(send_to(p, PORT_LC, 3 - i, 1));
          if (i < 2)
            void'(send_flit(p, (2 * i + p) % NUM_VCS, p, rng.below(8), rng.below(8)));
        end
      end
      // injected flits addressed to the own die, on every VC
      for (int v = 0; v < NUM_VCS; v++) begin
        void'(send_flit(PORT_LC, v, 0, here.x, here.y));
        void'(send_to(PORT_LC, PORT_YP, v, 1));
      end
      settle(400, "route errors");
      check_counters();

      // full VC on a network input and on the local input
      fill_and_overflow(PORT_XM, 2, PORT_YP, 0);
      fill_and_overflow(PORT_LC, 1, PORT_XP, 0);
      check_counters();

      // credit overflow: the neighbour returns 50 credits it does not owe
      receivers[PORT_EP].give_extra(2, 50);
      wait_cycles(80);
      receivers[PORT_EP].stalled = 1;
      sent_before = tx_vc_count[PORT_EP][2];
      for (int i = 0; i < 70; i++)
        void'(send_to(PORT_LC, PORT_EP, 3, 1));
      wait_cycles(200);
      if (tx_vc_count[PORT_EP][2] - sent_before != CREDIT_MAX)
        fail($sformatf("output ep sent %0d flits on VC 2 from %0d credits",
                       tx_vc_count[PORT_EP][2] - sent_before, CREDIT_MAX));
      receivers[PORT_EP].stalled = 0;
      settle(400, "after the credit overflow");
      check_counters();
      // the neighbour restarts with its real depth
      receivers[PORT_EP].set_depth(2, NETWORK_DEPTH);
      receivers[PORT_EP].start_reset(4);
      wait_cycles(60);
      settle(200, "neighbour restart after the overflow");

      // every output and VC: each credit past 63 is ignored and counted, and the count stays 63
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++)
          receivers[p].give_extra(v, 50);
      wait_cycles(NUM_VCS * 70);
      check_counters();
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++)
          receivers[p].set_depth(v, receivers[p].depth[v] - 50);
        receivers[p].start_reset(4);
      end
      wait_cycles(60);
      settle(300, "neighbour restarts after overflow on every output");

      // saturation
      reg_write(addr_drop_bad(PORT_YP), 32'hfffe);
      reg_write(addr_drop_full(PORT_XM), 32'hffff);
      for (int i = 0; i < 3; i++)
        void'(send_flit(PORT_YP, i, ROUTE_INVALID, 0, 0));
      settle(200, "saturation");
      fill_and_overflow(PORT_XM, 0, PORT_EM, 0);
      check_counters();

      // a flit for a full VC that also has a bad route held no credit either
      fill_and_overflow(PORT_YM, 1, PORT_XP, 1);
      check_counters();
    endtask

    task move_to(place_t here);
      if (same_place(here, registers.place()))
        return;
      reg_write(ADDR_COORD, {18'd0, 6'(here.y), 2'd0, 6'(here.x)});
      reg_write(ADDR_SIZE, {18'd0, 6'(here.size_y - 1), 2'd0, 6'(here.size_x - 1)});
    endtask

    task routing_sweep(place_t here);
      int dest_ys[$];
      int dest_xs[$];
      move_to(here);
      for (int x = 0; x < here.size_x; x++)
        if (here.size_x <= 12 || rng.chance(20) || x == here.x || x == (here.x + 2) % here.size_x)
          dest_xs.push_back(x);
      dest_ys = '{0, here.y, (here.y + 1) % here.size_y, (here.y + here.size_y - 1) % here.size_y,
                  here.size_y - 1, here.size_y / 2};
      foreach (dest_xs[i])
        foreach (dest_ys[j])
          for (int p = 0; p < NUM_PORTS; p++) begin
            int route;
            route = route_at(here, dest_xs[i], dest_ys[j]);
            if (route != p)
              void'(send_flit(p, rng.below(NUM_VCS), route, dest_xs[i], dest_ys[j]));
          end
      // any route on any input
      for (int p = 0; p < PORT_LC; p++)
        for (int out_port = 0; out_port < NUM_PORTS; out_port++)
          if (out_port != p)
            repeat (2)
              void'(send_flit(p, rng.below(NUM_VCS), out_port, rng.below(here.size_x),
                              rng.below(here.size_y)));
      settle(2000, $sformatf("routing at %0d,%0d in %0dx%0d", here.x, here.y, here.size_x,
                             here.size_y));
    endtask

    task test_routing();
      place_t places[$];
      read_vectors("tests/cases/route_vectors.txt");
      check_model_vectors();
      links_fast();
      power_up();
      configure(make_place(0, 0, 8, 1));

      // the vectors, one flit at a time
      foreach (vectors[i]) begin
        int tag;
        move_to(vectors[i].here);
        tag = send_flit(vectors[i].in_port, vectors[i].in_vc, vectors[i].in_route,
                        vectors[i].dest_x, vectors[i].dest_y);
        vector_of_tag[tag] = i;
        settle(100, $sformatf("vector line %0d", vectors[i].line));
      end
      if (vector_of_tag.size() != vectors.size())
        fail("not every vector was sent");

      // every destination at several torus sizes
      places = '{make_place(0, 0, 8, 1), make_place(7, 3, 8, 4), make_place(6, 0, 8, 8),
                 make_place(1, 1, 8, 2), make_place(8, 0, 9, 1), make_place(4, 4, 9, 5),
                 make_place(0, 2, 9, 3), make_place(5, 63, 8, 64), make_place(62, 1, 64, 2),
                 make_place(1, 0, 2, 3), make_place(0, 1, 1, 2)};
      foreach (places[i])
        routing_sweep(places[i]);
      check_counters();
    endtask

    // credit loops at the stated round trip, one VC each
    task single_vc_streams(int vc_turn, int vc_eject, int vc_inject, int vc_straight);
      int count;
      int warmup;
      int measure;
      int ins[$];
      int outs[$];
      warmup = 80;
      measure = 300;
      count = warmup + measure + 40;
      ins = '{PORT_XP, PORT_XM, PORT_LC, PORT_EM};
      outs = '{PORT_YM, PORT_LC, PORT_XP, PORT_EP};
      for (int i = 0; i < count; i++) begin
        void'(send_to(PORT_XP, PORT_YM, vc_turn, 1));
        void'(send_to(PORT_XM, PORT_LC, vc_eject, 1));
        void'(send_to(PORT_LC, PORT_XP, vc_inject, 1));
        void'(send_to(PORT_EM, PORT_EP, vc_straight, 1));
      end
      wait_cycles(warmup);
      open_window();
      wait_cycles(measure);
      foreach (ins[i]) begin
        $display("single VC %s->%s: %0.3f flits per cycle in, %0.3f out", port_name(ins[i]),
                 port_name(outs[i]), rx_rate(ins[i]), tx_rate(outs[i]));
        if (rx_rate(ins[i]) < 1.0 || tx_rate(outs[i]) < 1.0)
          fail($sformatf("single VC stream %s->%s below one flit per cycle", port_name(ins[i]),
                         port_name(outs[i])));
      end
      settle(600, "single VC streams");
    endtask

    task test_credit_loop();
      links_stated();
      power_up();
      configure(make_place(3, 3, 16, 16));
      single_vc_streams(2, 1, 0, 3);
      single_vc_streams(1, 3, 2, 0);
      check_counters();
    endtask

    // every VC through every pair of ports; allocator grants back to back
    task every_vc_pair();
      for (int in_port = 0; in_port < NUM_PORTS; in_port++)
        for (int out_port = 0; out_port < NUM_PORTS; out_port++)
          if (in_port != out_port && can_reach(in_port, out_port))
            for (int v = 0; v < NUM_VCS; v++)
              repeat (2)
                void'(send_to(in_port, out_port, v, rng.chance(50)));
      settle(1500, "every VC on every pair");
    endtask

    task back_to_back(int in_port, int vc, int first_out, int second_out);
      int tags[$];
      int count;
      // use up the two outputs' credits on their VC, so the input's queue fills
      receivers[first_out].stalled = 1;
      receivers[second_out].stalled = 1;
      for (int i = 0; i < NETWORK_DEPTH; i++) begin
        void'(send_to(PORT_LC, first_out, 0, 1));
        void'(send_to(PORT_LC, second_out, 0, 1));
      end
      wait_cycles(120);
      count = input_depth(in_port, NUM_VCS);
      for (int i = 0; i < count; i++)
        tags.push_back(send_to(in_port, (i % 2) ? second_out : first_out, vc, 1));
      wait_cycles(80);
      receivers[first_out].stalled = 0;
      receivers[second_out].stalled = 0;
      settle(400, "back-to-back grants");
      for (int i = 1; i < tags.size(); i++)
        if (departed_cycle.exists(tags[i]) && departed_cycle.exists(tags[i - 1]) &&
            departed_cycle[tags[i]] != departed_cycle[tags[i - 1]] + 1)
          fail($sformatf("flit %0d of %s left %0d cycles after the one before", i,
                         port_name(in_port), departed_cycle[tags[i]] - departed_cycle[tags[i - 1]]));
    endtask

    task blocked_vc(int in_port, int out_port, int blocked_vc_in, int free_vc_in,
                    int free_out);
      int tags[$];
      int count;
      // one VC waits for credits that never come, another VC of the same input still flows
      receivers[out_port].stalled = 1;
      count = NETWORK_DEPTH + input_depth(in_port, NUM_VCS);
      for (int i = 0; i < count; i++)
        void'(send_to(in_port, out_port, blocked_vc_in, 1));
      for (int i = 0; i < 10; i++)
        tags.push_back(send_to(in_port, free_out, free_vc_in, 1));
      wait_cycles(120);
      foreach (tags[i])
        if (!departed_cycle.exists(tags[i]))
          fail($sformatf("flit on VC %0d of %s held up by a blocked VC", free_vc_in,
                         port_name(in_port)));
      receivers[out_port].stalled = 0;
      settle(600, "blocked VC");
    endtask

    // round robin: inputs sharing one output, VCs sharing one input
    task shares(int ins[$], int vcs[$], int out_port, int cycles, real least, string what);
      longint start_count[NUM_PORTS][8];
      longint total;
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++)
          start_count[p][v] = board.delivered_from[p][v];
      for (int i = 0; i < cycles; i++)
        foreach (ins[k])
          void'(send_to(ins[k], out_port, vcs[k], 1));
      wait_cycles(60);
      open_window();
      wait_cycles(cycles / 2);
      total = 0;
      foreach (ins[k])
        total += board.delivered_from[ins[k]][vcs[k]] - start_count[ins[k]][vcs[k]];
      foreach (ins[k]) begin
        real share;
        share = real'(board.delivered_from[ins[k]][vcs[k]] - start_count[ins[k]][vcs[k]]) / real'(total);
        $display("%s: %s VC %0d took %0.3f of %s", what, port_name(ins[k]), vcs[k], share,
                 port_name(out_port));
        if (share < least)
          fail($sformatf("%s: %s VC %0d took %0.3f of %s", what, port_name(ins[k]), vcs[k], share,
                         port_name(out_port)));
      end
      settle(cycles * ins.size() + 400, what);
    endtask

    task test_vcs();
      links_fast();
      power_up();
      configure(make_place(7, 7, 8, 8));
      every_vc_pair();
      move_to(make_place(0, 0, 8, 8));
      every_vc_pair();
      move_to(make_place(3, 3, 8, 8));
      every_vc_pair();
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++)
          if (tx_vc_count[p][v] == 0)
            fail($sformatf("output %s never carried VC %0d", port_name(p), v));

      shares('{PORT_XP, PORT_XM, PORT_YP, PORT_YM, PORT_EP, PORT_EM}, '{0, 1, 2, 3, 0, 1}, PORT_LC,
             240, 0.15, "six inputs to one output");
      shares('{PORT_EM, PORT_EM, PORT_EM, PORT_EM}, '{0, 1, 2, 3}, PORT_YP, 160, 0.22,
             "four VCs of one input");

      back_to_back(PORT_XP, 0, PORT_YP, PORT_YM);
      back_to_back(PORT_EM, 0, PORT_EP, PORT_YP);
      blocked_vc(PORT_YM, PORT_YP, 1, 2, PORT_XP);
      check_counters();
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "random": test_random();
        "core_reset": test_core_reset();
        "link_restart": test_link_restart();
        "ring": test_ring();
        "ring_reset": test_ring_reset();
        "errors": test_errors();
        "routing": test_routing();
        "credit_loop": test_credit_loop();
        "vcs": test_vcs();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    endtask

  endclass

  // run
  bench_sequences sequences;
  bit finished = 0;

  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    void'($value$plusargs("trace=%d", trace_port));
    case (test_name)
      "ring": watchdog_us = 120;
      "ring_reset": watchdog_us = 80;
      default: watchdog_us = 40;
    endcase
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0d us", watchdog_us));
        finish_run();
      end
    join_none
    wait (senders[0] != null);
    sequences = new();
    sequences.run_test();
    finish_run();
  end

  function automatic void finish_run();
    int total;
    if (finished)
      return;
    finished = 1;
    foreach (exact_latency[tag])
      if (!departed_latency.exists(tag))
        fail($sformatf("flit %0d with an expected latency never left", tag));
    foreach (latency_cap[tag])
      if (!departed_latency.exists(tag))
        fail($sformatf("flit %0d with a latency limit never left", tag));
    foreach (vector_of_tag[tag])
      if (!vectors[vector_of_tag[tag]].drop && !departed_latency.exists(tag))
        fail($sformatf("flit of vector line %0d never left", vectors[vector_of_tag[tag]].line));
    total = error_total();
    $display("cycles %0d, flits delivered %0d, discarded %0d, dropped %0d", cycle,
             board.delivered, board.discarded, board.dropped_bad + board.dropped_full);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish(0);
  endfunction

endmodule
