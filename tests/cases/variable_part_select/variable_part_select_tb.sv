// Bench of the slot merge: gated-register order and the merged word.
`timescale 1ns/1ps
module variable_part_select_tb;
  logic         clk = 1'b0;
  logic         load = 1'b0;
  logic [30:0]  node_in = '0;
  logic [2:0]   slot_in = '0;
  logic [247:0] word;
  logic         seen;
  int           errors = 0;

  part_select_merge dut (
    .clk     (clk),
    .load    (load),
    .node_in (node_in),
    .slot_in (slot_in),
    .word    (word),
    .seen    (seen)
  );

  always #5 clk = ~clk;

  initial begin
    logic [247:0] expected;
    repeat (2) @(negedge clk);
    for (int s = 0; s < 8; s++) begin
      load = 1'b1;
      node_in = 31'h406952ac;
      slot_in = 3'(s);
      @(negedge clk);
      load = 1'b0;
      // the gated register took the stage bit from before the edge
      if (seen !== 1'b0) begin
        $display("ORDER slot %0d: gated register took the new root value", s);
        errors++;
      end
      @(negedge clk);
      if (seen !== 1'b1) begin
        $display("ORDER slot %0d: gated register missed the root value", s);
        errors++;
      end
      expected = 248'(node_in) << (s * 31);
      if (word !== expected) begin
        $display("MERGE slot %0d: word %h, expected %h", s, word, expected);
        errors++;
      end
      @(negedge clk);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end
endmodule
