// First node level: the 64x256 macro, slot merge and first compare stage.
module slice_l1_level (
  input  logic         clk,
  input  logic         initializing,   // init sweep writes zero
  input  logic [5:0]   init_address,
  input  logic         read,           // op cycle 2
  input  logic         write,          // op cycle 3
  input  logic [5:0]   address,
  input  logic [2:0]   slot,
  input  logic [30:0]  leaf_node,      // {occupied, time, position[2:0]}
  output logic [127:0] pairs           // four {occupied, time, slot bit, position[2:0]}
);

  logic         enable;
  logic [5:0]   ram_address;
  logic [255:0] write_data;
  logic [255:0] read_data;
  logic [247:0] merged;

  // MACRO
  assign enable = initializing | read | write;
  assign ram_address = initializing ? init_address : address;

  slice_l1_ram u_ram (
    .clk        (clk),
    .enable     (enable),
    .write      (initializing | write),
    .address    (ram_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // MERGE
  always_comb begin
    merged = read_data[247:0];
    // Constant indices avoid a shift cell that a netlist simulator computes wrongly.
    for (int s = 0; s < 8; s = s + 1) begin
      if (slot == 3'(s)) begin
        merged[s*31 +: 31] = leaf_node;
      end
    end
  end

  assign write_data = {8'd0, merged & {248{~initializing}}};

  // FIRST COMPARE STAGE
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      slice_min2 #(.POSITION_WIDTH(3)) u_pair (
        .first    (merged[(2*p)*31 +: 31]),
        .second   (merged[(2*p+1)*31 +: 31]),
        .smallest (pairs[p*32 +: 32])
      );
    end
  endgenerate

endmodule
