// Scan shift, then functional mode

`timescale 1ns/1ps

module mode_change_tb;

  `include "fru_ports.svh"
  `include "chains.svh"

  // Scan shift
  localparam int SHIFT_MARGIN = 128;
  localparam real SHIFT_HALF_NS = 5.0;
  localparam real SCAN_CONTROL_DELAY_NS = 2.0;

  // Mode change
  localparam int RESET_EDGES = 3;
  localparam real CLK_HIGH_NS = 0.556;
  localparam real CLK_LOW_NS = 0.555;

  // Functional run
  localparam int INIT_CYCLES = 256;
  localparam int READY_TIMEOUT = 2000;
  localparam int INGRESS_TIMEOUT = 2000;
  localparam int STEP_TIMEOUT = 6000;
  localparam int AXI_TIMEOUT = 200;
  localparam int QUIET_CYCLES = 100;
  localparam int CREDIT_DELAY = 12;
  localparam int PROGRESS_EVERY = 500;
  localparam int MAX_REPORTED = 8;

  // Formats and sizes of the interface
  localparam int NUM_BANKS = 8;
  localparam int PRIMARY_ENTRIES = 192;
  localparam int CREDIT_INIT = 8;
  localparam int END_OF_STEP_BIT = 484;
  localparam int LAST_BIT = 493;
  localparam logic [23:0] RESERVED_ID = 24'hFF_FFFF;
  localparam int FORCE_LIMIT = 1 << 20;

  // Registers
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
  localparam logic [11:0] OUTSIDE_MAP = 12'h080;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4652_5501;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0008;
  localparam logic [31:0] ERROR_RESERVED_ID = 32'h0001_0000;

  // STATUS idle, and mask of CREDITS and bits 4:0
  localparam logic [31:0] STATUS_IDLE = 32'h0008_0008;
  localparam logic [31:0] STATUS_FLOW_FIELDS = 32'h003F_001F;

  // Workload nodes and atoms
  localparam int NUM_NODES = 3;
  localparam int NODE_HOME [NUM_NODES] = '{3, 200, 457};
  localparam int NODE_ATOMS [NUM_NODES] = '{30, 5, 1};
  localparam int SHARED_NODE = 1;

  // A local ID plus 8 * 192 keeps its bank and primary entry.
  localparam int SHARED_LOCAL = NUM_BANKS * PRIMARY_ENTRIES;

  // Check groups
  localparam int CHAIN = 0;
  localparam int ZERO = 1;
  localparam int IN_RESET = 2;
  localparam int KNOWN = 3;
  localparam int INGRESS = 4;
  localparam int EGRESS = 5;
  localparam int CREDIT = 6;
  localparam int REGISTER = 7;
  localparam int NUM_GROUPS = 8;
  localparam string GROUP_NAME [NUM_GROUPS] = '{"scan_out follows its chain in shift",
                                                "scan_out 0000 after scan_mode fell",
                                                "handshakes low while in reset",
                                                "handshakes known, AXI data 0 at rest",
                                                "ingress handshake and step end",
                                                "egress flits and records",
                                                "egress within its credits",
                                                "register reads"};

  // Run state
  longint clk_edges = 0;
  longint axi_edges = 0;
  longint egress_flits = 0;
  int     errors = 0;
  int     seed = 1;
  string  phase = "shift";
  bit     func_clocks = 1'b0;
  longint checks [NUM_GROUPS];
  longint failures [NUM_GROUPS];

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // Checks by group
  function automatic void check(input int group, input bit ok, input string message);
    checks[group]++;
    if (!ok) begin
      failures[group]++;
      errors++;
      if (failures[group] <= MAX_REPORTED) begin
        $display("ERROR at cycle %0d (%s): %s", clk_edges, phase, message);
      end
    end
  endfunction

  // Shift and functional clocks
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      if (func_clocks) begin
        #(CLK_LOW_NS);
        clk = 1'b1;
        s_axi_aclk = ~s_axi_aclk;
        #(CLK_HIGH_NS);
        clk = 1'b0;
      end else begin
        #(SHIFT_HALF_NS);
        clk = 1'b1;
        s_axi_aclk = 1'b1;
        #(SHIFT_HALF_NS);
        clk = 1'b0;
        s_axi_aclk = 1'b0;
      end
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

  // Count edges and report progress
  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges % PROGRESS_EVERY == 0) begin
      $display("cycle %0d (%s): scan_mode %b scan_en %b rst_n %b scan_out %h ingress_ready %b egress flits %0d",
               clk_edges, phase, scan_mode, scan_en, rst_n, scan_out, ingress_ready, egress_flits);
    end
  end

  always @(posedge s_axi_aclk) begin
    axi_edges++;
  end

  // Scan patterns and results
  int    longest;
  int    shift_edges;
  bit    stream [NUM_CHAINS][];
  int    chain_compared [NUM_CHAINS];
  int    chain_mismatches [NUM_CHAINS];
  int    chain_first_mismatch [NUM_CHAINS];

  // Workload and expectation
  logic [511:0] ingress_flits [$];
  logic [23:0]  atom_id [$];
  longint       atom_sum_x [$];
  longint       atom_sum_y [$];
  longint       atom_sum_z [$];
  int           atom_updates [$];
  bit           atom_received [$];
  int           atom_of [int];
  int           node_of [int];
  int           node_records [NUM_NODES];
  int           node_records_seen [NUM_NODES];
  int           node_flits_seen [NUM_NODES];
  bit           node_last_seen [NUM_NODES];
  int           updates_sent = 0;
  int           reserved_slots = 0;
  int           empty_slots = 0;
  int           collisions_low [NUM_BANKS];
  int           collisions_high [NUM_BANKS];

  function automatic int bank_of(input logic [23:0] id);
    return (int'(id[14:0]) + int'(id[23:15])) % NUM_BANKS;
  endfunction

  function automatic int index_of(input logic [23:0] id);
    return (int'(id[14:0]) / NUM_BANKS + 7 * int'(id[23:15])) % PRIMARY_ENTRIES;
  endfunction

  function automatic logic [31:0] random_force();
    return 32'($signed($urandom_range(2 * FORCE_LIMIT - 1)) - FORCE_LIMIT);
  endfunction

  function automatic void add_atom(input logic [23:0] id, input int node);
    atom_of[int'(id)] = atom_id.size();
    atom_id.push_back(id);
    atom_sum_x.push_back(0);
    atom_sum_y.push_back(0);
    atom_sum_z.push_back(0);
    atom_updates.push_back(0);
    atom_received.push_back(1'b0);
    node_records[node]++;
  endfunction

  // Build the step and its expectation
  function automatic void build_workload();
    logic [120:0] slots [$];
    logic [120:0] slot;
    logic [511:0] flit;
    logic [31:0]  force_x;
    logic [31:0]  force_y;
    logic [31:0]  force_z;
    int           position;
    int           other;
    int           entry;
    int           entry_atoms [int];
    int           bank_atoms [NUM_BANKS];
    int           bank_entries [NUM_BANKS];

    // Add the atoms
    for (int node = 0; node < NUM_NODES; node++) begin
      node_of[NODE_HOME[node]] = node;
      node_records[node] = 0;
      node_records_seen[node] = 0;
      node_flits_seen[node] = 0;
      node_last_seen[node] = 1'b0;
      for (int local_id = 0; local_id < NODE_ATOMS[node]; local_id++) begin
        add_atom({9'(NODE_HOME[node]), 15'(local_id)}, node);
      end
    end
    add_atom({9'(NODE_HOME[SHARED_NODE]), 15'(SHARED_LOCAL)}, SHARED_NODE);

    // Draw and sum the updates
    foreach (atom_id[atom]) begin
      repeat (1 + $urandom_range(2)) begin
        force_x = random_force();
        force_y = random_force();
        force_z = random_force();
        atom_sum_x[atom] += longint'($signed(force_x));
        atom_sum_y[atom] += longint'($signed(force_y));
        atom_sum_z[atom] += longint'($signed(force_z));
        atom_updates[atom]++;
        updates_sent++;
        slots.push_back({1'b1, atom_id[atom], force_z, force_y, force_x});
      end
    end
    slots.push_back({1'b1, RESERVED_ID, random_force(), random_force(), random_force()});
    reserved_slots++;

    // Shuffle the slots
    for (int i = slots.size() - 1; i > 0; i--) begin
      other = $urandom_range(i);
      slot = slots[i];
      slots[i] = slots[other];
      slots[other] = slot;
    end

    // Pack the flits
    // Bits 511:485 and the empty slots carry random bits, which the block must ignore.
    position = 0;
    flit = '0;
    flit[511:485] = 27'($urandom());
    while (slots.size() > 0) begin
      if ($urandom_range(5) == 0) begin
        flit[121 * position +: 121] = {1'b0, 120'({$urandom(), $urandom(), $urandom(), $urandom()})};
        empty_slots++;
      end else begin
        flit[121 * position +: 121] = slots.pop_front();
      end
      position++;
      if (position == 4 || slots.size() == 0) begin
        ingress_flits.push_back(flit);
        position = 0;
        flit = '0;
        flit[511:485] = 27'($urandom());
      end
    end
    flit = ingress_flits[ingress_flits.size() - 1];
    flit[END_OF_STEP_BIT] = 1'b1;
    ingress_flits[ingress_flits.size() - 1] = flit;

    // Insert an empty flit
    flit = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
            $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    for (int k = 0; k < 4; k++) begin
      flit[121 * k + 120] = 1'b0;
    end
    flit[END_OF_STEP_BIT] = 1'b0;
    ingress_flits.insert(2, flit);
    empty_slots += 4;

    // Bound COLLISIONS per bank
    foreach (atom_id[atom]) begin
      entry = bank_of(atom_id[atom]) * PRIMARY_ENTRIES + index_of(atom_id[atom]);
      entry_atoms[entry] = entry_atoms.exists(entry) ? entry_atoms[entry] + 1 : 1;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_atoms[bank] = 0;
      bank_entries[bank] = 0;
      collisions_high[bank] = 0;
    end
    foreach (entry_atoms[used]) begin
      bank_entries[used / PRIMARY_ENTRIES]++;
      bank_atoms[used / PRIMARY_ENTRIES] += entry_atoms[used];
    end
    foreach (atom_id[atom]) begin
      entry = bank_of(atom_id[atom]) * PRIMARY_ENTRIES + index_of(atom_id[atom]);
      if (entry_atoms[entry] > 1) begin
        collisions_high[bank_of(atom_id[atom])] += atom_updates[atom];
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      collisions_low[bank] = bank_atoms[bank] - bank_entries[bank];
    end
  endfunction

  // scan_out outside scan
  bit     zero_watch = 1'b0;
  longint zero_samples = 0;
  longint zero_violations = 0;
  longint zero_first_cycle = -1;
  logic [15:0] zero_first_value = '0;
  string  zero_first_phase = "";
  longint zero_last_cycle = -1;
  longint zero_leaves = 0;
  longint mode_fell_cycle = -1;

  always @(negedge clk) begin
    if (zero_watch) begin
      zero_samples++;
      if (scan_out !== 16'h0000) begin
        zero_violations++;
        zero_last_cycle = clk_edges;
        if (zero_first_cycle < 0) begin
          zero_first_cycle = clk_edges;
          zero_first_value = scan_out;
          zero_first_phase = phase;
        end
      end
      check(ZERO, scan_out === 16'h0000, $sformatf("scan_out is %h (%b) with scan_mode 0", scan_out, scan_out));
    end
  end

  // Count changes away from 0000
  always @(scan_out) begin
    if (zero_watch && scan_out !== 16'h0000) begin
      zero_leaves++;
    end
  end

  // Handshakes in reset
  bit reset_watch = 1'b0;

  always @(negedge clk) begin
    if (reset_watch) begin
      check(IN_RESET, {ingress_ready, egress_valid} === 2'b00,
            $sformatf("ingress_ready %b, egress_valid %b in core reset", ingress_ready, egress_valid));
      check(IN_RESET, {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} === 5'b00000,
            $sformatf("AXI readies and valids %b in register port reset",
                      {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
    end
  end

  // Functional monitors and drivers
  // Register outputs hold from one rising edge to the next, so the value seen at the falling edge is the one
  // that the next rising edge takes.
  bit     func_watch = 1'b0;
  bit     offer_on = 1'b0;
  int     next_flit = 0;
  bit     transfer_next = 1'b0;
  longint flits_taken = 0;
  longint eos_edge = -1;
  longint reopen_edge = -1;
  bit     eos_seen_last = 1'b0;
  longint records_seen = 0;
  longint credits_driven = 0;
  bit     credit_last = 1'b0;
  longint credit_due [$];
  bit     credit_hold = 1'b1;
  int     most_outstanding = 0;

  function automatic void check_flit(input logic [511:0] flit);
    int          node;
    int          count;
    bit          gap;
    int          atom;
    logic [23:0] id;
    egress_flits++;
    check(EGRESS, eos_edge >= 0, "egress flit before the end-of-step flit was taken");
    check(EGRESS, !$isunknown(flit[511:484]), $sformatf("egress flit header %h is unknown", flit[511:484]));
    check(EGRESS, flit[511:494] === '0, $sformatf("egress bits 511:494 are %h, not 0", flit[511:494]));
    node = int'(flit[492:484]);
    if (!node_of.exists(node)) begin
      check(EGRESS, 1'b0, $sformatf("egress flit to node %0d, which has no atom in the step", node));
      return;
    end
    node = node_of[node];
    check(EGRESS, !node_last_seen[node], $sformatf("egress flit to node %0d after its last flit", NODE_HOME[node]));
    node_flits_seen[node]++;

    // Check the slot order
    count = 0;
    gap = 1'b0;
    for (int k = 0; k < 4; k++) begin
      check(EGRESS, !$isunknown(flit[121 * k + 120]), $sformatf("valid bit of egress slot %0d unknown", k));
      if (flit[121 * k + 120] === 1'b1) begin
        count++;
        check(EGRESS, !gap, $sformatf("egress slot %0d valid after an empty slot", k));
      end else begin
        gap = 1'b1;
      end
    end
    check(EGRESS, count > 0, $sformatf("egress flit to node %0d holds no record", NODE_HOME[node]));
    check(EGRESS, flit[LAST_BIT] === 1'b1 || count == 4,
          $sformatf("egress flit to node %0d without the last bit holds %0d records", NODE_HOME[node], count));

    // Compare the records
    for (int k = 0; k < count; k++) begin
      id = flit[121 * k + 96 +: 24];
      if (!atom_of.exists(int'(id)) || $isunknown(id)) begin
        check(EGRESS, 1'b0, $sformatf("record of atom %h, which got no update", id));
        continue;
      end
      atom = atom_of[int'(id)];
      check(EGRESS, int'(id[23:15]) == NODE_HOME[node],
            $sformatf("record of atom %h in a flit to node %0d", id, NODE_HOME[node]));
      check(EGRESS, !atom_received[atom], $sformatf("atom %h sent twice", id));
      check(EGRESS, flit[121 * k +: 96] === {atom_sum_z[atom][31:0], atom_sum_y[atom][31:0], atom_sum_x[atom][31:0]},
            $sformatf("atom %h sums %h %h %h, expected %h %h %h", id, flit[121 * k +: 32], flit[121 * k + 32 +: 32],
                      flit[121 * k + 64 +: 32], atom_sum_x[atom][31:0], atom_sum_y[atom][31:0],
                      atom_sum_z[atom][31:0]));
      if (!atom_received[atom]) begin
        atom_received[atom] = 1'b1;
        records_seen++;
        node_records_seen[node]++;
      end
    end

    $display("cycle %0d: egress flit %0d to node %0d, %0d records, last bit %b", clk_edges, egress_flits,
             NODE_HOME[node], count, flit[LAST_BIT]);

    // Check the last bit
    if (flit[LAST_BIT] === 1'b1) begin
      node_last_seen[node] = 1'b1;
      check(EGRESS, node_records_seen[node] == node_records[node],
            $sformatf("last bit to node %0d after %0d of its %0d records", NODE_HOME[node], node_records_seen[node],
                      node_records[node]));
      check(EGRESS, node_flits_seen[node] == (node_records[node] + 3) / 4,
            $sformatf("node %0d took %0d flits for %0d records", NODE_HOME[node], node_flits_seen[node],
                      node_records[node]));
    end else begin
      check(EGRESS, node_records_seen[node] < node_records[node],
            $sformatf("node %0d has all %0d records, but its flit lacks the last bit", NODE_HOME[node],
                      node_records[node]));
    end
  endfunction

  always @(negedge clk) begin
    int outstanding;
    if (func_watch) begin
      // Check the outputs
      check(KNOWN, !$isunknown({ingress_ready, egress_valid}),
            $sformatf("ingress_ready %b, egress_valid %b", ingress_ready, egress_valid));
      check(KNOWN, !$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}),
            $sformatf("AXI readies and valids %b", {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                                                     s_axi_rvalid}));
      check(KNOWN, s_axi_rvalid !== 1'b0 || {s_axi_rdata, s_axi_rresp} === '0,
            $sformatf("s_axi_rdata %h, s_axi_rresp %b while s_axi_rvalid is low", s_axi_rdata, s_axi_rresp));
      check(KNOWN, s_axi_bvalid !== 1'b0 || s_axi_bresp === '0,
            $sformatf("s_axi_bresp %b while s_axi_bvalid is low", s_axi_bresp));

      // Count the last transfer
      if (transfer_next) begin
        flits_taken++;
        if (ingress_flits[next_flit][END_OF_STEP_BIT]) begin
          eos_edge = clk_edges;
          eos_seen_last = 1'b1;
          offer_on = 1'b0;
          $display("cycle %0d: end-of-step flit taken, %0d flits in all", clk_edges, flits_taken);
        end
        next_flit++;
      end

      // Follow the step end
      if (eos_seen_last) begin
        check(INGRESS, ingress_ready === 1'b0, "ingress_ready high in the cycle after the end-of-step flit");
        eos_seen_last = 1'b0;
      end else if (eos_edge >= 0 && reopen_edge < 0 && ingress_ready === 1'b1) begin
        reopen_edge = clk_edges;
        $display("cycle %0d: ingress open again, %0d cycles after the end-of-step flit", clk_edges,
                 reopen_edge - eos_edge);
      end

      // Offer the next flit until it is taken
      if (offer_on && next_flit < ingress_flits.size()) begin
        ingress_valid = 1'b1;
        ingress_data = ingress_flits[next_flit];
      end else begin
        ingress_valid = 1'b0;
        ingress_data = '0;
      end
      transfer_next = ingress_valid && ingress_ready === 1'b1;

      // A flit launched at the last edge can only spend credits registered before that edge.
      if (egress_valid === 1'b1) begin
        outstanding = int'(egress_flits + 1 - (credits_driven - longint'(credit_last)));
        most_outstanding = outstanding > most_outstanding ? outstanding : most_outstanding;
        check(CREDIT, outstanding <= CREDIT_INIT,
              $sformatf("egress flit %0d with %0d credits returned in time, %0d at reset", egress_flits + 1,
                        credits_driven - longint'(credit_last), CREDIT_INIT));
        check_flit(egress_data);
        credit_due.push_back(clk_edges + CREDIT_DELAY);
      end

      // Return due credits
      credit_last = 1'b0;
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= clk_edges) begin
        void'(credit_due.pop_front());
        credit_last = 1'b1;
        credits_driven++;
      end
      egress_credit = credit_last;
    end
  end

  // AXI4-Lite master
  // A tick is the falling clk edge in the high phase of s_axi_aclk.
  task automatic axi_tick();
    do begin
      @(negedge clk);
    end while (s_axi_aclk !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    int waited;
    waited = 0;
    data = 'x;
    response = 'x;

    // Send the address
    axi_tick();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    axi_tick();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;

    // Take the response
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    done = waited < AXI_TIMEOUT;
    if (done) begin
      data = s_axi_rdata;
      response = s_axi_rresp;
      axi_tick();
    end
  endtask

  // Read and compare a register
  task automatic read_register(input logic [11:0] address, input string name, input logic [31:0] low,
                               input logic [31:0] high, input logic [1:0] expected_response = RESP_OKAY,
                               input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    axi_read(address, data, response, done);
    if (!done) begin
      check(REGISTER, 1'b0, $sformatf("read of %s (%03h) did not complete in %0d s_axi_aclk cycles", name, address,
                                      AXI_TIMEOUT));
      return;
    end
    if (mask != 32'hFFFF_FFFF) begin
      $display("cycle %0d: %s %03h reads %h, response %b, expected %h under mask %h", clk_edges, pad(name, 16),
               address, data, response, low, mask);
    end else if (low == high) begin
      $display("cycle %0d: %s %03h reads %h, response %b, expected %h", clk_edges, pad(name, 16), address, data,
               response, low);
    end else begin
      $display("cycle %0d: %s %03h reads %h (%0d), response %b, expected %0d to %0d", clk_edges, pad(name, 16),
               address, data, data, response, low, high);
    end
    check(REGISTER, response === expected_response,
          $sformatf("%s answered %b, expected %b", name, response, expected_response));
    check(REGISTER, !$isunknown(data) && (data & mask) >= low && (data & mask) <= high,
          low == high ? $sformatf("%s reads %h, expected %h under mask %h", name, data, low, mask)
                      : $sformatf("%s reads %h, expected %0d to %0d", name, data, low, high));
  endtask

  task automatic read_bank_counters(input string when);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (when == "reset") begin
        read_register(REG_COLLISIONS + 12'(4 * bank), $sformatf("COLLISIONS[%0d]", bank), 0, 0);
      end else begin
        read_register(REG_COLLISIONS + 12'(4 * bank), $sformatf("COLLISIONS[%0d]", bank), collisions_low[bank],
                      collisions_high[bank]);
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_register(REG_DROPPED + 12'(4 * bank), $sformatf("DROPPED[%0d]", bank), 0, 0);
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_register(REG_SATURATIONS + 12'(4 * bank), $sformatf("SATURATIONS[%0d]", bank), 0, 0);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    longint mark;
    longint axi_mark;
    longint release_edge;
    longint ready_edge;
    int     waited;
    logic   expected;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (checks[group]) begin
      checks[group] = 0;
      failures[group] = 0;
    end

    // Draw the scan patterns
    longest = 0;
    foreach (LISTED_FLOPS[chain]) begin
      longest = LISTED_FLOPS[chain] > longest ? LISTED_FLOPS[chain] : longest;
    end
    shift_edges = longest + SHIFT_MARGIN;
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      stream[chain] = new[shift_edges];
      chain_compared[chain] = 0;
      chain_mismatches[chain] = 0;
      chain_first_mismatch[chain] = -1;
      for (int t = 0; t < shift_edges; t++) begin
        stream[chain][t] = 1'($urandom());
      end
    end
    build_workload();
    $display("%0d chains, longest listed %0d flops, %0d shift edges (seed %0d)", NUM_CHAINS, longest, shift_edges,
             seed);
    $display("workload: %0d atoms on %0d nodes, %0d updates, %0d reserved and %0d empty slots in %0d flits",
             atom_id.size(), NUM_NODES, updates_sent, reserved_slots, empty_slots, ingress_flits.size());

    // Enter shift at time 0
    idle_inputs();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    foreach (scan_in[chain]) begin
      scan_in[chain] = stream[chain][0];
    end
    $display("phase shift: scan_mode 1, scan_en 1, clk and s_axi_aclk at 10 ns");

    // Shift every chain
    for (int t = 1; t <= shift_edges; t++) begin
      @(negedge clk);
      #1.0;
      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        if (t >= LISTED_FLOPS[chain]) begin
          expected = stream[chain][t - LISTED_FLOPS[chain]] ^ LISTED_FLOPS[chain][0];
          chain_compared[chain]++;
          if (scan_out[chain] !== expected) begin
            chain_mismatches[chain]++;
            if (chain_first_mismatch[chain] < 0) begin
              chain_first_mismatch[chain] = t;
            end
          end
          check(CHAIN, scan_out[chain] === expected,
                $sformatf("scan_out[%0d] is %b after %0d shift edges, expected %b", chain, scan_out[chain], t,
                          expected));
        end
      end
      if (t < shift_edges) begin
        foreach (scan_in[chain]) begin
          scan_in[chain] = stream[chain][t];
        end
      end
    end
    $display("%0d shift edges done", shift_edges);
    $display("chain  listed flops  inverted  edges compared  mismatches  first mismatch");
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      $display("%5d  %12d  %8d  %14d  %10d  %14d", chain, LISTED_FLOPS[chain], LISTED_FLOPS[chain] % 2,
               chain_compared[chain], chain_mismatches[chain], chain_first_mismatch[chain]);
      check(CHAIN, chain_compared[chain] == shift_edges - LISTED_FLOPS[chain] + 1,
            $sformatf("chain %0d compared at %0d edges only", chain, chain_compared[chain]));
    end

    // Lower scan_en 2 ns after a rising edge
    phase = "leave scan";
    @(posedge clk);
    #(SCAN_CONTROL_DELAY_NS);
    scan_en = 1'b0;
    scan_in = '0;
    $display("cycle %0d: scan_en 0", clk_edges);

    // Assert both resets with scan_mode 1
    @(negedge clk);
    #1.0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    mark = clk_edges;
    axi_mark = axi_edges;
    $display("cycle %0d: rst_n and s_axi_aresetn 0 with scan_mode 1", clk_edges);
    wait (clk_edges >= mark + RESET_EDGES && axi_edges >= axi_mark + RESET_EDGES);

    // Lower scan_mode after three edges
    #(SCAN_CONTROL_DELAY_NS);
    phase = "reset";
    scan_mode = 1'b0;
    mode_fell_cycle = clk_edges;
    zero_watch = 1'b1;
    reset_watch = 1'b1;
    $display("cycle %0d: scan_mode 0 after %0d edges of each clock in reset", clk_edges, RESET_EDGES);

    // Return to functional clocks
    func_clocks = 1'b1;
    @(negedge clk);
    mark = clk_edges;
    axi_mark = axi_edges;
    wait (clk_edges >= mark + RESET_EDGES && axi_edges >= axi_mark + RESET_EDGES);
    $display("cycle %0d: clocks at 1.111 and 2.222 ns for %0d clk and %0d s_axi_aclk edges in reset", clk_edges,
             clk_edges - mark, axi_edges - axi_mark);

    // Release all three resets
    @(negedge clk);
    reset_watch = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    release_edge = clk_edges;
    phase = "init";
    func_watch = 1'b1;
    $display("cycle %0d: rst_n, s_axi_aresetn and tap_trst_n released", clk_edges);

    // Wait for the bank initialization
    waited = 0;
    while (ingress_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    ready_edge = clk_edges;
    check(INGRESS, ingress_ready === 1'b1,
          $sformatf("ingress_ready still %b %0d cycles after the release", ingress_ready, READY_TIMEOUT));
    check(INGRESS, ready_edge - release_edge >= INIT_CYCLES,
          $sformatf("ingress_ready rose %0d cycles after the release, before the banks could be initialized",
                    ready_edge - release_edge));
    $display("cycle %0d: ingress_ready rose %0d cycles after the release", clk_edges, ready_edge - release_edge);

    // Read the register map after reset
    phase = "reads after reset";
    read_register(REG_ID, "ID", ID_VALUE, ID_VALUE);
    read_register(REG_CTRL, "CTRL", CTRL_RESET, CTRL_RESET);
    read_register(REG_STATUS, "STATUS", STATUS_IDLE, STATUS_IDLE);
    read_register(REG_ERROR, "ERROR", 0, 0);
    read_register(REG_ACCEPTED, "ACCEPTED", 0, 0);
    read_register(REG_STEPS, "STEPS", 0, 0);
    read_register(REG_DRAIN_CYCLES, "DRAIN_CYCLES", 0, 0);
    read_register(REG_BIST_RESULT, "BIST_RESULT", 0, 0);
    read_bank_counters("reset");

    // Send the step
    phase = "traffic";
    $display("cycle %0d: sending %0d flits", clk_edges, ingress_flits.size());
    offer_on = 1'b1;
    waited = 0;
    while (eos_edge < 0 && waited < INGRESS_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(INGRESS, eos_edge >= 0, $sformatf("%0d of %0d flits taken in %0d cycles", flits_taken,
                                            ingress_flits.size(), INGRESS_TIMEOUT));
    offer_on = 1'b0;

    // Hold credits until the drain ends
    // The egress then waits for credits with flits still staged.
    phase = "drain";
    waited = 0;
    while ((reopen_edge < 0 || egress_flits < CREDIT_INIT) && waited < STEP_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(INGRESS, reopen_edge >= 0, $sformatf("ingress still closed %0d cycles after the end of step", waited));
    check(CREDIT, egress_flits == CREDIT_INIT,
          $sformatf("%0d flits sent with %0d credits and none returned", egress_flits, CREDIT_INIT));
    $display("cycle %0d: drain finished and %0d flits sent, no credit returned yet", clk_edges, egress_flits);

    // Read STATUS and STEPS
    read_register(REG_STATUS, "STATUS", 0, 0, RESP_OKAY, STATUS_FLOW_FIELDS);
    read_register(REG_STEPS, "STEPS", 1, 1);

    // Return credits, await records
    phase = "egress";
    credit_hold = 1'b0;
    $display("cycle %0d: returning credits", clk_edges);
    waited = 0;
    while (records_seen < atom_id.size() && waited < STEP_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(EGRESS, records_seen == atom_id.size(),
          $sformatf("%0d of %0d records came back in %0d cycles", records_seen, atom_id.size(), waited));
    $display("cycle %0d: %0d records in %0d flits, at most %0d flits without their credit back", clk_edges,
             records_seen, egress_flits, most_outstanding);

    // Wait for quiet egress
    mark = egress_flits;
    wait_cycles(QUIET_CYCLES);
    check(EGRESS, egress_flits == mark, $sformatf("%0d flits after every record had come", egress_flits - mark));
    check(CREDIT, credit_due.size() == 0, $sformatf("%0d credits not yet returned", credit_due.size()));
    for (int node = 0; node < NUM_NODES; node++) begin
      check(EGRESS, node_last_seen[node], $sformatf("node %0d never got a flit with the last bit", NODE_HOME[node]));
    end

    // Read the registers again
    phase = "reads after step";
    read_register(REG_ID, "ID", ID_VALUE, ID_VALUE);
    read_register(REG_CTRL, "CTRL", CTRL_RESET, CTRL_RESET);
    read_register(REG_STATUS, "STATUS", STATUS_IDLE, STATUS_IDLE);
    read_register(REG_ERROR, "ERROR", ERROR_RESERVED_ID, ERROR_RESERVED_ID);
    read_register(REG_ACCEPTED, "ACCEPTED", updates_sent, updates_sent);
    read_register(REG_STEPS, "STEPS", 1, 1);
    read_register(REG_DRAIN_CYCLES, "DRAIN_CYCLES", 1, reopen_edge < 0 ? 1 : reopen_edge - eos_edge);
    read_register(REG_BIST_RESULT, "BIST_RESULT", 0, 0);
    read_bank_counters("step");
    read_register(OUTSIDE_MAP, "outside the map", 0, 0, RESP_SLVERR);
    wait_cycles(4);
    zero_watch = 1'b0;
    func_watch = 1'b0;

    // Close the scan_out watch
    check(ZERO, zero_samples > 0, "scan_out was never sampled with scan_mode 0");
    check(ZERO, zero_leaves == 0, $sformatf("scan_out left 0000 %0d times with scan_mode 0", zero_leaves));

    // Summary
    $display("");
    $display("%s %10s %8s", pad("check", 40), "checks", "failed");
    for (int group = 0; group < NUM_GROUPS; group++) begin
      $display("%s %10d %8d", pad(GROUP_NAME[group], 40), checks[group], failures[group]);
    end
    $display("scan_mode fell at cycle %0d; scan_out sampled in %0d clk cycles from then to cycle %0d",
             mode_fell_cycle, zero_samples, clk_edges);
    if (zero_violations == 0) begin
      $display("scan_out was 0000 in every sample");
    end else begin
      $display("scan_out was not 0000 in %0d of %0d cycles, first at cycle %0d (%s) with %h, last at cycle %0d",
               zero_violations, zero_samples, zero_first_cycle, zero_first_phase, zero_first_value, zero_last_cycle);
    end
    $display("scan_out left 0000 %0d times", zero_leaves);

    if (errors == 0) begin
      $display("PASS");
      $finish;
    end
    $display("FAIL (%0d errors)", errors);
    $fatal(1, "mode_change failed");
  end

endmodule
