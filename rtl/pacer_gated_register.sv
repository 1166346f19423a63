// Register bank of the top clocked through its own clock gate.
module pacer_gated_register #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic enable;
  logic gated_clk;

  lib_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  generate
    if (RESET) begin : g_reset
      // the reset needs an edge, so it opens the gate
      assign enable = load | rst;

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          q <= '0;
        end else begin
          q <= d;
        end
      end
    end else begin : g_plain
      assign enable = load;

      always_ff @(posedge gated_clk) begin
        q <= d;
      end
    end
  endgenerate

endmodule
