// Earlier of two tree entries, with the winner's slot bit added to its position.
module slice_min2 #(
  parameter int POSITION_WIDTH = 0
) (
  input  logic [27+POSITION_WIDTH:0] first,    // {occupied, time, position}, lower slot
  input  logic [27+POSITION_WIDTH:0] second,   // upper slot
  output logic [28+POSITION_WIDTH:0] smallest  // {occupied, time, upper won, position}
);

  localparam int WIDTH = 28 + POSITION_WIDTH;

  logic               first_occupied;
  logic               second_occupied;
  logic [26:0]        difference;
  logic               take_second;
  logic [WIDTH-1:0]   chosen;

  assign first_occupied = first[WIDTH-1];
  assign second_occupied = second[WIDTH-1];

  // modulo compare: bit 26 of the difference is set when second is earlier
  assign difference = second[WIDTH-2 -: 27] - first[WIDTH-2 -: 27];

  // an empty entry always loses, and on equal times the lower slot wins
  assign take_second = second_occupied & (~first_occupied | difference[26]);
  assign chosen = take_second ? second : first;

  generate
    if (POSITION_WIDTH == 0) begin : g_pair
      assign smallest = {chosen, take_second};
    end else begin : g_node
      assign smallest = {chosen[WIDTH-1:POSITION_WIDTH], take_second, chosen[POSITION_WIDTH-1:0]};
    end
  endgenerate

endmodule
