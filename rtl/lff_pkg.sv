package lff_pkg;

  // sizing
  localparam int BYPASS_DEPTH = 4;
  // ages coded on byp_sel (depth 4 selects its last age by byp_late)
  localparam int EARLY_AGES = (BYPASS_DEPTH > 3) ? 3 : BYPASS_DEPTH;

  // machine shape
  localparam int THREADS = 2;
  localparam int REGS = 16;
  localparam int FIELDS = 3;
  localparam int SLICES = 8;
  localparam int BUSES = 6;
  localparam int UOPS = 8;
  localparam int SOURCES = 16;
  localparam int ENTRIES = 8;

  // widths
  localparam int TAG_BITS = 9;
  localparam int REG_BITS = 4;
  localparam int ROW_BITS = 6;
  localparam int LANE_BITS = 3;
  localparam int BUS_BITS = 3;
  localparam int SEL_BITS = 5;
  localparam int RESULT_STAGES = 4;
  localparam int TAG_STAGES = 3;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + 2;

  // test access port
  localparam logic [31:0] IDCODE = 32'h14C4_6001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // field that covers each byte
  function automatic int field_of_byte(input int byte_index);
    if (byte_index == 0) return 0;
    if (byte_index == 1) return 1;
    return 2;
  endfunction

endpackage
