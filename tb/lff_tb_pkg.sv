package lff_tb_pkg;

  // stuck cell in the rob srams, bit 6*s+b selects sram b of slice s
  bit [47:0] fault_sites = '0;
  bit [5:0]  fault_row = '0;
  bit [5:0]  fault_bit = '0;
  bit        fault_value = 1'b0;

  // sites that the sram models found in their own instance paths
  bit [47:0] sram_sites = '0;

endpackage
