// Reset synchronizer

module fru_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst
);

  logic first_n;
  logic second_n;

  // Sample the raw port twice, so assertion and release both follow clk
  always_ff @(posedge clk) begin
    first_n <= reset_n;
    second_n <= first_n;
  end

  // Take the reset from the port in scan mode, so the tester controls it
  assign rst = scan_mode ? ~reset_n : ~second_n;

endmodule
