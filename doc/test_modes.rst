===============================
Leatherback-FRU test-mode notes
===============================

These notes tell you, the chip-top integrator, how to put ``fru`` into each of its test modes and take it out
again: scan shift, scan capture, memory BIST through the TAP, and the INTEST isolation. The ports, registers and
TAP are defined in the *Leatherback-FRU interface*. The clocks, resets, TDO re-timing and hand-off views are in
the *Leatherback-FRU integration notes*. Figures marked "run s6" come from run s6 (``make signoff`` on a clean
clone of commit 7023e30, release 1.0), as recorded in *Sign-off run s6*. The other figures come from the RTL or
the interface.

Release 1.3 (run s12, *Sign-off run s12*) is a new layout of a mended RTL, and its chains differ from run s6's:
the same lengths, in another order, with two lockup latches (section *Chains*). Its simulations gave the same
figures as run s6's: shift through all 16 chains, BIST done 3,349 cycles after the start request, and
``ingress_ready`` 262 cycles after the core reset release. Since release 1.2, each ``scan_out[k]`` is 0 while
``scan_mode`` is 0 (see the row for ``scan_out`` outside scan below).


Modes at a glance
=================

.. list-table::
   :header-rows: 1
   :widths: 10 9 8 16 14 14 15 14

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``tap_trst_n``
     - ``rst_n``, ``s_axi_aresetn``
     - ``clk``
     - ``s_axi_aclk``
     - ``tap_tck``
   * - func
     - 0
     - 0
     - 0, or 1 with the TAP in BYPASS or any code other than 1000, 1001 and 1010
     - 1 after the reset of Interface, section *Resets*
     - 1.111 ns
     - 2.222 ns, rising with every other ``clk`` rising edge
     - 25 MHz at most, or stopped
   * - shift
     - 1
     - 1
     - 0
     - 1
     - 10 ns
     - 10 ns, rising with ``clk``
     - not needed (TAP held in reset)
   * - capture
     - 1
     - 0
     - 0
     - 1
     - pulses at 1.111 ns
     - pulses at 2.222 ns, aligned as in func
     - not needed (TAP held in reset)
   * - bist
     - 0
     - 0
     - 1
     - ``rst_n`` 1 with the core idle, ``s_axi_aresetn`` 1 (not used by the BIST)
     - 1.111 ns
     - 2.222 ns, aligned as in func
     - 25 MHz at most
   * - func with INTEST
     - 0
     - 0
     - 1
     - 1
     - 1.111 ns
     - 2.222 ns, aligned as in func
     - 25 MHz at most

``scan_mode`` is static in every mode. Set it before you use a mode and leave it alone until you leave the
mode. The four sign-off modes (func, shift, capture, bist) were timed in run s12 on extracted parasitics. Setup
at SS had +84.8 ps of slack in func, capture and bist, and +2,395.3 ps in shift at 10 ns. Hold at FF had
+10.1 ps in every mode.


Entering and leaving each mode
==============================

func
   *Enter from power-on:* hold ``tap_trst_n`` low with the chip's power-on reset (Integration notes, section
   *Resets*). With the clocks running, hold ``rst_n`` and ``s_axi_aresetn`` low for at least three rising
   edges of their clocks, with ``scan_mode`` and ``scan_en`` at 0, and then release them. The banks then
   initialize for 256 cycles before ``ingress_ready`` rises. In run s6's four-state reset simulation it rose
   262 cycles after the release.

   *Enter from bist or INTEST:* load BYPASS, or reset the TAP by ``tap_trst_n`` or by Test-Logic-Reset. The
   isolation ends within ten ``clk`` cycles, and the block continues where it stopped.

