module lff_model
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
  input  logic          test_mode,

  // scoreboard qualifiers
  output logic          core_known,
  output logic [15:0]   opnd_data_known,
  output logic          rp_known,
  output logic          rp_rdata_known,
  output logic          tdo_check,
  output int            edge_count,
  output logic          edge_reset,
  output logic          access_valid,
  output logic          access_write,
  output logic          access_thread,
  output logic [3:0]    access_reg,
  output logic [63:0]   access_wdata,
  output logic          bist_start_seen
);

  localparam int D = BYPASS_DEPTH;
  localparam int HISTORY = 8;

  // core reset pipeline
  logic rst_sync1 = 1'b0;
  logic rst_sync2 = 1'b0;
  logic rst_core = 1'b0;
  int   rst_low_edges = 0;

  // producer tags
  logic       pending [2][16][3];
  logic [8:0] ptag    [2][16][3];

  // register files, byte s of register r
  logic [7:0] ff   [2][16][8];
  logic [7:0] arch [2][16][8];

  // test mode holds the sram read enable low, so a retire then writes unknown bytes
  logic ff_known   [2][16][8];
  logic arch_known [2][16][8];

  // rob store per bus and row: byte of lane l and slice s at 64*l + 8*s, its live bit at 8*l + s
  logic [511:0] rob       [6][64];
  logic [63:0]  rob_alive [6][64];

  // results by age, entry 0 registered at the last edge
  logic        rh_valid  [HISTORY][6];
  logic        rh_thread [HISTORY][6];
  logic        rh_dst    [HISTORY][6];
  logic [3:0]  rh_reg    [HISTORY][6];
  logic [2:0]  rh_fields [HISTORY][6];
  logic [8:0]  rh_tag    [HISTORY][6];
  logic [63:0] rh_data   [HISTORY][6];

  // reads in flight, entry 0 registered at the last edge
  logic        rd_valid  [3][16];
  logic        rd_thread [3][16];
  logic [2:0]  rd_fields [3][16];
  logic [2:0]  rd_pend   [3][16];
  logic [8:0]  rd_tag    [3][16][3];
  logic [63:0] rd_ff     [3][16];
  logic [7:0]  rd_ff_known [3][16];

  // dispatch group for the table update
  logic       dq_valid = 1'b0;
  logic       dq_thread;
  logic [7:0] dq_dst_valid;
  logic [3:0] dq_dst_reg [8];
  logic [2:0] dq_dst_fields [8];
  logic [8:0] dq_tag [8];

  // retire groups at G1 and G2
  logic       g1_valid = 1'b0;
  logic       g1_thread;
  logic [5:0] g1_row;
  logic [7:0] g1_we;
  logic [3:0] g1_reg [8];
  logic [2:0] g1_fields [8];
  logic [2:0] g1_bus [8];
  logic       g2_valid = 1'b0;
  logic       g2_thread;
  logic [7:0] g2_we;
  logic [3:0] g2_reg [8];
  logic [2:0] g2_fields [8];
  logic [7:0] g2_byte [8][8];
  logic       g2_read;

  // flushes by age
  logic [2:0] fl_valid = 3'b000;
  logic       fl_thread [3];

  // register port, core side
  logic        rq_sync1 = 1'b0;
  logic        rq_sync2 = 1'b0;
  logic        acc_copied = 1'b0;
  logic        acc_made = 1'b0;
  logic        acc_write;
  logic        acc_thread;
  logic [3:0]  acc_reg;
  logic [63:0] acc_wdata;
  logic [63:0] acc_rbyte;
  logic        acc_rbyte_known = 1'b0;
  logic        core_done = 1'b0;
  logic [63:0] core_rdata;
  logic        core_rdata_known = 1'b0;

  // register port, rp_clk side
  logic        rp_rst_sync1 = 1'b0;
  logic        rp_rst_sync2 = 1'b0;
  logic        rp_rst_int = 1'b0;
  int          rp_rst_low_edges = 0;
  logic        rp_req_q = 1'b0;
  logic        done_sync1 = 1'b0;
  logic        done_sync2 = 1'b0;
  logic        held_write;
  logic        held_thread;
  logic [3:0]  held_reg;
  logic [63:0] held_wdata;

  // bist start seen from the clk side
  logic bist_start_tck = 1'b0;
  logic bist_sync1 = 1'b0;
  logic bist_sync2 = 1'b0;
  logic bist_sync3 = 1'b0;
  int   bist_count = 0;
  logic bist_done_estimate = 1'b0;
  logic bist_fault_run = 1'b0;
  logic bist_fails_open = 1'b0;

  initial begin
    core_ready = 1'b0;
    core_known = 1'b0;
    opnd_valid = '0;
    opnd_ready = '0;
    opnd_owed = '0;
    opnd_tag = '0;
    opnd_data = '0;
    opnd_data_known = '0;
    rp_ack = 1'b0;
    rp_rdata = '0;
    rp_known = 1'b0;
    rp_rdata_known = 1'b0;
    edge_count = 0;
    edge_reset = 1'b0;
    access_valid = 1'b0;
    access_write = 1'b0;
    access_thread = 1'b0;
    access_reg = '0;
    access_wdata = '0;
    bist_start_seen = 1'b0;
    for (int t = 0; t < 2; t++)
      for (int r = 0; r < 16; r++) begin
        for (int f = 0; f < 3; f++) begin
          pending[t][r][f] = 1'b0;
          ptag[t][r][f] = '0;
        end
        for (int s = 0; s < 8; s++) begin
          ff[t][r][s] = '0;
          arch[t][r][s] = '0;
          ff_known[t][r][s] = 1'b1;
          arch_known[t][r][s] = 1'b1;
        end
      end
    for (int b = 0; b < 6; b++)
      for (int w = 0; w < 64; w++) begin
        rob[b][w] = '0;
        rob_alive[b][w] = '0;
      end
    for (int h = 0; h < HISTORY; h++)
      for (int b = 0; b < 6; b++)
        rh_valid[h][b] = 1'b0;
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < 16; i++)
        rd_valid[k][i] = 1'b0;
  end

  function automatic logic [7:0] byte_of(input logic [63:0] word, input int s);
    return word[8*s +: 8];
  endfunction

  function automatic int field_of(input int s);
    return (s < 2) ? s : 2;
  endfunction

  // core clock domain
  always @(posedge clk) begin : core_edge
    logic        in_reset;
    logic [7:0]  ff_next   [2][16][8];
    logic [7:0]  arch_next [2][16][8];
    logic        ff_known_next   [2][16][8];
    logic        arch_known_next [2][16][8];
    logic [7:0]  lane_known;
    logic        pend_next [2][16][3];
    logic [8:0]  tag_next  [2][16][3];
    logic [63:0] lane_data;
    logic [2:0]  lane_owed;
    logic [26:0] lane_tag;
    logic        forwarded;
    logic [7:0]  sram_byte [8][8];
    logic        sram_known [8][8];
    int          t;
    int          r;
    int          age_slot;

    in_reset = !rst_core;
    edge_count <= edge_count + 1;
    edge_reset <= in_reset;

    // reset synchronizer and distribution
    rst_sync1 <= rst_n;
    rst_sync2 <= rst_sync1;
    rst_core <= test_mode ? rst_n : rst_sync2;
    core_ready <= test_mode ? rst_n : rst_sync2;

    // the design's synchronizer holds its reset value once rst_n has been low for a few edges
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
    if (rst_low_edges >= 4)
      core_known <= 1'b1;

    // bist start crossing
    bist_sync1 <= bist_start_tck;
    bist_sync2 <= bist_sync1;
    bist_sync3 <= bist_sync2;

    // register port request crossing
    rq_sync1 <= rp_req_q;
    rq_sync2 <= rq_sync1;

    ff_next = ff;
    arch_next = arch;
    ff_known_next = ff_known;
    arch_known_next = arch_known;
    pend_next = pending;
    tag_next = ptag;
    access_valid <= 1'b0;

    // operands of the read registered three edges ago; the data registers are not reset, so a lane at
    // stage C still loads its data at the first edge of a reset
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      if (rd_valid[2][i]) begin
        lane_data = rd_ff[2][i];
        lane_known = rd_ff_known[2][i];
        lane_owed = '0;
        lane_tag = '0;
        for (int f = 0; f < 3; f++) begin
          if (rd_fields[2][i][f] && rd_pend[2][i][f]) begin
            forwarded = 1'b0;
            for (int a = 0; a < D; a++) begin
              age_slot = 3 - a;
              for (int b = 0; b < 6; b++) begin
                if (!forwarded && rh_valid[age_slot][b] && rh_dst[age_slot][b] &&
                    rh_thread[age_slot][b] == rd_thread[2][i] &&
                    rh_tag[age_slot][b] == rd_tag[2][i][f] && rh_fields[age_slot][b][f]) begin
                  forwarded = 1'b1;
                  for (int s = 0; s < 8; s++)
                    if (field_of(s) == f) begin
                      lane_data[8*s +: 8] = rh_data[age_slot][b][8*s +: 8];
                      lane_known[s] = 1'b1;
                    end
                end
              end
            end
            if (!forwarded) begin
              lane_owed[f] = 1'b1;
              lane_tag[9*f +: 9] = rd_tag[2][i][f];
            end
          end
        end
        opnd_data[64*i +: 64] <= lane_data;
        opnd_data_known[i] <= &lane_known;
        if (!in_reset) begin
          opnd_owed[3*i +: 3] <= lane_owed;
          opnd_tag[27*i +: 27] <= lane_tag;
          opnd_ready[i] <= (lane_owed == 3'b000);
        end
      end
      if (!in_reset)
        opnd_valid[i] <= rd_valid[2][i];
    end

    if (in_reset) begin
      /* verilator unroll_disable */
      for (int tt = 0; tt < 2; tt++)
        for (int rr = 0; rr < 16; rr++) begin
          for (int f = 0; f < 3; f++) begin
            pend_next[tt][rr][f] = 1'b0;
            tag_next[tt][rr][f] = '0;
          end
          for (int s = 0; s < 8; s++) begin
            ff_next[tt][rr][s] = '0;
            arch_next[tt][rr][s] = '0;
            ff_known_next[tt][rr][s] = 1'b1;
            arch_known_next[tt][rr][s] = 1'b1;
          end
        end
      for (int b = 0; b < 6; b++)
        for (int w = 0; w < 64; w++)
          rob_alive[b][w] <= '0;
      opnd_valid <= '0;
      opnd_ready <= '0;
      opnd_owed <= '0;
      opnd_tag <= '0;
      dq_valid <= 1'b0;
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
      fl_valid <= '0;
      for (int h = 0; h < HISTORY; h++)
        for (int b = 0; b < 6; b++)
          rh_valid[h][b] <= 1'b0;
      for (int k = 0; k < 3; k++)
        for (int i = 0; i < 16; i++)
          rd_valid[k][i] <= 1'b0;
    end else begin

      // result check and writes of results registered two edges ago
      /* verilator unroll_disable */
      for (int b = 0; b < 6; b++) begin
        if (rh_valid[1][b] && rh_dst[1][b]) begin
          t = rh_thread[1][b];
          r = rh_reg[1][b];
          for (int f = 0; f < 3; f++) begin
            if (rh_fields[1][b][f] && pending[t][r][f] && ptag[t][r][f] == rh_tag[1][b]) begin
              pend_next[t][r][f] = 1'b0;
              for (int s = 0; s < 8; s++)
                if (field_of(s) == f) begin
                  ff_next[t][r][s] = byte_of(rh_data[1][b], s);
                  ff_known_next[t][r][s] = 1'b1;
                end
            end
          end
        end
      end

      // retire read at G1, before this edge's sram writes
      for (int e = 0; e < 8; e++)
        for (int s = 0; s < 8; s++) begin
          sram_byte[e][s] = rob[g1_bus[e]][g1_row][64*e + 8*s +: 8];
          sram_known[e][s] = rob_alive[g1_bus[e]][g1_row][8*e + s];
        end
      if (g1_valid) begin
        for (int e = 0; e < 8; e++)
          for (int s = 0; s < 8; s++)
            if (g1_we[e] && g1_fields[e][field_of(s)] && !sram_known[e][s])
              $error("lff_model: retire of row %0d entry %0d reads a byte no live result wrote", g1_row, e);
      end

      // rob writes at E2, none in test mode
      for (int b = 0; b < 6; b++) begin
        if (rh_valid[1][b] && rh_dst[1][b] && !test_mode) begin
          for (int s = 0; s < 8; s++)
            if (rh_fields[1][b][field_of(s)]) begin
              rob[b][rh_tag[1][b][8:3]][64*rh_tag[1][b][2:0] + 8*s +: 8] <= byte_of(rh_data[1][b], s);
              rob_alive[b][rh_tag[1][b][8:3]][8*rh_tag[1][b][2:0] + s] <= 1'b1;
            end
        end
      end

      // architectural writes at G2, youngest entry last
      if (g2_valid) begin
        for (int e = 0; e < 8; e++)
          if (g2_we[e])
            for (int s = 0; s < 8; s++)
              if (g2_fields[e][field_of(s)]) begin
                arch_next[g2_thread][g2_reg[e]][s] = g2_byte[e][s];
                arch_known_next[g2_thread][g2_reg[e]][s] = g2_read;
              end
      end

      // recovery copy at F0+3
      if (fl_valid[2]) begin
        t = fl_thread[2];
        /* verilator unroll_disable */
        for (int rr = 0; rr < 16; rr++) begin
          for (int s = 0; s < 8; s++) begin
            ff_next[t][rr][s] = arch[t][rr][s];
            ff_known_next[t][rr][s] = arch_known[t][rr][s];
          end
          for (int f = 0; f < 3; f++)
            pend_next[t][rr][f] = 1'b0;
        end
      end

      // register port access at X wins over every other write
      if (acc_copied) begin
        access_valid <= 1'b1;
        access_write <= acc_write;
        access_thread <= acc_thread;
        access_reg <= acc_reg;
        access_wdata <= acc_wdata;
        acc_rbyte_known <= 1'b1;
        for (int s = 0; s < 8; s++) begin
          acc_rbyte[8*s +: 8] <= arch[acc_thread][acc_reg][s];
          if (!arch_known[acc_thread][acc_reg][s])
            acc_rbyte_known <= 1'b0;
        end
        if (acc_write)
          for (int s = 0; s < 8; s++) begin
            ff_next[acc_thread][acc_reg][s] = byte_of(acc_wdata, s);
            arch_next[acc_thread][acc_reg][s] = byte_of(acc_wdata, s);
            ff_known_next[acc_thread][acc_reg][s] = 1'b1;
            arch_known_next[acc_thread][acc_reg][s] = 1'b1;
          end
      end

      // tag table update at Q1, dispatch wins over a clear
      if (dq_valid) begin
        for (int j = 0; j < 8; j++)
          if (dq_dst_valid[j])
            for (int f = 0; f < 3; f++)
              if (dq_dst_fields[j][f]) begin
                pend_next[dq_thread][dq_dst_reg[j]][f] = 1'b1;
                tag_next[dq_thread][dq_dst_reg[j]][f] = dq_tag[j];
              end
      end

      // read pipeline
      for (int k = 2; k > 0; k--)
        for (int i = 0; i < 16; i++) begin
          rd_valid[k][i] <= rd_valid[k-1][i];
          rd_thread[k][i] <= rd_thread[k-1][i];
          rd_fields[k][i] <= rd_fields[k-1][i];
          rd_pend[k][i] <= rd_pend[k-1][i];
          rd_tag[k][i] <= rd_tag[k-1][i];
          rd_ff[k][i] <= rd_ff[k-1][i];
          rd_ff_known[k][i] <= rd_ff_known[k-1][i];
        end

      // new reads see the table and future file after this edge
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) begin
        rd_valid[0][i] <= disp_valid && disp_src_valid[i];
        if (disp_valid && disp_src_valid[i]) begin
          t = disp_thread;
          r = disp_src_reg[4*i +: 4];
          rd_thread[0][i] <= disp_thread;
          rd_fields[0][i] <= disp_src_fields[3*i +: 3];
          for (int s = 0; s < 8; s++) begin
            rd_ff[0][i][8*s +: 8] <= ff_next[t][r][s];
            rd_ff_known[0][i][s] <= ff_known_next[t][r][s];
          end
          for (int f = 0; f < 3; f++) begin
            logic       found;
            logic [8:0] found_tag;
            found = 1'b0;
            found_tag = '0;
            for (int k = 0; k < i / 2; k++)
              if (disp_dst_valid[k] && disp_dst_reg[4*k +: 4] == r[3:0] && disp_dst_fields[3*k + f]) begin
                found = 1'b1;
                found_tag = disp_tag[9*k +: 9];
              end
            if (found) begin
              rd_pend[0][i][f] <= 1'b1;
              rd_tag[0][i][f] <= found_tag;
            end else begin
              rd_pend[0][i][f] <= pend_next[t][r][f];
              rd_tag[0][i][f] <= tag_next[t][r][f];
            end
          end
        end
      end

      // result history
      for (int h = HISTORY - 1; h > 0; h--)
        for (int b = 0; b < 6; b++) begin
          rh_valid[h][b] <= rh_valid[h-1][b];
          rh_thread[h][b] <= rh_thread[h-1][b];
          rh_dst[h][b] <= rh_dst[h-1][b];
          rh_reg[h][b] <= rh_reg[h-1][b];
          rh_fields[h][b] <= rh_fields[h-1][b];
          rh_tag[h][b] <= rh_tag[h-1][b];
          rh_data[h][b] <= rh_data[h-1][b];
        end
      for (int b = 0; b < 6; b++) begin
        rh_valid[0][b] <= res_valid[b];
        rh_thread[0][b] <= res_thread[b];
        rh_dst[0][b] <= res_dst_valid[b];
        rh_reg[0][b] <= res_dst_reg[4*b +: 4];
        rh_fields[0][b] <= res_dst_fields[3*b +: 3];
        rh_tag[0][b] <= res_tag[9*b +: 9];
        rh_data[0][b] <= res_data[64*b +: 64];
      end

      // dispatch group for the next edge's table update
      dq_valid <= disp_valid;
      dq_thread <= disp_thread;
      dq_dst_valid <= disp_dst_valid;
      for (int j = 0; j < 8; j++) begin
        dq_dst_reg[j] <= disp_dst_reg[4*j +: 4];
        dq_dst_fields[j] <= disp_dst_fields[3*j +: 3];
        dq_tag[j] <= disp_tag[9*j +: 9];
      end

      // retire pipeline
      g2_valid <= g1_valid;
      g2_thread <= g1_thread;
      g2_we <= g1_we;
      g2_reg <= g1_reg;
      g2_fields <= g1_fields;
      g2_byte <= sram_byte;
      g2_read <= !test_mode;
      g1_valid <= ret_valid;
      g1_thread <= ret_thread;
      g1_row <= ret_row;
      g1_we <= ret_entry_valid & ret_dst_valid;
      for (int e = 0; e < 8; e++) begin
        g1_reg[e] <= ret_dst_reg[4*e +: 4];
        g1_fields[e] <= ret_dst_fields[3*e +: 3];
        g1_bus[e] <= ret_bus[3*e +: 3];
        if (ret_valid && ret_entry_valid[e] && ret_dst_valid[e] && ret_bus[3*e +: 3] > 3'd5)
          $error("lff_model: retire entry %0d names bus %0d", e, ret_bus[3*e +: 3]);
      end

      // flush pipeline
      fl_valid <= {fl_valid[1:0], flush_valid};
      fl_thread[2] <= fl_thread[1];
      fl_thread[1] <= fl_thread[0];
      fl_thread[0] <= flush_thread;
    end

    // register port core side, where an access made before a core reset stays done while its request is high
    if (acc_made) begin
      core_done <= 1'b1;
      if (!acc_write) begin
        core_rdata <= acc_rbyte;
        core_rdata_known <= acc_rbyte_known;
      end
    end
    acc_made <= acc_copied && !in_reset;
    acc_copied <= 1'b0;
    if (rq_sync2 && !core_done && !acc_copied && !acc_made && !in_reset) begin
      acc_copied <= 1'b1;
      acc_write <= held_write;
      acc_thread <= held_thread;
      acc_reg <= held_reg;
      acc_wdata <= held_wdata;
    end
    if (!rq_sync2)
      core_done <= 1'b0;

    // the march length is the design's own, so done is only estimated and never checked
    if (in_reset) begin
      bist_count <= 0;
      bist_done_estimate <= 1'b0;
    end else if (bist_count > 0) begin
      bist_count <= bist_count - 1;
      if (bist_count == 1) begin
        bist_done_estimate <= 1'b1;
        if (!bist_fault_run)
          bist_fails_open <= 1'b0;
      end
    end

    // a started bist leaves the rob undefined
    if (bist_sync2 && !bist_sync3) begin
      bist_count <= 6 * 64 + 16;
      bist_done_estimate <= 1'b0;
      bist_start_seen <= 1'b1;
      // the fail flags are left to the testbench from a march with injected faults until a clean march ends
      bist_fault_run <= lff_tb_pkg::fault_sites != '0;
      if (lff_tb_pkg::fault_sites != '0)
        bist_fails_open <= 1'b1;
      for (int b = 0; b < 6; b++)
        for (int w = 0; w < 64; w++)
          rob_alive[b][w] <= '0;
    end

    ff <= ff_next;
    arch <= arch_next;
    ff_known <= ff_known_next;
    arch_known <= arch_known_next;
    pending <= pend_next;
    ptag <= tag_next;
  end

  // register port, rp_clk domain
  always @(posedge rp_clk) begin
    rp_rst_sync1 <= rp_rst_n;
    rp_rst_sync2 <= rp_rst_sync1;
    rp_rst_int <= test_mode ? rp_rst_n : rp_rst_sync2;
    done_sync1 <= core_done;
    done_sync2 <= done_sync1;
    rp_rst_low_edges <= rp_rst_n ? 0 : rp_rst_low_edges + 1;
    if (rp_rst_low_edges >= 4)
      rp_known <= 1'b1;
    if (!rp_rst_int) begin
      rp_req_q <= 1'b0;
      rp_ack <= 1'b0;
    end else begin
      rp_req_q <= rp_req;
      if (rp_req && !rp_req_q) begin
        held_write <= rp_write;
        held_thread <= rp_thread;
        held_reg <= rp_reg;
        held_wdata <= rp_wdata;
      end
      rp_ack <= done_sync2;
      if (done_sync2 && !rp_ack && !held_write) begin
        rp_rdata <= core_rdata;
        rp_rdata_known <= core_rdata_known;
      end
    end
  end

  // test access port
  localparam logic [3:0] TLR = 4'd0;
  localparam logic [3:0] RTI = 4'd1;
  localparam logic [3:0] SEL_DR = 4'd2;
  localparam logic [3:0] CAP_DR = 4'd3;
  localparam logic [3:0] SHF_DR = 4'd4;
  localparam logic [3:0] EX1_DR = 4'd5;
  localparam logic [3:0] PAU_DR = 4'd6;
  localparam logic [3:0] EX2_DR = 4'd7;
  localparam logic [3:0] UPD_DR = 4'd8;
  localparam logic [3:0] SEL_IR = 4'd9;
  localparam logic [3:0] CAP_IR = 4'd10;
  localparam logic [3:0] SHF_IR = 4'd11;
  localparam logic [3:0] EX1_IR = 4'd12;
  localparam logic [3:0] PAU_IR = 4'd13;
  localparam logic [3:0] EX2_IR = 4'd14;
  localparam logic [3:0] UPD_IR = 4'd15;

  logic [3:0]  tap_state = TLR;
  logic [3:0]  ir = IR_IDCODE;
  logic [3:0]  ir_shift = '0;
  logic [48:0] dr_shift = '0;
  logic [48:0] dr_known = '0;
  logic [5:0]  dr_length = 6'd32;
  logic        tdo_known = 1'b1;
  logic        trst_active_n;

  assign trst_active_n = trst_n || test_mode;

  initial begin
    tdo = 1'b0;
    tdo_check = 1'b1;
  end

  function automatic logic [3:0] tap_next(input logic [3:0] state, input logic mode);
    case (state)
      TLR:     return mode ? TLR : RTI;
      RTI:     return mode ? SEL_DR : RTI;
      SEL_DR:  return mode ? SEL_IR : CAP_DR;
      CAP_DR:  return mode ? EX1_DR : SHF_DR;
      SHF_DR:  return mode ? EX1_DR : SHF_DR;
      EX1_DR:  return mode ? UPD_DR : PAU_DR;
      PAU_DR:  return mode ? EX2_DR : PAU_DR;
      EX2_DR:  return mode ? UPD_DR : SHF_DR;
      UPD_DR:  return mode ? SEL_DR : RTI;
      SEL_IR:  return mode ? TLR : CAP_IR;
      CAP_IR:  return mode ? EX1_IR : SHF_IR;
      SHF_IR:  return mode ? EX1_IR : SHF_IR;
      EX1_IR:  return mode ? UPD_IR : PAU_IR;
      PAU_IR:  return mode ? EX2_IR : PAU_IR;
      EX2_IR:  return mode ? UPD_IR : SHF_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_active_n) begin
    if (!trst_active_n) begin
      tap_state <= TLR;
    end else begin
      tap_state <= tap_next(tap_state, tms);
      case (tap_state)
        CAP_IR: ir_shift <= 4'b0001;
        SHF_IR: ir_shift <= {tdi, ir_shift[3:1]};
        CAP_DR: begin
          // the done bit of the status and the control capture are left open
          case (ir)
            IR_IDCODE: begin
              dr_shift <= {17'b0, IDCODE};
              dr_known <= '1;
              dr_length <= 6'd32;
            end
            IR_BIST_CTRL: begin
              dr_shift <= '0;
              dr_known <= {48'h0, 1'b0};
              dr_length <= 6'd1;
            end
            IR_BIST_STATUS: begin
              dr_shift <= {48'h0, bist_done_estimate};
              dr_known <= {{48{!bist_fails_open}}, 1'b0};
              dr_length <= 6'd49;
            end
            default: begin
              dr_shift <= '0;
              dr_known <= '1;
              dr_length <= 6'd1;
            end
          endcase
        end
        SHF_DR: begin
          for (int k = 0; k < 48; k++)
            if (k < dr_length - 1) begin
              dr_shift[k] <= dr_shift[k+1];
              dr_known[k] <= dr_known[k+1];
            end
          dr_shift[dr_length-1] <= tdi;
          dr_known[dr_length-1] <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // the instruction and the start bit are latched on the falling edge (IEEE 1149.1, Update-IR and Update-DR)
  always @(negedge tck or negedge trst_active_n) begin
    if (!trst_active_n) begin
      ir <= IR_IDCODE;
      bist_start_tck <= 1'b0;
    end else begin
      case (tap_state)
        TLR: ir <= IR_IDCODE;
        UPD_IR: ir <= ir_shift;
        UPD_DR: if (ir == IR_BIST_CTRL) bist_start_tck <= dr_shift[0];
        default: ;
      endcase
    end
  end

  always @(negedge tck or negedge trst_active_n) begin
    if (!trst_active_n) begin
      tdo <= 1'b0;
      tdo_check <= 1'b1;
    end else if (tap_state == SHF_DR) begin
      tdo <= dr_shift[0];
      tdo_check <= dr_known[0];
    end else if (tap_state == SHF_IR) begin
      tdo <= ir_shift[0];
      tdo_check <= 1'b1;
    end else begin
      tdo <= 1'b0;
      tdo_check <= 1'b1;
    end
  end

endmodule
