// Reset synchronizer with asynchronous assertion and release on the second clk edge.
module lib_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic first;

  // The only asynchronous reset of the design. These two flops stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      first <= 1'b1;
      rst_n_sync <= first;
    end
  end

endmodule
