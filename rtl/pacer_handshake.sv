// Request and acknowledge toggle crossing between the APB slave and the main domain.
module pacer_handshake (
  input  logic        scan_en,
  input  logic        pclk,
  input  logic        pclk_rst,        // APB reset or the pclk copy of the main reset
  input  logic        start,
  input  logic        start_write,
  input  logic [1:0]  start_index,
  input  logic        start_value,
  output logic        busy,
  output logic [31:0] read_value,      // stable while busy is low
  input  logic        clk,
  input  logic        main_rst,
  input  logic        apb_rst,         // clk copy of the APB reset
  output logic        clk_rst,         // main end held in reset
  output logic        request,
  output logic        request_write,
  output logic [1:0]  request_index,
  output logic        request_value,
  input  logic [31:0] register_value
);

  // PCLK END
  // Kind, index and value are held from the toggle until the acknowledge returns.
  logic request_toggle;
  logic acknowledge_toggle;
  logic acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (pclk_rst) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_index <= 2'd0;
      request_value <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
      request_write <= start_write;
      request_index <= start_index;
      request_value <= start_value;
    end
  end

  lib_sync u_acknowledge (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  assign busy = request_toggle != acknowledge_seen;

  // MAIN END RESET
  // The main end leaves reset only after the pclk end has been through its own reset, so a
  // stale toggle from either end can never look like a request. The pclk end's reset is an OR
  // of two pclk registers, so it is registered once more and only that flop crosses.
  logic pclk_in_reset;
  logic pclk_rst_seen;
  logic waiting;

  always_ff @(posedge pclk) begin
    pclk_in_reset <= pclk_rst;
  end

  lib_sync u_pclk_reset (
    .clk (clk),
    .d   (pclk_in_reset),
    .q   (pclk_rst_seen)
  );

  always_ff @(posedge clk) begin
    if (main_rst) begin
      waiting <= 1'b1;
    end else if (pclk_rst_seen) begin
      waiting <= 1'b0;
    end
  end

  assign clk_rst = main_rst | apb_rst | pclk_rst_seen | waiting;

  // MAIN END
  logic request_seen;

  lib_sync u_request (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  assign request = ~clk_rst & (request_seen != acknowledge_toggle);

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      acknowledge_toggle <= 1'b0;
    end else if (request) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  pacer_gated_register #(.WIDTH(32), .RESET(1'b1)) u_read_value (
    .clk     (clk),
    .rst     (clk_rst),
    .scan_en (scan_en),
    .load    (request & ~request_write),
    .d       (register_value),
    .q       (read_value)
  );

endmodule
