module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  int          site = -1;

  // number that follows the last occurrence of key in path, -1 if none
  function automatic int number_after(input string path, input string key);
    int value;
    value = -1;
    for (int k = 0; k + key.len() < path.len(); k++)
      if (path.substr(k, k + key.len() - 1) == key && path[k + key.len()] inside {["0":"9"]}) begin
        value = 0;
        for (int n = k + key.len(); n < path.len() && path[n] inside {["0":"9"]}; n++)
          value = 10 * value + int'(path[n] - "0");
      end
    return value;
  endfunction

  // the testbench's fault injection finds this instance by its slice and bus in the path, which netlists keep
  initial begin
    int slice;
    int bus;
    slice = number_after($sformatf("%m"), "u_slice");
    bus = number_after($sformatf("%m"), "u_sram");
    if (slice >= 0 && slice < 8 && bus >= 0 && bus < 6) begin
      site = 6 * slice + bus;
      lff_tb_pkg::sram_sites[site] = 1'b1;
    end
  end

  // a stuck cell shows on every read of its row and leaves the stored row alone
  function automatic logic [63:0] with_fault(input logic [63:0] row, input logic [5:0] address);
    logic [63:0] value;
    value = row;
    if (site >= 0 && lff_tb_pkg::fault_sites[site] && address == lff_tb_pkg::fault_row)
      value[lff_tb_pkg::fault_bit] = lff_tb_pkg::fault_value;
    return value;
  endfunction

  // masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // the nonblocking write lands after this read, which returns the old row on a same-edge write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= with_fault(memory[raddr_in], raddr_in);
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
