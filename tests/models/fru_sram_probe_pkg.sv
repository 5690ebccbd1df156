// SRAM probe and fault switches

package fru_sram_probe_pkg;

  // Read by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  longint unsigned bank_writes;
  longint          last_bank_write_time;
  logic [127:0]    last_bank_write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Set by the testbench: read data bits that every bank macro returns stuck at 1
  logic [127:0]    bank_read_stuck_one = '0;

  // Set by the testbench: read data bits that both staging macros return stuck at 1
  logic [255:0]    stage_read_stuck_one = '0;

  // Set by the testbench while every access must step to the same, the next or the previous address
  bit              address_order_watch = 1'b0;
  int unsigned     address_order_breaks = 0;

endpackage
