module lff_write_control
  import lff_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  scan_en,
  input  logic                                                  reset,
  input  logic [BUSES-1:0]                                      res_valid,
  input  logic [BUSES-1:0]                                      res_thread,
  input  logic [BUSES-1:0]                                      res_dst_valid,
  input  logic [BUSES*REG_BITS-1:0]                             res_dst_reg,
  input  logic [BUSES*FIELDS-1:0]                               res_dst_fields,
  input  logic [BUSES*TAG_BITS-1:0]                             res_tag,
  input  logic                                                  group_valid,
  input  logic                                                  group_thread,
  input  logic [UOPS*TAG_BITS-1:0]                              group_tag,
  input  logic [UOPS-1:0]                                       group_dst_valid,
  input  logic [UOPS*REG_BITS-1:0]                              group_dst_reg,
  input  logic [UOPS*FIELDS-1:0]                                group_dst_fields,
  input  logic                                                  flush_clear_valid,
  input  logic                                                  flush_clear_thread,
  input  logic [THREADS-1:0][REGS-1:0][FIELDS-1:0][TAG_BITS-1:0] tag,
  input  logic [THREADS-1:0][REGS-1:0][FIELDS-1:0]               pending,
  input  logic                                                  bist_run,
  input  logic                                                  bist_write,
  input  logic [ROW_BITS-1:0]                                   bist_row,
  input  logic [ENTRIES-1:0]                                    bist_mask,
  output logic [TAG_STAGES-1:0][BUSES-1:0]                      stage_live,
  output logic [TAG_STAGES-1:0][BUSES-1:0]                      stage_thread,
  output logic [TAG_STAGES-1:0][BUSES-1:0][FIELDS-1:0]          stage_fields,
  output logic [TAG_STAGES-1:0][BUSES-1:0][TAG_BITS-1:0]        stage_tag,
  output logic [BUSES*FIELDS-1:0]                               clear_valid,
  output logic [BUSES-1:0]                                      clear_thread,
  output logic [BUSES*REG_BITS-1:0]                             clear_reg,
  output logic [SLICES-1:0][BUSES-1:0]                          column_ff_we,
  output logic [SLICES-1:0][BUSES-1:0]                          column_ff_thread,
  output logic [SLICES-1:0][BUSES*REG_BITS-1:0]                 column_ff_reg,
  output logic [SLICES-1:0][BUSES-1:0]                          column_sram_we,
  output logic [SLICES-1:0][BUSES*ROW_BITS-1:0]                 column_sram_waddr,
  output logic [SLICES-1:0][BUSES*ENTRIES-1:0]                  column_sram_wmask
);

  logic [BUSES-1:0]                  live_e0;
  logic [BUSES-1:0]                  thread_e0;
  logic [BUSES-1:0][REG_BITS-1:0]    reg_e0;
  logic [BUSES-1:0][FIELDS-1:0]      fields_e0;
  logic [BUSES-1:0][TAG_BITS-1:0]    tag_e0;
  logic [BUSES-1:0][THREADS*REGS-1:0] entry_e0;
  logic [BUSES-1:0]                  live_e1;
  logic [BUSES-1:0]                  thread_e1;
  logic [BUSES-1:0][REG_BITS-1:0]    reg_e1;
  logic [BUSES-1:0][FIELDS-1:0]      fields_e1;
  logic [BUSES-1:0][TAG_BITS-1:0]    tag_e1;
  logic [BUSES-1:0]                  live_e2;
  logic [BUSES-1:0]                  thread_e2;
  logic [BUSES-1:0][FIELDS-1:0]      fields_e2;
  logic [BUSES-1:0][TAG_BITS-1:0]    tag_e2;
  logic [BUSES-1:0][FIELDS-1:0]      match;
  logic [BUSES-1:0][FIELDS-1:0]      clear_q;

  // result control stages
  for (genvar b = 0; b < BUSES; b++) begin : bus_stage
    logic                  e0_clk;
    logic                  e1_clk;
    logic                  e2_clk;
    logic                  live_e0_q;
    logic                  live_e1_q;
    logic                  live_e2_q;
    logic                  thread_e0_q;
    logic [REG_BITS-1:0]   reg_e0_q;
    logic [THREADS*REGS-1:0] entry_e0_q;
    logic [FIELDS-1:0]     fields_e0_q;
    logic [TAG_BITS-1:0]   tag_e0_q;
    logic                  thread_e1_q;
    logic [REG_BITS-1:0]   reg_e1_q;
    logic [FIELDS-1:0]     fields_e1_q;
    logic [TAG_BITS-1:0]   tag_e1_q;
    logic                  thread_e2_q;
    logic [FIELDS-1:0]     fields_e2_q;
    logic [TAG_BITS-1:0]   tag_e2_q;

    lff_clock_gate u_e0_gate (
      .clk        (clk),
      .enable     (res_valid[b]),
      .test_enable(scan_en),
      .gated_clk  (e0_clk)
    );

    lff_clock_gate u_e1_gate (
      .clk        (clk),
      .enable     (live_e0_q),
      .test_enable(scan_en),
      .gated_clk  (e1_clk)
    );

    lff_clock_gate u_e2_gate (
      .clk        (clk),
      .enable     (live_e1_q),
      .test_enable(scan_en),
      .gated_clk  (e2_clk)
    );

    always_ff @(posedge clk) begin
      live_e0_q <= res_valid[b] && res_dst_valid[b] && !reset;
      live_e1_q <= live_e0_q && !reset;
      live_e2_q <= live_e1_q && !reset;
    end

    always_ff @(posedge e0_clk) begin
      thread_e0_q <= res_thread[b];
      reg_e0_q <= res_dst_reg[REG_BITS*b +: REG_BITS];
      fields_e0_q <= res_dst_fields[FIELDS*b +: FIELDS];
      tag_e0_q <= res_tag[TAG_BITS*b +: TAG_BITS];
      entry_e0_q <= (THREADS*REGS)'(1) << {res_thread[b], res_dst_reg[REG_BITS*b +: REG_BITS]};
    end

    always_ff @(posedge e1_clk) begin
      thread_e1_q <= thread_e0_q;
      reg_e1_q <= reg_e0_q;
      fields_e1_q <= fields_e0_q;
      tag_e1_q <= tag_e0_q;
    end

    always_ff @(posedge e2_clk) begin
      thread_e2_q <= thread_e1_q;
      fields_e2_q <= fields_e1_q;
      tag_e2_q <= tag_e1_q;
    end

    assign live_e0[b] = live_e0_q;
    assign live_e1[b] = live_e1_q;
    assign live_e2[b] = live_e2_q;
    assign thread_e0[b] = thread_e0_q;
    assign reg_e0[b] = reg_e0_q;
    assign fields_e0[b] = fields_e0_q;
    assign tag_e0[b] = tag_e0_q;
    assign entry_e0[b] = entry_e0_q;
    assign thread_e1[b] = thread_e1_q;
    assign reg_e1[b] = reg_e1_q;
    assign fields_e1[b] = fields_e1_q;
    assign tag_e1[b] = tag_e1_q;
    assign thread_e2[b] = thread_e2_q;
    assign fields_e2[b] = fields_e2_q;
    assign tag_e2[b] = tag_e2_q;
  end

  assign stage_live = {live_e2, live_e1, live_e0};
  assign stage_thread = {thread_e2, thread_e1, thread_e0};
  assign stage_fields = {fields_e2, fields_e1, fields_e0};
  assign stage_tag = {tag_e2, tag_e1, tag_e0};

  // youngest-producer check against the table as it stands after E1
  for (genvar b = 0; b < BUSES; b++) begin : bus_check
    logic [THREADS-1:0][REGS-1:0] entry_select;
    logic [UOPS-1:0]              same_tag;
    logic                         flushed;

    // decoded at E0 to keep the lookup short
    assign entry_select = entry_e0[b];

    for (genvar j = 0; j < UOPS; j++) begin : uop_tag
      assign same_tag[j] = group_tag[TAG_BITS*j +: TAG_BITS] == tag_e0[b];
    end

    assign flushed = flush_clear_valid && flush_clear_thread == thread_e0[b];

    for (genvar f = 0; f < FIELDS; f++) begin : field_check
      logic                table_pending;
      logic [TAG_BITS-1:0] table_tag;
      logic [UOPS-1:0]     group_hit;
      logic [UOPS-1:0]     youngest;

      always_comb begin
        table_pending = 1'b0;
        table_tag = '0;
        for (int t = 0; t < THREADS; t++) begin
          for (int r = 0; r < REGS; r++) begin
            table_pending = table_pending | (entry_select[t][r] & pending[t][r][f]);
            table_tag = table_tag | ({TAG_BITS{entry_select[t][r]}} & tag[t][r][f]);
          end
        end
      end

      // the dispatch that lands at E1 replaces the stored tag
      for (genvar j = 0; j < UOPS; j++) begin : uop_hit
        assign group_hit[j] = group_valid && group_thread == thread_e0[b] && group_dst_valid[j] && group_dst_reg[REG_BITS*j +: REG_BITS] == reg_e0[b] && group_dst_fields[FIELDS*j + f];
        if (j == UOPS - 1) begin : last
          assign youngest[j] = group_hit[j];
        end else begin : other
          assign youngest[j] = group_hit[j] && !(|group_hit[UOPS-1:j+1]);
        end
      end

      assign match[b][f] = live_e0[b] && fields_e0[b][f] && ((|group_hit) ? (|(youngest & same_tag)) : (table_pending && !flushed && table_tag == tag_e0[b]));
    end
  end

  // pending clear at E2
  always_ff @(posedge clk) begin
    clear_q <= reset ? '0 : match;
  end

  assign clear_valid = clear_q;
  assign clear_thread = thread_e1;
  assign clear_reg = reg_e1;

  // per-column future-file and SRAM write registers
  for (genvar s = 0; s < SLICES; s++) begin : column
    localparam int FIELD = field_of_byte(s);
    logic                          write_clk;
    logic [BUSES-1:0]              ff_we_q;
    logic [BUSES-1:0]              sram_we_q;
    logic [BUSES-1:0]              ff_thread_q;
    logic [BUSES*REG_BITS-1:0]     ff_reg_q;
    logic [BUSES*ROW_BITS-1:0]     sram_waddr_q;
    logic [BUSES*ENTRIES-1:0]      sram_wmask_q;

    lff_clock_gate u_gate (
      .clk        (clk),
      .enable     ((|live_e0) || bist_run),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge clk) begin
      for (int b = 0; b < BUSES; b++) begin
        ff_we_q[b] <= match[b][FIELD] && !reset;
        sram_we_q[b] <= (bist_run ? bist_write : (live_e0[b] && fields_e0[b][FIELD])) && !reset;
      end
    end

    always_ff @(posedge write_clk) begin
      for (int b = 0; b < BUSES; b++) begin
        ff_thread_q[b] <= thread_e0[b];
        ff_reg_q[REG_BITS*b +: REG_BITS] <= reg_e0[b];
        sram_waddr_q[ROW_BITS*b +: ROW_BITS] <= bist_run ? bist_row : tag_e0[b][TAG_BITS-1:LANE_BITS];
        sram_wmask_q[ENTRIES*b +: ENTRIES] <= bist_run ? bist_mask : ENTRIES'(1) << tag_e0[b][LANE_BITS-1:0];
      end
    end

    assign column_ff_we[s] = ff_we_q;
    assign column_ff_thread[s] = ff_thread_q;
    assign column_ff_reg[s] = ff_reg_q;
    assign column_sram_we[s] = sram_we_q;
    assign column_sram_waddr[s] = sram_waddr_q;
    assign column_sram_wmask[s] = sram_wmask_q;
  end

endmodule
