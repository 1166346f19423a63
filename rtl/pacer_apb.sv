// APB slave in the pclk domain: CTRL, STATUS and reads of main-domain registers.
module pacer_apb (
  input  logic        pclk,
  input  logic        rst,              // APB reset
  input  logic        handshake_rst,    // pclk end of the handshake in reset
  input  logic        scan_en,
  input  logic        main_in_reset,    // pclk copy of the main reset
  input  logic        init_done,        // synchronized into pclk
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        start,
  output logic        start_write,
  output logic [1:0]  start_index,
  output logic        start_value,
  input  logic        busy,
  input  logic [31:0] read_value
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] COMMANDS = 10'h002;
  localparam logic [9:0] NOW = 10'h005;

  // ACCESS STATE
  logic ctrl;
  logic waiting;           // main-domain access not answered yet
  logic issued;            // its request is in the handshake
  logic waiting_write;
  logic [1:0] waiting_index;
  logic refresh;           // CTRL to be sent again after a handshake reset
  logic answer;
  logic answer_error;
  logic [31:0] answer_data;
  logic finished;

  // DECODE
  // pready, prdata and pslverr are registered, so an access is decided in its setup phase
  // and the access phase sees the answer. An access that began during reset is decided in
  // its first cycle after reset.
  logic       opening;
  logic [9:0] word;
  logic       main_register;

  assign opening = psel & ~pready & ~waiting;
  assign word = paddr[11:2];
  assign main_register = word >= COMMANDS & word <= NOW;

  assign finished = psel & penable & pready;

  always_comb begin
    answer = 1'b0;
    answer_error = 1'b0;
    answer_data = 32'd0;
    if (opening) begin
      if (word == CTRL) begin
        answer = pwrite ? main_in_reset : 1'b1;
        answer_data = pwrite ? 32'd0 : {31'd0, ctrl};
      end else if (word == STATUS) begin
        answer = 1'b1;
        answer_error = pwrite;
        answer_data = pwrite ? 32'd0 : {30'd0, main_in_reset, init_done};
      end else if (main_register) begin
        answer = pwrite | main_in_reset;
        answer_error = 1'b1;
      end else begin
        answer = 1'b1;
        answer_error = 1'b1;
      end
    end else if (waiting) begin
      if (main_in_reset) begin
        answer = 1'b1;
        answer_error = ~waiting_write;
      end else if (issued && !busy) begin
        answer = 1'b1;
        answer_data = waiting_write ? 32'd0 : read_value;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      ctrl <= 1'b0;
    end else if (opening && pwrite && word == CTRL) begin
      ctrl <= pwdata[0];
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      waiting <= 1'b0;
      waiting_write <= 1'b0;
      waiting_index <= 2'd0;
    end else if (answer) begin
      waiting <= 1'b0;
    end else if (opening) begin
      waiting <= 1'b1;
      waiting_write <= pwrite;
      waiting_index <= 2'(word - COMMANDS);
    end
  end

  // REGISTERED RESPONSE
  always_ff @(posedge pclk) begin
    if (rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (answer) begin
      pready <= 1'b1;
      pslverr <= answer_error;
    end else if (finished) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
  end

  pacer_gated_register #(.WIDTH(32), .RESET(1'b1)) u_prdata (
    .clk     (pclk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (answer | finished),
    .d       (answer_data),
    .q       (prdata)
  );

  // HANDSHAKE REQUESTS
  // A CTRL resend goes first, then the waiting access.
  assign start = ~handshake_rst & ~busy & (refresh | waiting & ~issued & ~main_in_reset);
  assign start_write = refresh | waiting_write;
  assign start_index = waiting_index;
  assign start_value = ctrl;

  always_ff @(posedge pclk) begin
    if (handshake_rst) begin
      refresh <= 1'b1;
    end else if (start) begin
      refresh <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      issued <= 1'b0;
    end else if (answer) begin
      issued <= 1'b0;
    end else if (start && !refresh) begin
      issued <= 1'b1;
    end
  end

endmodule
