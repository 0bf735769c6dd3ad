// clock edges at each macro port, by the port's enable
package rtr_sram_activity_pkg;

  string names[$];
  int unsigned read_edges[$];
  int unsigned write_edges[$];
  int unsigned idle_read_edges[$];
  int unsigned idle_write_edges[$];

  function automatic int add(string name);
    names.push_back(name);
    read_edges.push_back(0);
    write_edges.push_back(0);
    idle_read_edges.push_back(0);
    idle_write_edges.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void clear();
    foreach (names[i]) begin
      read_edges[i] = 0;
      write_edges[i] = 0;
      idle_read_edges[i] = 0;
      idle_write_edges[i] = 0;
    end
  endfunction

  function automatic int unsigned idle_total();
    int unsigned total;
    total = 0;
    foreach (names[i])
      total += idle_read_edges[i] + idle_write_edges[i];
    return total;
  endfunction

endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  int activity;

  initial activity = rtr_sram_activity_pkg::add($sformatf("%m"));

  // edges for the testbench
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      rtr_sram_activity_pkg::write_edges[activity]++;
    else
      rtr_sram_activity_pkg::idle_write_edges[activity]++;
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rtr_sram_activity_pkg::read_edges[activity]++;
    else
      rtr_sram_activity_pkg::idle_read_edges[activity]++;
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      // an unknown enable or address may have written any word
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end
  end

  // read port, which returns the old word when the write port takes the same address at the same edge
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