shift and capture
   *Enter from func:*

   1. Stop traffic first. ``scan_mode`` gates the ports at once, so a flit that is being launched can be cut
      (Interface, section *Isolation*).
   2. Drive ``tap_trst_n`` low.
   3. Raise ``scan_mode``.
   4. Switch both clocks to the shift period and raise ``scan_en``.

   From then on, alternate between the two modes as the next section shows.

   *Leave to func:* after scan, every scanned register holds pattern data, and the SRAM contents are undefined,
   because shift and capture clock the SRAMs with enables that come from scanned registers. The reset
   synchronizers are bypassed while ``scan_mode`` is high, so lowering ``scan_mode`` alone resets nothing, and
   the outputs would then show pattern state. Leave in this order:

   1. Lower ``scan_en``.
   2. Drive ``rst_n`` and ``s_axi_aresetn`` low while ``scan_mode`` is still 1, and give each clock at least
      three rising edges. The bypass resets every register, and the unscanned synchronizers take the low level.
   3. Lower ``scan_mode``. The domains stay in reset.
   4. Return the clocks to the func periods and hold the resets low for at least three more rising edges of
      each clock.
   5. Release the resets, and release ``tap_trst_n`` when you need the TAP.

   This order follows from the reset synchronizer (``rtl/fru_reset_sync.sv``) and the reset rules of
   Interface, section *Resets*. It has not been simulated. Because the credits restart at CTRL.CREDIT_INIT,
   reset the router's port together with the block. Write CREDIT_INIT again if it is not 8, because the reset
   of the register port returned CTRL to 0x00000008 (Integration notes, section *Resets*).

bist
   *Enter from func:* set ``scan_mode`` and ``scan_en`` to 0, keep ``rst_n`` high and ``clk`` at 1.111 ns, and
   release ``tap_trst_n``. The core must be idle in the sense of STATUS.IDLE: no step open, nothing left in the
   staging queue or the egress. Otherwise the request is refused. The simplest idle state is the one after a
   core reset. A request made while the banks initialize waits for the initialization, and a request made
   while the core is in reset is lost (Interface, section *Requests that meet*). Then follow the procedure
   under `Memory BIST through the TAP`_.

   *Leave:* load BYPASS. The banks have already been initialized again and the staging queue emptied after the
   run, so the block is ready for traffic. In run s6, ``ingress_ready`` rose 4 cycles after the edge that
   loaded BYPASS.

INTEST
   *Enter:* load INTEST (1010) from func. *Leave:* load BYPASS. See `INTEST and isolation`_.


Scan
====

Protocol
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Setting
   * - Shift
     - ``scan_mode`` 1 and ``scan_en`` 1. ``clk`` and ``s_axi_aclk`` pulse together at 10 ns, rising on the same
       edge. Every clock gate takes ``scan_en`` at its test enable, so every scanned register is clocked. The
       final netlist of run s6 has 1,015 clock gates. Shift the longest chain's 2,428 cycles to load or unload a
       pattern, which takes 24.28 µs at 10 ns.
   * - Capture
     - ``scan_mode`` 1 and ``scan_en`` 0. The capture constraints time ``clk`` at 1.111 ns and ``s_axi_aclk`` at
       2.222 ns, with its rising edges on every other ``clk`` rising edge, so that capture runs at speed. The
       clock gates follow their functional enables. This document gives no pulse sequence, because the
       project has no test patterns.
   * - ``scan_in``, ``scan_out``
     - Timed against ``clk`` with half the mode's period outside the block (Interface, section *Clocks and
       port timing*). The project's shift simulation drove ``scan_in`` and sampled ``scan_out`` 1 ns after each
       falling edge of ``clk``.
   * - ``scan_en``
     - Timed in shift mode only, against ``clk`` at 10 ns with 5 ns outside the block. In capture the constraints
       hold it at 0. Change it no later than 5 ns after a clock edge, and let the next clock edge come no sooner
       than 10 ns after that edge.
   * - Resets
     - While ``scan_mode`` is 1, each domain's reset comes straight from its port (``rst_n``, ``s_axi_aresetn``).
       The reset synchronizer flops are bypassed and not scanned. Every core and register-port reset is
       synchronous, and no scanned register has an asynchronous set or reset. Hold both ports at 1 in shift and
       capture. The capture constraints hold them at 1, and their paths through the bypass are timed only at
       the 10 ns shift period.
   * - ``tap_trst_n``
     - Hold it at 0 throughout shift and capture. The TAP is not scanned, and its reset keeps the isolation and
       BIST start requests that enter the scanned ``clk`` synchronizer at 0.
   * - ``scan_out`` outside scan
     - Each ``scan_out[k]`` passes an AND gate with ``scan_mode`` ahead of its port buffer, so it is 0 whenever
       ``scan_mode`` is 0 and follows the last element of chain k while ``scan_mode`` is 1. It falls to 0 within
       the gate's delay of ``scan_mode`` falling, whatever the chains hold. Releases 1.0 and 1.1 drove it from
       the chain end in every mode.

