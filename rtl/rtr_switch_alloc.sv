module rtr_switch_alloc
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4,
  localparam int VW = $clog2(NUM_VCS)
) (
  input  logic                                           clk,
  input  logic                                           reset_n,

  // requests, indexed input, vc, output
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] head_request,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              bypass_request,
  input  logic [NUM_PORTS-1:0][VW-1:0]                     bypass_vc,

  // credit state, indexed output, vc
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                credit_ok,
  input  logic [PORT_EM:0]                                 wrap,

  // input stage choice and grant, indexed input
  output logic [NUM_PORTS-1:0]                             choice_buffered,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]                choice_vc,
  output logic [NUM_PORTS-1:0]                             choice_bypass,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              choice_target,
  output logic [NUM_PORTS-1:0][VW-1:0]                     choice_out_vc,
  output logic [NUM_PORTS-1:0]                             granted,

  // credit spent, indexed output, vc
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]                spend,

  // registered grant, indexed output, input
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              grant_q
);

  logic [NUM_PORTS-1:0] wrap_all;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0][VW-1:0] head_out_vc;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] head_credit;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][VW-1:0] head_next_vc;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] buffered_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][VW-1:0] bypass_out_vc;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] bypass_credit;
  logic [NUM_PORTS-1:0][VW-1:0] bypass_next_vc;
  logic [NUM_PORTS-1:0] bypass_ok;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0] vc_pointer;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] vc_win;
  logic [NUM_PORTS-1:0] any_buffered;
  logic [NUM_PORTS-1:0] bypass_go;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] target;
  logic [NUM_PORTS-1:0][VW-1:0] candidate_vc;
  logic [NUM_PORTS-1:0][VW-1:0] candidate_out_vc;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_pointer;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][1:0] loss_count;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] aged;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] eligible;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_VCS-1:0] vc_ahead;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] aged_ahead;
  logic [NUM_PORTS-1:0] aged_request;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] advance;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] aged_waiting;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] aged_grant;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] aged_pointer;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] first_waiting;
  logic [NUM_PORTS-1:0] buffered_high;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] beats;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] win;

  assign wrap_all = {1'b0, wrap};

  // credit check of every buffered head
  // The outgoing vc of a head depends only on its vc, its output and that output's wrap bit,
  // which is static, so the check is a two-way select of registered credit flags.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        for (int o = 0; o < NUM_PORTS; o++) begin
          head_out_vc[i][v][o] = VW'(next_vc(i, o, 3'(v), wrap_all[o]));
          head_credit[i][v][o] = credit_ok[o][head_out_vc[i][v][o]];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        buffered_request[i][v] = |(head_request[i][v] & head_credit[i][v]);
        head_next_vc[i][v] = '0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          head_next_vc[i][v] = head_next_vc[i][v] | (head_request[i][v][o] ? head_out_vc[i][v][o] : '0);
        end
      end
    end
  end

  // credit check of every bypass candidate
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      bypass_next_vc[i] = '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        bypass_out_vc[i][o] = VW'(next_vc(i, o, 3'(bypass_vc[i]), wrap_all[o]));
        bypass_credit[i][o] = 1'b0;
        for (int v = 0; v < NUM_VCS; v++) begin
          bypass_credit[i][o] = bypass_credit[i][o] | (credit_ok[o][v] & bypass_out_vc[i][o] == VW'(v));
        end
        bypass_next_vc[i] = bypass_next_vc[i] | (bypass_request[i][o] ? bypass_out_vc[i][o] : '0);
      end
      bypass_ok[i] = |(bypass_request[i] & bypass_credit[i]);
    end
  end

  // input stage
  // Buffered heads come first, aged heads before young ones, round robin among vcs. The
  // bypass candidate takes the input only when no buffered head can request.
  // Whether vc a goes before vc b depends on registered state alone (their aged flags and
  // the vc pointer): an aged vc goes before a young one, and round robin orders two of a
  // kind. The choice is then a matrix arbiter over the requests, as deep as the round robin
  // of release 1.2, and equals a round robin over the eligible requests (aged ones if any
  // can request, else all).
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      any_buffered[i] = |buffered_request[i];
      aged_request[i] = |(buffered_request[i] & aged[i]);
      eligible[i] = buffered_request[i] & (aged[i] | {NUM_VCS{!aged_request[i]}});
      for (int a = 0; a < NUM_VCS; a++) begin
        vc_win[i][a] = buffered_request[i][a];
        for (int b = 0; b < NUM_VCS; b++) begin
          vc_ahead[i][a][b] = 1'b0;
          if (b != a) begin
            vc_ahead[i][a][b] = aged[i][a] ? (!aged[i][b] | comes_before(8'(vc_pointer[i]), NUM_VCS, a, b))
                                           : (!aged[i][b] & comes_before(8'(vc_pointer[i]), NUM_VCS, a, b));
            vc_win[i][a] = vc_win[i][a] & (!buffered_request[i][b] | vc_ahead[i][a][b]);
          end
        end
      end
      bypass_go[i] = bypass_ok[i] & !any_buffered[i];
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      candidate_vc[i] = '0;
      candidate_out_vc[i] = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        candidate_vc[i] = candidate_vc[i] | (vc_win[i][v] ? VW'(v) : '0);
        candidate_out_vc[i] = candidate_out_vc[i] | (vc_win[i][v] ? head_next_vc[i][v] : '0);
      end
      if (!any_buffered[i]) begin
        candidate_vc[i] = bypass_vc[i];
        candidate_out_vc[i] = bypass_next_vc[i];
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        target[i][o] = bypass_request[i][o] & bypass_go[i];
        for (int v = 0; v < NUM_VCS; v++) begin
          target[i][o] = target[i][o] | (vc_win[i][v] & head_request[i][v][o]);
        end
      end
    end
  end

  // output stage
  // At an output that a bypass can reach, an aged buffered request beats a bypass, and a
  // bypass beats any other buffered request. Among aged requests the first waiting input
  // goes first. Within the classes, and at every other output, the order is round robin
  // from the output's pointer.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      buffered_high[i] = aged_request[i];
    end
    // The order between two aged requests depends on registered state alone, so it is
    // worked out ahead of the requests. A bypass request has no buffered head, so it is
    // never an aged one.
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int j = 0; j < NUM_PORTS; j++) begin
          beats[o][i][j] = comes_before(8'(output_pointer[o]), NUM_PORTS, i, j);
          aged_ahead[o][i][j] = first_waiting[o][i] | (!first_waiting[o][j] & beats[o][i][j]);
          if (output_has_bypass(o)) begin
            beats[o][i][j] = (buffered_high[i] & (!buffered_high[j] | aged_ahead[o][i][j]))
                           | (!buffered_high[i] & !buffered_high[j]
                              & ((is_straight(i, o) & bypass_go[i] & !(is_straight(j, o) & bypass_go[j]))
                                 | ((is_straight(i, o) & bypass_go[i]) == (is_straight(j, o) & bypass_go[j])
                                    && beats[o][i][j])));
          end
        end
      end
    end
  end

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        win[o][i] = 1'b0;
        if (i != o) begin
          win[o][i] = target[i][o];
          for (int j = 0; j < NUM_PORTS; j++) begin
            if (j != i && j != o) begin
              win[o][i] = win[o][i] & (!target[j][o] | beats[o][i][j]);
            end
          end
        end
      end
    end
  end

  // grants and credit spends
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      granted[i] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        granted[i] = granted[i] | win[o][i];
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        spend[o][v] = 1'b0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          spend[o][v] = spend[o][v] | (win[o][i] & candidate_out_vc[i] == VW'(v));
        end
      end
    end
  end

  assign choice_buffered = any_buffered;
  assign choice_vc = vc_win;
  assign choice_bypass = bypass_go;
  assign choice_target = target;
  assign choice_out_vc = candidate_out_vc;

  // arbiter pointers
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (!reset_n) begin
        vc_pointer[i] <= NUM_VCS'(1);
      end else if (granted[i] && any_buffered[i]) begin
        vc_pointer[i] <= {vc_win[i][NUM_VCS-2:0], vc_win[i][NUM_VCS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (!reset_n) begin
        output_pointer[o] <= NUM_PORTS'(1);
      end else if (|win[o]) begin
        output_pointer[o] <= {win[o][NUM_PORTS-2:0], win[o][NUM_PORTS-1]};
      end
    end
  end

  // age guard
  // Each head counts the cycles in which it can request and is refused. The count holds
  // while the head has no credit, so a credit that comes and goes cannot clear it, and the
  // fourth refusal ages the head until its grant.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        advance[i][v] = vc_win[i][v] & granted[i] & any_buffered[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (!reset_n || head_request[i][v] == '0 || advance[i][v]) begin
          loss_count[i][v] <= '0;
          aged[i][v] <= 1'b0;
        end else if (buffered_request[i][v] && !aged[i][v]) begin
          loss_count[i][v] <= loss_count[i][v] + 1'b1;
          aged[i][v] <= loss_count[i][v] == 2'd3;
        end
      end
    end
  end

  // aged order at each output that a bypass reaches
  // An input waits at an output while one of its aged heads routes there, with or without
  // credit. The aged pointer moves past the first waiting input at or after it only when
  // that input is granted with an aged head, so a grant made while a waiting head has no
  // credit never sends its turn round the ring again. Only the first waiting input takes
  // precedence from it, so a waiting head without credit holds up no other aged request.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        aged_waiting[o][i] = 1'b0;
        for (int v = 0; v < NUM_VCS; v++) begin
          aged_waiting[o][i] = aged_waiting[o][i] | (aged[i][v] & head_request[i][v][o]);
        end
      end
      first_waiting[o] = NUM_PORTS'(round_robin(8'(aged_waiting[o]), 8'(aged_pointer[o]), NUM_PORTS));
      aged_grant[o] = win[o] & first_waiting[o] & buffered_high;
    end
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_aged_order
    if (output_has_bypass(o)) begin : g_pointer
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          aged_pointer[o] <= NUM_PORTS'(1);
        end else if (|aged_grant[o]) begin
          aged_pointer[o] <= {aged_grant[o][NUM_PORTS-2:0], aged_grant[o][NUM_PORTS-1]};
        end
      end
    end else begin : g_no_pointer
      assign aged_pointer[o] = '0;
    end
  end

  // grants on their way to the crossbar
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_grant_output
    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_grant_input
      if (i == o) begin : g_uturn
        assign grant_q[o][i] = 1'b0;
      end else begin : g_register
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            grant_q[o][i] <= 1'b0;
          end else begin
            grant_q[o][i] <= win[o][i];
          end
        end
      end
    end
  end

  // at most one grant per output and per input, and a grant is seen by the next request
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output_check
    output_one_grant: assert property (@(posedge clk) disable iff (!reset_n) $onehot0(win[o]));

    for (genvar v = 0; v < NUM_VCS; v++) begin : g_credit_check
      spend_with_credit: assert property (@(posedge clk) disable iff (!reset_n) spend[o][v] |-> credit_ok[o][v]);
    end

    if (!output_has_bypass(o)) begin : g_pointer_check
      logic [NUM_PORTS-1:0] requesters;

      always_comb begin
        for (int i = 0; i < NUM_PORTS; i++) begin
          requesters[i] = target[i][o];
        end
      end

      output_pointer_moved: assert property (@(posedge clk) disable iff (!reset_n)
        $past(|win[o]) && (requesters & ~$past(win[o])) != '0 |-> (win[o] & $past(win[o])) == '0);
    end else begin : g_aged_check
      logic [NUM_PORTS-1:0] requesters;

      always_comb begin
        for (int i = 0; i < NUM_PORTS; i++) begin
          requesters[i] = target[i][o];
        end
      end

      // the first waiting input's aged request wins whenever it is made
      first_waiting_wins: assert property (@(posedge clk) disable iff (!reset_n)
        (first_waiting[o] & buffered_high & requesters) != '0 |-> win[o] == first_waiting[o]);
    end
  end

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input_check
    logic [NUM_PORTS-1:0] grants;

    always_comb begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        grants[o] = win[o][i];
      end
    end

    input_one_grant: assert property (@(posedge clk) disable iff (!reset_n) $onehot0(grants));

    vc_pointer_moved: assert property (@(posedge clk) disable iff (!reset_n)
      $past(granted[i] && any_buffered[i]) && (eligible[i] & ~$past(vc_win[i])) != '0 |-> (vc_win[i] & $past(vc_win[i])) == '0);

    // an aged head that can request takes the input before any young one
    aged_heads_first: assert property (@(posedge clk) disable iff (!reset_n)
      aged_request[i] |-> (vc_win[i] & aged[i]) != '0);
  end

endmodule
