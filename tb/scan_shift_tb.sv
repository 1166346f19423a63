`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;         // shift mode, both clocks

  int errors = 0;
  int compared = 0;

  initial $timeformat(-9, 3, " ns", 0);

`ifdef LEVEL_TOP

  // TOP LEVEL
  localparam int WIDTH = 19;

  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 1;
  logic        presetn = 1;
  logic        cmd_valid = 0;
  logic        cmd_ready;
  logic [63:0] cmd_data = '0;
  logic        dep_valid;
  logic        dep_ready = 0;
  logic [47:0] dep_data;
  logic [26:0] timebase = '0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  pacer dut (.*);

  // No chain mixes clocks, so both clocks can run on the same edges.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

`else

  // SLICE LEVEL
  localparam int WIDTH = 4;
  localparam int IW = 12;

  logic           clk = 0;
  logic           rst_n = 1;
  logic           op_valid = 0;
  logic           op_ready;
  logic [IW+28:0] op_data = '0;
  logic           op_done;
  logic           succ_valid;
  logic [26:0]    succ_time;
  logic [IW-1:0]  succ_flow;
  logic           scan_en = 1;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  pacer_slice dut (.*);

  always #(PERIOD / 2) clk = ~clk;

`endif

  // PATTERN AND COMPARE
  // scan_in changes on the falling edge, and scan_out is read just before the next rising edge.
  // After rising edge k, a chain of length L shows the bit that was applied before edge k - L + 1.
  int longest = 0;
  logic [WIDTH-1:0] applied [$];

  initial begin
    int cycles;

    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_BIT[chain] >= WIDTH) $fatal(1, "SCAN FAIL chain bit %0d outside scan_in", CHAIN_BIT[chain]);
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    cycles = 3 * longest + 64;

    // flush with zeros, then a random pattern
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) compare(cycle - 1);
      scan_in = cycle < longest ? '0 : WIDTH'($urandom);
      applied.push_back(scan_in);
    end
    @(negedge clk);
    compare(cycles - 1);

    if (errors == 0 && compared > 0)
      $display("SCAN PASS %0d chains, longest %0d flops, %0d bits compared", CHAIN_COUNT, longest, compared);
    else
      $display("SCAN FAIL %0d wrong bits of %0d compared", errors, compared);
    $finish;
  end

  task automatic compare(input int edge_index);
    foreach (CHAIN_LENGTH[chain]) begin
      int bit_index = CHAIN_BIT[chain];
      int source = edge_index - CHAIN_LENGTH[chain] + 1;
      logic expected;
      if (source < 0) continue;
      expected = applied[source][bit_index] ^ CHAIN_INVERTS[chain];
      compared++;
      if (scan_out[bit_index] !== expected) begin
        errors++;
        if (errors <= 20)
          $error("SCAN mismatch on chain %0d after edge %0d: %b, expected %b", bit_index, edge_index, scan_out[bit_index], expected);
      end
    end
  endtask

endmodule
