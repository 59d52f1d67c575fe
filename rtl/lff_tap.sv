module lff_tap
  import lff_pkg::*;
(
  input  logic                      tck,
  input  logic                      tms,
  input  logic                      tdi,
  input  logic                      trst_n,
  output logic                      tdo,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      bist_done,
  input  logic [SLICES*BUSES-1:0]   bist_fail,
  output logic                      bist_start
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam int STATUS_BITS = SLICES * BUSES + 1;

  // the cleared flops read 0, so the instruction register holds its value exclusive-ored with IDCODE
  localparam logic [3:0] IR_CLEARED = IR_IDCODE;

  logic                      trst_active_n;
  logic                      tck_n;
  logic [3:0]                state;
  logic [3:0]                state_next;
  logic [3:0]                ir_stored;
  logic [3:0]                ir_stored_next;
  logic [3:0]                instruction;
  logic                      start_next;
  logic                      ir_clk;
  logic [3:0]                ir_shift_q;
  logic                      dr_clk;
  logic [STATUS_BITS-1:0]    dr_q;
  logic [STATUS_BITS-1:0]    dr_next;
  logic                      done_sync;
  logic                      select_idcode;
  logic                      select_control;
  logic                      select_status;
  logic                      tdo_next;

  assign trst_active_n = trst_n || test_mode;
  assign tck_n = ~tck;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  for (genvar k = 0; k < 4; k++) begin : state_bit
    lff_async_flop u_flop (
      .clk    (tck),
      .d      (state_next[k]),
      .clear_n(trst_active_n),
      .q      (state[k])
    );
  end

  // instruction register
  always_comb begin
    if (state == TEST_LOGIC_RESET) begin
      ir_stored_next = '0;
    end else if (state == UPDATE_IR) begin
      ir_stored_next = ir_shift_q ^ IR_CLEARED;
    end else begin
      ir_stored_next = ir_stored;
    end
  end

  // the instruction is latched on the falling edge of tck, in update-ir and in test-logic-reset (IEEE 1149.1)
  for (genvar k = 0; k < 4; k++) begin : ir_bit
    lff_async_flop u_flop (
      .clk    (tck_n),
      .d      (ir_stored_next[k]),
      .clear_n(trst_active_n),
      .q      (ir_stored[k])
    );
  end

  assign instruction = ir_stored ^ IR_CLEARED;

  lff_clock_gate u_ir_gate (
    .clk        (tck),
    .enable     (state == CAPTURE_IR || state == SHIFT_IR),
    .test_enable(scan_en),
    .gated_clk  (ir_clk)
  );

  always_ff @(posedge ir_clk) begin
    if (state == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // data registers
  assign select_idcode = instruction == IR_IDCODE;
  assign select_control = instruction == IR_BIST_CTRL;
  assign select_status = instruction == IR_BIST_STATUS;

  lff_sync u_done_sync (
    .clk(tck),
    .d  (bist_done),
    .q  (done_sync)
  );

  // fail flags are sampled only after the synchronized done, when they no longer change
  always_comb begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_next = STATUS_BITS'(IDCODE);
      end else if (select_control) begin
        dr_next = STATUS_BITS'(bist_start);
      end else if (select_status) begin
        dr_next = {done_sync ? bist_fail : '0, done_sync};
      end else begin
        dr_next = '0;
      end
    end else begin
      dr_next = {1'b0, dr_q[STATUS_BITS-1:1]};
      if (select_idcode) begin
        dr_next[31] = tdi;
      end else if (select_status) begin
        dr_next[STATUS_BITS-1] = tdi;
      end else begin
        dr_next[0] = tdi;
      end
    end
  end

  lff_clock_gate u_dr_gate (
    .clk        (tck),
    .enable     (state == CAPTURE_DR || state == SHIFT_DR),
    .test_enable(scan_en),
    .gated_clk  (dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    dr_q <= dr_next;
  end

  // start bit, latched on the falling edge of tck in update-dr (IEEE 1149.1)
  assign start_next = (state == UPDATE_DR && select_control) ? dr_q[0] : bist_start;

  lff_async_flop u_start (
    .clk    (tck_n),
    .d      (start_next),
    .clear_n(trst_active_n),
    .q      (bist_start)
  );

  // test data out on the falling edge
  always_comb begin
    if (state == SHIFT_DR) begin
      tdo_next = dr_q[0];
    end else if (state == SHIFT_IR) begin
      tdo_next = ir_shift_q[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

  lff_async_flop u_tdo (
    .clk    (tck_n),
    .d      (tdo_next),
    .clear_n(trst_active_n),
    .q      (tdo)
  );

endmodule
