================================
Leatherback-FRU release notes
================================

Each release has a section of its own: the commit of its layout, the runs that signed it off, its figures and
what it left open. The README describes the latest release.

What the block does
===================

``fru`` is the force return unit of one node of a 512-node molecular-dynamics machine. It takes partial forces
from the node's interaction pipelines at its west edge, four atom updates per 512-bit flit, sums them per atom in
eight hashed accumulator banks, and at the end of each time step returns every atom's sum to its home node through
the torus router at its east edge, under credit flow control. An AXI4-Lite register port sets it up and reads its
status and counters. It is one flat ASAP7 block of 337.338 by 224.910 µm, clocked at 900 MHz, with ten SRAM
macros (eight bank SRAMs and two staging SRAMs), 16 scan chains, a March C- memory BIST and an IEEE 1149.1 TAP.
The *Leatherback-FRU specification* and the *Leatherback-FRU interface* describe it in full.

Release 1.1
===========

Release 1.1 is the layout of commit 1fdf288, signed off in run s8 (``make signoff`` with ``SIGNOFF_ARGS=--record``
on a clean clone of commit 1657c97, whose layout is 1fdf288's: SIGNOFF PASS, every own script passing) and through
the release bars in run rel3 (``signoff run signoff/fru.toml --release`` alone on the machine, commit 2dd4232,
same layout: SIGNOFF PASS, 29 checks passing) (*Sign-off run s8 and release run rel3*). Commit 1fdf288 adds one
step to the change stage of commit b6b5f1b: after the last repair, SLVT cells with over 150 ps of setup slack go
back to LVT (3,986 swapped). Run s8 differs from run s7 in these figures: workload power 99.14 mW (target 99.27:
met), setup at SS +73.3 ps, VDD drop 2.122%, SLVT share 2.19%; hold, spread, hold buffers and area are run s7's.

The layout of commit b6b5f1b and every other figure below come from run s7: ``make signoff``
with ``SIGNOFF_ARGS=--record`` on a clean clone of commit b6b5f1b, which built the RTL into a routed, filled and
changed layout, its GDS and the hand-off views, and then ran the sign-off command on all four modes and the
project's own checks. *Sign-off run s7* (``runs/s7_signoff.rst``) gives every check's verdict, and *Run k2*
(``runs/k2_clock_tree.rst``) the cause of 1.0's clock spread and the trials that built the new tree.

Run s7 gave **SIGNOFF PASS**: 29 checks pass and five have nothing to judge (no antenna rules in the kit, no
frozen or rebuilt view, no lower level, and the record that the run wrote). The project's own checks pass too: scan shift through all 16 chains, BIST
through the TAP, the four-state reset, the SLVT share, the outline, the clock tree with the release-1.1 spread
targets, and the hand-off package. ``tb/pending`` lists two open items, the hold-buffer count and the workload power (below).

The release bars of 1.1 passed in run rel3 on the layout of commit 1fdf288.

What changed
------------

The RTL, the constraints, the outline, the pins and their order, the scan chains' order by clock branch and the
power grid are those of release 1.0. The layout flow changed in four places (commit b6b5f1b):

- Every clock gate takes ICGx1_ASAP7_75t_L in place of the RVT cell that synthesis maps, before the tree is built.
- Each SRAM's clock buffer, by the macro's clock pin, is driven by a tap beside its feed net's driver, so the
  tree nets that the builder balanced no longer carry the wires to the SRAMs.
- Every leaf of the ``clk`` tree that arrives early gets a delay cell ahead of its driver, into a band 40 ps
  below the latest leaf at SS and 20 ps below it at FF (853 cells).
- Hold is repaired on the routed layout alone, to 8 ps, with the RVT delay cells allowed.

The flow's calls of the router's own commands moved into ``tools/layout.tcl`` (commits ad41737 and 7f2e314,
which rebuild release 1.0's final DEF to its checksum), and the open items moved from ``signoff/pending`` to
``tb/pending`` beside the locked testbench.

Measured results
----------------

====================================  ===========================  ==========================  ==========================
target                                specification                release 1.0 (run s6)        release 1.1 (run s7)
====================================  ===========================  ==========================  ==========================
core clock, setup at SS               1.111 ns; 1.1: +54 ps        +63.3 ps                    +76.4 ps
hold at FF                            no violation; 1.1: +6.0 ps   +3.3 ps                     +9.0 ps, every mode
``clk`` spread at SS and FF           1.1: 60 and 35 ps            109.2 and 50.8 ps           55.2 and 30.7 ps
``clk`` mean insertion at SS and FF   (figure)                     314.0 and 185.2 ps          297.8 and 179.3 ps
hold buffers                          1.1: 2,900 or fewer          5,810                       3,619 (missed)
power on the workload at SS           1.1: 99.27 mW or less        99.27 mW                    99.52 mW (missed)
standard-cell area                    1.1: no more than 1.0        26,160.6 µm²                26,003.4 µm²
static IR drop, VDD and VSS           2.4%; 1.1: VDD 2.13%         2.13%, 1.60%                2.126%, 1.60%
timing exceptions                     1.1: none new                19                          19
SRAM clock lead at FF                 20 to 100 ps                 28.1 to 44.5 ps             26.8 to 48.7 ps
sustained throughput                  3.4 updates per cycle        3.672                       3.672 (RTL frozen)
BIST, start to done, through the TAP  5,000 cycles at most         3,349                       3,349
SLVT share                            25% at most                  4.76%                       4.84%
cells                                 150,000 synthesized at most  125,670; 151,471 in layout  125,670; 150,272 in layout
DRC, LVS, routing                     clean                        pass                        pass
====================================  ===========================  ==========================  ==========================

Hold buffers in the final layout, by class (``scripts/hold_classes.py``):

===============================  ====================  ====================
class                            release 1.0 (run s6)  release 1.1 (run s7)
===============================  ====================  ====================
functional                       3,185                 2,304
input port and register          2,375                 1,068
scan shift                       239                   242
other                            11                    5
total                            5,810                 3,619
===============================  ====================  ====================

What the chip top receives
--------------------------

The package of ``make handoff`` has the same contents as 1.0's and passed its check in run s7 (40 of 40). The
``clk`` tree now arrives 16.2 ps earlier on average at SS and 5.9 ps earlier at FF than in release 1.0, so a top
balanced to 1.0's insertion delays must be balanced again to the figures of the *Leatherback-FRU integration
notes*, section *Clocks*. The block keeps +9.0 ps of hold at FF in sign-off, which covers the 4 to 6 ps by which
flat timing at a top reads the block's own paths worse than the block alone.

Open items
----------

- The hold-buffer target of 2,900 is missed: 3,619 in the final layout, against 5,810 in 1.0. It stands in
  ``tb/pending`` with its cause. The balancing delays the leaves that arrived early, and every path into their
  registers must then be held longer; the trials that kept those leaves early needed about 2,300 buffers but
  spread 41 ps at FF, against the target of 35 (*Run k2*).
- The power target of 99.27 mW is met in run s8 (99.14 mW); run s7, without the threshold recovery, read
  99.52 mW, since the 853 delay cells in the leaves and the LVT clock gates raise the clock's share from 7.48 to
  8.09 mW.
- What release 1.0 left undone stands (section *Release 1.0*, *Open items*).

Known weaknesses
----------------

Those of release 1.0 stand, but for the three that release 1.1 changes:

- Hold at FF has 9.0 ps of slack in sign-off (1.0: 3.3 ps).
- The ``clk`` tree spreads over 55.2 ps at SS and 30.7 ps at FF (1.0: 109.2 and 50.8 ps), against the targets of
  60 and 35 ps, so 4.8 and 4.3 ps are left.
- The hold buffers number 3,619 (1.0: 5,810).

Two are new:

- 853 delay cells sit in the leaves of the ``clk`` tree. They add clock insertion where leaves arrived early,
  and toggle every cycle.
- Every clock gate is an LVT cell in the layout, while the RTL and the synthesized netlist name the RVT cell;
  the final netlist and the hand-off netlist name the LVT cell.

Release 1.0
===========

Release 1.0 is the layout of commit 7023e30. Its layout and every figure below come from run s6: ``make signoff`` on a clean
clone of commit 7023e30, which built the RTL into a routed, filled and changed layout, its GDS and the hand-off
views, and then ran the sign-off command on all four modes and the project's own checks. The commits after
7023e30 change records and documents only, not the RTL, the constraints or the flow.
*Sign-off run s6* (``runs/s6_signoff.rst``) gives every check's verdict.

Run s6 gave **SIGNOFF PASS**: 29 checks pass and five have nothing to judge (no antenna rules in the kit, no
frozen or rebuilt view, no lower level, and the record that the run wrote). The project's own checks pass too:
scan shift through all 16 chains, BIST through the TAP, the four-state reset, the SLVT share, the outline, the
clock tree and the hand-off package. The list of open items held no row.

The release bars (``signoff run signoff/fru.toml --release``), which compare the figures with the record and
allow no open item, passed in run rel2: the command alone on the machine, in a clean clone of commit 0a3332b,
reading run s6's layout, gave **SIGNOFF PASS** with 30 checks passing in 2 hours 2 minutes. Its record check
found each of the 21 figures of ``runs/signoff.csv`` within its tolerance, and its 38 inputs, the layout among
them, have the same checksums as run s6's (*Sign-off run s6*, section *The release run*). The commits from 7023e30 to ec3149f change records and documents only.

Measured results
----------------

==========================================  ==============================  ===========================================
target                                      specification                   run s6
==========================================  ==============================  ===========================================
core clock, setup at SS                     1.111 ns in every mode          +63.3 ps (func, capture, bist);
                                                                            +3,511.5 ps (shift at 10 ns)
hold at FF                                  no violation in any mode        +3.3 ps (func, bist, shift); +7.5 ps
                                                                            (capture)
sustained throughput                        3.4 updates per cycle or more   3.672
latency, ingress port to bank write         10 cycles at most               7
BIST, start to done, through the TAP        5,000 cycles at most            3,349, all ten macros pass
scan                                        16 chains within 2%             2,427 or 2,428 flops, one lockup latch
cells                                       150,000 synthesized at most     125,670 synthesized, 151,471 in the layout
SLVT share                                  25% at most                     4.76%
outline                                     1.5:1, 54% utilization          1.4999:1, 53.96% before the tree
power on the workload at SS                 (figure)                        99.27 mW, 64.77 mW of it in the SRAMs
static IR drop at workload power            2.4% at most                    2.13% VDD, 1.60% VSS
clock insertion, ``clk`` at SS and FF       (figure)                        314.0 and 185.2 ps mean, spread 109.2
                                                                            and 50.8 ps
DRC, LVS, routing                           clean                           pass, SRAMs as black boxes
==========================================  ==============================  ===========================================

The throughput and latency come from the testbench on the RTL, and the sign-off command ran the same testbench on
the final netlist (gate-level, 24 of 24).

What the chip top receives
--------------------------

``make handoff`` builds the package under ``build/fru/handoff/`` from the final layout and checks it: GDS with
the SRAMs as empty cells of their names, LEF abstract, the scan- and BIST-inserted netlist, the pin order,
Liberty models at SS, TT and FF (each written in a session of its own corner), the SPEF, the SDC of each mode,
the scan chain description and a manifest with sizes, SHA-256 sums and the commit. Its check compares every
port's direction and width across the views and passed in run s6 (40 of 40). The *Leatherback-FRU integration
notes* and the *Leatherback-FRU test-mode notes* are written for the integrator.

Open items
----------

No sign-off check and no project check fails, so no target is open. What is not done:

- Scan capture has no test patterns and no simulation, and no simulation has timing annotation.
- The SRAM macros are typical-only models without layout, so their timing, power and drop are estimates.

Known weaknesses
----------------

These stand in the README's list of open items and known weaknesses as well.

- The design holds 125,670 synthesized cells, against the requirement's estimate of about 50,000 and below the
  sign-off ceiling of 150,000. The queues and merge windows that the sustained throughput needs hold most of the
  38,900 registers.
- Hold repair adds 5,810 buffers in the final layout of run s6. Most sit on paths between leaves under
  different clock gates, because the tree builder balances the gated branches against the free ones only
  coarsely.
- The ``clk`` tree spreads over 109.2 ps at the registers at SS, against the 111.1 ps (10% of the period) that the
  clock check allows, so 1.9 ps are left. The tree builder's own aim of 50 ps holds for its estimate only.
- Hold at FF has 3.3 ps of slack in sign-off, 0.2 ps less than run s4's layout with the old chain order. Timing of the chip top with this block inside can read hold on the
  block's inner paths a few picoseconds worse than the block alone, so the top should time the block flat with
  its SPEF, not only through the Liberty models.
- The SRAM macros have a typical timing view only and no layout. Every figure that rests on them (SRAM paths,
  SRAM power, IR drop) is an estimate, and the GDS holds them as empty cells that DRC and LVS take as black boxes.
- ASAP7's technology LEF has no antenna rules, so no antenna check or repair ran.
- The netlist simulations run without delays. Scan capture, a change of ``scan_en`` and leaving scan for the
  functional mode are not simulated, and the shift simulation uses one pattern seed.
- The SRAMs have no scan bypass, so scan shift and capture can overwrite their contents, and ``scan_out`` is not
  gated outside scan.
- The hand-off SPEF comes from the project's own extraction with the kit's one RC model and holds 8.7% more
  capacitance than sign-off's extraction (run s4). The Liberty models carry the on-chip variation in their checks
  only, not in their delay arcs.
- The static IR drop meets its limit with 0.27 points to spare on VDD, where it is highest at the SRAM clock
  buffers along the north edge.
- A full sign-off run takes about three hours on this machine, and its main process up to 19 GB of memory.
