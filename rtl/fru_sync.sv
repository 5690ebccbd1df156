// Two-flop synchronizer

module fru_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Resolve each bit on its own. The flops have no reset, so a level is tracked through a reset of
  // this domain without a false edge.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
