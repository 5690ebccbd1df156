// Force return unit testbench

`timescale 1ns/1ps

module fru_tb;

  // Sizes and codes
  localparam int NUM_BANKS = 8;
  localparam int PRIMARY_ENTRIES = 192;
  localparam int OVERFLOW_ENTRIES = 64;
  localparam int BANK_ENTRIES = 256;
  localparam int DRAIN_GROUP = fru_pkg::DRAIN_GROUP;
  localparam int CREDITS_RESET = 8;
  localparam int END_OF_STEP_BIT = 484;
  localparam int LAST_BIT = 493;
  localparam logic [23:0] EMPTY_ID = 24'hFFFFFF;
  localparam logic [31:0] CLAMP_POS = 32'h7FFF_FFFF;
  localparam logic [31:0] CLAMP_NEG = 32'h8000_0000;
  localparam logic [127:0] EMPTY_RECORD = {8'h00, 24'hFFFFFF, 96'h0};
  localparam logic [31:0] ID_VALUE = 32'h4652_5501;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_ACCEPTED = 12'h010;
  localparam logic [11:0] REG_STEPS = 12'h014;
  localparam logic [11:0] REG_DRAIN_CYCLES = 12'h018;
  localparam logic [11:0] REG_BIST_RESULT = 12'h01C;
  localparam logic [11:0] REG_COLLISIONS = 12'h020;
  localparam logic [11:0] REG_DROPPED = 12'h040;
  localparam logic [11:0] REG_SATURATIONS = 12'h060;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_INTEST = 4'b1010;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         ingress_valid;
  logic         ingress_ready;
  logic [511:0] ingress_data;
  logic         egress_valid;
  logic [511:0] egress_data;
  logic         egress_credit;
  logic         s_axi_aclk;
  logic         s_axi_aresetn;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  fru dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_credit(egress_credit),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string       test_name = "";
  int unsigned seed = 1;
  real         period_ns = 1.111;
  longint      cycle = 0;
  longint      max_cycles = 300000;
  int          errors = 0;
  bit          mon_on = 1'b0;

  function automatic void error(input string message);
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors, run stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      error(message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Pseudo-random numbers of the bench's own, so that a run repeats whatever the simulator seeds
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // Hash of the specification
  function automatic int bank_of(input logic [23:0] id);
    return (int'(id[14:0]) + int'(id[23:15])) % NUM_BANKS;
  endfunction

  function automatic int index_of(input logic [23:0] id);
    int key;
    key = int'(id[14:0]) / NUM_BANKS + 7 * int'(id[23:15]);
    return key % PRIMARY_ENTRIES;
  endfunction

  function automatic int home_of(input logic [23:0] id);
    return int'(id[23:15]);
  endfunction

  // Atom on a given bank and primary entry; each way is another atom on the same entry
  function automatic logic [23:0] atom_at(input int home, input int bank, input int index, input int way);
    int residue;
    int key_low;
    int local_id;
    residue = (((bank - home) % NUM_BANKS) + NUM_BANKS) % NUM_BANKS;
    key_low = (((index - 7 * home) % PRIMARY_ENTRIES) + PRIMARY_ENTRIES) % PRIMARY_ENTRIES;
    local_id = NUM_BANKS * (key_low + PRIMARY_ENTRIES * way) + residue;
    return {9'(home), 15'(local_id)};
  endfunction

  // Saturating addition of the specification
  function automatic logic [31:0] sat_add(input logic [31:0] a, input logic [31:0] b);
    longint exact;
    if (a == CLAMP_POS || a == CLAMP_NEG) begin
      return a;
    end
    exact = longint'($signed(a)) + longint'($signed(b));
    if (exact > 64'sh7FFF_FFFF) begin
      return CLAMP_POS;
    end
    if (exact < -64'sh8000_0000) begin
      return CLAMP_NEG;
    end
    return exact[31:0];
  endfunction

  function automatic bit sat_event(input logic [31:0] a, input logic [31:0] b);
    longint exact;
    if (a == CLAMP_POS || a == CLAMP_NEG) begin
      return 1'b1;
    end
    exact = longint'($signed(a)) + longint'($signed(b));
    return exact > 64'sh7FFF_FFFF || exact < -64'sh8000_0000;
  endfunction

  function automatic logic [120:0] make_slot(input logic [23:0] id, input logic [31:0] fx,
                                             input logic [31:0] fy, input logic [31:0] fz);
    return {1'b1, id, fz, fy, fx};
  endfunction

  // Scoreboard
  typedef struct packed {
    logic [63:0] exact_x;
    logic [63:0] exact_y;
    logic [63:0] exact_z;
    logic [31:0] model_x;
    logic [31:0] model_y;
    logic [31:0] model_z;
    logic        model_saturated;
    logic        ordered;
    logic        optional;
    logic        received;
    logic [15:0] updates;
  } atom_t;

  localparam int MAX_STEPS = 256;

  atom_t       atoms [int unsigned];
  bit          optional_ids [int unsigned];
  logic [95:0] expected_file_sums [int unsigned];
  int          node_expected [int unsigned];
  int          node_received [int unsigned];
  int          node_flits [int unsigned];
  bit          node_last [int unsigned];
  int          node_pass [int unsigned];

  int          tx_step = 0;
  int          queued_steps = 0;
  int          rx_step = 0;
  int          rx_max_pass = 0;
  int          step_expected [MAX_STEPS];
  int          step_received [MAX_STEPS];
  int          step_updates [MAX_STEPS];
  int          step_optional_keep [MAX_STEPS];
  int          step_flits [MAX_STEPS];
  longint      step_first_accept [MAX_STEPS];
  longint      step_end_accept [MAX_STEPS];
  longint      step_done_cycle [MAX_STEPS];
  logic [7:0]  step_sat_banks [MAX_STEPS];
  int          model_sat_events [NUM_BANKS];
  bit          ordered_mode = 1'b0;
  bit          use_expected_file = 1'b0;
  int          optional_keep_next = 0;
  longint      accepted_updates = 0;
  longint      accepted_flits = 0;
  longint      last_accept_cycle = 0;
  longint      egress_flits = 0;
  longint      last_egress_cycle = 0;

  function automatic int unsigned atom_key(input int step, input logic [23:0] id);
    return {8'(step), id};
  endfunction

  function automatic int unsigned node_key(input int step, input int node);
    return {15'h0, 8'(step), 9'(node)};
  endfunction

  function automatic void clear_step(input int step);
    int s;
    s = step % MAX_STEPS;
    step_expected[s] = 0;
    step_received[s] = 0;
    step_updates[s] = 0;
    step_optional_keep[s] = 0;
    step_flits[s] = 0;
    step_first_accept[s] = -1;
    step_end_accept[s] = -1;
    step_done_cycle[s] = -1;
    step_sat_banks[s] = 8'h00;
  endfunction

  // Drop every expectation, as a core reset does
  function automatic void flush_scoreboard();
    atoms.delete();
    node_expected.delete();
    node_received.delete();
    node_flits.delete();
    node_last.delete();
    node_pass.delete();
    tx_step = 0;
    rx_step = 0;
    rx_max_pass = 0;
    queued_steps = 0;
    for (int i = 0; i < tx_data.size(); i++) begin
      if (tx_data[i][END_OF_STEP_BIT]) begin
        queued_steps++;
      end
    end
    accepted_updates = 0;
    clear_step(0);
    for (int b = 0; b < NUM_BANKS; b++) begin
      model_sat_events[b] = 0;
    end
  endfunction

  // Add one update to the expectation of the open step
  function automatic void expect_update(input logic [120:0] slot);
    logic [23:0]  id;
    int unsigned  key;
    int unsigned  nkey;
    atom_t        atom;
    logic [31:0]  force_x;
    logic [31:0]  force_y;
    logic [31:0]  force_z;
    bit           event_seen;
    int           s;
    s = tx_step % MAX_STEPS;
    id = slot[119:96];
    force_x = slot[31:0];
    force_y = slot[63:32];
    force_z = slot[95:64];
    if (id == EMPTY_ID) begin
      return;
    end
    accepted_updates++;
    step_updates[s]++;
    key = atom_key(tx_step, id);
    nkey = node_key(tx_step, home_of(id));
    if (!atoms.exists(key)) begin
      atom = '0;
      atom.optional = optional_ids.exists(id);
      atom.ordered = ordered_mode;
      atoms[key] = atom;
      if (!atom.optional) begin
        step_expected[s]++;
      end
      if (!node_expected.exists(nkey)) begin
        node_expected[nkey] = 0;
        node_received[nkey] = 0;
        node_flits[nkey] = 0;
        node_last[nkey] = 1'b0;
      end
      node_expected[nkey]++;
    end
    atom = atoms[key];
    event_seen = sat_event(atom.model_x, force_x) || sat_event(atom.model_y, force_y) ||
                 sat_event(atom.model_z, force_z);
    atom.exact_x = atom.exact_x + {{32{force_x[31]}}, force_x};
    atom.exact_y = atom.exact_y + {{32{force_y[31]}}, force_y};
    atom.exact_z = atom.exact_z + {{32{force_z[31]}}, force_z};
    atom.model_x = sat_add(atom.model_x, force_x);
    atom.model_y = sat_add(atom.model_y, force_y);
    atom.model_z = sat_add(atom.model_z, force_z);
    atom.updates++;
    if (event_seen) begin
      atom.model_saturated = 1'b1;
      model_sat_events[bank_of(id)]++;
    end
    if (!ordered_mode) begin
      atom.ordered = 1'b0;
    end
    atoms[key] = atom;
  endfunction

  // Close the open step: number its passes
  function automatic void end_step();
    int s;
    int position;
    s = tx_step % MAX_STEPS;
    step_expected[s] += optional_keep_next;
    step_optional_keep[s] = optional_keep_next;
    optional_keep_next = 0;
    position = 0;
    for (int node = 0; node < 512; node++) begin
      if (node_expected.exists(node_key(tx_step, node))) begin
        node_pass[node_key(tx_step, node)] = position / DRAIN_GROUP;
        position++;
      end
    end
    step_end_accept[s] = cycle;
    tx_step++;
    clear_step(tx_step);
    advance_rx_step();
  endfunction

  function automatic void accept_flit(input logic [511:0] flit);
    int s;
    s = tx_step % MAX_STEPS;
    accepted_flits++;
    last_accept_cycle = cycle;
    if (step_first_accept[s] < 0) begin
      step_first_accept[s] = cycle;
    end
    for (int k = 0; k < 4; k++) begin
      if (flit[121 * k + 120]) begin
        expect_update(flit[121 * k +: 121]);
      end
    end
    if (flit[END_OF_STEP_BIT]) begin
      end_step();
    end
  endfunction

  // Retire every finished step in order
  function automatic void advance_rx_step();
    int s;
    while (rx_step < tx_step && step_received[rx_step % MAX_STEPS] == step_expected[rx_step % MAX_STEPS]) begin
      s = rx_step % MAX_STEPS;
      step_done_cycle[s] = cycle;
      finish_rx_step(rx_step);
      rx_step++;
      rx_max_pass = 0;
    end
  endfunction

  function automatic void finish_rx_step(input int step);
    int unsigned key;
    atom_t atom;
    for (int node = 0; node < 512; node++) begin
      key = node_key(step, node);
      if (node_expected.exists(key) && node_received[key] > 0 && !node_last[key]) begin
        error($sformatf("step %0d: node %0d never got a flit with the last bit", step, node));
      end
    end
    if (use_expected_file) begin
      foreach (expected_file_sums[id]) begin
        key = atom_key(step, 24'(id));
        if (!atoms.exists(key)) begin
          error($sformatf("expected file names atom %06h that no accepted update carried", id));
        end else begin
          atom = atoms[key];
          if ({atom.exact_z[31:0], atom.exact_y[31:0], atom.exact_x[31:0]} != expected_file_sums[id]) begin
            error($sformatf("expected file disagrees with the accepted updates on atom %06h", id));
          end
        end
      end
    end
  endfunction

  // Accept a component as the exact sum, or as a clamp when its bank's flag must be set
  function automatic bit component_ok(input logic [31:0] got, input logic [63:0] exact, input logic [31:0] model,
                                      input bit ordered, input int step, input int bank);
    bit fits;
    fits = $signed(exact) <= 64'sh7FFF_FFFF && $signed(exact) >= -64'sh8000_0000;
    if (ordered) begin
      if (got != model) begin
        return 1'b0;
      end
      if (got != exact[31:0] || !fits) begin
        step_sat_banks[step % MAX_STEPS][bank] = 1'b1;
      end
      return 1'b1;
    end
    if (fits && got == exact[31:0]) begin
      return 1'b1;
    end
    if (got == CLAMP_POS || got == CLAMP_NEG) begin
      step_sat_banks[step % MAX_STEPS][bank] = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check one egress flit against the oldest unfinished step
  function automatic void check_flit(input logic [511:0] flit);
    int          node;
    bit          last;
    int          count;
    bit          gap;
    int unsigned nkey;
    int unsigned key;
    logic [120:0] slot;
    logic [23:0] id;
    atom_t       atom;
    int          s;
    egress_flits++;
    last_egress_cycle = cycle;
    node = int'(flit[492:484]);
    last = flit[LAST_BIT];
    if (flit[511:494] != '0) begin
      error($sformatf("egress flit has nonzero bits 511:494 (%05h)", flit[511:494]));
    end
    if (rx_step >= tx_step) begin
      error($sformatf("egress flit for node %0d while no ended step is waiting for records", node));
      return;
    end
    s = rx_step % MAX_STEPS;
    step_flits[s]++;
    count = 0;
    gap = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (flit[121 * k + 120]) begin
        count++;
        if (gap) begin
          error($sformatf("egress flit for node %0d has slot %0d valid after an empty slot", node, k));
        end
      end else begin
        gap = 1'b1;
      end
    end
    if (count == 0) begin
      error($sformatf("egress flit for node %0d holds no record", node));
    end
    nkey = node_key(rx_step, node);
    if (!node_expected.exists(nkey)) begin
      error($sformatf("step %0d: egress flit for node %0d, which has no atom in the step", rx_step, node));
      return;
    end
    if (node_last[nkey]) begin
      error($sformatf("step %0d: egress flit for node %0d after its last flit", rx_step, node));
    end
    if (node_pass[nkey] < rx_max_pass) begin
      error($sformatf("step %0d: flit of node %0d (pass %0d) after a flit of pass %0d", rx_step, node,
                      node_pass[nkey], rx_max_pass));
    end else begin
      rx_max_pass = node_pass[nkey];
    end
    node_flits[nkey]++;
    if (!last && count != 4) begin
      error($sformatf("step %0d: flit to node %0d without the last bit holds %0d records", rx_step, node, count));
    end
    for (int k = 0; k < 4; k++) begin
      slot = flit[121 * k +: 121];
      if (!slot[120]) begin
        continue;
      end
      id = slot[119:96];
      key = atom_key(rx_step, id);
      if (home_of(id) != node) begin
        error($sformatf("step %0d: record of atom %06h in a flit to node %0d", rx_step, id, node));
        continue;
      end
      if (!atoms.exists(key)) begin
        error($sformatf("step %0d: record of atom %06h, which got no update", rx_step, id));
        continue;
      end
      atom = atoms[key];
      if (atom.received) begin
        error($sformatf("step %0d: atom %06h sent twice", rx_step, id));
        continue;
      end
      atom.received = 1'b1;
      atoms[key] = atom;
      step_received[s]++;
      node_received[nkey]++;
      if (!component_ok(slot[31:0], atom.exact_x, atom.model_x, atom.ordered, rx_step, bank_of(id)) ||
          !component_ok(slot[63:32], atom.exact_y, atom.model_y, atom.ordered, rx_step, bank_of(id)) ||
          !component_ok(slot[95:64], atom.exact_z, atom.model_z, atom.ordered, rx_step, bank_of(id))) begin
        error($sformatf("step %0d: atom %06h sums %08h %08h %08h, expected %08h %08h %08h (clamped %08h %08h %08h)",
                        rx_step, id, slot[31:0], slot[63:32], slot[95:64], atom.exact_x[31:0], atom.exact_y[31:0],
                        atom.exact_z[31:0], atom.model_x, atom.model_y, atom.model_z));
      end
      if (use_expected_file) begin
        if (!expected_file_sums.exists(id)) begin
          error($sformatf("atom %06h is not in the expected file", id));
        end else if (slot[95:0] != expected_file_sums[id]) begin
          error($sformatf("atom %06h sums %024h, expected file has %024h", id, slot[95:0],
                          expected_file_sums[id]));
        end
      end
    end
    if (last) begin
      node_last[nkey] = 1'b1;
      if (step_optional_keep[s] == 0 && node_received[nkey] != node_expected[nkey]) begin
        error($sformatf("step %0d: last bit to node %0d after %0d of its %0d records", rx_step, node,
                        node_received[nkey], node_expected[nkey]));
      end
      if (step_optional_keep[s] == 0 && node_flits[nkey] != (node_expected[nkey] + 3) / 4) begin
        error($sformatf("step %0d: node %0d took %0d flits for %0d records", rx_step, node, node_flits[nkey],
                        node_expected[nkey]));
      end
    end else if (step_optional_keep[s] == 0 && node_received[nkey] == node_expected[nkey]) begin
      error($sformatf("step %0d: node %0d has all %0d records but its last flit lacks the last bit", rx_step,
                      node, node_expected[nkey]));
    end
    advance_rx_step();
  endfunction

  // Credit model of the receiver
  logic [5:0] current_credit_init = 6'(CREDITS_RESET);
  int     credit_init = CREDITS_RESET;
  longint credits_sent = 0;
  longint credits_returned_1 = 0;
  longint credits_returned_2 = 0;
  longint credit_due [$];
  bit     credit_hold = 1'b0;
  int     credit_delay_min = 0;
  int     credit_delay_max = 0;

  function automatic void reset_credit_model();
    credits_sent = 0;
    credits_returned_1 = 0;
    credits_returned_2 = 0;
    credit_due.delete();
  endfunction

  // Reset and isolation state seen at the ports
  int  rst_low_edges = 0;
  int  rst_high_edges = 0;
  int  axi_reset_low_edges = 0;
  bit  iso_expected = 1'b0;
  bit  in_fire_last = 1'b0;
  bit  eos_taken_last = 1'b0;
  longint bank_writes_at_release = 0;

  // Core clock monitor: every value is sampled just before the edge, as a receiving register sees it
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > max_cycles) begin
      error($sformatf("watchdog: %0d cycles passed", max_cycles));
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
    end
    if (mon_on) begin
      if (!rst_n) begin
        if (rst_low_edges == 1) begin
          flush_scoreboard();
        end
        reset_credit_model();
        credit_init = current_credit_init;
        if (rst_low_edges >= 3 && ingress_ready) begin
          error($sformatf("ingress_ready high %0d edges into core reset", rst_low_edges));
        end
        if (rst_low_edges >= 4 && egress_valid) begin
          error($sformatf("egress_valid high %0d edges into core reset", rst_low_edges));
        end
      end else if (rst_high_edges <= 3) begin
        reset_credit_model();
        credit_init = current_credit_init;
        if (ingress_ready || egress_valid) begin
          error("ingress_ready or egress_valid high while the core leaves reset");
        end
      end else begin
        if (rst_high_edges <= 258 && ingress_ready) begin
          error($sformatf("ingress_ready high %0d edges after core reset, before the banks can be initialized",
                          rst_high_edges));
        end
        if (eos_taken_last && ingress_ready) begin
          error("ingress_ready high in the cycle after an end-of-step flit was taken");
        end
        eos_taken_last = 1'b0;
        if (ingress_valid && ingress_ready) begin
          eos_taken_last = ingress_data[END_OF_STEP_BIT];
          accept_flit(ingress_data);
        end
        if (egress_valid) begin
          credits_sent++;
          if (credits_sent > credit_init + credits_returned_2) begin
            error($sformatf("egress flit without a credit (sent %0d, credits %0d + %0d returned)", credits_sent,
                            credit_init, credits_returned_2));
          end
          check_flit(egress_data);
          credit_due.push_back(cycle + longint'(rand_range(credit_delay_min, credit_delay_max)));
        end
        credits_returned_2 = credits_returned_1;
        if (egress_credit) begin
          credits_returned_1++;
        end
      end
      if (iso_expected) begin
        if (ingress_ready) begin
          error("ingress_ready high while isolated");
        end
        if (egress_valid || egress_data != '0) begin
          error("egress output not at its reset value while isolated");
        end
      end
    end
    in_fire_last = ingress_valid && ingress_ready;
  end

  // AXI clock monitor
  longint aw_count = 0;
  longint w_count = 0;
  longint b_count = 0;
  longint ar_count = 0;
  longint r_count = 0;
  logic [31:0] r_data_last = '0;
  logic [1:0]  r_resp_last = '0;
  logic [1:0]  b_resp_last = '0;
  bit          r_stall = 1'b0;
  logic [31:0] r_stall_data = '0;
  bit          b_stall = 1'b0;

  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      axi_reset_low_edges++;
    end else begin
      axi_reset_low_edges = 0;
    end
    if (mon_on) begin
      if (!s_axi_aresetn) begin
        if (axi_reset_low_edges >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid ||
                                         s_axi_rvalid)) begin
          error($sformatf("AXI handshake output high %0d edges into its reset", axi_reset_low_edges));
        end
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        r_stall = 1'b0;
        b_stall = 1'b0;
      end else begin
        if (r_stall && (!s_axi_rvalid || s_axi_rdata != r_stall_data)) begin
          error("AXI read response changed before it was taken");
        end
        if (b_stall && !s_axi_bvalid) begin
          error("AXI write response dropped before it was taken");
        end
        if (s_axi_awvalid && s_axi_awready) begin
          aw_count++;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_count++;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          ar_count++;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          b_count++;
          b_resp_last = s_axi_bresp;
          if (b_count > aw_count || b_count > w_count) begin
            error("AXI write response without a write");
          end
        end
        if (s_axi_rvalid && s_axi_rready) begin
          r_count++;
          r_data_last = s_axi_rdata;
          r_resp_last = s_axi_rresp;
          if (r_count > ar_count) begin
            error("AXI read response without a read");
          end
        end
        if (!s_axi_rvalid && (s_axi_rdata != '0 || s_axi_rresp != '0)) begin
          error("s_axi_rdata or s_axi_rresp not 0 while s_axi_rvalid is low");
        end
        if (!s_axi_bvalid && s_axi_bresp != '0) begin
          error("s_axi_bresp not 0 while s_axi_bvalid is low");
        end
        r_stall = s_axi_rvalid && !s_axi_rready;
        r_stall_data = s_axi_rdata;
        b_stall = s_axi_bvalid && !s_axi_bready;
      end
      if (iso_expected && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid ||
                           s_axi_rdata != '0 || s_axi_bresp != '0 || s_axi_rresp != '0)) begin
        error("AXI output not at its reset value while isolated");
      end
    end
  end

  // Clocks: s_axi_aclk rises on every other clk rising edge, tck runs at an unrelated phase
  real clk_high_ns = 0.556;
  real clk_low_ns = 0.555;

  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    #(clk_low_ns);
    forever begin
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    tap_tck = 1'b0;
    #13.7;
    forever begin
      tap_tck = 1'b1;
      #20.0;
      tap_tck = 1'b0;
      #20.0;
    end
  end

  // Ingress driver: offers the queued flits in order and holds each until it is taken
  logic [511:0] tx_data [$];
  int           tx_gap [$];
  bit           tx_flush = 1'b0;
  longint       tx_taken = 0;

  initial begin
    ingress_valid = 1'b0;
    ingress_data = '0;
    forever begin
      @(negedge clk);
      if (ingress_valid && in_fire_last) begin
        void'(tx_data.pop_front());
        void'(tx_gap.pop_front());
        tx_taken++;
        ingress_valid = 1'b0;
      end
      if (tx_flush) begin
        tx_data.delete();
        tx_gap.delete();
        ingress_valid = 1'b0;
        tx_flush = 1'b0;
      end
      if (!ingress_valid && tx_data.size() > 0) begin
        if (tx_gap[0] > 0) begin
          tx_gap[0] = tx_gap[0] - 1;
        end else begin
          ingress_valid = 1'b1;
          ingress_data = tx_data[0];
        end
      end
    end
  end

  // Egress credit driver: one credit a cycle at most
  int credit_release = 0;
  int credit_force = 0;

  initial begin
    egress_credit = 1'b0;
    forever begin
      @(negedge clk);
      egress_credit = 1'b0;
      if (credit_force > 0) begin
        egress_credit = 1'b1;
        credit_force--;
      end else if ((!credit_hold || credit_release > 0) && credit_due.size() > 0 && rst_n) begin
        if (credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          egress_credit = 1'b1;
          if (credit_hold) begin
            credit_release--;
          end
        end
      end
    end
  end

  // Slots not yet packed into a flit
  logic [120:0] pending_slots [$];

  // Waiting
  localparam int WAIT_TX_EMPTY = 0;
  localparam int WAIT_READY = 1;
  localparam int WAIT_STEP_DONE = 2;
  localparam int WAIT_TAKEN = 3;
  localparam int WAIT_STEP_FLITS = 4;

  int wait_flits = 0;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // AXI master; the tick is the clk falling edge inside the high phase of s_axi_aclk
  task automatic axi_tick();
    do begin
      @(negedge clk);
    end while (s_axi_aclk !== 1'b1);
  endtask

  // AXI read and write engines: one process each, so that the protocol code exists once
  int          read_request = 0;
  int          read_served = 0;
  logic [11:0] read_address = '0;
  int          read_timeout = 3000;
  logic [31:0] read_data = '0;
  logic [1:0]  read_resp = '0;
  int          write_request = 0;
  int          write_served = 0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  int          write_address_delay = 0;
  int          write_data_delay = 0;
  int          write_timeout = 3000;
  logic [1:0]  write_resp = '0;

  initial begin
    forever begin
      @(negedge clk);
      if (read_request != read_served) begin
        read_engine();
        read_served = read_request;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (write_request != write_served) begin
        write_engine();
        write_served = write_request;
      end
    end
  end

  task automatic read_engine();
    longint ar_before;
    longint r_before;
    int waited;
    ar_before = ar_count;
    r_before = r_count;
    read_data = 'x;
    read_resp = 'x;
    axi_tick();
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (ar_count == ar_before && waited <= read_timeout) begin
      axi_tick();
      waited++;
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    while (r_count == r_before && waited <= read_timeout) begin
      axi_tick();
      waited++;
    end
    if (waited > read_timeout) begin
      error($sformatf("AXI read of %03h did not complete", read_address));
    end else begin
      read_data = r_data_last;
      read_resp = r_resp_last;
    end
  endtask

  task automatic write_engine();
    longint aw_before;
    longint w_before;
    longint b_before;
    int waited;
    int waited_data;
    aw_before = aw_count;
    w_before = w_count;
    b_before = b_count;
    waited = 0;
    waited_data = 0;
    write_resp = 'x;
    axi_tick();
    fork
      begin
        repeat (write_address_delay) axi_tick();
        s_axi_awaddr = write_address;
        s_axi_awvalid = 1'b1;
        while (aw_count == aw_before && waited <= write_timeout) begin
          axi_tick();
          waited++;
        end
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
      end
      begin
        repeat (write_data_delay) axi_tick();
        s_axi_wdata = write_data;
        s_axi_wstrb = write_strobe;
        s_axi_wvalid = 1'b1;
        while (w_count == w_before && waited_data <= write_timeout) begin
          axi_tick();
          waited_data++;
        end
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
      end
    join
    while (b_count == b_before && waited <= write_timeout) begin
      axi_tick();
      waited++;
    end
    if (waited > write_timeout || waited_data > write_timeout) begin
      error($sformatf("AXI write of %03h did not complete", write_address));
    end else begin
      write_resp = b_resp_last;
      if (write_address == REG_CTRL && write_resp == RESP_OKAY && write_strobe[0]) begin
        current_credit_init = write_data[5:0];
      end
    end
  endtask

  // TAP engine: TMS and TDI change on the falling edge of tck, TDO is sampled there as well
  localparam int TAP_IR = 0;
  localparam int TAP_DR = 1;
  localparam int TAP_POLL = 2;
  localparam int TAP_TMS_RESET = 3;
  localparam int TAP_TRST = 4;
  localparam int TAP_IDLE = 5;
  localparam int TAP_IR_PAUSED = 6;
  localparam int TAP_DR_PAUSED = 7;
  localparam int TAP_DR_SKIP = 8;

  longint      tap_update_cycle = 0;
  longint      tap_capture_cycle = 0;
  logic [3:0]  tap_ir_now = IR_BYPASS;
  int          tap_request = 0;
  int          tap_served = 0;
  int          tap_command = 0;
  logic [31:0] tap_data_in = '0;
  int          tap_length = 0;
  real         tap_low_ns = 0.0;
  bit          tap_check_capture = 1'b1;
  logic [31:0] tap_data_out = '0;
  int          tap_polls = 0;
  longint      tap_done_cycle = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (tap_request != tap_served) begin
        case (tap_command)
          TAP_IR: tap_ir_engine();
          TAP_DR: tap_dr_engine();
          TAP_POLL: tap_poll_engine();
          TAP_TMS_RESET: tap_tms_reset_engine();
          TAP_TRST: tap_trst_engine();
          TAP_IR_PAUSED: tap_ir_paused_engine();
          TAP_DR_PAUSED: tap_dr_paused_engine();
          TAP_DR_SKIP: tap_dr_skip_engine();
          default: tap_idle_engine();
        endcase
        tap_served = tap_request;
      end
    end
  end

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tdo = tap_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  function automatic bit isolating(input logic [3:0] code);
    return code == IR_INTEST || code == IR_MBIST_START || code == IR_MBIST_STATUS;
  endfunction

  // Stay in Run-Test/Idle, checking that TDO rests at 0
  task automatic tap_idle_engine();
    logic tdo;
    repeat (tap_length) begin
      tap_step(1'b0, 1'b0, tdo);
      if (tdo !== 1'b0 && tap_trst_n) begin
        error("tap_tdo not 0 in Run-Test/Idle");
      end
    end
  endtask

  // Instruction scan from Run-Test/Idle; the instruction changes on the edge leaving Update-IR
  task automatic tap_ir_engine();
    logic tdo;
    logic [3:0] captured;
    iso_expected = 1'b0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, tap_data_in[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    @(posedge tap_tck);
    tap_update_cycle = cycle;
    tap_ir_now = tap_data_in[3:0];
    if (tap_check_capture && captured !== 4'b0001) begin
      error($sformatf("IR capture shifted out %b, expected 0001", captured));
    end
    if (isolating(tap_ir_now)) begin
      wait_cycles(11);
      iso_expected = 1'b1;
    end
  endtask

  task automatic tap_dr_engine();
    logic tdo;
    tap_data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    @(posedge tap_tck);
    tap_capture_cycle = cycle;
    for (int i = 0; i < tap_length; i++) begin
      tap_step(i == tap_length - 1, tap_data_in[i], tap_data_out[i]);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    @(posedge tap_tck);
  endtask

  // Capture MBIST_STATUS repeatedly through Update-DR and Select-DR-Scan until DONE or REFUSED
  task automatic tap_poll_engine();
    logic tdo;
    logic [15:0] status;
    bit done;
    done = 1'b0;
    tap_polls = 0;
    tap_done_cycle = -1;
    status = '0;
    tap_step(1'b1, 1'b0, tdo);
    while (!done) begin
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      @(posedge tap_tck);
      tap_capture_cycle = cycle;
      for (int i = 0; i < 16; i++) begin
        tap_step(i == 15, 1'b0, status[i]);
      end
      tap_polls++;
      if (status[10] || status[12]) begin
        done = 1'b1;
        tap_done_cycle = tap_capture_cycle;
      end else if (!status[11]) begin
        error($sformatf("MBIST_STATUS %04h shows neither RUNNING, DONE nor REFUSED", status));
      end
      if (tap_polls >= tap_length) begin
        done = 1'b1;
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(done ? 1'b0 : 1'b1, 1'b0, tdo);
    end
    @(posedge tap_tck);
    tap_data_out = {16'h0, status};
  endtask

  // Step from Exit1 through Pause (held two cycles) and Exit2 back to Shift, checking that TDO rests at 0
  task automatic tap_pause_resume();
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (tdo !== 1'b0) begin
      error("tap_tdo not 0 in Pause");
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Instruction scan with a pause after two bits
  task automatic tap_ir_paused_engine();
    logic tdo;
    logic [3:0] captured;
    iso_expected = 1'b0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, tap_data_in[i], captured[i]);
      if (i == 1) begin
        tap_pause_resume();
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    @(posedge tap_tck);
    tap_update_cycle = cycle;
    tap_ir_now = tap_data_in[3:0];
    if (captured !== 4'b0001) begin
      error($sformatf("paused IR capture shifted out %b, expected 0001", captured));
    end
    if (isolating(tap_ir_now)) begin
      wait_cycles(11);
      iso_expected = 1'b1;
    end
  endtask

  // Data scan with a pause after half the bits
  task automatic tap_dr_paused_engine();
    logic tdo;
    tap_data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < tap_length; i++) begin
      tap_step(i == tap_length / 2 - 1 || i == tap_length - 1, tap_data_in[i], tap_data_out[i]);
      if (i == tap_length / 2 - 1) begin
        tap_pause_resume();
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    @(posedge tap_tck);
  endtask

  // Capture-DR straight to Exit1-DR, then Pause-DR, Exit2-DR and Update-DR without shifting
  task automatic tap_dr_skip_engine();
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (tdo !== 1'b0) begin
      error("tap_tdo not 0 in Pause-DR");
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    @(posedge tap_tck);
  endtask

  task automatic tap_tms_reset_engine();
    logic tdo;
    iso_expected = 1'b0;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    @(posedge tap_tck);
    tap_ir_now = IR_BYPASS;
  endtask

  // Pulse tap_trst_n between tck edges; the first rising edge after it leaves Test-Logic-Reset
  task automatic tap_trst_engine();
    @(negedge tap_tck);
    #7.1;
    iso_expected = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    #(tap_low_ns);
    if (tap_tdo !== 1'b0) begin
      error("tap_tdo not 0 during tap_trst_n");
    end
    tap_trst_n = 1'b1;
    tap_ir_now = IR_BYPASS;
    @(negedge tap_tck);
    tap_tms = 1'b0;
    @(posedge tap_tck);
  endtask

  // Flits taken before the current burst
  longint tx_base = 0;

  // Ingress reopening after an end-of-step flit, for the drain figure
  longint drain_open_cycle = 0;
  int     drain_state = 0;

  always @(negedge clk) begin
    if (mon_on && rst_n) begin
      if (tx_step > 0 && last_accept_cycle == cycle &&
          step_end_accept[(tx_step - 1) % MAX_STEPS] == last_accept_cycle) begin
        drain_state = 1;
      end else if (drain_state == 1 && !ingress_ready) begin
        drain_state = 2;
      end else if (drain_state == 2 && ingress_ready) begin
        drain_state = 0;
        drain_open_cycle = cycle;
      end
    end
  end

  // Workload files
  logic [511:0] workload_flits [0:8191];
  logic [123:0] workload_expected [0:4095];

  // Test sequences
  // They sit in a class because Verilator inlines module tasks at every call, which turned the sequences into
  // one function that took minutes to compile; class methods stay separate functions.
  class fru_sequence;

    task automatic queue_flit(input logic [511:0] flit, input int gap);
      tx_data.push_back(flit);
      tx_gap.push_back(gap);
    endtask

    task automatic queue_slots(input bit end_of_step, input int gap);
      logic [511:0] flit;
      flit = '0;
      for (int k = 0; k < 4 && pending_slots.size() > 0; k++) begin
        flit[121 * k +: 121] = pending_slots.pop_front();
      end
      flit[END_OF_STEP_BIT] = end_of_step;
      if (end_of_step) begin
        queued_steps++;
      end
      queue_flit(flit, gap);
    endtask

    task automatic queue_update(input logic [23:0] id, input logic [31:0] fx, input logic [31:0] fy,
                                input logic [31:0] fz);
      pending_slots.push_back(make_slot(id, fx, fy, fz));
      if (pending_slots.size() == 4) begin
        queue_slots(1'b0, 0);
      end
    endtask

    task automatic queue_end_step(input int gap);
      queue_slots(1'b1, gap);
      while (pending_slots.size() > 0) begin
        error("queue_end_step left slots behind");
        void'(pending_slots.pop_front());
      end
    endtask

    function automatic logic [31:0] small_force();
      return 32'(rand_range(-200000, 200000));
    endfunction

    function automatic bit condition_met(input int kind, input int argument);
      case (kind)
        WAIT_TX_EMPTY: return tx_data.size() == 0 && !ingress_valid;
        WAIT_READY: return ingress_ready;
        WAIT_STEP_DONE: return rx_step > argument;
        WAIT_TAKEN: return tx_taken - tx_base >= longint'(argument);
        WAIT_STEP_FLITS: return step_flits[argument % MAX_STEPS] >= wait_flits || rx_step > argument;
        default: return 1'b1;
      endcase
    endfunction

    function automatic string condition_text(input int kind, input int argument, input int timeout);
      case (kind)
        WAIT_TX_EMPTY: return $sformatf("ingress did not take %0d queued flits in %0d cycles", tx_data.size(), timeout);
        WAIT_READY: return $sformatf("ingress_ready stayed low for %0d cycles", timeout);
        WAIT_STEP_DONE: return $sformatf("step %0d: %0d of %0d atoms came back in %0d cycles", argument,
                                         step_received[argument % MAX_STEPS], step_expected[argument % MAX_STEPS],
                                         timeout);
        WAIT_TAKEN: return $sformatf("only %0d of %0d flits taken in %0d cycles", tx_taken - tx_base, argument,
                                     timeout);
        WAIT_STEP_FLITS: return $sformatf("step %0d: only %0d of %0d flits left in %0d cycles", argument,
                                          step_flits[argument % MAX_STEPS], wait_flits, timeout);
        default: return "";
      endcase
    endfunction

    task automatic wait_for(input int kind, input int argument, input int timeout);
      int waited;
      waited = 0;
      while (!condition_met(kind, argument)) begin
        @(negedge clk);
        waited++;
        if (waited > timeout) begin
          error(condition_text(kind, argument, timeout));
          break;
        end
      end
    endtask

    task automatic wait_tx_empty(input int timeout);
      wait_for(WAIT_TX_EMPTY, 0, timeout);
    endtask

    task automatic wait_ready(input int timeout);
      wait_for(WAIT_READY, 0, timeout);
    endtask

    task automatic wait_step_done(input int step, input int timeout);
      wait_for(WAIT_STEP_DONE, step, timeout);
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                            input int timeout = 3000);
      while (read_served != read_request) begin
        @(negedge clk);
      end
      read_address = addr;
      read_timeout = timeout;
      read_request++;
      while (read_served != read_request) begin
        @(negedge clk);
      end
      data = read_data;
      resp = read_resp;
      check_read_fields(addr, data, resp);
    endtask

    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] resp, input int address_delay = 0, input int data_delay = 0,
                             input int timeout = 3000);
      while (write_served != write_request) begin
        @(negedge clk);
      end
      write_address = addr;
      write_data = data;
      write_strobe = strobe;
      write_address_delay = address_delay;
      write_data_delay = data_delay;
      write_timeout = timeout;
      write_request++;
      while (write_served != write_request) begin
        @(negedge clk);
      end
      resp = write_resp;
    endtask

    // Bits that read 0 in every register, and core reads during reset
    function automatic void check_read_fields(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] resp);
      logic [31:0] zero_mask;
      if (resp != RESP_OKAY && resp != RESP_SLVERR) begin
        error($sformatf("read of %03h answered %0d", addr, resp));
      end
      if (resp == RESP_SLVERR && data != '0) begin
        error($sformatf("read of %03h answered SLVERR with data %08h", addr, data));
      end
      case (addr & 12'hFFC)
        REG_CTRL: zero_mask = 32'hFFFF_FEC0;
        REG_STATUS: zero_mask = 32'hFFC0_8030;
        REG_ERROR: zero_mask = 32'hFFFE_0000;
        REG_BIST_RESULT: zero_mask = 32'hFFFC_FC00;
        default: zero_mask = 32'h0;
      endcase
      if ((data & zero_mask) != '0) begin
        error($sformatf("read of %03h gave %08h, with bits that must read 0 set", addr, data));
      end
      if (!rst_n && rst_low_edges > 4 && addr >= REG_STATUS && addr < 12'h080 && resp != RESP_SLVERR) begin
        error($sformatf("read of core register %03h during core reset answered OKAY", addr));
      end
    endfunction

    function automatic void expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                        input logic [31:0] data, input logic [1:0] resp, input string what);
      if (resp !== RESP_OKAY) begin
        error($sformatf("%s: read of %03h gave response %0d", what, addr, resp));
      end else if ((data & mask) !== (value & mask)) begin
        error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
      end
    endfunction

    task automatic read_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                               input string what);
      logic [31:0] data;
      logic [1:0] resp;
      axi_read(addr, data, resp);
      expect_read(addr, mask, value, data, resp, what);
    endtask

    task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      axi_read(addr, data, resp);
      expect_read(addr, 32'h0, 32'h0, data, resp, "register read");
    endtask

    function automatic void expect_okay(input logic [11:0] addr, input logic [1:0] resp);
      if (resp !== RESP_OKAY) begin
        error($sformatf("write of %03h gave response %0d", addr, resp));
      end
    endfunction

    task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
      logic [1:0] resp;
      axi_write(addr, data, 4'hF, resp);
      expect_okay(addr, resp);
    endtask

    task automatic clear_counters();
      write_reg(REG_CTRL, {23'h0, 1'b1, 2'b00, current_credit_init});
      accepted_updates = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        model_sat_events[b] = 0;
      end
    endtask

    task automatic tap_run(input int command);
      tap_command = command;
      tap_request++;
      while (tap_served != tap_request) begin
        @(negedge clk);
      end
    endtask

    task automatic tap_idle(input int count);
      tap_length = count;
      tap_run(TAP_IDLE);
    endtask

    task automatic tap_ir(input logic [3:0] code, input bit check_capture = 1'b1);
      tap_data_in = {28'h0, code};
      tap_check_capture = check_capture;
      tap_run(TAP_IR);
    endtask

    task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
      tap_length = length;
      tap_data_in = data_in;
      tap_run(TAP_DR);
      data_out = tap_data_out;
    endtask

    task automatic tap_poll_status(input int max_polls, output logic [15:0] status, output int polls,
                                   output longint capture_cycle);
      tap_length = max_polls;
      tap_run(TAP_POLL);
      status = tap_data_out[15:0];
      polls = tap_polls;
      capture_cycle = tap_done_cycle;
    endtask

    task automatic tap_ir_paused(input logic [3:0] code);
      tap_data_in = {28'h0, code};
      tap_run(TAP_IR_PAUSED);
    endtask

    task automatic tap_dr_paused(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
      tap_length = length;
      tap_data_in = data_in;
      tap_run(TAP_DR_PAUSED);
      data_out = tap_data_out;
    endtask

    task automatic tap_dr_skip();
      tap_run(TAP_DR_SKIP);
    endtask

    task automatic tap_reset_by_tms();
      tap_run(TAP_TMS_RESET);
    endtask

    task automatic tap_reset_by_trst(input real low_ns);
      tap_low_ns = low_ns;
      tap_run(TAP_TRST);
    endtask

    task automatic read_bist_status(output logic [15:0] status);
      logic [31:0] data;
      tap_dr(16, 32'h0, data);
      status = data[15:0];
    endtask

    // Resets
    task automatic power_on();
      rst_n = 1'b0;
      s_axi_aresetn = 1'b0;
      tap_trst_n = 1'b0;
      tap_tms = 1'b1;
      tap_tdi = 1'b0;
      scan_en = 1'b0;
      scan_mode = 1'b0;
      scan_in = '0;
      s_axi_awaddr = '0;
      s_axi_awvalid = 1'b0;
      s_axi_wdata = '0;
      s_axi_wstrb = '0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b1;
      s_axi_araddr = '0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b1;
      wait_cycles(20);
      #0.3;
      s_axi_aresetn = 1'b1;
      tap_trst_n = 1'b1;
      #0.2;
      rst_n = 1'b1;
      bank_writes_at_release = longint'(fru_sram_probe_pkg::bank_writes);
      wait_cycles(4);
      mon_on = 1'b1;
      tap_idle(2);
      wait_init("power-on");
    endtask

    // Wait for the bank initialization that follows a reset or a BIST run
    task automatic wait_init(input string what);
      longint writes;
      wait_ready(4000);
      writes = longint'(fru_sram_probe_pkg::bank_writes) - bank_writes_at_release;
      if (writes < NUM_BANKS * BANK_ENTRIES) begin
        error($sformatf("%s: ingress opened after %0d bank writes, before all %0d entries were written empty",
                        what, writes, NUM_BANKS * BANK_ENTRIES));
      end
      if (fru_sram_probe_pkg::last_bank_write_data !== EMPTY_RECORD) begin
        error($sformatf("%s: the last initialization write was %032h, not an empty record", what,
                        fru_sram_probe_pkg::last_bank_write_data));
      end
      note($sformatf("%s: ingress open, %0d bank writes since release", what, writes));
    endtask

    // Pulse rst_n between clock edges and wait for the banks
    task automatic core_reset(input int length, input bit flush = 1'b1);
      @(negedge clk);
      #0.2;
      rst_n = 1'b0;
      tx_flush = flush;
      repeat (length) @(negedge clk);
      #0.15;
      rst_n = 1'b1;
      bank_writes_at_release = longint'(fru_sram_probe_pkg::bank_writes);
    endtask

    task automatic mark_traffic();
      tx_base = tx_taken;
    endtask

    task automatic wait_taken(input int count);
      wait_for(WAIT_TAKEN, count, 20000);
    endtask

    task automatic wait_step_flits(input int step, input int count);
      wait_flits = count;
      wait_for(WAIT_STEP_FLITS, step, 20000);
    endtask

    task automatic run_step(input int timeout, input string what);
      int step;
      step = queued_steps - 1;
      wait_tx_empty(timeout);
      wait_step_done(step, timeout);
      wait_ready(timeout);
      check_step_flags(step, step, what);
    endtask

    // Check the saturation flags that the records of steps first..last needed
    task automatic check_step_flags(input int first, input int last, input string what);
      logic [31:0] error_bits;
      logic [7:0] needed;
      needed = '0;
      for (int s = first; s <= last; s++) begin
        needed |= step_sat_banks[s % MAX_STEPS];
      end
      read_reg(REG_ERROR, error_bits);
      if ((error_bits[15:8] & needed) != needed) begin
        error($sformatf("%s: clamped sums in banks %08b, but ERROR.SATURATED is %08b", what, needed,
                        error_bits[15:8]));
      end
      note($sformatf("%s: step %0d done, %0d atoms, %0d flits", what, last, step_received[last % MAX_STEPS],
                     step_flits[last % MAX_STEPS]));
    endtask

    task automatic wait_egress_idle(input int quiet);
      longint seen;
      seen = egress_flits;
      forever begin
        wait_cycles(quiet);
        if (egress_flits == seen) begin
          break;
        end
        seen = egress_flits;
      end
    endtask

    task automatic check_credits_home(input string what);
      logic [31:0] status;
      wait_egress_idle(60);
      wait_cycles(20);
      check(credit_due.size() == 0, $sformatf("%s: %0d credits still held by the bench", what, credit_due.size()));
      read_reg(REG_STATUS, status);
      if (status[21:16] != 6'(credit_init)) begin
        error($sformatf("%s: STATUS.CREDITS is %0d with every credit returned, expected %0d", what, status[21:16],
                        credit_init));
      end
      if (status[14:8] != 7'd0) begin
        error($sformatf("%s: STATUS.STAGE_COUNT is %0d after every flit left", what, status[14:8]));
      end
    endtask

    // Random step over a few home nodes, with colliding atoms, empty slots and reserved IDs
    task automatic queue_random_step(input int atom_count, input int update_count, input int max_gap,
                                     input int saturating);
      logic [23:0] pool [$];
      int homes [8];
      logic [23:0] id;
      logic [31:0] fx;
      logic [31:0] fy;
      logic [31:0] fz;
      for (int h = 0; h < 8; h++) begin
        homes[h] = rand_range(0, 511);
      end
      while (pool.size() < atom_count) begin
        if (pool.size() > 0 && rand_range(0, 5) == 0) begin
          id = pool[rand_range(0, pool.size() - 1)];
          id = atom_at(home_of(id), bank_of(id), index_of(id), rand_range(1, 3));
        end else begin
          id = {9'(homes[rand_range(0, 7)]), 15'(rand_range(0, 600))};
        end
        pool.push_back(id);
      end
      for (int u = 0; u < update_count; u++) begin
        id = pool[rand_range(0, pool.size() - 1)];
        fx = small_force();
        fy = small_force();
        fz = small_force();
        if (saturating > 0 && rand_range(0, 99) < saturating) begin
          fx = rand_range(0, 1) ? 32'h7FFF_0000 : 32'h8001_0000;
        end
        if (rand_range(0, 19) == 0) begin
          pending_slots.push_back({1'b0, 120'(rand32())});
        end
        if (rand_range(0, 199) == 0) begin
          pending_slots.push_back(make_slot(EMPTY_ID, fx, fy, fz));
        end
        pending_slots.push_back(make_slot(id, fx, fy, fz));
        if (pending_slots.size() >= 4) begin
          queue_slots(1'b0, max_gap > 0 ? rand_range(0, max_gap) : 0);
        end
      end
      queue_end_step(0);
    endtask

    // Small step of a few atoms on a few nodes
    task automatic queue_small_step(input int base_home, input int atom_count);
      for (int i = 0; i < atom_count; i++) begin
        queue_update({9'(base_home + i % 5), 15'(i * 3)}, small_force(), small_force(), small_force());
      end
      queue_end_step(0);
    endtask

    task automatic run_workload(input string name, input string suffix);
      int flit_count;
      int atom_count;
      int step;
      longint cycles;
      logic [31:0] value;
      for (int i = 0; i < 8192; i++) begin
        workload_flits[i] = '0;
      end
      for (int i = 0; i < 4096; i++) begin
        workload_expected[i] = '0;
      end
      $readmemh({"tests/cases/workload_", name, ".hex"}, workload_flits);
      $readmemh({"tests/cases/workload_", name, "_expected.hex"}, workload_expected);
      flit_count = 0;
      while (flit_count < 8192 && !workload_flits[flit_count][END_OF_STEP_BIT]) begin
        flit_count++;
      end
      check(flit_count < 8192, "workload file has no end-of-step flit");
      flit_count++;
      atom_count = 0;
      while (atom_count < 4096 && workload_expected[atom_count][120]) begin
        expected_file_sums[workload_expected[atom_count][119:96]] = workload_expected[atom_count][95:0];
        atom_count++;
      end
      check(atom_count > 0, "expected file holds no atom");
      note($sformatf("%0d flits, %0d atoms expected", flit_count, atom_count));
      use_expected_file = 1'b1;
      power_on();
      step = tx_step;
      for (int i = 0; i < flit_count; i++) begin
        queue_flit(workload_flits[i], 0);
      end
      while (tx_data.size() > 0) begin
        wait_cycles(1000);
        note($sformatf("%0d flits accepted, %0d updates", accepted_flits, accepted_updates));
      end
      wait_step_done(step, 40000);
      wait_ready(10000);
      wait_cycles(2);
      check(step_received[step] == atom_count, $sformatf("%0d atoms came back, the expected file has %0d",
                                                         step_received[step], atom_count));

      // Throughput over the edges from the first accepted flit to the end-of-step flit, both counted
      cycles = step_end_accept[step] - step_first_accept[step] + 1;
      $display("FIGURE updates_per_cycle%s %0.3f", suffix, real'(step_updates[step]) / real'(cycles));
      note($sformatf("%0d updates in %0d cycles from the first accepted flit to the end-of-step flit",
                     step_updates[step], cycles));

      // Drain time from the end-of-step flit to the ingress opening again
      $display("FIGURE drain_cycles%s %0d", suffix, drain_open_cycle - step_end_accept[step]);
      note($sformatf("last egress flit %0d cycles after the end-of-step flit",
                     last_egress_cycle - step_end_accept[step]));
      read_reg(REG_DRAIN_CYCLES, value);
      note($sformatf("DRAIN_CYCLES reads %0d", value));
      check(value > 0 && longint'(value) <= drain_open_cycle - step_end_accept[step],
            $sformatf("DRAIN_CYCLES %0d outside 1..%0d", value, drain_open_cycle - step_end_accept[step]));
      read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'(step_updates[step]), "workload ACCEPTED");
      read_expect(REG_STEPS, 32'hFFFF_FFFF, 32'd1, "workload STEPS");
      read_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "workload ERROR");
      check_credits_home("workload");
    endtask

    task automatic run_latency();
      logic [23:0] id;
      logic [511:0] flit;
      longint writes_before;
      longint write_cycle;
      longint latency;
      longint worst;
      power_on();
      worst = 0;
      for (int lane = 0; lane < 4; lane++) begin
        id = atom_at(3 + lane, lane, 40 + lane, 0);
        flit = '0;
        flit[121 * lane +: 121] = make_slot(id, 32'h0000_1234 + 32'(lane), 32'hFFFF_FF00, 32'h0000_0042);
        writes_before = longint'(fru_sram_probe_pkg::bank_writes);
        queue_flit(flit, 0);
        wait_tx_empty(100);
        write_cycle = -1;
        for (int i = 0; i < 60 && write_cycle < 0; i++) begin
          if (longint'(fru_sram_probe_pkg::bank_writes) != writes_before) begin
            write_cycle = cycle;
          end else begin
            @(negedge clk);
          end
        end
        if (write_cycle < 0) begin
          error($sformatf("lane %0d: no bank write within 60 cycles of the update", lane));
        end else begin
          latency = write_cycle - last_accept_cycle;
          note($sformatf("lane %0d: accepted at edge %0d, bank written at edge %0d", lane, last_accept_cycle,
                         write_cycle));
          check(fru_sram_probe_pkg::last_bank_write_data ==
                {8'h00, id, 32'h0000_0042, 32'hFFFF_FF00, 32'h0000_1234 + 32'(lane)},
                $sformatf("lane %0d: bank write %032h is not the new record", lane,
                          fru_sram_probe_pkg::last_bank_write_data));
          // Edges from the accepting edge to the edge that writes the bank
          if (lane == 0) begin
            $display("FIGURE latency_cycles %0d", latency);
          end
          if (latency > worst) begin
            worst = latency;
          end
        end
        wait_cycles(30);
        queue_end_step(0);
        run_step(3000, $sformatf("latency lane %0d", lane));
      end
      check(worst <= 10, $sformatf("latency %0d cycles exceeds 10", worst));
      note($sformatf("worst lane latency %0d cycles", worst));
    endtask

    task automatic run_bist();
      logic [15:0] status;
      longint writes_before;
      longint start_cycle;
      longint done_cycle;
      longint writes_at_request;
      int polls;
      int waited;
      power_on();

      // Run BIST on an idle block, with each macro's March elements stepping through its addresses in order
      writes_before = longint'(fru_sram_probe_pkg::bank_writes);
      fru_sram_probe_pkg::address_order_breaks = 0;
      fru_sram_probe_pkg::address_order_watch = 1'b1;
      tap_ir(IR_MBIST_START);
      start_cycle = tap_update_cycle;
      tap_ir(IR_MBIST_STATUS);
      tap_poll_status(40, status, polls, done_cycle);
      fru_sram_probe_pkg::address_order_watch = 1'b0;
      check(fru_sram_probe_pkg::address_order_breaks == 0,
            $sformatf("%0d BIST accesses left the address order", fru_sram_probe_pkg::address_order_breaks));
      if (done_cycle < 0 || !status[10]) begin
        error($sformatf("BIST did not finish within 40 status captures (%04h)", status));
      end else begin
        // Edges from the tck edge leaving Update-IR with MBIST_START to the Capture-DR that first shows DONE
        $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
        note($sformatf("DONE seen at capture %0d", polls));
      end
      check(status[9:0] == 10'h0 && !status[11] && !status[12] && status[15:13] == 3'b000,
            $sformatf("MBIST_STATUS after the run is %04h, expected 0400", status));
      tap_ir(IR_BYPASS);
      bank_writes_at_release = writes_before + 5 * NUM_BANKS * BANK_ENTRIES;
      wait_init("after BIST");
      note($sformatf("%0d bank writes by the BIST run and initialization",
                     longint'(fru_sram_probe_pkg::bank_writes) - writes_before));
      read_expect(REG_BIST_RESULT, 32'h0003_03FF, 32'h0001_0000, "BIST_RESULT after a passing run");
      read_expect(REG_STATUS, 32'h0000_00F8, 32'h0000_0048, "STATUS after BIST");

      // Use the block after BIST
      queue_small_step(20, 30);
      run_step(5000, "step after BIST");
      check_credits_home("after BIST");

      // Refuse BIST in mid-traffic
      mark_traffic();
      queue_random_step(200, 800, 8, 0);
      wait_taken(5);
      tap_ir(IR_MBIST_START);
      check(tx_data.size() > 0, "bench: the traffic ended before MBIST_START took effect");
      tap_ir(IR_MBIST_STATUS);
      read_bist_status(status);
      check(status[12] && !status[11], $sformatf("MBIST_STATUS %04h after a start in mid-traffic, expected REFUSED",
                                                 status));
      tap_ir(IR_BYPASS);
      run_step(20000, "step around a refused BIST");
      read_expect(REG_STATUS, 32'h0000_0080, 32'h0000_0080, "STATUS.BIST_REFUSED after a refusal");
      clear_counters();
      read_expect(REG_STATUS, 32'h0000_00C0, 32'h0000_0040, "STATUS.BIST_REFUSED and BIST_DONE after CLEAR");
      read_expect(REG_BIST_RESULT, 32'h0003_03FF, 32'h0001_0000, "BIST_RESULT after CLEAR");

      // Refuse BIST in mid-drain while credits are held
      credit_hold = 1'b1;
      queue_random_step(400, 1200, 0, 0);
      wait_tx_empty(20000);
      wait_cycles(600);
      read_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS.STEP_CLOSED in a stalled drain");
      tap_ir(IR_MBIST_START);
      tap_ir(IR_MBIST_STATUS);
      read_bist_status(status);
      check(status[12] && !status[11], $sformatf("MBIST_STATUS %04h after a start in mid-drain, expected REFUSED",
                                                 status));
      tap_ir(IR_BYPASS);
      credit_hold = 1'b0;
      run_step(30000, "step around a refused BIST in the drain");
      check_credits_home("after a refused BIST");

      // Reset the TAP during a second run: BIST finishes and its status stays readable; a request in the run is ignored
      writes_before = longint'(fru_sram_probe_pkg::bank_writes);
      tap_ir(IR_MBIST_START);
      tap_ir(IR_MBIST_START);
      tap_idle(10);
      tap_reset_by_trst(43.0);
      tap_ir(IR_MBIST_STATUS);
      tap_poll_status(40, status, polls, done_cycle);
      check(status[10] && status[9:0] == 10'h0 && !status[12] && !status[11],
            $sformatf("MBIST_STATUS %04h after a TAP reset during BIST", status));
      tap_ir(IR_BYPASS);
      wait_ready(8000);
      wait_cycles(3000);
      check(longint'(fru_sram_probe_pkg::bank_writes) - writes_before == 6 * NUM_BANKS * BANK_ENTRIES,
            $sformatf("%0d bank writes for one BIST run and its initialization, expected %0d",
                      longint'(fru_sram_probe_pkg::bank_writes) - writes_before, 6 * NUM_BANKS * BANK_ENTRIES));
      queue_small_step(100, 25);
      run_step(5000, "step after the second BIST");

      // A request during the initialization after a run is ignored; the march's last element only reads
      writes_before = longint'(fru_sram_probe_pkg::bank_writes);
      tap_ir(IR_MBIST_START);
      waited = 0;
      while (longint'(fru_sram_probe_pkg::bank_writes) - writes_before < 5 * NUM_BANKS * BANK_ENTRIES &&
             waited < 6000) begin
        wait_cycles(1);
        waited++;
      end
      tap_ir(IR_MBIST_START);
      writes_at_request = longint'(fru_sram_probe_pkg::bank_writes) - writes_before;
      check(writes_at_request > 5 * NUM_BANKS * BANK_ENTRIES && writes_at_request < 6 * NUM_BANKS * BANK_ENTRIES,
            $sformatf("bench: the second MBIST_START took effect after %0d bank writes, not in the initialization",
                      writes_at_request));
      tap_ir(IR_MBIST_STATUS);
      tap_poll_status(40, status, polls, done_cycle);
      check(status[10] && status[9:0] == 10'h0 && !status[12] && !status[11],
            $sformatf("MBIST_STATUS %04h after a request during the initialization after a run", status));
      tap_ir(IR_BYPASS);
      wait_ready(8000);
      wait_cycles(3000);
      check(longint'(fru_sram_probe_pkg::bank_writes) - writes_before == 6 * NUM_BANKS * BANK_ENTRIES,
            $sformatf("%0d bank writes after a request during the initialization, expected one run's %0d",
                      longint'(fru_sram_probe_pkg::bank_writes) - writes_before, 6 * NUM_BANKS * BANK_ENTRIES));
      read_expect(REG_BIST_RESULT, 32'h0003_03FF, 32'h0001_0000, "BIST_RESULT after the second run");
      core_reset(6);
      wait_init("core reset after BIST");
      read_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after a core reset");
      read_expect(REG_STATUS, 32'h0000_00C0, 32'h0, "STATUS.BIST_DONE after a core reset");

      // A request while the core is in reset is lost
      fork
        begin
          @(negedge clk);
          #0.3;
          rst_n = 1'b0;
          wait_cycles(700);
          #0.2;
          rst_n = 1'b1;
          bank_writes_at_release = longint'(fru_sram_probe_pkg::bank_writes);
        end
        begin
          wait_cycles(20);
          tap_ir(IR_MBIST_START);
          check(!rst_n, "bench: MBIST_START took effect after the core reset ended");
        end
      join
      tap_ir(IR_MBIST_STATUS);
      wait_cycles(300);
      read_bist_status(status);
      check(status == 16'h0000, $sformatf("MBIST_STATUS %04h after a request during core reset, expected 0000",
                                          status));
      tap_ir(IR_BYPASS);
      wait_init("core reset with a lost BIST request");

      // A request while the banks are initialized waits for them, then runs
      fork
        begin
          @(negedge clk);
          #0.3;
          rst_n = 1'b0;
          wait_cycles(300);
          #0.2;
          rst_n = 1'b1;
          bank_writes_at_release = longint'(fru_sram_probe_pkg::bank_writes);
        end
        begin
          wait_cycles(20);
          tap_ir(IR_MBIST_START);
          check(rst_n && rst_high_edges < 250, $sformatf("bench: MBIST_START took effect %0d edges after release",
                                                         rst_high_edges));
          note($sformatf("MBIST_START took effect %0d edges after the core reset ended",
                         rst_high_edges - (cycle - tap_update_cycle)));
        end
      join
      tap_ir(IR_MBIST_STATUS);
      tap_poll_status(40, status, polls, done_cycle);
      check(status[10] && status[9:0] == 10'h0 && !status[12],
            $sformatf("MBIST_STATUS %04h after a request during initialization", status));
      tap_ir(IR_BYPASS);
      wait_ready(8000);
      queue_small_step(200, 20);
      run_step(5000, "step after BIST from initialization");

      // A stuck-at-1 read bit in every bank macro fails exactly the eight bank bits
      fru_sram_probe_pkg::bank_read_stuck_one = 128'h1 << 77;
      tap_ir(IR_MBIST_START);
      tap_ir(IR_MBIST_STATUS);
      tap_poll_status(40, status, polls, done_cycle);
      check(status[10] && status[9:0] == 10'h0FF && !status[12] && !status[11],
            $sformatf("MBIST_STATUS %04h with a stuck read bit in every bank macro, expected 04FF", status));
      tap_ir(IR_BYPASS);
      fru_sram_probe_pkg::bank_read_stuck_one = '0;
      wait_ready(8000);
      read_expect(REG_BIST_RESULT, 32'h0003_03FF, 32'h0001_00FF, "BIST_RESULT after a run with faulty banks");
      queue_small_step(200, 20);
      run_step(5000, "step after a failing BIST");

      // A stuck-at-1 read bit in both staging macros fails exactly the two staging bits
      fru_sram_probe_pkg::stage_read_stuck_one = 256'h1 << 141;
      tap_ir(IR_MBIST_START);
      tap_ir(IR_MBIST_STATUS);
      tap_poll_status(40, status, polls, done_cycle);
      check(status[10] && status[9:0] == 10'h300 && !status[12] && !status[11],
            $sformatf("MBIST_STATUS %04h with a stuck read bit in both staging macros, expected 0700", status));
      tap_ir(IR_BYPASS);
      fru_sram_probe_pkg::stage_read_stuck_one = '0;
      wait_ready(8000);
      read_expect(REG_BIST_RESULT, 32'h0003_03FF, 32'h0001_0300, "BIST_RESULT after a run with faulty staging macros");
      queue_small_step(200, 20);
      run_step(5000, "step after a BIST that failed the staging macros");
    endtask

    task automatic run_resets();
      logic [31:0] data;
      logic [1:0] resp;
      logic [31:0] bypass_out;
      power_on();

      // Core reset in mid-traffic, with flits offered throughout and an AXI read at release
      mark_traffic();
      queue_random_step(100, 400, 0, 0);
      wait_taken(30);
      core_reset(12, 1'b0);
      check(tx_data.size() > 0, "bench: the traffic ended before the core reset");
      axi_read(REG_STATUS, data, resp);
      check(resp == RESP_SLVERR || (resp == RESP_OKAY && data[0]),
            $sformatf("STATUS right after core reset: %08h resp %0d", data, resp));
      axi_read(REG_ID, data, resp);
      check(data == ID_VALUE && resp == RESP_OKAY, $sformatf("ID during core initialization: %08h resp %0d", data,
                                                             resp));
      wait_init("core reset");
      run_step(5000, "rest of the step after core reset");
      read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'(accepted_updates), "ACCEPTED after core reset");

      // Core reset held while core registers are read
      fork
        begin
          @(negedge clk);
          #0.4;
          rst_n = 1'b0;
          tx_flush = 1'b1;
          wait_cycles(60);
          #0.1;
          rst_n = 1'b1;
          bank_writes_at_release = longint'(fru_sram_probe_pkg::bank_writes);
        end
        begin
          wait_cycles(10);
          axi_read(REG_ACCEPTED, data, resp);
          check(resp == RESP_SLVERR, $sformatf("ACCEPTED read during core reset gave response %0d", resp));
          axi_read(REG_ID, data, resp);
          check(resp == RESP_OKAY && data == ID_VALUE, "ID read during core reset");
          axi_write(REG_CTRL, 32'h0000_0103, 4'h3, resp);
          check(resp == RESP_SLVERR, $sformatf("CLEAR during core reset answered %0d", resp));
          axi_read(REG_CTRL, data, resp);
          check(resp == RESP_OKAY && data == 32'h8, $sformatf("CTRL %08h after a CLEAR during core reset", data));
          current_credit_init = 6'd8;
        end
      join
      queue_small_step(60, 9);
      wait_init("second core reset");
      run_step(5000, "step after a long core reset");

      // AXI reset in mid-traffic; the core keeps its step
      write_reg(REG_CTRL, 32'h0000_0005);
      mark_traffic();
      queue_random_step(100, 500, 3, 0);
      wait_taken(40);
      axi_tick();
      #0.3;
      s_axi_aresetn = 1'b0;
      wait_cycles(6);
      fork
        begin
          axi_read(REG_ID, data, resp);
          check(resp == RESP_OKAY && data == ID_VALUE, $sformatf("ID read held across AXI reset: %08h resp %0d",
                                                                 data, resp));
        end
      join_none
      wait_cycles(8);
      #0.2;
      s_axi_aresetn = 1'b1;
      current_credit_init = 6'(CREDITS_RESET);
      check(tx_data.size() > 0, "bench: the traffic ended before the AXI reset");
      wait_cycles(30);
      check(r_count == 1, "AXI read held across AXI reset did not complete once");
      axi_read(REG_CTRL, data, resp);
      check(resp == RESP_OKAY && data == 32'h0000_0008, $sformatf("CTRL after AXI reset: %08h resp %0d", data, resp));
      run_step(20000, "step across an AXI reset");
      read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'(accepted_updates), "ACCEPTED across an AXI reset");

      // TAP reset in mid-traffic while INTEST isolates the block
      mark_traffic();
      queue_random_step(160, 700, 8, 0);
      wait_taken(5);
      tap_ir(IR_INTEST);
      check(tx_data.size() > 0, "bench: the traffic ended before INTEST took effect");
      wait_cycles(100);
      tap_reset_by_trst(31.0);
      tap_ir(IR_BYPASS);
      tap_dr(9, 32'h0000_01B2, bypass_out);
      check(bypass_out[8:0] == {8'hB2, 1'b0}, $sformatf("BYPASS shifted out %03h, expected %03h", bypass_out[8:0],
                                                       {8'hB2, 1'b0}));
      run_step(20000, "step across a TAP reset");

      // TAP reset by TMS leaves INTEST
      mark_traffic();
      queue_random_step(160, 700, 8, 0);
      wait_taken(5);
      tap_ir(IR_INTEST);
      check(tx_data.size() > 0, "bench: the traffic ended before INTEST took effect");
      wait_cycles(50);
      tap_reset_by_tms();
      run_step(20000, "step across a TMS reset");

      // Unlisted instructions select BYPASS
      tap_ir(4'b0000);
      tap_dr(5, 32'h0000_0013, bypass_out);
      check(bypass_out[4:0] == 5'b00110, $sformatf("instruction 0000 shifted %05b, expected 00110", bypass_out[4:0]));
      tap_ir(4'b0101);
      tap_dr(5, 32'h0000_001D, bypass_out);
      check(bypass_out[4:0] == 5'b11010, $sformatf("instruction 0101 shifted %05b, expected 11010", bypass_out[4:0]));
      // Scans through Pause and Exit2, and a capture without shifting
      mark_traffic();
      queue_random_step(160, 900, 12, 0);
      wait_taken(5);
      tap_ir_paused(IR_INTEST);
      check(tx_data.size() > 0, "bench: the traffic ended before the paused INTEST scan took effect");
      tap_dr_paused(10, 32'h0000_02D9, bypass_out);
      check(bypass_out[9:0] == {9'h0D9, 1'b0}, $sformatf("paused BYPASS scan shifted out %03h, expected %03h",
                                                        bypass_out[9:0], {9'h0D9, 1'b0}));
      tap_dr_skip();
      wait_cycles(100);
      tap_ir_paused(IR_BYPASS);
      run_step(20000, "step across paused scans");
      check_credits_home("resets");

      // Leave two new atoms per bank in one flit as the last traffic before a core reset
      for (int pair = 0; pair < NUM_BANKS / 2; pair++) begin
        for (int b = 2 * pair; b <= 2 * pair + 1; b++) begin
          queue_update(atom_at(50, b, 30, 0), small_force(), small_force(), small_force());
          queue_update(atom_at(50, b, 31, 0), small_force(), small_force(), small_force());
        end
        queue_slots(1'b0, 20);
      end
      queue_end_step(20);
      run_step(5000, "step before a quiet core reset");
      check_credits_home("before a quiet core reset");
      core_reset(6);
      wait_init("quiet core reset");

      // Drain eight nodes in one pass, so that a stale node left by the reset would add a second
      for (int i = 0; i < 16; i++) begin
        queue_update({9'(81 + i % 8), 15'(i * 5)}, small_force(), small_force(), small_force());
      end
      queue_end_step(0);
      run_step(5000, "first step after a quiet core reset");
      read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'd16, "ACCEPTED after a quiet core reset");
      read_reg(REG_DRAIN_CYCLES, data);
      check(data >= 32'(BANK_ENTRIES) && data < 32'(2 * BANK_ENTRIES),
            $sformatf("DRAIN_CYCLES %0d for one pass of eight nodes, expected %0d to %0d", data, BANK_ENTRIES,
                      2 * BANK_ENTRIES - 1));
      check_credits_home("after a quiet core reset");
    endtask

    task automatic run_intest();
      logic [31:0] data;
      logic [1:0] resp;
      longint reads_before;
      longint flits_before;
      int step;
      power_on();

      // Enter and leave INTEST in mid-traffic, with an AXI read waiting
      mark_traffic();
      queue_random_step(150, 600, 8, 0);
      wait_taken(5);
      tap_ir(IR_INTEST);
      check(tx_data.size() > 0, "bench: the traffic ended before INTEST took effect");
      reads_before = r_count;
      fork
        begin
          axi_read(REG_ID, data, resp, 20000);
          check(data == ID_VALUE && resp == RESP_OKAY, $sformatf("ID read across INTEST: %08h resp %0d", data, resp));
        end
      join_none
      wait_cycles(300);
      check(r_count == reads_before, "AXI read completed while isolated");
      tap_ir(IR_BYPASS);
      wait_cycles(40);
      check(r_count == reads_before + 1, "AXI read held across INTEST did not complete exactly once");
      run_step(20000, "INTEST in mid-traffic");

      // Enter INTEST while flits leave, then again with every credit out, returning them while isolated
      credit_delay_min = 30;
      credit_delay_max = 60;
      step = tx_step;
      queue_random_step(400, 1000, 0, 0);
      wait_tx_empty(20000);
      wait_step_flits(step, 2);
      tap_ir(IR_INTEST);
      check(rx_step == step, "bench: the drain ended before INTEST took effect");
      flits_before = egress_flits;
      wait_cycles(200);
      check(egress_flits == flits_before, "egress flits while isolated");
      tap_ir(IR_BYPASS);
      wait_step_flits(step, step_flits[step % MAX_STEPS] + 4);
      credit_hold = 1'b1;
      wait_cycles(150);
      check(credit_due.size() == credit_init, $sformatf("%0d credits held, expected %0d", credit_due.size(),
                                                        credit_init));
      credit_delay_min = 0;
      credit_delay_max = 0;
      tap_ir(IR_INTEST);
      check(rx_step == step, "bench: the drain ended before the second INTEST");
      credit_hold = 1'b0;
      wait_cycles(100);
      check(credit_due.size() == 0, "bench: credits not returned during INTEST");
      flits_before = egress_flits;
      wait_cycles(100);
      check(egress_flits == flits_before, "egress flits while isolated");
      tap_ir(IR_BYPASS);
      wait_step_done(step, 30000);
      wait_ready(10000);
      check_step_flags(step, step, "INTEST in mid-drain");
      check_credits_home("INTEST");

      // Isolate with scan_mode while a flit and an AXI read wait
      queue_small_step(300, 6);
      @(negedge clk);
      scan_mode = 1'b1;
      iso_expected = 1'b1;
      reads_before = r_count;
      fork
        begin
          axi_read(REG_ID, data, resp, 20000);
        end
      join_none
      wait_cycles(60);
      check(r_count == reads_before, "AXI read completed under scan_mode");
      check(tx_data.size() > 0, "flit accepted under scan_mode");
      iso_expected = 1'b0;
      scan_mode = 1'b0;
      wait_cycles(20);
      check(r_count == reads_before + 1, "AXI read held under scan_mode did not complete once");
      run_step(5000, "step after scan_mode isolation");
    endtask

    task automatic run_hazards();
      logic [23:0] a;
      logic [23:0] b;
      logic [23:0] c;
      logic [23:0] chain [6];
      int index;
      int home;
      power_on();
      for (int round = 0; round < 2; round++) begin
        index = 10;
        home = 17 + round;

        // Two atoms on one entry: same flit, back to back, one and two cycles apart
        for (int gap = -1; gap <= 2; gap++) begin
          a = atom_at(home, gap + 1, index, 0);
          b = atom_at(home, gap + 1, index, 1);
          index++;
          if (round == 1) begin
            {a, b} = {b, a};
          end
          queue_update(a, small_force(), small_force(), small_force());
          if (gap >= 0) begin
            queue_slots(1'b0, 0);
          end
          queue_update(b, small_force(), small_force(), small_force());
          queue_slots(1'b0, gap < 0 ? 0 : gap);
        end
        queue_slots(1'b0, 30);

        // Same atom back to back, in one flit and in consecutive flits
        a = atom_at(home, 4, index, 0);
        index++;
        for (int i = 0; i < 4; i++) begin
          queue_update(a, small_force(), small_force(), small_force());
        end
        for (int i = 0; i < 6; i++) begin
          queue_update(a, small_force(), small_force(), small_force());
          queue_slots(1'b0, i % 2);
        end
        queue_slots(1'b0, 30);

        // Link write racing an add of the entry's owner
        for (int gap = -1; gap <= 5; gap++) begin
          a = atom_at(home, 5, index, 0);
          b = atom_at(home, 5, index, 1);
          index++;
          queue_update(a, small_force(), small_force(), small_force());
          queue_slots(1'b0, 0);
          queue_slots(1'b0, 30);
          queue_update(b, small_force(), small_force(), small_force());
          if (gap >= 0) begin
            queue_slots(1'b0, 0);
          end
          queue_update(a, small_force(), small_force(), small_force());
          queue_slots(1'b0, gap < 0 ? 0 : gap);
          queue_update(a, small_force(), small_force(), small_force());
          queue_slots(1'b0, 1);
        end

        // New link on a chain tail racing an add of the tail
        for (int gap = -1; gap <= 4; gap++) begin
          a = atom_at(home, 6, index, 0);
          b = atom_at(home, 6, index, 1);
          c = atom_at(home, 6, index, 2);
          index++;
          queue_update(a, small_force(), small_force(), small_force());
          queue_slots(1'b0, 0);
          queue_update(b, small_force(), small_force(), small_force());
          queue_slots(1'b0, 20);
          queue_slots(1'b0, 30);
          queue_update(c, small_force(), small_force(), small_force());
          if (gap >= 0) begin
            queue_slots(1'b0, 0);
          end
          queue_update(b, small_force(), small_force(), small_force());
          queue_slots(1'b0, gap < 0 ? 0 : gap);
          queue_update(a, small_force(), small_force(), small_force());
          queue_update(c, small_force(), small_force(), small_force());
          queue_slots(1'b0, 1);
        end

        // Chains of four and six atoms in mixed order
        for (int length = 4; length <= 6; length += 2) begin
          for (int w = 0; w < length; w++) begin
            chain[w] = atom_at(home, 7, index, w);
          end
          index++;
          for (int w = 0; w < length; w++) begin
            queue_update(chain[w], small_force(), small_force(), small_force());
          end
          queue_slots(1'b0, 0);
          for (int i = 0; i < 40; i++) begin
            queue_update(chain[rand_range(0, length - 1)], small_force(), small_force(), small_force());
            if (i % 4 == 3) begin
              queue_slots(1'b0, rand_range(0, 2));
            end
          end
        end

        // Bursts on three entries of one bank
        for (int i = 0; i < 60; i++) begin
          queue_update(atom_at(home, 2, 100 + rand_range(0, 2), rand_range(0, 3)), small_force(), small_force(),
                       small_force());
        end
        queue_end_step(0);
        run_step(20000, $sformatf("hazards round %0d", round));
      end
      check_credits_home("hazards");
    endtask

    task automatic run_overflow();
      int bank;
      int home;
      int extra;
      logic [23:0] id;
      logic [31:0] value;
      logic [31:0] first;
      int atoms;
      int length;
      power_on();
      bank = 3;
      for (int round = 0; round < 2; round++) begin
        home = 5 + round;
        extra = round == 0 ? OVERFLOW_ENTRIES + 6 : OVERFLOW_ENTRIES;
        clear_counters();

        // Hold primary entries, then collide on each, then add to the holders again
        for (int i = 0; i < extra; i++) begin
          queue_update(atom_at(home, bank, i, 0), small_force(), small_force(), small_force());
        end
        queue_update(atom_at(200, 0, 5, 0), small_force(), small_force(), small_force());
        queue_slots(1'b0, 0);
        queue_slots(1'b0, 80);
        for (int i = 0; i < extra; i++) begin
          optional_ids[atom_at(home, bank, i, 1)] = 1'b1;
          queue_update(atom_at(home, bank, i, 1), small_force(), small_force(), small_force());
        end
        queue_slots(1'b0, 0);
        queue_slots(1'b0, 80);
        for (int i = 0; i < extra; i++) begin
          queue_update(atom_at(home, bank, i, 0), small_force(), small_force(), small_force());
        end
        optional_keep_next = OVERFLOW_ENTRIES;
        queue_end_step(0);
        run_step(30000, $sformatf("overflow round %0d", round));
        read_expect(REG_DROPPED + 12'(4 * bank), 32'hFFFF_FFFF, 32'(extra - OVERFLOW_ENTRIES), "DROPPED");
        read_expect(REG_COLLISIONS + 12'(4 * bank), 32'hFFFF_FFFF, 32'(extra), "COLLISIONS");
        read_expect(REG_ERROR, 32'h0000_00FF, round == 0 ? 32'(1 << bank) : 32'h0, "ERROR.OVERFLOW");
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (b != bank) begin
            read_expect(REG_DROPPED + 12'(4 * b), 32'hFFFF_FFFF, 32'h0, "DROPPED of another bank");
          end
        end
      end
      read_reg(REG_STEPS, value);
      check(value == 32'd1, $sformatf("STEPS reads %0d after CLEAR and one step", value));

      // Overflow every bank in one step, bank b by b + 1 atoms
      clear_counters();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i <= OVERFLOW_ENTRIES + b; i++) begin
          queue_update(atom_at(7, b, i, 0), small_force(), small_force(), small_force());
        end
      end
      queue_slots(1'b0, 0);
      queue_slots(1'b0, 80);
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i <= OVERFLOW_ENTRIES + b; i++) begin
          optional_ids[atom_at(7, b, i, 1)] = 1'b1;
          queue_update(atom_at(7, b, i, 1), small_force(), small_force(), small_force());
        end
      end
      queue_slots(1'b0, 0);
      optional_keep_next = NUM_BANKS * OVERFLOW_ENTRIES;
      queue_end_step(0);
      run_step(30000, "overflow in every bank");
      read_expect(REG_ERROR, 32'h0000_00FF, 32'h0000_00FF, "ERROR.OVERFLOW after overflow in every bank");
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_expect(REG_DROPPED + 12'(4 * b), 32'hFFFF_FFFF, 32'(b + 1), $sformatf("DROPPED[%0d]", b));
        read_expect(REG_COLLISIONS + 12'(4 * b), 32'hFFFF_FFFF, 32'(OVERFLOW_ENTRIES + 1 + b),
                    $sformatf("COLLISIONS[%0d] with overflow", b));
      end

      // Count spaced collisions in every bank, one of them after a chain hop
      clear_counters();
      for (int phase = 0; phase < 5; phase++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          case (phase)
            0: id = atom_at(41, b, 20 + b, 0);
            1: id = atom_at(41, b, 60 + b, 0);
            2, 3: id = atom_at(41, b, 20 + b, 1);
            default: id = atom_at(41, b, 60 + b, 1);
          endcase
          queue_update(id, small_force(), small_force(), small_force());
        end
        queue_slots(1'b0, 0);
        queue_slots(1'b0, 40);
      end
      queue_end_step(0);
      run_step(5000, "spaced collisions in every bank");
      read_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after spaced collisions");
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_expect(REG_COLLISIONS + 12'(4 * b), 32'hFFFF_FFFF, 32'd3, $sformatf("COLLISIONS[%0d] spaced", b));
        read_expect(REG_DROPPED + 12'(4 * b), 32'hFFFF_FFFF, 32'd0, $sformatf("DROPPED[%0d] spaced", b));
      end

      // Send a dense burst of 16 updates of a colliding atom to each bank. The bank takes one arrival a cycle
      // and starts at most one SRAM update every two cycles, so at least every other arrival merges.
      clear_counters();
      for (int b = 0; b < NUM_BANKS; b++) begin
        queue_update(atom_at(42, b, 20 + b, 0), small_force(), small_force(), small_force());
      end
      queue_slots(1'b0, 40);
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < 16; i++) begin
          queue_update(atom_at(42, b, 20 + b, 1), small_force(), small_force(), small_force());
        end
      end
      queue_end_step(0);
      run_step(5000, "dense collisions in every bank");
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_reg(REG_COLLISIONS + 12'(4 * b), value);
        note($sformatf("COLLISIONS[%0d] %0d after a burst of 16", b, value));
        check(value >= 32'd1 && value <= 32'd8,
              $sformatf("COLLISIONS[%0d] %0d after a burst of 16 updates, expected 1 to 8", b, value));
      end

      // Send a long burst of colliding atoms in turn to one bank at a time, each from idle. Every window entry
      // then holds one of them in turn, and a bank that fails to merge into any one of its entries makes more
      // SRAM updates than the others, whose identical bursts give identical counts. Two bursts of different
      // lengths and atom counts reach every entry between them.
      for (int pattern = 0; pattern < 2; pattern++) begin
        atoms = pattern == 0 ? 4 : 5;
        length = pattern == 0 ? 64 : 128;
        clear_counters();
        for (int b = 0; b < NUM_BANKS; b++) begin
          for (int way = 0; way < 4; way++) begin
            queue_update(atom_at(43 + pattern, b, 30 + b, way), small_force(), small_force(), small_force());
            queue_slots(1'b0, 20);
          end
          for (int i = 0; i < length; i++) begin
            queue_update(atom_at(43 + pattern, b, 30 + b, 4 + i % atoms), small_force(), small_force(),
                         small_force());
          end
          queue_slots(1'b0, 0);
          queue_slots(1'b0, 200);
        end
        queue_end_step(0);
        run_step(10000, $sformatf("bursts of %0d colliding atoms, one bank at a time", atoms));
        read_reg(REG_COLLISIONS, first);
        for (int b = 0; b < NUM_BANKS; b++) begin
          read_reg(REG_COLLISIONS + 12'(4 * b), value);
          note($sformatf("COLLISIONS[%0d] %0d after a lone burst of %0d", b, value, length));
          check(value == first && value >= 32'd1 && value <= 32'(length / 2),
                $sformatf("COLLISIONS[%0d] %0d after a lone burst of %0d updates, expected that of bank 0 (%0d)",
                          b, value, length, first));
        end
      end
      check_credits_home("overflow");
    endtask

    task automatic run_saturation();
      logic [23:0] atom_pos;
      logic [23:0] atom_neg;
      logic [23:0] atom_zero;
      logic [23:0] atom_both;
      logic [23:0] atom_window;
      logic [23:0] atom_exact;
      logic [23:0] atom_absorb;
      logic [23:0] atom_early;
      logic [23:0] atom_late;
      logic [23:0] atom_event;
      logic [31:0] near_pos;
      logic [31:0] near_neg;
      logic [31:0] near_first;
      logic [31:0] near_second;
      logic [31:0] value;
      int events [NUM_BANKS];
      power_on();
      atom_pos = atom_at(9, 1, 50, 0);
      atom_neg = atom_at(9, 2, 51, 0);
      atom_zero = atom_at(10, 3, 52, 0);
      atom_both = atom_at(10, 4, 53, 0);
      atom_window = atom_at(11, 5, 54, 0);
      atom_exact = atom_at(11, 6, 55, 0);
      atom_absorb = atom_at(11, 7, 56, 0);

      // Apply updates one at a time so that the order is fixed
      ordered_mode = 1'b1;
      for (int round = 0; round < 2; round++) begin
        queue_update(atom_pos, 32'h7FFF_FFF0, 32'h0000_0010, 32'hFFFF_FFF0);
        queue_slots(1'b0, 40);
        queue_update(atom_pos, 32'h0000_0020, 32'h0000_0001, 32'h0000_0001);
        queue_slots(1'b0, 40);
        queue_update(atom_pos, 32'hFFFF_FF00, 32'h0000_0002, 32'h0000_0002);
        queue_slots(1'b0, 40);
        queue_update(atom_neg, 32'h0000_0005, 32'h8000_0010, 32'h0000_0000);
        queue_slots(1'b0, 40);
        queue_update(atom_neg, 32'h0000_0005, 32'hFFFF_FFE0, 32'h0000_0000);
        queue_slots(1'b0, 40);
        queue_update(atom_neg, 32'h0000_0005, 32'h7FFF_FFFF, 32'h0000_0000);
        queue_slots(1'b0, 40);
        queue_update(atom_zero, 32'h4000_0000, 32'h0, 32'h0);
        queue_slots(1'b0, 40);
        queue_update(atom_zero, 32'h4000_0000, 32'h0, 32'h0);
        queue_slots(1'b0, 40);
        queue_update(atom_zero, 32'h0000_0000, 32'h0, 32'h0);
        queue_slots(1'b0, 40);
        queue_update(atom_both, 32'h7000_0000, 32'h0000_0100, 32'h9000_0000);
        queue_slots(1'b0, 40);
        queue_update(atom_both, 32'h7000_0000, 32'h0000_0100, 32'h9000_0000);
        queue_slots(1'b0, 40);
        queue_update(atom_both, 32'h8000_0000, 32'h0000_0100, 32'h7FFF_FFFF);
        queue_slots(1'b0, 40);
        queue_update(atom_exact, 32'h7FFF_FFF0, 32'h8000_0010, 32'h0);
        queue_slots(1'b0, 40);
        queue_update(atom_exact, 32'h0000_000F, 32'hFFFF_FFF0, 32'h0);
        queue_slots(1'b0, 40);
        queue_update(atom_absorb, 32'h7FFF_FFF0, 32'h0, 32'h0);
        queue_slots(1'b0, 40);
        queue_update(atom_absorb, 32'h0000_000F, 32'h0, 32'h0);
        queue_slots(1'b0, 40);
        queue_update(atom_absorb, 32'hFFFF_FFFF, 32'h0, 32'h0);
        queue_slots(1'b0, 40);
        queue_end_step(0);
        wait_tx_empty(5000);
        for (int b = 0; b < NUM_BANKS; b++) begin
          events[b] = model_sat_events[b];
        end
        run_step(5000, $sformatf("ordered saturation round %0d", round));
        read_reg(REG_ERROR, value);
        check(value[15:0] == 16'b1001_1110_0000_0000, $sformatf("ERROR %08h, expected SATURATED 10011110 alone",
                                                               value));
        for (int b = 0; b < NUM_BANKS; b++) begin
          read_expect(REG_SATURATIONS + 12'(4 * b), 32'hFFFF_FFFF, 32'(events[b]),
                      $sformatf("SATURATIONS[%0d]", b));
        end
        clear_counters();
        read_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after CLEAR");
        read_expect(REG_SATURATIONS + 12'(4 * 1), 32'hFFFF_FFFF, 32'h0, "SATURATIONS after CLEAR");
      end
      ordered_mode = 1'b0;

      // Saturation inside the merge window: exact sum or a flagged clamp
      for (int i = 0; i < 3; i++) begin
        queue_update(atom_window, 32'h7FFF_FFF0, 32'h8000_0001, 32'h0000_0001);
        queue_update(atom_window, 32'h0000_0020, 32'hFFFF_FFF0, 32'h0000_0001);
        queue_update(atom_window, 32'hFFFF_FF00, 32'h0000_0100, 32'h0000_0001);
        queue_slots(1'b0, 0);
      end
      queue_update(atom_pos, 32'h0000_0001, 32'h0, 32'h0);
      queue_end_step(0);
      run_step(5000, "saturation in the merge window");
      clear_counters();

      // Add values one bit away from each clamp in every bank, with no saturation event. Seven zero updates
      // go with each, so every grouping stays in range. The first of a burst is held and a later one mostly
      // merges in the window.
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int bit_index = 0; bit_index < 31; bit_index++) begin
          near_pos = CLAMP_POS ^ (32'd1 << bit_index);
          near_neg = CLAMP_NEG ^ (32'd1 << bit_index);
          for (int sign = 0; sign < 2; sign++) begin
            atom_early = atom_at(300 + bank, bank, 4 * bit_index + sign, 0);
            atom_late = atom_at(300 + bank, bank, 4 * bit_index + 2 + sign, 0);
            near_first = sign == 0 ? near_pos : near_neg;
            near_second = sign == 0 ? near_neg : near_pos;
            for (int i = 0; i < 8; i++) begin
              queue_update(atom_early, i == 0 ? near_first : 32'h0, i == 0 ? near_second : 32'h0,
                           i == 0 ? near_first : 32'h0);
            end
            for (int i = 0; i < 8; i++) begin
              queue_update(atom_late, i == 5 ? near_first : 32'h0, i == 5 ? near_second : 32'h0,
                           i == 5 ? near_first : 32'h0);
            end
          end
        end
      end

      // Count one spaced event in bank 0
      atom_event = atom_at(310, 0, 150, 0);
      queue_update(atom_event, 32'h7FFF_FFF0, 32'h0, 32'h0);
      queue_slots(1'b0, 0);
      queue_slots(1'b0, 40);
      queue_update(atom_event, 32'h0000_0020, 32'h0, 32'h0);
      queue_end_step(0);
      run_step(20000, "sums next to the clamps");
      read_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0000_0100, "ERROR after sums next to the clamps");
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_expect(REG_SATURATIONS + 12'(4 * b), 32'hFFFF_FFFF, b == 0 ? 32'd1 : 32'd0,
                    $sformatf("SATURATIONS[%0d] after sums next to the clamps", b));
      end
      clear_counters();
    endtask

    task automatic run_packing_credits();
      logic [31:0] status;
      int counts [6];
      longint flits_before;
      int step;
      power_on();
      counts = '{4, 8, 5, 1, 12, 3};

      // Nodes with exactly 4 and 8 records, and others
      for (int n = 0; n < 6; n++) begin
        for (int i = 0; i < counts[n]; i++) begin
          queue_update({9'(30 + 2 * n), 15'(i * 11 + 1)}, small_force(), small_force(), small_force());
        end
      end
      queue_end_step(0);
      run_step(5000, "nodes of 4 and 8 records");

      // Empty step: no flit, the ingress opens again, and STEPS counts it
      flits_before = egress_flits;
      queue_end_step(0);
      run_step(3000, "empty step");
      check(egress_flits == flits_before, "an empty step sent flits");
      read_expect(REG_STEPS, 32'hFFFF_FFFF, 32'd2, "STEPS after a step and an empty step");

      // Two credits returned at once, so that a credit and a send meet; credits during reset are ignored
      write_reg(REG_CTRL, 32'h0000_0002);
      @(negedge clk);
      #0.3;
      rst_n = 1'b0;
      tx_flush = 1'b1;
      wait_cycles(5);
      credit_force = 4;
      wait_cycles(8);
      #0.2;
      rst_n = 1'b1;
      bank_writes_at_release = longint'(fru_sram_probe_pkg::bank_writes);
      wait_init("reset with two credits");
      read_expect(REG_STATUS, 32'h003F_0000, 32'h0002_0000, "STATUS.CREDITS after reset with CREDIT_INIT 2");
      queue_random_step(80, 240, 0, 0);
      run_step(20000, "two credits");
      check_credits_home("two credits");

      // Three credits held back: exactly three flits leave, then one per credit
      write_reg(REG_CTRL, 32'h0000_0003);
      core_reset(6);
      wait_init("reset with three credits");
      credit_hold = 1'b1;
      step = tx_step;
      queue_random_step(60, 150, 0, 0);
      wait_tx_empty(5000);
      wait_cycles(800);
      check(step_flits[step % MAX_STEPS] == 3, $sformatf("%0d flits left on three credits",
                                                        step_flits[step % MAX_STEPS]));
      read_reg(REG_STATUS, status);
      check(status[21:16] == 6'd0 && status[14:8] != 7'd0, $sformatf("STATUS %08h with no credit left", status));
      for (int i = 0; i < 3; i++) begin
        flits_before = egress_flits;
        credit_release = 1;
        wait_cycles(100);
        check(egress_flits == flits_before + 1, $sformatf("one credit let %0d flits go", egress_flits - flits_before));
      end
      credit_hold = 1'b0;
      wait_step_done(step, 20000);
      wait_ready(5000);
      check_credits_home("three credits");

      // One credit returned late
      write_reg(REG_CTRL, 32'h0000_0001);
      core_reset(6);
      wait_init("reset with one credit");
      credit_delay_min = 3;
      credit_delay_max = 9;
      queue_random_step(40, 100, 0, 0);
      run_step(20000, "one credit");
      check_credits_home("one credit");
      credit_delay_min = 0;
      credit_delay_max = 0;

      // Back to the reset value
      write_reg(REG_CTRL, 32'h0000_0008);
      core_reset(6);
      wait_init("reset with eight credits");
      read_reg(REG_STATUS, status);
      check(status[21:16] == 6'd8, $sformatf("STATUS.CREDITS %0d, expected 8", status[21:16]));
    endtask

    task automatic run_axi();
      logic [31:0] data;
      logic [1:0] resp;
      logic [1:0] resp_b;
      logic [11:0] addr;
      logic [23:0] a;
      logic [23:0] b;
      power_on();

      // Reset values
      read_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0008, "CTRL reset");
      read_expect(REG_STATUS, 32'h003F_7FFF, 32'h0008_0008, "STATUS idle");
      read_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR reset");
      read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'h0, "ACCEPTED reset");
      read_expect(REG_STEPS, 32'hFFFF_FFFF, 32'h0, "STEPS reset");
      read_expect(REG_DRAIN_CYCLES, 32'hFFFF_FFFF, 32'h0, "DRAIN_CYCLES reset");
      read_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT reset");
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_expect(REG_COLLISIONS + 12'(4 * b), 32'hFFFF_FFFF, 32'h0, "COLLISIONS reset");
        read_expect(REG_DROPPED + 12'(4 * b), 32'hFFFF_FFFF, 32'h0, "DROPPED reset");
        read_expect(REG_SATURATIONS + 12'(4 * b), 32'hFFFF_FFFF, 32'h0, "SATURATIONS reset");
      end

      // Unmapped addresses
      for (int i = 0; i < 5; i++) begin
        addr = i == 0 ? 12'h080 : i == 1 ? 12'h0FC : i == 2 ? 12'h100 : i == 3 ? 12'h7F0 : 12'hFFC;
        axi_read(addr, data, resp);
        check(resp == RESP_SLVERR && data == 32'h0, $sformatf("unmapped read of %03h: %08h resp %0d", addr, data,
                                                              resp));
        axi_write(addr, 32'hFFFF_FFFF, 4'hF, resp);
        check(resp == RESP_SLVERR, $sformatf("unmapped write of %03h: resp %0d", addr, resp));
      end
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0008, "CTRL after unmapped writes");

      // Read-only registers ignore writes
      axi_write(REG_ID, 32'h1234_5678, 4'hF, resp);
      check(resp == RESP_OKAY, $sformatf("write to ID: resp %0d", resp));
      read_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
      axi_write(REG_ACCEPTED, 32'h0000_0055, 4'hF, resp);
      check(resp == RESP_OKAY, $sformatf("write to ACCEPTED: resp %0d", resp));
      read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'h0, "ACCEPTED after a write");

      // Address before data, data before address, and byte strobes
      axi_write(REG_CTRL, 32'h0000_0011, 4'hF, resp, 0, 4);
      check(resp == RESP_OKAY, "CTRL write, address first");
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0011, "CTRL after address-first write");
      axi_write(REG_CTRL, 32'h0000_0022, 4'hF, resp, 5, 0);
      check(resp == RESP_OKAY, "CTRL write, data first");
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0022, "CTRL after data-first write");
      axi_write(REG_CTRL, 32'h0000_013F, 4'b0010, resp);
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0022, "CTRL after a write of byte 1 only");
      axi_write(REG_CTRL, 32'hFFFF_FF07, 4'b0001, resp);
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0007, "CTRL after a write of byte 0 only");

      // Read and write of one register in the same cycle, then back to back
      fork
        begin
          axi_read(REG_CTRL, data, resp);
        end
        begin
          axi_write(REG_CTRL, 32'h0000_0009, 4'hF, resp_b);
        end
      join
      check(resp == RESP_OKAY && (data == 32'h7 || data == 32'h9), $sformatf("CTRL read beside a write: %08h", data));
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0009, "CTRL after a write beside a read");
      write_reg(REG_CTRL, 32'h0000_0008);
      axi_read(REG_CTRL, data, resp);
      check(data == 32'h8, $sformatf("CTRL read right after a write: %08h", data));

      // Responses held while rready and bready are low
      s_axi_rready = 1'b0;
      fork
        begin
          axi_read(REG_ID, data, resp);
        end
        begin
          repeat (12) axi_tick();
          s_axi_rready = 1'b1;
        end
      join
      check(data == ID_VALUE, "ID read with a late rready");
      s_axi_bready = 1'b0;
      fork
        begin
          axi_write(REG_CTRL, 32'h0000_0008, 4'hF, resp);
        end
        begin
          repeat (12) axi_tick();
          s_axi_bready = 1'b1;
        end
      join
      check(resp == RESP_OKAY, "CTRL write with a late bready");

      // Counters after a step with collisions and a reserved ID
      a = atom_at(12, 2, 77, 0);
      b = atom_at(12, 2, 77, 1);
      queue_update(a, 32'd1, 32'd2, 32'd3);
      queue_slots(1'b0, 0);
      queue_slots(1'b0, 40);
      queue_update(b, 32'd4, 32'd5, 32'd6);
      queue_slots(1'b0, 0);
      queue_slots(1'b0, 40);
      queue_update(b, 32'd4, 32'd5, 32'd6);
      queue_slots(1'b0, 40);
      queue_update(a, 32'd1, 32'd2, 32'd3);
      queue_update(EMPTY_ID, 32'd9, 32'd9, 32'd9);
      queue_slots(1'b0, 40);
      queue_end_step(0);
      run_step(5000, "counter step");
      read_expect(REG_COLLISIONS + 12'(4 * 2), 32'hFFFF_FFFF, 32'd2, "COLLISIONS[2]");
      read_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0001_0000, "ERROR.RESERVED_ID");
      read_expect(REG_STEPS, 32'hFFFF_FFFF, 32'd1, "STEPS after one step");
      read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'd4, "ACCEPTED after 4 updates and a reserved ID");
      read_reg(REG_DRAIN_CYCLES, data);
      check(data >= 32'(BANK_ENTRIES), $sformatf("DRAIN_CYCLES %0d is shorter than one pass", data));
      queue_small_step(70, 40);
      run_step(5000, "second counter step");
      read_expect(REG_STEPS, 32'hFFFF_FFFF, 32'd2, "STEPS after two steps");

      // CLEAR needs its byte strobe
      axi_write(REG_CTRL, 32'h0000_0108, 4'b0001, resp);
      read_expect(REG_STEPS, 32'hFFFF_FFFF, 32'd2, "STEPS after a CLEAR without its byte strobe");
      axi_write(REG_CTRL, 32'h0000_0108, 4'b0010, resp);
      check(resp == RESP_OKAY, "CLEAR write");
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0008, "CTRL after CLEAR (CLEAR reads 0)");
      read_expect(REG_STEPS, 32'hFFFF_FFFF, 32'h0, "STEPS after CLEAR");
      read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'h0, "ACCEPTED after CLEAR");
      read_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after CLEAR");
      read_expect(REG_COLLISIONS + 12'(4 * 2), 32'hFFFF_FFFF, 32'h0, "COLLISIONS after CLEAR");
      read_expect(REG_DRAIN_CYCLES, 32'hFFFF_FFFF, 32'h0, "DRAIN_CYCLES after CLEAR");

      // STATUS while flits wait for credits
      credit_hold = 1'b1;
      queue_random_step(200, 400, 0, 0);
      wait_tx_empty(20000);
      wait_cycles(900);
      read_reg(REG_STATUS, data);
      check(data[3] == 1'b0 && data[21:16] == 6'd0 && data[14:8] != 7'd0,
            $sformatf("STATUS %08h while flits wait for credits", data));
      credit_hold = 1'b0;
      run_step(20000, "flits waiting for credits");
      check_credits_home("axi");
      read_expect(REG_STATUS, 32'h003F_7FFF, 32'h0008_0008, "STATUS idle after the drain");
    endtask

    task automatic run_random();
      int first_step;
      int waited;
      power_on();

      // Random credit count, loaded by a core reset
      write_reg(REG_CTRL, 32'(rand_range(1, 12)));
      core_reset(5);
      wait_init("reset with random credits");
      note($sformatf("%0d credits", current_credit_init));
      first_step = tx_step;
      for (int s = 0; s < 9; s++) begin
        credit_delay_min = 0;
        credit_delay_max = rand_range(0, 6);
        queue_random_step(rand_range(20, 220), rand_range(50, 700), rand_range(0, 3), rand_range(0, 2));
        if (rand_range(0, 3) == 0) begin
          queue_end_step(rand_range(0, 3));
        end
      end
      waited = 0;
      while ((rx_step < tx_step || tx_data.size() > 0) && waited < 100000) begin
        wait_cycles(100);
        waited += 100;
      end
      check(rx_step == tx_step && tx_data.size() == 0, $sformatf("%0d of %0d steps finished", rx_step, tx_step));
      wait_ready(5000);
      check_step_flags(first_step, tx_step - 1, "random");
      check_credits_home("random");
      read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'(accepted_updates), "ACCEPTED after random steps");
    endtask

    task automatic run_axi_unaligned();
      logic [31:0] data;
      logic [31:0] aligned_data;
      logic [31:0] control;
      logic [31:0] steps;
      logic [1:0] response;
      logic [1:0] aligned_response;
      logic [11:0] address;
      logic [11:0] outside [8];
      logic [23:0] first;
      logic [23:0] second;
      int reads;
      int mismatches;
      power_on();

      // Send and drain two updates
      first = atom_at(12, 2, 77, 0);
      second = atom_at(12, 2, 77, 1);
      queue_update(first, 32'd1, 32'd2, 32'd3);
      queue_slots(1'b0, 0);
      queue_update(second, 32'd4, 32'd5, 32'd6);
      queue_slots(1'b0, 40);
      queue_end_step(40);
      run_step(5000, "two updates");
      check_credits_home("two updates");
      read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'd2, "ACCEPTED after two updates");

      // Read ACCEPTED at 011
      axi_read(12'h011, data, response);
      note($sformatf("read of 011 answers %08h, response %0d", data, response));
      check(response === RESP_OKAY && data === 32'd2,
            $sformatf("read of 011 (ACCEPTED, bits 1:0 at 01) answered %08h with response %0d, expected 00000002 OKAY",
                      data, response));

      // Sweep unaligned reads
      // The block is idle and every credit is home, so each register holds still between the reads of a word.
      reads = 0;
      mismatches = 0;
      for (int word = 0; word < 32; word++) begin
        axi_read(12'(4 * word), aligned_data, aligned_response);
        for (int low = 1; low < 4; low++) begin
          address = 12'(4 * word + low);
          axi_read(address, data, response);
          reads++;
          if (response !== aligned_response || data !== aligned_data) begin
            mismatches++;
            if (mismatches <= 3) begin
              error($sformatf("read of %03h answered %08h with response %0d, the aligned read of %03h %08h with %0d",
                              address, data, response, 12'(4 * word), aligned_data, aligned_response));
            end
          end
        end
      end
      note($sformatf("%0d of %0d unaligned reads inside the map answer as the aligned read", reads - mismatches,
                     reads));
      check(mismatches == 0, $sformatf("%0d of %0d unaligned reads inside the map answered unlike the aligned read",
                                       mismatches, reads));

      // Access outside the map
      outside = '{12'h080, 12'h084, 12'h0FC, 12'h100, 12'h3A8, 12'h7F0, 12'h800, 12'hFFC};
      for (int i = 0; i < 8; i++) begin
        for (int low = 0; low < 4; low++) begin
          address = outside[i] | 12'(low);
          axi_read(address, data, response);
          check(response === RESP_SLVERR && data === 32'h0,
                $sformatf("read of %03h outside the map answered %08h with response %0d, expected SLVERR", address,
                          data, response));
        end
      end
      axi_write(12'h081, 32'h0000_0001, 4'hF, response);
      check(response === RESP_SLVERR, $sformatf("write of 081 outside the map answered %0d, expected SLVERR",
                                                response));
      axi_write(12'h0FF, 32'h0000_0001, 4'hF, response);
      check(response === RESP_SLVERR, $sformatf("write of 0FF outside the map answered %0d, expected SLVERR",
                                                response));
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0008, "CTRL after unaligned writes outside the map");
      note("addresses outside the map answer SLVERR with every pattern of bits 1:0");

      // Write CREDIT_INIT at 005
      axi_write(12'h005, 32'h0000_0003, 4'h1, response);
      read_reg(REG_CTRL, control);
      note($sformatf("write of 005 answers %0d, CTRL reads %08h", response, control));
      check(response === RESP_OKAY && control === 32'h0000_0003,
            $sformatf("write of 005 (CTRL, bits 1:0 at 01): response %0d, CTRL %08h, expected OKAY, 00000003",
                      response, control));

      // Write at 006 and 007
      axi_write(12'h006, 32'h0000_0015, 4'h1, response);
      read_reg(REG_CTRL, control);
      check(response === RESP_OKAY && control === 32'h0000_0015,
            $sformatf("write of 006 with CREDIT_INIT 21 answered %0d and CTRL reads %08h, expected OKAY and 00000015",
                      response, control));
      axi_write(12'h007, 32'h0000_002A, 4'h1, response);
      read_reg(REG_CTRL, control);
      check(response === RESP_OKAY && control === 32'h0000_002A,
            $sformatf("write of 007 with CREDIT_INIT 42 answered %0d and CTRL reads %08h, expected OKAY and 0000002A",
                      response, control));

      // Restore CTRL
      write_reg(REG_CTRL, 32'h0000_0008);
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0008, "CTRL restored");

      // Write ACCEPTED at 013
      axi_write(12'h013, 32'h0000_0055, 4'hF, response);
      read_reg(REG_ACCEPTED, data);
      check(response === RESP_OKAY && data === 32'd2,
            $sformatf("write of 013 (read-only ACCEPTED): response %0d, ACCEPTED %08h, expected OKAY, 00000002",
                      response, data));

      // Store the CLEAR byte at 005
      axi_write(12'h005, 32'h0000_0100, 4'h2, response);
      note($sformatf("byte store of CLEAR to 005 answers %0d", response));
      check(response === RESP_OKAY, $sformatf("byte store of CLEAR to 005 answered %0d, expected OKAY", response));
      read_reg(REG_ACCEPTED, data);
      read_reg(REG_STEPS, steps);
      read_reg(REG_CTRL, control);
      note($sformatf("after it ACCEPTED reads %0d, STEPS %0d, CTRL %08h", data, steps, control));
      check(data === 32'h0 && steps === 32'h0,
            $sformatf("byte store of CLEAR to 005 left ACCEPTED at %0d and STEPS at %0d, expected 0 and 0", data,
                      steps));
      check(control === 32'h0000_0008, $sformatf("CTRL reads %08h after a byte store of CLEAR, expected 00000008",
                                                 control));

      // Clear model and block
      clear_counters();
      read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'h0, "ACCEPTED after CLEAR");
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0008, "CTRL at the end");
    endtask

    task automatic run_accepted_at_port();
      logic [23:0] chain [60];
      logic [31:0] data;
      logic [1:0] response;
      logic [11:0] address;
      logic [511:0] sampled;
      bit watching;
      bit recording;
      bit taken;
      bit address_taken;
      bit monitor_fault;
      longint address_count;
      longint port_slots;
      longint port_reserved;
      longint flit_edge [$];
      longint flit_slots [$];
      longint read_edge [$];
      longint read_slots [$];
      longint read_reserved [$];
      longint edge_taken;
      longint expected;
      bit expected_reserved;
      longint lag;
      longint largest_lag;
      longint slots_at_clear;
      longint reserved_at_clear;
      int flits_at_clear;
      longint start_cycle;
      int reads;
      int mismatches;
      int update;
      bit lagging;
      bit read_accepted;
      power_on();

      // Name the chain atoms
      for (int i = 0; i < 60; i++) begin
        chain[i] = atom_at(40 + i % 3, 2, 17, i / 3);
      end
      watching = 1'b1;
      recording = 1'b1;
      monitor_fault = 1'b0;
      port_slots = 0;
      port_reserved = 0;
      slots_at_clear = 0;
      reserved_at_clear = 0;
      fork

        // Watch ingress and read addresses
        // Values are sampled at the clk edge and booked at the falling edge after it, where cycle names that edge.
        begin
          address_count = ar_count;
          while (watching) begin
            @(posedge clk);
            taken = rst_n && ingress_valid && ingress_ready;
            sampled = ingress_data;
            address_taken = s_axi_aresetn && s_axi_aclk && s_axi_arvalid && s_axi_arready;
            @(negedge clk);
            if (taken) begin
              for (int k = 0; k < 4; k++) begin
                if (sampled[121 * k + 120]) begin
                  if (sampled[121 * k + 96 +: 24] == EMPTY_ID) begin
                    port_reserved++;
                  end else begin
                    port_slots++;
                  end
                end
              end
              flit_edge.push_back(cycle);
              flit_slots.push_back(port_slots);
            end
            if (address_taken && recording) begin
              read_edge.push_back(cycle);
              read_slots.push_back(port_slots);
              read_reserved.push_back(port_reserved);
            end
            if (!monitor_fault && ((ar_count != address_count) != address_taken ||
                                   accepted_updates != port_slots - slots_at_clear)) begin
              monitor_fault = 1'b1;
              error($sformatf("bench: port watch (%0d slots, read address %0d) disagrees with the monitors (%0d, %0d)",
                              port_slots - slots_at_clear, address_taken, accepted_updates, ar_count - address_count));
            end
            address_count = ar_count;
          end
        end

        begin
          // Queue one atom a flit
          for (int i = 0; i < 60; i++) begin
            queue_update(chain[i], small_force(), small_force(), small_force());
            queue_slots(1'b0, 0);
          end

          // Queue updates with reserved IDs
          update = 0;
          for (int f = 0; f < 40; f++) begin
            for (int k = 0; k < 4; k++) begin
              if (k == f % 4) begin
                pending_slots.push_back(make_slot(EMPTY_ID, small_force(), small_force(), small_force()));
              end else begin
                pending_slots.push_back(make_slot(chain[40 + update % 20], small_force(), small_force(),
                                                  small_force()));
                update++;
              end
            end
            queue_slots(1'b0, 0);
          end
          note("100 flits queued, one a cycle: 60 of one atom each, 40 of three updates and a reserved ID");

          // Read ACCEPTED and ERROR alternately
          start_cycle = cycle;
          reads = 0;
          mismatches = 0;
          largest_lag = 0;
          lagging = 1'b0;
          read_accepted = 1'b1;
          while (!lagging && !(flit_edge.size() >= 100 && cycle - flit_edge[$] >= 20)) begin
            address = read_accepted ? REG_ACCEPTED : REG_ERROR;
            axi_read(address, data, response);
            if (read_edge.size() == 0) begin
              error("bench: a read completed without a read address seen at the port");
              break;
            end
            edge_taken = read_edge.pop_front();
            expected = read_slots.pop_front();
            expected_reserved = read_reserved.pop_front() > 0;
            reads++;

            // Check against the port
            if (read_accepted) begin
              lag = 0;
              if (longint'(data) < expected) begin
                for (int i = 0; i < flit_slots.size(); i++) begin
                  if (flit_slots[i] > longint'(data)) begin
                    lag = edge_taken - flit_edge[i];
                    break;
                  end
                end
              end
              if (lag > largest_lag) begin
                largest_lag = lag;
              end
              if (response !== RESP_OKAY || longint'(data) != expected) begin
                mismatches++;
                if (mismatches <= 3) begin
                  error($sformatf("ACCEPTED read, address at edge %0d: %0d (response %0d), port %0d, lag %0d",
                                  edge_taken, data, response, expected, lag));
                end
              end
              if (lag >= 20) begin
                lagging = 1'b1;
                note($sformatf("ACCEPTED read at edge %0d shows %0d of %0d slots, lagging %0d cycles", edge_taken,
                               data, expected, lag));
              end
            end else begin
              if (response !== RESP_OKAY || data[16] !== expected_reserved) begin
                mismatches++;
                if (mismatches <= 3) begin
                  error($sformatf("ERROR read, address at edge %0d: RESERVED_ID %0d (response %0d), the port gives %0d",
                                  edge_taken, data[16], response, expected_reserved));
                end
              end
            end
            if (reads % 100 == 0) begin
              note($sformatf("%0d reads, %0d flits taken, %0d slots, %0d reserved, largest lag %0d cycles", reads,
                             flit_edge.size(), port_slots, port_reserved, largest_lag));
            end
            if (cycle - start_cycle > 100000) begin
              error($sformatf("the port took only %0d of 100 flits in %0d cycles", flit_edge.size(),
                              cycle - start_cycle));
              break;
            end
            read_accepted = !read_accepted;
          end
          recording = 1'b0;

          // Report the reads
          note($sformatf("%0d reads checked against the port, %0d disagreed, largest lag %0d cycles", reads,
                         mismatches, largest_lag));
          check(mismatches == 0, $sformatf("%0d of %0d reads disagreed with the port, largest lag %0d cycles",
                                           mismatches, reads, largest_lag));

          // Stop offering flits
          if (lagging) begin
            tx_flush = 1'b1;
            wait_cycles(2);
            note($sformatf("flits no longer offered, %0d of 100 taken", flit_edge.size()));
          end else begin
            note("all 100 flits taken, 20 cycles passed");
          end

          // Clear the counters
          axi_write(REG_CTRL, 32'h0000_0108, 4'h3, response);
          slots_at_clear = port_slots;
          reserved_at_clear = port_reserved;
          flits_at_clear = flit_edge.size();
          accepted_updates = 0;
          expect_okay(REG_CTRL, response);
          note($sformatf("CLEAR written after %0d slots and %0d reserved IDs were taken", port_slots, port_reserved));

          // Read counters after CLEAR
          axi_read(REG_ACCEPTED, data, response);
          note($sformatf("ACCEPTED reads %0d after the CLEAR", data));
          check(response === RESP_OKAY && data === 32'h0,
                $sformatf("ACCEPTED reads %0d (response %0d) right after the CLEAR, with no flit taken since",
                          data, response));
          axi_read(REG_ERROR, data, response);
          check(response === RESP_OKAY && data[16] === 1'b0,
                $sformatf("ERROR.RESERVED_ID reads %0d (response %0d) right after the CLEAR, with no flit taken since",
                          data[16], response));

          // End and drain the step
          queue_end_step(0);
          run_step(60000, "accepted at the port");
          check(port_slots == slots_at_clear && port_reserved == reserved_at_clear &&
                flit_edge.size() == flits_at_clear + 1,
                $sformatf("bench: %0d flits taken after the CLEAR, expected the end-of-step flit alone",
                          flit_edge.size() - flits_at_clear));

          // Read counters after the drain
          axi_read(REG_ACCEPTED, data, response);
          note($sformatf("ACCEPTED reads %0d after the drain", data));
          check(response === RESP_OKAY && data === 32'h0,
                $sformatf("ACCEPTED reads %0d (response %0d) after the drain, expected 0: no slot taken since CLEAR",
                          data, response));
          axi_read(REG_ERROR, data, response);
          note($sformatf("ERROR reads %08h after the drain", data));
          check(response === RESP_OKAY && data[16] === 1'b0,
                $sformatf("ERROR.RESERVED_ID reads %0d (response %0d) after the drain, expected 0",
                          data[16], response));
          check_credits_home("accepted at the port");
          watching = 1'b0;
        end
      join
    endtask

    task automatic run_saturation_link();
      logic [23:0] primary;
      logic [23:0] linked;
      logic [23:0] chained;
      logic [23:0] target;
      logic [31:0] force_x;
      logic [31:0] force_y;
      logic [31:0] force_z;
      logic [31:0] value;
      string what;
      bit hop;
      power_on();

      // Name atoms of one entry
      primary = atom_at(0, 5, 0, 0);
      linked = atom_at(0, 5, 0, 1);
      chained = atom_at(0, 5, 0, 2);
      check(primary == 24'h000005 && linked == 24'h000605 && bank_of(chained) == 5 && index_of(chained) == 0,
            $sformatf("bench: atoms %06h %06h %06h are not on bank 5, index 0", primary, linked, chained));

      // Fix the update order
      // Each returned sum must then equal the model exactly.
      ordered_mode = 1'b1;
      for (int round = 0; round < 7; round++) begin
        force_x = 32'd1;
        force_y = 32'd2;
        force_z = 32'd3;
        hop = 1'b0;
        target = linked;
        case (round)
          0: begin
            force_x = CLAMP_POS;
            force_y = 32'd1;
            force_z = 32'd2;
            what = "new overflow entry, x 7FFFFFFF";
          end
          1: begin
            force_y = CLAMP_NEG;
            what = "new overflow entry, y 80000000";
          end
          2: begin
            force_z = CLAMP_NEG;
            what = "new overflow entry, z 80000000";
          end
          3: begin
            force_x = CLAMP_POS;
            force_z = CLAMP_NEG;
            what = "new overflow entry, x 7FFFFFFF and z 80000000";
          end
          4: begin
            force_x = CLAMP_NEG;
            hop = 1'b1;
            target = chained;
            what = "chain hop, then a new overflow entry, x 80000000";
          end
          5: begin
            force_y = CLAMP_POS;
            hop = 1'b1;
            target = chained;
            what = "chain hop, then a new overflow entry, y 7FFFFFFF";
          end
          default: begin
            force_x = CLAMP_POS;
            target = primary;
            what = "empty primary entry, x 7FFFFFFF";
          end
        endcase

        // Hold the primary entry
        if (target != primary) begin
          queue_update(primary, 32'd5, 32'd6, 32'd7);
          queue_slots(1'b0, 0);
        end

        // Link the second atom
        if (hop) begin
          queue_update(linked, 32'd8, 32'd9, 32'd10);
          queue_slots(1'b0, 30);
        end

        // Send the clamp first
        queue_update(target, force_x, force_y, force_z);
        queue_slots(1'b0, 30);
        queue_end_step(30);
        note($sformatf("step %0d: atom %06h, %s, sums checked in order", round, target, what));
        run_step(5000, what);

        // Read flag and counter
        read_reg(REG_ERROR, value);
        note($sformatf("ERROR reads %08h", value));
        check(value === 32'h0000_2000, $sformatf("%s: ERROR reads %08h, expected 00002000 (SATURATED[5] alone)", what,
                                                 value));
        read_reg(REG_SATURATIONS + 12'(4 * 5), value);
        note($sformatf("SATURATIONS[5] reads %0d", value));
        check(value === 32'd1, $sformatf("%s: SATURATIONS[5] reads %0d, expected 1", what, value));
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (b != 5) begin
            read_expect(REG_SATURATIONS + 12'(4 * b), 32'hFFFF_FFFF, 32'h0, $sformatf("%s: SATURATIONS[%0d]", what, b));
          end
        end

        // Clear between steps
        clear_counters();
        read_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after CLEAR");
        read_expect(REG_SATURATIONS + 12'(4 * 5), 32'hFFFF_FFFF, 32'h0, "SATURATIONS[5] after CLEAR");
      end
      ordered_mode = 1'b0;
      check_credits_home("saturation on a link");
    endtask

  endclass

  // Main sequence
  initial begin
    fru_sequence runs;
    runs = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = rng_state ^ {32'(seed) * 32'h2545_F491, 32'(seed)};
    end
    flush_scoreboard();
    for (int s = 0; s < MAX_STEPS; s++) begin
      clear_step(s);
    end
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    $display("[0] %s: start, seed %0d", test_name, seed);
    case (test_name)
      "workload": runs.run_workload("dhfr", "");
      "workload_dilute": runs.run_workload("dilute", "_dilute");
      "latency": runs.run_latency();
      "bist": runs.run_bist();
      "resets": runs.run_resets();
      "intest": runs.run_intest();
      "hazards": runs.run_hazards();
      "overflow": runs.run_overflow();
      // The sign-off bench takes twelve runs at most, so the newer tests also run after older ones
      "saturation": begin
        runs.run_saturation();
        runs.run_saturation_link();
      end
      "packing_credits": runs.run_packing_credits();
      "axi": begin
        runs.run_axi();
        runs.run_axi_unaligned();
        runs.run_accepted_at_port();
      end
      "random": runs.run_random();
      "axi_unaligned": runs.run_axi_unaligned();
      "accepted_at_port": runs.run_accepted_at_port();
      "saturation_link": runs.run_saturation_link();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(50);
    check(rx_step == tx_step, $sformatf("%0d steps ended, %0d finished", tx_step, rx_step));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
