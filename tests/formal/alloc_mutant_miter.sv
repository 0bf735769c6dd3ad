module alloc_mutant_miter
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4,
  localparam int VW = $clog2(NUM_VCS)
) (
  input logic                                           clk,
  input logic                                           reset_n,
  input logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] head_request,
  input logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              bypass_request,
  input logic [NUM_PORTS-1:0][VW-1:0]                     bypass_vc,
  input logic [NUM_PORTS-1:0][NUM_VCS-1:0]                credit_ok,
  input logic [PORT_EM:0]                                 wrap
);

  typedef struct packed {
    logic [NUM_PORTS-1:0]                choice_buffered;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]   choice_vc;
    logic [NUM_PORTS-1:0]                choice_bypass;
    logic [NUM_PORTS-1:0][NUM_PORTS-1:0] choice_target;
    logic [NUM_PORTS-1:0][VW-1:0]        choice_out_vc;
    logic [NUM_PORTS-1:0]                granted;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]   spend;
    logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant_q;
  } alloc_outputs_t;

  alloc_outputs_t reference;
  alloc_outputs_t mutant;

  rtr_switch_alloc #(.NUM_VCS(NUM_VCS)) u_reference (
    .clk, .reset_n, .head_request, .bypass_request, .bypass_vc, .credit_ok, .wrap,
    .choice_buffered (reference.choice_buffered),
    .choice_vc       (reference.choice_vc),
    .choice_bypass   (reference.choice_bypass),
    .choice_target   (reference.choice_target),
    .choice_out_vc   (reference.choice_out_vc),
    .granted         (reference.granted),
    .spend           (reference.spend),
    .grant_q         (reference.grant_q)
  );

  rtr_switch_alloc_mutant #(.NUM_VCS(NUM_VCS)) u_mutant (
    .clk, .reset_n, .head_request, .bypass_request, .bypass_vc, .credit_ok, .wrap,
    .choice_buffered (mutant.choice_buffered),
    .choice_vc       (mutant.choice_vc),
    .choice_bypass   (mutant.choice_bypass),
    .choice_target   (mutant.choice_target),
    .choice_out_vc   (mutant.choice_out_vc),
    .granted         (mutant.granted),
    .spend           (mutant.spend),
    .grant_q         (mutant.grant_q)
  );

  // reset history
  (* keep *) logic reset_seen = 1'b0;
  logic reset_last_edge = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    reset_last_edge <= !reset_n;
  end

  // The allocator's own concurrent assertions are beyond the Yosys reader, which therefore
  // skips every assertion, so the sby script asserts and assumes these wires by name.

  // The input ports clear their head routes with the same reset, so no head requests in
  // a cycle that follows a reset edge.
  (* keep *) logic heads_clear_after_reset;
  assign heads_clear_after_reset = !reset_last_edge || head_request == '0;

  (* keep *) logic outputs_equal;
  assign outputs_equal = reference == mutant;

  // Every register of the two copies is equal after a reset, except that the mutant's
  // refusal counts and aged flags can keep their old values in the cycle after a reset
  // edge. The induction does not close without this invariant.
  logic pointers_equal;
  logic ages_equal;
  (* keep *) logic state_equal;

  assign pointers_equal = u_reference.vc_pointer == u_mutant.vc_pointer
                       && u_reference.output_pointer == u_mutant.output_pointer
                       && u_reference.aged_pointer == u_mutant.aged_pointer;
  assign ages_equal = u_reference.aged == u_mutant.aged && u_reference.loss_count == u_mutant.loss_count;
  assign state_equal = pointers_equal && (ages_equal || reset_last_edge);

endmodule
