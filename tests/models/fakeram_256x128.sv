// Bank SRAM model

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  logic [7:0]   previous_addr;
  logic         previous_valid;

  // Count accesses that leave the address order while the testbench watches it
  always @(posedge clk) begin
    if (!fru_sram_probe_pkg::address_order_watch) begin
      previous_valid <= 1'b0;
    end else if (ce_in) begin
      if (previous_valid && addr_in != previous_addr && addr_in != previous_addr + 1'b1 &&
          addr_in != previous_addr - 1'b1) begin
        /* verilator lint_off BLKSEQ */
        fru_sram_probe_pkg::address_order_breaks = fru_sram_probe_pkg::address_order_breaks + 1;
        /* verilator lint_on BLKSEQ */
      end
      previous_addr <= addr_in;
      previous_valid <= 1'b1;
    end
  end

  // Read the old word on every access, write plainly
  always @(posedge clk) begin
    if (ce_in) begin
      // Apply the testbench's stuck-at-1 read fault, off unless a run sets it
      rd_out <= mem[addr_in] | fru_sram_probe_pkg::bank_read_stuck_one;
      if (we_in) begin
        mem[addr_in] <= wd_in;
        // Count with blocking updates, because all eight banks can write on one edge
        /* verilator lint_off BLKSEQ */
        fru_sram_probe_pkg::bank_writes = fru_sram_probe_pkg::bank_writes + 1;
        fru_sram_probe_pkg::last_bank_write_time = $time;
        fru_sram_probe_pkg::last_bank_write_data = wd_in;
        /* verilator lint_on BLKSEQ */
      end
    end
  end

endmodule
