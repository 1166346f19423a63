// Flow-table scrubber: one walker per macro that ages stale last values on free read slots.
module pacer_scrubber #(
  parameter int MACROS = 8,
  parameter int FLOW_WIDTH = 14,
  localparam int MB = $clog2(MACROS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    read_slot,
  input  logic [26:0]             now,
  input  logic                    command_read,
  input  logic [MB-1:0]           command_macro,
  input  logic [2:0]              busy_valid,     // commands at S2, S4 and S6
  input  logic [3*FLOW_WIDTH-1:0] busy_flow,
  input  logic [39*MACROS-1:0]    read_data,
  output logic [MACROS-1:0]       scrub_read,
  output logic [11*MACROS-1:0]    walk_address,
  output logic [MACROS-1:0]       pending_valid,
  output logic [11*MACROS-1:0]    pending_address,
  output logic [39*MACROS-1:0]    pending_word,
  output logic [MACROS-1:0]       pending_write,
  output logic                    force_slot,
  output logic [MB-1:0]           force_macro,
  output logic                    age_valid,
  output logic [1:0]              age_slice,
  output logic [FLOW_WIDTH+26:0]  age_data,       // {kind, index, time}
  input  logic                    age_grant
);

  localparam logic [1:0] AGE = 2'd3;
  localparam logic [26:0] AGE_LAG = 27'h080_0000;
  localparam int STARVE_SLOTS = 8192;            // read slots, 2^14 cycles

  logic [26:0] lagged_now;

  assign lagged_now = now - AGE_LAG;

  // AGE REQUEST SELECT
  // The lowest lane with an aged word asks, and every other one replays its word.
  logic [MACROS-1:0] trying;
  logic [MACROS-1:0] granted;
  logic [MB-1:0]     chosen;

  always_comb begin
    chosen = '0;
    for (int m = MACROS - 1; m >= 0; m = m - 1) begin
      if (trying[m]) begin
        chosen = MB'(m);
      end
    end
  end

  // Constant indices avoid a shift cell that a netlist simulator computes wrongly.
  logic [10:0] chosen_address;
  logic [26:0] chosen_time;

  always_comb begin
    chosen_address = '0;
    chosen_time = '0;
    for (int m = 0; m < MACROS; m = m + 1) begin
      if (chosen == MB'(m)) begin
        chosen_address = pending_address[11*m +: 11];
        chosen_time = pending_word[39*m +: 27];
      end
    end
  end

  assign age_valid = |trying;
  assign age_slice = chosen_address[1:0];
  assign age_data = {AGE, chosen_address[10:2], chosen, chosen_time};

  always_comb begin
    granted = '0;
    granted[chosen] = age_grant & age_valid;
  end

  // LANES
  genvar m;
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : g_lane
      logic [10:0] walker;
      logic        fetched;      // read issued last cycle
      logic        try_age;
      logic        retry;
      logic [1:0]  wait_slots;
      logic        free_slot;
      logic        skip;
      logic        aged;
      logic        loadable;
      logic        replay;
      logic [26:0] behind;
      logic [2:0]  match;

      // in-flight commands on this word
      for (genvar k = 0; k < 3; k = k + 1) begin : g_match
        assign match[k] = busy_valid[k]
                        & busy_flow[k*FLOW_WIDTH+2 +: MB] == MB'(m)
                        & {busy_flow[k*FLOW_WIDTH+2+MB +: 9], busy_flow[k*FLOW_WIDTH +: 2]} == walker;
      end

      assign free_slot = enable & read_slot & ~(command_read & command_macro == MB'(m));
      assign skip = |match;
      assign scrub_read[m] = free_slot & ~skip;
      assign walk_address[11*m +: 11] = walker;

      // signed (now - last) above AGE_THRESHOLD
      assign behind = now - read_data[39*m +: 27];
      assign aged = ~behind[26] & (behind[25] | behind[24] & behind[23:0] != 24'd0);
      assign loadable = ~pending_valid[m] | pending_write[m];
      assign replay = retry | try_age & ~granted[m];
      assign trying[m] = try_age;
      assign pending_write[m] = ~read_slot & pending_valid[m] & wait_slots == 2'd0;

      always_ff @(posedge clk) begin
        if (rst) begin
          walker <= 11'd0;
          fetched <= 1'b0;
          try_age <= 1'b0;
          retry <= 1'b0;
        end else begin
          if (replay) begin
            walker <= walker - 11'd1;
          end else if (free_slot) begin
            walker <= walker + 11'd1;
          end
          fetched <= scrub_read[m] & ~replay;
          try_age <= fetched & aged & loadable;
          retry <= fetched & aged & ~loadable;
        end
      end

      // PENDING WRITE
      // The word is written on the write slot seven cycles after its read, the slot that a
      // command would have used, so it never meets a command write.
      always_ff @(posedge clk) begin
        if (rst) begin
          pending_valid[m] <= 1'b0;
          wait_slots <= 2'd0;
        end else if (granted[m]) begin
          pending_valid[m] <= 1'b1;
          wait_slots <= 2'd2;
        end else if (pending_write[m]) begin
          pending_valid[m] <= 1'b0;
        end else if (~read_slot & pending_valid[m]) begin
          wait_slots <= wait_slots - 2'd1;
        end
      end

      pacer_gated_register #(.WIDTH(50)) u_pending (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .load    (fetched & aged & loadable),
        .d       ({walker - 11'd1, read_data[39*m+27 +: 12], lagged_now}),
        .q       ({pending_address[11*m +: 11], pending_word[39*m +: 39]})
      );
    end
  endgenerate

  // STARVATION
  // Consecutive read slots taken by commands on one macro. Only one macro can starve at a time.
  logic [13:0]   starve_count;
  logic [MB-1:0] starve_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      starve_count <= 14'd0;
      starve_macro <= '0;
    end else if (read_slot) begin
      if (!command_read) begin
        starve_count <= 14'd0;
      end else if (command_macro != starve_macro) begin
        starve_count <= 14'd1;
        starve_macro <= command_macro;
      end else if (!force_slot) begin
        starve_count <= starve_count + 14'd1;
      end
    end
  end

  assign force_slot = enable & starve_count == 14'(STARVE_SLOTS);
  assign force_macro = starve_macro;

endmodule
