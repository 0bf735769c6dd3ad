module rtr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic [1:0]  access_status,

  input  logic        core_reset_flag,
  output logic        core_reset_flag_acknowledge
);

  localparam logic [1:0] STATUS_DONE       = 2'd1;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd2;

  logic        acknowledge_sync;
  logic        flag_sync;
  logic        flag_previous;

  logic [7:0]  in_hop;
  logic        in_write;
  logic [1:0]  in_status;
  logic        addressed;
  logic        accept;
  logic        pass;
  logic [63:0] pass_data;

  logic        holding;
  logic        owned;
  logic        done;
  logic        raise;
  logic        word_abort;
  logic        word_complete;
  logic        send;
  logic        releasing;
  logic        word_write;
  logic [15:0] word_address;
  logic [31:0] word_data;
  logic [1:0]  word_status;
  logic [63:0] word_out;

  // crossing from the core domain
  rtr_sync2 u_acknowledge_sync (
    .clk (ring_clk),
    .d   (access_acknowledge),
    .q   (acknowledge_sync)
  );

  rtr_sync2 u_flag_sync (
    .clk (ring_clk),
    .d   (core_reset_flag),
    .q   (flag_sync)
  );

  // the synchronized flag goes straight back as its acknowledge
  assign core_reset_flag_acknowledge = flag_sync;

  // A core reset that starts while the core still sees the acknowledge of the last one
  // can raise its flag for as little as one core cycle, which the node can see one ring
  // cycle after the last flag fell. No request is raised in that cycle, so the node never
  // aborts a word whose request the core may already carry out.
  always_ff @(posedge ring_clk) begin
    flag_previous <= flag_sync;
  end

  // arriving word
  assign in_hop = ring_in_data[63:56];
  assign in_write = ring_in_data[55];
  assign in_status = ring_in_data[54:53];
  assign addressed = ring_in_valid & (in_hop == 8'd0) & (in_status == 2'd0);
  assign accept = addressed & ~holding;
  assign pass = ring_in_valid & ~accept;

  // A word addressed here while another is held is returned aborted instead of
  // being passed on, where the next node would take it as its own.
  always_comb begin
    pass_data = ring_in_data;
    if (in_status == 2'd0 && in_hop != 8'd0) begin
      pass_data[63:56] = in_hop - 8'd1;
    end
    if (addressed) begin
      pass_data[54:53] = STATUS_CORE_RESET;
    end
    if (addressed && !in_write) begin
      pass_data[31:0] = '0;
    end
  end

  // held word: owned once its request is raised, done once it has its status or is
  // aborted, and never raised once done
  assign raise = holding & ~owned & ~done & ~access_request & ~releasing & ~acknowledge_sync & ~flag_sync & ~flag_previous;
  assign word_abort = holding & ~done & flag_sync;
  assign word_complete = owned & ~done & access_request & acknowledge_sync & ~flag_sync;
  assign send = holding & done & ~ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      holding <= 1'b0;
    end else if (accept) begin
      holding <= 1'b1;
    end else if (send) begin
      holding <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      owned <= 1'b0;
    end else if (raise) begin
      owned <= 1'b1;
    end else if (send) begin
      owned <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      done <= 1'b0;
    end else if (word_abort || word_complete) begin
      done <= 1'b1;
    end else if (send) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      word_write <= in_write;
      word_address <= ring_in_data[47:32];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      word_data <= ring_in_data[31:0];
    end else if (word_complete && !word_write && access_status == STATUS_DONE) begin
      word_data <= access_read_data;
    end else if ((word_abort || word_complete) && !word_write) begin
      word_data <= '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word_abort) begin
      word_status <= STATUS_CORE_RESET;
    end else if (word_complete) begin
      word_status <= access_status;
    end
  end

  assign word_out = {8'd0, word_write, word_status, 5'd0, word_address, word_data};

  // The request and releasing flags are cleared by the core reset flag and not by
  // the ring reset, so a handshake that a ring reset cuts off still runs to its end
  // and no later request can take its acknowledge.
  always_ff @(posedge ring_clk) begin
    access_request <= ~flag_sync & (raise | (access_request & ~acknowledge_sync));
  end

  always_ff @(posedge ring_clk) begin
    releasing <= (access_request & (acknowledge_sync | flag_sync)) | (releasing & acknowledge_sync);
  end

  // request contents, stable and not reset while the request is up
  always_ff @(posedge ring_clk) begin
    if (raise) begin
      access_write <= word_write;
      access_address <= word_address;
      access_write_data <= word_data;
    end
  end

  // ring output: a passing word always leaves one cycle after it came, and a
  // finished access waits for a cycle with nothing to pass
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass | send;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pass) begin
      ring_out_data <= pass_data;
    end else if (send) begin
      ring_out_data <= word_out;
    end
  end

endmodule
