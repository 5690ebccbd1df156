// Bank SRAM write probe

package fru_sram_probe_pkg;

  // Read by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  longint unsigned bank_writes;
  longint          last_bank_write_time;
  logic [127:0]    last_bank_write_data;
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
