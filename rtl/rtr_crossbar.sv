module rtr_crossbar
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4,
  localparam int VW = $clog2(NUM_VCS)
) (
  input  logic                                     clk,
  input  logic                                     reset_n,

  // grant from the allocator's register, indexed output, input
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      grant,

  // crossbar input registers
  input  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0]     in_flit,
  input  logic [NUM_PORTS-1:0][VW-1:0]             in_vc,
  input  logic [NUM_PORTS-1:0][2:0]                in_route,

  // to the output registers; the local output carries no route
  output logic [NUM_PORTS-1:0]                     out_valid,
  output logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0]     out_flit,
  output logic [NUM_PORTS-1:0][VW-1:0]             out_vc,
  output logic [NUM_PORTS-2:0][2:0]                out_route
);

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] select;

  // registered selects, one-hot per output
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_select_output
    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_select_input
      if (i == o) begin : g_uturn
        assign select[o][i] = 1'b0;
      end else begin : g_register
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            select[o][i] <= 1'b0;
          end else begin
            select[o][i] <= grant[o][i];
          end
        end
      end
    end
  end

  // one-hot multiplexers
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      out_valid[o] = |select[o];
      out_flit[o] = '0;
      out_vc[o] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        out_flit[o] = out_flit[o] | (in_flit[i] & {FLIT_WIDTH{select[o][i]}});
        out_vc[o] = out_vc[o] | (in_vc[i] & {VW{select[o][i]}});
      end
    end
    for (int o = 0; o < NUM_PORTS - 1; o++) begin
      out_route[o] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        out_route[o] = out_route[o] | (in_route[i] & {3{select[o][i]}});
      end
    end
  end

endmodule
