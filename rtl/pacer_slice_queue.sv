// Op queue of one slice with its delete register, op issue and in-flight accounting.
module pacer_slice_queue #(
  parameter int OP_WIDTH = 41,
  parameter int DEPTH = 9
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                push,
  input  logic [OP_WIDTH-1:0] push_data,
  input  logic                delete_load,
  input  logic [OP_WIDTH-1:0] delete_data,
  output logic                op_valid,
  input  logic                op_ready,
  output logic [OP_WIDTH-1:0] op_data,
  input  logic                op_done,
  output logic                pop,
  output logic                deleting,
  output logic                busy            // no pick may be taken from this slice
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);
  localparam logic [1:0] OP_AGE = 2'd3;

  // QUEUE
  logic [OP_WIDTH-1:0] entries [DEPTH];
  logic [PW-1:0]       read_pointer;
  logic [PW-1:0]       write_pointer;
  logic [CW-1:0]       count;
  logic [OP_WIDTH-1:0] head;

  // Pointer values past the last entry never occur, and read as zero rather than unknown.
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == PW'(e)) begin
        head = entries[e];
      end
    end
  end

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      pacer_gated_register #(.WIDTH(OP_WIDTH)) u_entry (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .load    (push & write_pointer == PW'(i)),
        .d       (push_data),
        .q       (entries[i])
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer == PW'(DEPTH - 1) ? '0 : read_pointer + PW'(1);
      end
      if (push) begin
        write_pointer <= write_pointer == PW'(DEPTH - 1) ? '0 : write_pointer + PW'(1);
      end
      count <= count + CW'(push) - CW'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count == CW'(DEPTH) && !pop));
    end
  end

  // DELETE REGISTER
  // A departure's clear_if goes ahead of every queued op.
  logic                delete_valid;
  logic [OP_WIDTH-1:0] delete_op;
  logic                transfer;

  assign transfer = op_valid & op_ready;
  assign pop = transfer & ~delete_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      delete_valid <= 1'b0;
    end else if (delete_load) begin
      delete_valid <= 1'b1;
    end else if (transfer) begin
      delete_valid <= 1'b0;
    end
  end

  pacer_gated_register #(.WIDTH(OP_WIDTH)) u_delete (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (delete_load),
    .d       (delete_data),
    .q       (delete_op)
  );

  assign op_valid = delete_valid | count != '0;
  assign op_data = delete_valid ? delete_op : head;

  // OPS IN FLIGHT
  // op_done returns in issue order, so the wait for one op is the number of ops in flight
  // when it was issued.
  logic [3:0]    in_flight;
  logic [3:0]    barrier;
  logic [CW-1:0] ages_queued;
  logic          barrier_issue;

  assign barrier_issue = transfer & (delete_valid | head[OP_WIDTH-1 -: 2] == OP_AGE);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 4'd0;
      barrier <= 4'd0;
      ages_queued <= '0;
    end else begin
      in_flight <= in_flight + 4'(transfer) - 4'(op_done);
      if (barrier_issue) begin
        barrier <= in_flight + 4'd1 - 4'(op_done);
      end else if (op_done && barrier != 4'd0) begin
        barrier <= barrier - 4'd1;
      end
      ages_queued <= ages_queued + CW'(push & push_data[OP_WIDTH-1 -: 2] == OP_AGE)
                                 - CW'(pop & head[OP_WIDTH-1 -: 2] == OP_AGE);
    end
  end

  assign deleting = delete_valid;
  assign busy = delete_valid | barrier != 4'd0 | ages_queued != '0;

endmodule
