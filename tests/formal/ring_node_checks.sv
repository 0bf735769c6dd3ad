module ring_node_checks (
  input logic ring_clk,
  input logic ring_reset_n,
  input logic holding,
  input logic owned,
  input logic done
);

  // set by the first ring clock edge that samples the reset
  logic reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      done_owned_holding: assert (!(done && owned) || holding);
      owned_holding: assert (!owned || holding);
    end
  end

endmodule

bind rtr_ring_node ring_node_checks u_checks (.*);
