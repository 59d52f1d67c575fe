module lff_retire_control
  import lff_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   reset,
  input  logic                                   ret_valid,
  input  logic                                   ret_thread,
  input  logic [ROW_BITS-1:0]                    ret_row,
  input  logic [ENTRIES-1:0]                     ret_entry_valid,
  input  logic [ENTRIES-1:0]                     ret_dst_valid,
  input  logic [ENTRIES*REG_BITS-1:0]            ret_dst_reg,
  input  logic [ENTRIES*FIELDS-1:0]              ret_dst_fields,
  input  logic [ENTRIES*BUS_BITS-1:0]            ret_bus,
  input  logic                                   flush_valid,
  input  logic                                   flush_thread,
  input  logic                                   bist_run,
  input  logic                                   bist_read,
  input  logic [ROW_BITS-1:0]                    bist_row,
  output logic                                   flush_clear_valid,
  output logic                                   flush_clear_thread,
  output logic [SLICES-1:0]                      column_sram_re,
  output logic [SLICES-1:0][ROW_BITS-1:0]        column_sram_raddr,
  output logic [SLICES-1:0][ENTRIES-1:0]         column_ret_we,
  output logic [SLICES-1:0]                      column_ret_thread,
  output logic [SLICES-1:0][ENTRIES*REG_BITS-1:0] column_ret_reg,
  output logic [SLICES-1:0][ENTRIES*BUS_BITS-1:0] column_ret_bus,
  output logic [SLICES-1:0]                      column_copy_valid,
  output logic [SLICES-1:0]                      column_copy_thread
);

  logic                          g0_clk;
  logic                          valid_g0;
  logic                          thread_g0;
  logic [ENTRIES-1:0]            write_g0;
  logic [ENTRIES*REG_BITS-1:0]   reg_g0;
  logic [ENTRIES*FIELDS-1:0]     fields_g0;
  logic [ENTRIES*BUS_BITS-1:0]   bus_g0;
  logic                          flush_f0;
  logic                          thread_f0;
  logic                          flush_f1;
  logic                          thread_f1;
  logic                          flush_f2;
  logic                          thread_f2;

  // retire port registers
  lff_clock_gate u_g0_gate (
    .clk        (clk),
    .enable     (ret_valid),
    .test_enable(scan_en),
    .gated_clk  (g0_clk)
  );

  always_ff @(posedge clk) begin
    valid_g0 <= ret_valid && !reset;
  end

  always_ff @(posedge g0_clk) begin
    thread_g0 <= ret_thread;
    write_g0 <= ret_entry_valid & ret_dst_valid;
    reg_g0 <= ret_dst_reg;
    fields_g0 <= ret_dst_fields;
    bus_g0 <= ret_bus;
  end

  // flush pipeline to the copy at F0+3
  always_ff @(posedge clk) begin
    flush_f0 <= flush_valid && !reset;
    flush_f1 <= flush_f0 && !reset;
    flush_f2 <= flush_f1 && !reset;
    if (flush_valid) begin
      thread_f0 <= flush_thread;
    end
    if (flush_f0) begin
      thread_f1 <= thread_f0;
    end
    if (flush_f1) begin
      thread_f2 <= thread_f1;
    end
  end

  assign flush_clear_valid = flush_f2;
  assign flush_clear_thread = thread_f2;

  // per-column read, retire and copy registers
  for (genvar s = 0; s < SLICES; s++) begin : column
    localparam int FIELD = field_of_byte(s);
    logic                          read_clk;
    logic                          retire_clk;
    logic                          sram_re_q;
    logic [ROW_BITS-1:0]           sram_raddr_q;
    logic [ENTRIES-1:0]            ret_we_q;
    logic                          ret_thread_q;
    logic [ENTRIES*REG_BITS-1:0]   ret_reg_q;
    logic [ENTRIES*BUS_BITS-1:0]   ret_bus_q;
    logic                          copy_valid_q;
    logic                          copy_thread_q;

    lff_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (ret_valid || bist_run),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge clk) begin
      sram_re_q <= (bist_run ? bist_read : ret_valid) && !reset;
    end

    always_ff @(posedge read_clk) begin
      sram_raddr_q <= bist_run ? bist_row : ret_row;
    end

    lff_clock_gate u_retire_gate (
      .clk        (clk),
      .enable     (valid_g0),
      .test_enable(scan_en),
      .gated_clk  (retire_clk)
    );

    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        ret_we_q[e] <= valid_g0 && write_g0[e] && fields_g0[FIELDS*e + FIELD] && !reset;
      end
    end

    always_ff @(posedge retire_clk) begin
      ret_thread_q <= thread_g0;
      ret_reg_q <= reg_g0;
      ret_bus_q <= bus_g0;
    end

    always_ff @(posedge clk) begin
      copy_valid_q <= flush_f1 && !reset;
      if (flush_f1) begin
        copy_thread_q <= thread_f1;
      end
    end

    assign column_sram_re[s] = sram_re_q;
    assign column_sram_raddr[s] = sram_raddr_q;
    assign column_ret_we[s] = ret_we_q;
    assign column_ret_thread[s] = ret_thread_q;
    assign column_ret_reg[s] = ret_reg_q;
    assign column_ret_bus[s] = ret_bus_q;
    assign column_copy_valid[s] = copy_valid_q;
    assign column_copy_thread[s] = copy_thread_q;
  end

endmodule
