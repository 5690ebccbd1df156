// Force return unit package

package fru_pkg;

  // Sizes
  localparam int NUM_BANKS = 8;
  localparam int NUM_LANES = 4;
  localparam int VOQ_DEPTH = 2;
  localparam int WINDOW_DEPTH = 8;
  localparam int DRAIN_GROUP = 8;
  localparam int PRIMARY_ENTRIES = 192;
  localparam int BANK_ENTRIES = 256;
  localparam int STAGE_DEPTH = 64;
  localparam int EGRESS_CREDITS_RESET = 8;
  localparam int NUM_MACROS = NUM_BANKS + 2;

  // Field widths
  localparam int FORCE_W = 32;
  localparam int SUMS_W = 3 * FORCE_W;
  localparam int ID_W = 24;
  localparam int NODE_W = 9;
  localparam int LOCAL_W = 15;
  localparam int SLOT_W = 121;
  localparam int RECORD_W = 128;
  localparam int INDEX_W = 8;
  localparam int BANK_W = $clog2(NUM_BANKS);
  localparam int FLIT_W = 512;

  // Slot layout
  localparam int SLOT_ID_LSB = 96;
  localparam int SLOT_VALID_BIT = 120;

  // Flit control bits
  localparam int FLIT_END_OF_STEP_BIT = 484;
  localparam int FLIT_NODE_LSB = 484;
  localparam int FLIT_LAST_BIT = 493;

  // Record layout
  localparam int RECORD_ID_LSB = 96;
  localparam int RECORD_PTR_LSB = 120;

  // Reserved values
  localparam logic [ID_W-1:0] EMPTY_ID = 24'hFFFFFF;
  localparam logic [FORCE_W-1:0] CLAMP_POS = 32'h7FFF_FFFF;
  localparam logic [FORCE_W-1:0] CLAMP_NEG = 32'h8000_0000;

  // Bank select from an atom ID
  function automatic logic [BANK_W-1:0] hash_bank(input logic [ID_W-1:0] id);
    logic [LOCAL_W:0] total;
    total = {1'b0, id[LOCAL_W-1:0]} + {{(LOCAL_W+1-NODE_W){1'b0}}, id[ID_W-1:LOCAL_W]};
    return BANK_W'(total % NUM_BANKS);
  endfunction

  // Primary entry from an atom ID
  function automatic logic [INDEX_W-1:0] hash_index(input logic [ID_W-1:0] id);
    logic [12:0] key;
    key = 13'(id[LOCAL_W-1:0] / NUM_BANKS) + 13'(id[ID_W-1:LOCAL_W]) * 13'd7;
    return INDEX_W'(key % PRIMARY_ENTRIES);
  endfunction

  // Saturating add of one component
  // A clamp value in either operand absorbs the add, the running sum's first, so that a partial sum
  // clamped in a merge window stays clamped when the bank adds it.
  function automatic logic [FORCE_W-1:0] sat_add(input logic [FORCE_W-1:0] a,
                                                 input logic [FORCE_W-1:0] b);
    logic [FORCE_W:0] exact;
    if (a == CLAMP_POS || a == CLAMP_NEG) begin
      return a;
    end
    if (b == CLAMP_POS || b == CLAMP_NEG) begin
      return b;
    end
    exact = {a[FORCE_W-1], a} + {b[FORCE_W-1], b};
    if (exact[FORCE_W] != exact[FORCE_W-1]) begin
      return exact[FORCE_W] ? CLAMP_NEG : CLAMP_POS;
    end
    return exact[FORCE_W-1:0];
  endfunction

  // Saturation event of one component add
  function automatic logic sat_event(input logic [FORCE_W-1:0] a,
                                     input logic [FORCE_W-1:0] b);
    logic [FORCE_W:0] exact;
    if (a == CLAMP_POS || a == CLAMP_NEG || b == CLAMP_POS || b == CLAMP_NEG) begin
      return 1'b1;
    end
    exact = {a[FORCE_W-1], a} + {b[FORCE_W-1], b};
    return exact[FORCE_W] != exact[FORCE_W-1];
  endfunction

endpackage
