// Command input stage: port register, decode, reject check and cmd_ready.
module pacer_command #(
  parameter int FLOW_WIDTH = 14
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  early_rst,      // synchronizer output, asserts with rst_n
  input  logic                  scan_en,
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [63:0]           cmd_data,
  input  logic                  init_done,
  input  logic                  room_ok,        // every slice queue can take one more command
  input  logic                  take,           // the flow table takes the decoded command
  output logic                  command_valid,
  output logic [1:0]            command_op,
  output logic [FLOW_WIDTH-1:0] command_flow,
  output logic [26:0]           command_arg,    // length, interval code or time
  output logic                  accepted,
  output logic                  rejected
);

  localparam logic [1:0] SCHEDULE = 2'd0;
  localparam logic [1:0] CANCEL = 2'd1;
  localparam logic [1:0] CONFIG = 2'd2;

  // PORT REGISTER
  logic        held;
  logic [63:0] command;
  logic        leave;

  assign accepted = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= accepted | (held & ~leave);
    end
  end

  pacer_gated_register #(.WIDTH(64)) u_command (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (accepted),
    .d       (cmd_data),
    .q       (command)
  );

  // DECODE
  logic reserved_set;
  logic out_of_range;
  logic reject;

  always_comb begin
    case (command[63:62])
      SCHEDULE: reserved_set = command[31:0] != 32'd0;
      CANCEL:   reserved_set = command[47:0] != 48'd0;
      CONFIG:   reserved_set = command[47:12] != 36'd0;
      default:  reserved_set = command[47:27] != 21'd0;
    endcase
  end

  generate
    if (FLOW_WIDTH < 14) begin : g_range
      assign out_of_range = command[61:48+FLOW_WIDTH] != '0;
    end else begin : g_full
      assign out_of_range = 1'b0;
    end
  endgenerate

  assign reject = reserved_set | out_of_range;
  assign leave = held & (reject | take);
  assign rejected = held & reject;

  assign command_valid = held & ~reject;
  assign command_op = command[63:62];
  assign command_flow = command[48 +: FLOW_WIDTH];
  assign command_arg = command[63:62] == SCHEDULE ? {11'd0, command[47:32]} : command[26:0];

  // READY
  // Low in the cycle after an accept, so commands arrive at most every second cycle.
  logic ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= init_done & room_ok & ~accepted & ~(held & ~leave);
    end
  end

  assign cmd_ready = ready & ~early_rst;

endmodule
