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
  logic [NUM_PORTS-1:0][1:0] loss_count;
  logic [NUM_PORTS-1:0] aged;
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
  // Buffered heads come first, round robin among vcs. The bypass candidate takes the input
  // only when no buffered head can request.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      any_buffered[i] = |buffered_request[i];
      for (int a = 0; a < NUM_VCS; a++) begin
        vc_win[i][a] = buffered_request[i][a];
        for (int b = 0; b < NUM_VCS; b++) begin
          if (b != a) begin
            vc_win[i][a] = vc_win[i][a] & (!buffered_request[i][b] | comes_before(8'(vc_pointer[i]), NUM_VCS, a, b));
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
  // bypass beats any other buffered request. Within a class, and at every other output,
  // the order is round robin from the output's pointer.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      buffered_high[i] = aged[i] & any_buffered[i];
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int j = 0; j < NUM_PORTS; j++) begin
          beats[o][i][j] = comes_before(8'(output_pointer[o]), NUM_PORTS, i, j);
          if (output_has_bypass(o)) begin
            beats[o][i][j] = (buffered_high[i] & !buffered_high[j])
                           | (is_straight(i, o) & bypass_go[i] & !buffered_high[j] & !(is_straight(j, o) & bypass_go[j]))
                           | (buffered_high[i] == buffered_high[j] && (is_straight(i, o) & bypass_go[i]) == (is_straight(j, o) & bypass_go[j]) && beats[o][i][j]);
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

  // age guard: four refusals in a row of an input's buffered request
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (!reset_n || !any_buffered[i] || granted[i]) begin
        loss_count[i] <= '0;
        aged[i] <= 1'b0;
      end else begin
        loss_count[i] <= loss_count[i] + {1'b0, loss_count[i] != 2'd3};
        aged[i] <= aged[i] | loss_count[i] == 2'd3;
      end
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
      $past(granted[i] && any_buffered[i]) && (buffered_request[i] & ~$past(vc_win[i])) != '0 |-> (vc_win[i] & $past(vc_win[i])) == '0);
  end

endmodule
