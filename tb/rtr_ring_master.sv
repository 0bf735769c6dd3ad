`timescale 1ns/1ps

module rtr_ring_master (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  import rtr_ref_pkg::*;

  longint ring_cycle = 0;
  int errors = 0;
  bit judge = 0;
  int timeout = 40;

  int reset_left = 0;
  longint reset_released = -1;
  longint reset_started = -1;

  bit request = 0;
  ring_word_t request_word;
  longint request_not_before = 0;
  bit busy = 0;
  bit done = 0;
  bit timed_out = 0;
  bit abandoned = 0;
  longint sent_cycle = 0;
  longint abandon_at = 0;
  ring_word_t reply_word;
  longint reply_cycle = 0;

  // ring_in_data carries a changing pattern while no word is sent
  logic [63:0] idle_pattern = 64'h5ca1ab1e0ddba11;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(negedge ring_clk) begin
    // reset pin
    if (reset_left > 0) begin
      if (ring_rst_n)
        reset_started = ring_cycle;
      ring_rst_n = 1'b0;
      reset_left--;
    end else begin
      if (!ring_rst_n)
        reset_released = ring_cycle;
      ring_rst_n = 1'b1;
    end

    // reply or stray word
    if (judge && ring_out_valid) begin
      if (busy && ring_cycle > sent_cycle) begin
        reply_word = ring_out_data;
        reply_cycle = ring_cycle;
        busy = 0;
        done = 1;
      end else begin
        errors++;
        if (errors <= 10)
          $display("ERROR ring cycle %0d: unexpected ring word %h", ring_cycle, ring_out_data);
      end
    end

    // an access that a ring reset cut off
    if (busy && !ring_rst_n && reset_started >= 0 && abandon_at == 0)
      abandon_at = ring_cycle + 3;
    if (busy && abandon_at != 0 && ring_cycle >= abandon_at) begin
      busy = 0;
      abandoned = 1;
      done = 1;
    end
    if (busy && ring_cycle - sent_cycle > timeout) begin
      errors++;
      if (errors <= 10)
        $display("ERROR ring cycle %0d: no reply to word %h", ring_cycle, request_word);
      busy = 0;
      timed_out = 1;
      done = 1;
    end

    // send
    ring_in_valid = 1'b0;
    idle_pattern = {idle_pattern[62:0], idle_pattern[63] ^ idle_pattern[62] ^ idle_pattern[60] ^ idle_pattern[59]};
    ring_in_data = idle_pattern;
    if (request && !busy && ring_cycle >= request_not_before) begin
      ring_in_valid = 1'b1;
      ring_in_data = request_word;
      request = 0;
      busy = 1;
      sent_cycle = ring_cycle;
      abandon_at = 0;
    end
  end

  task automatic pulse_reset(int cycles);
    reset_left = cycles;
  endtask

  // one word out and back; not_before is a ring cycle number
  task automatic transfer(input ring_word_t word, input longint not_before, output ring_word_t reply,
                          output int latency, output bit lost);
    request_word = word;
    request_not_before = not_before;
    done = 0;
    timed_out = 0;
    abandoned = 0;
    request = 1;
    wait (done);
    reply = reply_word;
    latency = int'(reply_cycle - sent_cycle);
    lost = timed_out || abandoned;
  endtask

endmodule
