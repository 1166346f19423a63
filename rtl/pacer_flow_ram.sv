// Flow table storage: one 2048x39 macro per group of flow IDs.
module pacer_flow_ram #(
  parameter int MACROS = 8
) (
  input  logic               clk,
  input  logic [MACROS-1:0]  enable,
  input  logic [MACROS-1:0]  write,
  input  logic [11*MACROS-1:0] address,
  input  logic [39*MACROS-1:0] write_data,
  output logic [39*MACROS-1:0] read_data
);

  genvar m;
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : g_macro
      fakeram7_2048x39 u_macro (
        .rd_out  (read_data[39*m +: 39]),
        .addr_in (address[11*m +: 11]),
        .we_in   (write[m]),
        .wd_in   (write_data[39*m +: 39]),
        .clk     (clk),
        .ce_in   (enable[m])
      );
    end
  endgenerate

endmodule
