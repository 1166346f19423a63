// Successor select: the earliest eligible slice successor becomes the next departure.
module pacer_successor #(
  parameter int INDEX_WIDTH = 12
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [26:0]              now,
  input  logic [3:0]               succ_valid,
  input  logic [4*27-1:0]          succ_time,
  input  logic [4*INDEX_WIDTH-1:0] succ_flow,
  input  logic                     enable,         // dep_enable and init done
  input  logic                     room,           // departure queue not full
  input  logic [3:0]               blocked,
  output logic                     pick_valid,
  output logic [1:0]               pick_slice,
  output logic [INDEX_WIDTH-1:0]   pick_index,
  output logic [26:0]              pick_time,
  output logic [6:0]               pick_lateness
);

  localparam int IW = INDEX_WIDTH;

  // ELIGIBILITY AND ORDER (stage A)
  logic [3:0]    eligible;
  logic [3:0]    earlier [4];    // earlier[i][j]: slice i strictly earlier than slice j

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_slice
      logic [26:0] due;

      assign due = now - succ_time[27*i +: 27];
      assign eligible[i] = succ_valid[i] & ~due[26];

      for (j = 0; j < 4; j = j + 1) begin : g_pair
        if (i == j) begin : g_self
          assign earlier[i][j] = 1'b0;
        end else begin : g_other
          logic [26:0] gap;

          assign gap = succ_time[27*i +: 27] - succ_time[27*j +: 27];
          assign earlier[i][j] = gap[26];
        end
      end
    end
  endgenerate

  // SUCCESSOR REGISTERS
  logic [3:0]    candidate;
  logic [3:0]    earlier_q [4];
  logic [26:0]   time_q [4];
  logic [IW-1:0] index_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= 4'd0;
    end else begin
      candidate <= eligible;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k = k + 1) begin
      earlier_q[k] <= earlier[k];
      time_q[k] <= succ_time[27*k +: 27];
      index_q[k] <= succ_flow[IW*k +: IW];
    end
  end

  // LATENESS AT THE PICK (stage B)
  // Taken from the registered times, off the late slice outputs, and with now of the pick cycle.
  logic [6:0] lateness [4];

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_late
      logic [26:0] late;

      assign late = now - time_q[i];
      assign lateness[i] = late[25:7] != 19'd0 ? 7'd127 : late[6:0];
    end
  endgenerate

  // PICK (stage B)
  // A slice wins over a lower one only when strictly earlier, and over a higher one unless
  // that one is strictly earlier.
  logic [3:0] open;
  logic [3:0] win;

  assign open = candidate & ~blocked & {4{enable & room}};

  always_comb begin
    for (int a = 0; a < 4; a = a + 1) begin
      win[a] = open[a];
      for (int b = 0; b < 4; b = b + 1) begin
        if (b < a && open[b] && !earlier_q[a][b]) begin
          win[a] = 1'b0;
        end
        if (b > a && open[b] && earlier_q[b][a]) begin
          win[a] = 1'b0;
        end
      end
    end
  end

  // Times more than half a wrap apart have no order, so the lowest open slice then goes.
  logic [3:0] chosen;

  assign chosen = win != 4'd0 ? win : open;

  always_comb begin
    pick_slice = 2'd0;
    for (int a = 3; a >= 0; a = a - 1) begin
      if (chosen[a]) begin
        pick_slice = 2'(a);
      end
    end
  end

  assign pick_valid = |open;
  assign pick_index = index_q[pick_slice];
  assign pick_time = time_q[pick_slice];
  assign pick_lateness = lateness[pick_slice];

endmodule