Chains
------

The chain order below is the one that the layout flow of run s11 wrote to ``chains.tsv`` beside the final
netlist (``build/fru/final/chains.tsv``, ``fru_scan_chains.tsv`` in the hand-off package). Every chain begins at
``scan_in[k]`` and ends at ``scan_out[k]``. The 16 chains hold 38,836 scan flops and two lockup latches, and
their lengths differ by one flop (0.04%).

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 12 32 20

   * - Chain
     - Input
     - Output
     - Scan flops
     - Clock
     - ``scan_out`` inverted
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2,427
     - ``clk`` (positions 0 to 2394), the lockup latch (position 2395), ``s_axi_aclk`` (positions 2396 to 2427)
     - yes
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2,428
     - ``clk``
     - no
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2,427
     - ``clk``
     - yes
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2,427
     - ``clk``
     - yes
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 2,427
     - ``clk`` (positions 0 to 2376), the lockup latch (position 2377), ``s_axi_aclk`` (positions 2378 to 2427)
     - yes
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 2,428
     - ``clk``
     - no
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 2,427
     - ``clk``
     - yes
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 2,427
     - ``clk``
     - yes
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 2,427
     - ``clk``
     - yes
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 2,428
     - ``clk``
     - no
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 2,427
     - ``clk``
     - yes
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 2,427
     - ``clk``
     - yes
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 2,427
     - ``clk``
     - yes
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 2,428
     - ``clk``
     - no
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 2,427
     - ``clk``
     - yes
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 2,427
     - ``clk``
     - yes

The 82 scanned ``s_axi_aclk`` flops are the register file's. 32 of them sit at the end of chain 0 and 50 at the
end of chain 4. Another layout run writes its own ``chains.tsv`` beside its final netlist. Check that file against this table before you use
the chains of that layout.

**Inversion.** The kit's scan flop (SDFH) has only an inverted output QN. Each flop's scan input SI takes the
QN of the element before it, so a bit is inverted at every flop. Counted from ``scan_in``, let the flop's depth
be the number of scan flops up to and including it. Its QN then shows the bit that entered that many shift
cycles earlier, inverted when the depth is odd. ``scan_out[k]`` returns ``scan_in[k]`` after as many cycles as
the chain has flops, inverted when that number is odd. The shift simulation of run s12 measured the length and
inversion of all 16 chains, and they matched the table.

**Lockup latches.** ``scan_lockup_0`` sits in chain 0 at position 2395 and ``scan_lockup_4`` in chain 4 at
position 2377, both DLLx1_ASAP7_75t_L. Each lies between the last ``clk`` flop and the first ``s_axi_aclk`` flop of
its chain, at the only places where a chain passes from one clock tree to the other. Its clock pin is on the
``clk`` net of the flop before it, and it is transparent while that clock is low. In shift, both clocks rise together from separate trees. A bit that the last ``clk`` flop launches at a
rising edge therefore passes the latch only after the falling edge. The ``s_axi_aclk`` flop after it cannot
take the bit at the same edge, even if its tree arrives later, which leaves half a shift period of hold
margin. The latch's output is Q, so it adds no shift cycle and does not invert.

**Not in the chains.** According to the final netlist of run s11, 62 registers are not scanned:

* the 32 TAP registers, which ``tap_trst_n`` resets asynchronously
* the 26 flops that synchronize the BIST status into ``tap_tck``
* the 4 reset synchronizer flops

The ten SRAM macros are not in the chains and have no scan bypass. Their collars switch only between the
functional pins and the BIST controller's pins, so their read data enters the logic straight from the macro.


Memory BIST through the TAP
===========================

The BIST runs March C- at ``clk`` speed on all ten macros at once, with solid all-0 and all-1 backgrounds. The
sequence is up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), which is ten operations per
address. That makes 2,560 ``clk`` cycles on the 256-entry bank macros and 640 on the 64-entry staging macros,
in parallel (``rtl/fru_mbist_march.sv``). Each read is compared byte by byte with the background, and a
mismatch sets the macro's sticky FAIL bit. A run takes about 2,600 ``clk`` cycles (Interface, section
*Memory BIST*).

