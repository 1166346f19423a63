// Root node in flops behind one clock gate, slot merge and first compare stage.
module slice_root #(
  parameter int SLOTS = 8
) (
  input  logic         clk,
  input  logic         clear,          // synchronous reset, active high
  input  logic         scan_en,
  input  logic         write,          // op cycle 7
  input  logic [2:0]   slot,
  input  logic [36:0]  l2_node,        // {occupied, time, position[8:0]}
  output logic [151:0] pairs           // four {occupied, time, slot bit, position[8:0]}
);

  logic         enable;
  logic         gated_clk;
  logic [295:0] children;
  logic [295:0] merged;

  // the reset needs an edge, so it opens the gate
  assign enable = write | clear;

  lib_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // CHILDREN
  // Slots past SLOTS have no subtree at the smaller size and stay empty.
  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_child
      if (c < SLOTS) begin : g_used
        logic        occupied;
        logic [35:0] minimum;   // time and position

        always_ff @(posedge gated_clk) begin
          if (clear) begin
            occupied <= 1'b0;
          end else begin
            occupied <= merged[c*37 + 36];
          end
        end

        always_ff @(posedge gated_clk) begin
          minimum <= merged[c*37 +: 36];
        end

        assign children[c*37 +: 37] = {occupied, minimum};
      end else begin : g_unused
        assign children[c*37 +: 37] = '0;
      end
    end
  endgenerate

  // MERGE
  always_comb begin
    merged = children;
    // Constant indices avoid a shift cell that a netlist simulator computes wrongly.
    for (int s = 0; s < 8; s = s + 1) begin
      if (slot == 3'(s)) begin
        merged[s*37 +: 37] = l2_node;
      end
    end
  end

  // FIRST COMPARE STAGE
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      slice_min2 #(.POSITION_WIDTH(9)) u_pair (
        .first    (merged[(2*p)*37 +: 37]),
        .second   (merged[(2*p+1)*37 +: 37]),
        .smallest (pairs[p*38 +: 38])
      );
    end
  endgenerate

endmodule
