module lff_rob_store
  import lff_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [BUSES-1:0][7:0]        write_data,
  input  logic [BUSES-1:0]             sram_we,
  input  logic [BUSES*ROW_BITS-1:0]    sram_waddr,
  input  logic [BUSES*ENTRIES-1:0]     sram_wmask,
  input  logic                         sram_re,
  input  logic [ROW_BITS-1:0]          sram_raddr,
  input  logic [ENTRIES*BUS_BITS-1:0]  ret_bus,
  output logic [ENTRIES-1:0][7:0]      retire_data,
  input  logic                         bist_active,
  input  logic                         bist_wdata,
  input  logic                         bist_check,
  input  logic [ENTRIES-1:0]           bist_expect,
  input  logic                         bist_clear,
  output logic [BUSES-1:0]             bist_fail
);

  localparam int ROW_WIDTH = 8 * ENTRIES;

  logic [BUSES-1:0]                write_enable;
  logic                            read_enable;
  logic [BUSES-1:0][ROW_WIDTH-1:0] write_row;
  logic [BUSES-1:0][ROW_WIDTH-1:0] write_mask;
  logic [BUSES-1:0][ROW_WIDTH-1:0] read_row;

  // enables held off in scan test
  assign write_enable = sram_we & {BUSES{!test_mode}};
  assign read_enable = sram_re && !test_mode;

  // write data and bit mask
  for (genvar b = 0; b < BUSES; b++) begin : g_write
    assign write_row[b] = bist_active ? {ROW_WIDTH{bist_wdata}} : {ENTRIES{write_data[b]}};

    for (genvar l = 0; l < ENTRIES; l++) begin : g_lane
      assign write_mask[b][8*l +: 8] = {8{sram_wmask[ENTRIES*b + l]}};
    end
  end

  // result memories, one per bus
  lff_sram_64x64 u_sram0 (
    .wclk     (clk),
    .wen_in   (write_enable[0]),
    .waddr_in (sram_waddr[0*ROW_BITS +: ROW_BITS]),
    .wdata_in (write_row[0]),
    .wmask_in (write_mask[0]),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (sram_raddr),
    .rdata_out(read_row[0])
  );

  lff_sram_64x64 u_sram1 (
    .wclk     (clk),
    .wen_in   (write_enable[1]),
    .waddr_in (sram_waddr[1*ROW_BITS +: ROW_BITS]),
    .wdata_in (write_row[1]),
    .wmask_in (write_mask[1]),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (sram_raddr),
    .rdata_out(read_row[1])
  );

  lff_sram_64x64 u_sram2 (
    .wclk     (clk),
    .wen_in   (write_enable[2]),
    .waddr_in (sram_waddr[2*ROW_BITS +: ROW_BITS]),
    .wdata_in (write_row[2]),
    .wmask_in (write_mask[2]),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (sram_raddr),
    .rdata_out(read_row[2])
  );

  lff_sram_64x64 u_sram3 (
    .wclk     (clk),
    .wen_in   (write_enable[3]),
    .waddr_in (sram_waddr[3*ROW_BITS +: ROW_BITS]),
    .wdata_in (write_row[3]),
    .wmask_in (write_mask[3]),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (sram_raddr),
    .rdata_out(read_row[3])
  );

  lff_sram_64x64 u_sram4 (
    .wclk     (clk),
    .wen_in   (write_enable[4]),
    .waddr_in (sram_waddr[4*ROW_BITS +: ROW_BITS]),
    .wdata_in (write_row[4]),
    .wmask_in (write_mask[4]),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (sram_raddr),
    .rdata_out(read_row[4])
  );

  lff_sram_64x64 u_sram5 (
    .wclk     (clk),
    .wen_in   (write_enable[5]),
    .waddr_in (sram_waddr[5*ROW_BITS +: ROW_BITS]),
    .wdata_in (write_row[5]),
    .wmask_in (write_mask[5]),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (sram_raddr),
    .rdata_out(read_row[5])
  );

  // retire select, lane e of the entry's memory
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [BUS_BITS-1:0] source_bus;

    assign source_bus = ret_bus[BUS_BITS*e +: BUS_BITS];

    always_comb begin
      retire_data[e] = '0;
      for (int b = 0; b < BUSES; b++) begin
        retire_data[e] = retire_data[e] | ({8{source_bus == BUS_BITS'(b)}} & read_row[b][8*e +: 8]);
      end
    end
  end

  // bist compare
  logic [ROW_WIDTH-1:0] expect_row;
  logic [BUSES-1:0]     mismatch;
  logic                 fail_enable;
  logic                 fail_gated_clk;
  logic [BUSES-1:0]     fail_reg;

  for (genvar l = 0; l < ENTRIES; l++) begin : g_expect
    assign expect_row[8*l +: 8] = {8{bist_expect[l]}};
  end

  for (genvar b = 0; b < BUSES; b++) begin : g_compare
    assign mismatch[b] = (read_row[b] != expect_row);
  end

  // sticky fail flags
  assign fail_enable = !rst_n || bist_clear || bist_check;

  lff_clock_gate u_fail_clock_gate (
    .clk        (clk),
    .enable     (fail_enable),
    .test_enable(scan_en),
    .gated_clk  (fail_gated_clk)
  );

  always_ff @(posedge fail_gated_clk) begin
    if (!rst_n || bist_clear) begin
      fail_reg <= '0;
    end else begin
      fail_reg <= fail_reg | mismatch;
    end
  end

  assign bist_fail = fail_reg;

endmodule