TAP instructions and data registers
-----------------------------------

The instruction register is 4 bits long and shifts least significant bit first. Capture-IR loads 0001, so an
instruction scan returns 1, 0, 0, 0 on TDO. There is no IDCODE, and Test-Logic-Reset selects BYPASS. A new
instruction takes effect on the rising edge of ``tap_tck`` that leaves Update-IR (Interface, section *TAP*).

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 52

   * - Code
     - Instruction
     - Data register
     - Effect
   * - 1111
     - BYPASS
     - bypass, 1 bit, captures 0
     - None. Every code not listed here acts as BYPASS.
   * - 1000
     - MBIST_START
     - bypass, 1 bit
     - Each Update-IR that loads it makes one start request. Isolates the block while it is selected.
   * - 1001
     - MBIST_STATUS
     - status, 16 bits
     - Status captured at Capture-DR. Isolates the block while it is selected.
   * - 1010
     - INTEST
     - bypass, 1 bit
     - Isolates the block while it is selected.

Status register
---------------

The status bits cross into ``tap_tck`` through two-flop synchronizers, so a capture can lag the core's flags
by up to two TCK periods. DONE rises at least one cycle after the last FAIL update, so any capture that
shows DONE also shows the final FAIL bits.

.. list-table::
   :header-rows: 1
   :widths: 8 12 24 20 36

   * - Bit
     - Field
     - Macro (instance)
     - Cell, words x bits
     - Meaning of 1
   * - 0 to 7
     - FAIL[b]
     - bank b's SRAM (``g_bank[b].u_sram.u_ram``)
     - fakeram_256x128, 256 x 128
     - At least one read of this macro in the last run differed from the background in at least one byte.
   * - 8
     - FAIL[8]
     - staging SRAM 0 (``g_stage[0].u_sram.u_ram``), flit bits 255:0
     - fakeram7_64x256, 64 x 256
     - As for bits 0 to 7.
   * - 9
     - FAIL[9]
     - staging SRAM 1 (``g_stage[1].u_sram.u_ram``), flit bits 511:256
     - fakeram7_64x256, 64 x 256
     - As for bits 0 to 7.
   * - 10
     - DONE
     -
     -
     - A run has finished. Stays set until the next accepted start. Cleared by a core reset.
   * - 11
     - RUNNING
     -
     -
     - A run is in progress.
   * - 12
     - REFUSED
     -
     -
     - The last start request was refused because the core was not idle. Stays set until CTRL.CLEAR or the
       next accepted start.
   * - 15:13
     -
     -
     -
     - Always 0.

FAIL and DONE are cleared by the next accepted start and by a core reset. After the isolation ends, software
reads the same result in BIST_RESULT at 0x01C, with FAIL in bits 9:0, DONE in bit 16 and RUNNING in bit 17
(Interface, section *BIST_RESULT*).

Procedure
---------

Every step starts and ends in Run-Test/Idle, with TMS and TDI set for the next rising edge of ``tap_tck``. The
block launches ``tap_tdo`` on the rising edge, half a period earlier than IEEE 1149.1 does. Sample it just
before the next rising edge, or use the re-timing flop of Integration notes, section *TDO*.

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 20

   * - Step
     - TMS, TDI per TCK edge
     - TCK
     - Time at 25 MHz
   * - Leave Test-Logic-Reset
     - TMS 0
     - 1
     - 40 ns
   * - Load an instruction
     - TMS 1, 1, 0, 0 (Select-DR, Select-IR, Capture-IR, Shift-IR); then TMS 0, 0, 0, 1 with TDI carrying code
       bits 0, 1, 2, 3; then TMS 1 (Update-IR), TMS 0 (Run-Test/Idle, the instruction takes effect). TDI is
       0, 0, 0, 1 for MBIST_START, 1, 0, 0, 1 for MBIST_STATUS, 1, 1, 1, 1 for BYPASS and 0, 1, 0, 1 for INTEST.
     - 10
     - 400 ns
   * - Status scan
     - TMS 1 (Select-DR), 0 (Capture-DR), 0 (Shift-DR; the status is captured on this edge); then 16 shift
       edges, TMS 0 fifteen times and then 1, with bit k of the status on ``tap_tdo`` before the (k+1)-th shift
       edge; then TMS 1 (Update-DR). To scan again, give TMS 1 (Select-DR) and continue at Capture-DR. To stop,
       give TMS 0 (Run-Test/Idle).
     - 21 for the first, 20 for each further scan
     - 840 ns, then 800 ns each

