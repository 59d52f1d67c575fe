module lff_top
  import lff_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          core_ready,
  input  logic          disp_valid,
  input  logic          disp_thread,
  input  logic [71:0]   disp_tag,
  input  logic [7:0]    disp_dst_valid,
  input  logic [31:0]   disp_dst_reg,
  input  logic [23:0]   disp_dst_fields,
  input  logic [15:0]   disp_src_valid,
  input  logic [63:0]   disp_src_reg,
  input  logic [47:0]   disp_src_fields,
  input  logic          ret_valid,
  input  logic          ret_thread,
  input  logic [5:0]    ret_row,
  input  logic [7:0]    ret_entry_valid,
  input  logic [7:0]    ret_dst_valid,
  input  logic [31:0]   ret_dst_reg,
  input  logic [23:0]   ret_dst_fields,
  input  logic [23:0]   ret_bus,
  input  logic          flush_valid,
  input  logic          flush_thread,
  input  logic [5:0]    res_valid,
  input  logic [5:0]    res_thread,
  input  logic [5:0]    res_dst_valid,
  input  logic [23:0]   res_dst_reg,
  input  logic [17:0]   res_dst_fields,
  input  logic [53:0]   res_tag,
  input  logic [383:0]  res_data,
  output logic [15:0]   opnd_valid,
  output logic [15:0]   opnd_ready,
  output logic [47:0]   opnd_owed,
  output logic [431:0]  opnd_tag,
  output logic [1023:0] opnd_data,
  input  logic          rp_clk,
  input  logic          rp_rst_n,
  input  logic          rp_req,
  output logic          rp_ack,
  input  logic          rp_write,
  input  logic          rp_thread,
  input  logic [3:0]    rp_reg,
  input  logic [63:0]   rp_wdata,
  output logic [63:0]   rp_rdata,
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  input  logic          trst_n,
  output logic          tdo,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  logic                                                  tag_reset;
  logic                                                  read_reset;
  logic                                                  write_reset;
  logic                                                  retire_reset;
  logic                                                  port_reset;
  logic                                                  bist_reset;
  logic [SLICES-1:0]                                     slice_rst_n;
  logic                                                  rp_reset;

  logic                                                  group_valid;
  logic                                                  group_thread;
  logic [UOPS*TAG_BITS-1:0]                              group_tag;
  logic [UOPS-1:0]                                       group_dst_valid;
  logic [UOPS*REG_BITS-1:0]                              group_dst_reg;
  logic [UOPS*FIELDS-1:0]                                group_dst_fields;
  logic [THREADS-1:0][REGS-1:0][FIELDS-1:0][TAG_BITS-1:0] tag;
  logic [THREADS-1:0][REGS-1:0][FIELDS-1:0]               pending;
  logic [BUSES*FIELDS-1:0]                               clear_valid;
  logic [BUSES-1:0]                                      clear_thread;
  logic [BUSES*REG_BITS-1:0]                             clear_reg;
  logic                                                  flush_clear_valid;
  logic                                                  flush_clear_thread;
  logic [TAG_STAGES-1:0][BUSES-1:0]                      stage_live;
  logic [TAG_STAGES-1:0][BUSES-1:0]                      stage_thread;
  logic [TAG_STAGES-1:0][BUSES-1:0][FIELDS-1:0]          stage_fields;
  logic [TAG_STAGES-1:0][BUSES-1:0][TAG_BITS-1:0]        stage_tag;

  logic                                                  bist_start;
  logic                                                  bist_run;
  logic                                                  bist_read;
  logic                                                  bist_write;
  logic [ROW_BITS-1:0]                                   bist_row;
  logic [ENTRIES-1:0]                                    bist_mask;
  logic                                                  bist_done;
  logic [SLICES*BUSES-1:0]                               bist_fail;

  logic [SLICES-1:0][BUSES*8-1:0]                        slice_res_data;
  logic [SLICES-1:0][SOURCES*8-1:0]                      slice_opnd_data;
  logic [SLICES-1:0][SOURCES-1:0]                        column_rd_valid;
  logic [SLICES-1:0]                                     column_rd_thread;
  logic [SLICES-1:0][SOURCES*REG_BITS-1:0]               column_rd_reg;
  logic [SLICES-1:0][SOURCES*SEL_BITS-1:0]               column_byp_sel;
  logic [SLICES-1:0][SOURCES*BUSES-1:0]                  column_byp_late;
  logic [SLICES-1:0][BUSES-1:0]                          column_ff_we;
  logic [SLICES-1:0][BUSES-1:0]                          column_ff_thread;
  logic [SLICES-1:0][BUSES*REG_BITS-1:0]                 column_ff_reg;
  logic [SLICES-1:0][BUSES-1:0]                          column_sram_we;
  logic [SLICES-1:0][BUSES*ROW_BITS-1:0]                 column_sram_waddr;
  logic [SLICES-1:0][BUSES*ENTRIES-1:0]                  column_sram_wmask;
  logic [SLICES-1:0]                                     column_sram_re;
  logic [SLICES-1:0][ROW_BITS-1:0]                       column_sram_raddr;
  logic [SLICES-1:0][ENTRIES-1:0]                        column_ret_we;
  logic [SLICES-1:0]                                     column_ret_thread;
  logic [SLICES-1:0][ENTRIES*REG_BITS-1:0]               column_ret_reg;
  logic [SLICES-1:0][ENTRIES*BUS_BITS-1:0]               column_ret_bus;
  logic [SLICES-1:0]                                     column_copy_valid;
  logic [SLICES-1:0]                                     column_copy_thread;
  logic [SLICES-1:0]                                     column_rp_we;
  logic [SLICES-1:0]                                     column_rp_re;
  logic [SLICES-1:0]                                     column_rp_thread;
  logic [SLICES-1:0][REG_BITS-1:0]                       column_rp_reg;
  logic [SLICES-1:0][7:0]                                column_rp_wbyte;
  logic [SLICES-1:0][7:0]                                column_rp_rbyte;
  logic [SLICES-1:0]                                     column_bist_active;
  logic [SLICES-1:0]                                     column_bist_wdata;
  logic [SLICES-1:0]                                     column_bist_check;
  logic [SLICES-1:0][ENTRIES-1:0]                        column_bist_expect;
  logic [SLICES-1:0]                                     column_bist_clear;

  // resets
  lff_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .rp_clk      (rp_clk),
    .rp_rst_n    (rp_rst_n),
    .test_mode   (test_mode),
    .core_ready  (core_ready),
    .tag_reset   (tag_reset),
    .read_reset  (read_reset),
    .write_reset (write_reset),
    .retire_reset(retire_reset),
    .port_reset  (port_reset),
    .bist_reset  (bist_reset),
    .slice_rst_n (slice_rst_n),
    .rp_reset    (rp_reset)
  );

  // producer tags
  lff_tag_table u_tag_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (tag_reset),
    .group_valid     (group_valid),
    .group_thread    (group_thread),
    .group_tag       (group_tag),
    .group_dst_valid (group_dst_valid),
    .group_dst_reg   (group_dst_reg),
    .group_dst_fields(group_dst_fields),
    .clear_valid     (clear_valid),
    .clear_thread    (clear_thread),
    .clear_reg       (clear_reg),
    .flush_valid     (flush_clear_valid),
    .flush_thread    (flush_clear_thread),
    .tag             (tag),
    .pending         (pending)
  );

  // operand read
  lff_read_control u_read_control (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (read_reset),
    .disp_valid      (disp_valid),
    .disp_thread     (disp_thread),
    .disp_tag        (disp_tag),
    .disp_dst_valid  (disp_dst_valid),
    .disp_dst_reg    (disp_dst_reg),
    .disp_dst_fields (disp_dst_fields),
    .disp_src_valid  (disp_src_valid),
    .disp_src_reg    (disp_src_reg),
    .disp_src_fields (disp_src_fields),
    .res_valid       (res_valid),
    .res_thread      (res_thread),
    .res_dst_valid   (res_dst_valid),
    .res_dst_fields  (res_dst_fields),
    .res_tag         (res_tag),
    .group_valid     (group_valid),
    .group_thread    (group_thread),
    .group_tag       (group_tag),
    .group_dst_valid (group_dst_valid),
    .group_dst_reg   (group_dst_reg),
    .group_dst_fields(group_dst_fields),
    .tag             (tag),
    .pending         (pending),
    .stage_live      (stage_live),
    .stage_thread    (stage_thread),
    .stage_fields    (stage_fields),
    .stage_tag       (stage_tag),
    .column_rd_valid (column_rd_valid),
    .column_rd_thread(column_rd_thread),
    .column_rd_reg   (column_rd_reg),
    .column_byp_sel  (column_byp_sel),
    .column_byp_late (column_byp_late),
    .opnd_valid      (opnd_valid),
    .opnd_ready      (opnd_ready),
    .opnd_owed       (opnd_owed),
    .opnd_tag        (opnd_tag)
  );

  // result write
  lff_write_control u_write_control (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (write_reset),
    .res_valid         (res_valid),
    .res_thread        (res_thread),
    .res_dst_valid     (res_dst_valid),
    .res_dst_reg       (res_dst_reg),
    .res_dst_fields    (res_dst_fields),
    .res_tag           (res_tag),
    .group_valid       (group_valid),
    .group_thread      (group_thread),
    .group_tag         (group_tag),
    .group_dst_valid   (group_dst_valid),
    .group_dst_reg     (group_dst_reg),
    .group_dst_fields  (group_dst_fields),
    .flush_clear_valid (flush_clear_valid),
    .flush_clear_thread(flush_clear_thread),
    .tag               (tag),
    .pending           (pending),
    .bist_run          (bist_run),
    .bist_write        (bist_write),
    .bist_row          (bist_row),
    .bist_mask         (bist_mask),
    .stage_live        (stage_live),
    .stage_thread      (stage_thread),
    .stage_fields      (stage_fields),
    .stage_tag         (stage_tag),
    .clear_valid       (clear_valid),
    .clear_thread      (clear_thread),
    .clear_reg         (clear_reg),
    .column_ff_we      (column_ff_we),
    .column_ff_thread  (column_ff_thread),
    .column_ff_reg     (column_ff_reg),
    .column_sram_we    (column_sram_we),
    .column_sram_waddr (column_sram_waddr),
    .column_sram_wmask (column_sram_wmask)
  );

  // retire and recovery
  lff_retire_control u_retire_control (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (retire_reset),
    .ret_valid         (ret_valid),
    .ret_thread        (ret_thread),
    .ret_row           (ret_row),
    .ret_entry_valid   (ret_entry_valid),
    .ret_dst_valid     (ret_dst_valid),
    .ret_dst_reg       (ret_dst_reg),
    .ret_dst_fields    (ret_dst_fields),
    .ret_bus           (ret_bus),
    .flush_valid       (flush_valid),
    .flush_thread      (flush_thread),
    .bist_run          (bist_run),
    .bist_read         (bist_read),
    .bist_row          (bist_row),
    .flush_clear_valid (flush_clear_valid),
    .flush_clear_thread(flush_clear_thread),
    .column_sram_re    (column_sram_re),
    .column_sram_raddr (column_sram_raddr),
    .column_ret_we     (column_ret_we),
    .column_ret_thread (column_ret_thread),
    .column_ret_reg    (column_ret_reg),
    .column_ret_bus    (column_ret_bus),
    .column_copy_valid (column_copy_valid),
    .column_copy_thread(column_copy_thread)
  );

  // register port
  lff_reg_port u_reg_port (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (port_reset),
    .rp_clk          (rp_clk),
    .rp_reset        (rp_reset),
    .rp_req          (rp_req),
    .rp_ack          (rp_ack),
    .rp_write        (rp_write),
    .rp_thread       (rp_thread),
    .rp_reg          (rp_reg),
    .rp_wdata        (rp_wdata),
    .rp_rdata        (rp_rdata),
    .column_rp_we    (column_rp_we),
    .column_rp_re    (column_rp_re),
    .column_rp_thread(column_rp_thread),
    .column_rp_reg   (column_rp_reg),
    .column_rp_wbyte (column_rp_wbyte),
    .column_rp_rbyte (column_rp_rbyte)
  );

  // memory test
  lff_bist u_bist (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (bist_reset),
    .start             (bist_start),
    .bist_run          (bist_run),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_row          (bist_row),
    .bist_mask         (bist_mask),
    .done              (bist_done),
    .column_bist_active(column_bist_active),
    .column_bist_wdata (column_bist_wdata),
    .column_bist_check (column_bist_check),
    .column_bist_expect(column_bist_expect),
    .column_bist_clear (column_bist_clear)
  );

  lff_tap u_tap (
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .bist_start(bist_start)
  );

  // result and operand bytes by slice
  for (genvar s = 0; s < SLICES; s++) begin : byte_lane
    for (genvar b = 0; b < BUSES; b++) begin : result_bus
      assign slice_res_data[s][8*b +: 8] = res_data[64*b + 8*s +: 8];
    end
    for (genvar i = 0; i < SOURCES; i++) begin : operand_lane
      assign opnd_data[64*i + 8*s +: 8] = slice_opnd_data[s][8*i +: 8];
    end
  end

  // scan chains of the top are stitched by the flow
  assign scan_out[CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // slices
  lff_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .res_valid  (res_valid),
    .res_data   (slice_res_data[0]),
    .ff_we      (column_ff_we[0]),
    .ff_thread  (column_ff_thread[0]),
    .ff_reg     (column_ff_reg[0]),
    .sram_we    (column_sram_we[0]),
    .sram_waddr (column_sram_waddr[0]),
    .sram_wmask (column_sram_wmask[0]),
    .sram_re    (column_sram_re[0]),
    .sram_raddr (column_sram_raddr[0]),
    .ret_we     (column_ret_we[0]),
    .ret_thread (column_ret_thread[0]),
    .ret_reg    (column_ret_reg[0]),
    .ret_bus    (column_ret_bus[0]),
    .copy_valid (column_copy_valid[0]),
    .copy_thread(column_copy_thread[0]),
    .rp_we      (column_rp_we[0]),
    .rp_re      (column_rp_re[0]),
    .rp_thread  (column_rp_thread[0]),
    .rp_reg     (column_rp_reg[0]),
    .rp_wbyte   (column_rp_wbyte[0]),
    .rp_rbyte   (column_rp_rbyte[0]),
    .rd_valid   (column_rd_valid[0]),
    .rd_thread  (column_rd_thread[0]),
    .rd_reg     (column_rd_reg[0]),
    .byp_sel    (column_byp_sel[0]),
    .byp_late   (column_byp_late[0]),
    .opnd_data  (slice_opnd_data[0]),
    .bist_active(column_bist_active[0]),
    .bist_wdata (column_bist_wdata[0]),
    .bist_check (column_bist_check[0]),
    .bist_expect(column_bist_expect[0]),
    .bist_clear (column_bist_clear[0]),
    .bist_fail  (bist_fail[5:0])
  );

  lff_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .res_valid  (res_valid),
    .res_data   (slice_res_data[1]),
    .ff_we      (column_ff_we[1]),
    .ff_thread  (column_ff_thread[1]),
    .ff_reg     (column_ff_reg[1]),
    .sram_we    (column_sram_we[1]),
    .sram_waddr (column_sram_waddr[1]),
    .sram_wmask (column_sram_wmask[1]),
    .sram_re    (column_sram_re[1]),
    .sram_raddr (column_sram_raddr[1]),
    .ret_we     (column_ret_we[1]),
    .ret_thread (column_ret_thread[1]),
    .ret_reg    (column_ret_reg[1]),
    .ret_bus    (column_ret_bus[1]),
    .copy_valid (column_copy_valid[1]),
    .copy_thread(column_copy_thread[1]),
    .rp_we      (column_rp_we[1]),
    .rp_re      (column_rp_re[1]),
    .rp_thread  (column_rp_thread[1]),
    .rp_reg     (column_rp_reg[1]),
    .rp_wbyte   (column_rp_wbyte[1]),
    .rp_rbyte   (column_rp_rbyte[1]),
    .rd_valid   (column_rd_valid[1]),
    .rd_thread  (column_rd_thread[1]),
    .rd_reg     (column_rd_reg[1]),
    .byp_sel    (column_byp_sel[1]),
    .byp_late   (column_byp_late[1]),
    .opnd_data  (slice_opnd_data[1]),
    .bist_active(column_bist_active[1]),
    .bist_wdata (column_bist_wdata[1]),
    .bist_check (column_bist_check[1]),
    .bist_expect(column_bist_expect[1]),
    .bist_clear (column_bist_clear[1]),
    .bist_fail  (bist_fail[11:6])
  );

  lff_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .res_valid  (res_valid),
    .res_data   (slice_res_data[2]),
    .ff_we      (column_ff_we[2]),
    .ff_thread  (column_ff_thread[2]),
    .ff_reg     (column_ff_reg[2]),
    .sram_we    (column_sram_we[2]),
    .sram_waddr (column_sram_waddr[2]),
    .sram_wmask (column_sram_wmask[2]),
    .sram_re    (column_sram_re[2]),
    .sram_raddr (column_sram_raddr[2]),
    .ret_we     (column_ret_we[2]),
    .ret_thread (column_ret_thread[2]),
    .ret_reg    (column_ret_reg[2]),
    .ret_bus    (column_ret_bus[2]),
    .copy_valid (column_copy_valid[2]),
    .copy_thread(column_copy_thread[2]),
    .rp_we      (column_rp_we[2]),
    .rp_re      (column_rp_re[2]),
    .rp_thread  (column_rp_thread[2]),
    .rp_reg     (column_rp_reg[2]),
    .rp_wbyte   (column_rp_wbyte[2]),
    .rp_rbyte   (column_rp_rbyte[2]),
    .rd_valid   (column_rd_valid[2]),
    .rd_thread  (column_rd_thread[2]),
    .rd_reg     (column_rd_reg[2]),
    .byp_sel    (column_byp_sel[2]),
    .byp_late   (column_byp_late[2]),
    .opnd_data  (slice_opnd_data[2]),
    .bist_active(column_bist_active[2]),
    .bist_wdata (column_bist_wdata[2]),
    .bist_check (column_bist_check[2]),
    .bist_expect(column_bist_expect[2]),
    .bist_clear (column_bist_clear[2]),
    .bist_fail  (bist_fail[17:12])
  );

  lff_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .res_valid  (res_valid),
    .res_data   (slice_res_data[3]),
    .ff_we      (column_ff_we[3]),
    .ff_thread  (column_ff_thread[3]),
    .ff_reg     (column_ff_reg[3]),
    .sram_we    (column_sram_we[3]),
    .sram_waddr (column_sram_waddr[3]),
    .sram_wmask (column_sram_wmask[3]),
    .sram_re    (column_sram_re[3]),
    .sram_raddr (column_sram_raddr[3]),
    .ret_we     (column_ret_we[3]),
    .ret_thread (column_ret_thread[3]),
    .ret_reg    (column_ret_reg[3]),
    .ret_bus    (column_ret_bus[3]),
    .copy_valid (column_copy_valid[3]),
    .copy_thread(column_copy_thread[3]),
    .rp_we      (column_rp_we[3]),
    .rp_re      (column_rp_re[3]),
    .rp_thread  (column_rp_thread[3]),
    .rp_reg     (column_rp_reg[3]),
    .rp_wbyte   (column_rp_wbyte[3]),
    .rp_rbyte   (column_rp_rbyte[3]),
    .rd_valid   (column_rd_valid[3]),
    .rd_thread  (column_rd_thread[3]),
    .rd_reg     (column_rd_reg[3]),
    .byp_sel    (column_byp_sel[3]),
    .byp_late   (column_byp_late[3]),
    .opnd_data  (slice_opnd_data[3]),
    .bist_active(column_bist_active[3]),
    .bist_wdata (column_bist_wdata[3]),
    .bist_check (column_bist_check[3]),
    .bist_expect(column_bist_expect[3]),
    .bist_clear (column_bist_clear[3]),
    .bist_fail  (bist_fail[23:18])
  );

  lff_slice u_slice4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .res_valid  (res_valid),
    .res_data   (slice_res_data[4]),
    .ff_we      (column_ff_we[4]),
    .ff_thread  (column_ff_thread[4]),
    .ff_reg     (column_ff_reg[4]),
    .sram_we    (column_sram_we[4]),
    .sram_waddr (column_sram_waddr[4]),
    .sram_wmask (column_sram_wmask[4]),
    .sram_re    (column_sram_re[4]),
    .sram_raddr (column_sram_raddr[4]),
    .ret_we     (column_ret_we[4]),
    .ret_thread (column_ret_thread[4]),
    .ret_reg    (column_ret_reg[4]),
    .ret_bus    (column_ret_bus[4]),
    .copy_valid (column_copy_valid[4]),
    .copy_thread(column_copy_thread[4]),
    .rp_we      (column_rp_we[4]),
    .rp_re      (column_rp_re[4]),
    .rp_thread  (column_rp_thread[4]),
    .rp_reg     (column_rp_reg[4]),
    .rp_wbyte   (column_rp_wbyte[4]),
    .rp_rbyte   (column_rp_rbyte[4]),
    .rd_valid   (column_rd_valid[4]),
    .rd_thread  (column_rd_thread[4]),
    .rd_reg     (column_rd_reg[4]),
    .byp_sel    (column_byp_sel[4]),
    .byp_late   (column_byp_late[4]),
    .opnd_data  (slice_opnd_data[4]),
    .bist_active(column_bist_active[4]),
    .bist_wdata (column_bist_wdata[4]),
    .bist_check (column_bist_check[4]),
    .bist_expect(column_bist_expect[4]),
    .bist_clear (column_bist_clear[4]),
    .bist_fail  (bist_fail[29:24])
  );

  lff_slice u_slice5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .res_valid  (res_valid),
    .res_data   (slice_res_data[5]),
    .ff_we      (column_ff_we[5]),
    .ff_thread  (column_ff_thread[5]),
    .ff_reg     (column_ff_reg[5]),
    .sram_we    (column_sram_we[5]),
    .sram_waddr (column_sram_waddr[5]),
    .sram_wmask (column_sram_wmask[5]),
    .sram_re    (column_sram_re[5]),
    .sram_raddr (column_sram_raddr[5]),
    .ret_we     (column_ret_we[5]),
    .ret_thread (column_ret_thread[5]),
    .ret_reg    (column_ret_reg[5]),
    .ret_bus    (column_ret_bus[5]),
    .copy_valid (column_copy_valid[5]),
    .copy_thread(column_copy_thread[5]),
    .rp_we      (column_rp_we[5]),
    .rp_re      (column_rp_re[5]),
    .rp_thread  (column_rp_thread[5]),
    .rp_reg     (column_rp_reg[5]),
    .rp_wbyte   (column_rp_wbyte[5]),
    .rp_rbyte   (column_rp_rbyte[5]),
    .rd_valid   (column_rd_valid[5]),
    .rd_thread  (column_rd_thread[5]),
    .rd_reg     (column_rd_reg[5]),
    .byp_sel    (column_byp_sel[5]),
    .byp_late   (column_byp_late[5]),
    .opnd_data  (slice_opnd_data[5]),
    .bist_active(column_bist_active[5]),
    .bist_wdata (column_bist_wdata[5]),
    .bist_check (column_bist_check[5]),
    .bist_expect(column_bist_expect[5]),
    .bist_clear (column_bist_clear[5]),
    .bist_fail  (bist_fail[35:30])
  );

  lff_slice u_slice6 (
    .clk        (clk),
    .rst_n      (slice_rst_n[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .res_valid  (res_valid),
    .res_data   (slice_res_data[6]),
    .ff_we      (column_ff_we[6]),
    .ff_thread  (column_ff_thread[6]),
    .ff_reg     (column_ff_reg[6]),
    .sram_we    (column_sram_we[6]),
    .sram_waddr (column_sram_waddr[6]),
    .sram_wmask (column_sram_wmask[6]),
    .sram_re    (column_sram_re[6]),
    .sram_raddr (column_sram_raddr[6]),
    .ret_we     (column_ret_we[6]),
    .ret_thread (column_ret_thread[6]),
    .ret_reg    (column_ret_reg[6]),
    .ret_bus    (column_ret_bus[6]),
    .copy_valid (column_copy_valid[6]),
    .copy_thread(column_copy_thread[6]),
    .rp_we      (column_rp_we[6]),
    .rp_re      (column_rp_re[6]),
    .rp_thread  (column_rp_thread[6]),
    .rp_reg     (column_rp_reg[6]),
    .rp_wbyte   (column_rp_wbyte[6]),
    .rp_rbyte   (column_rp_rbyte[6]),
    .rd_valid   (column_rd_valid[6]),
    .rd_thread  (column_rd_thread[6]),
    .rd_reg     (column_rd_reg[6]),
    .byp_sel    (column_byp_sel[6]),
    .byp_late   (column_byp_late[6]),
    .opnd_data  (slice_opnd_data[6]),
    .bist_active(column_bist_active[6]),
    .bist_wdata (column_bist_wdata[6]),
    .bist_check (column_bist_check[6]),
    .bist_expect(column_bist_expect[6]),
    .bist_clear (column_bist_clear[6]),
    .bist_fail  (bist_fail[41:36])
  );

  lff_slice u_slice7 (
    .clk        (clk),
    .rst_n      (slice_rst_n[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .res_valid  (res_valid),
    .res_data   (slice_res_data[7]),
    .ff_we      (column_ff_we[7]),
    .ff_thread  (column_ff_thread[7]),
    .ff_reg     (column_ff_reg[7]),
    .sram_we    (column_sram_we[7]),
    .sram_waddr (column_sram_waddr[7]),
    .sram_wmask (column_sram_wmask[7]),
    .sram_re    (column_sram_re[7]),
    .sram_raddr (column_sram_raddr[7]),
    .ret_we     (column_ret_we[7]),
    .ret_thread (column_ret_thread[7]),
    .ret_reg    (column_ret_reg[7]),
    .ret_bus    (column_ret_bus[7]),
    .copy_valid (column_copy_valid[7]),
    .copy_thread(column_copy_thread[7]),
    .rp_we      (column_rp_we[7]),
    .rp_re      (column_rp_re[7]),
    .rp_thread  (column_rp_thread[7]),
    .rp_reg     (column_rp_reg[7]),
    .rp_wbyte   (column_rp_wbyte[7]),
    .rp_rbyte   (column_rp_rbyte[7]),
    .rd_valid   (column_rd_valid[7]),
    .rd_thread  (column_rd_thread[7]),
    .rd_reg     (column_rd_reg[7]),
    .byp_sel    (column_byp_sel[7]),
    .byp_late   (column_byp_late[7]),
    .opnd_data  (slice_opnd_data[7]),
    .bist_active(column_bist_active[7]),
    .bist_wdata (column_bist_wdata[7]),
    .bist_check (column_bist_check[7]),
    .bist_expect(column_bist_expect[7]),
    .bist_clear (column_bist_clear[7]),
    .bist_fail  (bist_fail[47:42])
  );

endmodule
