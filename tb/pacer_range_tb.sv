`timescale 1ns/1ps

module pacer_range_tb;
  import pacer_model_pkg::*;

  localparam int FLOWS_PER_SLICE = pacer_config_pkg::FLOWS_PER_SLICE;
  localparam bit [26:0] NOW_VALUE = 27'h612_3456;
  localparam int DRAIN_CYCLES = 600;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] CMD_COUNT = 12'h008;
  localparam bit [11:0] DEP_COUNT = 12'h00c;
  localparam bit [11:0] REJECT_COUNT = 12'h010;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;
  logic        dep_valid;
  logic        dep_ready;
  logic [47:0] dep_data;
  logic [26:0] timebase;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  pacer dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .dep_valid (dep_valid),
    .dep_ready (dep_ready),
    .dep_data  (dep_data),
    .timebase  (timebase),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  real period_ns;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #3.3;
    forever #(period_ns * 4.00625) pclk = ~pclk;
  end

  // EXPECTED DEPARTURES
  // Flow IDs are 14-bit values as sent. An out-of-range ID with bit 13 set aliases the
  // in-range flow below it if the top drops bit 13 instead of rejecting the command.
  typedef struct {
    int          flow;
    int unsigned t;
  } departure_t;

  departure_t expected[$];
  departure_t seen[$];
  longint     cycle;
  int         errors;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit [63:0] set_time(int flow, int unsigned t);
    return {CMD_SET_TIME, flow[13:0], 21'd0, t[26:0]};
  endfunction

  function automatic bit [63:0] schedule(int flow, int length);
    return {CMD_SCHEDULE, flow[13:0], length[15:0], 32'd0};
  endfunction

  function automatic bit [63:0] cancel(int flow);
    return {CMD_CANCEL, flow[13:0], 48'd0};
  endfunction

  function automatic bit [63:0] configure(int flow, int code);
    return {CMD_CONFIG, flow[13:0], 36'd0, code[11:0]};
  endfunction

  // MONITOR
  always @(posedge clk) begin
    departure_t d;
    cycle++;
    if (rst_n && dep_valid === 1 && dep_ready) begin
      d.flow = dep_data[47:34];
      d.t = dep_data[33:7];
      seen.push_back(d);
      $display("cycle %0d: departure flow %04h time %07h lateness %0d", cycle, d.flow, d.t, dep_data[6:0]);
      if (dep_data[47] !== 0)
        fail($sformatf("departure %012h has flow bit 13 set", dep_data));
      if (dep_data[6:0] !== sub(NOW_VALUE, d.t))
        fail($sformatf("departure %012h lateness %0d, expected %0d", dep_data, dep_data[6:0], sub(NOW_VALUE, d.t)));
    end
  end

  // COMMAND AND APB DRIVERS
  // Inputs change at the falling edge, away from the gated registers that take them.
  task automatic send(bit [63:0] command);
    int limit;
    @(negedge clk);
    cmd_valid = 1;
    cmd_data = command;
    limit = 0;
    while (cmd_ready !== 1 && limit < 1000) begin
      @(negedge clk);
      limit++;
    end
    if (cmd_ready !== 1)
      fail($sformatf("command %016h not taken", command));
    @(negedge clk);
    cmd_valid = 0;
    cmd_data = '0;
  endtask

  task automatic apb(bit write, bit [11:0] address, bit [31:0] value, output bit [31:0] data);
    int waits;
    @(posedge pclk);
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= value;
    @(posedge pclk);
    penable <= 1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1 && waits < 64) begin
      waits++;
      @(posedge pclk);
    end
    if (pready !== 1 || pslverr !== 0)
      fail($sformatf("APB %s of %03h: pready %b pslverr %b", write ? "write" : "read", address, pready, pslverr));
    data = prdata;
    psel <= 0;
    penable <= 0;
    pwrite <= 0;
  endtask

  task automatic expect_register(bit [11:0] address, int expected_value, string label);
    bit [31:0] data;
    apb(0, address, 0, data);
    if (data !== expected_value)
      fail($sformatf("%s reads %0d, expected %0d", label, data, expected_value));
  endtask

  // SEQUENCE
  int        limit;
  int        rejects;
  int        commands;
  int        found;
  bit [31:0] data;

  initial begin
    rst_n = 0;
    presetn = 0;
    cmd_valid = 0;
    cmd_data = '0;
    dep_ready = 1;
    timebase = NOW_VALUE;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    rejects = 0;
    commands = 0;

    if (FLOWS_PER_SLICE != 2048)
      fail($sformatf("built at %0d flows per slice, this bench needs 2048", FLOWS_PER_SLICE));

    #25;
    presetn = 1;
    #7;
    rst_n = 1;
    limit = 0;
    while (cmd_ready !== 1 && limit < 3000) begin
      @(posedge clk);
      limit++;
    end
    if (cmd_ready !== 1)
      fail("init never done");

    // departures held while the commands land
    apb(1, CTRL, 0, data);

    // in-range flows, the lowest, one that an out-of-range cancel aliases, and the highest
    send(set_time(14'h0001, sub(NOW_VALUE, 40)));
    send(set_time(14'h0005, sub(NOW_VALUE, 30)));
    send(set_time(14'h1fff, sub(NOW_VALUE, 20)));
    commands += 3;
    expected.push_back('{14'h0001, sub(NOW_VALUE, 40)});
    expected.push_back('{14'h0005, sub(NOW_VALUE, 30)});
    expected.push_back('{14'h1fff, sub(NOW_VALUE, 20)});

    // out of range, each of the four opcodes, each aliasing a booked or a free flow
    send(set_time(14'h2001, sub(NOW_VALUE, 100)));
    send(cancel(14'h2005));
    send(schedule(14'h3ffe, 0));
    send(configure(14'h3fff, 5));
    send(set_time(14'h2002, sub(NOW_VALUE, 90)));
    commands += 5;
    rejects += 5;

    apb(1, CTRL, 1, data);
    repeat (DRAIN_CYCLES) @(posedge clk);

    // every expected departure exactly once, nothing else
    foreach (expected[i]) begin
      found = 0;
      foreach (seen[j])
        if (seen[j].flow == expected[i].flow && seen[j].t == expected[i].t)
          found++;
      if (found != 1)
        fail($sformatf("flow %04h at %07h departed %0d times, expected once", expected[i].flow,
                       expected[i].t, found));
    end
    if (seen.size() != expected.size())
      fail($sformatf("%0d departures, expected %0d", seen.size(), expected.size()));

    expect_register(CMD_COUNT, commands, "CMD_COUNT");
    expect_register(REJECT_COUNT, rejects, "REJECT_COUNT");
    expect_register(DEP_COUNT, expected.size(), "DEP_COUNT");

    $display("range: %0d commands, %0d rejected, %0d departures", commands, rejects, seen.size());
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    wait (cycle > 20000);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