To run the BIST:

1. Load MBIST_START. The block is isolated, and the core receives one start request. It closes its ingress,
   waits for a flit taken just before, and checks that it is idle.
2. Load MBIST_STATUS.
3. Scan the status until DONE or REFUSED reads 1. A capture with REFUSED set means that the request was
   refused, whatever DONE shows. In that case load BYPASS, let the block finish its traffic, and start
   again.
4. Read FAIL in the capture that shows DONE.
5. Load BYPASS to end the isolation.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Run s4, BIST simulation through the TAP on the final netlist
     - TCK
     - Time at 25 MHz
   * - From the edge that loads MBIST_START to the capture that first showed DONE (the fifth status scan):
       3,349 ``clk`` cycles
     - 93
     - 3.72 µs
   * - Whole procedure, from Run-Test/Idle through MBIST_START, MBIST_STATUS, five status scans and BYPASS
     - 131
     - 5.24 µs

All ten FAIL bits were clear, and RUNNING and REFUSED read 0. The simulation ran ``clk`` at 1.111 ns and
``tap_tck`` at 40 ns, which is 36 ``clk`` cycles per TCK, so the 3,349 cycles are 93 TCK periods. The count
depends on when the status scans fall. Because the run itself takes about 2,600 ``clk`` cycles, which is about
72 TCK at these rates, a status scan captured earlier than that shows RUNNING and not DONE. With a slower
``clk``, the number of TCK periods grows in proportion. A BIST start request while a run, or the
initialization after it, is in progress is ignored. Resetting the TAP during a run ends the isolation that the
TAP selected, but the run still finishes and its result stays readable (Interface, section *Resets*).


INTEST and isolation
====================

The block is isolated while the TAP holds INTEST, MBIST_START or MBIST_STATUS, while a BIST run is in progress,
and while ``scan_mode`` is 1 (Interface, section *Isolation*). Isolation that the TAP selects takes effect at
all ports within ten ``clk`` cycles of the change of instruction, and ends as quickly after the next change.
``scan_mode`` gates the ports at once.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Ports
     - Isolated by the TAP or a BIST run
     - Isolated by ``scan_mode``
   * - ``ingress_ready``
     - Held at 0.
     - Held at 0.
   * - ``ingress_valid``, ``ingress_data``
     - Blocked: no flit is taken. Flits not yet taken wait on your side.
     - Blocked.
   * - ``egress_valid``, ``egress_data``
     - Held at 0. The egress stops launching one cycle before its gate closes, so every flit that it launches
       reaches the port.
     - Held at 0 at once. A flit that is being launched can be cut.
   * - ``egress_credit``
     - Never blocked, always counted.
     - Not blocked.
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``
     - Held at 0 from the first ``s_axi_aclk`` edge that sees the isolation.
     - Held at 0 at once.
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_bresp``
     - Held at 0.
     - Held at 0.
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``
     - Blocked. The transaction waits until the isolation ends, and a response that is owed is given then.
     - Blocked.
   * - ``tap_*``, ``scan_*``
     - Not affected.
     - Not affected.

**Credits.** ``egress_credit`` goes straight into a register and is counted in every cycle in which the core
is out of reset, whether the block is isolated or not (Design review, finding S1; Interface, sections *Egress
link* and *Requests that meet*). Keep returning credits during INTEST as you would otherwise: never hold them
back or send them again afterwards. A blocked credit would be lost for good, and once all credits were lost
the drain could not finish. When INTEST is selected during a drain, the egress stops, the credits returned
meanwhile are counted, and the drain completes after the isolation ends. Every record arrives exactly once.
Credits returned while the core is in reset are ignored.

