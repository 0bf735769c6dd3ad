module rtr_sram_2p_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clock;
  logic write_clock;

  // the macro charges energy on every clock edge, so each port clock runs only with its enable
  rtr_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  rtr_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
