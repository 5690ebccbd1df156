// Memory BIST through the TAP

`timescale 1ns/1ps

module bist_tap_tb;

  `include "fru_ports.svh"

  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam int CYCLE_LIMIT = 5000;
  localparam int MAX_POLLS = 40;
  localparam int NUM_MACROS = 10;

  longint cycle = 0;
  int     errors = 0;

  function automatic void error(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic string macro_name(input int macro);
    if (macro < 8) begin
      return $sformatf("bank %0d SRAM (g_bank[%0d].u_sram.u_ram)", macro, macro);
    end
    return $sformatf("staging SRAM %0d (g_stage[%0d].u_sram.u_ram)", macro - 8, macro - 8);
  endfunction

  // Clocks: s_axi_aclk rises on every other clk edge, tck is 36 clk periods at an unrelated phase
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
    cycle++;
  end

  // Set TMS and TDI for the next rising edge of tck, taking TDO as launched by the last one
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tdo = tap_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  // Load an instruction from Run-Test/Idle and return the clk cycle of the edge that leaves Update-IR
  task automatic tap_ir(input logic [3:0] code, output longint update_cycle);
    logic tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    @(posedge tap_tck);
    update_cycle = cycle;
    if (captured !== IR_CAPTURE) begin
      error($sformatf("Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
    end
    $display("cycle %0d: instruction %b loaded", cycle, code);
  endtask

  // Capture MBIST_STATUS again and again until DONE or REFUSED shows, then return to Run-Test/Idle
  task automatic tap_poll(output logic [15:0] status, output int polls, output longint done_cycle);
    logic tdo;
    bit finished;
    longint capture_cycle;
    finished = 1'b0;
    polls = 0;
    done_cycle = -1;
    tap_step(1'b1, 1'b0, tdo);
    while (!finished) begin
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      @(posedge tap_tck);
      capture_cycle = cycle;
      for (int i = 0; i < 16; i++) begin
        tap_step(i == 15, 1'b0, status[i]);
      end
      polls++;
      if ($isunknown(status)) begin
        error($sformatf("MBIST_STATUS capture %0d reads %b", polls, status));
        finished = 1'b1;
      end else if (status[10] || status[12]) begin
        done_cycle = capture_cycle;
        finished = 1'b1;
      end else if (!status[11]) begin
        error($sformatf("MBIST_STATUS %04h shows neither RUNNING, DONE nor REFUSED", status));
        finished = 1'b1;
      end
      if (polls % 5 == 0 || finished) begin
        $display("cycle %0d: status capture %0d reads %04h", capture_cycle, polls, status);
      end
      if (polls >= MAX_POLLS) begin
        finished = 1'b1;
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(finished ? 1'b0 : 1'b1, 1'b0, tdo);
    end
    @(posedge tap_tck);
  endtask

  // Wait for ingress_ready, which rises once the banks are initialized
  task automatic wait_ready(input int limit, input string when);
    int waited;
    waited = 0;
    while (ingress_ready !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (ingress_ready !== 1'b1) begin
      error($sformatf("ingress_ready is %b %0d cycles %s", ingress_ready, limit, when));
    end else begin
      $display("cycle %0d: ingress_ready high %s", cycle, when);
    end
  endtask

  initial begin
    logic [15:0] status;
    longint start_cycle;
    longint done_cycle;
    longint ignored;
    int polls;
    int stuck_bit;

    // Reset every domain in functional mode
    idle_inputs();
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tap_trst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    @(negedge tap_tck);
    tap_tms = 1'b0;
    $display("cycle %0d: resets released", cycle);
    wait_ready(1000, "after reset");

    // Break a bank SRAM read bit on request, to see the check fail
    if ($value$plusargs("read_stuck_bit=%d", stuck_bit)) begin
      fru_sram_probe_pkg::bank_read_stuck_one = 128'h1 << stuck_bit;
      $display("fault: read bit %0d of every bank SRAM stuck at 1", stuck_bit);
    end

    // The probe package reaches only the bank SRAMs, so hold the staging SRAMs' read data instead
    if ($test$plusargs("stage_read_zero")) begin
      force dut.\g_stage[0].u_sram.u_ram .rd_out = '0;
      force dut.\g_stage[1].u_sram.u_ram .rd_out = '0;
      $display("fault: read data of both staging SRAMs held at 0");
    end

    // Start the run and poll the status
    tap_ir(IR_MBIST_START, start_cycle);
    tap_ir(IR_MBIST_STATUS, ignored);
    tap_poll(status, polls, done_cycle);

    // Report each macro
    if (done_cycle < 0 || status[10] !== 1'b1) begin
      error($sformatf("DONE not seen in %0d status captures (last %04h)", polls, status));
    end else begin
      $display("BIST done after %0d clk cycles (start request at cycle %0d, DONE captured at cycle %0d)",
               done_cycle - start_cycle, start_cycle, done_cycle);
      if (done_cycle - start_cycle > CYCLE_LIMIT) begin
        error($sformatf("BIST took %0d cycles, over the limit of %0d", done_cycle - start_cycle, CYCLE_LIMIT));
      end
    end
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      $display("macro %0d, %s: %s", macro, macro_name(macro), status[macro] === 1'b0 ? "pass" : "FAIL");
      if (status[macro] !== 1'b0) begin
        error($sformatf("FAIL bit of macro %0d is %b", macro, status[macro]));
      end
    end
    if (status[11] !== 1'b0 || status[12] !== 1'b0 || status[15:13] !== 3'b000) begin
      error($sformatf("MBIST_STATUS %04h: RUNNING, REFUSED or the unused bits are set", status));
    end

    // End the isolation and see the block come back
    tap_ir(IR_BYPASS, ignored);
    fru_sram_probe_pkg::bank_read_stuck_one = '0;
    wait_ready(2000, "after BIST");

    if (errors == 0) begin
      $display("PASS");
      $finish;
    end
    $display("FAIL (%0d errors)", errors);
    $fatal(1, "bist_tap failed");
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("FAIL (time-out)");
    $fatal(1, "bist_tap timed out");
  end

endmodule