While the TAP isolates the block, the AXI4-Lite port stalls every transaction. Software must not depend on the
block's registers while a tester uses its TAP (Integration notes, section *Scan and test modes*).


What was simulated on the final netlist
=======================================

Every simulation below ran on the final netlist of run s12, without delays. They show function, not timing. The SRAMs and the clock gate were represented by the project's own
behavioural models. In all but the gate-level testbench, the LVT and SLVT cells ran as their RVT equivalents.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Simulation
     - What it does
     - Run s12 result
   * - Scan shift, all 16 chains (four-state)
     - ``scan_mode`` 1 and ``scan_en`` 1 from time 0, never lowered. ``rst_n`` and ``s_axi_aresetn`` 1,
       ``tap_trst_n`` 0. ``clk`` and ``s_axi_aclk`` at 10 ns in one phase. The registers start unknown. Into each
       chain it shifts 4,984 bits: 128 alternating bits, then random bits from one seed. It measures each
       ``scan_out`` delay and inversion against the chain list and compares every listed flop and the latch
       with the bit expected there.
     - PASS. All 16 chains have their listed length and inversion, and every element was compared 67 times
       without a mismatch.
   * - BIST through the TAP (four-state)
     - func mode: ``clk`` 1.111 ns, ``s_axi_aclk`` 2.222 ns, ``tap_tck`` 40 ns, no traffic. Resets, then
       MBIST_START, MBIST_STATUS, status scans until DONE or REFUSED, then BYPASS. It requires DONE within 5,000 ``clk``
       cycles, all FAIL bits clear, and ``ingress_ready`` back after BYPASS.
     - PASS. 3,349 ``clk`` cycles to DONE, all ten macros pass. The same check failed, as it should, with a
       bank SRAM read bit stuck at 1 (run s12's planted faults).
   * - Four-state reset
     - func mode. Every register starts unknown, and all three resets are low from time 0. They are released
       after three rising edges of their clocks, with ``tap_tck`` stopped until after the TAP reset ends. Then
       600 idle cycles. No handshake output may be unknown once its domain has been in reset for three edges,
       and ``tap_tdo`` may never be unknown.
     - PASS. ``ingress_ready`` rose 262 cycles after the core reset release.
   * - Mode change (four-state)
     - Shift mode from time 0 with the resets high and ``tap_trst_n`` low. It shifts random bits through all
       16 chains for 2,556 edges and checks every ``scan_out[k]`` against the bit that entered its chain as many
       edges earlier. Then it lowers ``scan_en``, asserts ``rst_n`` and ``s_axi_aresetn`` for three edges with
       ``scan_mode`` still 1, lowers ``scan_mode``, switches to the functional clocks, releases the resets and
       runs one checked step: 23 ingress flits for 37 atoms of three home nodes, the drain held by credits and
       then released, every egress flit and sum, and the registers read over AXI4-Lite. ``scan_out`` must be
       0 in every ``clk`` cycle from the fall of ``scan_mode``.
     - PASS, with ``scan_out`` at 0 in all 1,321 cycles. With the 16 gates held open in a copy of the
       netlist, as on release 1.1's, it fails on ``scan_out`` alone.
   * - Four-state reset with ``scan_out`` checked
     - The four-state reset simulation above, with ``scan_out`` required to be 0 from the third ``clk`` edge.
     - PASS. With the gates held open it fails, with ``scan_out`` unknown.
   * - Gate-level testbench (two-state, run by the sign-off command)
     - The block's own testbench, run from three random starts and from all ones in func mode. It includes
       INTEST in mid-traffic and in mid-drain with credits returned while isolated, BIST with refused
       requests, and ``scan_mode`` raised with a flit and an AXI read waiting outside the block.
     - PASS, 24 of 24 items (synthesized and final netlists).

Not simulated:

* scan capture of a pattern: the mode-change simulation lowers ``scan_en`` with ``scan_mode`` at 1 only to leave
  scan, checks nothing that the flops capture there, and the project has no test patterns. Capture is covered
  only by static timing.
* entering scan from func, and any change of ``scan_en`` back to 1
* any simulation with timing annotation: every timing figure in these notes comes from static timing
* the real SRAM macros, which have no layout and only a typical timing view
