// Departure queue: eight entries in flops, head registered at the port.
module pacer_departure_queue #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             early_rst,      // synchronizer output, asserts with rst_n
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             dep_valid,
  input  logic             dep_ready,
  output logic [WIDTH-1:0] dep_data,
  output logic             delivered
);

  localparam int CW = $clog2(DEPTH + 1);

  // Entries shift toward the head, so dep_data comes straight from entry 0.
  logic [WIDTH-1:0] entries [DEPTH];
  logic [CW-1:0]    count;
  logic             pop;

  assign pop = dep_valid & dep_ready;
  assign delivered = pop;
  assign room = count != CW'(DEPTH);
  assign dep_data = entries[0];

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      logic             load;
      logic [WIDTH-1:0] d;

      if (i == DEPTH - 1) begin : g_last
        assign load = push & count == CW'(i + pop);
        assign d = push_data;
      end else begin : g_inner
        assign load = pop & CW'(i) < count | push & count == CW'(i);
        assign d = push & count == CW'(i + pop) ? push_data : entries[i+1];
      end

      pacer_gated_register #(.WIDTH(WIDTH)) u_entry (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .load    (load),
        .d       (d),
        .q       (entries[i])
      );
    end
  endgenerate

  logic filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      filled <= 1'b0;
    end else begin
      count <= count + CW'(push) - CW'(pop);
      filled <= count + CW'(push) - CW'(pop) != '0;
    end
  end

  assign dep_valid = filled & ~early_rst;

endmodule
