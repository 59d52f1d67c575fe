module lff_arch_file
  import lff_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [ENTRIES-1:0]                   ret_we,
  input  logic                                 ret_thread,
  input  logic [ENTRIES*REG_BITS-1:0]          ret_reg,
  input  logic [ENTRIES-1:0][7:0]              retire_data,
  input  logic                                 rp_we,
  input  logic                                 rp_re,
  input  logic                                 rp_thread,
  input  logic [REG_BITS-1:0]                  rp_reg,
  input  logic [7:0]                           rp_wbyte,
  output logic [7:0]                           rp_rbyte,
  output logic [THREADS-1:0][REGS-1:0][7:0]    file_data
);

  logic [ENTRIES-1:0] entry_write;

  // an older entry is dropped when a younger one writes the same register, leaving one-hot picks per byte
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e] = ret_we[e];
      for (int younger = e + 1; younger < ENTRIES; younger++) begin
        if (ret_we[younger] && (ret_reg[REG_BITS*younger +: REG_BITS] == ret_reg[REG_BITS*e +: REG_BITS])) begin
          entry_write[e] = 1'b0;
        end
      end
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar r = 0; r < REGS; r++) begin : g_reg
      logic               port_hit;
      logic [ENTRIES-1:0] entry_hit;
      logic [ENTRIES-1:0] entry_pick;
      logic [7:0]         entry_byte;
      logic [7:0]         next_byte;
      logic               enable;
      logic               gated_clk;
      logic [7:0]         byte_reg;

      // write decode
      assign port_hit = rp_we && (rp_thread == 1'(t)) && (rp_reg == REG_BITS'(r));

      for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        assign entry_hit[e] = ret_we[e] && (ret_thread == 1'(t)) && (ret_reg[REG_BITS*e +: REG_BITS] == REG_BITS'(r));
        assign entry_pick[e] = entry_write[e] && (ret_thread == 1'(t)) && (ret_reg[REG_BITS*e +: REG_BITS] == REG_BITS'(r));
      end

      always_comb begin
        entry_byte = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          entry_byte = entry_byte | ({8{entry_pick[e]}} & retire_data[e]);
        end
      end

      assign next_byte = port_hit ? rp_wbyte : entry_byte;

      assign enable = !rst_n || port_hit || (|entry_hit);

      lff_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          byte_reg <= '0;
        end else begin
          byte_reg <= next_byte;
        end
      end

      assign file_data[t][r] = byte_reg;
    end
  end

  // register-port read
  logic rp_gated_clk;

  lff_clock_gate u_rp_clock_gate (
    .clk        (clk),
    .enable     (rp_re),
    .test_enable(scan_en),
    .gated_clk  (rp_gated_clk)
  );

  always_ff @(posedge rp_gated_clk) begin
    rp_rbyte <= file_data[rp_thread][rp_reg];
  end

endmodule
