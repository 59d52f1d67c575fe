module lff_reg_port
  import lff_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               reset,
  input  logic                               rp_clk,
  input  logic                               rp_reset,
  input  logic                               rp_req,
  output logic                               rp_ack,
  input  logic                               rp_write,
  input  logic                               rp_thread,
  input  logic [REG_BITS-1:0]                rp_reg,
  input  logic [SLICES*8-1:0]                rp_wdata,
  output logic [SLICES*8-1:0]                rp_rdata,
  output logic [SLICES-1:0]                  column_rp_we,
  output logic [SLICES-1:0]                  column_rp_re,
  output logic [SLICES-1:0]                  column_rp_thread,
  output logic [SLICES-1:0][REG_BITS-1:0]    column_rp_reg,
  output logic [SLICES-1:0][7:0]             column_rp_wbyte,
  input  logic [SLICES-1:0][7:0]             column_rp_rbyte
);

  logic                  rp_req_q;
  logic                  capture;
  logic                  hold_clk;
  logic                  held_write;
  logic                  held_thread;
  logic [REG_BITS-1:0]   held_reg;
  logic [SLICES*8-1:0]   held_wdata;
  logic                  done_sync;
  logic                  load_rdata;
  logic                  rdata_clk;
  logic                  request_sync;
  logic                  start;
  logic                  started_q;
  logic                  issue_q;
  logic                  read_issue_q;
  logic                  access_q;
  logic                  read_access_q;
  logic                  done_q;
  logic                  core_rdata_clk;
  logic [SLICES*8-1:0]   core_rdata_q;

  // request side on rp_clk
  // a request is taken only once the previous done has cleared, which matters only after rp_rst_n
  assign capture = rp_req && !rp_req_q && !done_sync && !rp_reset;

  always_ff @(posedge rp_clk) begin
    if (rp_reset) begin
      rp_req_q <= 1'b0;
    end else begin
      rp_req_q <= rp_req && (rp_req_q || !done_sync);
    end
  end

  lff_clock_gate u_hold_gate (
    .clk        (rp_clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_write <= rp_write;
    held_thread <= rp_thread;
    held_reg <= rp_reg;
    held_wdata <= rp_wdata;
  end

  // acknowledge and read data on rp_clk
  lff_sync u_done_sync (
    .clk(rp_clk),
    .d  (done_q),
    .q  (done_sync)
  );

  always_ff @(posedge rp_clk) begin
    if (rp_reset) begin
      rp_ack <= 1'b0;
    end else begin
      rp_ack <= done_sync && (rp_req_q || rp_ack);
    end
  end

  assign load_rdata = done_sync && !rp_ack && rp_req_q && !held_write && !rp_reset;

  lff_clock_gate u_rdata_gate (
    .clk        (rp_clk),
    .enable     (load_rdata),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rp_rdata <= core_rdata_q;
  end

  // core side
  lff_sync u_request_sync (
    .clk(clk),
    .d  (rp_req_q),
    .q  (request_sync)
  );

  assign start = request_sync && !started_q && !reset;

  // done_q and started_q hold through a core reset while the request is high, so a served access is not
  // made twice. an access that the reset cut off never sets done_q and is started again after the reset.
  always_ff @(posedge clk) begin
    started_q <= request_sync && (done_q || !reset);
    issue_q <= start;
    read_issue_q <= start && !held_write;
    access_q <= issue_q && !reset;
    read_access_q <= read_issue_q && !reset;
    done_q <= request_sync && (done_q || access_q);
  end

  lff_clock_gate u_core_rdata_gate (
    .clk        (clk),
    .enable     (read_access_q),
    .test_enable(scan_en),
    .gated_clk  (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata_q <= column_rp_rbyte;
  end

  // per-column access registers, loaded one edge before the access
  for (genvar s = 0; s < SLICES; s++) begin : column
    logic                  access_clk;
    logic                  rp_we_q;
    logic                  rp_re_q;
    logic                  rp_thread_q;
    logic [REG_BITS-1:0]   rp_reg_q;
    logic [7:0]            rp_wbyte_q;

    lff_clock_gate u_gate (
      .clk        (clk),
      .enable     (start),
      .test_enable(scan_en),
      .gated_clk  (access_clk)
    );

    always_ff @(posedge clk) begin
      rp_we_q <= start && held_write;
      rp_re_q <= start && !held_write;
    end

    always_ff @(posedge access_clk) begin
      rp_thread_q <= held_thread;
      rp_reg_q <= held_reg;
      rp_wbyte_q <= held_wdata[8*s +: 8];
    end

    assign column_rp_we[s] = rp_we_q;
    assign column_rp_re[s] = rp_re_q;
    assign column_rp_thread[s] = rp_thread_q;
    assign column_rp_reg[s] = rp_reg_q;
    assign column_rp_wbyte[s] = rp_wbyte_q;
  end

endmodule
