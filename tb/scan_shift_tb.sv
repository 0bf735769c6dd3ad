`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAIN_COUNT = 16;
  localparam int RING_CHAIN = 15;
  localparam real PERIOD_NS = 10.0;
  localparam int WALK_LENGTH = 64;

  // chain lengths, inversions and probed flops, written from the chain list
  `include "scan_chains.svh"

  localparam int PATTERN_LENGTH = LONGEST_CHAIN + 2 * WALK_LENGTH;
  localparam int CYCLES = LONGEST_CHAIN + PATTERN_LENGTH;

  logic clk;
  logic ring_clk;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  bit sent [CHAIN_COUNT][CYCLES];
  logic seen [CHAIN_COUNT][CYCLES];
  int probe_errors [CHAIN_COUNT];
  bit [CHAIN_COUNT-1:0] done;

  // shift mode clocks
  // The ring clock runs at the same rate but 3 ns behind, because the two domains are
  // asynchronous and no chain may depend on their phase.
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3;
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  trunkfish_rtr dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b0),
    .ring_rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_xp_valid(1'b0), .rx_xp_vc(2'b0), .rx_xp_route(3'b0), .rx_xp_flit(256'b0), .rx_xp_restart(1'b0),
    .rx_xm_valid(1'b0), .rx_xm_vc(2'b0), .rx_xm_route(3'b0), .rx_xm_flit(256'b0), .rx_xm_restart(1'b0),
    .rx_yp_valid(1'b0), .rx_yp_vc(2'b0), .rx_yp_route(3'b0), .rx_yp_flit(256'b0), .rx_yp_restart(1'b0),
    .rx_ym_valid(1'b0), .rx_ym_vc(2'b0), .rx_ym_route(3'b0), .rx_ym_flit(256'b0), .rx_ym_restart(1'b0),
    .rx_ep_valid(1'b0), .rx_ep_vc(2'b0), .rx_ep_route(3'b0), .rx_ep_flit(256'b0), .rx_ep_restart(1'b0),
    .rx_em_valid(1'b0), .rx_em_vc(2'b0), .rx_em_route(3'b0), .rx_em_flit(256'b0), .rx_em_restart(1'b0),
    .inj_valid(1'b0), .inj_vc(2'b0), .inj_flit(256'b0), .inj_restart(1'b0),
    .crd_in_xp_valid(1'b0), .crd_in_xp_vc(2'b0), .crd_in_xp_restart(1'b0),
    .crd_in_xm_valid(1'b0), .crd_in_xm_vc(2'b0), .crd_in_xm_restart(1'b0),
    .crd_in_yp_valid(1'b0), .crd_in_yp_vc(2'b0), .crd_in_yp_restart(1'b0),
    .crd_in_ym_valid(1'b0), .crd_in_ym_vc(2'b0), .crd_in_ym_restart(1'b0),
    .crd_in_ep_valid(1'b0), .crd_in_ep_vc(2'b0), .crd_in_ep_restart(1'b0),
    .crd_in_em_valid(1'b0), .crd_in_em_vc(2'b0), .crd_in_em_restart(1'b0),
    .crd_in_lc_valid(1'b0), .crd_in_lc_vc(2'b0), .crd_in_lc_restart(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(64'b0)
  );

  // pattern of one chain
  // A walking one, a walking zero, then a xorshift sequence seeded by the chain number.
  function automatic void make_pattern(input int chain);
    bit [31:0] state = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle < WALK_LENGTH) begin
        sent[chain][cycle] = (cycle == 0);
      end else if (cycle < 2 * WALK_LENGTH) begin
        sent[chain][cycle] = (cycle != WALK_LENGTH);
      end else begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][cycle] = state[0];
      end
    end
  endfunction

  // flop at position p holds the bit driven p + 1 cycles before the sample
  task automatic check_probe(input int cycle, input int chain, input int position, input bit inverted,
                             input logic value);
    logic expected;
    if (cycle < position + 1) begin
      return;
    end
    expected = sent[chain][cycle - 1 - position] ^ CHAIN_INVERTS[chain] ^ inverted;
    if (value !== expected) begin
      probe_errors[chain]++;
      if (probe_errors[chain] <= 3) begin
        $display("scan_shift_tb: chain %0d position %0d holds %b at cycle %0d, expected %b",
                 chain, position, value, cycle, expected);
      end
    end
  endtask

  // shift
  // Every chain samples scan_out and then drives the next bit at the falling edge of its clock.
  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    wire chain_clock = (chain == RING_CHAIN) ? ring_clk : clk;

    initial begin
      scan_in[chain] = 1'b0;
      make_pattern(chain);
      @(negedge chain_clock);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        seen[chain][cycle] = scan_out[chain];
        check_probes(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
        @(negedge chain_clock);
      end
      done[chain] = 1'b1;
    end
  end

  // judge
  function automatic int measured_length(input int chain, output bit inverted);
    for (int delay = 1; delay <= CYCLES - WALK_LENGTH; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          match = (seen[chain][cycle] === (sent[chain][cycle - delay] ^ polarity[0]));
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int failed_chains;
    failed_chains = 0;
    wait (&done);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      int unknown;
      int mismatches;
      int first_mismatch;
      length = CHAIN_LENGTH[chain];
      unknown = 0;
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ CHAIN_INVERTS[chain])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end

      if (unknown == 0 && mismatches == 0 && probe_errors[chain] == 0) begin
        $display("scan_shift_tb: chain %0d length %0d %s: %0d bits pass", chain, length,
                 CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", CYCLES - length);
      end else begin
        int measured;
        bit measured_inverted;
        measured = measured_length(chain, measured_inverted);
        failed_chains++;
        $display("scan_shift_tb: chain %0d FAIL: %0d of %0d bits wrong, %0d unknown, %0d probe errors",
                 chain, mismatches, CYCLES - length, unknown, probe_errors[chain]);
        if (mismatches > 0) begin
          $display("scan_shift_tb: chain %0d FAIL: first wrong bit at cycle %0d", chain, first_mismatch);
        end
        if (measured < 0) begin
          $display("scan_shift_tb: chain %0d FAIL: no length up to %0d cycles matches the pattern", chain,
                   CYCLES - WALK_LENGTH);
        end else begin
          $display("scan_shift_tb: chain %0d FAIL: listed length %0d %s, measured %0d %s", chain, length,
                   CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", measured,
                   measured_inverted ? "inverting" : "non-inverting");
        end
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
    end
    $finish;
  end

  initial begin
    #((CYCLES + 10) * PERIOD_NS * 1.1);
    $fatal(1, "SCAN SHIFT FAIL: watchdog, shift did not finish");
  end

endmodule
