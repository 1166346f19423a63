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

  // BASE (S5)
  // A last more than a quarter wrap ahead of now can only be stale, so it counts as past.
  logic        schedule5;
  logic [26:0] offset5;
  logic        last_ahead5;
  logic [26:0] absolute5;
  logic [26:0] relative5;
  logic [19:0] addend5;

  assign schedule5 = op5 == SCHEDULE;
  assign offset5 = last5 - now;
  assign last_ahead5 = ~offset5[26] & (offset5[25] ? offset5[24:0] == 25'd0 : offset5[24:0] != 25'd0);
  assign absolute5 = schedule5 & ~last_ahead5 ? now : last5;
  assign relative5 = schedule5 ? (last_ahead5 ? offset5 : 27'd0) : offset5;
  assign addend5 = schedule5 ? product5 : 20'd0;

  logic [26:0] absolute6;
  logic [26:0] relative6;
  logic [19:0] addend6;
  logic [26:0] now6;

  pacer_gated_register #(.WIDTH(101)) u_stage6 (
    .clk     (clk),
    .rst     (1'b0),
    .scan_en (scan_en),
    .load    (valid5),
    .d       ({absolute5, relative5, addend5, now}),
    .q       ({absolute6, relative6, addend6, now6})
  );

  // SUM AND CLAMP (S6)
  logic [26:0] sum6;
  logic [26:0] ahead6;
  logic        above6;
  logic        clamp_high6;
  logic        clamp_low6;

  assign sum6 = absolute6 + {7'd0, addend6};
  assign ahead6 = relative6 + {7'd0, addend6};
  assign above6 = ahead6[25] & ahead6[24:0] != 25'd0;

  // schedule compares the unsigned distance, set_time the signed one
  assign clamp_high6 = op6 == SET_TIME ? ~ahead6[26] & above6 : ahead6[26] | above6;
  assign clamp_low6 = op6 == SET_TIME & ahead6[26] & ~(ahead6[25] & ahead6[24]);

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
