module lff_reset_sync
  import lff_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rp_clk,
  input  logic              rp_rst_n,
  input  logic              test_mode,
  output logic              core_ready,
  output logic              tag_reset,
  output logic              read_reset,
  output logic              write_reset,
  output logic              retire_reset,
  output logic              port_reset,
  output logic              bist_reset,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              rp_reset
);

  logic core_sync_n;
  logic core_level_n;
  logic rp_sync_n;
  logic rp_level_n;

  // synchronizers
  lff_sync u_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_sync_n)
  );

  lff_sync u_rp_sync (
    .clk(rp_clk),
    .d  (rp_rst_n),
    .q  (rp_sync_n)
  );

  // scan bypass
  assign core_level_n = test_mode ? rst_n : core_sync_n;
  assign rp_level_n = test_mode ? rp_rst_n : rp_sync_n;

  // core distribution
  always_ff @(posedge clk) begin
    core_ready <= core_level_n;
    tag_reset <= ~core_level_n;
    read_reset <= ~core_level_n;
    write_reset <= ~core_level_n;
    retire_reset <= ~core_level_n;
    port_reset <= ~core_level_n;
    bist_reset <= ~core_level_n;
  end

  for (genvar s = 0; s < SLICES; s++) begin : column
    logic slice_rst_n_q;

    always_ff @(posedge clk) begin
      slice_rst_n_q <= core_level_n;
    end

    assign slice_rst_n[s] = slice_rst_n_q;
  end

  // register-port distribution
  always_ff @(posedge rp_clk) begin
    rp_reset <= ~rp_level_n;
  end

endmodule
