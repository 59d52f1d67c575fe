module lff_bist
  import lff_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            reset,
  input  logic                            start,
  output logic                            bist_run,
  output logic                            bist_read,
  output logic                            bist_write,
  output logic [ROW_BITS-1:0]             bist_row,
  output logic [ENTRIES-1:0]              bist_mask,
  output logic                            done,
  output logic [SLICES-1:0]               column_bist_active,
  output logic [SLICES-1:0]               column_bist_wdata,
  output logic [SLICES-1:0]               column_bist_check,
  output logic [SLICES-1:0][ENTRIES-1:0]  column_bist_expect,
  output logic [SLICES-1:0]               column_bist_clear
);

  localparam int LAST_ELEMENT = 5;

  logic                  start_sync;
  logic                  start_prev;
  logic                  start_edge;
  logic                  running_q;
  logic [2:0]            element_q;
  logic [ROW_BITS-1:0]   row_q;
  logic                  down;
  logic                  next_down;
  logic                  last_row;
  logic                  last_step;
  logic                  data;
  logic [ENTRIES-1:0]    expect_value;
  logic                  check_clk;
  logic                  read_q;
  logic [ENTRIES-1:0]    expect_q;
  logic [2:0]            finish_q;
  logic                  done_q;

  // start from the test access port
  lff_sync u_start_sync (
    .clk(clk),
    .d  (start),
    .q  (start_sync)
  );

  // left out of reset so that a start bit still set does not run again when rst_n is released
  always_ff @(posedge clk) begin
    start_prev <= start_sync;
  end

  assign start_edge = start_sync && !start_prev;

  // march elements
  always_comb begin
    down = 1'b0;
    next_down = 1'b0;
    data = 1'b0;
    bist_mask = 8'hFF;
    expect_value = 8'h00;
    case (element_q)
      3'd0: begin
        bist_mask = 8'hFF;
        data = 1'b0;
      end
      3'd1: begin
        bist_mask = 8'h55;
        data = 1'b1;
        expect_value = 8'h00;
      end
      3'd2: begin
        bist_mask = 8'hAA;
        data = 1'b1;
        expect_value = 8'h55;
        next_down = 1'b1;
      end
      3'd3: begin
        bist_mask = 8'h55;
        data = 1'b0;
        expect_value = 8'hFF;
        down = 1'b1;
        next_down = 1'b1;
      end
      3'd4: begin
        bist_mask = 8'hAA;
        data = 1'b0;
        expect_value = 8'hAA;
        down = 1'b1;
      end
      default: begin
        expect_value = 8'h00;
      end
    endcase
  end

  assign last_row = down ? (row_q == '0) : (row_q == '1);
  assign last_step = last_row && element_q == 3'(LAST_ELEMENT);

  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
      element_q <= '0;
      row_q <= '0;
    end else if (start_edge) begin
      running_q <= 1'b1;
      element_q <= '0;
      row_q <= '0;
    end else if (running_q) begin
      if (last_step) begin
        running_q <= 1'b0;
      end
      if (last_row) begin
        element_q <= element_q + 3'd1;
        row_q <= next_down ? '1 : '0;
      end else begin
        row_q <= down ? row_q - 1'b1 : row_q + 1'b1;
      end
    end
  end

  assign bist_run = running_q;
  assign bist_read = running_q && element_q != 3'd0;
  assign bist_write = running_q && element_q != 3'(LAST_ELEMENT);
  assign bist_row = row_q;

  // read data are compared in the cycle after the read edge
  lff_clock_gate u_check_gate (
    .clk        (clk),
    .enable     (bist_read),
    .test_enable(scan_en),
    .gated_clk  (check_clk)
  );

  always_ff @(posedge clk) begin
    read_q <= bist_read && !reset;
  end

  always_ff @(posedge check_clk) begin
    expect_q <= expect_value;
  end

  // done once the last compare has set its flags
  always_ff @(posedge clk) begin
    if (reset) begin
      finish_q <= '0;
      done_q <= 1'b0;
    end else begin
      finish_q <= {finish_q[1:0], running_q && last_step};
      if (start_edge) begin
        done_q <= 1'b0;
      end else if (finish_q[2]) begin
        done_q <= 1'b1;
      end
    end
  end

  assign done = done_q;

  // per-column test registers
  for (genvar s = 0; s < SLICES; s++) begin : column
    logic                  wdata_clk;
    logic                  expect_clk;
    logic                  active_q;
    logic                  wdata_q;
    logic                  check_q;
    logic [ENTRIES-1:0]    expect_column_q;
    logic                  clear_q;

    lff_clock_gate u_wdata_gate (
      .clk        (clk),
      .enable     (running_q),
      .test_enable(scan_en),
      .gated_clk  (wdata_clk)
    );

    lff_clock_gate u_expect_gate (
      .clk        (clk),
      .enable     (read_q),
      .test_enable(scan_en),
      .gated_clk  (expect_clk)
    );

    always_ff @(posedge clk) begin
      active_q <= running_q && !reset;
      check_q <= read_q && !reset;
      clear_q <= start_edge && !reset;
    end

    always_ff @(posedge wdata_clk) begin
      wdata_q <= data;
    end

    always_ff @(posedge expect_clk) begin
      expect_column_q <= expect_q;
    end

    assign column_bist_active[s] = active_q;
    assign column_bist_wdata[s] = wdata_q;
    assign column_bist_check[s] = check_q;
    assign column_bist_expect[s] = expect_column_q;
    assign column_bist_clear[s] = clear_q;
  end

endmodule
