// Next departure: later of now and last plus the paced gap, or a clamped set_time.
module pacer_next_departure (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [26:0] now,
  input  logic        valid3,
  input  logic        valid4,
  input  logic        valid5,
  input  logic [11:0] interval3,
  input  logic [15:0] length3,
  input  logic [1:0]  op5,
  input  logic [26:0] last5,          // after forwarding, or the set_time argument
  input  logic [1:0]  op6,
  output logic [26:0] next6
);

  localparam logic [1:0] SCHEDULE = 2'd0;
  localparam logic [1:0] CONFIG = 2'd2;
  localparam logic [1:0] SET_TIME = 2'd3;

  localparam logic [26:0] QUARTER = 27'h200_0000;
  localparam logic [26:0] AGE_THRESHOLD = 27'h100_0000;
  localparam logic [26:0] AGE_LAG = 27'h080_0000;

  // MULTIPLY (S3, S4)
  logic [19:0] product5;

  pacer_multiplier u_multiplier (
    .clk         (clk),
    .scan_en     (scan_en),
    .load_first  (valid3),
    .load_second (valid4),
    .length      (length3),
    .interval    (interval3),
    .product     (product5)
  );

  // BASE AND CLAMP TESTS (S5)
  // A last more than a quarter wrap ahead of now can only be stale, so it counts as past.
  // The clamp tests are prepared here to leave S6 the sum and a 20-bit compare. A schedule is
  // clamped when its gap exceeds the room left up to now + QUARTER.
  logic        schedule5;
  logic [26:0] offset5;
  logic        last_ahead5;
  logic [26:0] absolute5;
  logic [19:0] addend5;
  logic [26:0] room5;
  logic        near5;
  logic        set_high5;
  logic        set_low5;

  assign schedule5 = op5 == SCHEDULE;
  assign offset5 = last5 - now;
  assign last_ahead5 = ~offset5[26] & (offset5[25] ? offset5[24:0] == 25'd0 : offset5[24:0] != 25'd0);
  assign absolute5 = schedule5 & ~last_ahead5 ? now : last5;
  assign addend5 = schedule5 ? product5 : 20'd0;

  assign room5 = now + QUARTER - last5;
  assign near5 = schedule5 & last_ahead5 & room5[25:20] == 6'd0;

  assign set_high5 = ~offset5[26] & offset5[25] & offset5[24:0] != 25'd0;
  assign set_low5 = offset5[26] & ~(offset5[25] & offset5[24]);

  logic [26:0] absolute6;
  logic [19:0] addend6;
  logic [19:0] room6;
  logic        near6;
  logic        set_high6;
  logic        set_low6;
  logic [26:0] now6;

  pacer_gated_register #(.WIDTH(97)) u_stage6 (
    .clk     (clk),
    .rst     (1'b0),
    .scan_en (scan_en),
    .load    (valid5),
    .d       ({absolute5, addend5, room5[19:0], near5, set_high5, set_low5, now}),
    .q       ({absolute6, addend6, room6, near6, set_high6, set_low6, now6})
  );

  // SUM AND CLAMP (S6)
  logic [26:0] sum6;
  logic        clamp_high6;
  logic        clamp_low6;

  assign sum6 = absolute6 + {7'd0, addend6};
  assign clamp_high6 = op6 == SET_TIME ? set_high6 : near6 & addend6 > room6;
  assign clamp_low6 = op6 == SET_TIME & set_low6;

  always_comb begin
    if (op6 == CONFIG) begin
      next6 = now6 - AGE_LAG;
    end else if (clamp_high6) begin
      next6 = now6 + QUARTER;
    end else if (clamp_low6) begin
      next6 = now6 - AGE_THRESHOLD;
    end else begin
      next6 = sum6;
    end
  end

endmodule
