`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_NS = 0.909;
  localparam real RING_NS = 10.0;
  localparam int RESET_RING_CYCLES = 8;
  // two synchronizer stages, then the reset registers
  localparam int SETTLE_CYCLES = 3;
  localparam int RING_TIMEOUT = 100;
  localparam int ROUTABLE_FLITS = 7;

  localparam logic [2:0] ROUTE_YP = 3'd2;
  localparam logic [2:0] ROUTE_YM = 3'd3;
  localparam logic [2:0] ROUTE_EP = 3'd4;
  localparam logic [2:0] ROUTE_EM = 3'd5;
  localparam logic [2:0] ROUTE_LC = 3'd6;
  localparam logic [2:0] ROUTE_INVALID = 3'd7;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic rx_xp_valid, rx_xm_valid, rx_yp_valid, rx_ym_valid, rx_ep_valid, rx_em_valid;
  logic [1:0] rx_xp_vc, rx_xm_vc, rx_yp_vc, rx_ym_vc, rx_ep_vc, rx_em_vc;
  logic [2:0] rx_xp_route, rx_xm_route, rx_yp_route, rx_ym_route, rx_ep_route, rx_em_route;
  logic [255:0] rx_xp_flit, rx_xm_flit, rx_yp_flit, rx_ym_flit, rx_ep_flit, rx_em_flit;
  logic rx_xp_restart, rx_xm_restart, rx_yp_restart, rx_ym_restart, rx_ep_restart, rx_em_restart;
  logic inj_valid;
  logic [1:0] inj_vc;
  logic [255:0] inj_flit;
  logic inj_restart;

  wire crd_out_xp_valid, crd_out_xm_valid, crd_out_yp_valid, crd_out_ym_valid;
  wire crd_out_ep_valid, crd_out_em_valid, crd_out_lc_valid;
  wire [1:0] crd_out_xp_vc, crd_out_xm_vc, crd_out_yp_vc, crd_out_ym_vc, crd_out_ep_vc, crd_out_em_vc, crd_out_lc_vc;
  wire crd_out_xp_restart, crd_out_xm_restart, crd_out_yp_restart, crd_out_ym_restart;
  wire crd_out_ep_restart, crd_out_em_restart, crd_out_lc_restart;

  logic ring_in_valid;
  logic [63:0] ring_in_data;

  wire tx_xp_valid, tx_xm_valid, tx_yp_valid, tx_ym_valid, tx_ep_valid, tx_em_valid;
  wire [1:0] tx_xp_vc, tx_xm_vc, tx_yp_vc, tx_ym_vc, tx_ep_vc, tx_em_vc;
  wire [2:0] tx_xp_route, tx_xm_route, tx_yp_route, tx_ym_route, tx_ep_route, tx_em_route;
  wire [255:0] tx_xp_flit, tx_xm_flit, tx_yp_flit, tx_ym_flit, tx_ep_flit, tx_em_flit;
  wire tx_xp_restart, tx_xm_restart, tx_yp_restart, tx_ym_restart, tx_ep_restart, tx_em_restart;
  wire ej_valid;
  wire [1:0] ej_vc;
  wire [255:0] ej_flit;
  wire ej_restart;

  logic crd_in_xp_valid, crd_in_xm_valid, crd_in_yp_valid, crd_in_ym_valid;
  logic crd_in_ep_valid, crd_in_em_valid, crd_in_lc_valid;
  logic [1:0] crd_in_xp_vc, crd_in_xm_vc, crd_in_yp_vc, crd_in_ym_vc, crd_in_ep_vc, crd_in_em_vc, crd_in_lc_vc;
  logic crd_in_xp_restart, crd_in_xm_restart, crd_in_yp_restart, crd_in_ym_restart;
  logic crd_in_ep_restart, crd_in_em_restart, crd_in_lc_restart;

  wire ring_out_valid;
  wire [63:0] ring_out_data;

  trunkfish_rtr dut (.*);

  longint core_cycle;
  longint ring_cycle;
  int unknown_count;
  longint core_last_unknown;
  longint ring_last_unknown;
  int delivered;
  int reset_ring_cycles;

  // clocks
  // The ring clock starts 1.3 ns late so that its edges fall between the core's.
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #(RING_NS / 2) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // one check of an output in one cycle
  task automatic check_known(input string name, input string domain, input longint cycle,
                             input logic [255:0] value, input bit judged);
    if (!$isunknown(value)) begin
      return;
    end
    if (domain == "core") begin
      core_last_unknown = cycle;
    end else begin
      ring_last_unknown = cycle;
    end
    if (!judged) begin
      return;
    end
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("xprop_tb: FAIL %s cycle %0d: %s is unknown (%h)", domain, cycle, name, value);
    end
  endtask

  // every output, written from the netlist's port list
  `include "xprop_outputs.svh"

  always @(negedge clk) begin
    check_core_outputs(core_cycle, core_cycle >= SETTLE_CYCLES);
  end

  always @(negedge ring_clk) begin
    check_ring_outputs(ring_cycle, ring_cycle >= SETTLE_CYCLES);
  end

  always @(negedge clk) begin
    if (core_cycle >= SETTLE_CYCLES) begin
      delivered += tx_xp_valid + tx_xm_valid + tx_yp_valid + tx_ym_valid + tx_ep_valid + tx_em_valid + ej_valid;
    end
  end

  // ring access
  // Drives one word at a falling ring edge and waits for the word that comes back.
  task automatic ring_access(input bit write, input logic [7:0] hop, input logic [15:0] address,
                             input logic [31:0] data, input logic [1:0] status_expected);
    logic [63:0] reply;
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {hop, write, 2'b00, 5'b0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_out_valid !== 1'b1) begin
      $error("XPROP FAIL: no ring word back for address %h after %0d ring cycles", address, RING_TIMEOUT);
      return;
    end
    reply = ring_out_data;
    $display("xprop_tb: ring %s %h hop %0d: back after %0d ring cycles, status %0d, data %h",
             write ? "write" : "read", address, hop, waited + 1, reply[54:53], reply[31:0]);
    if (reply[54:53] !== status_expected) begin
      $error("XPROP FAIL: ring word for address %h came back with status %0d, expected %0d", address, reply[54:53],
             status_expected);
    end
  endtask

  function automatic logic [255:0] flit_to(input int x, input int y, input int seed);
    logic [255:0] flit;
    for (int word = 0; word < 8; word++) begin
      flit[word * 32 +: 32] = 32'h9e3779b9 * (seed * 8 + word + 1);
    end
    flit[5:0] = 6'(x);
    flit[11:6] = 6'(y);
    return flit;
  endfunction

  task automatic idle_inputs();
    {rx_xp_valid, rx_xm_valid, rx_yp_valid, rx_ym_valid, rx_ep_valid, rx_em_valid, inj_valid} = '0;
    {rx_xp_vc, rx_xm_vc, rx_yp_vc, rx_ym_vc, rx_ep_vc, rx_em_vc, inj_vc} = '0;
    {rx_xp_route, rx_xm_route, rx_yp_route, rx_ym_route, rx_ep_route, rx_em_route} = '0;
    {rx_xp_flit, rx_xm_flit, rx_yp_flit, rx_ym_flit, rx_ep_flit, rx_em_flit, inj_flit} = '0;
    {crd_in_xp_valid, crd_in_xm_valid, crd_in_yp_valid, crd_in_ym_valid} = '0;
    {crd_in_ep_valid, crd_in_em_valid, crd_in_lc_valid} = '0;
    {crd_in_xp_vc, crd_in_xm_vc, crd_in_yp_vc, crd_in_ym_vc, crd_in_ep_vc, crd_in_em_vc, crd_in_lc_vc} = '0;
  endtask

  initial begin
    core_cycle = 0;
    ring_cycle = 0;
    unknown_count = 0;
    core_last_unknown = -1;
    ring_last_unknown = -1;
    delivered = 0;
    if (!$value$plusargs("reset_ring_cycles=%d", reset_ring_cycles)) begin
      reset_ring_cycles = RESET_RING_CYCLES;
    end

    // both resets from time zero, every input idle and known
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    {rx_xp_restart, rx_xm_restart, rx_yp_restart, rx_ym_restart, rx_ep_restart, rx_em_restart, inj_restart} = '0;
    {crd_in_xp_restart, crd_in_xm_restart, crd_in_yp_restart, crd_in_ym_restart} = '0;
    {crd_in_ep_restart, crd_in_em_restart, crd_in_lc_restart} = '0;
    idle_inputs();
    if (reset_ring_cycles == 0) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end

    // Both resets are held until the core's reset flag has crossed into the ring domain.
    repeat (reset_ring_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("xprop_tb: resets released at core cycle %0d, ring cycle %0d", core_cycle, ring_cycle);

    // idle
    repeat (200) @(negedge clk);

    // configuration: own (1, 1) on a 4 x 4 torus, then configured
    ring_access(1'b1, 8'd0, 16'h0001, 32'h0000_0101, 2'd1);
    ring_access(1'b1, 8'd0, 16'h0002, 32'h0000_0303, 2'd1);
    ring_access(1'b1, 8'd0, 16'h0003, 32'h0000_0001, 2'd1);
    ring_access(1'b0, 8'd0, 16'h0000, 32'h0, 2'd1);
    ring_access(1'b0, 8'd0, 16'h00ff, 32'h0, 2'd3);
    ring_access(1'b0, 8'd2, 16'h0000, 32'h0, 2'd0);

    // input restarts fall, then credits for four flits per vc at every output
    repeat (40) @(negedge clk);
    if ({crd_out_xp_restart, crd_out_xm_restart, crd_out_yp_restart, crd_out_ym_restart, crd_out_ep_restart,
         crd_out_em_restart, crd_out_lc_restart} !== '0) begin
      $error("XPROP FAIL: the input restarts are still high 40 cycles after configured was set");
    end
    for (int credit = 0; credit < 16; credit++) begin
      {crd_in_xp_valid, crd_in_xm_valid, crd_in_yp_valid, crd_in_ym_valid} = '1;
      {crd_in_ep_valid, crd_in_em_valid, crd_in_lc_valid} = '1;
      {crd_in_xp_vc, crd_in_xm_vc, crd_in_yp_vc, crd_in_ym_vc, crd_in_ep_vc, crd_in_em_vc, crd_in_lc_vc} =
        {7{2'(credit)}};
      @(negedge clk);
    end
    idle_inputs();
    repeat (10) @(negedge clk);

    // first flits: four straight or turning, one ejected, one bad route and one U-turn
    rx_xm_valid = 1'b1;
    rx_xm_route = ROUTE_EP;
    rx_xm_flit = flit_to(3, 1, 1);
    rx_ym_valid = 1'b1;
    rx_ym_vc = 2'd2;
    rx_ym_route = ROUTE_YP;
    rx_ym_flit = flit_to(1, 3, 2);
    rx_xp_valid = 1'b1;
    rx_xp_route = ROUTE_LC;
    rx_xp_flit = flit_to(1, 1, 3);
    rx_ep_valid = 1'b1;
    rx_ep_vc = 2'd1;
    rx_ep_route = ROUTE_YM;
    rx_ep_flit = flit_to(1, 0, 4);
    inj_valid = 1'b1;
    inj_flit = flit_to(2, 1, 5);
    rx_yp_valid = 1'b1;
    rx_yp_route = ROUTE_INVALID;
    rx_yp_flit = flit_to(1, 1, 6);
    rx_em_valid = 1'b1;
    rx_em_route = ROUTE_EM;
    rx_em_flit = flit_to(3, 1, 7);
    @(negedge clk);
    idle_inputs();
    repeat (3) @(negedge clk);

    // two flits for the local output in one cycle, so one of them waits in its buffer
    rx_xm_valid = 1'b1;
    rx_xm_route = ROUTE_LC;
    rx_xm_flit = flit_to(1, 1, 8);
    rx_ym_valid = 1'b1;
    rx_ym_route = ROUTE_LC;
    rx_ym_flit = flit_to(1, 1, 9);
    @(negedge clk);
    idle_inputs();

    // a ring access with traffic behind it, then idle
    ring_access(1'b0, 8'd0, 16'h0028 + 16'd2, 32'h0, 2'd1);
    repeat (200) @(negedge clk);

    if (delivered != ROUTABLE_FLITS) begin
      $error("XPROP FAIL: %0d flits left the router, expected %0d", delivered, ROUTABLE_FLITS);
    end
    $display("xprop_tb: %0d flits delivered; %0d core and %0d ring cycles, checked from cycle %0d of each",
             delivered, core_cycle, ring_cycle, SETTLE_CYCLES);
    $display("xprop_tb: last unknown control output: core cycle %0d, ring cycle %0d", core_last_unknown,
             ring_last_unknown);
    if (unknown_count == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d unknown control output values after reset", unknown_count);
    end
    $finish;
  end

  initial begin
    #50000;
    $fatal(1, "XPROP FAIL: watchdog");
  end

endmodule
