module lff_result_stages
  import lff_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [BUSES-1:0]                         res_valid,
  input  logic [BUSES*8-1:0]                       res_data,
  output logic [RESULT_STAGES-1:0][BUSES-1:0][7:0] stage_data
);

  // no valid bit behind the last stage
  logic [RESULT_STAGES-2:0][BUSES-1:0] stage_valid;
  logic [RESULT_STAGES-1:0][BUSES-1:0] stage_load;

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= res_valid;
      for (int k = 1; k < RESULT_STAGES - 1; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  assign stage_load[0] = res_valid;
  assign stage_load[RESULT_STAGES-1:1] = stage_valid;

  // stage data per bus
  for (genvar k = 0; k < RESULT_STAGES; k++) begin : g_stage
    for (genvar b = 0; b < BUSES; b++) begin : g_bus
      logic       gated_clk;
      logic [7:0] next_byte;
      logic [7:0] byte_reg;

      lff_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (stage_load[k][b]),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      if (k == 0) begin : g_first
        assign next_byte = res_data[8*b +: 8];
      end else begin : g_next
        assign next_byte = stage_data[k-1][b];
      end

      always_ff @(posedge gated_clk) begin
        byte_reg <= next_byte;
      end

      assign stage_data[k][b] = byte_reg;
    end
  end

endmodule
