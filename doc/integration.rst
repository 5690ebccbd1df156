=================================
Leatherback-FRU integration notes
=================================

``fru`` is handed to the chip top as a finished hard block with its own scan chains, memory BIST and TAP. It
takes forces from the interaction pipelines at its west edge and sends sums to the torus router at its east edge.
These notes list what the chip top must provide and keep to. The ports, registers and behaviour are in the
*Leatherback-FRU interface*, and the design and its budgets in the *Leatherback-FRU specification*.


Clocks
======

``clk`` runs at 900 MHz. ``s_axi_aclk`` must be ``clk`` divided by two from the same source, with its rising
edges aligned to every other rising edge of ``clk`` at the block's pins. The block times the paths between the
two domains as synchronous, because the register file reads the core counters directly. Balance the chip's clock
trees to the two pins so that the skew between them stays within the chip's clock uncertainty. A phase offset or
an unrelated 450 MHz clock is not allowed.

``tap_tck`` runs at 25 MHz at most and is asynchronous to both.

The port budgets in the interface (section *Clocks and port timing*) count from the mean arrival of the clock at
the block's registers. The block's timing model gives its internal clock insertion, so you can time the chip's
side against it. The block was timed with every input driven by a BUFx4_ASAP7_75t_L and every output loaded with
10 fF.

Balance the chip's trees to the block's insertion delays below, which the clock check of run s12 (release 1.3)
measured from each clock pin to the block's registers on the final layout (late arrivals of the rising edge,
with the 5% derate, and the clock pins driven ideally as in the timing models). The ``s_axi_aclk`` root inside
the block is delayed so that its registers see the clock near the mean arrival of the ``clk`` registers, 13.9 ps
earlier at SS and 28.4 ps earlier at FF, so deliver both clocks to their pins with the same latency.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Registers
     - SS, min to max (mean), ps
     - FF, min to max (mean), ps
     - Spread at SS and FF, ps
   * - ``clk``
     - 38,758
     - 324.0 to 371.5 (346.5)
     - 198.2 to 231.3 (211.9)
     - 47.6 and 33.1
   * - ``s_axi_aclk``
     - 84
     - 331.6 to 333.5 (332.6)
     - 182.6 to 184.1 (183.5)
     - 1.9 and 1.6
   * - ``tap_tck``
     - 58
     - 78.3 to 83.6 (81.9)
     - 48.5 to 53.1 (51.1)
     - 5.3 and 4.6

Against releases 1.1 and 1.2 (mean 297.8 ps at SS and 179.3 ps at FF) the ``clk`` tree of 1.3 arrives 48.7 ps
later on average at SS and 32.6 ps later at FF, since the tree builder made a deeper tree for the mended RTL
(``runs/f1_register_counter_mends.rst``). A chip top balanced to an earlier release's figures must be balanced
again. The ten SRAM clock pins are reached ahead of the registers that drive them, by 49.7 to 90.5 ps at SS and
28.0 to 48.4 ps at FF.

TDO
===

``tap_tdo`` is launched on the rising edge of ``tap_tck``. IEEE 1149.1 wants TDO to change on the falling edge,
and a falling-edge launch inside the block would leave no time under a 50% output budget. Place a flop clocked
on the falling edge of TCK between ``tap_tdo`` and the chip's TDO pad. It captures the bit half a period after the
block launches it, and the chip's TDO then changes on the falling edge as the standard requires.

``tap_tdo`` is 0 outside Shift-IR and Shift-DR, and the block has no TDO enable output. If the chip's TDO pad
needs an enable, derive it from the chip's own TAP state. In a chain of TAPs the block adds one bypass bit after
Test-Logic-Reset, because it has no IDCODE.


Resets
======

``rst_n`` and ``s_axi_aresetn`` are synchronized inside the block, so their clocks must run while they are low.
Hold each low for at least three rising edges of its clock. ``tap_trst_n`` is asynchronous. Drive it from the
chip's power-on reset, together with any TRST pin, so that the TAP starts in Test-Logic-Reset with TCK stopped.
Otherwise the instruction register can wake up as INTEST or MBIST_START and keep the block isolated.

