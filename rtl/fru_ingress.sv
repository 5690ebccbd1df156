// Ingress register and skid buffer

module fru_ingress
  import fru_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        open,
  input  logic                        reopen,
  input  logic                        in_valid,
  output logic                        in_ready,
  // Control bits other than the end of step are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]           in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [NUM_LANES*SLOT_W-1:0] out_data,
  output logic                        step_end_accepted,
  output logic                        flit_accepted,
  output logic                        empty
);

  logic [NUM_LANES*SLOT_W-1:0] head_data;
  logic [NUM_LANES*SLOT_W-1:0] skid_data;
  logic                        head_valid;
  logic                        skid_valid;
  logic                        head_free;
  logic                        head_valid_next;
  logic                        skid_valid_next;
  logic                        ready_q;
  logic                        closed_q;
  logic                        accept;
  logic                        pop;
  logic                        step_end;
  logic                        closed_next;

  // Handshakes; the fan-out reads the head register directly, with no mux in front of its hash
  assign in_ready = ready_q & ~rst;
  assign accept = in_valid & in_ready;
  assign step_end = accept & in_data[FLIT_END_OF_STEP_BIT];
  assign out_valid = head_valid;
  assign out_data = head_data;
  assign pop = head_valid & out_ready;
  assign head_free = ~head_valid | pop;
  assign empty = ~head_valid & ~skid_valid;

  // Occupancy after this edge; the head fills first
  assign head_valid_next = ~head_free | skid_valid | accept;
  assign skid_valid_next = head_free ? (skid_valid & accept) : (skid_valid | accept);
  assign closed_next = step_end | (closed_q & ~reopen);

  // Head takes the skid entry when it holds one, else the port
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : in_data[NUM_LANES*SLOT_W-1:0];
    end
  end

  // Load the skid entry whenever a flit taken now would land there, so its wide enable does not wait
  // for the port's valid
  always_ff @(posedge clk) begin
    if (skid_valid ? head_free : ~head_free) begin
      skid_data <= in_data[NUM_LANES*SLOT_W-1:0];
    end
  end

  // Valid flags, step close and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      closed_q <= 1'b0;
      ready_q <= 1'b0;
      step_end_accepted <= 1'b0;
      flit_accepted <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      closed_q <= closed_next;
      ready_q <= open & ~closed_next & ~skid_valid_next;
      step_end_accepted <= step_end;
      flit_accepted <= accept;
    end
  end

endmodule
