module lff_read_control
  import lff_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      scan_en,
  input  logic                                                      reset,
  input  logic                                                      disp_valid,
  input  logic                                                      disp_thread,
  input  logic [UOPS*TAG_BITS-1:0]                                  disp_tag,
  input  logic [UOPS-1:0]                                           disp_dst_valid,
  input  logic [UOPS*REG_BITS-1:0]                                  disp_dst_reg,
  input  logic [UOPS*FIELDS-1:0]                                    disp_dst_fields,
  input  logic [SOURCES-1:0]                                        disp_src_valid,
  input  logic [SOURCES*REG_BITS-1:0]                               disp_src_reg,
  input  logic [SOURCES*FIELDS-1:0]                                 disp_src_fields,
  input  logic [BUSES-1:0]                                          res_valid,
  input  logic [BUSES-1:0]                                          res_thread,
  input  logic [BUSES-1:0]                                          res_dst_valid,
  input  logic [BUSES*FIELDS-1:0]                                   res_dst_fields,
  input  logic [BUSES*TAG_BITS-1:0]                                 res_tag,
  output logic                                                      group_valid,
  output logic                                                      group_thread,
  output logic [UOPS*TAG_BITS-1:0]                                  group_tag,
  output logic [UOPS-1:0]                                           group_dst_valid,
  output logic [UOPS*REG_BITS-1:0]                                  group_dst_reg,
  output logic [UOPS*FIELDS-1:0]                                    group_dst_fields,
  input  logic [THREADS-1:0][REGS-1:0][FIELDS-1:0][TAG_BITS-1:0]     tag,
  input  logic [THREADS-1:0][REGS-1:0][FIELDS-1:0]                   pending,
  input  logic [TAG_STAGES-1:0][BUSES-1:0]                          stage_live,
  input  logic [TAG_STAGES-1:0][BUSES-1:0]                          stage_thread,
  input  logic [TAG_STAGES-1:0][BUSES-1:0][FIELDS-1:0]              stage_fields,
  input  logic [TAG_STAGES-1:0][BUSES-1:0][TAG_BITS-1:0]            stage_tag,
  output logic [SLICES-1:0][SOURCES-1:0]                            column_rd_valid,
  output logic [SLICES-1:0]                                         column_rd_thread,
  output logic [SLICES-1:0][SOURCES*REG_BITS-1:0]                   column_rd_reg,
  output logic [SLICES-1:0][SOURCES*SEL_BITS-1:0]                   column_byp_sel,
  output logic [SLICES-1:0][SOURCES*BUSES-1:0]                      column_byp_late,
  output logic [SOURCES-1:0]                                        opnd_valid,
  output logic [SOURCES-1:0]                                        opnd_ready,
  output logic [SOURCES*FIELDS-1:0]                                 opnd_owed,
  output logic [SOURCES*FIELDS*TAG_BITS-1:0]                        opnd_tag
);

  logic                          disp_clk;
  logic                          group_valid_q;
  logic [SOURCES-1:0]            read_valid_q;
  logic                          group_thread_q;
  logic [REGS-1:0]               lookup_thread_q;
  logic [UOPS*TAG_BITS-1:0]      group_tag_q;
  logic [UOPS-1:0]               group_dst_valid_q;
  logic [UOPS*REG_BITS-1:0]      group_dst_reg_q;
  logic [UOPS*FIELDS-1:0]        group_dst_fields_q;
  logic [SOURCES*REG_BITS-1:0]   src_reg_q;
  logic [SOURCES*FIELDS-1:0]     src_fields_q;

  // dispatch port registers
  lff_clock_gate u_disp_gate (
    .clk        (clk),
    .enable     (disp_valid),
    .test_enable(scan_en),
    .gated_clk  (disp_clk)
  );

  always_ff @(posedge clk) begin
    group_valid_q <= disp_valid && !reset;
    read_valid_q <= (disp_valid && !reset) ? disp_src_valid : '0;
  end

  always_ff @(posedge disp_clk) begin
    group_thread_q <= disp_thread;
    lookup_thread_q <= {REGS{disp_thread}};
    group_tag_q <= disp_tag;
    group_dst_valid_q <= disp_dst_valid;
    group_dst_reg_q <= disp_dst_reg;
    group_dst_fields_q <= disp_dst_fields;
    src_reg_q <= disp_src_reg;
    src_fields_q <= disp_src_fields;
  end

  assign group_valid = group_valid_q;
  assign group_thread = group_thread_q;
  assign group_tag = group_tag_q;
  assign group_dst_valid = group_dst_valid_q;
  assign group_dst_reg = group_dst_reg_q;
  assign group_dst_fields = group_dst_fields_q;

  // cycle A: producer of each field read
  logic [REGS-1:0][FIELDS-1:0]                  thread_pending;
  logic [REGS-1:0][FIELDS-1:0][TAG_BITS-1:0]    thread_tag;
  logic [SOURCES-1:0][FIELDS-1:0]               producer_pending;
  logic [SOURCES-1:0][FIELDS-1:0][TAG_BITS-1:0] producer_tag;
  logic [SOURCES-1:0][FIELDS-1:0]               need_next;

  // one thread copy for each register to spread the select load
  for (genvar r = 0; r < REGS; r++) begin : thread_view
    assign thread_pending[r] = lookup_thread_q[r] ? pending[1][r] : pending[0][r];
    assign thread_tag[r] = lookup_thread_q[r] ? tag[1][r] : tag[0][r];
  end

  for (genvar i = 0; i < SOURCES; i++) begin : source_lookup
    localparam int OWNER = i / 2;
    logic [REG_BITS-1:0] source_reg;
    logic [REGS-1:0]     source_select;

    assign source_reg = src_reg_q[REG_BITS*i +: REG_BITS];

    for (genvar r = 0; r < REGS; r++) begin : register_select
      assign source_select[r] = source_reg == REG_BITS'(r);
    end

    for (genvar f = 0; f < FIELDS; f++) begin : field_lookup
      logic                table_pending;
      logic [TAG_BITS-1:0] table_tag;

      always_comb begin
        table_pending = 1'b0;
        table_tag = '0;
        for (int r = 0; r < REGS; r++) begin
          table_pending = table_pending | (source_select[r] & thread_pending[r][f]);
          table_tag = table_tag | ({TAG_BITS{source_select[r]}} & thread_tag[r][f]);
        end
      end

      // an older micro-op of the same group overrides the table
      if (OWNER > 0) begin : group_lookup
        logic [OWNER-1:0] group_hit;
        logic [OWNER-1:0] youngest;
        logic [TAG_BITS-1:0] group_producer;

        for (genvar k = 0; k < OWNER; k++) begin : older_uop
          assign group_hit[k] = group_dst_valid_q[k] && group_dst_reg_q[REG_BITS*k +: REG_BITS] == source_reg && group_dst_fields_q[FIELDS*k + f];
          if (k == OWNER - 1) begin : last
            assign youngest[k] = group_hit[k];
          end else begin : other
            assign youngest[k] = group_hit[k] && !(|group_hit[OWNER-1:k+1]);
          end
        end

        always_comb begin
          group_producer = '0;
          for (int k = 0; k < OWNER; k++) begin
            group_producer = group_producer | ({TAG_BITS{youngest[k]}} & group_tag_q[TAG_BITS*k +: TAG_BITS]);
          end
        end

        assign producer_pending[i][f] = (|group_hit) || table_pending;
        assign producer_tag[i][f] = (|group_hit) ? group_producer : table_tag;
      end else begin : table_only
        assign producer_pending[i][f] = table_pending;
        assign producer_tag[i][f] = table_tag;
      end

      assign need_next[i][f] = read_valid_q[i] && src_fields_q[FIELDS*i + f] && producer_pending[i][f];
    end
  end

  // Q1 registers
  logic                                         a_clk;
  logic                                         group_valid_q1;
  logic [SOURCES-1:0]                           lane_valid_q1;
  logic                                         thread_q1;
  logic [SOURCES-1:0][FIELDS-1:0]               need_q1;
  logic [SOURCES-1:0][FIELDS-1:0][TAG_BITS-1:0] tag_q1;

  lff_clock_gate u_a_gate (
    .clk        (clk),
    .enable     (group_valid_q),
    .test_enable(scan_en),
    .gated_clk  (a_clk)
  );

  always_ff @(posedge clk) begin
    group_valid_q1 <= group_valid_q && !reset;
    lane_valid_q1 <= reset ? '0 : read_valid_q;
  end

  always_ff @(posedge a_clk) begin
    thread_q1 <= group_thread_q;
    need_q1 <= need_next;
    tag_q1 <= producer_tag;
  end

  // cycle B: compare with the results of ages Q0-1 onwards
  logic [EARLY_AGES-1:0][BUSES-1:0][FIELDS-1:0] early_qualify;
  logic [SOURCES-1:0][FIELDS-1:0]               early_forward;
  logic [SOURCES-1:0][FIELDS-1:0][SEL_BITS-1:0] early_sel;

  for (genvar a = 0; a < EARLY_AGES; a++) begin : early_age
    for (genvar b = 0; b < BUSES; b++) begin : early_bus
      for (genvar f = 0; f < FIELDS; f++) begin : early_field
        assign early_qualify[a][b][f] = stage_live[2-a][b] && stage_thread[2-a][b] == thread_q1 && stage_fields[2-a][b][f];
      end
    end
  end

  for (genvar i = 0; i < SOURCES; i++) begin : source_compare
    for (genvar f = 0; f < FIELDS; f++) begin : field_compare
      logic [EARLY_AGES-1:0][BUSES-1:0] hit;

      for (genvar a = 0; a < EARLY_AGES; a++) begin : age_hit
        for (genvar b = 0; b < BUSES; b++) begin : bus_hit
          assign hit[a][b] = need_q1[i][f] && early_qualify[a][b][f] && tag_q1[i][f] == stage_tag[2-a][b];
        end
      end

      // tags in flight are unique, so at most one hit is set
      always_comb begin
        early_sel[i][f] = '0;
        for (int a = 0; a < EARLY_AGES; a++) begin
          for (int b = 0; b < BUSES; b++) begin
            early_sel[i][f] = early_sel[i][f] | (hit[a][b] ? SEL_BITS'(1 + BUSES*a + b) : '0);
          end
        end
      end

      assign early_forward[i][f] = |hit;
    end
  end

  // Q2 registers
  logic                                         b_clk;
  logic [SOURCES-1:0]                           lane_valid_q2;
  logic [SOURCES-1:0][FIELDS-1:0]               owed_q2;
  logic [SOURCES-1:0][FIELDS-1:0][TAG_BITS-1:0] tag_q2;

  lff_clock_gate u_b_gate (
    .clk        (clk),
    .enable     (group_valid_q1),
    .test_enable(scan_en),
    .gated_clk  (b_clk)
  );

  always_ff @(posedge clk) begin
    lane_valid_q2 <= reset ? '0 : lane_valid_q1;
  end

  always_ff @(posedge b_clk) begin
    owed_q2 <= need_q1 & ~early_forward;
    tag_q2 <= tag_q1;
  end

  // cycle C: the youngest age at depth 4
  logic [SOURCES-1:0][FIELDS-1:0][BUSES-1:0] late_hit;

  if (BYPASS_DEPTH > 3) begin : late_compare
    logic [FIELDS-1:0][BUSES-1:0]               late_candidate;
    logic [FIELDS-1:0][BUSES-1:0][TAG_BITS-1:0] late_tag;

    // the result registered at Q2 is qualified from the result ports in cycle B, so cycle C compares only its tag
    always_ff @(posedge b_clk) begin
      for (int f = 0; f < FIELDS; f++) begin
        for (int b = 0; b < BUSES; b++) begin
          late_candidate[f][b] <= res_valid[b] && res_dst_valid[b] && !reset && res_thread[b] == thread_q1 && res_dst_fields[FIELDS*b + f];
        end
      end
    end

    // result tag at Q2, one copy for each field class
    for (genvar b = 0; b < BUSES; b++) begin : late_bus
      logic                            tag_clk;
      logic [FIELDS-1:0][TAG_BITS-1:0] tag_copy;

      lff_clock_gate u_tag_gate (
        .clk        (clk),
        .enable     (res_valid[b]),
        .test_enable(scan_en),
        .gated_clk  (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        for (int f = 0; f < FIELDS; f++) begin
          tag_copy[f] <= res_tag[TAG_BITS*b +: TAG_BITS];
        end
      end

      for (genvar f = 0; f < FIELDS; f++) begin : field_copy
        assign late_tag[f][b] = tag_copy[f];
      end
    end

    for (genvar i = 0; i < SOURCES; i++) begin : source_late
      for (genvar f = 0; f < FIELDS; f++) begin : field_late
        for (genvar b = 0; b < BUSES; b++) begin : bus_hit
          assign late_hit[i][f][b] = owed_q2[i][f] && late_candidate[f][b] && tag_q2[i][f] == late_tag[f][b];
        end
      end
    end
  end else begin : no_late_compare
    assign late_hit = '0;
  end

  // Q3 operand status
  for (genvar i = 0; i < SOURCES; i++) begin : lane_output
    logic                           lane_clk;
    logic [FIELDS-1:0]              owed_final;
    logic                           valid_q3;
    logic                           ready_q3;
    logic [FIELDS-1:0]              owed_q3;
    logic [FIELDS*TAG_BITS-1:0]     tag_q3;

    for (genvar f = 0; f < FIELDS; f++) begin : field_owed
      assign owed_final[f] = owed_q2[i][f] && !(|late_hit[i][f]);
    end

    lff_clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_valid_q2[i] || reset),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge clk) begin
      valid_q3 <= lane_valid_q2[i] && !reset;
    end

    always_ff @(posedge lane_clk) begin
      if (reset) begin
        ready_q3 <= 1'b0;
        owed_q3 <= '0;
        tag_q3 <= '0;
      end else begin
        ready_q3 <= ~|owed_final;
        owed_q3 <= owed_final;
        for (int f = 0; f < FIELDS; f++) begin
          tag_q3[TAG_BITS*f +: TAG_BITS] <= owed_final[f] ? tag_q2[i][f] : '0;
        end
      end
    end

    assign opnd_valid[i] = valid_q3;
    assign opnd_ready[i] = ready_q3;
    assign opnd_owed[FIELDS*i +: FIELDS] = owed_q3;
    assign opnd_tag[FIELDS*TAG_BITS*i +: FIELDS*TAG_BITS] = tag_q3;
  end

  // per-column read address, valid and select registers
  for (genvar s = 0; s < SLICES; s++) begin : column
    localparam int FIELD = field_of_byte(s);
    logic                          rd_clk;
    logic                          sel_clk;
    logic [SOURCES-1:0]            rd_valid_q;
    logic                          rd_thread_q;
    logic [SOURCES*REG_BITS-1:0]   rd_reg_q;
    logic [SOURCES*SEL_BITS-1:0]   byp_sel_q;

    lff_clock_gate u_rd_gate (
      .clk        (clk),
      .enable     (disp_valid),
      .test_enable(scan_en),
      .gated_clk  (rd_clk)
    );

    always_ff @(posedge clk) begin
      rd_valid_q <= (disp_valid && !reset) ? disp_src_valid : '0;
    end

    always_ff @(posedge rd_clk) begin
      rd_thread_q <= disp_thread;
      rd_reg_q <= disp_src_reg;
    end

    lff_clock_gate u_sel_gate (
      .clk        (clk),
      .enable     (group_valid_q1),
      .test_enable(scan_en),
      .gated_clk  (sel_clk)
    );

    always_ff @(posedge sel_clk) begin
      for (int i = 0; i < SOURCES; i++) begin
        byp_sel_q[SEL_BITS*i +: SEL_BITS] <= early_sel[i][FIELD];
      end
    end

    assign column_rd_valid[s] = rd_valid_q;
    assign column_rd_thread[s] = rd_thread_q;
    assign column_rd_reg[s] = rd_reg_q;

    assign column_byp_sel[s] = byp_sel_q;

    // the late select goes to the slice straight from the compare
    for (genvar i = 0; i < SOURCES; i++) begin : lane_late
      assign column_byp_late[s][BUSES*i +: BUSES] = late_hit[i][FIELD];
    end
  end

endmodule
