// One tree slice of the pacer: an 8-way radix tree of departure times with its successor.
module pacer_slice #(
  parameter int FLOWS_PER_SLICE = pacer_config_pkg::FLOWS_PER_SLICE
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 op_valid,
  output logic                                 op_ready,
  input  logic [$clog2(FLOWS_PER_SLICE)+28:0]  op_data,     // {kind, index, time}
  output logic                                 op_done,
  output logic                                 succ_valid,
  output logic [26:0]                          succ_time,
  output logic [$clog2(FLOWS_PER_SLICE)-1:0]   succ_flow,
  input  logic                                 scan_en,
  input  logic [3:0]                           scan_in,
  output logic [3:0]                           scan_out
);

  localparam int IW = $clog2(FLOWS_PER_SLICE);

  localparam int LEAF_BANKS = FLOWS_PER_SLICE / 2048;
  localparam int L2_WORDS = FLOWS_PER_SLICE / 512;
  localparam int L2_INDEX_WIDTH = $clog2(L2_WORDS);

  // Scan chains are stitched in layout.
  assign scan_out = 4'd0;

  // RESET
  // Registers behind clock gates are cleared for one more edge after rst_n rises. A gate
  // opened by the reset then clears its registers even when the release is seen at that edge.
  logic reset_tail;
  logic clear;

  always_ff @(posedge clk) begin
    reset_tail <= ~rst_n;
  end

  assign clear = ~rst_n | reset_tail;

  // INIT SWEEP
  logic       initializing;
  logic [7:0] init_address;
  logic       accept;

  assign accept = op_valid & op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_address <= 8'd0;
    end else if (initializing) begin
      initializing <= init_address != 8'd255;
      init_address <= init_address + 8'd1;
    end
  end

  // Ready rises on the edge that writes the last init word, and drops for one cycle after every accepted op.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else if (initializing) begin
      op_ready <= init_address == 8'd255;
    end else begin
      op_ready <= ~accept;
    end
  end

  // OP VALID PIPELINE
  logic [8:0] stage_valid;   // bit k high in op cycle k

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      op_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[7:0], accept};
      op_done <= stage_valid[8];
    end
  end

  // OP REGISTER (E0)
  logic [IW+28:0] op;
  logic [1:0]     op_kind;
  logic [IW-1:0]  op_index;
  logic [26:0]    op_time;

  slice_gated_register #(.WIDTH(IW+29)) u_op (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .load    (accept),
    .d       (op_data),
    .q       (op)
  );

  assign op_kind = op[IW+28:IW+27];
  assign op_index = op[IW+26:27];
  assign op_time = op[26:0];

  // LEAF LEVEL (read E1, write E2)
  logic [7:0]            leaf_address;
  logic [LEAF_BANKS-1:0] leaf_bank;
  logic [4*29-1:0]       leaf_pairs;

  assign leaf_address = initializing ? init_address : op_index[10:3];

  generate
    if (LEAF_BANKS == 1) begin : g_one_bank
      assign leaf_bank = 1'b1;
    end else begin : g_two_banks
      assign leaf_bank = {op_index[IW-1], ~op_index[IW-1]};
    end
  endgenerate

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_lane
      slice_leaf_lane #(.BANKS(LEAF_BANKS), .LANE(k)) u_lane (
        .clk          (clk),
        .initializing (initializing),
        .read         (stage_valid[0]),
        .write        (stage_valid[1]),
        .address      (leaf_address),
        .bank         (leaf_bank),
        .lane         (op_index[2:1]),
        .child        (op_index[0]),
        .kind         (op_kind),
        .op_time      (op_time),
        .pair         (leaf_pairs[k*29 +: 29])
      );
    end
  endgenerate

  // PAIR RESULTS (E2)
  logic [4*29-1:0] pairs_e2;
  logic [IW-1:3]   index_e2;

  slice_gated_register #(.WIDTH(4*29 + IW-3)) u_pairs_e2 (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .load    (stage_valid[1]),
    .d       ({leaf_pairs, op_index[IW-1:3]}),
    .q       ({pairs_e2, index_e2})
  );

  // LEAF NODE MINIMUM (E3)
  logic [30:0] leaf_node;
  logic [30:0] leaf_node_e3;

  slice_min4 #(.POSITION_WIDTH(1)) u_leaf_node (
    .entries  (pairs_e2),
    .smallest (leaf_node)
  );

  slice_gated_register #(.WIDTH(31)) u_leaf_node_e3 (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .load    (stage_valid[2]),
    .d       (leaf_node),
    .q       (leaf_node_e3)
  );

  // L1 LEVEL (read E3, write E4)
  logic [5:0]   l1_address;
  logic [127:0] l1_pairs;

  assign l1_address = 6'(index_e2[IW-1:6]);

  slice_l1_level u_l1 (
    .clk          (clk),
    .initializing (initializing),
    .init_address (init_address[5:0]),
    .read         (stage_valid[2]),
    .write        (stage_valid[3]),
    .address      (l1_address),
    .slot         (index_e2[5:3]),
    .leaf_node    (leaf_node_e3),
    .pairs        (l1_pairs)
  );

  logic [127:0]  l1_pairs_e4;
  logic [IW-1:6] index_e4;

  slice_gated_register #(.WIDTH(128 + IW-6)) u_l1_pairs_e4 (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .load    (stage_valid[3]),
    .d       ({l1_pairs, index_e2[IW-1:6]}),
    .q       ({l1_pairs_e4, index_e4})
  );

  // L1 NODE MINIMUM (E5)
  logic [33:0] l1_node;
  logic [33:0] l1_node_e5;

  slice_min4 #(.POSITION_WIDTH(4)) u_l1_node (
    .entries  (l1_pairs_e4),
    .smallest (l1_node)
  );

  slice_gated_register #(.WIDTH(34)) u_l1_node_e5 (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .load    (stage_valid[4]),
    .d       (l1_node),
    .q       (l1_node_e5)
  );

  // L2 LEVEL (read and write E6)
  logic [139:0] l2_pairs;

  slice_l2_level #(.WORDS(L2_WORDS)) u_l2 (
    .clk        (clk),
    .clear      (clear),
    .scan_en    (scan_en),
    .write      (stage_valid[5]),
    .word_index (index_e4[IW-1:9]),
    .slot       (index_e4[8:6]),
    .l1_node    (l1_node_e5),
    .pairs      (l2_pairs)
  );

  logic [139:0]  l2_pairs_e6;
  logic [IW-1:9] index_e6;

  slice_gated_register #(.WIDTH(140 + IW-9)) u_l2_pairs_e6 (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .load    (stage_valid[5]),
    .d       ({l2_pairs, index_e4[IW-1:9]}),
    .q       ({l2_pairs_e6, index_e6})
  );

  // L2 NODE MINIMUM (E7)
  logic [36:0] l2_node;
  logic [36:0] l2_node_e7;

  slice_min4 #(.POSITION_WIDTH(7)) u_l2_node (
    .entries  (l2_pairs_e6),
    .smallest (l2_node)
  );

  slice_gated_register #(.WIDTH(37)) u_l2_node_e7 (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .load    (stage_valid[6]),
    .d       (l2_node),
    .q       (l2_node_e7)
  );

  // ROOT (read and write E8)
  logic [151:0] root_pairs;

  slice_root #(.SLOTS(L2_WORDS)) u_root (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .write   (stage_valid[7]),
    .slot    (3'(index_e6)),
    .l2_node (l2_node_e7),
    .pairs   (root_pairs)
  );

  logic [151:0] root_pairs_e8;

  slice_gated_register #(.WIDTH(152)) u_root_pairs_e8 (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .load    (stage_valid[7]),
    .d       (root_pairs),
    .q       (root_pairs_e8)
  );

  // SUCCESSOR (E9)
  logic [39:0]   root_minimum;   // {occupied, time, position[11:0]}
  logic          root_occupied;
  logic [26:0]   root_time;
  logic [IW-1:0] root_flow;

  slice_min4 #(.POSITION_WIDTH(10)) u_root_minimum (
    .entries  (root_pairs_e8),
    .smallest (root_minimum)
  );

  // time and flow read as zero while the slice is empty
  assign root_occupied = root_minimum[39];
  assign root_time = root_minimum[38:12] & {27{root_occupied}};
  assign root_flow = root_minimum[IW-1:0] & {IW{root_occupied}};

  // The valid bit stays off the gate, so that it falls at the first edge that sees rst_n low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      succ_valid <= 1'b0;
    end else if (stage_valid[8]) begin
      succ_valid <= root_occupied;
    end
  end

  slice_gated_register #(.WIDTH(27 + IW), .RESET(1'b1)) u_successor (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .load    (stage_valid[8]),
    .d       ({root_time, root_flow}),
    .q       ({succ_time, succ_flow})
  );

endmodule
