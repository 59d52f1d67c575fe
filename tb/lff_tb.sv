`timescale 1ns / 1ps

module lff_tb;
  import lff_pkg::*;

  localparam int D = BYPASS_DEPTH;
  localparam int NONE = -1;
  localparam int LONG_AGO = -1000000;

  // design ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          core_ready;
  logic          disp_valid = 1'b0;
  logic          disp_thread = 1'b0;
  logic [71:0]   disp_tag = '0;
  logic [7:0]    disp_dst_valid = '0;
  logic [31:0]   disp_dst_reg = '0;
  logic [23:0]   disp_dst_fields = '0;
  logic [15:0]   disp_src_valid = '0;
  logic [63:0]   disp_src_reg = '0;
  logic [47:0]   disp_src_fields = '0;
  logic          ret_valid = 1'b0;
  logic          ret_thread = 1'b0;
  logic [5:0]    ret_row = '0;
  logic [7:0]    ret_entry_valid = '0;
  logic [7:0]    ret_dst_valid = '0;
  logic [31:0]   ret_dst_reg = '0;
  logic [23:0]   ret_dst_fields = '0;
  logic [23:0]   ret_bus = '0;
  logic          flush_valid = 1'b0;
  logic          flush_thread = 1'b0;
  logic [5:0]    res_valid = '0;
  logic [5:0]    res_thread = '0;
  logic [5:0]    res_dst_valid = '0;
  logic [23:0]   res_dst_reg = '0;
  logic [17:0]   res_dst_fields = '0;
  logic [53:0]   res_tag = '0;
  logic [383:0]  res_data = '0;
  logic [15:0]   opnd_valid;
  logic [15:0]   opnd_ready;
  logic [47:0]   opnd_owed;
  logic [431:0]  opnd_tag;
  logic [1023:0] opnd_data;
  logic          rp_clk = 1'b0;
  logic          rp_rst_n = 1'b0;
  logic          rp_req = 1'b0;
  logic          rp_ack;
  logic          rp_write = 1'b0;
  logic          rp_thread = 1'b0;
  logic [3:0]    rp_reg = '0;
  logic [63:0]   rp_wdata = '0;
  logic [63:0]   rp_rdata;
  logic          tck = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          trst_n = 1'b1;
  logic          tdo;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [37:0]   scan_in = '0;
  logic [37:0]   scan_out;

  lff_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_ready      (core_ready),
    .disp_valid      (disp_valid),
    .disp_thread     (disp_thread),
    .disp_tag        (disp_tag),
    .disp_dst_valid  (disp_dst_valid),
    .disp_dst_reg    (disp_dst_reg),
    .disp_dst_fields (disp_dst_fields),
    .disp_src_valid  (disp_src_valid),
    .disp_src_reg    (disp_src_reg),
    .disp_src_fields (disp_src_fields),
    .ret_valid       (ret_valid),
    .ret_thread      (ret_thread),
    .ret_row         (ret_row),
    .ret_entry_valid (ret_entry_valid),
    .ret_dst_valid   (ret_dst_valid),
    .ret_dst_reg     (ret_dst_reg),
    .ret_dst_fields  (ret_dst_fields),
    .ret_bus         (ret_bus),
    .flush_valid     (flush_valid),
    .flush_thread    (flush_thread),
    .res_valid       (res_valid),
    .res_thread      (res_thread),
    .res_dst_valid   (res_dst_valid),
    .res_dst_reg     (res_dst_reg),
    .res_dst_fields  (res_dst_fields),
    .res_tag         (res_tag),
    .res_data        (res_data),
    .opnd_valid      (opnd_valid),
    .opnd_ready      (opnd_ready),
    .opnd_owed       (opnd_owed),
    .opnd_tag        (opnd_tag),
    .opnd_data       (opnd_data),
    .rp_clk          (rp_clk),
    .rp_rst_n        (rp_rst_n),
    .rp_req          (rp_req),
    .rp_ack          (rp_ack),
    .rp_write        (rp_write),
    .rp_thread       (rp_thread),
    .rp_reg          (rp_reg),
    .rp_wdata        (rp_wdata),
    .rp_rdata        (rp_rdata),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .trst_n          (trst_n),
    .tdo             (tdo),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // reference model
  logic          m_core_ready;
  logic [15:0]   m_opnd_valid;
  logic [15:0]   m_opnd_ready;
  logic [47:0]   m_opnd_owed;
  logic [431:0]  m_opnd_tag;
  logic [1023:0] m_opnd_data;
  logic          m_rp_ack;
  logic [63:0]   m_rp_rdata;
  logic          m_tdo;
  logic          m_core_known;
  logic [15:0]   m_data_known;
  logic          m_rp_known;
  logic          m_rdata_known;
  logic          m_tdo_check;
  int            m_edge_count;
  logic          m_edge_reset;
  logic          m_access_valid;
  logic          m_access_write;
  logic          m_access_thread;
  logic [3:0]    m_access_reg;
  logic [63:0]   m_access_wdata;
  logic          m_bist_start_seen;

  lff_model model (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_ready      (m_core_ready),
    .disp_valid      (disp_valid),
    .disp_thread     (disp_thread),
    .disp_tag        (disp_tag),
    .disp_dst_valid  (disp_dst_valid),
    .disp_dst_reg    (disp_dst_reg),
    .disp_dst_fields (disp_dst_fields),
    .disp_src_valid  (disp_src_valid),
    .disp_src_reg    (disp_src_reg),
    .disp_src_fields (disp_src_fields),
    .ret_valid       (ret_valid),
    .ret_thread      (ret_thread),
    .ret_row         (ret_row),
    .ret_entry_valid (ret_entry_valid),
    .ret_dst_valid   (ret_dst_valid),
    .ret_dst_reg     (ret_dst_reg),
    .ret_dst_fields  (ret_dst_fields),
    .ret_bus         (ret_bus),
    .flush_valid     (flush_valid),
    .flush_thread    (flush_thread),
    .res_valid       (res_valid),
    .res_thread      (res_thread),
    .res_dst_valid   (res_dst_valid),
    .res_dst_reg     (res_dst_reg),
    .res_dst_fields  (res_dst_fields),
    .res_tag         (res_tag),
    .res_data        (res_data),
    .opnd_valid      (m_opnd_valid),
    .opnd_ready      (m_opnd_ready),
    .opnd_owed       (m_opnd_owed),
    .opnd_tag        (m_opnd_tag),
    .opnd_data       (m_opnd_data),
    .rp_clk          (rp_clk),
    .rp_rst_n        (rp_rst_n),
    .rp_req          (rp_req),
    .rp_ack          (m_rp_ack),
    .rp_write        (rp_write),
    .rp_thread       (rp_thread),
    .rp_reg          (rp_reg),
    .rp_wdata        (rp_wdata),
    .rp_rdata        (m_rp_rdata),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .trst_n          (trst_n),
    .tdo             (m_tdo),
    .test_mode       (test_mode),
    .core_known      (m_core_known),
    .opnd_data_known (m_data_known),
    .rp_known        (m_rp_known),
    .rp_rdata_known  (m_rdata_known),
    .tdo_check       (m_tdo_check),
    .edge_count      (m_edge_count),
    .edge_reset      (m_edge_reset),
    .access_valid    (m_access_valid),
    .access_write    (m_access_write),
    .access_thread   (m_access_thread),
    .access_reg      (m_access_reg),
    .access_wdata    (m_access_wdata),
    .bist_start_seen (m_bist_start_seen)
  );

  // run control
  string test_name = "workload";
  int    trace_from = -1;
  int    trace_to = -1;
  int    errors = 0;
  int    checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= 20)
      $fatal(1, "BENCH FAIL too many errors");
  endfunction

  function automatic void check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1)
      fail(message);
  endfunction

  // clocks
  real    period_ns = 1.111;
  longint period_ps = 1111;
  longint clk_high_ps = 555;
  longint clk_low_ps = 556;
  longint rp_ratio = 9;
  longint rp_origin_ps = 0;
  longint tck_ratio = 18;
  longint tck_origin_ps = 0;
  bit     tck_run = 1'b0;

  // the simulator truncates $realtime inside a wider expression, so it is read into a variable first
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint clk_rise_ps(input longint n);
    return clk_low_ps + n * period_ps;
  endfunction

  function automatic longint rp_rise_ps(input longint n);
    return rp_origin_ps + (n * rp_ratio * period_ps) / 2;
  endfunction

  function automatic longint rp_fall_ps(input longint n);
    return rp_rise_ps(n) + ((rp_ratio + 2) / 4) * period_ps;
  endfunction

  // first clk edge strictly after a time
  function automatic int clk_edge_after(input longint t);
    longint n;
    n = (t - clk_low_ps) / period_ps;
    while (clk_rise_ps(n) <= t)
      n++;
    while (n > 0 && clk_rise_ps(n - 1) > t)
      n--;
    return int'(n);
  endfunction

  // index of the first rp falling edge strictly after a time
  function automatic longint rp_fall_after(input longint t);
    longint n;
    n = (t - rp_origin_ps) * 2 / (rp_ratio * period_ps);
    if (n < 0)
      n = 0;
    while (n > 0 && rp_fall_ps(n - 1) > t)
      n--;
    while (rp_fall_ps(n) <= t)
      n++;
    return n;
  endfunction

  task automatic wait_until_ps(input longint t);
    longint gap;
    gap = t - now_ps();
    if (gap > 0)
      #(real'(gap) / 1000.0);
  endtask

  task automatic run_clocks();
    fork
      forever begin
        #(real'(clk_low_ps) / 1000.0) clk = 1'b1;
        #(real'(clk_high_ps) / 1000.0) clk = 1'b0;
      end
      begin
        for (longint n = 0; ; n++) begin
          wait_until_ps(rp_rise_ps(n));
          rp_clk = 1'b1;
          wait_until_ps(rp_fall_ps(n));
          rp_clk = 1'b0;
        end
      end
      begin
        for (longint n = 0; ; n++) begin
          wait_until_ps(tck_origin_ps + n * tck_ratio * period_ps);
          if (tck_run)
            tck = 1'b1;
          wait_until_ps(tck_origin_ps + n * tck_ratio * period_ps + (tck_ratio * period_ps) / 2);
          tck = 1'b0;
        end
      end
    join_none
  endtask

  function automatic void setup_clocks();
    longint rp_min_gap;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = longint'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;

    // rp_clk and tck run at whole multiples of half the core period, so their edges keep a fixed phase
    rp_ratio = (10000 + period_ps / 2) / period_ps;
    if (rp_ratio < 1)
      rp_ratio = 1;
    tck_ratio = (20000 + period_ps / 2) / period_ps;
    if (tck_ratio % 2 == 1)
      tck_ratio++;
    rp_origin_ps = clk_low_ps + 4 * period_ps + period_ps / 4;
    tck_origin_ps = clk_low_ps + 2 * period_ps + (3 * period_ps) / 8;

    rp_min_gap = period_ps;
    for (longint n = 0; n < 4; n++) begin
      longint phase;
      phase = (rp_rise_ps(n) - clk_low_ps) % period_ps;
      if (phase < rp_min_gap)
        rp_min_gap = phase;
      if (period_ps - phase < rp_min_gap)
        rp_min_gap = period_ps - phase;
    end
    $display("clocks: clk %0d ps, rp_clk %0d/2 ps, tck %0d ps, rp_clk to clk edge gap %0d ps",
             period_ps, rp_ratio * period_ps, tck_ratio * period_ps, rp_min_gap);
    if (rp_min_gap < 100)
      fail("rp_clk edges come within 100 ps of clk edges");
  endfunction

  // edges counted from the first clk edge
  int     edges = 0;
  event   tick_done;
  longint tick_ps = -1;

  always @(posedge clk)
    edges <= edges + 1;

  task automatic tick(input int count = 1);
    repeat (count) @(tick_done);
  endtask

  // edge at which items queued now are registered
  function automatic int qedge();
    return edges + 1;
  endfunction

  function automatic void on_tick();
    if (tick_ps != now_ps())
      fail("bench: core traffic queued away from the tick");
  endfunction

  task automatic tick_until(input int edge_index);
    while (qedge() < edge_index)
      tick();
  endtask

  // rob entries by tag
  logic        op_live   [512];
  logic        op_thread [512];
  logic        op_dst    [512];
  logic [3:0]  op_reg    [512];
  logic [2:0]  op_fields [512];
  logic [63:0] op_data   [512];
  int          op_uid    [512];
  int          op_d0     [512];
  int          op_e0     [512];
  int          op_ready  [512];
  logic        op_auto   [512];
  logic        op_result [512];
  logic [2:0]  op_bus    [512];
  int          uid_count = 0;
  int          uid_e0 [int];

  // rows of each thread
  int row_base [2];
  int row_span [2];
  int alloc_seq [2];
  int head_seq [2];
  int head_lane [2];
  int disp_ok_edge [2];
  int flush_edge [2];

  // traffic profile
  bit       auto_disp [2];
  bit       auto_ret [2];
  bit       auto_res = 1'b0;
  bit       fill_results = 1'b0;
  bit       full_rows_only = 1'b0;
  int       retire_delay = 0;
  int       dst_per_group = -1;
  int       src_density = 16;
  int       latency_max = 4;
  int       nodst_result_pct = 0;
  int       partial_pct = 30;
  int       flush_pct = 0;
  int       disp_pct = 100;
  int       max_rows = 32;
  logic [15:0] reg_pool = 16'hffff;
  bit       valids_in_reset = 1'b0;
  bit       idle_random = 1'b0;

  // directed transfers for the next edge
  bit          dq_disp = 1'b0;
  bit          dq_disp_thread;
  int          dq_disp_row;
  logic [15:0] dq_src_valid;
  logic [3:0]  dq_src_reg [16];
  logic [2:0]  dq_src_fields [16];
  bit          dq_res [6];
  int          dq_res_tag [6];
  bit          dq_ret = 1'b0;
  bit          dq_ret_thread;
  int          dq_ret_last;
  bit          dq_flush = 1'b0;
  bit          dq_flush_thread;
  int          dq_flush_branch;

  // group sent at the first edge core_ready allows
  bit          arm_first = 1'b0;
  int          first_edge = NONE;
  int          first_row;
  bit          ready_before = 1'b0;
  bit          side_done [2];

  // group under construction
  logic [7:0]  gb_dst_valid;
  logic [3:0]  gb_dst_reg [8];
  logic [2:0]  gb_dst_fields [8];
  logic [63:0] gb_data [8];
  logic        gb_auto [8];
  logic [15:0] gb_src_valid;
  logic [3:0]  gb_src_reg [16];
  logic [2:0]  gb_src_fields [16];

  // program-order view of the future and architectural files
  logic        sh_prod [2][16][3];
  logic [8:0]  sh_tag  [2][16][3];
  int          sh_uid  [2][16][3];
  logic [63:0] sh_data [2][16][3];
  logic [63:0] ash_data [2][16][3];

  // reads waiting for their operands
  logic        rr_valid  [8][16];
  int          rr_edge   [8][16];
  logic        rr_thread [8][16];
  logic [2:0]  rr_fields [8][16];
  logic [3:0]  rr_reg    [8][16];
  logic [2:0]  rr_prod   [8][16];
  logic [8:0]  rr_tag    [8][16][3];
  int          rr_uid    [8][16][3];
  logic [63:0] rr_data   [8][16];

  // retire groups waiting for their architectural write
  bit          rg_valid  [4];
  int          rg_edge   [4];
  bit          rg_thread [4];
  logic [7:0]  rg_we     [4];
  logic [3:0]  rg_reg    [4][8];
  logic [2:0]  rg_fields [4][8];
  logic [63:0] rg_data   [4][8];

  // explicit operand expectations
  bit          ex_valid [16];
  int          ex_edge  [16];
  int          ex_lane  [16];
  logic [63:0] ex_data  [16];
  logic [63:0] ex_mask  [16];
  logic [2:0]  ex_owed  [16];
  string       ex_name  [16];

  // owed fields the scheduler collects from the result buses, by producer tag
  logic [2:0]  co_owed   [512];
  bit          co_thread [512];
  logic [63:0] co_data   [512];
  int          co_edge   [512];
  longint      collected = 0;

  // register port accesses seen at the core edge
  int          last_access_edge = NONE;
  bit          last_access_write;

  // workload figures
  bit    window_on = 1'b0;
  int    window_cycles = 0;
  longint window_reads = 0;
  longint window_results = 0;
  longint window_retires = 0;

  function automatic int field_of(input int s);
    return (s < 2) ? s : 2;
  endfunction

  function automatic logic [63:0] field_mask(input logic [2:0] fields);
    logic [63:0] mask;
    mask = '0;
    for (int s = 0; s < 8; s++)
      if (fields[field_of(s)])
        mask[8*s +: 8] = 8'hff;
    return mask;
  endfunction

  // Each process that draws has a stream of its own, seeded from +seed alone, so a run repeats under any
  // simulator and simulator seed. The first draw seeds them, since it can come before the run control starts.
  localparam int RNG_MAIN = 0;
  localparam int RNG_CORE = 1;
  localparam int RNG_PORT = 2;
  localparam int RNG_BACKGROUND = 3;
  bit              rng_seeded = 1'b0;
  longint unsigned rng_state [4];

  // splitmix64
  function automatic logic [31:0] rand32(input int stream);
    longint unsigned mix;
    if (!rng_seeded) begin
      int run_seed;
      if (!$value$plusargs("seed=%d", run_seed))
        run_seed = 1;
      for (int s = 0; s < 4; s++)
        rng_state[s] = {32'(run_seed), 32'(s)};
      rng_seeded = 1'b1;
    end
    rng_state[stream] += 64'h9e3779b97f4a7c15;
    mix = rng_state[stream];
    mix = (mix ^ (mix >> 30)) * 64'hbf58476d1ce4e5b9;
    mix = (mix ^ (mix >> 27)) * 64'h94d049bb133111eb;
    mix = mix ^ (mix >> 31);
    return mix[63:32];
  endfunction

  function automatic logic [63:0] rand64(input int stream);
    logic [63:0] value;
    value[63:32] = rand32(stream);
    value[31:0] = rand32(stream);
    return value;
  endfunction

  function automatic logic [127:0] rand128(input int stream);
    logic [127:0] value;
    value[127:64] = rand64(stream);
    value[63:0] = rand64(stream);
    return value;
  endfunction

  function automatic int rand_below(input int stream, input int limit);
    return (limit <= 1) ? 0 : int'(rand32(stream) % limit);
  endfunction

  function automatic logic [2:0] rand_dst_fields(input int stream);
    if (rand_below(stream, 100) >= partial_pct)
      return 3'b111;
    case (rand_below(stream, 3))
      0: return 3'b001;
      1: return 3'b010;
      default: return 3'b011;
    endcase
  endfunction

  function automatic logic [2:0] rand_src_fields(input int stream);
    if (rand_below(stream, 100) >= partial_pct)
      return 3'b111;
    case (rand_below(stream, 6))
      0: return 3'b001;
      1: return 3'b010;
      2: return 3'b011;
      3: return 3'b100;
      4: return 3'b110;
      default: return 3'b101;
    endcase
  endfunction

  function automatic logic [3:0] rand_reg(input int stream);
    logic [3:0] r;
    if (reg_pool == 16'h0000)
      return 4'd0;
    do
      r = 4'(rand32(stream));
    while (!reg_pool[r]);
    return r;
  endfunction

  function automatic int row_of(input int thread, input int position);
    return row_base[thread] + (position % row_span[thread]);
  endfunction

  function automatic int rows_in_flight(input int thread);
    return alloc_seq[thread] - head_seq[thread];
  endfunction

  // bench state after a core reset
  function automatic void reset_bench_state();
    for (int g = 0; g < 512; g++) begin
      op_live[g] = 1'b0;
      op_e0[g] = NONE;
      op_uid[g] = NONE;
    end
    /* verilator unroll_disable */
    for (int t = 0; t < 2; t++) begin
      alloc_seq[t] = 0;
      head_seq[t] = 0;
      head_lane[t] = 0;
      disp_ok_edge[t] = 0;
      flush_edge[t] = -100;
      for (int r = 0; r < 16; r++)
        for (int f = 0; f < 3; f++) begin
          sh_prod[t][r][f] = 1'b0;
          sh_tag[t][r][f] = '0;
          sh_uid[t][r][f] = NONE;
          sh_data[t][r][f] = '0;
          ash_data[t][r][f] = '0;
        end
    end
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 16; i++)
        rr_valid[k][i] = 1'b0;
    for (int k = 0; k < 4; k++)
      rg_valid[k] = 1'b0;
    for (int k = 0; k < 16; k++)
      ex_valid[k] = 1'b0;
    for (int g = 0; g < 512; g++)
      co_owed[g] = '0;
    dq_disp = 1'b0;
    dq_ret = 1'b0;
    dq_flush = 1'b0;
    for (int b = 0; b < 6; b++)
      dq_res[b] = 1'b0;
  endfunction

  // edge at which a micro-op's result was registered; a squashed one never has one
  function automatic int landed_edge(input logic [8:0] tag, input int uid);
    if (op_uid[tag] == uid)
      return op_e0[tag];
    if (uid_e0.exists(uid))
      return uid_e0[uid];
    return NONE;
  endfunction

  function automatic void collect_open(input int thread, input logic [8:0] tag, input int field,
                                       input logic [63:0] data, input int n);
    logic [63:0] mask;
    mask = field_mask(3'b001 << field);
    if (co_owed[tag] != '0 && co_thread[tag] != thread)
      fail($sformatf("bench: tag %0d owed to both threads", tag));
    co_owed[tag][field] = 1'b1;
    co_thread[tag] = 1'(thread);
    co_data[tag] = (co_data[tag] & ~mask) | (data & mask);
    co_edge[tag] = n;
  endfunction

  // a result closes the owed fields of its thread and tag that it writes
  function automatic void collect_result(input int bus);
    logic [8:0] tag;
    logic [63:0] mask;
    tag = res_tag[9*bus +: 9];
    if (co_owed[tag] == '0 || co_thread[tag] != res_thread[bus] || !res_dst_valid[bus])
      return;
    for (int f = 0; f < 3; f++)
      if (co_owed[tag][f] && res_dst_fields[3*bus + f]) begin
        mask = field_mask(3'b001 << f);
        if ((res_data[64*bus +: 64] & mask) !== (co_data[tag] & mask))
          fail($sformatf("collected field %0d of tag %0d: %h, program order gives %h",
                         f, tag, res_data[64*bus +: 64] & mask, co_data[tag] & mask));
        co_owed[tag][f] = 1'b0;
        collected++;
      end
  endfunction

  function automatic void collect_drop(input int thread);
    for (int g = 0; g < 512; g++)
      if (co_owed[g] != '0 && co_thread[g] == thread && !op_live[g])
        co_owed[g] = '0;
  endfunction

  function automatic void collect_final();
    for (int g = 0; g < 512; g++)
      if (co_owed[g] != '0) begin
        fail($sformatf("owed fields %b of tag %0d from edge %0d never came on a result bus", co_owed[g], g, co_edge[g]));
        co_owed[g] = '0;
      end
  endfunction

  // retire eligibility at edge g0
  function automatic bit retirable(input int tag, input int g0);
    if (!op_live[tag])
      return 1'b0;
    if (!op_result[tag])
      return 1'b1;
    return op_e0[tag] != NONE && op_e0[tag] + 3 <= g0;
  endfunction

  // last lane of the head row that can retire with every older lane, or -1
  function automatic int retire_limit(input int thread, input int g0);
    int row;
    int last;
    if (rows_in_flight(thread) == 0)
      return -1;
    row = row_of(thread, head_seq[thread]);
    last = head_lane[thread] - 1;
    for (int lane = head_lane[thread]; lane < 8; lane++) begin
      if (!retirable(8 * row + lane, g0))
        break;
      last = lane;
    end
    return (last < head_lane[thread]) ? -1 : last;
  endfunction

  // bookkeeping of the edge just registered
  function automatic void core_bookkeeping(input int n);
    int k;
    if (m_edge_reset) begin
      reset_bench_state();
      return;
    end

    // recovery copy at F0+3
    /* verilator unroll_disable */
    for (int t = 0; t < 2; t++)
      if (flush_edge[t] == n - 3)
        for (int r = 0; r < 16; r++)
          for (int f = 0; f < 3; f++) begin
            sh_prod[t][r][f] = 1'b0;
            sh_data[t][r][f] = ash_data[t][r][f];
          end

    // architectural writes at G2
    k = (n - 2) & 3;
    if (rg_valid[k] && rg_edge[k] == n - 2) begin
      for (int e = 0; e < 8; e++)
        if (rg_we[k][e])
          for (int f = 0; f < 3; f++)
            if (rg_fields[k][e][f])
              ash_data[rg_thread[k]][rg_reg[k][e]][f] = rg_data[k][e];
      rg_valid[k] = 1'b0;
    end

    // register port access at X
    if (m_access_valid) begin
      last_access_edge = n;
      last_access_write = m_access_write;
      if (m_access_write)
        for (int f = 0; f < 3; f++) begin
          int landed;
          ash_data[m_access_thread][m_access_reg][f] = m_access_wdata;
          landed = sh_prod[m_access_thread][m_access_reg][f] ?
                   landed_edge(sh_tag[m_access_thread][m_access_reg][f], sh_uid[m_access_thread][m_access_reg][f]) : LONG_AGO;
          if (landed != NONE && landed <= n - 2) begin
            sh_prod[m_access_thread][m_access_reg][f] = 1'b0;
            sh_data[m_access_thread][m_access_reg][f] = m_access_wdata;
          end
        end
    end

    // reads and destinations of the group registered at n
    if (disp_valid) begin
      int t;
      t = disp_thread;
      k = n & 7;
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) begin
        rr_valid[k][i] = disp_src_valid[i];
        if (disp_src_valid[i]) begin
          logic [3:0] r;
          r = disp_src_reg[4*i +: 4];
          rr_edge[k][i] = n;
          rr_thread[k][i] = disp_thread;
          rr_fields[k][i] = disp_src_fields[3*i +: 3];
          rr_reg[k][i] = r;
          rr_prod[k][i] = '0;
          rr_data[k][i] = '0;
          for (int f = 0; f < 3; f++) begin
            int producer;
            producer = NONE;
            for (int j = 0; j < i / 2; j++)
              if (disp_dst_valid[j] && disp_dst_reg[4*j +: 4] == r && disp_dst_fields[3*j + f])
                producer = j;
            if (producer != NONE) begin
              logic [8:0] g;
              g = disp_tag[9*producer +: 9];
              rr_prod[k][i][f] = 1'b1;
              rr_tag[k][i][f] = g;
              rr_uid[k][i][f] = op_uid[g];
              rr_data[k][i] |= op_data[g] & field_mask(3'b001 << f);
            end else begin
              rr_prod[k][i][f] = sh_prod[t][r][f];
              rr_tag[k][i][f] = sh_tag[t][r][f];
              rr_uid[k][i][f] = sh_uid[t][r][f];
              rr_data[k][i] |= sh_data[t][r][f] & field_mask(3'b001 << f);
            end
          end
        end
      end
      for (int j = 0; j < 8; j++)
        if (disp_dst_valid[j]) begin
          logic [8:0] g;
          logic [3:0] r;
          g = disp_tag[9*j +: 9];
          r = disp_dst_reg[4*j +: 4];
          for (int f = 0; f < 3; f++)
            if (disp_dst_fields[3*j + f]) begin
              sh_prod[t][r][f] = 1'b1;
              sh_tag[t][r][f] = g;
              sh_uid[t][r][f] = op_uid[g];
              sh_data[t][r][f] = op_data[g];
            end
        end
    end else begin
      for (int i = 0; i < 16; i++)
        rr_valid[n & 7][i] = 1'b0;
    end

    for (int b = 0; b < 6; b++)
      if (res_valid[b])
        collect_result(b);
  endfunction

  // design against model and program order
  function automatic void core_compare(input int n);
    int k;
    int q0;
    int visible;

    if (n >= trace_from && n <= trace_to)
      $display("trace edge %0d: rst_n %b ready %b/%b reset %b valid %h/%h disp %b %0d res %b ret %b flush %b lane0 %h/%h",
               n, rst_n, core_ready, m_core_ready, m_edge_reset, opnd_valid, m_opnd_valid, disp_valid, disp_thread,
               res_valid, ret_valid, flush_valid, opnd_data[63:0], m_opnd_data[63:0]);
    if (m_edge_count != n + 1)
      fail($sformatf("bench: edge %0d is the model's edge %0d", n, m_edge_count - 1));
    if (!m_core_known)
      return;
    check(core_ready === m_core_ready, $sformatf("core_ready %b, expected %b", core_ready, m_core_ready));
    check(opnd_valid === m_opnd_valid, $sformatf("opnd_valid %h, expected %h", opnd_valid, m_opnd_valid));
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      if (opnd_ready[i] !== m_opnd_ready[i] || opnd_owed[3*i +: 3] !== m_opnd_owed[3*i +: 3] ||
          opnd_tag[27*i +: 27] !== m_opnd_tag[27*i +: 27])
        fail($sformatf("edge %0d lane %0d status: ready %b owed %b tags %h/%h/%h, expected ready %b owed %b tags %h/%h/%h",
                       n, i, opnd_ready[i], opnd_owed[3*i +: 3],
                       opnd_tag[27*i + 18 +: 9], opnd_tag[27*i + 9 +: 9], opnd_tag[27*i +: 9],
                       m_opnd_ready[i], m_opnd_owed[3*i +: 3],
                       m_opnd_tag[27*i + 18 +: 9], m_opnd_tag[27*i + 9 +: 9], m_opnd_tag[27*i +: 9]));
      if (m_data_known[i] && opnd_data[64*i +: 64] !== m_opnd_data[64*i +: 64])
        fail($sformatf("edge %0d lane %0d data %h, expected %h (valid %b)",
                       n, i, opnd_data[64*i +: 64], m_opnd_data[64*i +: 64], m_opnd_valid[i]));
    end
    checks++;

    // program order: producers, owed fields and data of the read registered at n-3
    q0 = n - 3;
    visible = q0 + D - 2;
    k = q0 & 7;
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      if (rr_valid[k][i] && rr_edge[k][i] == q0) begin
        logic [2:0] expect_owed;
        logic [63:0] expect_mask;
        expect_owed = '0;
        expect_mask = '0;
        for (int f = 0; f < 3; f++)
          if (rr_fields[k][i][f]) begin
            if (rr_prod[k][i][f]) begin
              int landed;
              landed = landed_edge(rr_tag[k][i][f], rr_uid[k][i][f]);
              if (landed == NONE || landed > visible)
                expect_owed[f] = 1'b1;
            end
            if (!expect_owed[f])
              expect_mask |= field_mask(3'b001 << f);
          end
        if (opnd_valid[i] !== 1'b1)
          fail($sformatf("edge %0d lane %0d: read of edge %0d gave no operand", n, i, q0));
        else begin
          if (opnd_owed[3*i +: 3] !== expect_owed)
            fail($sformatf("edge %0d lane %0d: owed %b, program order gives %b (thread %0d register %0d producers %b tags %0d/%0d/%0d)",
                           n, i, opnd_owed[3*i +: 3], expect_owed, rr_thread[k][i], rr_reg[k][i], rr_prod[k][i],
                           rr_tag[k][i][2], rr_tag[k][i][1], rr_tag[k][i][0]));
          for (int f = 0; f < 3; f++)
            if (expect_owed[f]) begin
              if (opnd_tag[27*i + 9*f +: 9] !== rr_tag[k][i][f])
                fail($sformatf("edge %0d lane %0d field %0d: tag %0d, program order gives %0d",
                               n, i, f, opnd_tag[27*i + 9*f +: 9], rr_tag[k][i][f]));
              // a producer squashed by a flush never delivers
              if (landed_edge(rr_tag[k][i][f], rr_uid[k][i][f]) != NONE)
                collected++;
              else if (op_live[rr_tag[k][i][f]] && op_uid[rr_tag[k][i][f]] == rr_uid[k][i][f])
                collect_open(rr_thread[k][i], opnd_tag[27*i + 9*f +: 9], f, rr_data[k][i], n);
            end
          if ((opnd_data[64*i +: 64] & expect_mask) !== (rr_data[k][i] & expect_mask))
            fail($sformatf("edge %0d lane %0d: data %h, program order gives %h under mask %h",
                           n, i, opnd_data[64*i +: 64], rr_data[k][i], expect_mask));
        end
        rr_valid[k][i] = 1'b0;
        checks++;
      end
    end

    // explicit expectations
    /* verilator unroll_disable */
    for (int x = 0; x < 16; x++)
      if (ex_valid[x] && ex_edge[x] + 3 == n) begin
        int i;
        i = ex_lane[x];
        if (opnd_valid[i] !== 1'b1 || opnd_owed[3*i +: 3] !== ex_owed[x] ||
            (opnd_data[64*i +: 64] & ex_mask[x]) !== (ex_data[x] & ex_mask[x]))
          fail($sformatf("%s: lane %0d valid %b owed %b data %h, expected owed %b data %h under %h",
                         ex_name[x], i, opnd_valid[i], opnd_owed[3*i +: 3], opnd_data[64*i +: 64],
                         ex_owed[x], ex_data[x], ex_mask[x]));
        else
          $display("checked %s: lane %0d data %h owed %b", ex_name[x], i, opnd_data[64*i +: 64], opnd_owed[3*i +: 3]);
        ex_valid[x] = 1'b0;
      end

    if (window_on)
      for (int i = 0; i < 16; i++)
        window_reads += opnd_valid[i];
  endfunction

  // inputs with every valid low
  function automatic void idle_inputs();
    disp_valid = 1'b0;
    ret_valid = 1'b0;
    flush_valid = 1'b0;
    res_valid = '0;
    disp_src_valid = '0;
    disp_dst_valid = '0;
    ret_entry_valid = '0;
    ret_dst_valid = '0;
    res_dst_valid = '0;
    disp_thread = 1'(rand32(RNG_CORE));
    disp_tag = 72'(rand128(RNG_CORE));
    disp_dst_reg = rand32(RNG_CORE);
    disp_dst_fields = 24'(rand32(RNG_CORE));
    disp_src_reg = rand64(RNG_CORE);
    disp_src_fields = rand64(RNG_CORE);
    ret_thread = 1'(rand32(RNG_CORE));
    ret_row = 6'(rand32(RNG_CORE));
    ret_dst_reg = rand32(RNG_CORE);
    ret_dst_fields = 24'(rand32(RNG_CORE));
    ret_bus = 24'(rand32(RNG_CORE));
    flush_thread = 1'(rand32(RNG_CORE));
    res_thread = 6'(rand32(RNG_CORE));
    res_dst_reg = 24'(rand32(RNG_CORE));
    res_dst_fields = 18'(rand32(RNG_CORE));
    res_tag = rand64(RNG_CORE);
    for (int w = 0; w < 12; w++)
      res_data[32*w +: 32] = rand32(RNG_CORE);
    if (idle_random)
      scan_in = rand64(RNG_CORE);
  endfunction

  // directed group building
  function automatic void group_clear(input int stream);
    gb_dst_valid = '0;
    gb_src_valid = '0;
    for (int j = 0; j < 8; j++) begin
      gb_dst_reg[j] = 4'(rand32(stream));
      gb_dst_fields[j] = 3'b111;
      gb_data[j] = rand64(stream);
      gb_auto[j] = 1'b1;
    end
    for (int i = 0; i < 16; i++) begin
      gb_src_reg[i] = 4'(rand32(stream));
      gb_src_fields[i] = 3'b111;
    end
  endfunction

  function automatic void group_dst(input int j, input logic [3:0] r, input logic [2:0] fields,
                                    input logic [63:0] data, input logic auto_result);
    gb_dst_valid[j] = 1'b1;
    gb_dst_reg[j] = r;
    gb_dst_fields[j] = fields;
    gb_data[j] = data;
    gb_auto[j] = auto_result;
  endfunction

  function automatic void group_src(input int i, input logic [3:0] r, input logic [2:0] fields);
    gb_src_valid[i] = 1'b1;
    gb_src_reg[i] = r;
    gb_src_fields[i] = fields;
  endfunction

  // allocate the next row of a thread and record its micro-ops
  function automatic int allocate_row(input int thread, input int d0, input int stream);
    int row;
    row = row_of(thread, alloc_seq[thread]);
    alloc_seq[thread]++;
    for (int j = 0; j < 8; j++) begin
      int g;
      g = 8 * row + j;
      if (op_live[g])
        fail($sformatf("bench: tag %0d reused while live", g));
      op_live[g] = 1'b1;
      op_thread[g] = 1'(thread);
      op_dst[g] = gb_dst_valid[j];
      op_reg[g] = gb_dst_reg[j];
      op_fields[g] = gb_dst_fields[j];
      op_data[g] = gb_data[j];
      op_uid[g] = uid_count++;
      op_d0[g] = d0;
      op_e0[g] = NONE;
      op_ready[g] = d0 + rand_below(stream, latency_max + 1);
      op_auto[g] = gb_auto[j];
      op_result[g] = gb_dst_valid[j] || (rand_below(stream, 100) < nodst_result_pct);
      op_bus[g] = 3'(rand32(stream) % 6);
    end
    return row;
  endfunction

  // directed dispatch at the next edge; returns the row
  function automatic int send_group(input int thread);
    int row;
    on_tick();
    if (dq_disp)
      fail("bench: two directed groups for one edge");
    row = allocate_row(thread, qedge(), RNG_MAIN);
    dq_disp = 1'b1;
    dq_disp_thread = 1'(thread);
    dq_disp_row = row;
    dq_src_valid = gb_src_valid;
    for (int i = 0; i < 16; i++) begin
      dq_src_reg[i] = gb_src_reg[i];
      dq_src_fields[i] = gb_src_fields[i];
    end
    return row;
  endfunction

  function automatic void send_result(input int tag, input int bus);
    on_tick();
    if (dq_res[bus])
      fail("bench: two directed results on one bus");
    dq_res[bus] = 1'b1;
    dq_res_tag[bus] = tag;
  endfunction

  function automatic void send_flush(input int thread, input int branch_lane);
    on_tick();
    dq_flush = 1'b1;
    dq_flush_thread = 1'(thread);
    dq_flush_branch = branch_lane;
  endfunction

  function automatic void send_retire(input int thread, input int last_lane);
    on_tick();
    dq_ret = 1'b1;
    dq_ret_thread = 1'(thread);
    dq_ret_last = last_lane;
  endfunction

  function automatic void expect_lane(input int q0, input int lane, input logic [63:0] data,
                                      input logic [63:0] mask, input logic [2:0] owed, input string name);
    for (int x = 0; x < 16; x++)
      if (!ex_valid[x]) begin
        ex_valid[x] = 1'b1;
        ex_edge[x] = q0;
        ex_lane[x] = lane;
        ex_data[x] = data;
        ex_mask[x] = mask;
        ex_owed[x] = owed;
        ex_name[x] = name;
        return;
      end
    fail("bench: expectation table full");
  endfunction

  // retire group driving
  function automatic void drive_retire_group(input int thread, input int last_lane, input int e);
    int row;
    int k;
    row = row_of(thread, head_seq[thread]);
    ret_valid = 1'b1;
    ret_thread = 1'(thread);
    ret_row = 6'(row);
    k = e & 3;
    rg_valid[k] = 1'b1;
    rg_edge[k] = e;
    rg_thread[k] = 1'(thread);
    rg_we[k] = '0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 8; lane++) begin
      int g;
      g = 8 * row + lane;
      if (lane >= head_lane[thread] && lane <= last_lane) begin
        if (!retirable(g, e))
          fail($sformatf("protocol: retire of tag %0d at edge %0d before E0+3 (E0 %0d)", g, e, op_e0[g]));
        ret_entry_valid[lane] = 1'b1;
        ret_dst_valid[lane] = op_dst[g];
        ret_bus[3*lane +: 3] = op_bus[g];
        if (op_dst[g]) begin
          ret_dst_reg[4*lane +: 4] = op_reg[g];
          ret_dst_fields[3*lane +: 3] = op_fields[g];
          rg_we[k][lane] = 1'b1;
          rg_reg[k][lane] = op_reg[g];
          rg_fields[k][lane] = op_fields[g];
          rg_data[k][lane] = op_data[g];
        end
        op_live[g] = 1'b0;
        if (window_on)
          window_retires++;
      end else begin
        ret_entry_valid[lane] = 1'b0;
        ret_dst_valid[lane] = 1'(rand32(RNG_CORE));
        ret_bus[3*lane +: 3] = 3'(rand32(RNG_CORE) % 6);
      end
    end
    if (last_lane == 7) begin
      head_seq[thread]++;
      head_lane[thread] = 0;
    end else
      head_lane[thread] = last_lane + 1;
  endfunction

  // squash everything a flush leaves behind
  function automatic void squash(input int thread, input int e);
    for (int q = head_seq[thread]; q < alloc_seq[thread]; q++) begin
      int row;
      row = row_of(thread, q);
      for (int lane = 0; lane < 8; lane++)
        op_live[8 * row + lane] = 1'b0;
    end
    if (head_lane[thread] != 0)
      head_seq[thread]++;
    head_lane[thread] = 0;
    alloc_seq[thread] = head_seq[thread];
    disp_ok_edge[thread] = e + 3;
    flush_edge[thread] = e;
    collect_drop(thread);
  endfunction

  function automatic bit can_dispatch(input int thread, input int e);
    return auto_disp[thread] && e >= disp_ok_edge[thread] && rows_in_flight(thread) < row_span[thread] &&
           rows_in_flight(thread) < max_rows;
  endfunction

  function automatic void random_dst(input int j);
    logic [3:0] r;
    logic [2:0] fields;
    r = rand_reg(RNG_CORE);
    fields = rand_dst_fields(RNG_CORE);
    group_dst(j, r, fields, rand64(RNG_CORE), 1'b1);
  endfunction

  // random group for the traffic engine
  function automatic void random_group();
    int with_dst;
    group_clear(RNG_CORE);
    with_dst = 0;
    if (dst_per_group >= 0) begin
      while (with_dst < dst_per_group) begin
        int j;
        j = rand_below(RNG_CORE, 8);
        if (!gb_dst_valid[j]) begin
          random_dst(j);
          with_dst++;
        end
      end
    end else begin
      for (int j = 0; j < 8; j++)
        if (rand_below(RNG_CORE, 10) < 6)
          random_dst(j);
    end
    for (int i = 0; i < 16; i++)
      if (rand_below(RNG_CORE, 16) < src_density) begin
        logic [3:0] r;
        r = rand_reg(RNG_CORE);
        group_src(i, r, rand_src_fields(RNG_CORE));
      end
  endfunction

  function automatic void drive_group(input int thread, input int row);
    disp_valid = 1'b1;
    disp_thread = 1'(thread);
    for (int j = 0; j < 8; j++) begin
      int g;
      g = 8 * row + j;
      disp_tag[9*j +: 9] = 9'(g);
      disp_dst_valid[j] = op_dst[g];
      if (op_dst[g]) begin
        disp_dst_reg[4*j +: 4] = op_reg[g];
        disp_dst_fields[3*j +: 3] = op_fields[g];
      end
    end
  endfunction

  function automatic void drive_result(input int bus, input int g, input int e);
    if (op_e0[g] != NONE)
      fail($sformatf("protocol: second result for tag %0d", g));
    if (!op_live[g])
      fail($sformatf("protocol: result for tag %0d that is not in flight", g));
    if (op_d0[g] > e)
      fail($sformatf("protocol: result for tag %0d at edge %0d before its dispatch at %0d", g, e, op_d0[g]));
    if (e > flush_edge[op_thread[g]] && op_d0[g] <= flush_edge[op_thread[g]])
      fail($sformatf("protocol: result for tag %0d after a flush of its thread", g));
    res_valid[bus] = 1'b1;
    res_thread[bus] = op_thread[g];
    res_dst_valid[bus] = op_dst[g];
    if (op_dst[g]) begin
      res_dst_reg[4*bus +: 4] = op_reg[g];
      res_dst_fields[3*bus +: 3] = op_fields[g];
    end
    res_tag[9*bus +: 9] = 9'(g);
    res_data[64*bus +: 64] = op_data[g];
    op_e0[g] = e;
    uid_e0[op_uid[g]] = e;
    op_bus[g] = 3'(bus);
    if (window_on && op_dst[g])
      window_results++;
  endfunction

  // choose results for free buses, oldest ready micro-ops first
  function automatic void engine_results(input int e, input bit used [6]);
    int pick [6];
    int picked;
    int free;
    int waiting;
    free = 0;
    for (int b = 0; b < 6; b++)
      if (!used[b])
        free++;

    // results only fill the buses early once a backlog of about three cycles has built up
    waiting = 0;
    for (int g = 0; g < 512; g++)
      if (op_live[g] && op_auto[g] && op_result[g] && op_e0[g] == NONE && op_d0[g] <= e)
        waiting++;
    picked = 0;
    for (int pass = 0; pass < 2 && picked < free; pass++) begin
      while (picked < free) begin
        int best;
        best = NONE;
        for (int g = 0; g < 512; g++) begin
          bit taken;
          if (!op_live[g] || !op_auto[g] || !op_result[g] || op_e0[g] != NONE || op_d0[g] > e)
            continue;
          if (pass == 0 && op_ready[g] > e)
            continue;
          if (pass == 1 && (!fill_results || waiting <= 18))
            continue;
          taken = 1'b0;
          for (int p = 0; p < picked; p++)
            if (pick[p] == g)
              taken = 1'b1;
          if (taken)
            continue;
          for (int b = 0; b < 6; b++)
            if (used[b] && dq_res_tag[b] == g)
              taken = 1'b1;
          if (taken)
            continue;
          if (best == NONE || op_ready[g] < op_ready[best] ||
              (op_ready[g] == op_ready[best] && op_d0[g] < op_d0[best]))
            best = g;
        end
        if (best == NONE)
          break;
        pick[picked++] = best;
      end
    end
    for (int p = 0; p < picked; p++) begin
      int b;
      do
        b = rand_below(RNG_CORE, 6);
      while (used[b]);
      used[b] = 1'b1;
      drive_result(b, pick[p], e);
    end
  endfunction

  bit prev_ready = 1'b0;

  // one edge of core traffic
  function automatic void core_drive(input int e);
    bit used [6];
    bit retire_done;
    int thread;

    idle_inputs();
    ready_before = prev_ready;
    prev_ready = (core_ready === 1'b1);
    if (core_ready !== 1'b1) begin
      if (valids_in_reset) begin
        disp_valid = 1'(rand32(RNG_CORE));
        disp_src_valid = 16'(rand32(RNG_CORE));
        disp_dst_valid = 8'(rand32(RNG_CORE));
        ret_valid = 1'(rand32(RNG_CORE));
        ret_entry_valid = 8'(rand32(RNG_CORE));
        ret_dst_valid = 8'(rand32(RNG_CORE));
        flush_valid = 1'(rand32(RNG_CORE));
        res_valid = 6'(rand32(RNG_CORE));
        res_dst_valid = 6'(rand32(RNG_CORE));
        ret_bus = 24'h0;
      end
      dq_disp = 1'b0;
      dq_ret = 1'b0;
      dq_flush = 1'b0;
      for (int b = 0; b < 6; b++)
        dq_res[b] = 1'b0;
      return;
    end
    if (window_on)
      window_cycles++;
    retire_done = 1'b0;

    if (arm_first) begin
      if (ready_before)
        fail("bench: armed group missed the first edge after reset");
      arm_first = 1'b0;
      first_row = allocate_row(0, e, RNG_CORE);
      first_edge = e;
      dq_disp = 1'b1;
      dq_disp_thread = 1'b0;
      dq_disp_row = first_row;
      dq_src_valid = gb_src_valid;
      for (int i = 0; i < 16; i++) begin
        dq_src_reg[i] = gb_src_reg[i];
        dq_src_fields[i] = gb_src_fields[i];
      end
      dq_res[0] = 1'b1;
      dq_res_tag[0] = 8 * first_row;
    end

    // flush, with the branch's retire group when it has one
    if (!dq_flush && flush_pct > 0 && rand_below(RNG_CORE, 1000) < flush_pct) begin
      thread = rand_below(RNG_CORE, 2);
      if (!dq_disp && e >= disp_ok_edge[thread] && e >= disp_ok_edge[1 - thread] - 2 && auto_disp[thread] &&
          rows_in_flight(thread) > 0) begin
        int limit;
        limit = retire_limit(thread, e);
        dq_flush = 1'b1;
        dq_flush_thread = 1'(thread);
        dq_flush_branch = (limit >= 0 && rand_below(RNG_CORE, 4) != 0) ? limit : -1;
      end
    end
    if (dq_flush) begin
      flush_valid = 1'b1;
      flush_thread = dq_flush_thread;
      if (dq_flush_branch >= 0) begin
        if (retire_limit(dq_flush_thread, e) < dq_flush_branch)
          fail("bench: flush group cannot retire");
        drive_retire_group(dq_flush_thread, dq_flush_branch, e);
        retire_done = 1'b1;
      end
      squash(dq_flush_thread, e);
      dq_flush = 1'b0;
    end

    // retire
    if (dq_ret) begin
      if (retire_done)
        fail("bench: retire and flush group at one edge");
      drive_retire_group(dq_ret_thread, dq_ret_last, e);
      retire_done = 1'b1;
      dq_ret = 1'b0;
    end
    if (!retire_done) begin
      int best_thread;
      int best_d0;
      best_thread = NONE;
      best_d0 = 0;
      for (int t = 0; t < 2; t++)
        if (auto_ret[t]) begin
          int limit;
          limit = retire_limit(t, e);
          if (limit >= 0 && (!full_rows_only || (limit == 7 && head_lane[t] == 0))) begin
            int d0;
            d0 = op_d0[8 * row_of(t, head_seq[t])];
            if (d0 + retire_delay <= e && (best_thread == NONE || d0 < best_d0)) begin
              best_thread = t;
              best_d0 = d0;
            end
          end
        end
      if (best_thread != NONE) begin
        int limit;
        limit = retire_limit(best_thread, e);
        if (full_rows_only || limit == 7 || rand_below(RNG_CORE, 3) == 0 || e - best_d0 > 20)
          drive_retire_group(best_thread, limit, e);
      end
    end

    // dispatch
    if (dq_disp) begin
      if (e < disp_ok_edge[dq_disp_thread])
        fail($sformatf("protocol: dispatch of thread %0d at edge %0d inside a flush", dq_disp_thread, e));
      drive_group(dq_disp_thread, dq_disp_row);
      disp_src_valid = dq_src_valid;
      for (int i = 0; i < 16; i++) begin
        if (dq_src_valid[i]) begin
          disp_src_reg[4*i +: 4] = dq_src_reg[i];
          disp_src_fields[3*i +: 3] = dq_src_fields[i];
        end
      end
      dq_disp = 1'b0;
    end else begin
      thread = e & 1;
      if (!can_dispatch(thread, e))
        thread = 1 - thread;
      if (can_dispatch(thread, e) && rand_below(RNG_CORE, 100) < disp_pct) begin
        int row;
        random_group();
        row = allocate_row(thread, e, RNG_CORE);
        drive_group(thread, row);
        disp_src_valid = gb_src_valid;
        for (int i = 0; i < 16; i++)
          if (gb_src_valid[i]) begin
            disp_src_reg[4*i +: 4] = gb_src_reg[i];
            disp_src_fields[3*i +: 3] = gb_src_fields[i];
          end
      end
    end

    // results
    for (int b = 0; b < 6; b++) begin
      used[b] = dq_res[b];
      if (dq_res[b]) begin
        drive_result(b, dq_res_tag[b], e);
        dq_res[b] = 1'b0;
      end
    end
    if (auto_res)
      engine_results(e, used);
  endfunction

  always @(negedge clk) begin
    core_bookkeeping(edges - 1);
    core_compare(edges - 1);
    core_drive(edges);
    tick_ps = now_ps();
    -> tick_done;
  end

  // register port side
  bit rp_busy = 1'b0;

  always @(negedge rp_clk) begin
    if (m_rp_known) begin
      check(rp_ack === m_rp_ack, $sformatf("rp_ack %b, expected %b", rp_ack, m_rp_ack));
      if (m_rdata_known)
        check(rp_rdata === m_rp_rdata, $sformatf("rp_rdata %h, expected %h", rp_rdata, m_rp_rdata));
    end
  end

  task automatic rp_access(input logic write, input logic thread, input logic [3:0] register,
                           input logic [63:0] wdata, output logic [63:0] rdata);
    int waited;
    while (rp_busy)
      @(negedge rp_clk);
    rp_busy = 1'b1;
    @(negedge rp_clk);
    rp_write = write;
    rp_thread = thread;
    rp_reg = register;
    rp_wdata = wdata;
    rp_req = 1'b1;
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited < 40);
    if (rp_ack !== 1'b1)
      fail($sformatf("register port: no acknowledge for %s of thread %0d register %0d",
                     write ? "write" : "read", thread, register));
    rdata = rp_rdata;
    rp_req = 1'b0;
    rp_write = 1'(rand32(RNG_PORT));
    rp_wdata = rand64(RNG_PORT);
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
    end while (rp_ack !== 1'b0 && waited < 40);
    if (rp_ack !== 1'b0)
      fail("register port: acknowledge stays high");
    rp_busy = 1'b0;
  endtask

  task automatic rp_idle();
    while (rp_busy)
      @(negedge rp_clk);
  endtask

  task automatic rp_read_expect(input logic thread, input logic [3:0] register, input logic [63:0] expected,
                                input string name);
    logic [63:0] value;
    rp_access(1'b0, thread, register, '0, value);
    check(value === expected, $sformatf("%s: register port read %h, expected %h", name, value, expected));
    $display("checked %s: register port read %h", name, value);
    tick();
  endtask

  // clk edge at which a request raised at the rp falling edge n is made
  function automatic int rp_access_edge(input longint n);
    return clk_edge_after(rp_rise_ps(n + 1)) + 3;
  endfunction

  // start an access at a planned rp falling edge
  task automatic rp_access_at(input longint n, input logic write, input logic thread, input logic [3:0] register,
                              input logic [63:0] wdata);
    logic [63:0] value;
    wait_until_ps(rp_fall_ps(n) - 50);
    rp_access(write, thread, register, wdata, value);
  endtask

  // test access port
  bit tap_known = 1'b0;

  always @(posedge tck) begin
    if (tap_known && trst_n === 1'b1 && m_tdo_check)
      check(tdo === m_tdo, $sformatf("tdo %b, expected %b", tdo, m_tdo));
  end

  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from run-test/idle back to run-test/idle
  task automatic tap_ir(input logic [3:0] instruction);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int k = 0; k < 4; k++)
      tap_step(k == 3, instruction[k], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // clk edges counted at the last capture-dr and update-dr
  int tap_capture_edge = 0;
  int tap_update_edge = 0;

  task automatic tap_dr(input logic [63:0] bits_in, input int length, output logic [63:0] bits_out);
    logic unused;
    bits_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_capture_edge = edges;
    for (int k = 0; k < length; k++)
      tap_step(k == length - 1, bits_in[k], bits_out[k]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_update_edge = edges;
  endtask

  // instruction load with a pause after the first split bits, then straight to update-ir when none are left
  task automatic tap_ir_paused(input logic [3:0] instruction, input int split);
    logic [3:0] captured;
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (split == 0) begin
      tap_step(1'b1, 1'b0, unused);
    end else begin
      tap_step(1'b0, 1'b0, unused);
      for (int k = 0; k < split; k++)
        tap_step(k == split - 1, instruction[k], captured[k]);
    end

    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    if (split == 4) begin
      tap_step(1'b1, 1'b0, unused);
    end else begin
      tap_step(1'b0, 1'b0, unused);
      for (int k = split; k < 4; k++)
        tap_step(k == 3, instruction[k], captured[k]);
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    check(captured === 4'b0001, $sformatf("instruction register shifted out %b through pause-ir", captured));
  endtask

  // data register scan in the same way, with pause cycles in pause-dr
  task automatic tap_dr_paused(input logic [63:0] bits_in, input int length, input int split, input int pause,
                               output logic [63:0] bits_out);
    logic unused;
    bits_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (split == 0) begin
      tap_step(1'b1, 1'b0, unused);
    end else begin
      tap_step(1'b0, 1'b0, unused);
      for (int k = 0; k < split; k++)
        tap_step(k == split - 1, bits_in[k], bits_out[k]);
    end

    repeat (pause)
      tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    if (split == length) begin
      tap_step(1'b1, 1'b0, unused);
    end else begin
      tap_step(1'b0, 1'b0, unused);
      for (int k = split; k < length; k++)
        tap_step(k == length - 1, bits_in[k], bits_out[k]);
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_read_idcode(input string name);
    logic [63:0] value;
    tap_reset();
    tap_ir(IR_IDCODE);
    tap_dr(64'h0, 32, value);
    check(value[31:0] === 32'h14C4_6001, $sformatf("%s: IDCODE %h", name, value[31:0]));
    $display("checked %s: IDCODE %h", name, value[31:0]);
  endtask

  task automatic tap_bist_status(output logic done, output logic [47:0] fails);
    logic [63:0] value;
    tap_ir(IR_BIST_STATUS);
    tap_dr(64'h0, 49, value);
    done = value[0];
    fails = value[48:1];
  endtask

  task automatic tap_bist_start(input logic start);
    logic [63:0] value;
    tap_ir(IR_BIST_CTRL);
    tap_dr({63'h0, start}, 1, value);
  endtask

  // trst_n pulse in the middle of whatever the tap is doing
  task automatic tap_pulse_reset(input real low_ns);
    logic unused;
    tms = 1'b0;
    trst_n = 1'b0;
    #1;
    check(tdo === 1'b0, "tdo not 0 straight after trst_n");
    #(low_ns);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
  endtask

  // power-up
  bit hold_tap_reset = 1'b0;

  task automatic power_up();
    #0.2 trst_n = 1'b0;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;

    // rp_rst_n stays low for four rp_clk edges, or the model never starts checking the register port
    fork
      begin
        repeat (4) @(posedge rp_clk);
        @(negedge rp_clk);
        rp_rst_n = 1'b1;
      end
    join_none
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge rp_clk);
    if (!hold_tap_reset)
      trst_n = 1'b1;
    tap_known = 1'b1;
    wait (rp_rst_n === 1'b1);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_ready !== 1'b1 && waited < 20) begin
      tick();
      waited++;
    end
    check(core_ready === 1'b1, "core_ready did not rise");
  endtask

  // let every in-flight micro-op finish and retire
  task automatic drain();
    int waited;
    auto_disp[0] = 1'b0;
    auto_disp[1] = 1'b0;
    auto_res = 1'b1;
    auto_ret[0] = 1'b1;
    auto_ret[1] = 1'b1;
    full_rows_only = 1'b0;
    retire_delay = 0;
    flush_pct = 0;
    fill_results = 1'b1;
    waited = 0;
    while ((rows_in_flight(0) > 0 || rows_in_flight(1) > 0) && waited < 400) begin
      tick();
      waited++;
    end
    if (rows_in_flight(0) > 0 || rows_in_flight(1) > 0)
      fail("bench: traffic did not drain");
    tick(6);
    collect_final();
  endtask

  // retire every row of a thread so that directed groups start at its head
  task automatic settle(input int thread);
    bit keep;
    int waited;
    keep = auto_ret[thread];
    auto_ret[thread] = 1'b1;
    waited = 0;
    while (rows_in_flight(thread) > 0 && waited < 200) begin
      tick();
      waited++;
    end
    check(rows_in_flight(thread) == 0, $sformatf("bench: thread %0d did not settle", thread));
    auto_ret[thread] = keep;
  endtask

  function automatic void traffic(input bit thread0, input bit thread1);
    auto_disp[0] = thread0;
    auto_disp[1] = thread1;
    auto_ret[0] = thread0;
    auto_ret[1] = thread1;
    auto_res = 1'b1;
  endfunction

  function automatic void default_profile();
    fill_results = 1'b0;
    full_rows_only = 1'b0;
    dst_per_group = -1;
    src_density = 10;
    latency_max = 6;
    nodst_result_pct = 20;
    partial_pct = 30;
    flush_pct = 0;
    disp_pct = 70;
    max_rows = 32;
    reg_pool = 16'hffff;
  endfunction

  // tests

  task automatic test_workload();
    int measured;
    longint start_ns;
    longint end_ns;
    default_profile();
    disp_pct = 100;
    fill_results = 1'b1;
    full_rows_only = 1'b1;
    retire_delay = 14;
    dst_per_group = 6;
    src_density = 16;
    latency_max = 4;
    nodst_result_pct = 0;
    partial_pct = 15;
    traffic(1'b1, 1'b1);
    tick(60);
    measured = 1200;
    window_on = 1'b1;
    start_ns = longint'($realtime);
    tick(measured);
    window_on = 1'b0;
    end_ns = longint'($realtime);
    $display("FIGURE operand_reads_per_cycle %0.3f", real'(window_reads) / window_cycles);
    $display("FIGURE result_writes_per_cycle %0.3f", real'(window_results) / window_cycles);
    $display("FIGURE retires_per_cycle %0.3f", real'(window_retires) / window_cycles);
    $display("FIGURE cycles %0d", window_cycles);
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", end_ns);
    check(window_reads >= 16 * window_cycles, "workload: fewer than 16 operand reads a cycle");
    check(window_results >= 6 * window_cycles, "workload: fewer than 6 result writes a cycle");
    check(window_retires >= 8 * window_cycles, "workload: fewer than 8 retirements a cycle");
    drain();
  endtask

  task automatic test_idle();
    longint start_ns;
    default_profile();
    traffic(1'b1, 1'b1);
    tick(100);
    drain();
    tick(10);
    idle_random = 1'b1;
    start_ns = longint'($realtime);
    $display("FIGURE idle_start_ns %0d", start_ns);
    for (int c = 0; c < 1000; c++) begin
      tick();
      check(opnd_valid === 16'h0, "idle: an operand lane went valid");
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    idle_random = 1'b0;
  endtask

  // second review case 1 and the partial-register writes
  task automatic test_partial();
    int row;
    int row2;
    int q0;
    logic [63:0] rax;
    logic [63:0] al;
    logic [63:0] ah;
    logic [63:0] big;
    default_profile();
    tick(4);

    // two pending producers of AX and a younger writer of RAX
    rax = rand64(RNG_MAIN);
    al = rand64(RNG_MAIN);
    ah = rand64(RNG_MAIN);
    big = rand64(RNG_MAIN);
    group_clear(RNG_MAIN);
    group_dst(0, 4'd0, 3'b111, rax, 1'b0);
    group_dst(1, 4'd0, 3'b001, al, 1'b0);
    group_dst(2, 4'd0, 3'b010, ah, 1'b0);
    row = send_group(0);
    tick();
    send_result(8 * row, 3);
    tick(4);
    group_clear(RNG_MAIN);
    group_src(0, 4'd0, 3'b011);
    group_src(1, 4'd0, 3'b111);
    group_dst(1, 4'd0, 3'b111, big, 1'b0);
    group_src(4, 4'd0, 3'b111);
    row2 = send_group(0);
    q0 = qedge();
    expect_lane(q0, 0, rax, '0, 3'b011, "case 1 AX with producers AL and AH");
    expect_lane(q0, 4, rax, '0, 3'b111, "case 1 reader after the RAX writer");
    tick_until(q0 + D);
    send_result(8 * row2 + 1, 0);
    tick(2);
    send_result(8 * row + 2, 5);
    tick();
    send_result(8 * row + 1, 1);
    tick(8);

    // R3: RAX pending, a younger AL writer completes, AX reader
    rax = rand64(RNG_MAIN);
    al = rand64(RNG_MAIN);
    group_clear(RNG_MAIN);
    group_dst(3, 4'd1, 3'b111, rax, 1'b0);
    group_dst(5, 4'd1, 3'b001, al, 1'b0);
    row = send_group(0);
    tick();
    send_result(8 * row + 5, 2);
    tick(4);
    group_clear(RNG_MAIN);
    group_src(0, 4'd1, 3'b011);
    group_src(1, 4'd1, 3'b001);
    group_src(2, 4'd1, 3'b110);
    row2 = send_group(0);
    q0 = qedge();
    expect_lane(q0, 0, al, 64'h0000_0000_0000_00ff, 3'b010, "R3 AX with AL done and RAX owed");
    expect_lane(q0, 1, al, 64'h0000_0000_0000_00ff, 3'b000, "R3 AL ready");
    tick(6);
    send_result(8 * row + 3, 4);
    tick(6);

    // every mix of 8, 16, 32 and 64-bit writes and reads
    partial_pct = 80;
    reg_pool = 16'h000f;
    traffic(1'b1, 1'b1);
    tick(400);
    drain();
  endtask

  // retire the group built, then read the whole architectural file through a flush
  task automatic retire_and_restore(input int thread);
    int f0;
    void'(send_group(thread));
    settle(thread);
    f0 = qedge();
    send_flush(thread, -1);
    tick_until(f0 + 3);
    group_clear(RNG_MAIN);
    for (int i = 0; i < 16; i++)
      group_src(i, 4'(i), 3'b111);
    void'(send_group(thread));
    tick();
  endtask

  // dense register collisions inside single retire groups
  task automatic retire_collisions();
    traffic(1'b0, 1'b0);
    auto_ret[0] = 1'b1;
    auto_ret[1] = 1'b1;
    full_rows_only = 1'b1;

    // every entry against every register, with the registers one bit away written in the same group
    for (int thread = 0; thread < 2; thread++)
      for (int cube = 0; cube < 4; cube++)
        for (int shift = 0; shift < 8; shift++) begin
          logic [3:0] members [8];
          int count;

          // half of the registers, split on bit 0 or on bit 3
          count = 0;
          for (int r = 0; r < 16; r++)
            if (((cube < 2) ? r % 2 : r / 8) == cube % 2) begin
              members[count] = 4'(r);
              count++;
            end
          group_clear(RNG_MAIN);
          for (int e = 0; e < 8; e++)
            group_dst(e, members[(e + shift) % 8], 3'b111, rand64(RNG_MAIN), 1'b1);
          retire_and_restore(thread);
        end

    // every pair of entries alone on one register, once on a register and once on its complement
    for (int round = 0; round < 14; round++) begin
      group_clear(RNG_MAIN);
      for (int pair = 0; pair < 4; pair++) begin
        logic [3:0] destination;
        destination = (round < 7) ? 4'(1 << pair) : ~4'(1 << pair);
        group_dst((pair == 0) ? 7 : (round + pair) % 7, destination, 3'b111, rand64(RNG_MAIN), 1'b1);
        group_dst((pair == 0) ? round % 7 : (round + 7 - pair) % 7, destination, 3'b111, rand64(RNG_MAIN), 1'b1);
      end
      retire_and_restore(round % 2);
    end

    // every pair of entries on two registers one bit apart, for each bit and each value of it, the older
    // entry on the register whose write pick sees the younger entry's compare of that bit
    for (int thread = 0; thread < 2; thread++)
      for (int bit_index = 0; bit_index < 4; bit_index++)
        for (int value = 0; value < 2; value++)
          for (int round = 0; round < 7; round++) begin
            logic [3:0] members [8];
            int count;
            count = 0;
            for (int r = 0; r < 16; r++)
              if (((r >> bit_index) & 1) == value) begin
                members[count] = 4'(r);
                count++;
              end
            group_clear(RNG_MAIN);
            for (int pair = 0; pair < 4; pair++) begin
              int first;
              int second;
              logic [3:0] destination;
              first = (pair == 0) ? 7 : (round + pair) % 7;
              second = (pair == 0) ? round : (round + 7 - pair) % 7;
              destination = members[(pair + round) % 8];
              group_dst((first < second) ? first : second, destination, 3'b111, rand64(RNG_MAIN), 1'b1);
              group_dst((first < second) ? second : first, destination ^ 4'(1 << bit_index), 3'b111,
                        rand64(RNG_MAIN), 1'b1);
            end
            retire_and_restore(thread);
          end
    full_rows_only = 1'b0;
  endtask

  // R1 and recovery while the other thread runs
  task automatic test_flush();
    int row;
    int f0;
    logic [63:0] keep;
    logic [63:0] wrong;
    default_profile();
    auto_disp[1] = 1'b1;
    auto_ret[1] = 1'b1;
    auto_res = 1'b1;
    tick(20);

    // tag 5 and a wrong-path tag 7 both write RAX, the branch sits at lane 6
    keep = rand64(RNG_MAIN);
    wrong = rand64(RNG_MAIN);
    group_clear(RNG_MAIN);
    group_dst(2, 4'd3, 3'b111, rand64(RNG_MAIN), 1'b1);
    group_dst(5, 4'd0, 3'b111, keep, 1'b0);
    group_dst(7, 4'd0, 3'b111, wrong, 1'b0);
    group_src(14, 4'd0, 3'b111);
    row = send_group(0);
    tick(2);
    send_result(8 * row + 7, 1);
    tick(2);
    send_result(8 * row + 5, 4);
    tick(10);
    f0 = qedge();
    check(retire_limit(0, f0) >= 6, "bench: R1 flush group not ready");
    send_flush(0, 6);
    tick(2);
    tick_until(f0 + 3);
    group_clear(RNG_MAIN);
    group_src(0, 4'd0, 3'b111);
    group_src(3, 4'd0, 3'b001);
    void'(send_group(0));
    expect_lane(f0 + 3, 0, keep, '1, 3'b000, "R1 RAX read at F0+3");
    tick(6);
    rp_read_expect(1'b0, 4'd0, keep, "R1 register port read of RAX");

    // flushes on consecutive cycles, one for each thread and a repeated one
    traffic(1'b1, 1'b1);
    tick(60);
    for (int round = 0; round < 6; round++) begin
      int t;
      t = round & 1;
      tick_until(qedge() + 1);
      if (rows_in_flight(t) > 0 || round > 3) begin
        f0 = qedge();
        send_flush(t, retire_limit(t, f0) >= 0 && round < 4 ? retire_limit(t, f0) : -1);
        tick();
        send_flush(1 - t, -1);
        tick();
        if (round == 5)
          send_flush(1 - t, -1);
        tick_until(f0 + 3);
        group_clear(RNG_MAIN);
        for (int i = 0; i < 16; i++)
          group_src(i, 4'(i), 3'b111);
        void'(send_group(t));
        tick();
        tick_until(f0 + 5);
        group_clear(RNG_MAIN);
        for (int i = 0; i < 16; i++)
          group_src(i, 4'(15 - i), 3'b111);
        void'(send_group(1 - t));
      end
      tick(40);
    end

    // random flushes while both threads run
    flush_pct = 30;
    tick(600);
    flush_pct = 0;
    drain();

    retire_collisions();
    drain();
  endtask

  // register-port write landing from F0+1 to F0+4 on a register the flush group retires
  task automatic r7_case(input int k);
    int row;
    int f0;
    int x;
    longint n;
    logic [63:0] retired;
    logic [63:0] port;
    retired = rand64(RNG_MAIN);
    port = rand64(RNG_MAIN);
    settle(0);
    group_clear(RNG_MAIN);
    group_dst(1, 4'd3, 3'b111, rand64(RNG_MAIN), 1'b1);
    group_dst(4, 4'd3, 3'b111, retired, 1'b1);
    row = send_group(0);
    tick(12);

    // plan the request so that X lands at F0+k
    rp_idle();
    n = rp_fall_after(now_ps() + 4 * period_ps);
    x = rp_access_edge(n);
    f0 = x - k;
    if (f0 <= qedge())
      fail("bench: r7 plan is too late");
    fork
      rp_access_at(n, 1'b1, 1'b0, 4'd3, port);
    join_none
    tick_until(f0);
    check(row_of(0, head_seq[0]) == row && head_lane[0] == 0, "bench: R7 flush group is not the row that writes RBX");
    send_flush(0, 7);
    tick();
    tick_until(f0 + 3);
    group_clear(RNG_MAIN);
    group_src(0, 4'd3, 3'b111);
    void'(send_group(0));
    tick_until(x + 6);
    check(last_access_edge == x, $sformatf("R7: access made at edge %0d, planned %0d", last_access_edge, x));
    tick(12);
    group_clear(RNG_MAIN);
    group_src(0, 4'd3, 3'b111);
    void'(send_group(0));
    expect_lane(qedge(), 0, (k == 1) ? retired : port, '1, 3'b000, $sformatf("R7 future file, write at F0+%0d", k));
    tick(8);
    rp_read_expect(1'b0, 4'd3, (k == 1) ? retired : port, $sformatf("R7 architectural file, write at F0+%0d", k));
    tick(4);
  endtask

  task automatic regport_background(input int count);
    logic [63:0] value;
    for (int c = 0; c < count; c++) begin
      logic write;
      logic thread;
      logic [3:0] register;
      write = 1'(rand32(RNG_BACKGROUND));
      thread = 1'(rand32(RNG_BACKGROUND));
      register = 4'(rand32(RNG_BACKGROUND));
      rp_access(write, thread, register, rand64(RNG_BACKGROUND), value);
      repeat (rand_below(RNG_BACKGROUND, 3)) @(negedge rp_clk);
    end
  endtask

  task automatic test_regport();
    int row;
    int x;
    longint n;
    logic [63:0] value;
    logic [63:0] data;
    logic [63:0] kept [2][16];
    default_profile();
    tick(4);

    // write then read back every register of both threads, idle core
    for (int t = 0; t < 2; t++)
      for (int r = 0; r < 16; r += 5) begin
        data = rand64(RNG_MAIN);
        rp_access(1'b1, 1'(t), 4'(r), data, value);
        rp_read_expect(1'(t), 4'(r), data, "register port write and read back");
      end

    // writes to every register of one thread leave the other thread's registers in both files
    auto_res = 1'b1;
    for (int r = 0; r < 16; r++) begin
      kept[0][r] = rand64(RNG_MAIN);
      rp_access(1'b1, 1'b0, 4'(r), kept[0][r], value);
    end
    for (int kept_thread = 0; kept_thread < 2; kept_thread++) begin
      for (int r = 0; r < 16; r++) begin
        kept[1 - kept_thread][r] = rand64(RNG_MAIN);
        rp_access(1'b1, 1'(1 - kept_thread), 4'(r), kept[1 - kept_thread][r], value);
      end
      for (int r = 0; r < 16; r++)
        rp_read_expect(1'(kept_thread), 4'(r), kept[kept_thread][r],
                       $sformatf("thread %0d register %0d after a write to thread %0d", kept_thread, r, 1 - kept_thread));
      group_clear(RNG_MAIN);
      for (int r = 0; r < 16; r++)
        group_src(r, 4'(r), 3'b111);
      void'(send_group(kept_thread));
      for (int r = 0; r < 16; r++)
        expect_lane(qedge(), r, kept[kept_thread][r], '1, 3'b000,
                    $sformatf("thread %0d future file after writes to thread %0d", kept_thread, 1 - kept_thread));
      tick(8);

      // a flush shows whether the port reads left the architectural file as it was
      group_clear(RNG_MAIN);
      retire_and_restore(kept_thread);
      tick(8);
    end
    settle(0);
    settle(1);
    auto_res = 1'b0;

    // R7
    tick();
    auto_disp[1] = 1'b1;
    auto_ret[1] = 1'b1;
    auto_res = 1'b1;
    for (int k = 1; k <= 4; k++)
      r7_case(k);

    // register port write at the edge of a matching result write
    data = rand64(RNG_MAIN);
    group_clear(RNG_MAIN);
    group_dst(0, 4'd6, 3'b111, rand64(RNG_MAIN), 1'b0);
    row = send_group(0);
    tick(4);
    rp_idle();
    n = rp_fall_after(now_ps() + 4 * period_ps);
    x = rp_access_edge(n);
    fork
      rp_access_at(n, 1'b1, 1'b0, 4'd6, data);
    join_none
    tick_until(x - 2);
    send_result(8 * row, 2);
    tick();
    tick_until(x + 2);
    check(last_access_edge == x, "collision: result and register port write not at one edge");
    group_clear(RNG_MAIN);
    group_src(0, 4'd6, 3'b111);
    void'(send_group(0));
    expect_lane(qedge(), 0, data, '1, 3'b000, "register port write against a result write");
    tick(20);
    settle(0);

    // register port read and write at the edge of a retire write
    for (int w = 0; w < 2; w++) begin
      logic [63:0] retired;
      retired = rand64(RNG_MAIN);
      data = rand64(RNG_MAIN);
      settle(0);
      auto_ret[0] = 1'b0;
      group_clear(RNG_MAIN);
      group_dst(0, 4'd9, 3'b111, retired, 1'b1);
      row = send_group(0);
      tick(8);
      rp_idle();
      n = rp_fall_after(now_ps() + 4 * period_ps);
      x = rp_access_edge(n);
      fork
        rp_access_at(n, 1'(w), 1'b0, 4'd9, data);
      join_none
      tick_until(x - 2);
      check(row_of(0, head_seq[0]) == row, "bench: collision retire group is not the row that writes register 9");
      send_retire(0, 7);
      tick();
      tick_until(x + 2);
      check(last_access_edge == x, "collision: retire and register port access not at one edge");
      tick(16);
      rp_read_expect(1'b0, 4'd9, w ? data : retired, w ? "register port write wins over a retire write" :
                     "retire write after the register port read");
    end
    auto_ret[0] = 1'b1;

    // reads and writes against running traffic
    traffic(1'b1, 1'b1);
    fork
      regport_background(30);
      tick(800);
    join
    drain();
  endtask

  // core reset with a register-port request held high. core_ready falls at edge X + offset of the planned
  // access X, or once rp_ack is high when after_ack is set.
  task automatic rp_core_reset_case(input logic write, input int offset, input int length, input bit after_ack);
    string name;
    bit served;
    bit holding;
    int x;
    int k;
    int rises;
    int waited;
    longint n;
    logic previous;
    logic [63:0] stored;
    logic [63:0] data;
    logic [63:0] expected;
    logic [63:0] rdata;
    logic [63:0] value;
    served = after_ack || offset >= 0;
    name = write ? "write" : "read";
    if (after_ack)
      name = {name, " held through a core reset after rp_ack"};
    else
      name = $sformatf("%s held through a core reset from X%s%0d", name, offset < 0 ? "-" : "+",
                       offset < 0 ? -offset : offset);
    stored = rand64(RNG_MAIN);
    data = rand64(RNG_MAIN);
    expected = (write && !served) ? data : '0;
    rp_access(1'b1, 1'b0, 4'd5, stored, value);
    tick(2);

    rp_idle();
    rp_busy = 1'b1;
    n = rp_fall_after(now_ps() + 12 * period_ps);
    x = rp_access_edge(n);
    if (!after_ack && x + offset - 1 <= qedge())
      fail("bench: register port reset plan is too late");
    holding = 1'b1;
    rises = 0;
    fork
      // requester, which keeps rp_req high until the core is out of reset
      begin
        wait_until_ps(rp_fall_ps(n) - 50);
        @(negedge rp_clk);
        rp_write = write;
        rp_thread = 1'b0;
        rp_reg = 4'd5;
        rp_wdata = data;
        rp_req = 1'b1;
        previous = 1'b0;
        waited = 0;
        while ((holding || rp_ack !== 1'b1) && waited < 200) begin
          @(negedge rp_clk);
          waited++;
          if (rp_ack === 1'b1 && previous !== 1'b1)
            rises++;
          previous = rp_ack;
        end
        check(rp_ack === 1'b1, $sformatf("%s: no acknowledge", name));
        rdata = rp_rdata;
        rp_req = 1'b0;
        rp_write = 1'(rand32(RNG_PORT));
        rp_wdata = rand64(RNG_PORT);
        repeat (12) begin
          @(negedge rp_clk);
          if (rp_ack === 1'b1 && previous !== 1'b1)
            rises++;
          previous = rp_ack;
        end
        check(rp_ack === 1'b0, $sformatf("%s: acknowledge stays high", name));
        rp_busy = 1'b0;
      end

      // core reset of four or more edges, then reads of the register at k+3 and k+4
      begin
        if (after_ack) begin
          waited = 0;
          while (rp_ack !== 1'b1 && waited < 100) begin
            tick();
            waited++;
          end
          tick(2);
        end else
          tick_until(x + offset - 1);
        rst_n = 1'b0;
        tick(length);
        group_clear(RNG_MAIN);
        group_src(0, 4'd5, 3'b111);
        arm_first = 1'b1;
        first_edge = NONE;
        k = qedge() - 1;
        rst_n = 1'b1;
        while (first_edge == NONE)
          tick();
        check(first_edge == k + 3, $sformatf("%s: first dispatch at edge %0d, k is %0d", name, first_edge, k));
        expect_lane(first_edge, 0, '0, '1, 3'b000, $sformatf("%s, read at k+3", name));
        group_clear(RNG_MAIN);
        group_src(0, 4'd5, 3'b111);
        void'(send_group(0));
        expect_lane(k + 4, 0, expected, '1, 3'b000, $sformatf("%s, read at k+4", name));
        tick(8);
        check(last_access_edge == (served ? x : k + 4),
              $sformatf("%s: model access at edge %0d, planned %0d", name, last_access_edge, served ? x : k + 4));
        holding = 1'b0;
      end
    join

    check(rises == 1, $sformatf("%s: rp_ack rose %0d times", name, rises));
    if (!write)
      check(rdata === (served ? stored : '0), $sformatf("%s: rp_rdata %h, expected %h", name, rdata,
                                                           served ? stored : '0));
    rp_read_expect(1'b0, 4'd5, expected, $sformatf("%s, next request", name));
    $display("checked %s", name);
  endtask

  task automatic test_reset_core();
    logic [63:0] value;
    logic [63:0] captured [8];
    int row;
    default_profile();
    traffic(1'b1, 1'b1);
    tick(150);

    // reset mid-traffic with a register port read outstanding and a tap read
    valids_in_reset = 1'b1;
    side_done[0] = 1'b0;
    side_done[1] = 1'b0;
    fork
      begin
        repeat (2) @(negedge rp_clk);
        rp_access(1'b0, 1'b0, 4'd2, '0, value);
        side_done[0] = 1'b1;
      end
      begin
        tap_read_idcode("IDCODE while the core is in reset");
        side_done[1] = 1'b1;
      end
    join_none
    core_reset(30);
    tick();
    traffic(1'b0, 1'b0);

    // transfers at the first edge that core_ready allows
    group_clear(RNG_MAIN);
    group_dst(0, 4'd1, 3'b111, rand64(RNG_MAIN), 1'b0);
    group_dst(3, 4'd2, 3'b001, rand64(RNG_MAIN), 1'b1);
    group_src(2, 4'd1, 3'b111);
    group_src(9, 4'd1, 3'b111);
    arm_first = 1'b1;
    first_edge = NONE;
    while (first_edge == NONE)
      tick();
    valids_in_reset = 1'b0;
    tick(8);
    group_clear(RNG_MAIN);
    group_src(0, 4'd1, 3'b111);
    void'(send_group(0));
    expect_lane(qedge(), 0, op_data[8 * first_row], '1, 3'b000, "first dispatch and result after reset");
    tick(6);
    wait (side_done[0] && side_done[1]);
    tick();
    traffic(1'b1, 1'b1);
    tick(200);

    // short reset and a second one straight after
    core_reset(4);
    tick(3);
    core_reset(6);
    wait_core_ready();
    tick(100);
    drain();

    // scan capture of a retire group. Test mode holds the sram read enables low, and a disabled read returns
    // unknown data, which can match a stored byte by chance, so each slice and each retired register needs
    // only one byte that differs. The results go out on every bus, so that every sram holds an entry of the row.
    traffic(1'b0, 1'b0);
    group_clear(RNG_MAIN);
    for (int j = 0; j < 8; j++)
      group_dst(j, 4'(8 + j), 3'b111, rand64(RNG_MAIN), 1'b0);
    row = send_group(0);
    tick();
    for (int j = 0; j < 8; j++) begin
      if (j == BUSES)
        tick();
      send_result(8 * row + j, j % BUSES);
    end
    tick(12);
    check(row_of(0, head_seq[0]) == row && retire_limit(0, qedge()) == 7, "bench: scan capture row cannot retire");
    test_mode = 1'b1;
    send_retire(0, 7);
    tick_until(qedge() + 4);
    test_mode = 1'b0;
    for (int j = 0; j < 8; j++) begin
      rp_access(1'b0, 1'b0, 4'(8 + j), '0, value);
      captured[j] = value;
    end
    for (int s = 0; s < 8; s++) begin
      bit differs;
      differs = 1'b0;
      for (int j = 0; j < 8; j++)
        if (captured[j][8*s +: 8] !== op_data[8 * row + j][8*s +: 8])
          differs = 1'b1;
      check(differs, $sformatf("scan capture: slice %0d retired the stored results with its srams disabled", s));
    end
    for (int j = 0; j < 8; j++)
      check(captured[j] !== op_data[8 * row + j],
            $sformatf("scan capture: register %0d retired its stored result from disabled sram %0d", 8 + j, j % BUSES));
    $display("checked retire in scan capture: register 8 reads %h, stored %h", captured[0], op_data[8 * row]);
    tick();

    // test mode with the core idle and a register port request held after its acknowledge
    auto_res = 1'b0;
    @(negedge rp_clk);
    rp_write = 1'b0;
    rp_thread = 1'b0;
    rp_reg = 4'd3;
    rp_req = 1'b1;
    repeat (20) @(negedge rp_clk);
    check(rp_ack === 1'b1, "register port: no acknowledge before test mode");
    @(negedge clk);
    test_mode = 1'b1;
    tick(3);

    // the bypassed register port reset clears rp_ack at the second rp_clk edge
    @(negedge rp_clk);
    rp_rst_n = 1'b0;
    @(negedge rp_clk);
    check(rp_ack === 1'b1, "test mode: rp_ack cleared at the first rp_clk edge of the reset");
    @(negedge rp_clk);
    check(rp_ack === 1'b0, "test mode: rp_ack not cleared at the second rp_clk edge of the reset");
    rp_req = 1'b0;
    repeat (3) @(negedge rp_clk);
    rp_rst_n = 1'b1;
    repeat (4) @(negedge rp_clk);
    check(rp_ack === 1'b0, "test mode: rp_ack high after the register port reset");

    // core_ready follows rst_n one edge later
    tick();
    rst_n = 1'b0;
    tick();
    check(core_ready === 1'b0, "test mode: core_ready did not fall at the first edge of rst_n low");
    tick(4);
    check(core_ready === 1'b0, "test mode: core_ready high with rst_n low");
    rst_n = 1'b1;
    tick();
    check(core_ready === 1'b1, "test mode: core_ready did not rise at the first edge of rst_n high");
    tick(4);
    check(disp_valid === 1'b0 && ret_valid === 1'b0 && flush_valid === 1'b0 && res_valid === '0,
          "bench: core valids in test mode");
    $display("checked reset bypass in test mode");

    // functional again after a normal reset
    test_mode = 1'b0;
    tick(2);
    core_reset(8);
    wait_core_ready();
    traffic(1'b1, 1'b1);
    fork
      tick(150);
      regport_background(4);
    join
    drain();

    // register port request held through a short core reset
    traffic(1'b0, 1'b0);
    for (int w = 0; w < 2; w++) begin
      rp_core_reset_case(1'(w), -8, 10, 1'b0);
      rp_core_reset_case(1'(w), -1, 4, 1'b0);
      rp_core_reset_case(1'(w), 0, 4, 1'b0);
      rp_core_reset_case(1'(w), 0, 4, 1'b1);
    end
    drain();
  endtask

  task automatic test_reset_rp();
    logic [63:0] value;
    logic [63:0] data;
    default_profile();
    traffic(1'b1, 1'b1);

    for (int round = 0; round < 3; round++) begin
      // reset while a request waits for its acknowledge
      data = rand64(RNG_MAIN);
      fork
        begin
          @(negedge rp_clk);
          rp_write = (round != 1);
          rp_thread = 1'b1;
          rp_reg = 4'(round + 4);
          rp_wdata = data;
          rp_req = 1'b1;
          repeat (round + 1) @(negedge rp_clk);
          rp_rst_n = 1'b0;
          repeat (2) @(negedge rp_clk);
          rp_req = 1'b0;
          repeat (8) @(negedge rp_clk);
          check(rp_ack === 1'b0, "rp_ack high in register port reset");
          rp_rst_n = 1'b1;
          // first request after the reset ends
          rp_access(1'b0, 1'b1, 4'(round + 4), '0, value);
          rp_access(1'b1, 1'b0, 4'(round + 8), rand64(RNG_MAIN), value);
        end
      join
      repeat (4) @(negedge rp_clk);
    end
    fork
      regport_background(10);
    join
    drain();
  endtask

  task automatic test_reset_tap();
    logic [63:0] value;
    logic done;
    logic [47:0] fails;
    default_profile();

    // tap held in reset from power-up with tck stopped
    #5;
    check(tdo === 1'b0, "tdo not 0 in tap reset with tck stopped");
    traffic(1'b1, 1'b1);
    tick(300);
    check(tdo === 1'b0, "tdo not 0 in tap reset with tck stopped");
    drain();

    // idcode from the first tck edge after trst_n rises
    @(negedge clk);
    trst_n = 1'b1;
    #30;
    tms = 1'b0;
    tck_run = 1'b1;
    tap_dr(64'h0, 32, value);
    check(value[31:0] === 32'h14C4_6001, $sformatf("IDCODE from the first tck edge: %h", value[31:0]));
    $display("checked IDCODE from the first tck edge: %h", value[31:0]);
    tap_bist_status(done, fails);
    check(done === 1'b0 && fails === '0, "bist ran without a start");
    check(!m_bist_start_seen, "bench: the model saw a bist start");

    // trst_n in the middle of a shift
    traffic(1'b1, 1'b1);
    tap_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, value[0]);
    tap_step(1'b0, 1'b0, value[0]);
    tap_step(1'b0, 1'b0, value[0]);
    tap_step(1'b0, 1'b1, value[0]);
    #3;
    tap_pulse_reset(25.0);
    tap_dr(64'h0, 32, value);
    check(value[31:0] === 32'h14C4_6001, $sformatf("IDCODE after trst_n in a shift: %h", value[31:0]));
    tap_ir(IR_BIST_CTRL);
    tap_step(1'b1, 1'b0, value[0]);
    tap_step(1'b0, 1'b0, value[0]);
    tap_step(1'b0, 1'b0, value[0]);
    #12;
    tap_pulse_reset(13.0);
    tap_dr(64'h0, 32, value);
    check(value[31:0] === 32'h14C4_6001, $sformatf("IDCODE after trst_n in a control shift: %h", value[31:0]));
    tap_read_idcode("IDCODE through the instruction register");
    tap_ir(4'b0110);
    tap_dr(64'h5, 3, value);
    check(value[2:0] === 3'b010, $sformatf("bypass of an unused code: %b", value[2:0]));

    // scans through pause-ir and pause-dr
    tap_ir_paused(IR_IDCODE, 2);
    tap_dr_paused(64'h0, 32, 0, 3, value);
    check(value[31:0] === 32'h14C4_6001, $sformatf("IDCODE paused before the shift: %h", value[31:0]));
    tap_dr_paused(64'h0, 32, 32, 2, value);
    check(value[31:0] === 32'h14C4_6001, $sformatf("IDCODE paused after the shift: %h", value[31:0]));
    tap_dr_paused(64'h0, 32, 13, 4, value);
    check(value[31:0] === 32'h14C4_6001, $sformatf("IDCODE paused in the shift: %h", value[31:0]));
    tap_ir_paused(IR_BIST_STATUS, 0);
    tap_dr_paused(64'h0, 49, 0, 3, value);
    check(value[48:0] === 49'h0, $sformatf("BIST_STATUS paused before the shift: %h", value[48:0]));
    tap_ir_paused(IR_IDCODE, 4);
    tap_dr(64'h0, 32, value);
    check(value[31:0] === 32'h14C4_6001, $sformatf("IDCODE after a paused instruction load: %h", value[31:0]));
    $display("checked pause-ir and pause-dr scans: IDCODE %h", value[31:0]);
    drain();
  endtask

  // stuck cell in every sram whose site bit is set
  function automatic void inject_fault(input logic [47:0] sites, input int row, input int bit_index,
                                       input logic value);
    lff_tb_pkg::fault_sites = sites;
    lff_tb_pkg::fault_row = 6'(row);
    lff_tb_pkg::fault_bit = 6'(bit_index);
    lff_tb_pkg::fault_value = value;
  endfunction

  // one march from a rising start bit, with a status read while it runs and one after done must be set
  task automatic bist_march(input logic [47:0] expected, input string name, input bit hold = 1'b0);
    logic done;
    logic [47:0] fails;
    int start;
    tap_bist_start(1'b0);
    tap_bist_start(1'b1);
    start = tap_update_edge;

    // the 384 steps cannot have ended, so done and the flags read 0
    tap_bist_status(done, fails);
    check(tap_capture_edge - start < 360, "bench: bist status read too late to see the march running");
    check(done === 1'b0 && fails === '0,
          $sformatf("%s: status while running: done %b, fail flags %h", name, done, fails));

    // 400 edges for the march, then the synchronizers into clk and tck
    tap_bist_status(done, fails);
    check(tap_capture_edge - start >= 460, "bench: bist status read too early to expect done");
    check(done === 1'b1, $sformatf("%s: done not set", name));
    check(fails === expected, $sformatf("%s: fail flags %h, expected %h", name, fails, expected));
    $display("checked %s: done %b, fail flags %h", name, done, fails);

    // sticky over a falling start bit
    tap_bist_start(1'b0);
    if (hold) begin
      tap_bist_status(done, fails);
      check(done === 1'b1 && fails === expected, $sformatf("%s: status did not hold: done %b, fail flags %h",
                                                            name, done, fails));
    end
  endtask

  task automatic test_bist();
    logic done;
    logic [47:0] fails;
    logic [47:0] diagonal;
    logic [63:0] value;
    int start;
    int restart;
    default_profile();
    traffic(1'b1, 1'b1);
    tick(150);
    drain();
    tap_reset();
    check(lff_tb_pkg::sram_sites === '1,
          $sformatf("fault injection: sram models found at sites %h, expected all 48", lff_tb_pkg::sram_sites));
    tap_bist_status(done, fails);
    check(done === 1'b0 && fails === '0, $sformatf("bist status before a start: done %b fails %h", done, fails));

    // stuck-at-1 in sram s mod 6 of every slice, seen by M1, then a clean march clears the flags
    diagonal = '0;
    for (int s = 0; s < SLICES; s++)
      diagonal[6 * s + s % 6] = 1'b1;
    inject_fault(diagonal, 5, 3, 1'b1);
    bist_march(diagonal, "bist with stuck-at-1 cells", 1'b1);
    inject_fault('0, 0, 0, 1'b0);
    bist_march('0, "clean bist after a failing one");

    // a start while the march runs restarts it from its first step: the second start comes in M3, when M1 and M2
    // have written ones to the rows below the current row, so a march that did not start again at row 0 of M0
    // reads those ones in M1 and sets every fail flag
    tap_bist_start(1'b1);
    start = tap_update_edge;
    tap_dr(64'h0, 1, value);
    tap_dr(64'h1, 1, value);
    restart = tap_update_edge;
    check(restart - start >= 200 && restart - start <= 240,
          $sformatf("bench: second start %0d edges after the first, not in M3", restart - start));
    tap_bist_status(done, fails);
    check(tap_capture_edge - restart < 360, "bench: bist status read too late to see the restarted march running");
    check(done === 1'b0 && fails === '0,
          $sformatf("bist restarted while running: status while running: done %b, fail flags %h", done, fails));
    tap_bist_status(done, fails);
    check(tap_capture_edge - restart >= 460, "bench: bist status read too early to expect done");
    check(done === 1'b1 && fails === '0,
          $sformatf("bist restarted while running: done %b, fail flags %h", done, fails));
    $display("checked bist restarted %0d edges into a march: done %b, fail flags %h", restart - start, done, fails);
    tap_bist_start(1'b0);

    // stuck-at-0 in every other sram, in an odd lane near the top row, seen first by M3
    inject_fault(~diagonal, 62, 61, 1'b0);
    bist_march(~diagonal, "bist with stuck-at-0 cells");

    // core reset in the middle of a march
    inject_fault(diagonal, 5, 3, 1'b1);
    tap_bist_start(1'b0);
    tap_bist_start(1'b1);
    start = tap_update_edge;
    while (edges < start + 120)
      tick();
    core_reset(8);
    wait_core_ready();
    tap_bist_status(done, fails);
    check(done === 1'b0 && fails === '0,
          $sformatf("bist status after a core reset in a march: done %b, fail flags %h", done, fails));

    // the start bit is still high, which must not start a march after the reset
    tick(500);
    tap_bist_status(done, fails);
    check(done === 1'b0 && fails === '0,
          $sformatf("bist ran on after a core reset: done %b, fail flags %h", done, fails));
    $display("checked bist stopped by a core reset: done %b, fail flags %h", done, fails);
    inject_fault('0, 0, 0, 1'b0);
    tap_bist_start(1'b0);

    // functional again, with the register port checking the architectural file
    traffic(1'b1, 1'b1);
    fork
      tick(300);
      regport_background(12);
    join
    drain();
    bist_march('0, "bist after a core reset");

    // done cleared by a core reset
    core_reset(8);
    wait_core_ready();
    tap_bist_status(done, fails);
    check(done === 1'b0 && fails === '0, "bist status survives a core reset");
    traffic(1'b1, 1'b1);
    tick(300);
    drain();
  endtask

  // from run-test/idle with BIST_CTRL loaded: a 1 shifted in, and the tap left in update-dr after the rising edge
  task automatic tap_start_to_update();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
  endtask

  // tck stopped low after the falling edge in update-dr that sets the start bit: IEEE 1149.1 latches the start bit
  // on that edge, so the march runs to its end while tck is stopped
  task automatic test_bist_tck_stop();
    logic done;
    logic [47:0] fails;
    logic unused;
    int restart;
    tap_reset();
    tap_bist_start(1'b0);
    tap_start_to_update();
    // the falling edge in update-dr, with tms 0 for run-test/idle at the next rising edge
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b0;
    tck_run = 1'b0;
    repeat (2000) @(posedge clk);
    check(tck === 1'b0, "bench: tck did not stay low");
    tck_run = 1'b1;
    restart = edges;
    @(posedge tck);
    tap_bist_status(done, fails);
    check(tap_capture_edge - restart < 360, "bench: bist status read too late after tck restarts");
    check(done === 1'b1 && fails === '0,
          $sformatf("bist with tck stopped after update-dr: done %b, fail flags %h %0d edges after tck restarts",
                    done, fails, tap_capture_edge - restart));
    $display("checked bist with tck stopped after update-dr: done %b, fail flags %h, %0d edges after tck restarts",
             done, fails, tap_capture_edge - restart);
  endtask

  // a start bit set by the falling tck edge in update-dr about four clk periods before the first clk edge that
  // samples rst_n high is already high when the core domain leaves reset, so it starts no march
  task automatic test_bist_reset_start();
    logic done;
    logic [47:0] fails;
    logic [63:0] value;
    logic unused;
    int base;
    realtime fall_time;
    realtime release_time;
    tap_reset();
    tap_bist_status(done, fails);
    check(done === 1'b0 && fails === '0, $sformatf("bist status before a start: done %b fails %h", done, fails));
    tap_bist_start(1'b0);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    // capture-dr entered: the falling edge in update-dr comes 3.5 tck periods later
    base = edges;
    fork
      begin
        wait (edges == base + 3 * int'(tck_ratio) + int'(tck_ratio) / 2 - 36);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        release_time = $realtime;
      end
      begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b1, unused);
        tap_step(1'b1, 1'b0, unused);
        @(negedge tck);
        fall_time = $realtime;
        tms = 1'b0;
        tdi = 1'b0;
        @(posedge tck);
      end
    join
    check(release_time - fall_time > 3.5 * period_ns && release_time - fall_time < 5.0 * period_ns,
          $sformatf("bench: first clk edge with rst_n high %.3f ns after the falling tck edge in update-dr",
                    release_time - fall_time));
    wait_core_ready();

    // the start bit is high, and no march ran after the reset
    tap_ir(IR_BIST_CTRL);
    tap_dr(64'h1, 1, value);
    check(value[0] === 1'b1, "bench: the start bit was not set");
    tick(600);
    tap_bist_status(done, fails);
    check(done === 1'b0 && fails === '0,
          $sformatf("bist from a start bit set before rst_n rose: done %b, fail flags %h", done, fails));
    $display("checked no bist from a start bit set %.3f ns before rst_n is sampled high: done %b, fail flags %h",
             release_time - fall_time, done, fails);
  endtask

  // directed review cases
  task automatic r2_case(input int offset, input bit writer_in_group);
    int row;
    int q0;
    logic [63:0] data;
    data = rand64(RNG_MAIN);
    group_clear(RNG_MAIN);
    group_dst(0, 4'd5, 3'b111, data, 1'b0);
    row = send_group(0);
    q0 = qedge() + 4;
    if (offset == -3)
      q0 = qedge() + 3;
    if (offset < 0) begin
      tick_until(q0 + offset);
      send_result(8 * row, rand_below(RNG_MAIN, 6));
      tick();
    end
    tick_until(q0);
    group_clear(RNG_MAIN);
    group_src(0, 4'd5, 3'b111);
    group_src(5, 4'd5, 3'b011);
    if (writer_in_group)
      group_dst(4, 4'd5, 3'b111, rand64(RNG_MAIN), 1'b1);
    group_src(12, 4'd5, 3'b100);
    void'(send_group(0));
    if (offset >= 0) begin
      tick_until(q0 + offset);
      send_result(8 * row, rand_below(RNG_MAIN, 6));
    end
    if (offset <= D - 2)
      expect_lane(q0, 0, data, '1, 3'b000, $sformatf("R2 result at Q0 %0d", offset));
    else
      expect_lane(q0, 0, data, '0, 3'b111, $sformatf("R2 result at Q0 %0d", offset));
    tick(8);
  endtask

  // every operand lane against every forwarded age and bus, with one producer for each register
  task automatic bypass_sweep();
    auto_ret[1] = 1'b1;
    for (int round = 0; round < D * BUSES; round++) begin
      int thread;
      int rows [2];
      thread = round % 2;
      for (int half = 0; half < 2; half++) begin
        group_clear(RNG_MAIN);
        for (int j = 0; j < 8; j++)
          group_dst(j, 4'(8 * half + j), 3'b111, rand64(RNG_MAIN), 1'b0);
        rows[half] = send_group(thread);
        tick();
      end

      // lane i reads register i, whose result comes at age slot / BUSES on bus slot % BUSES
      for (int age = 0; age < D; age++) begin
        if (age == 1) begin
          group_clear(RNG_MAIN);
          for (int i = 0; i < 16; i++)
            group_src(i, 4'(i), 3'b111);
          void'(send_group(thread));
        end
        for (int i = 0; i < 16; i++) begin
          int slot;
          slot = (i + round) % (D * BUSES);
          if (slot / BUSES == age)
            send_result(8 * rows[i / 8] + i % 8, slot % BUSES);
        end
        tick();
      end
    end
    settle(1);
    auto_ret[1] = 1'b0;
  endtask

  task automatic test_review();
    int row_t;
    int row_u;
    int q0;
    logic [63:0] data_t;
    logic [63:0] ones;
    default_profile();
    tick(4);
    auto_res = 1'b1;
    auto_ret[0] = 1'b1;

    // R2 at this depth
    for (int offset = -3; offset <= D - 1; offset++) begin
      r2_case(offset, 1'b0);
      r2_case(offset, 1'b1);
    end
    bypass_sweep();

    // R3: fields owed
    data_t = rand64(RNG_MAIN);
    group_clear(RNG_MAIN);
    group_dst(0, 4'd7, 3'b111, data_t, 1'b0);
    group_dst(1, 4'd7, 3'b010, rand64(RNG_MAIN), 1'b1);
    row_t = send_group(0);
    tick(6);
    group_clear(RNG_MAIN);
    group_src(0, 4'd7, 3'b111);
    group_src(1, 4'd7, 3'b101);
    void'(send_group(0));
    tick(4);
    send_result(8 * row_t, 0);
    tick(8);

    // R4: E1 of T at Q0 of U's group
    data_t = rand64(RNG_MAIN);
    group_clear(RNG_MAIN);
    group_dst(2, 4'd8, 3'b111, data_t, 1'b0);
    row_t = send_group(0);
    tick(3);
    q0 = qedge() + 2;
    tick_until(q0 - 1);
    send_result(8 * row_t + 2, 1);
    tick();
    group_clear(RNG_MAIN);
    group_src(0, 4'd8, 3'b111);
    group_dst(3, 4'd8, 3'b111, rand64(RNG_MAIN), 1'b0);
    group_src(10, 4'd8, 3'b111);
    row_u = send_group(0);
    expect_lane(q0, 0, data_t, '1, 3'b000, "R4 reader older than U");
    expect_lane(q0, 10, data_t, 64'h0, 3'b111, "R4 reader younger than U in its group");
    tick();
    group_clear(RNG_MAIN);
    group_src(0, 4'd8, 3'b111);
    void'(send_group(0));
    expect_lane(q0 + 1, 0, data_t, '1, 3'b111, "R4 reader in the next group owes U and holds T's data");
    tick(5);
    send_result(8 * row_u + 3, 5);
    tick(8);

    // R5: row reuse with all ones then zero, on a two-row window
    drain();
    auto_res = 1'b1;
    auto_ret[0] = 1'b1;
    row_span[0] = 2;
    ones = '1;
    for (int pass = 0; pass < 3; pass++) begin
      group_clear(RNG_MAIN);
      group_dst(6, 4'd10, 3'b111, (pass == 1) ? 64'h0 : ones, 1'b1);
      group_dst(7, 4'd11, 3'b001, (pass == 1) ? 64'h0 : ones, 1'b1);
      void'(send_group(0));
      tick();
      group_clear(RNG_MAIN);
      void'(send_group(0));
      tick(16);
      rp_read_expect(1'b0, 4'd10, (pass == 1) ? 64'h0 : ones, "R5 row reuse");
    end

    // R5: partial retire of a row while another lane of it is written
    settle(0);
    auto_ret[0] = 1'b0;
    group_clear(RNG_MAIN);
    for (int j = 0; j < 8; j++)
      group_dst(j, 4'(j), 3'b111, rand64(RNG_MAIN), j < 4);
    row_t = send_group(0);
    tick(8);
    send_result(8 * row_t + 5, 3);
    tick();
    send_retire(0, 3);
    tick(2);
    for (int j = 4; j < 8; j++)
      if (j != 5)
        send_result(8 * row_t + j, j - 4);
    tick(6);
    send_retire(0, 7);
    tick(6);
    rp_read_expect(1'b0, 4'd5, op_data[8 * row_t + 5], "R5 lane written at the partial retire's read");
    rp_read_expect(1'b0, 4'd2, op_data[8 * row_t + 2], "R5 partial retire");
    row_span[0] = 32;
    auto_ret[0] = 1'b1;
    drain();
  endtask

  task automatic test_random();
    logic [63:0] value;
    default_profile();
    partial_pct = 40;
    latency_max = 8;
    src_density = 12;
    traffic(1'b1, 1'b1);
    flush_pct = 15;
    reg_pool = 16'h0fff;
    fork
      regport_background(40);
      tap_read_idcode("IDCODE under traffic");
      for (int phase = 0; phase < 6; phase++) begin
        reg_pool = (phase & 1) ? 16'h00ff : 16'hffff;
        partial_pct = 20 * phase;
        max_rows = (phase == 3) ? 4 : 32;
        tick(250);
        if (phase == 2 && rand_below(RNG_MAIN, 2) == 0) begin
          core_reset(5 + rand_below(RNG_MAIN, 5));
          wait_core_ready();
        end
      end
    join
    drain();
  endtask

  // watchdog
  initial begin
    #200us;
    $display("BENCH FAIL watchdog: %s did not finish", test_name);
    $fatal(1, "watchdog");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    setup_clocks();
    row_base[0] = 0;
    row_base[1] = 32;
    row_span[0] = 32;
    row_span[1] = 32;
    auto_disp[0] = 1'b0;
    auto_disp[1] = 1'b0;
    auto_ret[0] = 1'b0;
    auto_ret[1] = 1'b0;
    for (int b = 0; b < 6; b++) begin
      dq_res[b] = 1'b0;
      dq_res_tag[b] = NONE;
    end
    reset_bench_state();
    run_clocks();
    tck_run = (test_name != "reset_tap");
    hold_tap_reset = (test_name == "reset_tap");
    power_up();
    wait_core_ready();

    case (test_name)
      "workload":   test_workload();
      "idle":       test_idle();
      "partial":    test_partial();
      "flush":      test_flush();
      "regport":    test_regport();
      "reset_core": test_reset_core();
      "reset_rp":   test_reset_rp();
      "reset_tap":  test_reset_tap();
      "bist":       test_bist();
      "bist_tck_stop":    test_bist_tck_stop();
      "bist_reset_start": test_bist_reset_start();
      "review":     test_review();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    tick(10);
    $display("%s: %0d checks, %0d owed fields collected, %0d edges, %0d errors",
             test_name, checks, collected, edges, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
