module lff_operand_path
  import lff_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [SOURCES-1:0]                       rd_valid,
  input  logic                                     rd_thread,
  input  logic [SOURCES*REG_BITS-1:0]              rd_reg,
  input  logic [THREADS-1:0][REGS-1:0][7:0]        file_data,
  input  logic [EARLY_AGES-1:0][BUSES-1:0][7:0]    age_data,
  input  logic [BUSES-1:0][7:0]                    late_data,
  input  logic [SOURCES*SEL_BITS-1:0]              byp_sel,
  input  logic [SOURCES*BUSES-1:0]                 byp_late,
  output logic [SOURCES*8-1:0]                     opnd_data
);

  localparam int CODES = 1 + BUSES * EARLY_AGES;

  logic [SOURCES-1:0] valid_b;
  logic [SOURCES-1:0] valid_c;

  // lane valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= '0;
      valid_c <= '0;
    end else begin
      valid_b <= rd_valid;
      valid_c <= valid_b;
    end
  end

  for (genvar i = 0; i < SOURCES; i++) begin : g_lane
    logic [REG_BITS-1:0] read_reg;
    logic [SEL_BITS-1:0] select;
    logic [CODES-1:0]    pick;
    logic [BUSES-1:0]    late;
    logic [7:0]          read_byte;
    logic [7:0]          hold_byte;
    logic [7:0]          early_byte;
    logic [7:0]          bypass_byte;
    logic [7:0]          operand_byte;
    logic                read_gated_clk;
    logic                hold_gated_clk;
    logic                operand_gated_clk;

    assign read_reg = rd_reg[REG_BITS*i +: REG_BITS];
    assign select = byp_sel[SEL_BITS*i +: SEL_BITS];
    assign late = byp_late[BUSES*i +: BUSES];

    // future-file read in cycle A
    lff_clock_gate u_read_clock_gate (
      .clk        (clk),
      .enable     (rd_valid[i]),
      .test_enable(scan_en),
      .gated_clk  (read_gated_clk)
    );

    always_ff @(posedge read_gated_clk) begin
      read_byte <= file_data[rd_thread][read_reg];
    end

    // hold in cycle B
    lff_clock_gate u_hold_clock_gate (
      .clk        (clk),
      .enable     (valid_b[i]),
      .test_enable(scan_en),
      .gated_clk  (hold_gated_clk)
    );

    always_ff @(posedge hold_gated_clk) begin
      hold_byte <= read_byte;
    end

    // early select in cycle C
    for (genvar code = 0; code < CODES; code++) begin : g_code
      assign pick[code] = (select == SEL_BITS'(code));
    end

    always_comb begin
      early_byte = {8{pick[0]}} & hold_byte;
      for (int a = 0; a < EARLY_AGES; a++) begin
        for (int b = 0; b < BUSES; b++) begin
          early_byte = early_byte | ({8{pick[1 + BUSES*a + b]}} & age_data[a][b]);
        end
      end
    end

    // byp_late comes from the top's compare late in cycle C, so it passes only this and-or
    always_comb begin
      bypass_byte = {8{~|late}} & early_byte;
      for (int b = 0; b < BUSES; b++) begin
        bypass_byte = bypass_byte | ({8{late[b]}} & late_data[b]);
      end
    end

    lff_clock_gate u_operand_clock_gate (
      .clk        (clk),
      .enable     (valid_c[i]),
      .test_enable(scan_en),
      .gated_clk  (operand_gated_clk)
    );

    always_ff @(posedge operand_gated_clk) begin
      operand_byte <= bypass_byte;
    end

    assign opnd_data[8*i +: 8] = operand_byte;
  end

endmodule