Assert ``rst_n`` alone only under the condition that the interface gives (section *Resets*), or reset the
router's port at the same time, since the credit count restarts at CREDIT_INIT. The same section lists what each
reset alone does, including that a core reset drops every flit in flight.

A reset of the register port alone returns CTRL to its reset value without touching the running core. Write
CREDIT_INIT again before the next core reset if it differs from 8.


Credits
=======

Write the depth of the router port's input buffer, in flits, to CTRL.CREDIT_INIT while ``rst_n`` is low or
before it is asserted. The value is loaded only while the core is in reset. A value of 0 stops the egress for
good.


Scan and test modes
===================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Mode
     - What the chip top provides
   * - Scan shift
     - ``scan_mode`` 1, ``scan_en`` 1, ``clk`` and ``s_axi_aclk`` at 10 ns. Data enters at ``scan_in[k]`` and
       leaves at ``scan_out[k]`` for chains 0 to 15.
   * - Scan capture
     - ``scan_mode`` 1, ``scan_en`` 0, launch and capture pulses at the functional periods (``clk`` 1.111 ns,
       ``s_axi_aclk`` 2.222 ns with its edges aligned as in functional mode).
   * - Memory BIST
     - ``scan_mode`` 0 and ``clk`` at 900 MHz. The run is started and read through the TAP.
   * - INTEST
     - ``scan_mode`` 0. The TAP instruction INTEST holds the block isolated while its neighbors are tested.

While ``scan_mode`` is high the block is isolated and each domain reset follows its port, so hold ``rst_n`` and
``s_axi_aresetn`` high in shift and capture unless a pattern resets the block. ``scan_en`` also drives the test
enable of every clock gate.

Each ``scan_out[k]`` is 0 while ``scan_mode`` is 0, so the chip can leave the 16 outputs connected in functional
mode without their toggling. Releases 1.0 and 1.1 drove them from the chain ends in every mode, and they were
unknown after power-up.

The 16 chains are stitched in placement order and hold 2,427 or 2,428 flops each. Lockup latches sit in chains
0 and 4, where they pass from the ``clk`` tree to the 82 scanned ``s_axi_aclk`` flops at their ends. The kit's scan flop
has only an inverted output, so data inverts at every flop. The hand-off package describes each chain: its
ports, length, cell order, lockup latch and polarity at ``scan_out``. The registers clocked by ``tap_tck`` and
the reset synchronizer flops are not scanned. Hold ``tap_trst_n`` low during scan test so that the TAP keeps
its requests to the core constant. The *Leatherback-FRU test-mode notes* give the whole procedure of each test
mode.

``scan_mode`` gates the ports at once, so raise it only while the block is out of traffic. The isolation by the
TAP, by contrast, lets a flit in launch complete.

While the TAP holds MBIST_START, MBIST_STATUS or INTEST, and during a BIST run, the AXI4-Lite port stalls every
transaction. Software on the chip must not rely on the block's registers while a tester uses its TAP.


Pins
====

The pin order (``fru.pins``) lists every signal port with its direction, edge, layer, position and bus, in order
along each edge, and the LEF abstract gives the same pins. The ingress link is on the west edge and the egress
link on the east edge. The AXI4-Lite, TAP and scan ports are on the south edge, with ``clk`` and ``rst_n`` at its
centre. Signal pins lie on M4 and M6 on the west and east edges and on M5 and M7 on the south edge.

The block routes its signals on M2 to M7 and its supply mesh on M1 and M5 to M9 over the whole outline. Its
LEF obstructs M1 to M7 over the whole outline and pins VDD and VSS on their M8 and M9 straps, so the chip
routes nothing across the block. The block needs no halo of its own beyond its outline. Its SRAM macros keep a
2 µm halo inside it.


Power
=====

