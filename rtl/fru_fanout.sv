// Fan-out of a flit into update lanes

module fru_fanout
  import fru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 in_valid,
  output logic                                 in_ready,
  input  logic [NUM_LANES*SLOT_W-1:0]          in_data,
  output logic [NUM_LANES-1:0]                 lane_valid,
  input  logic [NUM_LANES-1:0]                 lane_ready,
  output logic [NUM_LANES-1:0][SLOT_W-1:0]     lane_slot,
  output logic [NUM_LANES-1:0][BANK_W-1:0]     lane_bank,
  output logic [NUM_LANES-1:0][INDEX_W-1:0]    lane_index,
  output logic                                 empty
);

  localparam int ENTRY_W = SLOT_W - 1 + BANK_W + INDEX_W;

  logic [NUM_LANES-1:0]              slot_needed;
  logic [NUM_LANES-1:0]              slot_reserved;
  logic [NUM_LANES-1:0]              lane_room;
  logic [NUM_LANES-1:0]              push;
  logic [NUM_LANES-1:0]              pop;
  logic [NUM_LANES-1:0][ENTRY_W-1:0] entry_in;
  logic [NUM_LANES-1:0][ENTRY_W-1:0] entry_out;
  logic                              accept;

  // Classify slots and hash their IDs
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_slot
    logic [SLOT_W-1:0] slot;
    logic [BANK_W-1:0] bank;
    logic [INDEX_W-1:0] index;

    assign slot = in_data[lane*SLOT_W +: SLOT_W];
    assign slot_reserved[lane] = slot[SLOT_VALID_BIT] & (slot[SLOT_ID_LSB +: ID_W] == EMPTY_ID);
    assign slot_needed[lane] = slot[SLOT_VALID_BIT] & ~slot_reserved[lane];

    fru_hash u_hash (
      .id    (slot[SLOT_ID_LSB +: ID_W]),
      .bank  (bank),
      .index (index)
    );

    assign entry_in[lane] = {index, bank, slot[SLOT_W-2:0]};
  end

  // Accept when every lane that gets a slot has room
  assign in_ready = &(lane_room | ~slot_needed);
  assign accept = in_valid & in_ready;
  assign push = slot_needed & {NUM_LANES{accept}};
  assign pop = lane_valid & lane_ready;

  // Lane registers
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [ENTRY_W-1:0] entry_data [2];
    logic [1:0]         entry_valid;
    logic               write_pointer;
    logic               read_pointer;

    always_ff @(posedge clk) begin
      if (push[lane]) begin
        entry_data[write_pointer] <= entry_in[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        if (push[lane]) begin
          entry_valid[write_pointer] <= 1'b1;
          write_pointer <= ~write_pointer;
        end
        if (pop[lane]) begin
          entry_valid[read_pointer] <= 1'b0;
          read_pointer <= ~read_pointer;
        end
      end
    end

    // Room is taken from the registers alone; a pop in the same cycle is not counted
    assign lane_room[lane] = ~&entry_valid;
    assign lane_valid[lane] = entry_valid[read_pointer];
    assign entry_out[lane] = entry_data[read_pointer];
    assign lane_slot[lane] = {1'b1, entry_out[lane][SLOT_W-2:0]};
    assign lane_bank[lane] = entry_out[lane][SLOT_W-1 +: BANK_W];
    assign lane_index[lane] = entry_out[lane][SLOT_W-1+BANK_W +: INDEX_W];
  end

  assign empty = ~|lane_valid;

endmodule
