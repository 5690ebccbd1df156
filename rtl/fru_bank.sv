// Accumulator bank

module fru_bank
  import fru_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               in_valid,
  output logic                               in_ready,
  input  logic [ID_W-1:0]                    in_id,
  input  logic [SUMS_W-1:0]                  in_force,
  input  logic [INDEX_W-1:0]                 in_index,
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
  output logic                               empty,
  input  logic                               clear,
  output logic [31:0]                        collisions,
  output logic [31:0]                        dropped,
  output logic [31:0]                        saturations,
  output logic                               overflow_flag,
  output logic                               saturated_flag
);

  logic               issue_valid;
  logic               issue_take;
  logic [ID_W-1:0]    issue_id;
  logic [SUMS_W-1:0]  issue_sums;
  logic [INDEX_W-1:0] issue_index;
  logic               window_empty;
  logic               window_arrival;
  logic               window_sat_event;
  logic               pipe_empty;
  logic               collision;
  logic               drop;
  logic               pipe_sat_event;

  // Merge window
  fru_bank_window u_window (
    .clk             (clk),
    .rst             (rst),
    .hold            (init_busy | drain_busy),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_id           (in_id),
    .in_force        (in_force),
    .in_index        (in_index),
    .issue_valid     (issue_valid),
    .issue_take      (issue_take),
    .issue_id        (issue_id),
    .issue_sums      (issue_sums),
    .issue_index     (issue_index),
    .empty           (window_empty),
    .arrival         (window_arrival),
    .saturation_event (window_sat_event)
  );

  // SRAM pipeline
  fru_bank_pipe u_pipe (
    .clk              (clk),
    .rst              (rst),
    .issue_valid      (issue_valid),
    .issue_take       (issue_take),
    .issue_id         (issue_id),
    .issue_sums       (issue_sums),
    .issue_index      (issue_index),
    .window_quiet     (window_empty & ~window_arrival),
    .bypass_ready     (bypass_ready),
    .bypass_valid     (bypass_valid),
    .bypass_id        (bypass_id),
    .bypass_force     (bypass_force),
    .bypass_index     (bypass_index),
    .sram_ce          (sram_ce),
    .sram_we          (sram_we),
    .sram_addr        (sram_addr),
    .sram_wdata       (sram_wdata),
    .sram_rdata       (sram_rdata),
    .init_start       (init_start),
    .init_busy        (init_busy),
    .drain_start      (drain_start),
    .drain_last       (drain_last),
    .drain_nodes      (drain_nodes),
    .drain_node_valid (drain_node_valid),
    .drain_busy       (drain_busy),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .rec_node         (rec_node),
    .alloc_valid      (alloc_valid),
    .alloc_node       (alloc_node),
    .collision        (collision),
    .drop             (drop),
    .saturation_event (pipe_sat_event),
    .empty            (pipe_empty)
  );

  assign empty = window_empty & pipe_empty;

  // Counters and sticky flags
  fru_bank_counter u_collisions (
    .clk   (clk),
    .rst   (rst),
    .clear (clear),
    .step  ({1'b0, collision}),
    .count (collisions)
  );

  fru_bank_counter u_dropped (
    .clk   (clk),
    .rst   (rst),
    .clear (clear),
    .step  ({1'b0, drop}),
    .count (dropped)
  );

  fru_bank_counter u_saturations (
    .clk   (clk),
    .rst   (rst),
    .clear (clear),
    .step  (2'(window_sat_event) + 2'(pipe_sat_event)),
    .count (saturations)
  );

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      overflow_flag <= 1'b0;
      saturated_flag <= 1'b0;
    end else begin
      overflow_flag <= overflow_flag | drop;
      saturated_flag <= saturated_flag | window_sat_event | pipe_sat_event;
    end
  end

  // Every update offered here must hash to this bank
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!in_valid || hash_bank(in_id) == BANK_W'(BANK))
        else $error("fru_bank %0d: update for atom %h arrived at the wrong bank", BANK, in_id);
      assert (!bypass_valid || hash_bank(bypass_id) == BANK_W'(BANK))
        else $error("fru_bank %0d: bypass update for atom %h arrived at the wrong bank", BANK, bypass_id);
      assert (!in_valid || hash_index(in_id) == in_index)
        else $error("fru_bank %0d: atom %h arrived with index %0d", BANK, in_id, in_index);
    end
  end

endmodule
