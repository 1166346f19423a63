// Second node level: flop words, word select, slot merge and first compare stage.
module slice_l2_level #(
  parameter int WORDS = 8
) (
  input  logic         clk,
  input  logic         clear,          // synchronous reset, active high
  input  logic         scan_en,
  input  logic         write,          // op cycle 5
  input  logic [$clog2(WORDS)-1:0] word_index,
  input  logic [2:0]   slot,
  input  logic [33:0]  l1_node,        // {occupied, time, position[5:0]}
  output logic [139:0] pairs           // four {occupied, time, slot bit, position[5:0]}
);

  logic [271:0] words [WORDS];
  logic [271:0] selected;
  logic [271:0] merged;

  // WORDS
  genvar w;
  generate
    for (w = 0; w < WORDS; w = w + 1) begin : g_word
      slice_l2_word u_word (
        .clk        (clk),
        .clear      (clear),
        .scan_en    (scan_en),
        .write      (write & (word_index == w)),
        .write_data (merged),
        .word       (words[w])
      );
    end
  endgenerate

  // SELECT AND MERGE
  assign selected = words[word_index];

  always_comb begin
    merged = selected;
    // Constant indices avoid a shift cell that a netlist simulator computes wrongly.
    for (int s = 0; s < 8; s = s + 1) begin
      if (slot == 3'(s)) begin
        merged[s*34 +: 34] = l1_node;
      end
    end
  end

  // FIRST COMPARE STAGE
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      slice_min2 #(.POSITION_WIDTH(6)) u_pair (
        .first    (merged[(2*p)*34 +: 34]),
        .second   (merged[(2*p+1)*34 +: 34]),
        .smallest (pairs[p*35 +: 35])
      );
    end
  endgenerate

endmodule
