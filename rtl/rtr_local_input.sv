module rtr_local_input
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4,
  localparam int VW = $clog2(NUM_VCS)
) (
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    test_enable,
  input  logic                                    restart_hold,
  input  logic                                    configured,

  // local inject
  input  logic                                    inj_valid,
  input  logic [VW-1:0]                           inj_vc,
  input  logic [FLIT_WIDTH-1:0]                   inj_flit,
  input  logic                                    inj_restart,

  // credits to the local endpoint
  output logic                                    crd_out_valid,
  output logic [VW-1:0]                           crd_out_vc,
  output logic                                    crd_out_restart,

  // route centres
  input  logic [X_CENTRES-1:0][CENTRE_WIDTH-1:0]  x_centre,
  input  logic [Y_CENTRES-1:0][CENTRE_WIDTH-1:0]  y_centre,
  input  logic                                    x_size_odd,

  // allocator
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0]       head_request,
  input  logic                                    choice_buffered,
  input  logic [NUM_VCS-1:0]                      choice_vc,
  input  logic [NUM_PORTS-1:0]                    choice_target,
  input  logic [VW-1:0]                           choice_out_vc,
  input  logic                                    granted,

  // crossbar input register
  output logic [VW-1:0]                           xi_vc,
  output logic [2:0]                              xi_route,
  output logic [FLIT_WIDTH-1:0]                   xi_flit,

  // error counts
  output logic                                    drop_full,
  output logic                                    drop_bad
);

  localparam int DEPTH = LOCAL_DEPTH;
  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic                                  in_clock;
  logic [FLIT_WIDTH-1:0]                 in_flit;
  logic                                  in_valid;
  logic [VW-1:0]                         in_vc;
  logic                                  upstream_restart;

  logic [2:0]                            first_route;
  logic                                  vc_used;
  logic                                  route_bad;
  logic [NUM_VCS-1:0]                    in_vc_onehot;
  logic [NUM_PORTS-1:0]                  in_route_onehot;
  logic                                  accept;
  logic [NUM_VCS-1:0]                    arrival;

  logic [NUM_VCS-1:0][PW-1:0]            head;
  logic [NUM_VCS-1:0][PW-1:0]            tail;
  logic [NUM_VCS-1:0][CW-1:0]            count;
  logic [NUM_VCS-1:0]                    occupied;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]     head_route;
  logic [NUM_VCS-1:0][DEPTH-1:0][2:0]    route_store;
  logic [NUM_VCS-1:0][DEPTH-1:0][FLIT_WIDTH-1:0] entry;

  logic [NUM_VCS-1:0][PW-1:0]            head_after;
  logic [NUM_VCS-1:0][PW-1:0]            tail_after;
  logic [NUM_VCS-1:0]                    full;
  logic                                  vc_full;
  logic [NUM_VCS-1:0][CW-1:0]            count_kept;
  logic [NUM_VCS-1:0][CW-1:0]            count_freed;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]     head_route_kept;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]     head_route_advanced;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]     head_route_next;
  logic [NUM_VCS-1:0]                    advance;

  logic [NUM_VCS-1:0][FLIT_WIDTH-1:0]    head_flit;
  logic [FLIT_WIDTH-1:0]                 read_source;
  logic                                  read_clock;
  logic [FLIT_WIDTH-1:0]                 read_flit;

  logic                                  grant_load;
  logic [NUM_PORTS-1:0]                  grant_target;
  logic [VW-1:0]                         grant_out_vc;
  logic [CENTRE_WIDTH-1:0]               next_x_centre;
  logic [CENTRE_WIDTH-1:0]               next_y_centre;
  logic                                  xi_clock;

  logic                                  restart_any;
  logic [NUM_VCS-1:0][CW-1:0]            pending;
  logic [NUM_VCS-1:0][CW-1:0]            pending_base;
  logic [NUM_VCS-1:0][CW-1:0]            pending_free;
  logic [NUM_VCS-1:0]                    pending_nonzero;
  logic [NUM_VCS-1:0]                    pending_pick;
  logic [NUM_VCS-1:0]                    pending_send;
  logic                                  pending_any;
  logic                                  freed_held;
  logic [NUM_VCS-1:0]                    credit_pointer;
  logic [VW-1:0]                         grant_vc;

  // only the entries that exist, so a pointer past the depth reads nothing
  function automatic logic [2:0] stored_route(logic [DEPTH-1:0][2:0] routes, logic [PW-1:0] pointer);
    logic [2:0] route;
    route = '0;
    for (int k = 0; k < DEPTH; k++) begin
      route = route | (pointer == PW'(k) ? routes[k] : 3'd0);
    end
    return route;
  endfunction

  // input register
  rtr_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (inj_valid),
    .test_enable (test_enable),
    .gated_clk   (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_flit <= inj_flit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      upstream_restart <= 1'b1;
    end else begin
      in_valid <= inj_valid & !crd_out_restart;
      upstream_restart <= inj_restart;
    end
  end

  always_ff @(posedge clk) begin
    in_vc <= inj_vc;
  end

  // first route and route check
  // A flit for the own die is the only one whose first route is local, and the compare of its
  // address is far shorter than the route, so the drop decision does not wait for the route.
  assign first_route = dimension_route(in_flit[5:0], in_flit[11:6], x_centre[X_OWN], y_centre[Y_OWN], x_size_odd);

  if (NUM_VCS == 2 ** VW) begin : g_all_vcs_used
    assign vc_used = 1'b1;
  end else begin : g_vc_range
    assign vc_used = in_vc < VW'(NUM_VCS);
  end

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      in_vc_onehot[v] = in_vc == VW'(v);
    end
  end

  assign in_route_onehot = route_decode(first_route);
  assign route_bad = (in_flit[5:0] == x_centre[X_OWN][5:0] && in_flit[11:6] == y_centre[Y_OWN][5:0]) || !vc_used;
  // A flit for a full vc held no credit, whatever its route, so the full check comes first.
  assign vc_full = |(in_vc_onehot & full);
  assign drop_full = in_valid & vc_full;
  assign drop_bad = in_valid & route_bad & !vc_full;
  assign accept = in_valid & !route_bad & !vc_full;
  assign arrival = in_vc_onehot & {NUM_VCS{accept}};

  // vc queues
  assign advance = choice_vc & {NUM_VCS{granted}};

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      head_after[v] = head[v] == PW'(DEPTH - 1) ? '0 : head[v] + 1'b1;
      tail_after[v] = tail[v] == PW'(DEPTH - 1) ? '0 : tail[v] + 1'b1;
      full[v] = count[v] == CW'(DEPTH);
      count_kept[v] = count[v] + CW'(arrival[v]);
      count_freed[v] = count_kept[v] - 1'b1;
      head_route_kept[v] = occupied[v] ? head_route[v] : in_route_onehot & {NUM_PORTS{arrival[v]}};
      if (count[v] > CW'(1)) begin
        head_route_advanced[v] = route_decode(stored_route(route_store[v], head_after[v]));
      end else begin
        head_route_advanced[v] = in_route_onehot & {NUM_PORTS{arrival[v]}};
      end
      head_route_next[v] = advance[v] ? head_route_advanced[v] : head_route_kept[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (!reset_n) begin
        head[v] <= '0;
        tail[v] <= '0;
        count[v] <= '0;
        occupied[v] <= 1'b0;
      end else begin
        if (advance[v]) begin
          head[v] <= head_after[v];
        end
        if (arrival[v]) begin
          tail[v] <= tail_after[v];
        end
        count[v] <= advance[v] ? count_freed[v] : count_kept[v];
        occupied[v] <= advance[v] ? count_freed[v] != '0 : count_kept[v] != '0;
      end
    end
  end

  // head routes, without the local port, which a queued flit never has
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_head_vc
    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_head_output
      if (o == PORT_LC) begin : g_uturn
        assign head_route[v][o] = 1'b0;
      end else begin : g_register
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            head_route[v][o] <= 1'b0;
          end else begin
            head_route[v][o] <= head_route_next[v][o];
          end
        end
      end
    end
  end

  assign head_request = head_route;

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (arrival[v] && tail[v] == PW'(k)) begin
          route_store[v][k] <= first_route;
        end
      end
    end
  end

  // flip-flop buffer, one clock gate per entry
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_buffer_vc
    for (genvar k = 0; k < DEPTH; k++) begin : g_buffer_entry
      logic entry_clock;
      logic [FLIT_WIDTH-1:0] stored;

      rtr_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (arrival[v] && tail[v] == PW'(k)),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= in_flit;
      end

      assign entry[v][k] = stored;
    end
  end

  // read register, loaded at the grant edge of the input stage's choice like the buffer of a
  // network input, so both reach the crossbar two cycles after the grant
  always_comb begin
    read_source = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      head_flit[v] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        head_flit[v] = head_flit[v] | (entry[v][k] & {FLIT_WIDTH{head[v] == PW'(k)}});
      end
      read_source = read_source | (head_flit[v] & {FLIT_WIDTH{choice_vc[v]}});
    end
  end

  rtr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (choice_buffered),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_flit <= read_source;
  end

  // grant on its way to the crossbar input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_load <= 1'b0;
    end else begin
      grant_load <= granted;
    end
  end

  always_ff @(posedge clk) begin
    grant_out_vc <= choice_out_vc;
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_grant_target
    if (o == PORT_LC) begin : g_uturn
      assign grant_target[o] = 1'b0;
    end else begin : g_register
      always_ff @(posedge clk) begin
        grant_target[o] <= choice_target[o];
      end
    end
  end

  // crossbar input register with the route at the next router
  assign next_x_centre = next_x_centre_of(grant_target, x_centre);
  assign next_y_centre = next_y_centre_of(grant_target, y_centre);

  rtr_clock_gate u_xi_gate (
    .clk         (clk),
    .enable      (grant_load),
    .test_enable (test_enable),
    .gated_clk   (xi_clock)
  );

  always_ff @(posedge xi_clock) begin
    xi_flit <= read_flit;
    xi_vc <= grant_out_vc;
    xi_route <= dimension_route(read_flit[5:0], read_flit[11:6], next_x_centre, next_y_centre, x_size_odd);
  end

  // credit return, as at a network input
  assign restart_any = crd_out_restart | upstream_restart;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      pending_nonzero[v] = pending[v] != '0;
    end
  end

  assign pending_any = |pending_nonzero;
  assign pending_pick = NUM_VCS'(round_robin(8'(pending_nonzero), 8'(credit_pointer), NUM_VCS));
  assign pending_send = pending_pick & {NUM_VCS{!restart_any && !drop_bad}};
  assign freed_held = restart_any | drop_bad | pending_any;
  assign grant_vc = VW'(onehot_index(8'(choice_vc)));

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      pending_free[v] = CW'(DEPTH) - count[v];
      if (restart_any) begin
        pending_base[v] = arrival[v] ? pending_free[v] - 1'b1 : pending_free[v];
      end else begin
        pending_base[v] = pending_send[v] ? pending[v] - 1'b1 : pending[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (!reset_n) begin
        pending[v] <= CW'(DEPTH);
      end else begin
        pending[v] <= advance[v] && freed_held ? pending_base[v] + 1'b1 : pending_base[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pointer <= NUM_VCS'(1);
    end else if (|pending_send) begin
      credit_pointer <= {pending_pick[NUM_VCS-2:0], pending_pick[NUM_VCS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crd_out_valid <= 1'b0;
      crd_out_vc <= '0;
      crd_out_restart <= 1'b1;
    end else begin
      crd_out_valid <= !restart_any & (drop_bad | pending_any | granted);
      crd_out_restart <= restart_hold | !configured;
      if (drop_bad) begin
        crd_out_vc <= in_vc;
      end else if (pending_any) begin
        crd_out_vc <= VW'(onehot_index(8'(pending_pick)));
      end else begin
        crd_out_vc <= grant_vc;
      end
    end
  end

  never_uturn: assert property (@(posedge clk) disable iff (!reset_n) !choice_target[PORT_LC]);

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_queue_check
    head_matches_queue: assert property (@(posedge clk) disable iff (!reset_n)
      head_request[v] == (occupied[v] ? route_decode(route_store[v][head[v]]) : '0) && occupied[v] == (count[v] != '0));
  end

endmodule
