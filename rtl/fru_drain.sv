// Step controller and drain

module fru_drain
  import fru_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  clear,

  // Step end and pipeline state
  input  logic                                  step_end,
  input  logic                                  flit_accepted,
  input  logic [2:0]                            accepted_count,
  input  logic                                  reserved_id,
  input  logic                                  pipeline_empty,

  // Presence map
  input  logic [NUM_BANKS-1:0]                  alloc_valid,
  input  logic [NUM_BANKS-1:0][NODE_W-1:0]      alloc_node,

  // Bank walks
  output logic                                  drain_start,
  output logic [DRAIN_GROUP-1:0][NODE_W-1:0]    drain_nodes,
  output logic [DRAIN_GROUP-1:0]                drain_node_valid,
  output logic                                  drain_last,
  input  logic [NUM_BANKS-1:0]                  bank_drain_busy,
  input  logic [NUM_BANKS-1:0]                  bank_rec_valid,
  output logic [NUM_BANKS-1:0]                  bank_rec_ready,
  input  logic [NUM_BANKS-1:0][SLOT_W-1:0]      bank_rec_data,
  input  logic [NUM_BANKS-1:0][NODE_W-1:0]      bank_rec_node,

  // Drain bus and packer
  output logic                                  rec_valid,
  input  logic                                  rec_ready,
  output logic [SLOT_W-1:0]                     rec_data,
  output logic [$clog2(DRAIN_GROUP)-1:0]        rec_slot,
  output logic                                  pass_start,
  output logic                                  pass_end,
  input  logic                                  packer_done,
  input  logic                                  staging_empty,
  input  logic                                  egress_idle,

  // Status
  output logic                                  reopen,
  output logic                                  step_closed,
  output logic                                  draining,
  output logic                                  idle,
  output logic [31:0]                           accepted_total,
  output logic [31:0]                           steps,
  output logic [31:0]                           drain_cycles,
  output logic                                  reserved_flag
);

  localparam int GROUP = DRAIN_GROUP;
  localparam int SLOT_SEL_W = $clog2(GROUP);
  localparam int NODES = 1 << NODE_W;
  localparam int WORD_W = 8;
  localparam int WORDS = NODES / WORD_W;
  localparam int WORD_SEL_W = $clog2(WORDS);
  localparam int BIT_SEL_W = $clog2(WORD_W);
  localparam int RETIRE_WAIT = 4;
  localparam int WALK_WAIT = 2;

  typedef enum logic [1:0] {
    STEP_OPEN,
    STEP_RETIRE,
    STEP_DRAIN
  } step_state_t;

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_WALK,
    PASS_FLUSH
  } pass_state_t;

  step_state_t                        step_state;
  pass_state_t                        pass_state;
  logic [2:0]                         retire_count;
  logic [1:0]                         walk_count;
  logic                               accepted_since;
  logic [31:0]                        drain_counter;

  logic [NUM_BANKS-1:0]               alloc_valid_q;
  logic [NUM_BANKS-1:0][NODE_W-1:0]   alloc_node_q;
  logic [NODES-1:0]                   present;

  logic [WORD_SEL_W-1:0]              scan_index;
  logic                               scan_exhausted;
  logic [WORD_W-1:0]                  word_bits;
  logic                               word_valid;
  logic [WORD_SEL_W-1:0]              word_base;
  logic [GROUP-1:0][NODE_W-1:0]       group_nodes;
  logic [SLOT_SEL_W:0]                group_count;

  logic                               search_active;
  logic                               word_has_bit;
  logic [BIT_SEL_W-1:0]               word_bit;
  logic [WORD_W-1:0]                  word_left;
  logic                               take_node;
  logic                               load_word;
  logic                               search_done;
  logic                               group_full;
  logic                               group_ready;
  logic                               start_pass;
  logic                               finish_drain;
  logic                               walks_done;
  logic                               bus_load;

  logic [$clog2(NUM_BANKS)-1:0]       round_robin;
  logic [$clog2(NUM_BANKS)-1:0]       grant_index;
  logic                               grant_found;
  logic [NUM_BANKS-1:0][SLOT_SEL_W-1:0] bank_slot;

  // Register allocation events
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid_q <= '0;
    end else begin
      alloc_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_node_q <= alloc_node;
  end

  // Presence map, cleared when the drain ends
  always_ff @(posedge clk) begin
    if (rst || finish_drain) begin
      present <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (alloc_valid_q[bank]) begin
          present[alloc_node_q[bank]] <= 1'b1;
        end
      end
    end
  end

  // Search the map one word a cycle and take one node a cycle from the word in hand
  assign search_active = (step_state == STEP_DRAIN);
  assign group_full = (group_count == (SLOT_SEL_W + 1)'(GROUP));
  assign word_has_bit = word_valid & |word_bits;

  always_comb begin
    word_bit = '0;
    for (int position = WORD_W - 1; position >= 0; position--) begin
      if (word_bits[position]) begin
        word_bit = BIT_SEL_W'(position);
      end
    end
  end

  assign take_node = search_active & word_has_bit & ~group_full;
  assign word_left = take_node ? (word_bits & ~(WORD_W'(1) << word_bit)) : word_bits;
  assign load_word = search_active & ~scan_exhausted & (~word_valid | (word_left == '0));
  assign search_done = scan_exhausted & ~word_has_bit;

  // A full group waits until the search knows whether nodes remain, so the banks learn which pass is last
  assign group_ready = (group_full & (word_has_bit | search_done)) | (search_done & (group_count != '0));

  always_ff @(posedge clk) begin
    if (rst || finish_drain) begin
      scan_index <= '0;
      scan_exhausted <= 1'b0;
      word_valid <= 1'b0;
      word_bits <= '0;
      word_base <= '0;
    end else if (search_active) begin
      if (load_word) begin
        word_bits <= present[scan_index*WORD_W +: WORD_W];
        word_base <= scan_index;
        word_valid <= 1'b1;
        scan_index <= scan_index + 1'b1;
        scan_exhausted <= (scan_index == WORD_SEL_W'(WORDS - 1));
      end else begin
        word_bits <= word_left;
      end
    end
  end

  // Collect a group of nodes for the next pass
  always_ff @(posedge clk) begin
    if (take_node) begin
      group_nodes[group_count[SLOT_SEL_W-1:0]] <= {word_base, word_bit};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || finish_drain) begin
      group_count <= '0;
    end else if (start_pass) begin
      group_count <= '0;
    end else if (take_node) begin
      group_count <= group_count + 1'b1;
    end
  end

  // Pass sequence: start the walks, wait for every bank and the bus, then flush the packer
  assign walks_done = ~|bank_drain_busy & ~|bank_rec_valid & ~rec_valid;
  assign start_pass = search_active & (pass_state == PASS_IDLE) & group_ready;
  assign finish_drain = search_active & (pass_state == PASS_IDLE) & search_done & (group_count == '0);

  always_ff @(posedge clk) begin
    if (start_pass) begin
      drain_last <= search_done;
      for (int slot = 0; slot < GROUP; slot++) begin
        drain_nodes[slot] <= group_nodes[slot];
        drain_node_valid[slot] <= (slot < int'(group_count));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_state <= PASS_IDLE;
      walk_count <= '0;
      drain_start <= 1'b0;
      pass_start <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      drain_start <= start_pass;
      pass_start <= start_pass;
      pass_end <= 1'b0;
      case (pass_state)
        PASS_IDLE: begin
          if (start_pass) begin
            pass_state <= PASS_WALK;
            walk_count <= 2'(WALK_WAIT);
          end
        end
        PASS_WALK: begin
          if (walk_count != '0) begin
            walk_count <= walk_count - 1'b1;
          end else if (walks_done) begin
            pass_state <= PASS_FLUSH;
            pass_end <= 1'b1;
            walk_count <= 2'(WALK_WAIT);
          end
        end
        PASS_FLUSH: begin
          if (walk_count != '0) begin
            walk_count <= walk_count - 1'b1;
          end else if (packer_done) begin
            pass_state <= PASS_IDLE;
          end
        end
        default: begin
          pass_state <= PASS_IDLE;
        end
      endcase
    end
  end

  // Step state: open, wait for every accepted update to retire, drain
  always_ff @(posedge clk) begin
    if (rst) begin
      step_state <= STEP_OPEN;
      retire_count <= '0;
      reopen <= 1'b0;
    end else begin
      reopen <= finish_drain;
      case (step_state)
        STEP_OPEN: begin
          retire_count <= '0;
          if (step_end) begin
            step_state <= STEP_RETIRE;
          end
        end
        STEP_RETIRE: begin
          // The empty flags of neighbouring units are not taken at one instant, so an update moving
          // between two of them can hide for a cycle; a run of empty cycles rules that out.
          if (!pipeline_empty) begin
            retire_count <= '0;
          end else if (retire_count == 3'(RETIRE_WAIT)) begin
            step_state <= STEP_DRAIN;
          end else begin
            retire_count <= retire_count + 1'b1;
          end
        end
        STEP_DRAIN: begin
          if (finish_drain) begin
            step_state <= STEP_OPEN;
          end
        end
        default: begin
          step_state <= STEP_OPEN;
        end
      endcase
    end
  end

  // Drain bus: round robin over the banks into one register
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_slot_of_bank
    always_comb begin
      bank_slot[bank] = '0;
      for (int slot = 0; slot < GROUP; slot++) begin
        if (drain_node_valid[slot] && drain_nodes[slot] == bank_rec_node[bank]) begin
          bank_slot[bank] = SLOT_SEL_W'(slot);
        end
      end
    end
  end

  always_comb begin
    grant_found = 1'b0;
    grant_index = '0;
    for (int offset = 0; offset < NUM_BANKS; offset++) begin
      if (!grant_found && bank_rec_valid[round_robin + ($clog2(NUM_BANKS))'(offset)]) begin
        grant_found = 1'b1;
        grant_index = round_robin + ($clog2(NUM_BANKS))'(offset);
      end
    end
  end

  assign bus_load = ~rec_valid | rec_ready;

  always_comb begin
    bank_rec_ready = '0;
    bank_rec_ready[grant_index] = grant_found & bus_load;
  end

  always_ff @(posedge clk) begin
    if (grant_found && bus_load) begin
      rec_data <= bank_rec_data[grant_index];
      rec_slot <= bank_slot[grant_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      round_robin <= '0;
    end else begin
      if (bus_load) begin
        rec_valid <= grant_found;
      end
      if (grant_found && bus_load) begin
        round_robin <= grant_index + 1'b1;
      end
    end
  end

  // Counters and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_total <= '0;
      steps <= '0;
      drain_cycles <= '0;
      drain_counter <= '0;
      reserved_flag <= 1'b0;
      accepted_since <= 1'b0;
      idle <= 1'b0;
    end else begin
      // Clear the old values and still count what arrives in the same cycle
      accepted_total <= (clear ? 32'd0 : accepted_total) + {29'd0, accepted_count};
      steps <= (clear ? 32'd0 : steps) + {31'd0, finish_drain};
      if (finish_drain) begin
        drain_cycles <= drain_counter;
      end else if (clear) begin
        drain_cycles <= '0;
      end
      reserved_flag <= (reserved_flag & ~clear) | reserved_id;
      if (step_state != STEP_DRAIN) begin
        drain_counter <= '0;
      end else begin
        drain_counter <= drain_counter + 1'b1;
      end
      if (finish_drain) begin
        accepted_since <= 1'b0;
      end else if (flit_accepted) begin
        accepted_since <= 1'b1;
      end
      idle <= (step_state == STEP_OPEN) & ~accepted_since & ~flit_accepted & ~step_end
            & pipeline_empty & staging_empty & egress_idle;
    end
  end

  assign step_closed = (step_state != STEP_OPEN);
  assign draining = (step_state == STEP_DRAIN);

endmodule
