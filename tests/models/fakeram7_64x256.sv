// Staging SRAM model

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];

  logic [5:0]   previous_addr;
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
      rd_out <= mem[addr_in] | fru_sram_probe_pkg::stage_read_stuck_one;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
