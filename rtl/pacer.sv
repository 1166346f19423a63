// Transmit pacing scheduler: flow table, four tree slices and the departure path.
module pacer #(
  parameter int FLOWS_PER_SLICE = pacer_config_pkg::FLOWS_PER_SLICE
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  output logic        dep_valid,
  input  logic        dep_ready,
  output logic [47:0] dep_data,
  input  logic [26:0] timebase,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  localparam int IW = $clog2(FLOWS_PER_SLICE);
  localparam int FW = IW + 2;
  localparam int OP_WIDTH = IW + 29;
  localparam int QUEUE_DEPTH = 9;         // four ops and five commands in flight
  localparam logic [1:0] OP_CLEAR_IF = 2'd2;

  // RESETS
  // Each reset is synchronized into both domains. The copies that cross a domain pass two
  // more flops before any logic uses them.
  logic       main_rst_n_sync;
  logic       main_rst_early;
  logic       main_rst;
  logic [3:0] slice_rst_n;
  logic       apb_rst_n_clk;
  logic [1:0] apb_rst_clk_stages;
  logic       apb_rst_clk;
  logic       apb_rst_n_sync;
  logic       apb_rst;
  logic       main_rst_n_pclk;
  logic [1:0] main_rst_pclk_stages;
  logic       main_rst_pclk;

  lib_reset_sync u_main_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (main_rst_n_sync)
  );

  lib_reset_sync u_apb_reset_clk (
    .clk        (clk),
    .rst_n      (presetn),
    .rst_n_sync (apb_rst_n_clk)
  );

  lib_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_n_sync (apb_rst_n_sync)
  );

  lib_reset_sync u_main_reset_pclk (
    .clk        (pclk),
    .rst_n      (rst_n),
    .rst_n_sync (main_rst_n_pclk)
  );

  // one copy for the top logic and one beside each slice
  always_ff @(posedge clk) begin
    main_rst <= ~main_rst_n_sync;
    slice_rst_n <= {4{main_rst_n_sync}};
    apb_rst_clk_stages <= {apb_rst_clk_stages[0], ~apb_rst_n_clk};
  end

  assign apb_rst_clk = apb_rst_clk_stages[1];

  // The synchronizer output asserts with rst_n, one edge ahead of main_rst. It gates cmd_ready
  // and dep_valid, so that nothing transfers at the first edge after rst_n falls.
  assign main_rst_early = ~main_rst_n_sync;

  always_ff @(posedge pclk) begin
    main_rst_pclk_stages <= {main_rst_pclk_stages[0], ~main_rst_n_pclk};
  end

  assign main_rst_pclk = main_rst_pclk_stages[1];
  assign apb_rst = ~apb_rst_n_sync;

  // TIMEBASE
  logic [26:0] now;

  pacer_timebase u_timebase (
    .clk      (clk),
    .timebase (timebase),
    .now      (now)
  );

  // COMMAND STAGE
  logic          init_done;
  logic          room_ok;
  logic          take;
  logic          command_valid;
  logic [1:0]    command_op;
  logic [FW-1:0] command_flow;
  logic [26:0]   command_arg;
  logic          accepted;
  logic          rejected;

  pacer_command #(.FLOW_WIDTH(FW)) u_command (
    .clk           (clk),
    .rst           (main_rst),
    .early_rst     (main_rst_early),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .init_done     (init_done),
    .room_ok       (room_ok),
    .take          (take),
    .command_valid (command_valid),
    .command_op    (command_op),
    .command_flow  (command_flow),
    .command_arg   (command_arg),
    .accepted      (accepted),
    .rejected      (rejected)
  );

  // FLOW TABLE
  logic                sweep_done;
  logic                push_valid;
  logic [1:0]          push_slice;
  logic [OP_WIDTH-1:0] push_data;
  logic [3:0]          config_near;
  logic                age_valid;
  logic [1:0]          age_slice;
  logic [OP_WIDTH-1:0] age_data;
  logic                age_grant;

  pacer_flow_table #(.FLOW_WIDTH(FW)) u_flow_table (
    .clk           (clk),
    .rst           (main_rst),
    .scan_en       (scan_en),
    .now           (now),
    .command_valid (command_valid),
    .command_op    (command_op),
    .command_flow  (command_flow),
    .command_arg   (command_arg),
    .take          (take),
    .sweep_done    (sweep_done),
    .push_valid    (push_valid),
    .push_slice    (push_slice),
    .push_data     (push_data),
    .config_near   (config_near),
    .age_valid     (age_valid),
    .age_slice     (age_slice),
    .age_data      (age_data),
    .age_grant     (age_grant)
  );

  // SLICE ISSUE
  logic                  pick_valid;
  logic [1:0]            pick_slice;
  logic [IW-1:0]         pick_index;
  logic [26:0]           pick_time;
  logic [6:0]            pick_lateness;
  logic [3:0]            op_valid;
  logic [3:0]            op_ready;
  logic [4*OP_WIDTH-1:0] op_data;
  logic [3:0]            op_done;
  logic [3:0]            busy;
  logic [3:0]            scrub_push;

  pacer_issue #(.OP_WIDTH(OP_WIDTH), .DEPTH(QUEUE_DEPTH)) u_issue (
    .clk        (clk),
    .rst        (main_rst),
    .scan_en    (scan_en),
    .accepted   (accepted),
    .rejected   (rejected),
    .cmd_ready  (cmd_ready),
    .push_valid (push_valid),
    .push_slice (push_slice),
    .push_data  (push_data),
    .age_valid  (age_valid),
    .age_slice  (age_slice),
    .age_data   (age_data),
    .age_grant  (age_grant),
    .pick_valid (pick_valid),
    .pick_slice (pick_slice),
    .pick_data  ({OP_CLEAR_IF, pick_index, pick_time}),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_data    (op_data),
    .op_done    (op_done),
    .room_ok    (room_ok),
    .busy       (busy),
    .scrub_push (scrub_push)
  );

  // SLICES
  logic [3:0]      succ_valid;
  logic [4*27-1:0] succ_time;
  logic [4*IW-1:0] succ_flow;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_slice
      pacer_slice u_slice (
        .clk        (clk),
        .rst_n      (slice_rst_n[q]),
        .op_valid   (op_valid[q]),
        .op_ready   (op_ready[q]),
        .op_data    (op_data[q*OP_WIDTH +: OP_WIDTH]),
        .op_done    (op_done[q]),
        .succ_valid (succ_valid[q]),
        .succ_time  (succ_time[27*q +: 27]),
        .succ_flow  (succ_flow[IW*q +: IW]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[4*q +: 4]),
        .scan_out   (scan_out[4*q +: 4])
      );
    end
  endgenerate

  // top chains are stitched in layout
  assign scan_out[18:16] = 3'd0;

  // INIT DONE
  logic [3:0] slice_ready_seen;
  logic       ctrl_loaded;

  always_ff @(posedge clk) begin
    if (main_rst) begin
      slice_ready_seen <= 4'd0;
      init_done <= 1'b0;
    end else begin
      slice_ready_seen <= slice_ready_seen | op_ready;
      init_done <= sweep_done & (&slice_ready_seen) & ctrl_loaded;
    end
  end

  // SUCCESSOR SELECT
  logic dep_enable;
  logic departure_room;

  pacer_successor #(.INDEX_WIDTH(IW)) u_successor (
    .clk           (clk),
    .rst           (main_rst),
    .now           (now),
    .succ_valid    (succ_valid),
    .succ_time     (succ_time),
    .succ_flow     (succ_flow),
    .enable        (dep_enable & init_done),
    .room          (departure_room),
    .blocked       (busy | config_near | scrub_push),
    .pick_valid    (pick_valid),
    .pick_slice    (pick_slice),
    .pick_index    (pick_index),
    .pick_time     (pick_time),
    .pick_lateness (pick_lateness)
  );

  // DEPARTURE QUEUE
  logic          delivered;
  logic [FW-1:0] pick_flow;

  assign pick_flow = {pick_index, pick_slice};

  pacer_departure_queue #(.WIDTH(48), .DEPTH(8)) u_departures (
    .clk       (clk),
    .rst       (main_rst),
    .early_rst (main_rst_early),
    .scan_en   (scan_en),
    .push      (pick_valid),
    .push_data ({14'(pick_flow), pick_time, pick_lateness}),
    .room      (departure_room),
    .dep_valid (dep_valid),
    .dep_ready (dep_ready),
    .dep_data  (dep_data),
    .delivered (delivered)
  );

  // REGISTERS AND HANDSHAKE
  logic        handshake_pclk_rst;
  logic        handshake_clk_rst;
  logic        start;
  logic        start_write;
  logic [1:0]  start_index;
  logic        start_value;
  logic        handshake_busy;
  logic [31:0] read_value;
  logic        request;
  logic        request_write;
  logic [1:0]  request_index;
  logic        request_value;
  logic [31:0] register_value;
  logic        init_done_pclk;

  assign handshake_pclk_rst = apb_rst | main_rst_pclk;

  pacer_registers u_registers (
    .clk            (clk),
    .rst            (main_rst),
    .apb_rst        (apb_rst_clk),
    .handshake_rst  (handshake_clk_rst),
    .scan_en        (scan_en),
    .now            (now),
    .accepted       (accepted),
    .rejected       (rejected),
    .delivered      (delivered),
    .request        (request),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_value  (request_value),
    .register_value (register_value),
    .dep_enable     (dep_enable),
    .ctrl_loaded    (ctrl_loaded)
  );

  pacer_handshake u_handshake (
    .scan_en        (scan_en),
    .pclk           (pclk),
    .pclk_rst       (handshake_pclk_rst),
    .start          (start),
    .start_write    (start_write),
    .start_index    (start_index),
    .start_value    (start_value),
    .busy           (handshake_busy),
    .read_value     (read_value),
    .clk            (clk),
    .main_rst       (main_rst),
    .apb_rst        (apb_rst_clk),
    .clk_rst        (handshake_clk_rst),
    .request        (request),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_value  (request_value),
    .register_value (register_value)
  );

  lib_sync u_init_done (
    .clk (pclk),
    .d   (init_done),
    .q   (init_done_pclk)
  );

  // APB SLAVE
  pacer_apb u_apb (
    .pclk          (pclk),
    .rst           (apb_rst),
    .handshake_rst (handshake_pclk_rst),
    .scan_en       (scan_en),
    .main_in_reset (main_rst_pclk),
    .init_done     (init_done_pclk),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .start         (start),
    .start_write   (start_write),
    .start_index   (start_index),
    .start_value   (start_value),
    .busy          (handshake_busy),
    .read_value    (read_value)
  );

endmodule
