module lff_slice
  import lff_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SLICE_CHAINS-1:0]       scan_in,
  output logic [SLICE_CHAINS-1:0]       scan_out,
  input  logic [BUSES-1:0]              res_valid,
  input  logic [BUSES*8-1:0]            res_data,
  input  logic [BUSES-1:0]              ff_we,
  input  logic [BUSES-1:0]              ff_thread,
  input  logic [BUSES*REG_BITS-1:0]     ff_reg,
  input  logic [BUSES-1:0]              sram_we,
  input  logic [BUSES*ROW_BITS-1:0]     sram_waddr,
  input  logic [BUSES*ENTRIES-1:0]      sram_wmask,
  input  logic                          sram_re,
  input  logic [ROW_BITS-1:0]           sram_raddr,
  input  logic [ENTRIES-1:0]            ret_we,
  input  logic                          ret_thread,
  input  logic [ENTRIES*REG_BITS-1:0]   ret_reg,
  input  logic [ENTRIES*BUS_BITS-1:0]   ret_bus,
  input  logic                          copy_valid,
  input  logic                          copy_thread,
  input  logic                          rp_we,
  input  logic                          rp_re,
  input  logic                          rp_thread,
  input  logic [REG_BITS-1:0]           rp_reg,
  input  logic [7:0]                    rp_wbyte,
  output logic [7:0]                    rp_rbyte,
  input  logic [SOURCES-1:0]            rd_valid,
  input  logic                          rd_thread,
  input  logic [SOURCES*REG_BITS-1:0]   rd_reg,
  input  logic [SOURCES*SEL_BITS-1:0]   byp_sel,
  input  logic [SOURCES*BUSES-1:0]      byp_late,
  output logic [SOURCES*8-1:0]          opnd_data,
  input  logic                          bist_active,
  input  logic                          bist_wdata,
  input  logic                          bist_check,
  input  logic [ENTRIES-1:0]            bist_expect,
  input  logic                          bist_clear,
  output logic [BUSES-1:0]              bist_fail
);

  logic [RESULT_STAGES-1:0][BUSES-1:0][7:0] stage_data;
  logic [EARLY_AGES-1:0][BUSES-1:0][7:0]    age_data;
  logic [THREADS-1:0][REGS-1:0][7:0]        future_data;
  logic [THREADS-1:0][REGS-1:0][7:0]        arch_data;
  logic [ENTRIES-1:0][7:0]                  retire_data;

  // chains are stitched after synthesis
  assign scan_out = '0;

  lff_result_stages u_result_stages (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .res_valid (res_valid),
    .res_data  (res_data),
    .stage_data(stage_data)
  );

  // age 0 is the oldest forwarded result, held in the last stage
  for (genvar a = 0; a < EARLY_AGES; a++) begin : g_age
    assign age_data[a] = stage_data[RESULT_STAGES-1-a];
  end

  lff_future_file u_future_file (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ff_we      (ff_we),
    .ff_thread  (ff_thread),
    .ff_reg     (ff_reg),
    .write_data (stage_data[1]),
    .copy_valid (copy_valid),
    .copy_thread(copy_thread),
    .arch_data  (arch_data),
    .rp_we      (rp_we),
    .rp_thread  (rp_thread),
    .rp_reg     (rp_reg),
    .rp_wbyte   (rp_wbyte),
    .file_data  (future_data)
  );

  lff_operand_path u_operand_path (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (rd_valid),
    .rd_thread(rd_thread),
    .rd_reg   (rd_reg),
    .file_data(future_data),
    .age_data (age_data),
    .late_data(stage_data[0]),
    .byp_sel  (byp_sel),
    .byp_late (byp_late),
    .opnd_data(opnd_data)
  );

  lff_arch_file u_arch_file (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ret_we     (ret_we),
    .ret_thread (ret_thread),
    .ret_reg    (ret_reg),
    .retire_data(retire_data),
    .rp_we      (rp_we),
    .rp_re      (rp_re),
    .rp_thread  (rp_thread),
    .rp_reg     (rp_reg),
    .rp_wbyte   (rp_wbyte),
    .rp_rbyte   (rp_rbyte),
    .file_data  (arch_data)
  );

  lff_rob_store u_rob_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .write_data (stage_data[1]),
    .sram_we    (sram_we),
    .sram_waddr (sram_waddr),
    .sram_wmask (sram_wmask),
    .sram_re    (sram_re),
    .sram_raddr (sram_raddr),
    .ret_bus    (ret_bus),
    .retire_data(retire_data),
    .bist_active(bist_active),
    .bist_wdata (bist_wdata),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

endmodule
