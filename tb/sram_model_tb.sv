module sram_model_tb;

  logic        rclk = 1'b0;
  logic        wclk = 1'b0;
  logic        ren_in = 1'b0;
  logic        wen_in = 1'b0;
  logic [5:0]  raddr_in = '0;
  logic [5:0]  waddr_in = '0;
  logic [63:0] wdata_in = '0;
  logic [63:0] wmask_in = '1;
  logic [63:0] rdata_out;

  int passed = 0;
  int failed = 0;

  fakeregfile_64x64 u_macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren_in),
    .wen_in    (wen_in),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .rdata_out (rdata_out)
  );

  // one period, rising edges of the selected clocks at the same time
  task automatic pulse(input logic read, input logic write);
    #2;
    rclk = read;
    wclk = write;
    #5;
    rclk = 1'b0;
    wclk = 1'b0;
    #3;
  endtask

  task automatic write_word(input logic [5:0] address, input logic [63:0] data, input logic [63:0] mask);
    wen_in = 1'b1;
    waddr_in = address;
    wdata_in = data;
    wmask_in = mask;
    pulse(1'b0, 1'b1);
    wen_in = 1'b0;
  endtask

  task automatic read_word(input logic [5:0] address);
    ren_in = 1'b1;
    raddr_in = address;
    pulse(1'b1, 1'b0);
    ren_in = 1'b0;
  endtask

  task automatic check(input string name, input logic [63:0] expected);
    if (rdata_out !== expected) begin
      failed++;
      $error("%s: read %h, expected %h", name, rdata_out, expected);
    end else begin
      passed++;
    end
  endtask

  localparam logic [63:0] WORD_A = 64'hffff_0000_ffff_0000;
  localparam logic [63:0] WORD_B = 64'h0123_4567_89ab_cdef;
  localparam logic [63:0] WORD_C = 64'h5555_aaaa_0f0f_f0f0;
  localparam logic [63:0] WORD_D = 64'h0000_ffff_0000_ffff;
  localparam logic [63:0] WORD_E = 64'hdead_beef_cafe_f00d;
  localparam logic [63:0] LOW_HALF = 64'h0000_0000_ffff_ffff;

  initial begin
    // plain writes and reads
    write_word(6'd5, WORD_A, '1);
    write_word(6'd6, WORD_B, '1);
    read_word(6'd5);
    check("read after write", WORD_A);

    // read data holds without a read edge with ren_in high
    raddr_in = 6'd6;
    pulse(1'b1, 1'b0);
    check("rclk edge without ren_in", WORD_A);
    write_word(6'd7, WORD_C, '1);
    check("write edge alone", WORD_A);
    ren_in = 1'b1;
    #20;
    check("ren_in without rclk edge", WORD_A);
    ren_in = 1'b0;

    // a full write replaces the word, so no bit of the old word survives
    write_word(6'd5, WORD_D, '1);
    read_word(6'd5);
    check("overwrite", WORD_D);

    // masked write keeps the unmasked bits
    write_word(6'd5, WORD_C, LOW_HALF);
    read_word(6'd5);
    check("masked write", (WORD_D & ~LOW_HALF) | (WORD_C & LOW_HALF));

    // read of one address while another is written
    ren_in = 1'b1;
    raddr_in = 6'd6;
    wen_in = 1'b1;
    waddr_in = 6'd8;
    wdata_in = WORD_E;
    wmask_in = '1;
    pulse(1'b1, 1'b1);
    check("read during write of another address", WORD_B);
    raddr_in = 6'd8;
    wen_in = 1'b0;
    pulse(1'b1, 1'b0);
    check("word written during a read", WORD_E);

    // read and write of one address at one edge
    raddr_in = 6'd6;
    wen_in = 1'b1;
    waddr_in = 6'd6;
    wdata_in = WORD_E;
    pulse(1'b1, 1'b1);
    check("read of the address being written", WORD_B);
    wen_in = 1'b0;
    pulse(1'b1, 1'b0);
    check("new word after the shared edge", WORD_E);
    ren_in = 1'b0;

    $display("sram_model: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
