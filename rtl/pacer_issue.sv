// Slice issue: four op queues, their room for commands in flight, and scrubber age ops.
module pacer_issue #(
  parameter int OP_WIDTH = 41,
  parameter int DEPTH = 9
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  accepted,
  input  logic                  rejected,
  input  logic                  cmd_ready,
  input  logic                  push_valid,
  input  logic [1:0]            push_slice,
  input  logic [OP_WIDTH-1:0]   push_data,
  input  logic                  age_valid,
  input  logic [1:0]            age_slice,
  input  logic [OP_WIDTH-1:0]   age_data,
  output logic                  age_grant,
  input  logic                  pick_valid,
  input  logic [1:0]            pick_slice,
  input  logic [OP_WIDTH-1:0]   pick_data,
  output logic [3:0]            op_valid,
  input  logic [3:0]            op_ready,
  output logic [4*OP_WIDTH-1:0] op_data,
  input  logic [3:0]            op_done,
  output logic                  room_ok,
  output logic [3:0]            busy,
  output logic [3:0]            scrub_push
);

  localparam int SW = $clog2(DEPTH + 1);

  // SLACK
  // Free entries minus commands in flight. Every command in flight counts against every
  // queue, because its slice is known only after decode.
  logic [SW-1:0] slack [4];
  logic [SW-1:0] slack_kept [4];
  logic [SW-1:0] slack_next [4];
  logic [3:0]    pop;
  logic [3:0]    deleting;
  logic [3:0]    room;

  assign age_grant = age_valid
                   & slack[age_slice] > SW'(cmd_ready)
                   & ~deleting[age_slice]
                   & ~(push_valid & push_slice == age_slice);

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_slice
      logic push;

      assign scrub_push[q] = age_grant & age_slice == 2'(q);
      assign push = push_valid & push_slice == 2'(q) | scrub_push[q];

      assign slack_kept[q] = slack[q]
                           + SW'(rejected)
                           + SW'(push_valid & push_slice != 2'(q))
                           - SW'(scrub_push[q]);
      assign slack_next[q] = slack_kept[q] + SW'(pop[q]);

      // The op that leaves in this cycle is not counted as room, because op_ready comes late
      // from the slice. cmd_ready can then stay low for one cycle more than needed.
      assign room[q] = slack_kept[q] != '0;

      always_ff @(posedge clk) begin
        if (rst) begin
          slack[q] <= SW'(DEPTH);
        end else begin
          slack[q] <= slack_next[q] - SW'(accepted);
        end
      end

      pacer_slice_queue #(.OP_WIDTH(OP_WIDTH), .DEPTH(DEPTH)) u_queue (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .push        (push),
        .push_data   (scrub_push[q] ? age_data : push_data),
        .delete_load (pick_valid & pick_slice == 2'(q)),
        .delete_data (pick_data),
        .op_valid    (op_valid[q]),
        .op_ready    (op_ready[q]),
        .op_data     (op_data[q*OP_WIDTH +: OP_WIDTH]),
        .op_done     (op_done[q]),
        .pop         (pop[q]),
        .deleting    (deleting[q]),
        .busy        (busy[q])
      );
    end
  endgenerate

  assign room_ok = &room;

endmodule
