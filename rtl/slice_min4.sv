// Earliest of four tree entries in two compare stages.
module slice_min4 #(
  parameter int POSITION_WIDTH = 1
) (
  input  logic [4*(28+POSITION_WIDTH)-1:0] entries,   // entry k at [k*(28+POSITION_WIDTH) +: 28+POSITION_WIDTH]
  output logic [29+POSITION_WIDTH:0]       smallest   // {occupied, time, slot[1:0], position}
);

  localparam int WIDTH = 28 + POSITION_WIDTH;

  logic [WIDTH:0] lower_pair;
  logic [WIDTH:0] upper_pair;

  slice_min2 #(.POSITION_WIDTH(POSITION_WIDTH)) u_lower (
    .first    (entries[0*WIDTH +: WIDTH]),
    .second   (entries[1*WIDTH +: WIDTH]),
    .smallest (lower_pair)
  );

  slice_min2 #(.POSITION_WIDTH(POSITION_WIDTH)) u_upper (
    .first    (entries[2*WIDTH +: WIDTH]),
    .second   (entries[3*WIDTH +: WIDTH]),
    .smallest (upper_pair)
  );

  slice_min2 #(.POSITION_WIDTH(POSITION_WIDTH + 1)) u_final (
    .first    (lower_pair),
    .second   (upper_pair),
    .smallest (smallest)
  );

endmodule
