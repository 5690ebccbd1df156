// Bank merge window

module fru_bank_window
  import fru_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               hold,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [ID_W-1:0]    in_id,
  input  logic [SUMS_W-1:0]  in_force,
  input  logic [INDEX_W-1:0] in_index,
  output logic               issue_valid,
  input  logic               issue_take,
  output logic [ID_W-1:0]    issue_id,
  output logic [SUMS_W-1:0]  issue_sums,
  output logic [INDEX_W-1:0] issue_index,
  output logic               empty,
  output logic               arrival,
  output logic               saturation_event
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int FILL_W = $clog2(DEPTH + 1);

  // Arrival register
  logic               arrival_valid;
  logic [ID_W-1:0]    arrival_id;
  logic [SUMS_W-1:0]  arrival_force;
  logic [INDEX_W-1:0] arrival_index;

  // Merge register: the arrival with its compare result and the sums it adds to
  logic               merge_valid;
  logic [ID_W-1:0]    merge_id;
  logic [SUMS_W-1:0]  merge_force;
  logic [INDEX_W-1:0] merge_index;
  logic [DEPTH-1:0]   merge_hit;
  logic [SUMS_W-1:0]  merge_base;
  logic               merge_use_last;
  logic [SUMS_W-1:0]  last_sums;

  // Window entries, allocated at the tail and issued from the head
  logic [DEPTH-1:0]     entry_valid;
  logic [ID_W-1:0]      entry_id [DEPTH];
  logic [INDEX_W-1:0]   entry_index [DEPTH];
  logic [SUMS_W-1:0]    entry_sums [DEPTH];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [FILL_W-1:0]    fill;

  logic               window_empty;
  logic               window_full;
  logic               merging;
  logic               head_blocked;
  logic               head_issue;
  logic               direct_issue;
  logic               allocate;
  logic               merge_leaves;
  logic               arrival_moves;
  logic               in_fire;
  logic [DEPTH-1:0]   leaving;
  logic [DEPTH-1:0]   match;
  logic [DEPTH-1:0]   tail_onehot;
  logic [DEPTH-1:0]   hit_next;
  logic [SUMS_W-1:0]  base_next;
  logic               use_last_next;
  logic [SUMS_W-1:0]  base;
  logic [SUMS_W-1:0]  merge_sums;
  logic [2:0]         merge_event;

  assign window_empty = (fill == '0);
  assign window_full = (fill == FILL_W'(DEPTH));

  // Decide what the update in the merge register does this cycle
  assign merging = merge_valid & (|merge_hit);
  assign head_blocked = merging & merge_hit[head];
  assign issue_valid = window_empty ? (merge_valid & ~merging) : (entry_valid[head] & ~head_blocked);
  assign head_issue = issue_take & ~window_empty;
  assign direct_issue = issue_take & window_empty;
  assign allocate = merge_valid & ~merging & ~direct_issue & (~window_full | head_issue);
  assign merge_leaves = merging | direct_issue | allocate;
  assign arrival_moves = arrival_valid & (~merge_valid | merge_leaves);
  assign in_ready = ~hold & (~arrival_valid | arrival_moves);
  assign in_fire = in_valid & in_ready;
  assign empty = ~arrival_valid & ~merge_valid & window_empty;
  assign arrival = in_fire;

  // Issue from the head, or straight from the merge register when the window is empty
  always_comb begin
    if (window_empty) begin
      issue_id = merge_id;
      issue_sums = merge_force;
      issue_index = merge_index;
    end else begin
      issue_id = entry_id[head];
      issue_sums = entry_sums[head];
      issue_index = entry_index[head];
    end
  end

  // Arrival register
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else if (in_fire) begin
      arrival_valid <= 1'b1;
    end else if (arrival_moves) begin
      arrival_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire) begin
      arrival_id <= in_id;
      arrival_force <= in_force;
      arrival_index <= in_index;
    end
  end

  // Compare the arrival with the entries that stay
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign leaving[entry] = head_issue & (head == POINTER_W'(entry));
    assign match[entry] = entry_valid[entry] & ~leaving[entry] & (entry_id[entry] == arrival_id);
    assign tail_onehot[entry] = (tail == POINTER_W'(entry));
  end

  // An arrival right behind a new atom's update merges into the entry that update takes
  assign hit_next = (allocate && merge_id == arrival_id) ? tail_onehot : match;

  // Select the sums to add to now, so that the merge cycle holds only the adder. An entry that takes the
  // update ahead at this edge passes on that update's force. An entry that the update ahead merges into
  // passes on the adder result through last_sums.
  assign use_last_next = merging & ((merge_hit & match) != '0);

  always_comb begin
    base_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (allocate && tail_onehot[entry]) begin
        base_next = base_next | ({SUMS_W{hit_next[entry]}} & merge_force);
      end else begin
        base_next = base_next | ({SUMS_W{hit_next[entry]}} & entry_sums[entry]);
      end
    end
  end

  // Merge register
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else if (arrival_moves) begin
      merge_valid <= 1'b1;
    end else if (merge_leaves) begin
      merge_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_moves) begin
      merge_id <= arrival_id;
      merge_force <= arrival_force;
      merge_index <= arrival_index;
      merge_hit <= hit_next;
      merge_base <= base_next;
      merge_use_last <= use_last_next;
    end
  end

  // Add the update into its entry
  assign base = merge_use_last ? last_sums : merge_base;

  for (genvar component = 0; component < 3; component++) begin : g_merge
    logic [FORCE_W-1:0] held;
    logic [FORCE_W-1:0] force_value;

    assign held = base[component*FORCE_W +: FORCE_W];
    assign force_value = merge_force[component*FORCE_W +: FORCE_W];
    assign merge_sums[component*FORCE_W +: FORCE_W] = sat_add(held, force_value);
    assign merge_event[component] = sat_event(held, force_value);
  end

  always_ff @(posedge clk) begin
    last_sums <= merge_sums;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      saturation_event <= 1'b0;
    end else begin
      saturation_event <= merging & (|merge_event);
    end
  end

  // Entry updates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic allocate_here;

    assign allocate_here = allocate & tail_onehot[entry];

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[entry] <= 1'b0;
      end else if (allocate_here) begin
        entry_valid[entry] <= 1'b1;
      end else if (leaving[entry]) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        entry_id[entry] <= merge_id;
        entry_index[entry] <= merge_index;
        entry_sums[entry] <= merge_force;
      end else if (merging && merge_hit[entry]) begin
        entry_sums[entry] <= merge_sums;
      end
    end
  end

  // Ring pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
    end else begin
      if (head_issue) begin
        head <= (head == POINTER_W'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (allocate) begin
        tail <= (tail == POINTER_W'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (allocate && !head_issue) begin
        fill <= fill + 1'b1;
      end else if (head_issue && !allocate) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(merge_hit) || !merge_valid)
        else $error("fru_bank_window: update hits several entries");
      assert (!merging || (entry_valid & merge_hit) == merge_hit)
        else $error("fru_bank_window: merge into an empty entry");
      assert (!issue_take || issue_valid)
        else $error("fru_bank_window: issue taken without a valid entry");
      assert (!(head_issue && merging && merge_hit[head]))
        else $error("fru_bank_window: head issued while being merged");
    end
  end

endmodule
