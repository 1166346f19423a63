// Slot merge between gated registers, in the form of the mutant stage's netlist.
`timescale 1ns/1ps
module part_select_merge (
  input  wire        clk,
  input  wire        load,
  input  wire [30:0] node_in,
  input  wire [2:0]  slot_in,
  output reg  [247:0] word,
  output reg         seen
);
  reg        stage;
  reg [30:0] node;
  reg [2:0]  slot;
  wire       gated_clk;
  wire [33:0] offset;
  wire [247:0] placed;
  wire [247:0] mask;

  // root-clock stage bit, the enable of the gate
  always @(posedge clk)
    stage <= load;

  ICGx1_ASAP7_75t_R u_gate (
    .GCLK (gated_clk),
    .ENA  (load | stage),
    .SE   (1'b0),
    .CLK  (clk)
  );

  always @(posedge gated_clk)
    node <= node_in;

  always @(posedge gated_clk)
    slot <= slot_in;

  // word[slot*31 +: 31] = node, as an indexed select with a negative base
  assign offset = - { 26'd0, slot, 5'd0 } + { 31'd0, slot };
  wire [30:0] node_copy = node;
  assign placed = node_copy[$signed(offset) +: 248];
  assign mask = $signed(offset) < 0 ? 248'h7fffffff << - offset : 248'h7fffffff >> offset;

  always @(posedge gated_clk)
    word <= placed & mask;

  // root-clock bit taken by a gated register at the same edge
  always @(posedge gated_clk)
    seen <= stage;
endmodule
