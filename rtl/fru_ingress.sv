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
  output logic [2:0]                  accepted_count,
  output logic                        reserved_id,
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
  logic [NUM_LANES-1:0]        slot_needed;
  logic [NUM_LANES-1:0]        slot_reserved;
  logic [2:0]                  needed_count;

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

  // Classify the slots of the flit at the port
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_slot
    logic [SLOT_W-1:0] slot;

    assign slot = in_data[lane*SLOT_W +: SLOT_W];
    assign slot_reserved[lane] = slot[SLOT_VALID_BIT] & (slot[SLOT_ID_LSB +: ID_W] == EMPTY_ID);
    assign slot_needed[lane] = slot[SLOT_VALID_BIT] & ~slot_reserved[lane];
  end

  always_comb begin
    needed_count = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      needed_count = needed_count + {2'b00, slot_needed[lane]};
    end
  end

  // Valid flags, step close, ready and the counts of the flit taken
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      closed_q <= 1'b0;
      ready_q <= 1'b0;
      step_end_accepted <= 1'b0;
      flit_accepted <= 1'b0;
      accepted_count <= '0;
      reserved_id <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      closed_q <= closed_next;
      ready_q <= open & ~closed_next & ~skid_valid_next;
      step_end_accepted <= step_end;
      flit_accepted <= accept;
      accepted_count <= accept ? needed_count : 3'd0;
      reserved_id <= accept & |slot_reserved;
    end
  end

endmodule
