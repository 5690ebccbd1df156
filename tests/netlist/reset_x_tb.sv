// Four-state reset from an unknown start

`timescale 1ns/1ps

module reset_x_tb;

  `include "fru_ports.svh"

  localparam int RESET_EDGES = 3;
  localparam int RUN_CYCLES = 600;
  localparam int INIT_CYCLES = 256;
  localparam int NUM_WATCHED = 14;

  longint clk_edges = 0;
  longint axi_edges = 0;
  longint cycle = 0;
  longint core_release = -1;
  longint axi_release = -1;
  bit     core_known = 1'b0;
  bit     axi_known = 1'b0;
  longint ready_cycle = -1;
  int     errors = 0;
  string  x_input = "";

  function automatic void error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Clocks: s_axi_aclk rises on every other clk edge, tck runs at an unrelated phase
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    #0.555;
    forever begin
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #0.556;
      clk = 1'b0;
      #0.555;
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

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge s_axi_aclk) begin
    axi_edges++;
  end

  // Outputs that must never be unknown once their domain is in reset
  string  watched_name [NUM_WATCHED] = '{"ingress_ready", "egress_valid", "s_axi_awready", "s_axi_wready",
                                         "s_axi_bvalid", "s_axi_bresp[1]", "s_axi_bresp[0]", "s_axi_arready",
                                         "s_axi_rvalid", "s_axi_rresp[1]", "s_axi_rresp[0]", "tap_tdo",
                                         "egress_data[511:484] with egress_valid",
                                         "s_axi_rdata with s_axi_rvalid"};
  longint watched_x [NUM_WATCHED];
  longint watched_first [NUM_WATCHED];
  longint watched_last [NUM_WATCHED];

  // Outputs whose value carries no meaning here, counted only
  longint egress_data_x = 0;
  longint rdata_x = 0;
  longint scan_out_x = 0;

  function automatic void seen(input int index, input logic value, input bit active);
    if (active && $isunknown(value)) begin
      if (watched_x[index] == 0) begin
        watched_first[index] = cycle;
        error($sformatf("%s is %b", watched_name[index], value));
      end
      watched_x[index]++;
      watched_last[index] = cycle;
    end
  endfunction

  // Sample in the middle of each clk cycle, where every register output has settled
  // The handshakes are low from the third rising edge of their clock into reset at the latest
  always @(negedge clk iff clk_edges > 0) begin
    cycle = clk_edges;
    core_known = clk_edges >= RESET_EDGES;
    axi_known = axi_edges >= RESET_EDGES;
    seen(0, ingress_ready, core_known);
    seen(1, egress_valid, core_known);
    seen(2, s_axi_awready, axi_known);
    seen(3, s_axi_wready, axi_known);
    seen(4, s_axi_bvalid, axi_known);
    seen(5, s_axi_bresp[1], axi_known);
    seen(6, s_axi_bresp[0], axi_known);
    seen(7, s_axi_arready, axi_known);
    seen(8, s_axi_rvalid, axi_known);
    seen(9, s_axi_rresp[1], axi_known);
    seen(10, s_axi_rresp[0], axi_known);
    seen(11, tap_tdo, 1'b1);
    seen(12, egress_valid === 1'b1 ? ^egress_data[511:484] : 1'b0, core_known);
    seen(13, s_axi_rvalid === 1'b1 ? ^s_axi_rdata : 1'b0, axi_known);
    if (core_known && $isunknown(egress_data)) begin
      egress_data_x++;
    end
    if (axi_known && $isunknown(s_axi_rdata)) begin
      rdata_x++;
    end
    if ($isunknown(scan_out)) begin
      scan_out_x++;
    end

    // Handshakes stay low while their domain is held in reset
    if (core_known && core_release < 0 && (ingress_ready !== 1'b0 || egress_valid !== 1'b0)) begin
      error($sformatf("ingress_ready %b, egress_valid %b in core reset", ingress_ready, egress_valid));
    end
    if (axi_known && axi_release < 0 && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0)
    begin
      error($sformatf("AXI readies and valids %b in register port reset",
                      {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
    end
    if (core_release >= 0 && ready_cycle < 0 && ingress_ready === 1'b1) begin
      ready_cycle = cycle;
    end
  end

  function automatic string pad(input string text);
    string padded = text;
    while (padded.len() < 40) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // Force one input to X on request, to see the check fail
  task automatic apply_x_input();
    case (x_input)
      "": ;
      "ingress_valid": ingress_valid = 1'bx;
      "egress_credit": egress_credit = 1'bx;
      "s_axi_awvalid": s_axi_awvalid = 1'bx;
      "s_axi_arvalid": s_axi_arvalid = 1'bx;
      "s_axi_rready": s_axi_rready = 1'bx;
      default: error($sformatf("no input %s to force to X", x_input));
    endcase
    if (x_input != "") begin
      $display("cycle %0d: fault: %s forced to X", clk_edges, x_input);
    end
  endtask

  function automatic int count_unknown();
    logic [1 + 1 + 512 + 5 + 2 + 2 + 32 + 1 + 16 - 1:0] outputs;
    int count;
    outputs = {ingress_ready, egress_valid, egress_data, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
               s_axi_rvalid, s_axi_bresp, s_axi_rresp, s_axi_rdata, tap_tdo, scan_out};
    count = 0;
    foreach (outputs[i]) begin
      count += $isunknown(outputs[i]) ? 1 : 0;
    end
    return count;
  endfunction

  initial begin
    int unknown_at_start;
    void'($value$plusargs("x_input=%s", x_input));
    foreach (watched_x[i]) begin
      watched_x[i] = 0;
      watched_first[i] = -1;
      watched_last[i] = -1;
    end

    // Assert every reset from time 0, with all registers still unknown
    idle_inputs();
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tap_trst_n = 1'b0;
    $display("resets asserted at time 0");

    // See that the registers start unknown, which a simulator set to initialize them would hide
    #0.1;
    unknown_at_start = count_unknown();
    $display("%0d output bits unknown before the first clock edge", unknown_at_start);
    if (unknown_at_start == 0) begin
      error("no output is unknown before the first clock edge, so the registers did not start unknown");
    end

    // Release each domain after the documented three rising edges of its clock
    fork
      begin
        wait (clk_edges == RESET_EDGES);
        @(negedge clk);
        rst_n = 1'b1;
        core_release = clk_edges;
        $display("cycle %0d: rst_n released after %0d clk edges", clk_edges, RESET_EDGES);
      end
      begin
        wait (axi_edges == RESET_EDGES);
        @(negedge clk);
        s_axi_aresetn = 1'b1;
        tap_trst_n = 1'b1;
        axi_release = clk_edges;
        $display("cycle %0d: s_axi_aresetn and tap_trst_n released after %0d s_axi_aclk edges", clk_edges,
                 RESET_EDGES);
      end
    join
    apply_x_input();

    // Run idle and watch
    @(negedge tap_tck);
    tap_tms = 1'b0;
    for (int i = 1; i <= RUN_CYCLES; i++) begin
      @(negedge clk);
      if (i % 100 == 0) begin
        $display("cycle %0d: ingress_ready %b egress_valid %b awready %b wready %b arready %b bvalid %b rvalid %b tdo %b",
                 clk_edges, ingress_ready, egress_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                 s_axi_rvalid, tap_tdo);
      end
    end

    // Report every output and what it showed
    $display("%s %10s %8s %8s", pad("control output"), "X samples", "first", "last");
    foreach (watched_name[i]) begin
      $display("%s %10d %8d %8d", pad(watched_name[i]), watched_x[i], watched_first[i], watched_last[i]);
    end
    $display("not checked: egress_data unknown in %0d samples, s_axi_rdata in %0d, scan_out in %0d",
             egress_data_x, rdata_x, scan_out_x);
    if (ready_cycle < 0) begin
      error($sformatf("ingress_ready did not rise within %0d cycles of the core reset release", RUN_CYCLES));
    end else begin
      $display("ingress_ready rose %0d cycles after the core reset release", ready_cycle - core_release);
      if (ready_cycle - core_release < INIT_CYCLES) begin
        error("ingress_ready rose before the banks could be initialized");
      end
    end
    if (egress_valid !== 1'b0 || tap_tdo !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      error("an idle block shows egress_valid, tap_tdo, s_axi_bvalid or s_axi_rvalid high");
    end

    if (errors == 0) begin
      $display("PASS");
      $finish;
    end
    $display("FAIL (%0d errors)", errors);
    $fatal(1, "reset_x failed");
  end

endmodule
