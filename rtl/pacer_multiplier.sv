// Length times interval code over two pipeline stages, result shifted right by 8.
module pacer_multiplier (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_first,
  input  logic        load_second,
  input  logic [15:0] length,
  input  logic [11:0] interval,
  output logic [19:0] product         // (length * interval) >> 8
);

  // PARTIAL PRODUCTS
  logic [21:0] low_part;
  logic [21:0] high_part;
  logic [21:0] low_part_q;
  logic [21:0] high_part_q;

  assign low_part = length * interval[5:0];
  assign high_part = length * interval[11:6];

  pacer_gated_register #(.WIDTH(44)) u_parts (
    .clk     (clk),
    .rst     (1'b0),
    .scan_en (scan_en),
    .load    (load_first),
    .d       ({high_part, low_part}),
    .q       ({high_part_q, low_part_q})
  );

  // FINAL SUM
  logic [27:0] full;

  assign full = {high_part_q, 6'd0} + {6'd0, low_part_q};

  pacer_gated_register #(.WIDTH(20)) u_product (
    .clk     (clk),
    .rst     (1'b0),
    .scan_en (scan_en),
    .load    (load_second),
    .d       (full[27:8]),
    .q       (product)
  );

endmodule
