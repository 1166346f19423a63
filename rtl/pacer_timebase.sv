// Port register of the NIC timebase, distributed as now.
module pacer_timebase (
  input  logic        clk,
  input  logic [26:0] timebase,
  output logic [26:0] now
);

  always_ff @(posedge clk) begin
    now <= timebase;
  end

endmodule
