// BIST read compare for one macro

module fru_mbist_compare #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             check,
  input  logic             expected,
  input  logic [WIDTH-1:0] rdata,
  output logic             pending,
  output logic             mismatch
);

  // Split the compare over two cycles: byte groups here, their OR in the fail flop
  localparam int GROUPS = WIDTH / 8;

  logic [GROUPS-1:0] group_error;
  logic [GROUPS-1:0] group_error_q;

  // Compare each byte with the background
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_error[g] = check && (rdata[g*8 +: 8] != {8{expected}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_error_q <= '0;
      pending <= 1'b0;
    end else begin
      group_error_q <= group_error;
      pending <= check;
    end
  end

  assign mismatch = |group_error_q;

endmodule
