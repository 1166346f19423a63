// One second-level node word in flops behind its own clock gate.
module slice_l2_word (
  input  logic         clk,
  input  logic         clear,          // synchronous reset, active high
  input  logic         scan_en,
  input  logic         write,
  input  logic [271:0] write_data,   // eight {occupied, time, position[5:0]}
  output logic [271:0] word
);

  logic enable;
  logic gated_clk;

  // the reset needs an edge, so it opens the gate
  assign enable = write | clear;

  lib_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_child
      logic        occupied;
      logic [32:0] minimum;   // time and position

      always_ff @(posedge gated_clk) begin
        if (clear) begin
          occupied <= 1'b0;
        end else begin
          occupied <= write_data[c*34 + 33];
        end
      end

      always_ff @(posedge gated_clk) begin
        minimum <= write_data[c*34 +: 33];
      end

      assign word[c*34 +: 34] = {occupied, minimum};
    end
  endgenerate

endmodule
