// Main-domain registers: counters, the now snapshot and the main copy of CTRL.
module pacer_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_rst,          // clk copy of the APB reset
  input  logic        handshake_rst,    // main end of the handshake in reset
  input  logic        scan_en,
  input  logic [26:0] now,
  input  logic        accepted,
  input  logic        rejected,
  input  logic        delivered,
  input  logic        request,
  input  logic        request_write,
  input  logic [1:0]  request_index,
  input  logic        request_value,
  output logic [31:0] register_value,
  output logic        dep_enable,
  output logic        ctrl_loaded
);

  // COUNTERS
  logic [31:0] command_count;
  logic [31:0] departure_count;
  logic [31:0] reject_count;

  pacer_gated_register #(.WIDTH(32), .RESET(1'b1)) u_command_count (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (accepted),
    .d       (command_count + 32'd1),
    .q       (command_count)
  );

  pacer_gated_register #(.WIDTH(32), .RESET(1'b1)) u_departure_count (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (delivered),
    .d       (departure_count + 32'd1),
    .q       (departure_count)
  );

  pacer_gated_register #(.WIDTH(32), .RESET(1'b1)) u_reject_count (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (rejected),
    .d       (reject_count + 32'd1),
    .q       (reject_count)
  );

  // READ SELECT
  always_comb begin
    case (request_index)
      2'd0:    register_value = command_count;
      2'd1:    register_value = departure_count;
      2'd2:    register_value = reject_count;
      default: register_value = {5'd0, now};
    endcase
  end

  // CTRL COPY
  // After a main reset the copy counts as loaded once the pclk end has sent CTRL again, or
  // while the APB side is in reset and CTRL is 0 on both sides.
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      dep_enable <= 1'b0;
    end else if (request && request_write) begin
      dep_enable <= request_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_loaded <= 1'b0;
    end else if (apb_rst || (request && request_write)) begin
      ctrl_loaded <= 1'b1;
    end
  end

endmodule
