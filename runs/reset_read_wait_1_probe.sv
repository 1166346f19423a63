`timescale 1ns/1ps
// Probe of runs/reset_read_wait_1.rst: the wait states of a NOW read set up just after a reset,
// for many reset timings at one phase of pclk against clk (+pclk_offset, in ns). It reads some
// internal signals of the top, so it is not a test of the ports; it is not part of the bench,
// of make signoff or of CI. make probe-reset-read runs it over 25 phases and four modes:
//   +mode=0  presetn pulses
//   +mode=1  rst_n pulses
//   +mode=2  short rst_n pulses, with the first stage of the pclk copy of the main reset set back
//            to 0 just after the first pclk edge after the fall, as a flop can resolve when the
//            fall reaches it inside its sampling window
//   +mode=3  a presetn pulse and a rst_n pulse that rises 0 to 40 ns after it
// Before each pulse the handshake's toggles are left at 1 (after mode 0 and 3 with a CTRL write
// of 1 as the last request), which is the case in which the acknowledge must clear.
module reset_read_wait_probe;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        pclk = 0;
  logic        presetn = 0;
  logic        cmd_ready;
  logic        dep_valid;
  logic [47:0] dep_data;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [18:0] scan_out;

  pacer dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .cmd_valid(1'b0), .cmd_ready(cmd_ready), .cmd_data(64'd0),
    .dep_valid(dep_valid), .dep_ready(1'b1), .dep_data(dep_data),
    .timebase(27'd0), .psel(psel), .penable(penable), .pwrite(pwrite),
    .paddr(paddr), .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .scan_en(1'b0), .scan_in(19'd0), .scan_out(scan_out)
  );

  real pclk_offset;
  int  mode;
  initial begin
    if (!$value$plusargs("pclk_offset=%f", pclk_offset)) pclk_offset = 0.3;
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
  end

  // clk 1.25 ns, pclk 10 ns
  always #0.625 clk = ~clk;
  initial begin
    #(pclk_offset);
    forever #5 pclk = ~pclk;
  end

  real last_pclk_edge = 0;
  int  pclk_edges = 0;
  always @(posedge pclk) begin
    last_pclk_edge = $realtime;
    pclk_edges++;
  end

  // pready as it is just before each pclk edge (during a read it changes only at pclk edges)
  logic pready_before;
  always @(negedge pclk) pready_before = pready;

  // pclk edges at which the pclk copy of the main reset is asserted
  int copy_edges = 0;
  always @(posedge pclk) if (dut.main_rst_pclk) copy_edges++;

  int problems = 0;

  // An access whose setup phase is driven now; returns the wait states.
  task automatic access(bit write, bit [11:0] address, bit [31:0] value, output int waits,
                        output bit error);
    psel = 1; penable = 0; pwrite = write; paddr = address; pwdata = value;
    @(posedge pclk);
    #0.3 penable = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready_before) break;
      waits++;
      if (waits > 200) begin
        $display("ERROR no pready in 200 cycles at %t", $realtime);
        problems++;
        break;
      end
    end
    error = pslverr;
    #0.3 psel = 0; penable = 0; pwrite = 0;
  endtask

  // Leave both toggles at 1, with a CTRL write of 1 (write) or a NOW read as the last request.
  task automatic toggles_to_one(bit write);
    int w; bit e;
    repeat (3) begin
      if (dut.u_handshake.acknowledge_toggle == 1'b1 &&
          (!write || dut.u_handshake.request_write && dut.u_handshake.request_value)) return;
      @(posedge pclk); #0.5;
      if (write) access(1, 12'h000, 32'd1, w, e); else access(0, 12'h014, 32'd0, w, e);
      repeat (4) @(posedge pclk);
    end
    if (dut.u_handshake.acknowledge_toggle != 1'b1) begin
      $display("ERROR the toggles could not be set to 1");
      problems++;
    end
  endtask

  // the main copy of CTRL after each presetn fall
  real fall_time = -1;
  real dep_last = 0, dep_max = 0;
  bit  dep_again = 0;
  int  dep_again_count = 0;
  logic dep_prev;
  always @(posedge clk) begin
    if (fall_time >= 0) begin
      if (dut.dep_enable && $realtime - fall_time > dep_last) dep_last = $realtime - fall_time;
      if (dut.dep_enable && !dep_prev) dep_again = 1;
    end
    dep_prev = dut.dep_enable;
  end

  // maxima: [kind][class]; kind 0 same cycle within the 5 ns input budget, 1 same cycle at any
  // time, 2 next cycle, 3 after STATUS.main_in_reset clears; class: mode 0 and 3, 0 for a pulse
  // that holds a pclk edge and 1 for one that holds none; mode 1 and 2, the copy's edges (max 3)
  int maxima[4][4];
  int count = 0, errors = 0;

  task automatic note(int w, bit e, int kind, int cls);
    count++;
    if (e) begin
      errors++;
      $display("ERROR a read answered pslverr");
    end
    if (w > maxima[kind][cls]) maxima[kind][cls] = w;
  endtask

  real widths[] = '{0.03, 0.2, 0.6, 1.0, 1.6, 2.4, 3.3, 4.1, 5.0, 6.3, 7.7, 9.2, 9.95, 11.0, 14.0,
                    25.0, 40.0};

  initial begin
    int w, edges_at_fall, copy_at_fall, cls;
    bit e;
    real t_r, a, rel;
    foreach (maxima[i, j]) maxima[i][j] = 0;
    #20 rst_n = 1; presetn = 1;
    repeat (20) @(posedge pclk);
    for (int wi = 0; wi < widths.size(); wi++) begin
      for (int ai = 0; ai < 40; ai++) begin
        for (int kind = 0; kind < 3; kind++) begin
          if (mode != 0 && kind != 0) continue;
          if (mode == 2 && widths[wi] > 0.25) continue;
          toggles_to_one(mode == 0 || mode == 3);
          repeat (4) @(posedge pclk);
          a = ai * 0.25;
          #(a);
          fall_time = $realtime; dep_last = 0; dep_again = 0;
          edges_at_fall = pclk_edges;
          copy_at_fall = copy_edges;
          if (mode == 0 || mode == 3) presetn = 0;
          if (mode != 0) rst_n = 0;
          #(widths[wi]);
          t_r = $realtime;
          cls = pclk_edges == edges_at_fall;
          if (mode == 0 || mode == 3) presetn = 1;
          if (mode == 1 || mode == 2) rst_n = 1;
          if (mode == 3) begin
            #($urandom_range(0, 4000) / 100.0);
            rst_n = 1;
          end
          if (mode == 2) begin
            @(posedge pclk);
            #0.001;
            dut.main_rst_pclk_stages = 2'b00;
          end
          if (mode == 0) begin
            rel = t_r - last_pclk_edge;
            if (kind == 0) begin
              if (rel < 5.0) #0.02; else begin @(posedge pclk); #0.3; end
            end else if (kind == 1) begin
              if (rel < 9.9) #0.02; else begin @(posedge pclk); #0.3; end
            end else begin
              @(posedge pclk); #0.3;
            end
          end else begin
            // first pclk cycle after STATUS.main_in_reset clears, with presetn high
            bit seen;
            int guard;
            seen = 0;
            guard = 0;
            forever begin
              guard++;
              if (guard > 50) begin
                $display("ERROR the main reset's copy was not seen, width %.2f at %.2f", widths[wi], a);
                problems++;
                break;
              end
              @(posedge pclk); #0.01;
              if (dut.main_rst_pclk) seen = 1;
              else if (seen && presetn && !dut.apb_rst) break;
            end
            #0.3;
            if (mode != 3) cls = copy_edges - copy_at_fall > 3 ? 3 : copy_edges - copy_at_fall;
          end
          access(0, 12'h014, 32'd0, w, e);
          note(w, e, mode == 0 ? kind : 3, cls);
          if (mode == 0 || mode == 3) begin
            if (dep_last > dep_max) dep_max = dep_last;
            if (dep_again) dep_again_count++;
          end
          fall_time = -1;
          repeat (30) @(posedge pclk);
        end
      end
    end
    $display("RESULT offset %.3f mode %0d: %0d reads, %0d with pslverr, %0d problems", pclk_offset,
             mode, count, errors, problems);
    if (mode == 0) begin
      $display("RESULT offset %.3f mode 0: same cycle, within budget: %0d (edge in pulse), %0d (none)",
               pclk_offset, maxima[0][0], maxima[0][1]);
      $display("RESULT offset %.3f mode 0: same cycle, any time: %0d (edge in pulse), %0d (none)",
               pclk_offset, maxima[1][0], maxima[1][1]);
      $display("RESULT offset %.3f mode 0: next cycle: %0d (edge in pulse), %0d (none)",
               pclk_offset, maxima[2][0], maxima[2][1]);
    end else if (mode == 3) begin
      $display("RESULT offset %.3f mode 3: after main_in_reset clears: %0d (edge in presetn pulse), %0d (none)",
               pclk_offset, maxima[3][0], maxima[3][1]);
    end else begin
      $display("RESULT offset %.3f mode %0d: after main_in_reset clears: %0d (copy at 1 edge), %0d (2), %0d (3 or more)",
               pclk_offset, mode, maxima[3][1], maxima[3][2], maxima[3][3]);
    end
    if (mode == 0 || mode == 3)
      $display("RESULT offset %.3f mode %0d: main copy of CTRL at 1 at a clk edge up to %.2f ns after presetn fell, set again after %0d falls",
               pclk_offset, mode, dep_max, dep_again_count);
    $finish;
  end

endmodule
