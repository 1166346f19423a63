`timescale 1ns/1ps

module reset_x_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int SETTLE_EDGES = 4;       // edges of reset before outputs are sampled

  int errors = 0;

  initial $timeformat(-9, 3, " ns", 0);

  task automatic report_unknown(input string name, input logic value);
    errors++;
    if (errors <= 20)
      $error("RESET_X unknown %s = %b at %0t", name, value, $realtime);
  endtask

`ifdef LEVEL_TOP

  // TOP LEVEL
  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 0;
  logic        presetn = 0;
  logic        cmd_valid = 0;
  logic        cmd_ready;
  logic [63:0] cmd_data = '0;
  logic        dep_valid;
  logic        dep_ready = 1;
  logic [47:0] dep_data;
  logic [26:0] timebase = '0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  pacer dut (.*);

  always #0.625 clk = ~clk;

  // pclk is offset so that its edges never meet those of clk
  initial begin
    #3.1;
    forever #5 pclk = ~pclk;
  end

  always @(posedge clk) timebase <= timebase + 27'd1;

  // SAMPLING
  bit check_main = 0;
  bit check_apb = 0;

  always @(negedge clk) begin
    if (check_main) begin
      if ($isunknown(cmd_ready)) report_unknown("cmd_ready", cmd_ready);
      if ($isunknown(dep_valid)) report_unknown("dep_valid", dep_valid);
    end
  end

  always @(negedge pclk) begin
    if (check_apb) begin
      if ($isunknown(pready)) report_unknown("pready", pready);
      if ($isunknown(pslverr)) report_unknown("pslverr", pslverr);
    end
  end

  // APB ACCESS
  logic [31:0] read_data;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits = 0;
    @(posedge pclk);
    psel <= 1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 200);
    if (pready !== 1'b1) begin
      errors++;
      $error("RESET_X APB access to 0x%03h not completed", address);
    end
    read_data = prdata;
    psel <= 0;
    penable <= 0;
    pwrite <= 0;
  endtask

  // The counters reset to 0 behind clock gates that the reset must open.
  task automatic expect_reset_value(input logic [11:0] address, input string name);
    apb_access(0, address, 32'd0);
    if (read_data !== 32'd0) begin
      errors++;
      $error("RESET_X %s reads %h after reset, expected 0", name, read_data);
    end
  endtask

  // COMMANDS
  task automatic send_command(input logic [63:0] command);
    int waits = 0;
    while (cmd_ready !== 1'b1 && waits < 100) begin
      @(posedge clk);
      waits++;
    end
    cmd_valid <= 1;
    cmd_data <= command;
    @(posedge clk);
    while (cmd_ready !== 1'b1 && waits < 100) begin
      @(posedge clk);
      waits++;
    end
    cmd_valid <= 0;
    cmd_data <= '0;
    if (waits >= 100) begin
      errors++;
      $error("RESET_X command %h not accepted", command);
    end
  endtask

  initial begin
    int waits;

    repeat (SETTLE_EDGES) @(posedge pclk);
    check_main = 1;
    check_apb = 1;
    repeat (4) @(posedge pclk);
    presetn <= 1;
    repeat (2) @(posedge pclk);
    @(posedge clk);
    rst_n <= 1;

    // init sweep
    waits = 0;
    while (cmd_ready !== 1'b1 && waits < 3000) begin
      @(posedge clk);
      waits++;
    end
    if (cmd_ready !== 1'b1) begin
      errors++;
      $error("RESET_X cmd_ready not high 3000 cycles after reset");
    end

    expect_reset_value(12'h008, "CMD_COUNT");
    expect_reset_value(12'h00C, "DEP_COUNT");
    expect_reset_value(12'h010, "REJECT_COUNT");
    apb_access(1, 12'h000, 32'd1);
    apb_access(0, 12'h004, 32'd0);
    repeat (IDLE_CYCLES) @(posedge clk);

    // config, then a set_time at now, which departs
    send_command({2'd2, 14'd6, 36'd0, 12'd1});
    send_command({2'd3, 14'd6, 21'd0, timebase});
    send_command({2'd0, 14'd9, 16'd64, 32'd0});
    repeat (IDLE_CYCLES) @(posedge clk);
    apb_access(0, 12'h00C, 32'd0);

    if (errors == 0)
      $display("RESET_X PASS top");
    else
      $display("RESET_X FAIL top, %0d unknown samples", errors);
    $finish;
  end

`else

  // SLICE LEVEL
  localparam int IW = 12;

  logic           clk = 0;
  logic           rst_n = 0;
  logic           op_valid = 0;
  logic           op_ready;
  logic [IW+28:0] op_data = '0;
  logic           op_done;
  logic           succ_valid;
  logic [26:0]    succ_time;
  logic [IW-1:0]  succ_flow;
  logic           scan_en = 0;
  logic [3:0]     scan_in = '0;
  logic [3:0]     scan_out;

  pacer_slice dut (.*);

  always #0.625 clk = ~clk;

  // SAMPLING
  bit check_main = 0;
  int done_count = 0;

  always @(negedge clk) begin
    if (check_main) begin
      if ($isunknown(op_ready)) report_unknown("op_ready", op_ready);
      if ($isunknown(op_done)) report_unknown("op_done", op_done);
      if ($isunknown(succ_valid)) report_unknown("succ_valid", succ_valid);
      // The successor bank sits behind a clock gate that the reset must open, and reads 0 while
      // succ_valid is low.
      if (succ_valid === 1'b0 && (succ_time !== '0 || succ_flow !== '0)) begin
        errors++;
        if (errors <= 20)
          $error("RESET_X succ_time %h succ_flow %h with succ_valid low at %0t", succ_time, succ_flow, $realtime);
      end
    end
  end

  always @(posedge clk) begin
    if (op_done === 1'b1) done_count++;
  end

  task automatic send_op(input logic [1:0] kind, input logic [IW-1:0] index, input logic [26:0] time_value);
    int waits = 0;
    op_valid <= 1;
    op_data <= {kind, index, time_value};
    do begin
      @(posedge clk);
      waits++;
    end while (op_ready !== 1'b1 && waits < 100);
    op_valid <= 0;
    if (waits >= 100) begin
      errors++;
      $error("RESET_X op %0d on %0d not accepted", kind, index);
    end
  endtask

  initial begin
    int waits;

    repeat (SETTLE_EDGES) @(posedge clk);
    check_main = 1;
    repeat (4) @(posedge clk);
    rst_n <= 1;

    // init sweep
    waits = 0;
    while (op_ready !== 1'b1 && waits < 300) begin
      @(posedge clk);
      waits++;
    end
    if (op_ready !== 1'b1) begin
      errors++;
      $error("RESET_X op_ready not high 300 cycles after reset");
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    // set, then clear_if on the same leaf
    send_op(2'd0, 12'd5, 27'd100);
    send_op(2'd2, 12'd5, 27'd100);
    repeat (40) @(posedge clk);
    if (done_count != 2) begin
      errors++;
      $error("RESET_X %0d op_done pulses for 2 ops", done_count);
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    // reset while the slice holds a flow, then the sweep
    send_op(2'd0, 12'd7, 27'd200);
    repeat (40) @(posedge clk);
    if (succ_valid !== 1'b1) begin
      errors++;
      $error("RESET_X succ_valid %b with flow 7 stored", succ_valid);
    end
    rst_n <= 0;
    repeat (4) @(posedge clk);
    rst_n <= 1;
    repeat (IDLE_CYCLES) @(posedge clk);

    if (errors == 0)
      $display("RESET_X PASS slice");
    else
      $display("RESET_X FAIL slice, %0d unknown samples", errors);
    $finish;
  end

`endif

endmodule
