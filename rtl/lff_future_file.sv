module lff_future_file
  import lff_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [BUSES-1:0]                     ff_we,
  input  logic [BUSES-1:0]                     ff_thread,
  input  logic [BUSES*REG_BITS-1:0]            ff_reg,
  input  logic [BUSES-1:0][7:0]                write_data,
  input  logic                                 copy_valid,
  input  logic                                 copy_thread,
  input  logic [THREADS-1:0][REGS-1:0][7:0]    arch_data,
  input  logic                                 rp_we,
  input  logic                                 rp_thread,
  input  logic [REG_BITS-1:0]                  rp_reg,
  input  logic [7:0]                           rp_wbyte,
  output logic [THREADS-1:0][REGS-1:0][7:0]    file_data
);

  logic [BUSES-1:0] bus_write;

  // a lower bus is dropped when a higher one writes the same register, leaving one-hot picks per byte
  always_comb begin
    for (int b = 0; b < BUSES; b++) begin
      bus_write[b] = ff_we[b];
      for (int higher = b + 1; higher < BUSES; higher++) begin
        if (ff_we[higher] && (ff_thread[higher] == ff_thread[b]) && (ff_reg[REG_BITS*higher +: REG_BITS] == ff_reg[REG_BITS*b +: REG_BITS])) begin
          bus_write[b] = 1'b0;
        end
      end
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar r = 0; r < REGS; r++) begin : g_reg
      logic             port_hit;
      logic             copy_hit;
      logic [BUSES-1:0] bus_hit;
      logic [BUSES-1:0] bus_pick;
      logic [7:0]       bus_byte;
      logic [7:0]       next_byte;
      logic             enable;
      logic             gated_clk;
      logic [7:0]       byte_reg;

      // write decode
      assign port_hit = rp_we && (rp_thread == 1'(t)) && (rp_reg == REG_BITS'(r));
      assign copy_hit = copy_valid && (copy_thread == 1'(t));

      for (genvar b = 0; b < BUSES; b++) begin : g_bus
        assign bus_hit[b] = ff_we[b] && (ff_thread[b] == 1'(t)) && (ff_reg[REG_BITS*b +: REG_BITS] == REG_BITS'(r));
        assign bus_pick[b] = bus_write[b] && (ff_thread[b] == 1'(t)) && (ff_reg[REG_BITS*b +: REG_BITS] == REG_BITS'(r));
      end

      always_comb begin
        bus_byte = '0;
        for (int b = 0; b < BUSES; b++) begin
          bus_byte = bus_byte | ({8{bus_pick[b]}} & write_data[b]);
        end
      end

      always_comb begin
        if (port_hit) begin
          next_byte = rp_wbyte;
        end else if (copy_hit) begin
          next_byte = arch_data[t][r];
        end else begin
          next_byte = bus_byte;
        end
      end

      // reset also opens the gate to let the clear through
      assign enable = !rst_n || port_hit || copy_hit || (|bus_hit);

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

endmodule
