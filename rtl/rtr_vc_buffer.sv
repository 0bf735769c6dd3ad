module rtr_vc_buffer
  import rtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  read_enable,
  input  logic [5:0]            read_address,
  output logic [FLIT_WIDTH-1:0] read_data,
  input  logic                  write_enable,
  input  logic [5:0]            write_address,
  input  logic [FLIT_WIDTH-1:0] write_data
);

  localparam int SLICES = FLIT_WIDTH / 64;

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    rtr_sram_2p_64x64 u_sram (
      .clk           (clk),
      .test_enable   (test_enable),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*i +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*i +: 64])
    );
  end

endmodule
