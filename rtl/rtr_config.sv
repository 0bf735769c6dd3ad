module rtr_config #(
  parameter int NUM_VCS = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [15:0]            access_address,
  input  logic [31:0]            access_write_data,
  output logic                   access_acknowledge,
  output logic [31:0]            access_read_data,
  output logic [1:0]             access_status,

  output logic                   core_reset_flag,
  input  logic                   core_reset_flag_acknowledge,

  output logic [5:0]             own_x,
  output logic [5:0]             own_y,
  output logic [5:0]             size_x_m1,
  output logic [5:0]             size_y_m1,
  output logic                   configured,
  output logic [7*NUM_VCS*6-1:0] credit_limit,

  input  logic [6:0]             drop_full,
  input  logic [6:0]             drop_bad,
  input  logic [6:0]             credit_over
);

  localparam int NUM_PORTS = 7;
  localparam int DEPTH = 64 / NUM_VCS;
  localparam int LOCAL_DEPTH = 5;

  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_COORD       = 16'h0001;
  localparam logic [15:0] ADDRESS_SIZE        = 16'h0002;
  localparam logic [15:0] ADDRESS_CONTROL     = 16'h0003;
  localparam logic [15:0] ADDRESS_DROP_FULL   = 16'h0020;
  localparam logic [15:0] ADDRESS_DROP_BAD    = 16'h0028;
  localparam logic [15:0] ADDRESS_CREDIT_OVER = 16'h0030;
  localparam logic [15:0] ADDRESS_LIMIT       = 16'h0040;

  localparam logic [1:0] STATUS_DONE        = 2'd1;
  localparam logic [1:0] STATUS_CORE_RESET  = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  localparam logic [31:0] ID_VALUE = {8'd0, 8'(LOCAL_DEPTH), 8'(DEPTH), 8'(NUM_VCS)};

  logic request_sync;
  logic flag_acknowledge_sync;
  logic armed;
  logic start;
  logic write_strobe;
  logic address_valid;
  logic [31:0] read_value;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][5:0] limit;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]      limit_write;
  logic [NUM_PORTS-1:0][15:0]             drop_full_count;
  logic [NUM_PORTS-1:0][15:0]             drop_bad_count;
  logic [NUM_PORTS-1:0][15:0]             credit_over_count;

  // crossing from the ring node
  rtr_sync2 u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_sync)
  );

  rtr_sync2 u_flag_acknowledge_sync (
    .clk (clk),
    .d   (core_reset_flag_acknowledge),
    .q   (flag_acknowledge_sync)
  );

  // reset flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_reset_flag <= 1'b1;
    end else if (flag_acknowledge_sync) begin
      core_reset_flag <= 1'b0;
    end
  end

  // a request is executed only when it was seen low after the flag cleared
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (!core_reset_flag && !request_sync) begin
      armed <= 1'b1;
    end
  end

  // The acknowledge follows the synchronized request and is not reset, so a core
  // reset never drops it under a waiting node or raises it for a stale request.
  always_ff @(posedge clk) begin
    access_acknowledge <= request_sync;
  end

  assign start = request_sync & ~access_acknowledge;
  assign write_strobe = start & armed & access_write;

  // result, held until the next request and not reset
  always_ff @(posedge clk) begin
    if (start) begin
      access_read_data <= read_value;
    end
  end

  // A request that is not armed, or that meets a reset edge, is still acknowledged,
  // with status 2 and no effect, so the node is never left waiting on it.
  always_ff @(posedge clk) begin
    if (start && !(armed && reset_n)) begin
      access_status <= STATUS_CORE_RESET;
    end else if (start && !address_valid) begin
      access_status <= STATUS_BAD_ADDRESS;
    end else if (start) begin
      access_status <= STATUS_DONE;
    end
  end

  // address decode and read selection
  always_comb begin
    address_valid = 1'b0;
    read_value = '0;
    limit_write = '0;
    case (access_address)
      ADDRESS_ID: begin
        address_valid = 1'b1;
        read_value = ID_VALUE;
      end
      ADDRESS_COORD: begin
        address_valid = 1'b1;
        read_value = {18'd0, own_y, 2'd0, own_x};
      end
      ADDRESS_SIZE: begin
        address_valid = 1'b1;
        read_value = {18'd0, size_y_m1, 2'd0, size_x_m1};
      end
      ADDRESS_CONTROL: begin
        address_valid = 1'b1;
        read_value = {31'd0, configured};
      end
      default: begin
      end
    endcase
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (access_address == ADDRESS_DROP_FULL + 16'(port)) begin
        address_valid = 1'b1;
        read_value = {16'd0, drop_full_count[port]};
      end
      if (access_address == ADDRESS_DROP_BAD + 16'(port)) begin
        address_valid = 1'b1;
        read_value = {16'd0, drop_bad_count[port]};
      end
      if (access_address == ADDRESS_CREDIT_OVER + 16'(port)) begin
        address_valid = 1'b1;
        read_value = {16'd0, credit_over_count[port]};
      end
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (access_address == ADDRESS_LIMIT + 16'(8 * port + vc)) begin
          address_valid = 1'b1;
          read_value = {26'd0, limit[port][vc]};
          limit_write[port][vc] = write_strobe;
        end
      end
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_x <= '0;
      own_y <= '0;
    end else if (write_strobe && access_address == ADDRESS_COORD) begin
      own_x <= access_write_data[5:0];
      own_y <= access_write_data[13:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      size_x_m1 <= '0;
      size_y_m1 <= '0;
    end else if (write_strobe && access_address == ADDRESS_SIZE) begin
      size_x_m1 <= access_write_data[5:0];
      size_y_m1 <= access_write_data[13:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      configured <= 1'b0;
    end else if (write_strobe && access_address == ADDRESS_CONTROL) begin
      configured <= access_write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (!reset_n) begin
          limit[port][vc] <= 6'd63;
        end else if (limit_write[port][vc]) begin
          limit[port][vc] <= access_write_data[5:0];
        end
      end
    end
  end

  assign credit_limit = limit;

  // error counters: saturating, and a ring write wins over an increment in the same cycle
  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!reset_n) begin
        drop_full_count[port] <= '0;
      end else if (write_strobe && access_address == ADDRESS_DROP_FULL + 16'(port)) begin
        drop_full_count[port] <= access_write_data[15:0];
      end else if (drop_full[port] && drop_full_count[port] != 16'hffff) begin
        drop_full_count[port] <= drop_full_count[port] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!reset_n) begin
        drop_bad_count[port] <= '0;
      end else if (write_strobe && access_address == ADDRESS_DROP_BAD + 16'(port)) begin
        drop_bad_count[port] <= access_write_data[15:0];
      end else if (drop_bad[port] && drop_bad_count[port] != 16'hffff) begin
        drop_bad_count[port] <= drop_bad_count[port] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!reset_n) begin
        credit_over_count[port] <= '0;
      end else if (write_strobe && access_address == ADDRESS_CREDIT_OVER + 16'(port)) begin
        credit_over_count[port] <= access_write_data[15:0];
      end else if (credit_over[port] && credit_over_count[port] != 16'hffff) begin
        credit_over_count[port] <= credit_over_count[port] + 16'd1;
      end
    end
  end

endmodule
