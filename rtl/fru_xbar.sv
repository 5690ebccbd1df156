// Lane to bank crossbar

module fru_xbar
  import fru_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [NUM_LANES-1:0]                lane_valid,
  output logic [NUM_LANES-1:0]                lane_ready,
  input  logic [NUM_LANES-1:0][SLOT_W-1:0]    lane_slot,
  input  logic [NUM_LANES-1:0][BANK_W-1:0]    lane_bank,
  input  logic [NUM_LANES-1:0][INDEX_W-1:0]   lane_index,
  output logic [NUM_BANKS-1:0]                bank_valid,
  input  logic [NUM_BANKS-1:0]                bank_ready,
  output logic [NUM_BANKS-1:0][ID_W-1:0]      bank_id,
  output logic [NUM_BANKS-1:0][SUMS_W-1:0]    bank_force,
  output logic [NUM_BANKS-1:0][INDEX_W-1:0]   bank_index,
  input  logic [NUM_BANKS-1:0]                bypass_ready,
  output logic [NUM_BANKS-1:0]                bypass_valid,
  output logic [NUM_BANKS-1:0][ID_W-1:0]      bypass_id,
  output logic [NUM_BANKS-1:0][SUMS_W-1:0]    bypass_force,
  output logic [NUM_BANKS-1:0][INDEX_W-1:0]   bypass_index,
  output logic                                empty
);

  localparam int UPDATE_W = INDEX_W + ID_W + SUMS_W;
  localparam int CREDIT_W = $clog2(VOQ_DEPTH + 1);
  localparam int COUNT_W = $clog2(VOQ_DEPTH + 1);
  localparam int LANE_W = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;

  logic [NUM_LANES-1:0][NUM_BANKS-1:0][CREDIT_W-1:0] credit;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]               credit_return;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]               credit_full;
  logic [NUM_LANES-1:0]                              send;
  logic [NUM_LANES-1:0]                              bus_valid;
  logic [NUM_LANES-1:0][BANK_W-1:0]                  bus_bank;
  logic [NUM_LANES-1:0][UPDATE_W-1:0]                bus_update;

  // Lane side: send only with a credit for the target VOQ
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [NUM_BANKS-1:0] available;

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_available
      assign available[bank] = (credit[lane][bank] != '0) | credit_return[lane][bank];
    end

    assign lane_ready[lane] = available[lane_bank[lane]];
    assign send[lane] = lane_valid[lane] & lane_ready[lane];

    // Count credits per bank
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_credit
      logic taken;

      assign taken = send[lane] & (lane_bank[lane] == BANK_W'(bank));
      assign credit_full[lane][bank] = (credit[lane][bank] == CREDIT_W'(VOQ_DEPTH));

      always_ff @(posedge clk) begin
        if (rst) begin
          credit[lane][bank] <= CREDIT_W'(VOQ_DEPTH);
        end else if (taken != credit_return[lane][bank]) begin
          if (taken) begin
            credit[lane][bank] <= credit[lane][bank] - 1'b1;
          end else begin
            credit[lane][bank] <= credit[lane][bank] + 1'b1;
          end
        end
      end
    end

    // Bus pipeline register
    always_ff @(posedge clk) begin
      if (rst) begin
        bus_valid[lane] <= 1'b0;
      end else begin
        bus_valid[lane] <= send[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (send[lane]) begin
        bus_bank[lane] <= lane_bank[lane];
        bus_update[lane] <= {lane_index[lane], lane_slot[lane][SLOT_VALID_BIT-1:0]};
      end
    end
  end

  assign empty = &credit_full;

  // Bank side: one VOQ per lane, bypass when idle, round-robin arbiter
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [NUM_LANES-1:0]               arrive;
    logic [NUM_LANES-1:0]               bypass_take;
    logic [NUM_LANES-1:0]               request;
    logic [NUM_LANES-1:0]               grant;
    logic [NUM_LANES-1:0]               push;
    logic [NUM_LANES-1:0]               pop;
    logic [NUM_LANES-1:0][UPDATE_W-1:0] head;
    logic [UPDATE_W-1:0]                granted_update;
    logic [UPDATE_W-1:0]                bypass_update;
    logic [LANE_W-1:0]                  priority_lane;
    logic [LANE_W-1:0]                  granted_lane;
    logic                               queues_empty;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_arrive
      assign arrive[lane] = bus_valid[lane] & (bus_bank[lane] == BANK_W'(bank));
    end

    assign queues_empty = ~|request;

    // Pick the lowest arriving lane for the bypass
    always_comb begin
      bypass_take = '0;
      for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
        if (arrive[lane]) begin
          bypass_take = '0;
          bypass_take[lane] = bypass_ready[bank] & queues_empty;
        end
      end
    end

    assign push = arrive & ~bypass_take;
    assign pop = grant & {NUM_LANES{bank_ready[bank]}};

    // Virtual output queues
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_voq
      logic [UPDATE_W-1:0] entry [VOQ_DEPTH];
      logic [COUNT_W-1:0]  count;
      logic [COUNT_W-1:0]  write_position;

      assign request[lane] = (count != '0);
      assign head[lane] = entry[0];
      assign write_position = count - COUNT_W'(pop[lane]);

      always_ff @(posedge clk) begin
        if (rst) begin
          count <= '0;
        end else if (push[lane] != pop[lane]) begin
          if (push[lane]) begin
            count <= count + 1'b1;
          end else begin
            count <= count - 1'b1;
          end
        end
      end

      for (genvar position = 0; position < VOQ_DEPTH; position++) begin : g_entry
        always_ff @(posedge clk) begin
          if (push[lane] && write_position == COUNT_W'(position)) begin
            entry[position] <= bus_update[lane];
          end else if (pop[lane] && position + 1 < VOQ_DEPTH) begin
            entry[position] <= entry[(position + 1) % VOQ_DEPTH];
          end
        end
      end

      // Return the credit when the entry leaves
      always_ff @(posedge clk) begin
        if (rst) begin
          credit_return[lane][bank] <= 1'b0;
        end else begin
          credit_return[lane][bank] <= pop[lane] | bypass_take[lane];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(push[lane] && count == COUNT_W'(VOQ_DEPTH) && !pop[lane]))
            else $error("fru_xbar: VOQ of lane %0d bank %0d overflows", lane, bank);
        end
      end
    end

    // Round-robin grant starting at the priority lane
    always_comb begin
      grant = '0;
      granted_lane = priority_lane;
      for (int offset = NUM_LANES - 1; offset >= 0; offset--) begin
        logic [LANE_W-1:0] lane;
        lane = LANE_W'(priority_lane + LANE_W'(offset));
        if (request[lane]) begin
          grant = '0;
          grant[lane] = 1'b1;
          granted_lane = lane;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_lane <= '0;
      end else if (bank_valid[bank] && bank_ready[bank]) begin
        priority_lane <= LANE_W'(granted_lane + 1'b1);
      end
    end

    // Select the granted head and the bypass lane
    always_comb begin
      granted_update = '0;
      bypass_update = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        granted_update = granted_update | ({UPDATE_W{grant[lane]}} & head[lane]);
        bypass_update = bypass_update | ({UPDATE_W{bypass_take[lane]}} & bus_update[lane]);
      end
    end

    assign bank_valid[bank] = ~queues_empty;
    assign {bank_index[bank], bank_id[bank], bank_force[bank]} = granted_update;
    assign bypass_valid[bank] = |bypass_take;
    assign {bypass_index[bank], bypass_id[bank], bypass_force[bank]} = bypass_update;
  end

endmodule
