// Flow table: read-modify-write of {interval, last} per command, with scrubber and init sweep.
module pacer_flow_table #(
  parameter int FLOW_WIDTH = 14,
  localparam int MACROS = 2 ** (FLOW_WIDTH - 11),
  localparam int MB = FLOW_WIDTH - 11
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [26:0]            now,
  input  logic                   command_valid,
  input  logic [1:0]             command_op,
  input  logic [FLOW_WIDTH-1:0]  command_flow,
  input  logic [26:0]            command_arg,
  output logic                   take,
  output logic                   sweep_done,
  output logic                   push_valid,
  output logic [1:0]             push_slice,
  output logic [FLOW_WIDTH+26:0] push_data,       // {kind, index, time}
  output logic [3:0]             config_near,
  output logic                   age_valid,
  output logic [1:0]             age_slice,
  output logic [FLOW_WIDTH+26:0] age_data,
  input  logic                   age_grant
);

  localparam logic [1:0] CANCEL = 2'd1;
  localparam logic [1:0] CONFIG = 2'd2;
  localparam logic [1:0] SET_TIME = 2'd3;
  localparam logic [1:0] OP_SET = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_AGE = 2'd3;
  localparam logic [26:0] AGE_LAG = 27'h080_0000;

  localparam int FW = FLOW_WIDTH;

  function automatic logic [MB-1:0] macro_of(logic [FW-1:0] flow);
    return flow[2 +: MB];
  endfunction

  function automatic logic [10:0] address_of(logic [FW-1:0] flow);
    return {flow[FW-1 -: 9], flow[1:0]};
  endfunction

  // SLOT PHASE
  // Every macro reads on read slots and writes on the others, so a write never meets a read.
  logic read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // INIT SWEEP
  logic        sweeping;
  logic [10:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_address <= 11'd0;
    end else if (sweeping) begin
      sweeping <= sweep_address != 11'd2047;
      sweep_address <= sweep_address + 11'd1;
    end
  end

  assign sweep_done = ~sweeping;

  // READ SLOT WAIT (C1, S0)
  logic          force_slot;
  logic [MB-1:0] force_macro;
  logic          held;
  logic          issue;
  logic [1:0]    c1_op;
  logic [FW-1:0] c1_flow;
  logic [26:0]   c1_arg;

  assign issue = held & read_slot & ~(force_slot & macro_of(c1_flow) == force_macro);
  assign take = ~held | issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= take ? command_valid : held;
    end
  end

  pacer_gated_register #(.WIDTH(2+FW+27)) u_c1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (take & command_valid),
    .d       ({command_op, command_flow, command_arg}),
    .q       ({c1_op, c1_flow, c1_arg})
  );

  // STAGE VALIDS
  logic [7:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], issue};
    end
  end

  logic [1:0]    s1_op;
  logic [1:0]    s2_op;
  logic [1:0]    s3_op;
  logic [1:0]    s4_op;
  logic [1:0]    s5_op;
  logic [1:0]    s6_op;
  logic [1:0]    s7_op;
  logic [FW-1:0] s1_flow;
  logic [FW-1:0] s2_flow;
  logic [FW-1:0] s3_flow;
  logic [FW-1:0] s4_flow;
  logic [FW-1:0] s5_flow;
  logic [FW-1:0] s6_flow;
  logic [FW-1:0] s7_flow;
  logic [26:0]   s1_arg;
  logic [26:0]   s2_arg;
  logic [15:0]   s3_length;
  logic [38:0]   s2_word;
  logic [38:0]   s3_word;
  logic [38:0]   s4_word;
  logic [38:0]   s5_word;
  logic [38:0]   s6_word;
  logic [38:0]   s7_word;
  logic          s1_hit;
  logic          s3_hit;
  logic          s5_hit;

  // MACROS
  logic [MACROS-1:0]    ram_enable;
  logic [MACROS-1:0]    ram_write;
  logic [11*MACROS-1:0] ram_address;
  logic [39*MACROS-1:0] ram_write_data;
  logic [39*MACROS-1:0] ram_read_data;

  logic [MACROS-1:0]    scrub_read;
  logic [11*MACROS-1:0] walk_address;
  logic [MACROS-1:0]    pending_valid;
  logic [11*MACROS-1:0] pending_address;
  logic [39*MACROS-1:0] pending_word;
  logic [MACROS-1:0]    pending_write;

  genvar m;
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : g_port
      logic command_read;
      logic command_write;

      assign command_read = issue & macro_of(c1_flow) == MB'(m);
      assign command_write = valid[7] & macro_of(s7_flow) == MB'(m);

      assign ram_enable[m] = sweeping | command_read | scrub_read[m] | command_write | pending_write[m];
      assign ram_write[m] = sweeping | command_write | pending_write[m];

      always_comb begin
        if (sweeping) begin
          ram_address[11*m +: 11] = sweep_address;
          ram_write_data[39*m +: 39] = {12'd0, now - AGE_LAG};
        end else if (command_write) begin
          ram_address[11*m +: 11] = address_of(s7_flow);
          ram_write_data[39*m +: 39] = s7_word;
        end else if (pending_write[m]) begin
          ram_address[11*m +: 11] = pending_address[11*m +: 11];
          ram_write_data[39*m +: 39] = pending_word[39*m +: 39];
        end else begin
          ram_address[11*m +: 11] = command_read ? address_of(c1_flow) : walk_address[11*m +: 11];
          ram_write_data[39*m +: 39] = pending_word[39*m +: 39];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(command_write && pending_write[m]));
        end
      end
    end
  endgenerate

  pacer_flow_ram #(.MACROS(MACROS)) u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // SCRUBBER
  pacer_scrubber #(.MACROS(MACROS), .FLOW_WIDTH(FW)) u_scrubber (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .enable          (~sweeping),
    .read_slot       (read_slot),
    .now             (now),
    .command_read    (issue),
    .command_macro   (macro_of(c1_flow)),
    .busy_valid      ({valid[6], valid[4], valid[2]}),
    .busy_flow       ({s6_flow, s4_flow, s2_flow}),
    .read_data       (ram_read_data),
    .scrub_read      (scrub_read),
    .walk_address    (walk_address),
    .pending_valid   (pending_valid),
    .pending_address (pending_address),
    .pending_word    (pending_word),
    .pending_write   (pending_write),
    .force_slot      (force_slot),
    .force_macro     (force_macro),
    .age_valid       (age_valid),
    .age_slice       (age_slice),
    .age_data        (age_data),
    .age_grant       (age_grant)
  );

  // FORWARDING
  // A command misses the writes of the three entries that read before it. The one six cycles
  // ahead is caught from the write port at S1, the intervals of the other two at S2 so that the
  // multiplier starts with the right code, and their last values at S3 and S5 from the write
  // stage. Scrubber words waiting for their write slot are caught at S1.

  // S0: hit on the entry that writes during S1
  pacer_gated_register #(.WIDTH(2+FW+27+1)) u_s1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (issue),
    .d       ({c1_op, c1_flow, c1_arg, valid[6] & s6_flow == c1_flow}),
    .q       ({s1_op, s1_flow, s1_arg, s1_hit})
  );

  // S1: macro data, pending scrubber word, write port
  logic [MB-1:0] s1_macro;
  logic [10:0]   s1_pending_address;
  logic [38:0]   s1_pending_word;
  logic [38:0]   s1_read_word;
  logic          s1_pending_hit;
  logic [38:0]   s1_word;

  assign s1_macro = macro_of(s1_flow);

  // Constant indices avoid a shift cell that a netlist simulator computes wrongly.
  always_comb begin
    s1_pending_address = '0;
    s1_pending_word = '0;
    s1_read_word = '0;
    for (int i = 0; i < MACROS; i = i + 1) begin
      if (s1_macro == MB'(i)) begin
        s1_pending_address = pending_address[11*i +: 11];
        s1_pending_word = pending_word[39*i +: 39];
        s1_read_word = ram_read_data[39*i +: 39];
      end
    end
  end

  assign s1_pending_hit = pending_valid[s1_macro] & s1_pending_address == address_of(s1_flow);

  always_comb begin
    if (s1_hit) begin
      s1_word = s7_word;
    end else if (s1_pending_hit) begin
      s1_word = s1_pending_word;
    end else begin
      s1_word = s1_read_word;
    end
  end

  pacer_gated_register #(.WIDTH(2+FW+27+39)) u_s2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (valid[1]),
    .d       ({s1_op, s1_flow, s1_arg, s1_word}),
    .q       ({s2_op, s2_flow, s2_arg, s2_word})
  );

  // S2: interval from the entries two and four ahead, own code for config
  // From here a set_time carries its time in the last field, and no last is forwarded to it.
  logic [11:0] s2_interval;
  logic [26:0] s2_last;
  logic        s2_forward;

  assign s2_last = s2_op == SET_TIME ? s2_arg : s2_word[26:0];
  assign s2_forward = s2_op != SET_TIME;

  always_comb begin
    if (s2_op == CONFIG) begin
      s2_interval = s2_arg[11:0];
    end else if (valid[4] && s4_flow == s2_flow) begin
      s2_interval = s4_word[38:27];
    end else if (valid[6] && s6_flow == s2_flow) begin
      s2_interval = s6_word[38:27];
    end else begin
      s2_interval = s2_word[38:27];
    end
  end

  pacer_gated_register #(.WIDTH(2+FW+16+39+1)) u_s3 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (valid[2]),
    .d       ({s2_op, s2_flow, s2_arg[15:0], s2_interval, s2_last, s2_forward & valid[6] & s6_flow == s2_flow}),
    .q       ({s3_op, s3_flow, s3_length, s3_word, s3_hit})
  );

  // S3: last from the entry four ahead
  logic [26:0] s3_last;

  assign s3_last = s3_hit ? s7_word[26:0] : s3_word[26:0];

  pacer_gated_register #(.WIDTH(2+FW+39)) u_s4 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (valid[3]),
    .d       ({s3_op, s3_flow, s3_word[38:27], s3_last}),
    .q       ({s4_op, s4_flow, s4_word})
  );

  // S4: hit on the entry two ahead
  pacer_gated_register #(.WIDTH(2+FW+39+1)) u_s5 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (valid[4]),
    .d       ({s4_op, s4_flow, s4_word, s4_op != SET_TIME & valid[6] & s6_flow == s4_flow}),
    .q       ({s5_op, s5_flow, s5_word, s5_hit})
  );

  // S5: last from the entry two ahead
  logic [26:0] s5_last;

  assign s5_last = s5_hit ? s7_word[26:0] : s5_word[26:0];

  pacer_gated_register #(.WIDTH(2+FW+39)) u_s6 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (valid[5]),
    .d       ({s5_op, s5_flow, s5_word[38:27], s5_last}),
    .q       ({s6_op, s6_flow, s6_word})
  );

  // NEXT DEPARTURE (S3 to S6)
  logic [26:0] s6_next;

  pacer_next_departure u_next (
    .clk       (clk),
    .scan_en   (scan_en),
    .now       (now),
    .valid3    (valid[3]),
    .valid4    (valid[4]),
    .valid5    (valid[5]),
    .interval3 (s3_word[38:27]),
    .length3   (s3_length),
    .op5       (s5_op),
    .last5     (s5_last),
    .op6       (s6_op),
    .next6     (s6_next)
  );

  // S6: word to write
  logic [26:0] s6_last;

  assign s6_last = s6_op == CANCEL ? s6_word[26:0] : s6_next;

  pacer_gated_register #(.WIDTH(2+FW+39)) u_s7 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (valid[6]),
    .d       ({s6_op, s6_flow, s6_word[38:27], s6_last}),
    .q       ({s7_op, s7_flow, s7_word})
  );

  // S7: write and slice op
  logic [1:0] s7_kind;

  always_comb begin
    case (s7_op)
      CANCEL:  s7_kind = OP_CLEAR;
      CONFIG:  s7_kind = OP_AGE;
      default: s7_kind = OP_SET;
    endcase
  end

  assign push_valid = valid[7];
  assign push_slice = s7_flow[1:0];
  assign push_data = {s7_kind, s7_flow[FW-1:2], s7_word[26:0]};

  // CONFIG AGE OPS ABOUT TO QUEUE
  always_comb begin
    config_near = '0;
    if (valid[4] && s4_op == CONFIG) begin
      config_near[s4_flow[1:0]] = 1'b1;
    end
    if (valid[5] && s5_op == CONFIG) begin
      config_near[s5_flow[1:0]] = 1'b1;
    end
    if (valid[6] && s6_op == CONFIG) begin
      config_near[s6_flow[1:0]] = 1'b1;
    end
    if (valid[7] && s7_op == CONFIG) begin
      config_near[s7_flow[1:0]] = 1'b1;
    end
  end

endmodule