The block is fed from one bump array at a 50 µm pitch, with VDD and VSS alternating, directly above it. Its own
mesh runs on M8 and M9, with 2 µm straps on a 12.5 µm pitch in each layer. The chip's bump map over the block
must match that array: 7 columns by 5 rows of 16 µm pads, the first column centred 9.29 µm and the first row
12.46 µm from the die's south-west corner, with VDD on the corner bump (``signoff/fru.bumps.toml`` lists the feed points). The block takes the whole
static IR drop limit of 3% per rail at 1.25 times the workload's power, because no chip-level grid lies between
the bumps and the block. If the chip top puts a grid in that path, the limit must be shared between the two
levels, because their drops add.

Run s12's sign-off (release 1.3) gives the block 98.72 mW on the workload at SS with the func clocks, 64.69 mW of
it in the SRAMs (the power their models state), 7.86 mW in the clock network and 2.18 mW of leakage (release 1.2,
run s10: 99.14 mW; release 1.0, run s6: 99.27 mW). At that power its static drop is 2.06% (13.0 mV) on VDD and
1.53% (9.7 mV) on VSS, fed at the bumps above as ideal sources, against the 2.4% that sign-off allows at the
workload's power. A static drop grows in proportion to the current, so at 1.25 times the workload's power the
block uses about 2.57% of the 3% on VDD and 1.92% on VSS. Those two figures are scaled from
the sign-off run, not computed in a run of their own. The SRAM part of the power, and so of the drop, rests on the
macros' stated figures, not on a layout.


Hand-off views
==============

``make handoff`` builds the package under ``build/fru/handoff`` from the final layout and checks it. Every port
must have the same direction and width in the netlist, the LEF, the three Liberty models, the pin order,
the SPEF and the GDS labels, and each pin must lie on the same layer and at the same place in the LEF, the pin
order and the GDS.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - View
   * - ``fru.gds``
     - GDS of the block, with the standard cells as instances of the kit's cell layouts and each SRAM macro as
       an empty cell of its name, which you replace with the macro's layout
   * - ``fru.lef``
     - LEF abstract: signal pins on their layers and edges, VDD and VSS on their M8 and M9 straps, and
       obstructions on M1 to M7
   * - ``fru.v``
     - the scan- and BIST-inserted netlist, without tap, fill and decap cells
   * - ``fru.pins``
     - pin order: every signal port with its direction, edge, layer, position and bus
   * - ``fru_SS.lib``, ``fru_TT.lib``, ``fru_FF.lib``
     - Liberty timing models of the func mode, each written in a session with only its corner's libraries
   * - ``fru.spef``
     - parasitics of the routed block, one extraction for every corner
   * - ``fru_func.sdc``, ``fru_shift.sdc``, ``fru_capture.sdc``, ``fru_bist.sdc``
     - the constraints of each mode as read on the final block, with plain numbers and no sourced file
   * - ``fru_scan_chains.tsv``, ``fru_scan_cells.tsv``
     - each chain's ports, length, clocks, lockup latch and polarity at ``scan_out``, and the order of its cells
   * - ``manifest.tsv``
     - size and SHA-256 sum of every file, and the commit that built them

The kit's extraction rules hold one RC model, so one SPEF serves every corner, as it does in sign-off. The SRAM
parts of every timing figure rest on the macros' typical-only models, derated by 10%.

The Liberty models are written from the func constraints with the block's 5% on-chip variation. Their setup,
hold and minimum-period checks carry that derate on the paths inside the block. Their clock-to-output and
clock insertion arcs carry none, so apply the chip's own derate to those arcs and not to the checks. The
port budgets in the SDC carry a reference pin inside the block, the register whose clock arrives nearest the
mean.

The Liberty models have no timing arc to ``scan_out``. They are written from the func constraints, which hold
``scan_mode`` at 0, so the models give ``scan_out`` as a constant 0, where release 1.1's gave clock-to-output arcs
from the chain ends. The path from ``scan_mode`` through the 16 gates and the port buffers to ``scan_out`` is
static in every mode, since the constraints of every mode hold ``scan_mode`` constant. Time ``scan_out`` in shift and capture with the netlist, the SPEF and ``fru_shift.sdc`` or
``fru_capture.sdc``, as for every other path in those modes.
