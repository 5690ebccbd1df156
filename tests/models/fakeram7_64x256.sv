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
