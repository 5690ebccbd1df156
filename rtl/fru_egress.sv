// Egress register and credits

module fru_egress
  import fru_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [5:0]        credit_init,
  input  logic              credit_in,
  input  logic              iso_early,
  input  logic              iso_late,

  // Staging queue
  output logic              read_request,
  input  logic              read_grant,
  input  logic [FLIT_W-1:0] stage_rdata,

  // East port
  output logic              out_valid,
  output logic [FLIT_W-1:0] out_data,
  output logic [5:0]        credits,
  output logic              idle
);

  logic credit_q;
  logic fetch_issued;
  logic fetch_arriving;
  logic held;
  logic can_launch;
  logic launch;

  // Launch only while neither isolation signal is set, so no flit meets a closed gate
  assign can_launch = (credits != 6'd0) & ~iso_early & ~iso_late;
  assign launch = can_launch & (fetch_arriving | held);

  // Fetch the next flit only when the register will be free as it arrives
  assign read_request = ~fetch_issued & (fetch_arriving ? can_launch : (~held | can_launch));

  // Credit input register; credits seen during reset are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_in;
    end
  end

  // Credit count: a credit and a launch in one cycle cancel
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= credit_init;
    end else if (credit_q && !launch) begin
      credits <= credits + 6'd1;
    end else if (launch && !credit_q) begin
      credits <= credits - 6'd1;
    end
  end

  // Read pipeline of the staging macros
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_issued <= 1'b0;
      fetch_arriving <= 1'b0;
      held <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      fetch_issued <= read_grant;
      fetch_arriving <= fetch_issued;
      out_valid <= launch;
      if (fetch_arriving) begin
        held <= ~can_launch;
      end else if (launch) begin
        held <= 1'b0;
      end
    end
  end

  // Output register at the east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
    end else if (fetch_arriving) begin
      out_data <= stage_rdata;
    end
  end

  assign idle = ~fetch_issued & ~fetch_arriving & ~held & ~out_valid;

  // A fetched flit never lands on a held one
  assert property (@(posedge clk) disable iff (rst) fetch_arriving |-> !held);

endmodule
