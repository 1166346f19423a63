`timescale 1ns/1ps

module pacer_tb;
  import pacer_model_pkg::*;

  localparam int FLOWS_PER_SLICE = pacer_config_pkg::FLOWS_PER_SLICE;
  localparam int FW = $clog2(FLOWS_PER_SLICE) + 2;
  localparam int FLOWS = 4 * FLOWS_PER_SLICE;
  localparam int READ_WINDOW = 24;       // cycles from acceptance to the flow-table read, at most
  localparam int PICK_WINDOW = 48;       // cycles from a pick to its delivery with dep_ready high
  localparam int HISTORY = 8192;
  localparam int SWEEP_CYCLES = 2048;
  localparam int INIT_LIMIT = 2400;
  localparam int APB_LIMIT = 64;
  localparam int QUEUE_DEPTH = 8;
  localparam int PICKS_IN_FLIGHT = 4;    // one a slice, which is blocked until its clear_if is done

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] CMD_COUNT = 12'h008;
  localparam bit [11:0] DEP_COUNT = 12'h00c;
  localparam bit [11:0] REJECT_COUNT = 12'h010;
  localparam bit [11:0] NOW = 12'h014;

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
  // pclk runs at 8.0125 main periods (10.016 ns at 1.25 ns) from a 3.3 ns
  // offset, so its edges walk across the clk cycle.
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

  // SCOREBOARD STATE
  typedef enum {EVENT_COMMAND, EVENT_DEPARTURE, EVENT_RESET, EVENT_SWEEP} event_kind_t;

  typedef struct {
    event_kind_t kind;
    bit [63:0]   data;
    longint      cycle;
    longint      stall;
    bit          tight;
    int unsigned now_lo;
    int unsigned now_hi;
  } event_t;

  pacer_model  model;
  event_t      events[$];
  bit [63:0]   commands[$];
  int unsigned history[HISTORY];
  longint      abs_history[HISTORY];     // timebase without the wrap
  longint      abs_now;

  longint      cycle;
  int          errors;
  int unsigned time_value;               // next timebase value
  int          time_step;                // ticks per cycle
  int          time_jitter;              // extra random ticks per cycle, at most
  int          ready_mode;               // 0 high, 1 low, 2 random, 3 pulses
  int          ready_pulses;             // cycles of dep_ready high still to give in mode 3
  bit          hold_commands;
  longint      stall_count;
  longint      ready_run;
  bit          main_in_reset;
  bit          init_done;
  longint      reset_cycle;
  longint      release_cycle;
  int unsigned release_time;
  longint      accepted_count;
  longint      delivered_count;
  longint      delivered_since_reset;
  int          last_departure_slice;
  bit [47:0]   held_data;
  bit          held;
  bit          record;
  longint      accept_cycles[$];
  longint      delivery_cycles[$];
  int          flow_departures[int];     // per flow, since it was cleared by the test
  bit [47:0]   first_departure;
  bit          watch_first;
  bit          logging;
  bit [47:0]   dep_log[$];               // departures in order while logging

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned time_at(longint at);
    if (at < 0)
      at = 0;
    if (cycle - at >= HISTORY - 1)
      at = cycle - HISTORY + 2;
    return history[at % HISTORY];
  endfunction

  function automatic longint abs_at(longint at);
    if (at < 0)
      at = 0;
    if (cycle - at >= HISTORY - 1)
      at = cycle - HISTORY + 2;
    return abs_history[at % HISTORY];
  endfunction

  // COMMAND ENCODING
  function automatic bit [63:0] schedule(int flow, int length);
    return {CMD_SCHEDULE, flow[13:0], length[15:0], 32'd0};
  endfunction

  function automatic bit [63:0] cancel(int flow);
    return {CMD_CANCEL, flow[13:0], 48'd0};
  endfunction

  function automatic bit [63:0] configure(int flow, int code);
    return {CMD_CONFIG, flow[13:0], 36'd0, code[11:0]};
  endfunction

  function automatic bit [63:0] set_time(int flow, int unsigned t);
    return {CMD_SET_TIME, flow[13:0], 21'd0, t[26:0]};
  endfunction

  function automatic int flow_in(int slice, int index);
    return (index << 2) | slice;
  endfunction

  // EVENT PROCESSING
  // The model runs READ_WINDOW cycles behind the ports, so the whole range
  // of now that a command can have read is known when it is applied.
  function automatic void process(event_t e);
    time_range_t now;
    int          flow;
    int unsigned t;
    int unsigned late;
    case (e.kind)
      EVENT_COMMAND: begin
        now.lo = time_at(e.cycle - 1);
        now.hi = time_at(e.cycle + READ_WINDOW);
        void'(model.command(e.data, now, abs_at(e.cycle - 1), e.cycle, e.stall));
      end
      EVENT_DEPARTURE: begin
        flow = e.data[47:34];
        t = e.data[33:7];
        late = e.data[6:0];
        now.hi = time_at(e.cycle);
        now.lo = e.tight ? time_at(e.cycle - PICK_WINDOW) : sub(now.hi, QUARTER);
        if (!model.departure(flow, t, late, now, abs_at(e.cycle), e.cycle, e.stall))
          fail($sformatf("departure at cycle %0d: %s", e.cycle, model.last_error));
      end
      EVENT_RESET:
        model.main_reset(0, 0);
      EVENT_SWEEP: begin
        model.sweep_last.lo = config_last(e.now_lo);
        model.sweep_last.hi = config_last(e.now_hi);
        model.sweep_abs = abs_at(e.cycle) - longint'(AGE_LAG);
        model.sweep_written_abs = abs_at(e.cycle);
      end
    endcase
  endfunction

  function automatic void post(event_kind_t kind, bit [63:0] data);
    event_t e;
    e.kind = kind;
    e.data = data;
    e.cycle = cycle;
    e.stall = stall_count;
    e.tight = ready_run > 64;
    e.now_lo = release_time;
    e.now_hi = history[cycle % HISTORY];
    events.push_back(e);
  endfunction

  // MAIN CLOCK MONITOR AND DRIVER
  always @(posedge clk) begin
    bit [63:0] command;

    cycle++;
    abs_now += sub(timebase, history[(cycle - 1) % HISTORY]);
    if (cycle > 1 && sub(timebase, history[(cycle - 1) % HISTORY]) > 256)
      model.jump_abs = abs_now;
    history[cycle % HISTORY] = timebase;
    abs_history[cycle % HISTORY] = abs_now;

    // reset and init
    // The power-up reset has acted on the outputs only from the fourth edge on, because
    // the state before it is arbitrary. A later reset holds them low from its first edge.
    if (!rst_n) begin
      if (!main_in_reset) begin
        main_in_reset = 1;
        reset_cycle = cycle;
        post(EVENT_RESET, 0);
      end
      init_done = 0;
      if (cycle > 3 && (cmd_ready !== 0 || dep_valid !== 0))
        fail($sformatf("in main reset, edge %0d after rst_n fell: cmd_ready %b dep_valid %b",
                       cycle - reset_cycle + 1, cmd_ready, dep_valid));
    end
    else if (main_in_reset) begin
      main_in_reset = 0;
      release_cycle = cycle;
      release_time = timebase;
    end
    else if (!init_done) begin
      if (dep_valid !== 0)
        fail("dep_valid before init done");
      if (cmd_ready === 1) begin
        init_done = 1;
        $display("cycle %0d: init done %0d cycles after reset release", cycle, cycle - release_cycle);
        if (cycle - release_cycle < SWEEP_CYCLES)
          fail($sformatf("cmd_ready %0d cycles after reset, before the sweep can end", cycle - release_cycle));
        post(EVENT_SWEEP, 0);
        delivered_since_reset = 0;
      end
      else if (cycle - release_cycle > INIT_LIMIT && presetn)
        fail("init not done");
    end

    // command transfer
    if (rst_n && cmd_valid && cmd_ready === 1) begin
      if (!init_done)
        fail("command accepted before init done");
      command = commands.pop_front();
      post(EVENT_COMMAND, command);
      accepted_count++;
      if (record)
        accept_cycles.push_back(cycle);
    end

    // departure transfer
    if (rst_n && dep_valid === 1) begin
      if (held && dep_data !== held_data)
        fail($sformatf("dep_data changed from %012h to %012h while dep_ready was low", held_data, dep_data));
      if (dep_ready) begin
        post(EVENT_DEPARTURE, {16'd0, dep_data});
        delivered_count++;
        delivered_since_reset++;
        last_departure_slice = dep_data[35:34];
        if (flow_departures.exists(dep_data[47:34]))
          flow_departures[dep_data[47:34]]++;
        else
          flow_departures[dep_data[47:34]] = 1;
        if (logging)
          dep_log.push_back(dep_data);
        if (watch_first) begin
          first_departure = dep_data;
          watch_first = 0;
        end
        if (record)
          delivery_cycles.push_back(cycle);
        held = 0;
      end
      else begin
        stall_count++;
        held = 1;
        held_data = dep_data;
      end
    end
    else begin
      if (dep_valid === 1'bx)
        fail("dep_valid unknown");
      held = 0;
    end
    ready_run = dep_ready ? ready_run + 1 : 0;

    while (events.size() > 0 && events[0].cycle <= cycle - READ_WINDOW - 1)
      process(events.pop_front());

    // drive
    cmd_valid <= commands.size() > 0 && !hold_commands;
    cmd_data  <= commands.size() > 0 ? commands[0] : 64'd0;
    case (ready_mode)
      0: dep_ready <= 1;
      1: dep_ready <= 0;
      3: begin
        dep_ready <= ready_pulses > 0;
        if (ready_pulses > 0)
          ready_pulses--;
      end
      default: dep_ready <= $urandom_range(3) != 0;
    endcase
    timebase <= time_value[26:0];
    time_value = add(time_value, time_step + (time_jitter > 0 ? $urandom_range(time_jitter) : 0));
  end

  // APB MONITOR
  // The power-up APB reset has acted from the third pclk edge on.
  int pclk_edges;

  always @(posedge pclk) begin
    pclk_edges++;
    if (pclk_edges >= 3) begin
      if (!presetn && pready !== 0)
        fail("pready high while presetn is low");
      if (pready !== 1 && (pslverr !== 0 || prdata !== 0))
        fail($sformatf("pslverr %b prdata %08h while pready is low, presetn %b", pslverr, prdata, presetn));
    end
  end

  // APB MASTER
  task automatic apb(bit write, bit [11:0] address, bit [31:0] value,
                     output bit [31:0] data, output bit error, output int waits);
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
    while (pready !== 1 && waits < APB_LIMIT) begin
      waits++;
      @(posedge pclk);
    end
    if (pready !== 1)
      fail($sformatf("APB %s of %03h not answered", write ? "write" : "read", address));
    data = prdata;
    error = pslverr;
    psel <= 0;
    penable <= 0;
    pwrite <= 0;
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    int waits;
    apb(0, address, 0, data, error, waits);
    if (error)
      fail($sformatf("read of %03h answered pslverr", address));
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    bit        error;
    int        waits;
    apb(1, address, value, data, error, waits);
    if (error)
      fail($sformatf("write of %03h answered pslverr", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string label);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", label, address, data, expected));
  endtask

  task automatic expect_error(bit write, bit [11:0] address, string label);
    bit [31:0] data;
    bit        error;
    int        waits;
    apb(write, address, 32'hffff_ffff, data, error, waits);
    if (!error || data !== 0 || waits != 0)
      fail($sformatf("%s: pslverr %b prdata %08h after %0d wait states", label, error, data, waits));
  endtask

  // Reads of the main-domain registers back to back, with psel held between them. pwdata
  // cycles through 0, a value with bit 0 clear and values with bit 0 set, so that a read
  // taken for a CTRL write would show either way.
  task automatic read_burst(int count);
    bit [11:0] address;
    int        waits;
    @(posedge pclk);
    for (int i = 0; i < count; i++) begin
      case (i % 4)
        0: address = CMD_COUNT;
        1: address = DEP_COUNT;
        2: address = REJECT_COUNT;
        default: address = NOW;
      endcase
      psel <= 1;
      penable <= 0;
      pwrite <= 0;
      paddr <= address;
      case (i % 3)
        0: pwdata <= 0;
        1: pwdata <= 32'hffff_fffe;
        default: pwdata <= $urandom | 1;
      endcase
      @(posedge pclk);
      penable <= 1;
      waits = 0;
      @(posedge pclk);
      while (pready !== 1 && waits < APB_LIMIT) begin
        waits++;
        @(posedge pclk);
      end
      if (pready !== 1)
        fail($sformatf("read of %03h in a burst not answered", address));
      else if (pslverr)
        fail($sformatf("read of %03h in a burst answered pslverr", address));
    end
    psel <= 0;
    penable <= 0;
    pwdata <= 0;
  endtask

  // Accesses in a row, with idle cycles (psel low) between them and setup cycles (penable low)
  // ahead of each access phase. With no idle cycle psel stays high from one access to the next.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] value;
    bit [31:0] expected;
    bit        error;
    bit        at_once;
  } access_t;

  function automatic access_t access(bit write, bit [11:0] address, bit [31:0] value, bit [31:0] expected,
                                     bit error, bit at_once);
    access_t a;
    a.write = write;
    a.address = address;
    a.value = value;
    a.expected = expected;
    a.error = error;
    a.at_once = at_once;
    return a;
  endfunction

  task automatic apb_chain(access_t accesses[$], int idle, int setup, string label);
    access_t a;
    int      waits;
    string   kind;
    string   rule;
    @(posedge pclk);
    foreach (accesses[i]) begin
      a = accesses[i];
      kind = "read";
      if (a.write)
        kind = "write";
      rule = "";
      if (a.at_once)
        rule = " with none";
      psel <= 1;
      penable <= 0;
      pwrite <= a.write;
      paddr <= a.address;
      pwdata <= a.value;
      repeat (setup) @(posedge pclk);
      penable <= 1;
      waits = 0;
      @(posedge pclk);
      while (pready !== 1 && waits < APB_LIMIT) begin
        waits++;
        @(posedge pclk);
      end
      if (pready !== 1)
        fail($sformatf("%s, access %0d: %s of %03h not answered", label, i, kind, a.address));
      else if (pslverr !== a.error || ((!a.write || a.error) && prdata !== a.expected) || (a.at_once && waits != 0))
        fail($sformatf("%s, access %0d: %s of %03h answered pslverr %b prdata %08h after %0d wait states, expected %b %08h%s",
                       label, i, kind, a.address, pslverr, prdata, waits, a.error, a.expected, rule));
      if (idle > 0 || i == accesses.size() - 1) begin
        psel <= 0;
        penable <= 0;
        pwrite <= 0;
        pwdata <= 0;
        repeat (idle) @(posedge pclk);
      end
    end
  endtask

  // HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_commands();
    int limit;
    limit = 0;
    while ((commands.size() > 0 || cmd_valid) && limit < 400000) begin
      @(posedge clk);
      limit++;
    end
    if (commands.size() > 0)
      fail("commands not taken");
  endtask

  task automatic wait_init();
    int limit;
    limit = 0;
    while (!init_done && limit < 3 * INIT_LIMIT) begin
      @(posedge clk);
      limit++;
    end
    if (!init_done)
      fail("init never done");
  endtask

  task automatic settle();
    cycles(READ_WINDOW + PICK_WINDOW + 8);
  endtask

  // Every booked time due by margin ticks must have departed.
  task automatic expect_drained(int limit_cycles, int unsigned margin, string label);
    string report;
    int    count;
    for (int i = 0; i < limit_cycles; i += 64) begin
      cycles(64);
      if (model.missing(abs_at(cycle) - margin, report) == 0 && events.size() == 0)
        break;
    end
    settle();
    count = model.missing(abs_at(cycle) - margin, report);
    if (count > 0)
      fail($sformatf("%s: %0d due flows never departed:%s", label, count, report));
  endtask

  task automatic expect_counters(string label);
    wait_commands();
    settle();
    cycles(200);
    expect_register(CMD_COUNT, model.accepted_commands, label);
    expect_register(REJECT_COUNT, model.rejected_commands, label);
    expect_register(DEP_COUNT, delivered_since_reset, label);
  endtask

  task automatic freeze_time(int unsigned value);
    time_step = 0;
    time_jitter = 0;
    time_value = value & TIME_MASK;
    cycles(READ_WINDOW + 4);
  endtask

  task automatic run_time(int step, int jitter);
    time_step = step;
    time_jitter = jitter;
  endtask

  function automatic int unsigned current_time();
    return timebase;
  endfunction

  function automatic bit [63:0] random_command(int flow, int unsigned now, bit with_rejects = 1);
    int pick;
    pick = $urandom_range(with_rejects ? 99 : 89);
    if (pick < 40)
      return schedule(flow, $urandom_range(1500));
    if (pick < 60)
      return set_time(flow, sub(add(now, $urandom_range(2000)), $urandom_range(1 << 16)));
    if (pick < 72)
      return cancel(flow);
    if (pick < 90)
      return configure(flow, $urandom_range(63));
    return rejected_command(flow);
  endfunction

  function automatic bit [63:0] rejected_command(int flow);
    bit [63:0] command;
    int        bit_index;
    case ($urandom_range(3))
      0: begin command = schedule(flow, 100); bit_index = $urandom_range(31); end
      1: begin command = cancel(flow); bit_index = $urandom_range(47); end
      2: begin command = configure(flow, 7); bit_index = 12 + $urandom_range(35); end
      default: begin command = set_time(flow, 0); bit_index = 27 + $urandom_range(20); end
    endcase
    command[bit_index] = 1;
    return command;
  endfunction

  // TESTS
  // Backlog of due flows, then commands at full rate with departures
  task automatic test_workload();
    int          flow;
    int          window;
    int          first;
    int          last;
    int          count;
    real         per_command;
    real         per_departure;

    run_time(2, 2);
    apb_write(CTRL, 0);
    for (int i = 0; i < 1600; i++)
      commands.push_back(set_time($urandom_range(FLOWS - 1), sub(current_time(), 1000 + $urandom_range(1 << 18))));
    wait_commands();
    settle();
    apb_write(CTRL, 1);
    cycles(100);

    // steady state: every command queued ahead, a fifth aimed at the slice that just departed
    window = 6000;
    for (int i = 0; i < window / 2 + 400; i++) begin
      if (i % 5 == 0)
        flow = flow_in(last_departure_slice, $urandom_range(FLOWS_PER_SLICE - 1));
      else
        flow = $urandom_range(FLOWS - 1);
      commands.push_back(random_command(flow, add(current_time(), i * 4)));
    end
    record = 1;
    wait_commands();
    record = 0;

    count = accept_cycles.size();
    first = 200;
    last = count - 200;
    per_command = real'(accept_cycles[last] - accept_cycles[first]) / real'(last - first);
    count = 0;
    foreach (delivery_cycles[i])
      if (delivery_cycles[i] >= accept_cycles[first] && delivery_cycles[i] < accept_cycles[last])
        count++;
    per_departure = count > 0 ? real'(accept_cycles[last] - accept_cycles[first]) / real'(count) : 1.0e9;
    $display("FIGURE cycles_per_command %0.3f", per_command);
    $display("FIGURE cycles_per_departure %0.3f", per_departure);
    if (per_command > 2.0)
      fail($sformatf("cycles_per_command %0.3f above 2.0", per_command));
    if (per_departure > 5.0)
      fail($sformatf("cycles_per_departure %0.3f above 5.0", per_departure));
    $display("workload: %0d departures in the window, %0d flows still booked", count, model.booked());

    run_time(8, 0);
    expect_drained(40000, 0, "workload drain");
    expect_counters("after the workload");
  endtask

  // Commands on one flow and one macro, close together
  task automatic test_hazards();
    int unsigned t;
    int          flow;
    bit [63:0]   command;

    // R2: random gaps of 2 to 5 cycles between commands to flows of macro 3
    run_time(1, 3);
    apb_write(CTRL, 1);
    for (int i = 0; i < 1500; i++) begin
      flow = ($urandom_range(511) << 5) | (3 << 2) | $urandom_range(3);
      if (i % 3 == 0)
        flow = (flow & ~32'h1e0) | ($urandom_range(1) << 5);
      commands.push_back(random_command(flow, current_time()));
      wait_commands();
      cycles($urandom_range(4));
    end
    expect_drained(20000, 0, "one macro with gaps");

    // R3: back-to-back pairs on one flow with now frozen, so every time is exact
    apb_write(CTRL, 0);
    freeze_time(27'h2ab_cdef);
    t = 27'h2ab_cdef;
    commands.push_back(configure(100, 100));
    commands.push_back(schedule(100, 256));
    commands.push_back(schedule(101, 512));
    commands.push_back(configure(101, 200));
    commands.push_back(configure(102, 64));
    commands.push_back(schedule(102, 1024));
    commands.push_back(cancel(102));
    commands.push_back(configure(103, 16));
    commands.push_back(schedule(103, 256));
    commands.push_back(schedule(103, 256));
    commands.push_back(configure(104, 4000));
    commands.push_back(schedule(104, 65535));
    commands.push_back(schedule(104, 65535));
    wait_commands();
    settle();
    apb_write(CTRL, 1);
    run_time(1, 0);
    cycles(2000);
    run_time(256, 0);
    cycles(7000);
    run_time(4, 0);
    expect_drained(4000, 0, "back-to-back pairs");
    if (flow_departures.exists(102))
      fail("flow 102 departed after schedule then cancel");
    if (!flow_departures.exists(100) || flow_departures[100] != 1)
      fail("config then schedule: flow 100 did not depart once");

    // the same pairs with gaps of 0 to 8 cycles against a moving now
    run_time(3, 2);
    for (int gap = 0; gap < 9; gap++)
      for (int k = 0; k < 6; k++) begin
        flow = flow_in(k % 4, 200 + 16 * gap + k);
        case (k % 3)
          0: begin commands.push_back(configure(flow, 50)); command = schedule(flow, 300); end
          1: begin commands.push_back(schedule(flow, 300)); command = configure(flow, 50); end
          default: begin commands.push_back(schedule(flow, 300)); command = cancel(flow); end
        endcase
        wait_commands();
        cycles(gap);
        commands.push_back(command);
        wait_commands();
      end
    expect_drained(10000, 0, "pairs with gaps");

    // R3 scrubber slot right after a schedule: free slots everywhere, now fast
    run_time(256, 0);
    for (int i = 0; i < 400; i++) begin
      commands.push_back(schedule($urandom_range(FLOWS - 1), $urandom_range(2000)));
      wait_commands();
      cycles($urandom_range(6));
    end
    run_time(16, 0);
    expect_drained(20000, 0, "schedules among scrubber slots");
    expect_counters("after hazards");
    same_time_twice();
    expect_counters("after one time booked twice");
  endtask

  // One time booked twice on a leaf, and set_time against cancel. Sixteen neighbouring flows
  // in three places of every slice take both ops in every lane of two leaf words. The two
  // commands of a flow go back to back, a whole pass apart, or interleaved with a neighbour's.
  function automatic bit [63:0] twice_command(int variant, int step, int flow, int unsigned t);
    case (variant)
      1: return step == 0 ? set_time(flow, t) : schedule(flow, 1 + flow % 1000);
      2: return schedule(flow, 1 + flow % 1000);
      4: return step == 0 ? set_time(flow, t) : cancel(flow);
      5: return step == 0 ? cancel(flow) : set_time(flow, t);
      default: return set_time(flow, t);
    endcase
  endfunction

  task automatic same_time_twice();
    string       labels[6] = '{"set_time twice", "set_time then a schedule to now", "two schedules to now",
                               "set_time twice ahead of now", "set_time then cancel", "cancel then set_time"};
    int          starts[3] = '{320, FLOWS_PER_SLICE / 2 - 8, FLOWS_PER_SLICE - 16};
    int          flows[$];
    int unsigned booked[int];
    int          count[int];
    int          flow;
    int          limit;
    int unsigned n;
    int unsigned t;
    bit [47:0]   d;

    apb_write(CTRL, 0);
    n = time_value;
    freeze_time(n);
    for (int s = 0; s < 4; s++)
      foreach (starts[b])
        for (int k = 0; k < 16; k++)
          flows.push_back(flow_in(s, starts[b] + k));
    // interval 0, so that a schedule lands on now
    foreach (flows[i])
      commands.push_back(configure(flows[i], 0));
    wait_commands();
    settle();

    for (int variant = 0; variant < 6; variant++) begin
      booked.delete();
      foreach (flows[i]) begin
        case (variant)
          1, 2: t = n;
          3: t = add(n, 64 + 3 * i);
          default: t = sub(n, 1 + 7 * i);
        endcase
        booked[flows[i]] = t;
      end
      if (variant == 3)
        apb_write(CTRL, 1);
      logging = 1;
      dep_log.delete();
      for (int i = 0; i < flows.size(); i += 16)
        case ((i / 16) % 3)
          0: for (int k = 0; k < 16; k++)
               for (int step = 0; step < 2; step++)
                 commands.push_back(twice_command(variant, step, flows[i + k], booked[flows[i + k]]));
          1: for (int step = 0; step < 2; step++)
               for (int k = 0; k < 16; k++)
                 commands.push_back(twice_command(variant, step, flows[i + k], booked[flows[i + k]]));
          default: for (int k = 0; k < 16; k += 2)
                     for (int step = 0; step < 2; step++) begin
                       commands.push_back(twice_command(variant, step, flows[i + k], booked[flows[i + k]]));
                       commands.push_back(twice_command(variant, step, flows[i + k + 1], booked[flows[i + k + 1]]));
                     end
        endcase
      wait_commands();
      settle();

      if (variant == 3) begin
        if (dep_log.size() != 0)
          fail($sformatf("%s: %0d departures before the time was due", labels[variant], dep_log.size()));
        run_time(4, 0);
        cycles(200);
        n = time_value;
        freeze_time(n);
      end
      else
        apb_write(CTRL, 1);
      limit = 0;
      while (variant != 4 && dep_log.size() < flows.size() && limit < 100) begin
        cycles(64);
        limit++;
      end
      settle();
      cycles(200);
      logging = 0;

      count.delete();
      foreach (dep_log[k]) begin
        d = dep_log[k];
        flow = d[47:34];
        if (!booked.exists(flow))
          continue;
        count[flow] = count.exists(flow) ? count[flow] + 1 : 1;
        if (d[33:7] != booked[flow])
          fail($sformatf("%s: flow %0d departed at %07h, booked at %07h", labels[variant], flow, d[33:7], booked[flow]));
      end
      foreach (flows[i]) begin
        flow = flows[i];
        if (variant == 4 && count.exists(flow))
          fail($sformatf("%s: flow %0d departed %0d times, expected never", labels[variant], flow, count[flow]));
        else if (variant != 4 && (!count.exists(flow) || count[flow] != 1))
          fail($sformatf("%s: flow %0d departed %0d times at %07h, expected once", labels[variant], flow,
                         count.exists(flow) ? count[flow] : 0, booked[flow]));
      end
      apb_write(CTRL, 0);
    end
    apb_write(CTRL, 1);
    run_time(4, 0);
    expect_drained(4000, 0, "one time booked twice");
  endtask

  // Reset order, R11, selection, lateness, config against waiting leaves,
  // age against clear_if, rejected commands, register rules and config against a pick
  task automatic test_sweep();
    int unsigned t;
    int          flow;
    bit [31:0]   data;
    int unsigned value;
    int unsigned aged_lo;
    int unsigned aged_hi;
    longint      config_cycle;
    bit [47:0]   d;
    int          picked_first;
    int          aged_first;
    int          spacing;
    int          closest;
    int          widest;

    // R11: now in the upper half since reset, schedule before any config
    t = time_value;
    if (!init_done)
      wait_init();
    commands.push_back(schedule(flow_in(2, 77), 5000));
    commands.push_back(schedule(flow_in(1, 78), 0));
    wait_commands();
    settle();
    watch_first = 1;
    apb_write(CTRL, 1);
    settle();
    cycles(100);
    if (!flow_departures.exists(flow_in(2, 77)) || !flow_departures.exists(flow_in(1, 78)))
      fail("R11: schedule before config did not depart at now");
    if (first_departure[33:7] != t || first_departure[6:0] != 0 || first_departure[35:34] != 1)
      fail($sformatf("R11: first departure %012h, expected slice 1 at %07h with lateness 0", first_departure, t));

    // selection: earliest eligible first, lower slice on a tie, exact lateness
    apb_write(CTRL, 0);
    t = add(t, 1000);
    freeze_time(t);
    commands.push_back(set_time(flow_in(3, 5), sub(t, 10)));
    commands.push_back(set_time(flow_in(1, 6), sub(t, 10)));
    commands.push_back(set_time(flow_in(2, 7), sub(t, 10)));
    commands.push_back(set_time(flow_in(0, 8), sub(t, 9)));
    wait_commands();
    settle();
    watch_first = 1;
    apb_write(CTRL, 1);
    settle();
    if (first_departure != {14'(flow_in(1, 6)), 27'(sub(t, 10)), 7'd10})
      fail($sformatf("tie: first departure %012h, expected flow %0d at %07h lateness 10",
                     first_departure, flow_in(1, 6), sub(t, 10)));

    // set_time clamped below, lateness saturated
    commands.push_back(set_time(flow_in(0, 9), sub(t, 1 << 25)));
    wait_commands();
    settle();
    if (!flow_departures.exists(flow_in(0, 9)))
      fail("set_time clamped below did not depart");

    // second review case 2: config raises a leaf waiting far behind to now - AGE_LAG
    apb_write(CTRL, 0);
    for (int i = 0; i < 8; i++) begin
      commands.push_back(set_time(flow_in(i % 4, 300 + i), sub(t, AGE_THRESHOLD)));
      commands.push_back(set_time(flow_in(i % 4, 400 + i), sub(t, 1000)));
    end
    wait_commands();
    cycles(50);
    for (int i = 0; i < 8; i++) begin
      commands.push_back(configure(flow_in(i % 4, 300 + i), 9));
      commands.push_back(configure(flow_in(i % 4, 400 + i), 9));
    end
    wait_commands();
    settle();
    apb_write(CTRL, 1);
    settle();
    cycles(200);
    for (int i = 0; i < 8; i++)
      if (!flow_departures.exists(flow_in(i % 4, 300 + i)) || !flow_departures.exists(flow_in(i % 4, 400 + i)))
        fail($sformatf("config against a waiting leaf: flow %0d or %0d missing", flow_in(i % 4, 300 + i),
                       flow_in(i % 4, 400 + i)));

    // second review case 1: config (age) lands around the pick of the same flow
    run_time(0, 0);
    for (int gap = 0; gap < 40; gap++) begin
      flow = flow_in(gap % 4, 600 + gap);
      commands.push_back(set_time(flow, sub(t, AGE_THRESHOLD)));
      wait_commands();
      cycles(gap);
      commands.push_back(configure(flow, 3));
      wait_commands();
    end
    settle();
    cycles(300);
    for (int gap = 0; gap < 40; gap++)
      if (!flow_departures.exists(flow_in(gap % 4, 600 + gap)))
        fail($sformatf("age against clear_if: flow %0d never departed", flow_in(gap % 4, 600 + gap)));

    // rejected commands do nothing but count
    for (int i = 0; i < 200; i++)
      commands.push_back(rejected_command($urandom_range(FLOWS - 1)));
    commands.push_back({CMD_SET_TIME, 14'd5, 21'd1, t[26:0]});
    commands.push_back({CMD_SCHEDULE, 14'd6, 16'd10, 5'd1, 27'd0});
    wait_commands();
    settle();
    cycles(200);
    expect_counters("rejects");

    // register rules
    expect_register(NOW, t, "NOW with a frozen timebase");
    expect_register(STATUS, 32'h1, "STATUS after init");
    expect_register(CTRL, 32'h1, "CTRL");
    expect_error(1, STATUS, "write to STATUS");
    expect_error(1, CMD_COUNT, "write to CMD_COUNT");
    expect_error(1, NOW, "write to NOW");
    expect_error(0, 12'h018, "read of 0x018");
    expect_error(1, 12'h018, "write of 0x018");
    expect_error(0, 12'hffc, "read of 0xffc");
    expect_register(CTRL, 32'h1, "CTRL after rejected writes");
    expect_counters("after register rules");

    // config against a pick of the same flow: the age op lands at every offset around the
    // pick, in each slice, with now frozen, slow and fast. With now moving, the set_time
    // goes 5000 ticks behind now - AGE_LAG instead of to the clamp, so that the scrubber
    // finds the word fresh and the only aged time is the config's.
    picked_first = 0;
    aged_first = 0;
    closest = 1000;
    widest = 0;
    record = 1;
    logging = 1;
    for (int step = 0; step < 3; step++) begin
      case (step)
        0: run_time(0, 0);
        1: run_time(2, 2);
        default: run_time(256, 0);
      endcase
      for (int s = 0; s < 4; s++)
        for (int gap = 0; gap <= 38; gap++) begin
          flow = flow_in(s, 1600 + 40 * step + gap);
          value = step == 0 ? sub(current_time(), AGE_THRESHOLD) : sub(current_time(), AGE_LAG + 5000);
          accept_cycles.delete();
          dep_log.delete();
          commands.push_back(set_time(flow, step == 0 ? sub(value, 1000) : value));
          wait_commands();
          cycles(gap);
          commands.push_back(configure(flow, gap));
          wait_commands();
          cycles(READ_WINDOW + PICK_WINDOW + 24);
          config_cycle = accept_cycles[$];
          spacing = config_cycle - accept_cycles[0];
          closest = spacing < closest ? spacing : closest;
          widest = spacing > widest ? spacing : widest;
          aged_lo = sub(time_at(config_cycle - 1), AGE_LAG);
          aged_hi = sub(time_at(config_cycle + READ_WINDOW), AGE_LAG);
          if (dep_log.size() != 1) begin
            fail($sformatf("config %0d cycles after set_time on flow %0d: %0d departures, expected one",
                           spacing, flow, dep_log.size()));
            continue;
          end
          d = dep_log[0];
          if (d[47:34] == flow && d[33:7] == value && d[6:0] == 127)
            picked_first++;
          else if (d[47:34] == flow && sub(d[33:7], aged_lo) <= sub(aged_hi, aged_lo) && d[6:0] == 127)
            aged_first++;
          else
            fail($sformatf("config %0d cycles after set_time on flow %0d: departure %012h, expected time %07h or %07h..%07h with lateness 127",
                           spacing, flow, d, value, aged_lo, aged_hi));
        end
    end
    cycles(200);
    if (dep_log.size() > 1)
      fail($sformatf("config against a pick: %0d departures after the last flow", dep_log.size() - 1));
    record = 0;
    logging = 0;
    $display("config against a pick, %0d to %0d cycles apart: %0d departed at the set_time value, %0d at the aged time",
             closest, widest, picked_first, aged_first);
    expect_counters("after config against a pick");

    // config whose age op carries the leaf's own time, on every lane of two leaf words in
    // each slice: the leaf is neither raised nor cleared, and departs once at that time
    apb_write(CTRL, 0);
    t = time_value;
    freeze_time(t);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 16; i++)
        commands.push_back(set_time(flow_in(s, 2200 + i), sub(t, AGE_LAG)));
    wait_commands();
    settle();
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 16; i++)
        commands.push_back(configure(flow_in(s, 2200 + i), 1 + i));
    wait_commands();
    settle();
    dep_log.delete();
    logging = 1;
    apb_write(CTRL, 1);
    settle();
    cycles(400);
    logging = 0;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 16; i++) begin
        flow = flow_in(s, 2200 + i);
        picked_first = 0;
        foreach (dep_log[k])
          if (dep_log[k][47:34] == flow) begin
            picked_first++;
            if (dep_log[k][33:7] != sub(t, AGE_LAG) || dep_log[k][6:0] != 127)
              fail($sformatf("config at the leaf's own time: flow %0d departed %012h, expected time %07h with lateness 127",
                             flow, dep_log[k], sub(t, AGE_LAG)));
          end
        if (picked_first != 1)
          fail($sformatf("config at the leaf's own time: flow %0d departed %0d times, expected once", flow, picked_first));
      end
    expect_counters("after config at the leaf's own time");
  endtask

  // R6 and both set_time clamps: departures held past half a wrap at 256 ticks a cycle.
  // The hold is a full departure queue for a quarter wrap and then dep_enable low for
  // another, so both kinds of hold are crossed by one half wrap. The clamped set_time
  // commands go in at the middle, with now frozen, and become due just before release.
  task automatic test_hold();
    int unsigned t;
    longint      hold_start;
    longint      idle_start;

    // book flows in every slice, then fill the departure queue and hold it
    apb_write(CTRL, 1);
    run_time(256, 0);
    ready_mode = 1;
    for (int m = 0; m < 8; m++)
      for (int a = 0; a < 4; a++)
        commands.push_back(configure(macro_flow(m, 1800 + 37 * a), 200));
    wait_commands();
    idle_start = cycle;
    for (int i = 0; i < 256; i++)
      commands.push_back(set_time($urandom_range(FLOWS - 1), sub(current_time(), $urandom_range(1 << 20))));
    for (int i = 0; i < 64; i++)
      commands.push_back(set_time($urandom_range(FLOWS - 1), add(current_time(), $urandom_range(1 << 24))));
    wait_commands();
    hold_start = cycle;
    cycles(2000);
    if (dep_valid !== 1)
      fail("dep_valid low with the queue full");
    cycles((1 << 25) / 256 - 2000);

    // switch the hold to dep_enable low, and let the queue drain
    apb_write(CTRL, 0);
    ready_mode = 0;
    cycles(READ_WINDOW + PICK_WINDOW);

    // set_time clamped above and below, with now frozen
    t = time_value;
    freeze_time(t);
    commands.push_back(set_time(flow_in(3, 1), add(t, (1 << 26) - 8)));
    commands.push_back(set_time(flow_in(2, 2), add(t, QUARTER)));
    commands.push_back(set_time(flow_in(1, 3), sub(t, (1 << 26) - 8)));
    commands.push_back(set_time(flow_in(0, 4), add(t, QUARTER - 1)));
    wait_commands();
    settle();
    run_time(256, 0);
    while (cycle - hold_start < (1 << 26) / 256 + 8192)
      cycles(64);
    if (earlier(current_time(), add(t, QUARTER)))
      fail("hold ended before the clamped set_time was due");

    // release: every held flow departs, aged, and the clamped ones at their own times
    apb_write(CTRL, 1);
    ready_mode = 2;
    expect_drained(20000, 0, "released after half a wrap");
    ready_mode = 0;
    for (int k = 0; k < 4; k++)
      if (!flow_departures.exists(flow_in(3 - k, k + 1)))
        fail($sformatf("clamped set_time on flow %0d never departed", flow_in(3 - k, k + 1)));

    // Words left idle for three quarters of a wrap must still read as behind now, so a schedule
    // on them takes base = now in every flow-table macro. An unaged last would by then read as
    // less than a quarter wrap ahead.
    while (cycle - idle_start < 100000000 / 256)
      cycles(64);
    for (int m = 0; m < 8; m++)
      for (int a = 0; a < 4; a++)
        commands.push_back(schedule(macro_flow(m, 1800 + 37 * a), 64));
    wait_commands();
    expect_drained(2000, 0, "idle words scheduled after three quarters of a wrap");
    expect_counters("after the hold");
  endtask

  // R7: every command to one flow-table macro for more than twice 2^14 cycles
  task automatic test_starve();
    longint forced[$];
    int  idle;
    int  flow;
    real per_command;

    apb_write(CTRL, 0);
    run_time(0, 0);
    idle = (77 << 5) | (5 << 2) | 2;
    commands.push_back(set_time(idle, sub(current_time(), AGE_THRESHOLD)));
    wait_commands();
    run_time(64, 0);
    record = 1;
    for (int i = 0; i < 17000; i++) begin
      flow = ($urandom_range(511) << 5) | (5 << 2) | $urandom_range(3);
      if (flow == idle)
        flow = flow ^ 32'h20;
      commands.push_back(random_command(flow, add(current_time(), i * 128), 0));
    end
    wait_commands();
    record = 0;
    per_command = real'(accept_cycles[$] - accept_cycles[0]) / real'(accept_cycles.size() - 1);
    $display("one macro: %0d commands at %0.4f cycles each over %0d cycles", accept_cycles.size(), per_command,
             accept_cycles[$] - accept_cycles[0]);
    if (accept_cycles[$] - accept_cycles[0] <= (1 << 14))
      fail("one-macro traffic shorter than 2^14 cycles");
    if (per_command > 2.01)
      fail($sformatf("one-macro traffic at %0.4f cycles per command", per_command));
    // forced slots: a command waits one slot after 2^14 cycles without a free one
    forced.delete();
    for (int i = 1; i < accept_cycles.size(); i++)
      if (accept_cycles[i] - accept_cycles[i - 1] > 2)
        forced.push_back(accept_cycles[i - 1]);
    if (forced.size() < 2)
      fail($sformatf("one-macro traffic: %0d forced slots, expected 2", forced.size()));
    else begin
      if (forced[0] - accept_cycles[0] < (1 << 14) - 8)
        fail($sformatf("first forced slot %0d cycles into the traffic", forced[0] - accept_cycles[0]));
      for (int i = 1; i < forced.size(); i++)
        if (forced[i] - forced[i - 1] < (1 << 14) || forced[i] - forced[i - 1] > (1 << 14) + 64)
          fail($sformatf("forced slots %0d cycles apart", forced[i] - forced[i - 1]));
    end
    apb_write(CTRL, 1);
    run_time(4, 0);
    expect_drained(20000, 0, "after one-macro traffic");
    if (!flow_departures.exists(idle))
      fail("the aged idle flow never departed");
    commands.push_back(schedule(idle, 0));
    wait_commands();
    expect_drained(4000, 0, "idle flow scheduled again");
    if (!flow_departures.exists(idle) || flow_departures[idle] != 2)
      fail("the idle flow's next schedule did not depart once");
    expect_counters("after one-macro traffic");
    starve_chains();
  endtask

  // Schedule chains on one macro at full rate for more than 2^14 cycles, with now frozen. The
  // forced slot keeps one command waiting in the command stage, and every chain ends at an
  // exact time, so a command lost there leaves its flow one gap short.
  task automatic starve_chains();
    int unsigned t;
    int unsigned expected[int];
    int          count[int];
    int          forced;
    int          flow;
    int          limit;
    bit [47:0]   d;

    apb_write(CTRL, 0);
    t = time_value;
    freeze_time(t);
    for (int a = 0; a < 2048; a++) begin
      flow = macro_flow(6, a);
      expected[flow] = add(t, 4 * (1 + a % 100));
      commands.push_back(configure(flow, 1 + a % 100));
    end
    for (int round = 0; round < 4; round++)
      for (int a = 0; a < 2048; a++)
        commands.push_back(schedule(macro_flow(6, a), 256));
    accept_cycles.delete();
    record = 1;
    wait_commands();
    record = 0;
    forced = 0;
    for (int i = 1; i < accept_cycles.size(); i++)
      if (accept_cycles[i] - accept_cycles[i - 1] > 2)
        forced++;
    if (forced == 0)
      fail("schedule chains: no forced slot in the one-macro traffic");
    settle();

    // release
    dep_log.delete();
    logging = 1;
    apb_write(CTRL, 1);
    run_time(1, 0);
    limit = 0;
    while (dep_log.size() < expected.size() && limit < 400) begin
      cycles(64);
      limit++;
    end
    settle();
    logging = 0;

    foreach (dep_log[k]) begin
      d = dep_log[k];
      flow = d[47:34];
      if (!expected.exists(flow))
        continue;
      count[flow] = count.exists(flow) ? count[flow] + 1 : 1;
      if (d[33:7] != expected[flow])
        fail($sformatf("schedule chains: flow %0d departed at %07h, expected %07h", flow, d[33:7], expected[flow]));
    end
    foreach (expected[f])
      if (!count.exists(f) || count[f] != 1)
        fail($sformatf("schedule chains: flow %0d departed %0d times, expected once", f, count.exists(f) ? count[f] : 0));
    run_time(4, 0);
    expect_drained(4000, 0, "schedule chains");
    expect_counters("after schedule chains");
  endtask

  // Slice order at the pick, an empty tree after power-up, and aging in every slice
  task automatic test_order();
    int unsigned t;
    int unsigned times[4];
    int          flows[4];
    int          order[4];
    int          round;
    int          j;
    int          flow;
    int unsigned booked[int];
    bit [47:0]   d;

    apb_write(CTRL, 1);
    t = time_value;
    freeze_time(t);

    // empty trees after power-up: two flows of slice 2 in two L2 subtrees, and nothing else
    logging = 1;
    dep_log.delete();
    commands.push_back(set_time(flow_in(2, (5 << 9) | (3 << 6) | 9), add(t, 40)));
    commands.push_back(set_time(flow_in(2, (1 << 9) | 17), add(t, 60)));
    wait_commands();
    settle();
    if (dep_log.size() != 0)
      fail($sformatf("empty tree: %0d departures before any booked time was due", dep_log.size()));
    t = add(t, 200);
    time_value = t;
    settle();
    cycles(400);
    if (dep_log.size() != 2 || dep_log[0][47:34] != flow_in(2, (5 << 9) | (3 << 6) | 9)
        || dep_log[1][47:34] != flow_in(2, (1 << 9) | 17))
      fail($sformatf("empty tree: %0d departures after two bookings, first %012h", dep_log.size(),
                     dep_log.size() > 0 ? dep_log[0] : 48'd0));

    // every order of four slices, then ties: all four become due at one edge
    for (round = 0; round < 40; round++) begin
      if (round < 24) begin
        order[0] = round / 6;
        order[1] = (round / 2) % 3;
        order[2] = round % 2;
        // the k-th free rank among those left
        begin
          int rank[4];
          bit used[4];
          int pos;
          foreach (used[k]) used[k] = 0;
          rank[0] = order[0]; rank[1] = order[1]; rank[2] = order[2]; rank[3] = 0;
          for (int s = 0; s < 4; s++) begin
            pos = -1;
            for (int k = 0; k < 4; k++)
              if (!used[k]) begin
                pos++;
                if (pos == rank[s]) begin
                  order[s] = k;
                  used[k] = 1;
                  break;
                end
              end
          end
        end
        for (int s = 0; s < 4; s++)
          times[s] = add(t, 20 + 8 * order[s]);
      end
      else
        for (int s = 0; s < 4; s++)
          times[s] = add(t, 20 + 8 * $urandom_range(1));
      for (int s = 0; s < 4; s++) begin
        flows[s] = flow_in(s, 1000 + 4 * round + s);
        commands.push_back(set_time(flows[s], times[s]));
      end
      wait_commands();
      settle();
      dep_log.delete();
      t = add(t, 100);
      time_value = t;
      cycles(PICK_WINDOW * 2 + 100);
      // expected: earliest first, lower slice on a tie
      for (int s = 0; s < 4; s++)
        order[s] = s;
      for (int a = 0; a < 4; a++)
        for (int b = a + 1; b < 4; b++)
          if (earlier(times[order[b]], times[order[a]])
              || (times[order[b]] == times[order[a]] && order[b] < order[a])) begin
            j = order[a];
            order[a] = order[b];
            order[b] = j;
          end
      if (dep_log.size() != 4)
        fail($sformatf("order round %0d: %0d departures, expected 4", round, dep_log.size()));
      else
        for (int k = 0; k < 4; k++)
          if (dep_log[k][47:34] != flows[order[k]] || dep_log[k][33:7] != times[order[k]])
            fail($sformatf("order round %0d: departure %0d is %012h, expected flow %0d at %07h (times %07h %07h %07h %07h)",
                           round, k, dep_log[k], flows[order[k]], times[order[k]],
                           times[0], times[1], times[2], times[3]));
    end

    // aging: flows far behind in every slice are raised before they depart
    apb_write(CTRL, 0);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 8; k++) begin
        flow = flow_in(s, 2000 + 64 * s + 5 * k + 3 * s);
        booked[flow] = sub(t, AGE_THRESHOLD);
        commands.push_back(set_time(flow, sub(t, QUARTER)));
      end
    wait_commands();
    settle();
    // every word is visited within 4,096 cycles while all slots are free
    run_time(1, 0);
    cycles(3 * 4096);
    t = time_value;
    freeze_time(t);
    dep_log.delete();
    apb_write(CTRL, 1);
    settle();
    cycles(400);
    foreach (dep_log[k]) begin
      d = dep_log[k];
      flow = d[47:34];
      if (booked.exists(flow)) begin
        if (!earlier(booked[flow], d[33:7]) || d[6:0] != 127)
          fail($sformatf("aging: flow %0d booked at %07h departed at %07h lateness %0d, not aged",
                         flow, booked[flow], d[33:7], d[6:0]));
        booked.delete(flow);
      end
    end
    foreach (booked[f])
      fail($sformatf("aging: flow %0d never departed", f));
    logging = 0;
    run_time(4, 0);
    expect_drained(4000, 0, "order");
    expect_counters("after the order rounds");
    slice_order(0);
    test_queue_full();
    slice_order(1);
    expect_counters("after the slice order rounds");
  endtask

  // Departure queue full. It is filled one pick at a time with dep_ready low, so its order
  // is the booking order, and emptied with gaps, with dep_ready held high, or with one-cycle
  // pulses while three more due flows wait. now is stopped just past a multiple of 2^26, where
  // B - 1 and B between them flip every time bit, and every lateness is exact. Eleven pushes a
  // round move the queue's slots by three, so over eight rounds every slot holds every entry.
  task automatic test_queue_full();
    int unsigned boundary;
    int unsigned n;
    int unsigned times[8];
    int          flows[8] = '{14'h3fff, 14'h0000, 14'h2aaa, 14'h1555, 14'h0f0f, 14'h30f0, 14'h0ff0, 14'h3c3c};
    bit [47:0]   expected[QUEUE_DEPTH];
    bit [47:0]   extras[$];
    int          entry;
    int          flow;
    int          found;
    int          limit;

    // run to the next multiple of 2^26 and stop there
    apb_write(CTRL, 1);
    ready_mode = 0;
    boundary = (((time_value >> 26) + 1) << 26) & TIME_MASK;
    run_time(256, 0);
    while (earlier(time_value, add(boundary, 128)))
      cycles(sub(boundary, time_value) > 64 * 256 && sub(boundary, time_value) <= (1 << 26) ? 64 : 1);
    n = time_value;
    freeze_time(n);
    // every word went stale on the way, so the scrubber walks the table once before picks are timed
    cycles(5000);

    times[0] = sub(boundary, 1);
    times[1] = boundary;
    times[2] = n;
    times[3] = sub(n, 43);
    times[4] = sub(n, 84);
    times[5] = sub(boundary, 32'h55_5556);
    times[6] = sub(boundary, 32'h2a_aaab);
    times[7] = sub(n, 127);

    for (int round = 0; round < 8; round++) begin
      // fill
      ready_mode = 1;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        entry = (k + round) % 8;
        flow = flows[entry] & (FLOWS - 1);
        expected[k] = {14'(flow), 27'(times[entry]), 7'(lateness(n, times[entry]))};
        commands.push_back(set_time(flow, times[entry]));
        wait_commands();
        cycles(200);
      end
      extras.delete();
      for (int s = 0; s < 3; s++) begin
        flow = flow_in((round + s) % 4, 512 + 4 * round + s);
        extras.push_back({14'(flow), 27'(sub(n, 5 + s)), 7'(5 + s)});
        commands.push_back(set_time(flow, sub(n, 5 + s)));
      end
      wait_commands();
      cycles(400);
      if (dep_valid !== 1)
        fail($sformatf("full queue, round %0d: dep_valid low with eight departures queued", round));

      // empty
      logging = 1;
      dep_log.delete();
      ready_mode = round % 3 == 1 ? 0 : 3;
      limit = 0;
      while (dep_log.size() < QUEUE_DEPTH + 3 && limit < 200) begin
        ready_pulses = 1;
        cycles(round % 3 == 0 ? 1 + $urandom_range(2, 40) : 2);
        limit++;
      end
      ready_mode = 0;
      ready_pulses = 0;
      settle();
      logging = 0;

      if (dep_log.size() != QUEUE_DEPTH + 3)
        fail($sformatf("full queue, round %0d: %0d departures, expected %0d", round, dep_log.size(), QUEUE_DEPTH + 3));
      else begin
        for (int k = 0; k < QUEUE_DEPTH; k++)
          if (dep_log[k] !== expected[k])
            fail($sformatf("full queue, round %0d: departure %0d is %012h, expected %012h",
                           round, k, dep_log[k], expected[k]));
        foreach (extras[i]) begin
          found = 0;
          for (int k = QUEUE_DEPTH; k < dep_log.size(); k++)
            if (dep_log[k] === extras[i])
              found++;
          if (found != 1)
            fail($sformatf("full queue, round %0d: %012h, waiting behind the full queue, departed %0d times",
                           round, extras[i], found));
        end
      end
    end
    run_time(4, 0);
    expect_drained(4000, 0, "after the full queue");
    expect_counters("after the full queue");
  endtask

  // Departures of one slice, or of two at once, in time order. The booked times lie within
  // AGE_THRESHOLD behind the frozen now, so neither the set_time clamp nor the scrubber moves them.
  function automatic void order_indices(ref int indices[$], input int count);
    int starts[5] = '{0, 61, FLOWS_PER_SLICE / 2 - 4, FLOWS_PER_SLICE - 8, 0};
    int lengths[5] = '{10, 8, 8, 8, 16};
    bit used[int];
    int index;
    starts[4] = 8 * $urandom_range(1, FLOWS_PER_SLICE / 8 - 2);
    indices.delete();
    foreach (starts[r])
      for (int k = 0; k < lengths[r]; k++) begin
        index = (starts[r] + k) % FLOWS_PER_SLICE;
        if (!used.exists(index)) begin
          used[index] = 1;
          indices.push_back(index);
        end
      end
    while (indices.size() < count) begin
      index = $urandom_range(FLOWS_PER_SLICE - 1);
      if (!used.exists(index)) begin
        used[index] = 1;
        indices.push_back(index);
      end
    end
  endfunction

  // Offsets from the oldest time: both ends, one value against each of its single-bit
  // neighbours, every power of two rising and the span less each falling, then random.
  function automatic void order_offsets(ref int unsigned offsets[$], input int count, int unsigned span);
    bit          used[int unsigned];
    int unsigned pattern[$];
    int unsigned centre;
    centre = $urandom_range((1 << 22) - 1);
    pattern.push_back(0);
    pattern.push_back(centre);
    for (int k = 0; k < 23; k++)
      pattern.push_back(centre ^ (1 << k));
    for (int k = 0; k < 24; k++)
      pattern.push_back(1 << k);
    for (int k = 0; k < 24; k++)
      pattern.push_back(span - (1 << k));
    pattern.push_back(span);
    offsets.delete();
    foreach (pattern[i])
      if (!used.exists(pattern[i])) begin
        used[pattern[i]] = 1;
        offsets.push_back(pattern[i]);
      end
    while (offsets.size() < count) begin
      centre = $urandom_range(span);
      if (!used.exists(centre)) begin
        used[centre] = 1;
        offsets.push_back(centre);
      end
    end
  endfunction

  task automatic slice_order_round(int slices[$], int count, bit wrap);
    int unsigned n;
    int unsigned oldest;
    int unsigned span;
    int unsigned booked[int];
    int unsigned offsets[$];
    int          indices[$];
    int          seen[int];
    int unsigned previous[4];
    bit          started[4];
    int          flow;
    int          slice;
    int          found;
    int          limit;
    int          first_flow;
    int          earliest[2];
    bit [47:0]   d;
    string       label;

    label = $sformatf("slice order, slice %0d", slices[0]);
    if (slices.size() > 1)
      label = $sformatf("slice order, slices %0d and %0d", slices[0], slices[1]);
    if (wrap)
      label = {label, " across the wrap"};
    apb_write(CTRL, 0);
    n = time_value;
    freeze_time(n);
    span = AGE_THRESHOLD - (1 << 16);
    oldest = sub(n, span + 1);
    if (wrap && oldest < n)
      fail($sformatf("%s: now %07h, the booked times do not cross the wrap", label, n));

    // book, with the index order unrelated to the time order
    foreach (slices[s]) begin
      order_indices(indices, count);
      order_offsets(offsets, count, span);
      if (s == 1)
        indices.reverse();
      for (int k = 0; k < count; k++) begin
        flow = flow_in(slices[s], indices[k]);
        booked[flow] = add(oldest, offsets[k]);
        if (offsets[k] == 0)
          earliest[s] = flow;
        commands.push_back(set_time(flow, booked[flow]));
      end
    end
    first_flow = slices[0] < slices[$] ? earliest[0] : earliest[slices.size() - 1];
    wait_commands();
    settle();
    // a whole scrubber walk first, so that no age op blocks a slice at the first pick
    if (slices.size() > 1)
      cycles(4096 + 64);

    logging = 1;
    dep_log.delete();
    apb_write(CTRL, 1);
    limit = 0;
    do begin
      cycles(64);
      found = 0;
      foreach (dep_log[k])
        if (booked.exists(dep_log[k][47:34]))
          found++;
      limit++;
    end while (found < booked.num() && limit < count);
    settle();
    logging = 0;

    // earliest first in each slice, each flow once at its own time
    foreach (started[s])
      started[s] = 0;
    found = 0;
    foreach (dep_log[k]) begin
      d = dep_log[k];
      flow = d[47:34];
      if (!booked.exists(flow))
        continue;
      slice = flow & 3;
      if (found == 0 && slices.size() > 1 && flow != first_flow)
        fail($sformatf("%s: first departure %012h, expected flow %0d at %07h, earliest and tied, from the lower slice",
                       label, d, first_flow, oldest));
      found++;
      if (seen.exists(flow))
        fail($sformatf("%s: flow %0d departed again, %012h", label, flow, d));
      else if (d[33:7] != booked[flow])
        fail($sformatf("%s: flow %0d departed at %07h, booked at %07h", label, flow, d[33:7], booked[flow]));
      else if (started[slice] && !earlier(previous[slice], d[33:7]))
        fail($sformatf("%s: flow %0d at %07h departed after a flow at %07h", label, flow, d[33:7], previous[slice]));
      seen[flow] = 1;
      previous[slice] = d[33:7];
      started[slice] = 1;
    end
    foreach (booked[f])
      if (!seen.exists(f))
        fail($sformatf("%s: flow %0d booked at %07h never departed", label, f, booked[f]));
  endtask

  task automatic slice_order(bit wrap);
    int    slices[$];
    string label;
    for (int s = 0; s < 4; s++) begin
      slices.delete();
      slices.push_back(s);
      slice_order_round(slices, 160, wrap);
    end
    if (wrap) begin
      slices.delete();
      slices.push_back(3);
      slices.push_back(1);
      slice_order_round(slices, 100, wrap);
    end
    label = "slice order";
    if (wrap)
      label = {label, " across the wrap"};
    run_time(4, 0);
    expect_drained(4000, 0, label);
  endtask

  // Every command to one slice, with its departures and a burst of age ops, until its queue is full.
  // Every word is left untouched for more than AGE_THRESHOLD - AGE_LAG first, so the scrubber
  // ages all of them while the commands come in.
  task automatic test_flood();
    int flow;

    for (int q = 0; q < 4; q++) begin
      apb_write(CTRL, 1);
      run_time(256, 0);
      cycles(AGE_LAG / 256 + 512);
      run_time(2, 2);
      for (int i = 0; i < 200; i++)
        commands.push_back(set_time(flow_in(q, $urandom_range(FLOWS_PER_SLICE - 1)),
                                    sub(current_time(), 100 + $urandom_range(1 << 14))));
      for (int i = 0; i < 1500; i++) begin
        flow = flow_in(q, $urandom_range(FLOWS_PER_SLICE - 1));
        if (i % 3 == 0)
          commands.push_back(set_time(flow, sub(current_time(), $urandom_range(4000))));
        else
          commands.push_back(random_command(flow, add(current_time(), i)));
      end
      wait_commands();
      run_time(8, 0);
      expect_drained(60000, 0, $sformatf("flood of slice %0d", q));
    end
    expect_counters("after the floods");
  endtask

  // Flow-table words: every interval bit of every macro, and the scrubber against commands
  function automatic int macro_flow(int macro, int address);
    return ((address >> 2) << 5) | (macro << 2) | (address & 3);
  endfunction

  task automatic test_table();
    int unsigned t;
    int          flow;
    int          lead;

    // one-hot and one-cold codes, scheduled twice once the word has left the forwarding window
    apb_write(CTRL, 0);
    t = time_value;
    freeze_time(t);
    for (int m = 0; m < 8; m++)
      for (int b = 0; b < 12; b++) begin
        commands.push_back(configure(macro_flow(m, 800 + 4 * b + b % 4), 1 << b));
        commands.push_back(configure(macro_flow(m, 900 + 4 * b + b % 4), 12'hfff ^ (1 << b)));
      end
    wait_commands();
    settle();
    for (int pass = 0; pass < 2; pass++) begin
      for (int m = 0; m < 8; m++)
        for (int b = 0; b < 12; b++) begin
          commands.push_back(schedule(macro_flow(m, 800 + 4 * b + b % 4), 256));
          commands.push_back(schedule(macro_flow(m, 900 + 4 * b + b % 4), 256));
        end
      wait_commands();
      settle();
    end
    apb_write(CTRL, 1);
    run_time(8, 0);
    expect_drained(20000, 0, "interval bits");

    // scrubber against commands in every macro: each word is made stale by a clamped set_time,
    // then configured some periods later. Two of the four read slots of a period are free,
    // so the walker gains one word a period on the commands and meets every offset. In odd
    // macros the period is six read slots, so that the slot three after a configure, where the
    // configure has not yet written its word, is free for the walker too. Each word is then
    // scheduled twice with now frozen, so the second schedule must see the first's last and
    // not the word that the scrubber aged.
    lead = 4;
    for (int m = 0; m < 8; m++) begin
      apb_write(CTRL, 0);
      run_time(1, 0);
      for (int a = 0; a < lead; a++)
        commands.push_back(set_time(macro_flow(m, a), sub(current_time(), QUARTER)));
      wait_commands();
      for (int k = 0; k < 2048 + 64; k++) begin
        commands.push_back(set_time(macro_flow(m, (k + lead) % 2048), sub(current_time(), QUARTER)));
        commands.push_back(configure(macro_flow(m, k % 2048), 1 + k % 2000));
        cycles(m % 2 == 0 ? 8 : 12);
      end
      wait_commands();
      settle();
      t = time_value;
      freeze_time(t);
      for (int pass = 0; pass < 2; pass++)
        for (int a = 0; a < 2048; a++)
          commands.push_back(schedule(macro_flow(m, a), 256));
      wait_commands();
      settle();
      apb_write(CTRL, 1);
      run_time(4, 0);
      expect_drained(40000, 0, $sformatf("scrubber against commands in macro %0d", m));
    end

    // schedule and cancel against the aging write: the same walk on macro 2, whose words keep
    // the codes configured above, and on macro 1. A word that a cancel reaches before the walker
    // stays stale and holds the walker back when it comes round, so macro 1 alternates cancels
    // with schedules.
    apb_write(CTRL, 0);
    run_time(1, 0);
    for (int a = 0; a < lead; a++) begin
      commands.push_back(set_time(macro_flow(2, a), sub(current_time(), QUARTER)));
      commands.push_back(set_time(macro_flow(1, a), sub(current_time(), QUARTER)));
    end
    wait_commands();
    for (int k = 0; k < 2048 + 64; k++) begin
      commands.push_back(set_time(macro_flow(2, (k + lead) % 2048), sub(current_time(), QUARTER)));
      commands.push_back(schedule(macro_flow(2, k % 2048), 64 + k % 1024));
      commands.push_back(set_time(macro_flow(1, (k + lead) % 2048), sub(current_time(), QUARTER)));
      if (k % 2 == 1)
        commands.push_back(cancel(macro_flow(1, k % 2048)));
      else
        commands.push_back(schedule(macro_flow(1, k % 2048), 64 + k % 1024));
      cycles(8);
    end
    wait_commands();
    settle();
    apb_write(CTRL, 1);
    run_time(4, 0);
    expect_drained(40000, 0, "schedule and cancel against the scrubber");
    expect_counters("after the table");
    scrubber_visits();
  endtask

  // Scrubber visits. After a main reset with now frozen every word is fresh for 2^23 ticks.
  // In each macro 256 words, eight addresses apart, are then set to go stale, one macro every
  // SPACING cycles, while departures are held. No command takes a slot and every age op can be
  // queued, so each word must be aged at its first visit, within one walk of 4,096 cycles.
  task automatic scrubber_visits();
    localparam int STEP = 128;
    localparam int SPACING = 4608;
    localparam int MARGIN = 64;           // cycles of slack for the now register and the aging read
    int unsigned n;
    int unsigned booked[int];
    int          count[int];
    int          flow;
    int          limit;
    int unsigned offset;
    int unsigned earliest;
    int unsigned latest;
    bit [47:0]   d;

    apb_write(CTRL, 0);
    wait_commands();
    settle();
    n = time_value;
    freeze_time(n);
    @(posedge clk);
    #0.3;
    rst_n = 0;
    cycles(20);
    @(posedge clk);
    #0.3;
    rst_n = 1;
    wait_init();

    for (int m = 0; m < 8; m++)
      for (int j = 0; j < 256; j++) begin
        flow = macro_flow(m, 8 * j + m);
        booked[flow] = add(sub(n, AGE_THRESHOLD), m * SPACING * STEP);
        commands.push_back(set_time(flow, booked[flow]));
      end
    wait_commands();
    settle();

    // stale one macro after another
    dep_log.delete();
    logging = 1;
    run_time(STEP, 0);
    cycles(7 * SPACING + 4096 + 2 * MARGIN);
    freeze_time(time_value);
    if (dep_log.size() != 0)
      fail($sformatf("scrubber visits: %0d departures while CTRL was 0", dep_log.size()));

    // release
    apb_write(CTRL, 1);
    limit = 0;
    while (dep_log.size() < booked.size() && limit < 400) begin
      cycles(64);
      limit++;
    end
    settle();
    logging = 0;

    // aged time = now at the visit - AGE_LAG, at most one walk after the word went stale
    earliest = '1;
    latest = 0;
    foreach (dep_log[k]) begin
      d = dep_log[k];
      flow = d[47:34];
      if (!booked.exists(flow))
        continue;
      count[flow] = count.exists(flow) ? count[flow] + 1 : 1;
      offset = sub(sub(d[33:7], booked[flow]), AGE_LAG);
      earliest = offset < earliest ? offset : earliest;
      latest = offset > latest ? offset : latest;
      if (offset == 0 || offset > STEP * (4096 + MARGIN))
        fail($sformatf("scrubber visits: flow %0d of macro %0d departed at %07h, booked %07h, aged %0d cycles after it went stale, expected 1 to %0d",
                       flow, (flow >> 2) & 7, d[33:7], booked[flow], int'(offset) / STEP, 4096 + MARGIN));
    end
    $display("scrubber visits: %0d words aged %0d to %0d cycles after they went stale", count.size(),
             earliest / STEP, latest / STEP);
    foreach (booked[f])
      if (!count.exists(f) || count[f] != 1)
        fail($sformatf("scrubber visits: flow %0d departed %0d times, expected once", f, count.exists(f) ? count[f] : 0));
    run_time(4, 0);
    expect_drained(4000, 0, "scrubber visits");
    expect_counters("after scrubber visits");
  endtask

  // traffic for the reset runs
  task automatic start_traffic(int count);
    for (int i = 0; i < count; i++)
      commands.push_back(random_command($urandom_range(FLOWS - 1), add(current_time(), 2 * i)));
  endtask

  // R8 main reset alone, second review case 3
  task automatic test_main_reset();
    bit [31:0] data;
    bit        error;
    int        waits;
    int        eighth;
    int        index;
    int        flow;
    int        fresh[$];
    int        offsets[4] = '{2, 1, -2, 0};
    int        count;

    run_time(2, 2);
    apb_write(CTRL, 1);
    start_traffic(3000);
    cycles(2000);

    // reset in the middle of traffic and of a read of CMD_COUNT
    fork
      begin
        apb(0, CMD_COUNT, 0, data, error, waits);
        if (error && data !== 0)
          fail("read cut by the main reset: pslverr with data");
      end
      begin
        repeat (2) @(posedge pclk);
        #0.7;
        rst_n = 0;
      end
    join
    commands.delete();
    cycles(20);
    apb(0, CMD_COUNT, 0, data, error, waits);
    if (!error || data !== 0 || waits != 0)
      fail($sformatf("main-domain read in main reset: pslverr %b data %08h waits %0d", error, data, waits));
    expect_register(STATUS, 32'h2, "STATUS in main reset");
    expect_register(CTRL, 32'h1, "CTRL in main reset");
    apb(1, CTRL, 1, data, error, waits);
    if (error || waits != 0)
      fail("CTRL write in main reset");
    cycles(40);

    // release with a command and a main-domain read in the first cycles after
    @(posedge clk);
    #0.3;
    rst_n = 1;
    commands.push_back(schedule(flow_in(3, 999), 0));
    commands.push_back(set_time(flow_in(0, 998), sub(current_time(), 5000)));
    apb(0, CMD_COUNT, 0, data, error, waits);
    if (data !== 0)
      fail($sformatf("CMD_COUNT right after the main reset reads %08h", data));
    wait_init();
    repeat (3) @(posedge pclk);
    expect_register(STATUS, 32'h1, "STATUS after init");
    expect_register(CTRL, 32'h1, "CTRL after init");
    wait_commands();
    settle();
    cycles(200);
    if (!flow_departures.exists(flow_in(0, 998)))
      fail("no departure after the main reset: main copy of CTRL not restored");
    start_traffic(2000);
    wait_commands();
    run_time(8, 0);
    expect_drained(20000, 0, "after the main reset");
    expect_counters("after the main reset");

    // a leaf booked at a second reset leaves nothing behind in any tree level: after it, two
    // flows of the same slice, one beside it in its L2 word and one in another, depart alone
    apb_write(CTRL, 0);
    commands.push_back(set_time(flow_in(2, (5 << 9) | (7 << 6) | 21), add(current_time(), 30000)));
    wait_commands();
    settle();
    // due some 10,000 cycles later, well after the init sweep
    @(posedge clk);
    #0.3;
    rst_n = 0;
    cycles(20);
    @(posedge clk);
    #0.3;
    rst_n = 1;
    wait_init();
    apb_write(CTRL, 1);
    logging = 1;
    dep_log.delete();
    commands.push_back(set_time(flow_in(2, (5 << 9) | (2 << 6) | 4), sub(current_time(), 100)));
    commands.push_back(set_time(flow_in(2, (1 << 9) | 33), sub(current_time(), 50)));
    wait_commands();
    cycles(6000);
    expect_drained(20000, 0, "after the second main reset");
    if (dep_log.size() != 2)
      fail($sformatf("after the second main reset: %0d departures, expected 2", dep_log.size()));
    logging = 0;
    expect_counters("after the second main reset");

    // a third reset in mid-traffic with leaves waiting in all eight eighths of every slice
    eighth = FLOWS_PER_SLICE / 8;
    run_time(2, 2);
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < 8; e++)
        for (int k = -1; k <= 1; k++) begin
          index = (e * eighth + k + FLOWS_PER_SLICE) % FLOWS_PER_SLICE;
          commands.push_back(set_time(flow_in(s, index), add(current_time(), 20000 + $urandom_range(4000))));
        end
    start_traffic(1500);
    cycles(1200);
    @(posedge clk);
    #0.3;
    rst_n = 0;
    cycles(20);
    commands.delete();
    logging = 1;
    dep_log.delete();
    @(posedge clk);
    #0.3;
    rst_n = 1;
    wait_init();
    run_time(8, 0);
    cycles(6000);
    if (dep_log.size() != 0)
      fail($sformatf("%0d departures after the third main reset with nothing booked since, first %012h",
                     dep_log.size(), dep_log[0]));

    // the trees work after it: new flows beside the old leaves and on some of the same ones
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < 8; e += 2) begin
        flow = flow_in(s, (e * eighth + offsets[e / 2] + FLOWS_PER_SLICE) % FLOWS_PER_SLICE);
        fresh.push_back(flow);
        commands.push_back(set_time(flow, sub(current_time(), 100 + 10 * e + s)));
      end
    wait_commands();
    settle();
    cycles(200);
    if (dep_log.size() != fresh.size())
      fail($sformatf("after the third main reset: %0d departures, expected %0d", dep_log.size(), fresh.size()));
    foreach (fresh[i]) begin
      count = 0;
      foreach (dep_log[k])
        if (dep_log[k][47:34] == fresh[i])
          count++;
      if (count != 1)
        fail($sformatf("after the third main reset: flow %0d departed %0d times, expected once", fresh[i], count));
    end
    logging = 0;
    expect_drained(20000, 0, "after the third main reset");
    expect_counters("after the third main reset");
  endtask

  task automatic book_due(int count);
    for (int i = 0; i < count; i++)
      commands.push_back(set_time($urandom_range(FLOWS - 1), sub(current_time(), 1000 + $urandom_range(1 << 16))));
  endtask

  // R8 APB reset alone, main-domain reads and CTRL writes against running departures
  task automatic test_apb_reset();
    bit [31:0] data;
    bit        error;
    int        waits;
    longint    delivered;
    longint    accepted;
    int        reads;
    int        waiting;
    string     report;
    string     reads_ahead;
    access_t   accesses[$];

    run_time(2, 2);
    apb_write(CTRL, 1);
    for (int i = 0; i < 400; i++)
      commands.push_back(set_time($urandom_range(FLOWS - 1), sub(current_time(), 1000 + $urandom_range(1 << 16))));
    start_traffic(3000);
    cycles(500);

    // APB reset in the middle of a main-domain read, the access is abandoned
    @(posedge pclk);
    psel <= 1;
    penable <= 0;
    pwrite <= 0;
    paddr <= DEP_COUNT;
    @(posedge pclk);
    penable <= 1;
    @(posedge pclk);
    #1.1;
    presetn = 0;
    repeat (3) @(posedge pclk);
    psel <= 0;
    penable <= 0;
    repeat (3) @(posedge pclk);
    @(posedge pclk);
    #0.9;
    presetn = 1;

    // access in the first pclk cycle after the release
    apb(1, CTRL, 1, data, error, waits);
    if (error)
      fail("CTRL write right after the APB reset answered pslverr");
    if (waits == 0)
      fail("CTRL write right after the APB reset acknowledged at once");
    expect_register(CTRL, 1, "CTRL after the write");

    // picks stop while CTRL is 0 after a second APB reset, commands go on
    @(posedge pclk);
    presetn = 0;
    repeat (4) @(posedge pclk);
    presetn = 1;
    repeat (8) @(posedge pclk);
    expect_register(CTRL, 0, "CTRL after the APB reset");
    for (int i = 0; i < 100; i++)
      commands.push_back(set_time($urandom_range(FLOWS - 1), sub(current_time(), 100)));
    cycles(200);
    delivered = delivered_count;
    wait_commands();
    cycles(2000);
    if (delivered_count != delivered)
      fail($sformatf("%0d departures with CTRL at 0", delivered_count - delivered));
    apb_write(CTRL, 1);
    run_time(8, 0);
    expect_drained(20000, 0, "after the APB reset");
    expect_counters("after the APB reset");

    // reads alone while due flows depart
    apb_write(CTRL, 0);
    book_due(400);
    wait_commands();
    settle();
    apb_write(CTRL, 1);
    delivered = delivered_count;
    reads = 0;
    while (reads < 240 && (model.missing(abs_at(cycle), report) > 0 || events.size() > 0)) begin
      read_burst(12);
      reads += 12;
    end
    waiting = model.missing(abs_at(cycle), report);
    if (waiting > 0)
      fail($sformatf("%0d due flows still waiting after %0d main-domain reads with CTRL at 1, %0d departed during them:%s",
                     waiting, reads, delivered_count - delivered, report));

    // CTRL writes take effect when they complete, with and without reads ahead of them
    for (int variant = 0; variant < 2; variant++) begin
      reads_ahead = variant ? "after" : "without";
      book_due(500);
      wait_commands();
      if (variant == 1)
        read_burst(6);
      apb_write(CTRL, 0);
      delivered = delivered_count;
      cycles(200);
      if (delivered_count - delivered > QUEUE_DEPTH + PICKS_IN_FLIGHT)
        fail($sformatf("%0d departures after a write of CTRL = 0 completed (%s reads), at most %0d were picked before it",
                       delivered_count - delivered, reads_ahead, QUEUE_DEPTH + PICKS_IN_FLIGHT));
      delivered = delivered_count;
      cycles(4000);
      waiting = model.missing(abs_at(cycle), report);
      if (waiting == 0)
        fail("no due flow left waiting with CTRL at 0");
      if (delivered_count != delivered)
        fail($sformatf("%0d departures with CTRL written to 0 (%s reads) and no APB access since",
                       delivered_count - delivered, reads_ahead));
      if (variant == 1)
        read_burst(6);
      apb_write(CTRL, 1);
      expect_drained(20000, 0, $sformatf("CTRL written to 1 %s reads", reads_ahead));
    end

    // APB reset held for 200 pclk cycles with a full queue, due flows and commands.
    // dep_ready stays low until the reset has reached the main copy of CTRL at the
    // second clk edge, so no pick can be made in between, and the queue alone departs.
    book_due(600);
    start_traffic(2000);
    cycles(400);
    ready_mode = 1;
    cycles(200);
    if (dep_valid !== 1)
      fail("dep_valid low with due flows waiting and dep_ready held low");
    @(posedge pclk);
    #1.3;
    presetn = 0;
    delivered = delivered_count;
    cycles(4);
    ready_mode = 0;
    cycles(100);
    if (delivered_count - delivered != QUEUE_DEPTH)
      fail($sformatf("%0d departures in the first 100 cycles of an APB reset that met a full queue, expected the %0d queued",
                     delivered_count - delivered, QUEUE_DEPTH));
    if (dep_valid !== 0)
      fail("departure queue not empty 100 cycles into the APB reset");
    delivered = delivered_count;
    accepted = accepted_count;
    repeat (200) @(posedge pclk);
    if (accepted_count - accepted < 100)
      fail($sformatf("%0d commands accepted in 200 pclk cycles of APB reset", accepted_count - accepted));
    if (delivered_count != delivered)
      fail($sformatf("%0d departures while presetn was held low", delivered_count - delivered));
    @(posedge pclk);
    #0.9;
    presetn = 1;
    cycles(3000);
    if (delivered_count != delivered)
      fail($sformatf("%0d departures after the long APB reset, before CTRL was written", delivered_count - delivered));
    waiting = model.missing(abs_at(cycle), report);
    if (waiting == 0)
      fail("no due flow left waiting after the long APB reset");
    expect_register(CTRL, 0, "CTRL after the long APB reset");
    apb_write(CTRL, 1);
    wait_commands();
    expect_drained(20000, 0, "after the long APB reset");
    expect_counters("after the long APB reset");

    // every register kind back to back and with idle cycles between accesses. now is frozen
    // and nothing is due, so the counters hold still. The setup phase is one cycle, as the
    // protocol has it.
    freeze_time(time_value);
    expect_drained(4000, 0, "before the access phases");
    apb_write(CTRL, 0);
    for (int i = 0; i < 20; i++)
      commands.push_back(rejected_command($urandom_range(FLOWS - 1)));
    expect_counters("before the access phases");
    for (int idle = 0; idle < 3; idle++)
      begin
        accesses.delete();
        accesses.push_back(access(0, CTRL, 32'hffff_ffff, 0, 0, 1));
        accesses.push_back(access(0, STATUS, 0, 1, 0, 1));
        accesses.push_back(access(0, CMD_COUNT, 32'hffff_ffff, model.accepted_commands, 0, 0));
        accesses.push_back(access(1, CTRL, 1, 0, 0, 0));
        accesses.push_back(access(0, CTRL, 0, 1, 0, 1));
        accesses.push_back(access(0, NOW, 1, time_value, 0, 0));
        accesses.push_back(access(0, 12'h018, 0, 0, 1, 1));
        accesses.push_back(access(0, DEP_COUNT, 0, delivered_since_reset, 0, 0));
        accesses.push_back(access(1, CTRL, 32'hffff_fffe, 0, 0, 0));
        accesses.push_back(access(0, CTRL, 1, 0, 0, 1));
        accesses.push_back(access(1, STATUS, 32'hffff_ffff, 0, 1, 1));
        accesses.push_back(access(0, REJECT_COUNT, 32'hffff_ffff, model.rejected_commands, 0, 0));
        accesses.push_back(access(1, 12'hffc, 1, 0, 1, 1));
        accesses.push_back(access(0, STATUS, 32'hffff_ffff, 1, 0, 1));
        accesses.push_back(access(1, CTRL, 32'hffff_ffff, 0, 0, 0));
        accesses.push_back(access(0, CMD_COUNT, 0, model.accepted_commands, 0, 0));
        accesses.push_back(access(0, CTRL, 0, 1, 0, 1));
        accesses.push_back(access(1, CTRL, 0, 0, 0, 0));
        accesses.push_back(access(0, 12'h018, 32'hffff_ffff, 0, 1, 1));
        accesses.push_back(access(0, NOW, 0, time_value, 0, 0));
        accesses.push_back(access(0, CTRL, 32'hffff_ffff, 0, 0, 1));
        apb_chain(accesses, idle, 1, $sformatf("%0d idle cycles", idle));
      end
    expect_register(CMD_COUNT, model.accepted_commands, "after the access phases");
    expect_register(REJECT_COUNT, model.rejected_commands, "after the access phases");
    expect_register(DEP_COUNT, delivered_since_reset, "after the access phases");
    expect_register(CTRL, 0, "after the access phases");
    apb_write(CTRL, 1);
    run_time(2, 2);
    expect_counters("after the access phases");
  endtask

  // SEQUENCE
  string  test;
  int     seed;
  longint watchdog_cycles;

  initial begin
    rst_n = 0;
    presetn = 0;
    cmd_valid = 0;
    cmd_data = '0;
    dep_ready = 1;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    time_step = 0;
    time_jitter = 0;
    ready_mode = 0;
    ready_pulses = 0;
    hold_commands = 0;
    stall_count = 0;
    ready_run = 0;
    main_in_reset = 0;
    init_done = 0;
    reset_cycle = 0;
    release_cycle = 0;
    release_time = 0;
    accepted_count = 0;
    delivered_count = 0;
    delivered_since_reset = 0;
    last_departure_slice = 0;
    held = 0;
    held_data = '0;
    record = 0;
    watch_first = 0;
    logging = 0;
    first_departure = '0;
    pclk_edges = 0;
    abs_now = 0;
    foreach (history[i]) begin
      history[i] = 0;
      abs_history[i] = 0;
    end
    model = new(FLOWS_PER_SLICE);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    time_value = (test == "sweep") ? 27'h612_3456 : $urandom & TIME_MASK;
    // The order run starts in the upper half and at least 2^20 ticks short of the wrap, so that
    // the full-queue rounds stop just past the wrap and the slice order rounds after them book
    // across it.
    if (test == "order")
      time_value = (1 << 26) + time_value % ((1 << 26) - (1 << 20));
    timebase = time_value[26:0];

    #25;
    presetn = 1;
    #7;
    rst_n = 1;
    wait_init();

    case (test)
      "workload":   test_workload();
      "hazards":    test_hazards();
      "sweep":      test_sweep();
      "hold":       test_hold();
      "starve":     test_starve();
      "main_reset": test_main_reset();
      "apb_reset":  test_apb_reset();
      "order":      test_order();
      "flood":      test_flood();
      "table":      test_table();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    settle();

    if (accepted_count == 0 || delivered_count == 0)
      fail("no traffic");
    $display("%s: %0d commands, %0d departures, %0d cycles", test, accepted_count, delivered_count, cycle);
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
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 1500000;
    #1;
    wait (cycle > watchdog_cycles);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
