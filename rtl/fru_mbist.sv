// Memory BIST controller

module fru_mbist
  import fru_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  start,
  output logic                                  bist_sel,
  output logic                                  bank_ce,
  output logic                                  bank_we,
  output logic [7:0]                            bank_addr,
  output logic [RECORD_W-1:0]                   bank_wdata,
  input  logic [NUM_BANKS-1:0][RECORD_W-1:0]    bank_rdata,
  output logic                                  stage_ce,
  output logic                                  stage_we,
  output logic [5:0]                            stage_addr,
  output logic [2*RECORD_W-1:0]                 stage_wdata,
  input  logic [1:0][2*RECORD_W-1:0]            stage_rdata,
  output logic [NUM_MACROS-1:0]                 fail,
  output logic                                  done,
  output logic                                  running
);

  logic                  launch;
  logic                  bank_active;
  logic                  bank_data;
  logic                  bank_check;
  logic                  bank_expected;
  logic                  stage_active;
  logic                  stage_data;
  logic                  stage_check;
  logic                  stage_expected;
  logic [NUM_MACROS-1:0] pending;
  logic [NUM_MACROS-1:0] mismatch;
  logic                  quiet;

  assign launch = start && !running;

  // Sequence the 256-entry and the 64-entry macros side by side
  fru_mbist_march #(
    .ADDR_W(8)
  ) u_bank_march (
    .clk(clk),
    .rst(rst),
    .start(launch),
    .active(bank_active),
    .ce(bank_ce),
    .we(bank_we),
    .addr(bank_addr),
    .data(bank_data),
    .check(bank_check),
    .expected(bank_expected)
  );

  fru_mbist_march #(
    .ADDR_W(6)
  ) u_stage_march (
    .clk(clk),
    .rst(rst),
    .start(launch),
    .active(stage_active),
    .ce(stage_ce),
    .we(stage_we),
    .addr(stage_addr),
    .data(stage_data),
    .check(stage_check),
    .expected(stage_expected)
  );

  // Write solid backgrounds
  assign bank_wdata = {RECORD_W{bank_data}};
  assign stage_wdata = {2*RECORD_W{stage_data}};

  // Compare every macro's reads
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    fru_mbist_compare #(
      .WIDTH(RECORD_W)
    ) u_compare (
      .clk(clk),
      .rst(rst),
      .check(bank_check),
      .expected(bank_expected),
      .rdata(bank_rdata[b]),
      .pending(pending[b]),
      .mismatch(mismatch[b])
    );
  end

  for (genvar s = 0; s < 2; s++) begin : g_stage
    fru_mbist_compare #(
      .WIDTH(2*RECORD_W)
    ) u_compare (
      .clk(clk),
      .rst(rst),
      .check(stage_check),
      .expected(stage_expected),
      .rdata(stage_rdata[s]),
      .pending(pending[NUM_BANKS+s]),
      .mismatch(mismatch[NUM_BANKS+s])
    );
  end

  // End the run once no operation or compare is left in flight
  assign quiet = !bank_active && !stage_active && !bank_check && !stage_check && pending == '0;

  // Keep fail sticky, and raise done a cycle after the last fail update
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (launch) begin
      running <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
      if (running && quiet) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign bist_sel = running;

endmodule
