module rtr_input_port
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4,
  parameter int PORT = PORT_XP,
  localparam int VW = $clog2(NUM_VCS)
) (
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    test_enable,
  input  logic                                    restart_hold,
  input  logic                                    configured,

  // link receive
  input  logic                                    rx_valid,
  input  logic [VW-1:0]                           rx_vc,
  input  logic [2:0]                              rx_route,
  input  logic [FLIT_WIDTH-1:0]                   rx_flit,
  input  logic                                    rx_restart,

  // credits to the sender
  output logic                                    crd_out_valid,
  output logic [VW-1:0]                           crd_out_vc,
  output logic                                    crd_out_restart,

  // route centres
  input  logic [X_CENTRES-1:0][CENTRE_WIDTH-1:0]  x_centre,
  input  logic [Y_CENTRES-1:0][CENTRE_WIDTH-1:0]  y_centre,
  input  logic                                    x_size_odd,

  // allocator
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0]       head_request,
  output logic [NUM_PORTS-1:0]                    bypass_request,
  output logic [VW-1:0]                           bypass_vc,
  input  logic                                    choice_buffered,
  input  logic [NUM_VCS-1:0]                      choice_vc,
  input  logic                                    choice_bypass,
  input  logic [PORT_EM:0]                        choice_target,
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

  localparam int DEPTH = BUFFER_ENTRIES / NUM_VCS;
  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);
  localparam logic [NUM_PORTS-1:0] STRAIGHT = straight_outputs(PORT);

  logic                                  in_clock;
  logic [FLIT_WIDTH-1:0]                 in_flit;
  logic                                  in_valid;
  logic [VW-1:0]                         in_vc;
  logic [2:0]                            in_route;
  logic                                  upstream_restart;

  logic                                  rx_vc_used;
  logic                                  in_bad;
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

  logic [NUM_VCS-1:0][PW-1:0]            head_after;
  logic [NUM_VCS-1:0][PW-1:0]            tail_after;
  logic [NUM_VCS-1:0]                    full;
  logic                                  vc_full;
  logic [NUM_VCS-1:0][CW-1:0]            count_kept;
  logic [NUM_VCS-1:0][CW-1:0]            count_freed;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]     head_route_kept;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]     head_route_advanced;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]     head_route_next;

  logic                                  bypass_won;
  logic [NUM_VCS-1:0]                    advance;
  logic [NUM_VCS-1:0]                    freed;

  logic                                  bypass_clock;
  logic [FLIT_WIDTH-1:0]                 bypass_flit;
  logic [5:0]                            read_address;
  logic [5:0]                            write_address;
  logic [FLIT_WIDTH-1:0]                 read_data;

  logic                                  grant_load;
  logic                                  grant_from_bypass;
  logic [PORT_EM:0]                      grant_target;
  logic [VW-1:0]                         grant_out_vc;
  logic [FLIT_WIDTH-1:0]                 xi_source;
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
    .enable      (rx_valid),
    .test_enable (test_enable),
    .gated_clk   (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_flit <= rx_flit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      upstream_restart <= 1'b1;
    end else begin
      in_valid <= rx_valid & !crd_out_restart;
      upstream_restart <= rx_restart;
    end
  end

  // route check, decoded ahead of the control register to keep it out of the allocator's loop
  if (NUM_VCS == 2 ** VW) begin : g_all_vcs_used
    assign rx_vc_used = 1'b1;
  end else begin : g_vc_range
    assign rx_vc_used = rx_vc < VW'(NUM_VCS);
  end

  always_ff @(posedge clk) begin
    in_vc <= rx_vc;
    in_route <= rx_route;
    in_bad <= rx_route == ROUTE_INVALID || rx_route == 3'(PORT) || !rx_vc_used;
    for (int v = 0; v < NUM_VCS; v++) begin
      in_vc_onehot[v] <= rx_vc == VW'(v);
    end
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_route_decode
    if (o == PORT) begin : g_uturn
      assign in_route_onehot[o] = 1'b0;
    end else begin : g_register
      always_ff @(posedge clk) begin
        in_route_onehot[o] <= rx_route == 3'(o);
      end
    end
  end

  // A flit for a full vc held no credit, whatever its route, so the full check comes first.
  assign vc_full = |(in_vc_onehot & full);
  assign drop_full = in_valid & vc_full;
  assign drop_bad = in_valid & in_bad & !vc_full;
  assign accept = in_valid & !in_bad & !vc_full;
  assign arrival = in_vc_onehot & {NUM_VCS{accept}};

  // bypass request: straight pair and an empty vc queue
  assign bypass_request = in_route_onehot & STRAIGHT & {NUM_PORTS{in_valid & !in_bad & !(|(in_vc_onehot & occupied))}};
  assign bypass_vc = in_vc;

  // grant of this input
  assign bypass_won = granted & choice_bypass;
  assign advance = choice_vc & {NUM_VCS{granted}};
  assign freed = advance | (in_vc_onehot & {NUM_VCS{bypass_won}});

  // vc queues
  // Every next state is prepared for both outcomes of the grant, which selects it last.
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
      if (advance[v]) begin
        head_route_next[v] = head_route_advanced[v];
      end else if (freed[v]) begin
        head_route_next[v] = '0;
      end else begin
        head_route_next[v] = head_route_kept[v];
      end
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
        if (arrival[v] && !bypass_won) begin
          tail[v] <= tail_after[v];
        end
        count[v] <= freed[v] ? count_freed[v] : count_kept[v];
        occupied[v] <= freed[v] ? count_freed[v] != '0 : count_kept[v] != '0;
      end
    end
  end

  // head routes, without the own port, which a queued flit never has
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_head_vc
    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_head_output
      if (o == PORT) begin : g_uturn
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
          route_store[v][k] <= in_route;
        end
      end
    end
  end

  // buffer, written alongside the bypass and read at the grant edge of the input stage's choice
  always_comb begin
    read_address = '0;
    write_address = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      read_address = read_address | (choice_vc[v] ? 6'(v * DEPTH) + 6'(head[v]) : 6'd0);
      write_address = write_address | (in_vc_onehot[v] ? 6'(v * DEPTH) + 6'(tail[v]) : 6'd0);
    end
  end

  rtr_vc_buffer u_vc_buffer (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (choice_buffered),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (accept),
    .write_address (write_address),
    .write_data    (in_flit)
  );

  // bypass register
  rtr_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (|bypass_request),
    .test_enable (test_enable),
    .gated_clk   (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_flit <= in_flit;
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
    grant_from_bypass <= choice_bypass;
    grant_out_vc <= choice_out_vc;
  end

  for (genvar o = 0; o <= PORT_EM; o++) begin : g_grant_target
    if (o == PORT) begin : g_uturn
      assign grant_target[o] = 1'b0;
    end else begin : g_register
      always_ff @(posedge clk) begin
        grant_target[o] <= choice_target[o];
      end
    end
  end

  // crossbar input register with the route at the next router
  assign xi_source = grant_from_bypass ? bypass_flit : read_data;

  assign next_x_centre = next_x_centre_of({1'b0, grant_target}, x_centre);
  assign next_y_centre = next_y_centre_of({1'b0, grant_target}, y_centre);

  rtr_clock_gate u_xi_gate (
    .clk         (clk),
    .enable      (grant_load),
    .test_enable (test_enable),
    .gated_clk   (xi_clock)
  );

  always_ff @(posedge xi_clock) begin
    xi_flit <= xi_source;
    xi_vc <= grant_out_vc;
    xi_route <= dimension_route(xi_source[5:0], xi_source[11:6], next_x_centre, next_y_centre, x_size_odd);
  end

  // credit return
  // A drop returns its credit at once. Otherwise pending credits go first, round robin among
  // vcs, and a credit freed by this cycle's grant goes out only when none is pending.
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
  assign grant_vc = choice_buffered ? VW'(onehot_index(8'(choice_vc))) : in_vc;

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
        pending[v] <= freed[v] && freed_held ? pending_base[v] + 1'b1 : pending_base[v];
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

  // the registered head request always matches the queue, so a grant is seen by the next request
  never_uturn: assert property (@(posedge clk) disable iff (!reset_n) !choice_target[PORT]);

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_queue_check
    head_matches_queue: assert property (@(posedge clk) disable iff (!reset_n)
      head_request[v] == (occupied[v] ? route_decode(route_store[v][head[v]]) : '0) && occupied[v] == (count[v] != '0));
  end

endmodule
