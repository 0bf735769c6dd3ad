module rtr_output_port
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4,
  parameter int SIDE_WIDTH = 5,
  localparam int VW = $clog2(NUM_VCS)
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,
  input  logic                      restart_hold,

  // from the crossbar; side holds the vc and, on a link, the route
  input  logic                      out_valid,
  input  logic [SIDE_WIDTH-1:0]     out_side,
  input  logic [FLIT_WIDTH-1:0]     out_flit,

  // transmit
  output logic                      tx_valid,
  output logic [SIDE_WIDTH-1:0]     tx_side,
  output logic [FLIT_WIDTH-1:0]     tx_flit,
  output logic                      tx_restart,

  // credits from the receiver
  input  logic                      crd_in_valid,
  input  logic [VW-1:0]             crd_in_vc,
  input  logic                      crd_in_restart,

  // credit counters, with the allocator
  input  logic [NUM_VCS-1:0][5:0]   credit_limit,
  input  logic [NUM_VCS-1:0]        spend,
  output logic [NUM_VCS-1:0]        credit_ok,
  output logic                      credit_over
);

  logic                           out_clock;
  logic                           credit_valid;
  logic [VW-1:0]                  credit_vc;
  logic                           receiver_restart;
  logic                           counts_held;

  logic [NUM_VCS-1:0][5:0]        available;
  logic [NUM_VCS-1:0][5:0]        in_use;
  logic [NUM_VCS-1:0]             credit_arrival;
  logic [NUM_VCS-1:0]             overflow;
  logic [NUM_VCS-1:0]             taken;
  logic [NUM_VCS-1:0]             returned;
  logic [NUM_VCS-1:0][5:0]        available_kept;
  logic [NUM_VCS-1:0][5:0]        available_spent;
  logic [NUM_VCS-1:0][5:0]        in_use_kept;
  logic [NUM_VCS-1:0][5:0]        in_use_spent;
  logic [NUM_VCS-1:0]             ok_kept;
  logic [NUM_VCS-1:0]             ok_spent;

  // output register
  rtr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    tx_flit <= out_flit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
      tx_side <= '0;
      tx_restart <= 1'b1;
    end else begin
      tx_valid <= out_valid;
      tx_restart <= restart_hold;
      if (out_valid) begin
        tx_side <= out_side;
      end
    end
  end

  // credits registered at the east edge, used in the next cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_valid <= 1'b0;
      receiver_restart <= 1'b1;
    end else begin
      credit_valid <= crd_in_valid;
      receiver_restart <= crd_in_restart;
    end
  end

  always_ff @(posedge clk) begin
    credit_vc <= crd_in_vc;
  end

  // available and in-use counts
  // A credit that finds the available count at 63 is ignored and counted, judged before this
  // cycle's send so that the error count stays off the allocator's path.
  assign counts_held = tx_restart | receiver_restart;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      credit_arrival[v] = credit_valid && credit_vc == VW'(v) && !counts_held;
      overflow[v] = credit_arrival[v] && available[v] == 6'd63;
      taken[v] = credit_arrival[v] && available[v] != 6'd63;
      returned[v] = taken[v] && in_use[v] != '0;
      available_kept[v] = available[v] + 6'(taken[v]);
      available_spent[v] = available_kept[v] - 1'b1;
      in_use_kept[v] = in_use[v] - 6'(returned[v]);
      in_use_spent[v] = in_use_kept[v] + 1'b1;
      ok_kept[v] = available_kept[v] != '0 && in_use_kept[v] < credit_limit[v];
      ok_spent[v] = available_spent[v] != '0 && in_use_spent[v] < credit_limit[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (!reset_n || counts_held) begin
        available[v] <= '0;
        in_use[v] <= '0;
        credit_ok[v] <= 1'b0;
      end else begin
        available[v] <= spend[v] ? available_spent[v] : available_kept[v];
        in_use[v] <= spend[v] ? in_use_spent[v] : in_use_kept[v];
        credit_ok[v] <= spend[v] ? ok_spent[v] : ok_kept[v];
      end
    end
  end

  assign credit_over = |overflow;

  // the credit flag always matches the counts and the limit of the previous cycle
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_count_check
    credit_flag_matches: assert property (@(posedge clk) disable iff (!reset_n)
      !$past(counts_held) |-> credit_ok[v] == (available[v] != '0 && in_use[v] < $past(credit_limit[v])));
  end

endmodule
