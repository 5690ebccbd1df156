// Bank merge window

module fru_bank_window
  import fru_pkg::*;
#(
  parameter int COUNT_W = 8
)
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
  output logic [2:0]         issue_saturated,
  output logic [COUNT_W-1:0] issue_count,
  output logic [INDEX_W-1:0] issue_index,
  output logic               empty,
  output logic               arrival,
  output logic               saturation_event
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam logic [COUNT_W-1:0] MERGE_LIMIT = {COUNT_W{1'b1}} - 1'b1;

  // Arrival register
  logic               arrival_valid;
  logic [ID_W-1:0]    arrival_id;
  logic [SUMS_W-1:0]  arrival_force;
  logic [INDEX_W-1:0] arrival_index;
  logic [DEPTH-1:0]   arrival_hit;

  // Window entries, allocated at the tail and issued from the head
  logic [DEPTH-1:0]               entry_valid;
  logic [ID_W-1:0]                entry_id [DEPTH];
  logic [INDEX_W-1:0]             entry_index [DEPTH];
  logic [SUMS_W-1:0]              entry_sums [DEPTH];
  logic [2:0]                     entry_saturated [DEPTH];
  logic [COUNT_W-1:0]             entry_count [DEPTH];
  logic [POINTER_W-1:0]           head;
  logic [POINTER_W-1:0]           tail;
  logic [FILL_W-1:0]              fill;

  logic               window_empty;
  logic               window_full;
  logic               merge;
  logic               head_blocked;
  logic               head_issue;
  logic               direct_issue;
  logic               allocate;
  logic               arrival_leaves;
  logic               in_fire;
  logic [DEPTH-1:0]   match;
  logic [DEPTH-1:0]   hit_next;
  logic [DEPTH-1:0]   tail_onehot;
  logic [SUMS_W-1:0]  merge_base;
  logic [SUMS_W-1:0]  merge_sums;
  logic [2:0]         merge_event;

  assign window_empty = (fill == '0);
  assign window_full = (fill == FILL_W'(DEPTH));

  // Decide what the arrival does this cycle
  assign merge = arrival_valid & (|arrival_hit);
  assign head_blocked = merge & arrival_hit[head];
  assign issue_valid = window_empty ? (arrival_valid & ~merge) : (entry_valid[head] & ~head_blocked);
  assign head_issue = issue_take & ~window_empty;
  assign direct_issue = issue_take & window_empty;
  assign allocate = arrival_valid & ~merge & ~direct_issue & (~window_full | head_issue);
  assign arrival_leaves = merge | direct_issue | allocate;
  assign in_ready = ~hold & (~arrival_valid | arrival_leaves);
  assign in_fire = in_valid & in_ready;
  assign empty = ~arrival_valid & window_empty;
  assign arrival = in_fire;

  // Issue from the head, or straight from the arrival when the window is empty
  always_comb begin
    if (window_empty) begin
      issue_id = arrival_id;
      issue_sums = arrival_force;
      issue_saturated = '0;
      issue_count = COUNT_W'(1);
      issue_index = arrival_index;
    end else begin
      issue_id = entry_id[head];
      issue_sums = entry_sums[head];
      issue_saturated = entry_saturated[head];
      issue_count = entry_count[head];
      issue_index = entry_index[head];
    end
  end

  // Compare the offered update with the entries that stay
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    logic leaving;
    assign leaving = head_issue & (head == POINTER_W'(entry));
    assign match[entry] = entry_valid[entry] & ~leaving & (entry_id[entry] == in_id) & (entry_count[entry] < MERGE_LIMIT);
    assign tail_onehot[entry] = (tail == POINTER_W'(entry));
  end

  // An update right behind a new atom's arrival merges into the entry that arrival takes
  assign hit_next = (allocate && arrival_id == in_id) ? tail_onehot : match;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else if (in_fire) begin
      arrival_valid <= 1'b1;
    end else if (arrival_leaves) begin
      arrival_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire) begin
      arrival_id <= in_id;
      arrival_force <= in_force;
      arrival_index <= in_index;
      arrival_hit <= hit_next;
    end
  end

  // Add the arrival into its entry
  always_comb begin
    merge_base = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      merge_base = merge_base | ({SUMS_W{arrival_hit[entry]}} & entry_sums[entry]);
    end
  end

  for (genvar component = 0; component < 3; component++) begin : g_merge
    logic [FORCE_W-1:0] base;
    logic [FORCE_W-1:0] force_value;

    assign base = merge_base[component*FORCE_W +: FORCE_W];
    assign force_value = arrival_force[component*FORCE_W +: FORCE_W];
    assign merge_sums[component*FORCE_W +: FORCE_W] = sat_add(base, force_value);
    assign merge_event[component] = sat_event(base, force_value);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      saturation_event <= 1'b0;
    end else begin
      saturation_event <= merge & (|merge_event);
    end
  end

  // Entry updates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic merge_here;
    logic allocate_here;
    logic issue_here;

    assign merge_here = merge & arrival_hit[entry];
    assign allocate_here = allocate & tail_onehot[entry];
    assign issue_here = head_issue & (head == POINTER_W'(entry));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[entry] <= 1'b0;
      end else if (allocate_here) begin
        entry_valid[entry] <= 1'b1;
      end else if (issue_here) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        entry_id[entry] <= arrival_id;
        entry_index[entry] <= arrival_index;
        entry_sums[entry] <= arrival_force;
        entry_saturated[entry] <= '0;
        entry_count[entry] <= COUNT_W'(1);
      end else if (merge_here) begin
        entry_sums[entry] <= merge_sums;
        entry_saturated[entry] <= entry_saturated[entry] | merge_event;
        entry_count[entry] <= entry_count[entry] + 1'b1;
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
      assert ($onehot0(arrival_hit) || !arrival_valid)
        else $error("fru_bank_window: arrival hits several entries");
      assert (!merge || (entry_valid & arrival_hit) == arrival_hit)
        else $error("fru_bank_window: merge into an empty entry");
      assert (!issue_take || issue_valid)
        else $error("fru_bank_window: issue taken without a valid entry");
      assert (!(head_issue && merge && arrival_hit[head]))
        else $error("fru_bank_window: head issued while being merged");
    end
  end

endmodule
