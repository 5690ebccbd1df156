// Force return unit: core reset in the middle of a drain
//
// A second bench of the same top. Its harness (ports, clocks, scoreboard, credit model, AXI and TAP engines,
// sequence helpers) is tb/fru_tb.sv's, with the workload and test sequences of that bench left out, the module
// renamed, and one wait kind added (WAIT_STEP_PASS). The only test, drain_reset, gives a core reset while a
// step drains and then checks that the next step returns every atom.

`timescale 1ns/1ps

module fru_drain_reset_tb;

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
  localparam int WAIT_STEP_PASS = 5;

  int wait_flits = 0;
  int wait_pass = 0;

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
        WAIT_STEP_PASS: return (rx_step == argument && rx_max_pass >= wait_pass) || rx_step > argument;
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
        WAIT_STEP_PASS: return $sformatf("step %0d: no flit of pass %0d in %0d cycles", argument, wait_pass, timeout);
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

    task automatic wait_step_pass(input int step, input int pass);
      wait_pass = pass;
      wait_for(WAIT_STEP_PASS, step, 20000);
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

    task automatic run_drain_reset();
      int reset_pass [2];
      int high_nodes [5];
      int step;
      int node;
      int atom_count;
      int received;
      int expected;
      logic [31:0] status;
      reset_pass = '{2, 5};
      high_nodes = '{130, 255, 256, 449, 511};
      for (int round = 0; round < 2; round++) begin

        // Power on for each round
        // Atoms missing in one round would otherwise upset the scoreboard of the next.
        power_on();

        // Spread a step over all 64 map words, one node in each
        step = tx_step;
        for (int sweep = 0; sweep < 2; sweep++) begin
          for (int word = 0; word < 64; word++) begin
            node = 8 * word + (3 * word + round) % 8;
            for (int i = 0; i <= word % 6; i++) begin
              queue_update({9'(node), 15'(29 * i + round)}, small_force(), small_force(), small_force());
            end
          end
        end
        queue_end_step(0);
        wait_tx_empty(20000);
        note($sformatf("step %0d: %0d atoms on 64 nodes, one in each map word, %0d passes", step,
                       step_expected[step % MAX_STEPS], 64 / DRAIN_GROUP));

        // Reset the core once flits of a middle pass arrive
        wait_step_pass(step, reset_pass[round]);
        read_reg(REG_STATUS, status);
        received = step_received[step % MAX_STEPS];
        expected = step_expected[step % MAX_STEPS];
        note($sformatf("core reset at pass %0d, %0d of %0d atoms and %0d flits received, STATUS %08h", rx_max_pass,
                       received, expected, step_flits[step % MAX_STEPS], status));
        check(rx_step == step && rx_max_pass >= reset_pass[round] && received < expected && status[2],
              $sformatf("bench: step %0d was not in its drain at pass %0d when the core reset came", step,
                        reset_pass[round]));
        core_reset(8, 1'b1);
        wait_init($sformatf("core reset at pass %0d", reset_pass[round]));
        read_expect(REG_STATUS, 32'h003F_7FFF, {10'h0, current_credit_init, 16'h0008},
                    "STATUS after a core reset in mid-drain");

        // Fill every node of words 0 to 7 and a few high nodes
        step = tx_step;
        atom_count = 0;
        for (int sweep = 0; sweep < 2; sweep++) begin
          for (node = 0; node < 64; node++) begin
            for (int i = 0; i <= node % 5; i++) begin
              queue_update({9'(node), 15'(13 * i + 7 * round)}, small_force(), small_force(), small_force());
              if (sweep == 0) begin
                atom_count++;
              end
            end
          end
          foreach (high_nodes[h]) begin
            for (int i = 0; i < 3 + h; i++) begin
              queue_update({9'(high_nodes[h]), 15'(11 * i + round)}, small_force(), small_force(), small_force());
              if (sweep == 0) begin
                atom_count++;
              end
            end
          end
        end
        queue_end_step(0);
        note($sformatf("step %0d: %0d atoms on nodes 0 to 63 and %0d high nodes, %0d passes", step, atom_count,
                       $size(high_nodes), (64 + $size(high_nodes) + DRAIN_GROUP - 1) / DRAIN_GROUP));

        // Return every atom of the step after the reset
        run_step(20000, $sformatf("step after a core reset at pass %0d", reset_pass[round]));
        check(step_received[step % MAX_STEPS] == atom_count,
              $sformatf("%0d of %0d atoms came back after the core reset at pass %0d", step_received[step % MAX_STEPS],
                        atom_count, reset_pass[round]));
        read_expect(REG_ACCEPTED, 32'hFFFF_FFFF, 32'(2 * atom_count), "ACCEPTED after a core reset in mid-drain");
        read_expect(REG_STEPS, 32'hFFFF_FFFF, 32'd1, "STEPS after a core reset in mid-drain");
        check_credits_home($sformatf("core reset at pass %0d", reset_pass[round]));
      end
    endtask

  endclass

  // Main sequence
  initial begin
    fru_sequence runs;
    runs = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "drain_reset";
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
      "drain_reset": runs.run_drain_reset();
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
