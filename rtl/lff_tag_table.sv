module lff_tag_table
  import lff_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  scan_en,
  input  logic                                                  reset,
  input  logic                                                  group_valid,
  input  logic                                                  group_thread,
  input  logic [UOPS*TAG_BITS-1:0]                              group_tag,
  input  logic [UOPS-1:0]                                       group_dst_valid,
  input  logic [UOPS*REG_BITS-1:0]                              group_dst_reg,
  input  logic [UOPS*FIELDS-1:0]                                group_dst_fields,
  input  logic [BUSES*FIELDS-1:0]                               clear_valid,
  input  logic [BUSES-1:0]                                      clear_thread,
  input  logic [BUSES*REG_BITS-1:0]                             clear_reg,
  input  logic                                                  flush_valid,
  input  logic                                                  flush_thread,
  output logic [THREADS-1:0][REGS-1:0][FIELDS-1:0][TAG_BITS-1:0] tag,
  output logic [THREADS-1:0][REGS-1:0][FIELDS-1:0]               pending
);

  logic [REGS-1:0][FIELDS-1:0]               write_any;
  logic [REGS-1:0][FIELDS-1:0][TAG_BITS-1:0] write_tag;

  // youngest writer in the group
  for (genvar r = 0; r < REGS; r++) begin : register_write
    for (genvar f = 0; f < FIELDS; f++) begin : field_write
      logic [UOPS-1:0] hit;
      logic [UOPS-1:0] youngest;

      for (genvar j = 0; j < UOPS; j++) begin : uop_hit
        assign hit[j] = group_dst_valid[j] && group_dst_reg[REG_BITS*j +: REG_BITS] == REG_BITS'(r) && group_dst_fields[FIELDS*j + f];
        if (j == UOPS - 1) begin : last
          assign youngest[j] = hit[j];
        end else begin : other
          assign youngest[j] = hit[j] && !(|hit[UOPS-1:j+1]);
        end
      end

      always_comb begin
        write_tag[r][f] = '0;
        for (int j = 0; j < UOPS; j++) begin
          write_tag[r][f] = write_tag[r][f] | ({TAG_BITS{youngest[j]}} & group_tag[TAG_BITS*j +: TAG_BITS]);
        end
      end

      assign write_any[r][f] = |hit;
    end
  end

  // table entries
  for (genvar t = 0; t < THREADS; t++) begin : thread_entry
    for (genvar r = 0; r < REGS; r++) begin : register_entry
      for (genvar f = 0; f < FIELDS; f++) begin : field_entry
        logic                set;
        logic                clear;
        logic [BUSES-1:0]    result_clear;
        logic                entry_clk;
        logic [TAG_BITS-1:0] tag_q;
        logic                pending_q;

        assign set = group_valid && group_thread == 1'(t) && write_any[r][f];

        for (genvar b = 0; b < BUSES; b++) begin : bus_clear
          assign result_clear[b] = clear_valid[FIELDS*b + f] && clear_thread[b] == 1'(t) && clear_reg[REG_BITS*b +: REG_BITS] == REG_BITS'(r);
        end

        assign clear = (|result_clear) || (flush_valid && flush_thread == 1'(t));

        lff_clock_gate u_gate (
          .clk        (clk),
          .enable     (set),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          tag_q <= write_tag[r][f];
        end

        // a dispatch at the same edge keeps its new tag pending
        always_ff @(posedge clk) begin
          if (reset) begin
            pending_q <= 1'b0;
          end else if (set) begin
            pending_q <= 1'b1;
          end else if (clear) begin
            pending_q <= 1'b0;
          end
        end

        assign tag[t][r][f] = tag_q;
        assign pending[t][r][f] = pending_q;
      end
    end
  end

endmodule
