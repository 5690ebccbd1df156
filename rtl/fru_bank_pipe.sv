// Bank SRAM pipeline

module fru_bank_pipe
  import fru_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               issue_valid,
  output logic                               issue_take,
  input  logic [ID_W-1:0]                    issue_id,
  input  logic [SUMS_W-1:0]                  issue_sums,
  input  logic [INDEX_W-1:0]                 issue_index,
  input  logic                               window_quiet,
  output logic                               bypass_ready,
  input  logic                               bypass_valid,
  input  logic [ID_W-1:0]                    bypass_id,
  input  logic [SUMS_W-1:0]                  bypass_force,
  input  logic [INDEX_W-1:0]                 bypass_index,
  output logic                               sram_ce,
  output logic                               sram_we,
  output logic [INDEX_W-1:0]                 sram_addr,
  output logic [RECORD_W-1:0]                sram_wdata,
  input  logic [RECORD_W-1:0]                sram_rdata,
  input  logic                               init_start,
  output logic                               init_busy,
  input  logic                               drain_start,
  input  logic                               drain_last,
  input  logic [DRAIN_GROUP-1:0][NODE_W-1:0] drain_nodes,
  input  logic [DRAIN_GROUP-1:0]             drain_node_valid,
  output logic                               drain_busy,
  output logic                               rec_valid,
  input  logic                               rec_ready,
  output logic [SLOT_W-1:0]                  rec_data,
  output logic [NODE_W-1:0]                  rec_node,
  output logic                               alloc_valid,
  output logic [NODE_W-1:0]                  alloc_node,
  output logic                               collision,
  output logic                               drop,
  output logic                               saturation_event,
  output logic                               empty
);

  localparam int SIDE_DEPTH = 3;
  localparam int UPDATE_W = ID_W + SUMS_W;
  localparam int PTR_W = RECORD_W - RECORD_PTR_LSB;
  localparam int FREE_W = $clog2(BANK_ENTRIES - PRIMARY_ENTRIES) + 1;
  localparam logic [RECORD_W-1:0] EMPTY_RECORD = {{PTR_W{1'b0}}, EMPTY_ID, {SUMS_W{1'b0}}};

  // Request stage: the SRAM input register plus what travels with a read
  logic               q_valid;
  logic               q_drain;
  logic               q_primary;

  // Compare stage: read data is valid in this cycle
  logic               c_valid;
  logic               c_drain;
  logic [INDEX_W-1:0] c_addr;
  logic [ID_W-1:0]    c_id;
  logic [SUMS_W-1:0]  c_force;
  logic               c_primary;

  // Add stage
  logic                a_valid;
  logic                a_drain;
  logic [INDEX_W-1:0]  a_addr;
  logic [ID_W-1:0]     a_id;
  logic [SUMS_W-1:0]   a_force;
  logic                a_primary;
  logic [RECORD_W-1:0] a_record;
  logic                a_hit;
  logic                a_empty;
  logic                a_ptr_zero;
  logic                a_match;

  // Overflow writes waiting for a free slot
  logic [SIDE_DEPTH-1:0]  side_valid;
  logic [INDEX_W-1:0]     side_addr [SIDE_DEPTH];
  logic [UPDATE_W-1:0]    side_update [SIDE_DEPTH];
  logic [SIDE_DEPTH-1:0]  side_select;
  logic [SIDE_DEPTH-1:0]  side_slot;
  logic [SIDE_DEPTH-1:0]  side_forward;
  logic [UPDATE_W-1:0]    side_write_update;
  logic [INDEX_W-1:0]     side_write_addr;
  logic [UPDATE_W-1:0]    side_forward_update;
  logic                   side_any;
  logic [SIDE_DEPTH-1:0]  side_forward_hits_write;

  logic [FREE_W-1:0]  free_offset;
  logic               free_full;
  logic [INDEX_W-1:0] free_addr;

  logic               drain_walking;
  logic               drain_last_pass;
  logic [INDEX_W-1:0] drain_addr;
  logic               drain_in_flight;
  logic               drain_replay;
  logic [INDEX_W-1:0] init_addr;

  logic [UPDATE_W-1:0] record_held;
  logic                record_room;

  logic                init_write;
  logic                a_claim;
  logic                a_other;
  logic                a_link;
  logic                a_drop;
  logic                a_hop;
  logic                a_write;
  logic                a_action;
  logic [RECORD_W-1:0] a_out;
  logic [SUMS_W-1:0]   add_sums;
  logic [2:0]          add_event;
  logic [2:0]          link_event;
  logic                side_write;
  logic                drain_read;
  logic                bypass_read;

  logic                forward_add;
  logic                forward_request;
  logic [RECORD_W-1:0] record;
  logic                group_match;
  logic                drain_take;

  assign free_full = free_offset[FREE_W-1];
  assign free_addr = INDEX_W'(PRIMARY_ENTRIES) + INDEX_W'(free_offset);

  // Add the update or merged sum into the record
  for (genvar component = 0; component < 3; component++) begin : g_add
    logic [FORCE_W-1:0] stored;
    logic [FORCE_W-1:0] addend;

    assign stored = a_record[component*FORCE_W +: FORCE_W];
    assign addend = a_force[component*FORCE_W +: FORCE_W];
    assign add_sums[component*FORCE_W +: FORCE_W] = sat_add(stored, addend);
    assign add_event[component] = sat_event(stored, addend);

    // Judge a linked update as the add of zero and its operand, as the overflow write takes it unchanged
    assign link_event[component] = sat_event('0, addend);
  end

  // Outcome of the add stage
  assign a_claim = a_hit | a_empty;
  assign a_other = ~a_claim;
  assign a_link = a_valid & ~a_drain & a_other & a_ptr_zero & ~free_full;
  assign a_drop = a_valid & ~a_drain & a_other & a_ptr_zero & free_full;
  assign a_hop = a_valid & ~a_drain & a_other & ~a_ptr_zero;
  assign a_write = a_valid & (a_drain ? a_match : (a_claim | a_link));
  assign a_action = a_write | a_hop;

  always_comb begin
    if (a_drain) begin
      a_out = EMPTY_RECORD;
    end else if (a_claim) begin
      a_out = {a_record[RECORD_W-1:RECORD_PTR_LSB], a_id, add_sums};
    end else begin
      a_out = {PTR_W'(free_addr), a_record[RECORD_PTR_LSB-1:0]};
    end
  end

  // Choose the operation for the next SRAM cycle
  assign drain_in_flight = (q_valid & q_drain) | (c_valid & c_drain);
  assign init_write = init_busy;
  assign side_write = ~init_write & ~a_action & side_any;
  assign drain_read = ~init_write & ~a_action & ~side_any & drain_walking & ~drain_replay;
  assign bypass_read = ~init_write & ~a_action & ~side_any & ~drain_walking & bypass_valid & bypass_ready;
  // A bypass comes only while the window is empty, so the window's issue does not wait for it
  assign issue_take = ~init_write & ~a_action & ~side_any & ~drain_walking & issue_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      q_valid <= 1'b0;
    end else begin
      sram_ce <= init_write | a_action | side_write | drain_read | bypass_read | issue_take;
      sram_we <= init_write | a_write | side_write;
      q_valid <= ~init_write & (a_hop | drain_read | bypass_read | issue_take);
    end
  end

  always_ff @(posedge clk) begin
    if (init_write) begin
      sram_addr <= init_addr;
      sram_wdata <= EMPTY_RECORD;
    end else if (a_write) begin
      sram_addr <= a_addr;
      sram_wdata <= a_out;
    end else if (a_hop) begin
      sram_addr <= a_record[RECORD_W-1:RECORD_PTR_LSB];
      sram_wdata <= {{PTR_W{1'b0}}, a_id, a_force};
      q_drain <= 1'b0;
      q_primary <= 1'b0;
    end else if (side_write) begin
      sram_addr <= side_write_addr;
      sram_wdata <= {{PTR_W{1'b0}}, side_write_update};
    end else if (drain_read) begin
      sram_addr <= drain_addr;
      q_drain <= 1'b1;
    end else if (bypass_read) begin
      sram_addr <= bypass_index;
      sram_wdata <= {{PTR_W{1'b0}}, bypass_id, bypass_force};
      q_drain <= 1'b0;
      q_primary <= 1'b1;
    end else if (issue_take) begin
      sram_addr <= issue_index;
      sram_wdata <= {{PTR_W{1'b0}}, issue_id, issue_sums};
      q_drain <= 1'b0;
      q_primary <= 1'b1;
    end
  end

  // Move the read into the compare stage as the SRAM samples it
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= q_valid & ~drain_replay;
    end
  end

  always_ff @(posedge clk) begin
    c_drain <= q_drain;
    c_addr <= sram_addr;
    c_id <= sram_wdata[RECORD_ID_LSB +: ID_W];
    c_force <= sram_wdata[SUMS_W-1:0];
    c_primary <= q_primary;
  end

  // Take the newest pending record of the entry in place of the SRAM data
  assign forward_add = a_valid & a_write & (a_addr == c_addr);
  assign forward_request = sram_ce & sram_we & (sram_addr == c_addr);

  for (genvar side = 0; side < SIDE_DEPTH; side++) begin : g_side_forward
    assign side_forward[side] = side_valid[side] & (side_addr[side] == c_addr);
  end

  always_comb begin
    side_forward_update = '0;
    for (int side = 0; side < SIDE_DEPTH; side++) begin
      side_forward_update = side_forward_update | ({UPDATE_W{side_forward[side]}} & side_update[side]);
    end
  end

  always_comb begin
    if (forward_add) begin
      record = a_out;
    end else if (forward_request) begin
      record = sram_wdata;
    end else if (|side_forward) begin
      record = {{PTR_W{1'b0}}, side_forward_update};
    end else begin
      record = sram_rdata;
    end
  end

  // Home node of the record in the drain group
  // A drain read takes the SRAM data without forwarding: the walk starts with no write pending, and its own
  // clearing writes go to entries it has already passed.
  always_comb begin
    group_match = 1'b0;
    for (int node = 0; node < DRAIN_GROUP; node++) begin
      group_match = group_match | (drain_node_valid[node] & (drain_nodes[node] == sram_rdata[RECORD_ID_LSB+LOCAL_W +: NODE_W]));
    end
  end

  assign drain_take = group_match & (sram_rdata[RECORD_ID_LSB +: ID_W] != EMPTY_ID);

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_drain <= c_drain;
    a_addr <= c_addr;
    a_id <= c_id;
    a_force <= c_force;
    a_primary <= c_primary;
    a_record <= record;
    a_hit <= (record[RECORD_ID_LSB +: ID_W] == c_id);
    a_empty <= (record[RECORD_ID_LSB +: ID_W] == EMPTY_ID);
    a_ptr_zero <= (record[RECORD_W-1:RECORD_PTR_LSB] == '0);
    a_match <= drain_take & ~drain_replay;
  end

  // Overflow writes: allocate on a link, write in the next free slot
  always_comb begin
    side_select = '0;
    side_slot = '0;
    for (int side = SIDE_DEPTH - 1; side >= 0; side--) begin
      if (side_valid[side]) begin
        side_select = '0;
        side_select[side] = 1'b1;
      end else begin
        side_slot = '0;
        side_slot[side] = 1'b1;
      end
    end
  end

  always_comb begin
    side_write_update = '0;
    side_write_addr = '0;
    for (int side = 0; side < SIDE_DEPTH; side++) begin
      side_write_update = side_write_update | ({UPDATE_W{side_select[side]}} & side_update[side]);
      side_write_addr = side_write_addr | ({INDEX_W{side_select[side]}} & side_addr[side]);
    end
  end

  assign side_any = |side_valid;

  // No new operation starts while an overflow write waits, and the two or fewer in flight leave a free slot
  // within three cycles, before any later read of the new entry can write it back.
  for (genvar side = 0; side < SIDE_DEPTH; side++) begin : g_side_order
    assign side_forward_hits_write[side] = side_valid[side] & (side_addr[side] == a_addr);
  end

  for (genvar side = 0; side < SIDE_DEPTH; side++) begin : g_side
    always_ff @(posedge clk) begin
      if (rst) begin
        side_valid[side] <= 1'b0;
      end else if (a_link && side_slot[side]) begin
        side_valid[side] <= 1'b1;
      end else if (side_write && side_select[side]) begin
        side_valid[side] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (a_link && side_slot[side]) begin
        side_addr[side] <= free_addr;
        side_update[side] <= {a_id, a_force};
      end
    end
  end

  // Free pointer of the overflow region
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      free_offset <= '0;
    end else if (drain_read && drain_addr == INDEX_W'(BANK_ENTRIES - 1) && drain_last_pass) begin
      free_offset <= '0;
    end else if (a_link) begin
      free_offset <= free_offset + 1'b1;
    end
  end

  // Initialization walk
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b0;
      init_addr <= '0;
    end else if (init_start) begin
      init_busy <= 1'b1;
      init_addr <= '0;
    end else if (init_write) begin
      init_addr <= init_addr + 1'b1;
      if (init_addr == INDEX_W'(BANK_ENTRIES - 1)) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Drain walk
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_walking <= 1'b0;
      drain_last_pass <= 1'b0;
      drain_addr <= '0;
    end else if (drain_start) begin
      drain_walking <= 1'b1;
      drain_last_pass <= drain_last;
      drain_addr <= '0;
    end else if (drain_replay) begin
      drain_walking <= 1'b1;
      drain_addr <= c_addr;
    end else if (drain_read) begin
      drain_addr <= drain_addr + 1'b1;
      if (drain_addr == INDEX_W'(BANK_ENTRIES - 1)) begin
        drain_walking <= 1'b0;
      end
    end
  end

  // Record register toward the drain bus
  // A record that finds the register still full is not taken: the walk goes back to its entry and the read
  // behind it is dropped, so the walk stalls while the drain bus does not take the records.
  assign record_room = ~rec_valid;
  assign drain_replay = c_valid & c_drain & drain_take & ~record_room;
  assign rec_data = {1'b1, record_held};
  assign rec_node = record_held[UPDATE_W-1 -: NODE_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (c_valid && c_drain && drain_take && record_room) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // Load every drain read while the register is free, so that the group compare gates only the valid bit
  always_ff @(posedge clk) begin
    if (c_valid && c_drain && record_room) begin
      record_held <= sram_rdata[UPDATE_W-1:0];
    end
  end

  assign drain_busy = drain_walking | drain_in_flight | (a_valid & a_drain) | rec_valid;

  // A bypass read may start only when no older operation can claim its SRAM cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_ready <= 1'b0;
    end else begin
      bypass_ready <= window_quiet & ~c_valid & ~a_valid & ~side_any & ~init_busy & ~init_start & ~drain_busy & ~drain_start;
    end
  end

  // Events toward the counters and the presence map
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
      collision <= 1'b0;
      drop <= 1'b0;
      saturation_event <= 1'b0;
    end else begin
      alloc_valid <= a_valid & ~a_drain & ((a_empty & ~a_hit) | a_link);
      collision <= a_valid & ~a_drain & a_primary & a_other;
      drop <= a_drop;
      saturation_event <= (a_valid & ~a_drain & a_claim & (|add_event)) | (a_link & (|link_event));
    end
  end

  always_ff @(posedge clk) begin
    alloc_node <= a_id[ID_W-1 -: NODE_W];
  end

  assign empty = ~q_valid & ~c_valid & ~a_valid & ~side_any & ~sram_ce;

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bypass_valid && bypass_ready) || bypass_read)
        else $error("fru_bank_pipe: bypass update refused");
      assert (!(bypass_read && issue_take))
        else $error("fru_bank_pipe: bypass and window issue in one cycle");
      assert (!a_link || side_slot != '0)
        else $error("fru_bank_pipe: no room for an overflow write");
      assert (!a_write || (side_forward_hits_write == '0))
        else $error("fru_bank_pipe: write to entry %0d overtakes its pending overflow write", a_addr);
      assert (!a_hop || a_record[RECORD_W-1:RECORD_PTR_LSB] >= PTR_W'(PRIMARY_ENTRIES))
        else $error("fru_bank_pipe: chain pointer %0d into the primary region", a_record[RECORD_W-1:RECORD_PTR_LSB]);
      assert (!(init_start || drain_start) || (!q_valid && !c_valid && !a_valid && !side_any && !drain_busy && !init_busy))
        else $error("fru_bank_pipe: init or drain started while busy");
      assert (!(drain_walking || drain_in_flight) || !(q_valid && !q_drain) && !(c_valid && !c_drain))
        else $error("fru_bank_pipe: update in the pipeline during a drain walk");
    end
  end

endmodule
