`timescale 1ns/1ps

module pacer_slice_tb;
  import pacer_model_pkg::*;

  localparam int FLOWS = 4096;           // the design's default FLOWS_PER_SLICE
  localparam int IW = $clog2(FLOWS);
  localparam int OPW = IW + 29;
  localparam int READY_EDGE = 256;       // op_ready first high at this edge after the release
  localparam int MAX_LATENCY = 13;

  // DUT
  logic           clk;
  logic           rst_n;
  logic           op_valid;
  logic           op_ready;
  logic [OPW-1:0] op_data;
  logic           op_done;
  logic           succ_valid;
  logic [26:0]    succ_time;
  logic [IW-1:0]  succ_flow;
  logic           scan_en;
  logic [3:0]     scan_in;
  logic [3:0]     scan_out;

  pacer_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_data    (op_data),
    .op_done    (op_done),
    .succ_valid (succ_valid),
    .succ_time  (succ_time),
    .succ_flow  (succ_flow),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCK
  real period_ns;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SCOREBOARD STATE
  typedef struct {
    bit [1:0]    kind;
    int          index;
    int unsigned t;
    longint      accepted;
  } op_t;

  slice_model model;
  slice_model shadow;                    // follows the ops as they are generated
  op_t        pending[$];
  op_t        in_flight[$];

  longint cycle;
  int     errors;
  longint accepted_count;
  longint done_count;
  int     max_latency;
  bit     accepted_last;
  bit     reset_seen;                    // rst_n sampled low at the previous edge
  bit     in_init;
  longint release_cycle;
  longint init_cycles;
  int     sweeps_checked;
  longint accept_cycles[$];
  bit     record_accepts;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic op_t make_op(bit [1:0] kind, int index, int unsigned t);
    op_t op;
    op.kind = kind;
    op.index = index;
    op.t = t & TIME_MASK;
    op.accepted = -1;
    return op;
  endfunction

  function automatic void push(bit [1:0] kind, int index, int unsigned t);
    op_t op;
    op = make_op(kind, index, t);
    pending.push_back(op);
    shadow.apply(op.kind, op.index, op.t);
  endfunction

  function automatic void compare_successor(string when);
    int          index;
    int unsigned t;
    bit          valid;
    valid = model.successor(index, t);
    if (succ_valid !== valid)
      fail($sformatf("%s: succ_valid %b, model %b", when, succ_valid, valid));
    else if (valid && (succ_time !== t[26:0] || succ_flow !== index[IW-1:0]))
      fail($sformatf("%s: successor %0d at %07h, model %0d at %07h", when, succ_flow, succ_time, index, t));
    else if (!valid && (succ_time !== 0 || succ_flow !== 0))
      fail($sformatf("%s: succ_time %07h succ_flow %0d while succ_valid is low", when, succ_time, succ_flow));
  endfunction

  // MONITOR AND DRIVER
  // Outputs are sampled at the rising edge, so they are the values of the
  // cycle that ends at that edge. Inputs change at the falling edge, because
  // registers behind clock gates may otherwise take a value written at the
  // same rising edge.
  logic           next_valid;
  logic [OPW-1:0] next_data;

  always @(negedge clk) begin
    op_valid <= next_valid;
    op_data  <= next_data;
  end

  always @(posedge clk) begin
    op_t op;
    int  latency;

    cycle++;

    // The first edge is the one at which reset acts, so the outputs it samples are arbitrary.
    if (cycle == 1)
      ;
    else if (reset_seen) begin
      if (op_ready !== 0 || op_done !== 0 || succ_valid !== 0)
        fail($sformatf("in reset: op_ready %b op_done %b succ_valid %b", op_ready, op_done, succ_valid));
    end
    else if (in_init) begin
      if (op_done !== 0 || succ_valid !== 0)
        fail($sformatf("in init: op_done %b succ_valid %b", op_done, succ_valid));
      init_cycles = cycle - release_cycle;
      if (init_cycles < READY_EDGE) begin
        if (op_ready !== 0)
          fail($sformatf("op_ready %b at edge %0d after the release, before edge %0d", op_ready, init_cycles, READY_EDGE));
      end
      else begin
        in_init = 0;
        sweeps_checked++;
        $display("cycle %0d: op_ready %b at edge %0d after the release", cycle, op_ready, init_cycles);
        if (op_ready !== 1)
          fail($sformatf("op_ready %b at edge %0d after the release, expected high", op_ready, READY_EDGE));
      end
    end
    else begin
      if (op_done === 1) begin
        if (in_flight.size() == 0)
          fail("op_done with no op accepted");
        else begin
          op = in_flight.pop_front();
          model.apply(op.kind, op.index, op.t);
          done_count++;
          latency = cycle - 1 - op.accepted;
          if (latency > max_latency)
            max_latency = latency;
          if (latency > MAX_LATENCY)
            fail($sformatf("op latency %0d cycles", latency));
        end
      end
      else if (op_done !== 0)
        fail("op_done unknown");
      compare_successor(op_done ? "after op_done" : "between ops");
      if (accepted_last && op_ready !== 0)
        fail("op_ready high in the cycle after an accepted op");
    end

    // transfer
    accepted_last = 0;
    if (rst_n && op_valid && op_ready === 1) begin
      op = pending.pop_front();
      op.accepted = cycle;
      in_flight.push_back(op);
      accepted_count++;
      accepted_last = 1;
      if (record_accepts)
        accept_cycles.push_back(cycle);
    end

    // reset bookkeeping, ops in flight are lost
    if (!rst_n) begin
      reset_seen = 1;
      in_init = 1;
      in_flight.delete();
      model.reset();
    end
    else if (reset_seen) begin
      reset_seen = 0;
      release_cycle = cycle;
      $display("cycle %0d: reset released", cycle);
    end

    if (pending.size() > 0) begin
      next_valid = 1;
      next_data  = {pending[0].kind, pending[0].index[IW-1:0], pending[0].t[26:0]};
    end
    else begin
      next_valid = 0;
      next_data  = '0;
    end
  end

  // HELPERS
  task automatic wait_idle();
    int limit;
    limit = 0;
    while ((pending.size() > 0 || in_flight.size() > 0 || in_init) && limit < 1000000) begin
      @(posedge clk);
      limit++;
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic expect_successor(bit valid, int index, int unsigned t, string label);
    wait_idle();
    if (succ_valid !== valid || (valid && (succ_flow !== index[IW-1:0] || succ_time !== t[26:0])))
      fail($sformatf("%s: successor %b %0d at %07h, expected %b %0d at %07h",
                     label, succ_valid, succ_flow, succ_time, valid, index, t));
  endtask

  task automatic clear_all();
    for (int i = 0; i < FLOWS; i++)
      if (shadow.occupied(i))
        push(OP_CLEAR, i, 0);
    wait_idle();
  endtask

  function automatic int unsigned window_time(int unsigned center, int unsigned span);
    return sub(add(center, $urandom_range(span)), span / 2);
  endfunction

  // random op near a center time, on hot indices about half of the time
  function automatic void random_op(int unsigned center, int unsigned span);
    int          index;
    int          pick;
    int unsigned t;
    int          hot_base;
    pick = $urandom_range(99);
    hot_base = 8 * $urandom_range(3);
    if (pick < 25)
      index = hot_base + $urandom_range(7);
    else if (pick < 45)
      index = 64 * $urandom_range(1) + $urandom_range(63);
    else
      index = $urandom_range(FLOWS - 1);
    t = window_time(center, span);
    pick = $urandom_range(99);
    if (pick < 40)
      push(OP_SET, index, t);
    else if (pick < 55)
      push(OP_CLEAR, index, t);
    else if (pick < 75) begin
      if (shadow.occupied(index) && $urandom_range(1))
        t = shadow.leaf_time[index];
      push(OP_CLEAR_IF, index, t);
    end
    else begin
      if (shadow.occupied(index) && $urandom_range(1))
        t = add(shadow.leaf_time[index], longint'($urandom_range(64)) - 32);
      push(OP_AGE, index, t);
    end
  endfunction

  task automatic drive_reset(bit level);
    @(negedge clk);
    rst_n = level;
  endtask

  task automatic do_reset(int cycles);
    drive_reset(0);
    repeat (cycles) @(posedge clk);
    drive_reset(1);
    @(posedge clk);
  endtask

  // TESTS
  task automatic test_workload();
    int          count;
    int unsigned center;
    real         per_op;
    count = 20000;
    center = $urandom & TIME_MASK;
    record_accepts = 1;
    for (int i = 0; i < count; i++)
      random_op(center, 1 << 24);
    wait_idle();
    record_accepts = 0;
    if (accept_cycles.size() != count)
      fail($sformatf("%0d ops accepted, %0d offered", accept_cycles.size(), count));
    else begin
      per_op = real'(accept_cycles[count - 101] - accept_cycles[100]) / real'(count - 201);
      $display("FIGURE cycles_per_op %0.3f", per_op);
      $display("FIGURE op_latency_cycles %0d", max_latency);
      if (per_op > 2.0)
        fail($sformatf("cycles_per_op %0.3f above 2.0", per_op));
    end
    $display("workload: %0d ops, %0d occupied at the end", count, model.count());
  endtask

  task automatic test_slots();
    int unsigned base;
    int          index;

    // single occupied flow at every index, every slot of every word
    base = 27'h123_4567;
    for (int i = 0; i < FLOWS; i++) begin
      push(OP_SET, i, base + i);
      push(OP_CLEAR, i, 0);
    end
    wait_idle();
    for (int w = 0; w < 3; w++)
      for (int s = 0; s < 8; s++) begin
        index = (w == 2 ? FLOWS - 8 : 8 * w) + s;
        push(OP_SET, index, base);
        expect_successor(1, index, base, $sformatf("alone at slot %0d", s));
        push(OP_CLEAR, index, 0);
        expect_successor(0, 0, 0, "cleared");
      end

    // clear_if mismatch leaves the leaf, match empties it, empty stays empty
    push(OP_SET, 77, base);
    push(OP_CLEAR_IF, 77, base + 1);
    expect_successor(1, 77, base, "clear_if mismatch");
    push(OP_CLEAR_IF, 77, base - 1);
    expect_successor(1, 77, base, "clear_if mismatch below");
    push(OP_CLEAR_IF, 77, base);
    expect_successor(0, 0, 0, "clear_if match");
    push(OP_CLEAR_IF, 77, base);
    expect_successor(0, 0, 0, "clear_if on empty");

    // age raises an earlier time only, and never fills an empty leaf
    push(OP_SET, 300, base);
    push(OP_AGE, 300, base - 5);
    expect_successor(1, 300, base, "age with an earlier time");
    push(OP_AGE, 300, base);
    expect_successor(1, 300, base, "age with the same time");
    push(OP_AGE, 300, base + 5);
    expect_successor(1, 300, base + 5, "age raising");
    push(OP_AGE, 301, base);
    expect_successor(1, 300, base + 5, "age on an empty leaf");
    push(OP_SET, 302, base + 2);
    push(OP_AGE, 300, base + 9);
    expect_successor(1, 302, base + 2, "age moves the successor");
    clear_all();

    // ties, lowest index wins at every level
    push(OP_SET, 4095, base);
    push(OP_SET, 2049, base);
    expect_successor(1, 2049, base, "tie across the root");
    push(OP_SET, 513, base);
    expect_successor(1, 513, base, "tie across L2");
    push(OP_SET, 65, base);
    expect_successor(1, 65, base, "tie across L1");
    push(OP_SET, 9, base);
    expect_successor(1, 9, base, "tie across leaf words");
    push(OP_SET, 3, base);
    push(OP_SET, 2, base);
    expect_successor(1, 2, base, "tie inside a pair");
    push(OP_SET, 1, base);
    expect_successor(1, 1, base, "tie inside a pair, odd first");
    push(OP_SET, 1, base + 1);
    expect_successor(1, 2, base, "tie after a raise");
    clear_all();

    // wrap: 2^27 - 3 is earlier than 2, at every level
    for (int level = 0; level < 5; level++) begin
      int low_index;
      int high_index;
      low_index = 5;
      high_index = (level == 0) ? 4 : (level == 1) ? 12 : (level == 2) ? 70 : (level == 3) ? 600 : 4000;
      push(OP_SET, low_index, 2);
      push(OP_SET, high_index, 27'h7ff_fffd);
      expect_successor(1, high_index, 27'h7ff_fffd, $sformatf("wrap at level %0d", level));
      push(OP_SET, high_index, 27'h400_0003);
      expect_successor(1, high_index, 27'h400_0003, "far behind across the wrap");
      push(OP_SET, high_index, 27'h400_0001);
      expect_successor(1, low_index, 2, "just under half a wrap ahead");
      push(OP_AGE, low_index, 27'h7ff_ffff);
      expect_successor(1, low_index, 2, "age by a later-looking earlier time");
      clear_all();
    end

    // random traffic across the wrap point
    for (int i = 0; i < 4000; i++)
      random_op(27'h7ff_ff00, 1 << 12);
    wait_idle();
    clear_all();
  endtask

  task automatic test_reset();
    int unsigned center;
    center = 27'h5a5_a5a5;

    // mid-traffic reset, then an op waiting for the first ready cycle
    for (int i = 0; i < 400; i++)
      random_op(center, 1 << 20);
    repeat (300) @(posedge clk);
    do_reset(5);
    shadow.reset();
    pending.delete();
    push(OP_SET, 1234, center);
    push(OP_SET, 1235, center - 1);
    wait_idle();
    expect_successor(1, 1235, center - 1, "first ops after init");

    // reset at the accepting edge of an op
    for (int i = 0; i < 50; i++)
      random_op(center, 1 << 20);
    // both are settled a quarter cycle after the falling edge
    @(negedge clk);
    #(period_ns / 4.0);
    while (!(op_valid && op_ready === 1)) begin
      @(negedge clk);
      #(period_ns / 4.0);
    end
    rst_n = 0;
    repeat (3) @(posedge clk);
    pending.delete();
    drive_reset(1);
    shadow.reset();
    push(OP_AGE, 1234, center);
    push(OP_CLEAR_IF, 1235, center - 1);
    wait_idle();
    expect_successor(0, 0, 0, "every leaf empty after init");

    // op_valid held with op_ready low: only the handshake moves ops
    for (int i = 0; i < 2000; i++)
      random_op(center, 1 << 20);
    repeat (700) @(posedge clk);
    do_reset(1);
    shadow.reset();
    pending.delete();

    // reset again in the middle of the sweep, which restarts it
    repeat (100) @(posedge clk);
    do_reset(3);
    for (int i = 0; i < 500; i++)
      random_op(center, 1 << 20);
    wait_idle();

    // four sweeps run to the end: power-up and three of the four resets
    if (sweeps_checked != 4)
      fail($sformatf("%0d sweeps checked, expected 4", sweeps_checked));
  endtask

  task automatic test_stall();
    int unsigned center;
    center = 27'h012_3456;
    // offered ops with gaps, changing data while not ready is not allowed by
    // the handshake, so the bench holds each op until it is taken
    for (int round = 0; round < 200; round++) begin
      random_op(center, 1 << 20);
      repeat ($urandom_range(3)) @(posedge clk);
    end
    wait_idle();
    if (accepted_count != done_count)
      fail($sformatf("%0d accepted, %0d done", accepted_count, done_count));
  endtask

  // SEQUENCE
  string test;
  int    seed;
  longint watchdog_cycles;

  initial begin
    rst_n = 0;
    op_valid = 0;
    op_data = '0;
    next_valid = 0;
    next_data = '0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    accepted_count = 0;
    done_count = 0;
    max_latency = 0;
    accepted_last = 0;
    reset_seen = 0;
    in_init = 1;
    release_cycle = 0;
    init_cycles = 0;
    sweeps_checked = 0;
    record_accepts = 0;
    model = new(FLOWS);
    shadow = new(FLOWS);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    drive_reset(1);
    wait_idle();

    case (test)
      "workload": test_workload();
      "slots":    test_slots();
      "reset":    test_reset();
      "stall":    test_stall();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    wait_idle();

    if (accepted_count == 0)
      fail("no op was accepted");
    $display("%s: %0d ops accepted, %0d done, max latency %0d", test, accepted_count, done_count, max_latency);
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
      watchdog_cycles = 200000;
    #1;
    wait (cycle > watchdog_cycles);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
