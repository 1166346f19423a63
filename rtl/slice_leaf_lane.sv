// One leaf lane: its bank macros, bank select, child merge and pair compare.
module slice_leaf_lane #(
  parameter int BANKS = 2,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        initializing,   // init sweep writes zero
  input  logic        read,           // op cycle 0
  input  logic        write,          // op cycle 1
  input  logic [7:0]  address,
  input  logic [BANKS-1:0] bank,      // one-hot bank of the op
  input  logic [1:0]  lane,           // lane holding the op's slot
  input  logic        child,          // child inside the lane
  input  logic [1:0]  kind,
  input  logic [26:0] op_time,
  output logic [28:0] pair            // {occupied, time, upper child won}
);

  localparam logic [1:0] KIND_SET = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_CLEAR_IF = 2'd2;
  localparam logic [1:0] KIND_AGE = 2'd3;

  logic        target;
  logic [63:0] write_data;
  logic [63:0] bank_data [BANKS];
  logic [55:0] stored;

  logic [27:0] lower_child;
  logic [27:0] upper_child;
  logic [27:0] old_child;
  logic        old_occupied;
  logic [26:0] old_time;
  logic [26:0] age_difference;
  logic        same_time;
  logic        raise;
  logic        empty;
  logic [27:0] new_child;
  logic [55:0] merged;

  assign target = lane == LANE[1:0];

  // MACROS
  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      logic enable;

      assign enable = initializing | (bank[b] & (read | (write & target)));

      slice_leaf_ram u_ram (
        .clk        (clk),
        .enable     (enable),
        .write      (initializing | write),
        .address    (address),
        .write_data (write_data),
        .read_data  (bank_data[b])
      );
    end
  endgenerate

  // BANK SELECT
  always_comb begin
    stored = '0;
    for (int i = 0; i < BANKS; i = i + 1) begin
      stored = stored | (bank_data[i][55:0] & {56{bank[i]}});
    end
  end

  // MERGE
  assign lower_child = stored[27:0];
  assign upper_child = stored[55:28];
  assign old_child = child ? upper_child : lower_child;
  assign old_occupied = old_child[27];
  assign old_time = old_child[26:0];

  assign age_difference = old_time - op_time;
  assign same_time = old_time == op_time;

  assign raise = (kind == KIND_SET) | ((kind == KIND_AGE) & old_occupied & age_difference[26]);
  assign empty = (kind == KIND_CLEAR) | ((kind == KIND_CLEAR_IF) & old_occupied & same_time);

  assign new_child[27] = raise | (old_occupied & ~empty);
  assign new_child[26:0] = raise ? op_time : old_time;

  always_comb begin
    merged = stored;
    if (target) begin
      if (child) begin
        merged[55:28] = new_child;
      end else begin
        merged[27:0] = new_child;
      end
    end
  end

  assign write_data = {8'd0, merged & {56{~initializing}}};

  // PAIR COMPARE
  slice_min2 #(.POSITION_WIDTH(0)) u_pair (
    .first    (merged[27:0]),
    .second   (merged[55:28]),
    .smallest (pair)
  );

endmodule
