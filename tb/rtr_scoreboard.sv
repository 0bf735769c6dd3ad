`timescale 1ns/1ps

package rtr_scoreboard_pkg;

  import rtr_ref_pkg::*;

  typedef struct {
    int tag;
    int in_port;
    int in_vc;
    int in_route;
    longint arrived;
    longint order;
    logic [255:0] flit;
    outcome_t predicted;
    bit check_vc;
    bit maybe_lost;
    int latency_limit;
  } flight_t;

  // expected outcome of every flit that reaches the router's input pins
  class rtr_scoreboard;
    int num_vcs;
    rtr_reg_model registers;

    flight_t flights[int];
    string lost[int];
    longint next_order[NUM_PORTS][8];
    longint last_order[NUM_PORTS][8];

    int errors;
    int shown;
    longint delivered;
    longint delivered_from[NUM_PORTS][8];
    longint discarded;
    longint dropped_bad;
    longint dropped_full;
    int max_straight;
    int max_turn;
    bit track_latency;
    int latency_bound_straight;
    int latency_bound_turn;
    longint last_latency;
    int last_tag;

    function new(int num_vcs, rtr_reg_model registers);
      this.num_vcs = num_vcs;
      this.registers = registers;
      errors = 0;
      shown = 0;
      delivered = 0;
      discarded = 0;
      dropped_bad = 0;
      dropped_full = 0;
      track_latency = 0;
      latency_bound_straight = 5;
      latency_bound_turn = 7;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < 8; v++) begin
          next_order[p][v] = 0;
          last_order[p][v] = -1;
          delivered_from[p][v] = 0;
        end
      end
      clear_latency();
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      if (shown < 40) begin
        shown++;
        $display("ERROR cycle %0d scoreboard: %s", cycle, text);
      end
    endfunction

    function void clear_latency();
      max_straight = 0;
      max_turn = 0;
    endfunction

    // a flit at the input pins; restart says that the port's crd_out restart is high
    function void arrive(longint cycle, int in_port, int vc, int route, logic [255:0] flit,
                         bit restart, bit maybe_lost, bit expect_full, int latency_limit);
      flight_t entry;
      outcome_t predicted;
      place_t here;
      int tag;
      tag = flit_tag(flit);
      if (restart) begin
        discarded++;
        lost[tag] = $sformatf("discarded at %s in cycle %0d, restart up", port_name(in_port), cycle);
        return;
      end
      here = registers.place();
      predicted = predict(here, num_vcs, in_port, vc, route, int'(flit[5:0]), int'(flit[11:6]));
      // a flit for a full VC held no credit, so it gets none back whatever its route
      if (expect_full)
        predicted.fate = FATE_DROP_FULL;
      if (maybe_lost) begin
        lost[tag] = $sformatf("arrived at %s in cycle %0d, in the core reset", port_name(in_port),
                              cycle);
        return;
      end
      case (predicted.fate)
        FATE_DROP_BAD: begin
          dropped_bad++;
          registers.count_drop_bad(in_port);
          lost[tag] = $sformatf("dropped at %s in cycle %0d, bad route or VC", port_name(in_port),
                                cycle);
          return;
        end
        FATE_DROP_FULL: begin
          dropped_full++;
          registers.count_drop_full(in_port);
          lost[tag] = $sformatf("dropped at %s in cycle %0d, full VC", port_name(in_port), cycle);
          return;
        end
        default: ;
      endcase
      if (flights.exists(tag))
        fail(cycle, $sformatf("tag %0d used twice", tag));
      entry.tag = tag;
      entry.in_port = in_port;
      entry.in_vc = vc;
      entry.in_route = route;
      entry.arrived = cycle;
      entry.order = next_order[in_port][vc]++;
      entry.flit = flit;
      entry.predicted = predicted;
      entry.check_vc = hop_defined(here, predicted.out_port);
      entry.maybe_lost = 0;
      entry.latency_limit = latency_limit;
      flights[tag] = entry;
    endfunction

    // a flit at the output pins
    function void depart(longint cycle, int out_port, int vc, int route, logic [255:0] flit);
      flight_t entry;
      int tag;
      int latency;
      tag = flit_tag(flit);
      if (!flights.exists(tag)) begin
        if (lost.exists(tag))
          fail(cycle, $sformatf("flit %0d left on %s, but it was %s", tag, port_name(out_port),
                                lost[tag]));
        else
          fail(cycle, $sformatf("unknown flit %h left on %s", flit[63:0], port_name(out_port)));
        return;
      end
      entry = flights[tag];
      flights.delete(tag);
      delivered++;
      delivered_from[entry.in_port][entry.in_vc]++;
      latency = int'(cycle - entry.arrived);
      last_latency = latency;
      last_tag = tag;
      if (out_port != entry.predicted.out_port) begin
        fail(cycle, $sformatf("flit %0d from %s left on %s, expected %s", tag,
                              port_name(entry.in_port), port_name(out_port),
                              port_name(entry.predicted.out_port)));
        return;
      end
      if (flit !== entry.flit)
        fail(cycle, $sformatf("flit %0d changed on its way from %s to %s", tag,
                              port_name(entry.in_port), port_name(out_port)));
      if (entry.check_vc && vc != entry.predicted.out_vc)
        fail(cycle, $sformatf("flit %0d %s->%s (VC %0d, dest %0d,%0d) left on VC %0d, expected %0d",
                              tag, port_name(entry.in_port), port_name(out_port), entry.in_vc,
                              flit[5:0], flit[11:6], vc, entry.predicted.out_vc));
      if (out_port != PORT_LC && route != entry.predicted.out_route)
        fail(cycle, $sformatf("flit %0d %s->%s (dest %0d,%0d) left with route %0d, expected %0d",
                              tag, port_name(entry.in_port), port_name(out_port), flit[5:0],
                              flit[11:6], route, entry.predicted.out_route));
      if (entry.order <= last_order[entry.in_port][entry.in_vc])
        fail(cycle, $sformatf("flit %0d overtook an older flit of %s VC %0d", tag,
                              port_name(entry.in_port), entry.in_vc));
      else
        last_order[entry.in_port][entry.in_vc] = entry.order;
      if (entry.latency_limit > 0 && latency > entry.latency_limit)
        fail(cycle, $sformatf("flit %0d %s->%s took %0d cycles, limit %0d", tag,
                              port_name(entry.in_port), port_name(out_port), latency,
                              entry.latency_limit));
      if (track_latency) begin
        if (entry.predicted.straight) begin
          if (latency > max_straight)
            max_straight = latency;
          if (latency > latency_bound_straight)
            fail(cycle, $sformatf("straight flit %0d %s->%s took %0d cycles", tag,
                                  port_name(entry.in_port), port_name(out_port), latency));
        end else begin
          if (latency > max_turn)
            max_turn = latency;
          if (latency > latency_bound_turn)
            fail(cycle, $sformatf("turning flit %0d %s->%s took %0d cycles", tag,
                                  port_name(entry.in_port), port_name(out_port), latency));
        end
      end
    endfunction

    // a core reset discards whatever the router holds, once the retimed reset has acted
    function void core_reset_begin();
      foreach (flights[tag])
        flights[tag].maybe_lost = 1;
    endfunction

    function void core_reset_acted();
      int tags[$];
      foreach (flights[tag])
        if (flights[tag].maybe_lost)
          tags.push_back(tag);
      foreach (tags[i]) begin
        lost[tags[i]] = $sformatf("held at %s at the core reset", port_name(flights[tags[i]].in_port));
        flights.delete(tags[i]);
      end
    endfunction

    function int outstanding();
      return flights.size();
    endfunction

    function void report_outstanding(longint cycle);
      int shown_here;
      shown_here = 0;
      foreach (flights[tag]) begin
        if (shown_here < 8)
          fail(cycle, $sformatf("flit %0d from %s VC %0d (arrived %0d) never left, expected on %s",
                                tag, port_name(flights[tag].in_port), flights[tag].in_vc,
                                flights[tag].arrived, port_name(flights[tag].predicted.out_port)));
        shown_here++;
      end
    endfunction
  endclass

endpackage
