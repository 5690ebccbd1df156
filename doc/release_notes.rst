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

Release 1.3
===========

Release 1.3 mends three faults of the RTL, each of which broke a rule of the *Leatherback-FRU interface*, and is
built again from the mended RTL as the layout of commit 295fdea. It was signed off in run s12 (``make signoff``
with ``SIGNOFF_ARGS=--record`` on a clean clone of that commit), as *Sign-off run s12*
(``runs/s12_signoff.rst``) records: **SIGNOFF PASS**, with 28 checks passing and every own script passing. The release bars of 1.3 have not run.

What changed
------------

- Address bits 1:0 are ignored on both channels of the register port, so an access with them not 00 is the word
  access. Before, it answered SLVERR as an access outside the map and did nothing.
- ACCEPTED and ERROR.RESERVED_ID count each flit at the ingress port's handshake. A read counts every flit taken
  at or before the ``clk`` edge that takes its address, and none taken later. Before, they counted a flit when the
  fan-out took it from the ingress register, which could be hundreds of cycles later, so a read after CLEAR could
  show flits taken before it.
- A clamp-valued first update that links a new overflow entry is a saturation event, which sets ERROR.SATURATED
  and counts in SATURATIONS for its bank. Before, only an update that claimed its entry was judged.
- The layout is new. The flow puts release 1.2's ``scan_out`` gates in while it stitches the chains, and the
  change stage after routing also bounds every SRAM clock's lead at SS (*Runs f1, n1 and n2*,
  ``runs/f1_register_counter_mends.rst``). The ``clk`` tree arrives about 49 ps later at SS and 33 ps later at FF
  than in 1.1 and 1.2, so a chip top balanced to those releases must be balanced again (*Leatherback-FRU
  integration notes*, section *Clocks*). The chains have the same lengths, two lockup latches and a new order;
  ``chains.tsv`` and the *Leatherback-FRU test-mode notes* give them.
- The testbench's runs ``axi`` and ``saturation`` go on into three new tests, which fail on the RTL of 1.2.
- After run s12, a second bench of the same top, ``tests/drain_reset/fru_drain_reset_tb.sv``, holds the test
  ``drain_reset``, which resets the core in the middle of a drain and checks that the next step returns every
  node (*Run d2*, ``runs/d2_drain_reset_bench.rst``). CI runs it, and sign-off's coverage and mutants run it as an
  extra bench. ``tb/fru_tb.sv`` stays as run s12 ran it. The RTL and the layout are unchanged.

Measured results
----------------

==================================  ===============================  ======================  ======================
target                              specification                    release 1.2 (run s10)   release 1.3 (run s12)
==================================  ===============================  ======================  ======================
setup at SS, func to bist           1.3: +71.3 ps or more            +75.9 ps                +84.8 ps
hold at FF, every mode              +6.0 ps or more                  +9.0 ps                 +10.1 ps
workload power at SS                1.3: 99.14 mW or less            99.1413 mW              98.7235 mW
VDD drop                            1.3: 2.13% or less               2.12%                   2.06%
timing exceptions                   none beyond the 19               19                      19
standard-cell area                  no more than 1.0's               26,004.8 µm²            25,909.0 µm²
``clk`` spread at SS and FF         60 and 35 ps                     55.2, 30.7 ps           47.6, 33.1 ps
SRAM clock leads                    20 to 100 ps at SS and FF        26.8 to 92.0 ps         28.0 to 90.5 ps
hold buffers                        2,900 or fewer                   3,619 (missed)          3,372 (missed)
sustained throughput                3.4 updates per cycle or more    3.672                   3.672
latency, BIST                       10 cycles, 5,000 cycles          7, 3,349                7, 3,349
synthesized cells                   (figure)                         125,670                 126,160
SLVT share                          25% at most                      2.19%                   2.29%
==================================  ===============================  ======================  ======================

Open items
----------

- The hold-buffer target stays missed: 3,372 against 2,900 (``tb/pending``).
- The release bars of 1.3 have not run.

Known weaknesses
----------------

Those of release 1.2 stand, with new figures in the README. Three are new: the testbench's own model of saturating
addition misses the interface's rule for a clamp in the other operand (no run reaches it through the model);
the three newest tests of ``tb/fru_tb.sv`` run inside the runs ``axi`` and ``saturation``, since the sign-off bench
takes twelve runs at most; and the second bench is run neither by sign-off's bench check nor on the gate-level
netlists, and the release bars do not count it.

Release 1.2
===========

Release 1.2 is release 1.1's final layout with one engineering change, made on its routed database by
``eco/scan_out_gate.tcl`` of commit 8f37603: each ``scan_out[k]`` now passes an AND gate with ``scan_mode`` ahead
of its port buffer, beside its pin, so it is 0 outside scan mode, as the *Leatherback-FRU interface* gives it. The RTL,
constraints and flow of release 1.1 are unchanged and rebuild 1.1's final DEF to its checksum. It was signed off in run s10 (``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean clone of
commit 8f37603, which rebuilt release 1.1, applied the change and signed off ``signoff/fru_eco.toml``), as *Sign-off
run s10* (``runs/s10_signoff.rst``) records: **SIGNOFF PASS**, with 29 checks passing, ``frozen`` and the 14 goals
among them, and every own script passing, the two new simulations included. The change's script and its
configuration, now ``eco/fru_eco.toml``, stay in the tree outside the build; ``make signoff`` runs them at commit
2808213.

What changed
------------

- 16 AND2x2_ASAP7_75t_L gates, one ahead of each ``scan_out`` port buffer on the south edge, in place of 16 decap
  cells.
  No cell of 1.1 moved, and 33 nets were routed again (*Run g1*, ``runs/g1_scan_out_gates.rst``).
- ``scan_out`` is 0 while ``scan_mode`` is 0 and follows its chain unchanged while ``scan_mode`` is 1. Releases 1.0
  and 1.1 drove it from the chain end in every mode.
- The Liberty models no longer have timing arcs to ``scan_out``, which they give as a constant 0, because they are
  written from the func constraints with ``scan_mode`` at 0 (*Leatherback-FRU integration notes*, section
  *Hand-off views*). Every other view keeps its ports and contents.
- Two netlist simulations are new: the four-state reset with ``scan_out`` checked, and the change from scan to
  functional mode with a checked functional step. Both fail on release 1.1's netlist.

Measured results
----------------

==================================  ===============================  ======================  ======================
target                              specification                    release 1.1 (run s8),   release 1.2 (run s10)
                                                                     earlier
==================================  ===============================  ======================  ======================
``scan_out`` outside scan           0 while ``scan_mode`` is 0       chain ends, unknown     0 after reset and in
                                                                     after reset             every cycle after scan
cells added, moved, removed         1.2: 40 added at most, none      (none)                  16 gates, 0 moved,
                                    moved, only fill removed                                 16 decaps removed
setup at SS, func to bist           1.2: +71.3 ps or more            +73.3 ps                +75.9 ps
hold at FF, every mode              +6.0 ps or more                  +9.0 ps                 +9.0 ps
workload power at SS                1.2: no more than 1.1's          99.1437 mW              99.1413 mW
VDD drop                            1.2: 2.13% or less               2.122%                  2.12%
timing exceptions                   1.2: none new                    19                      19
``clk`` tree                        1.2: unchanged                   55.2, 30.7 ps spread    same spread; 3 SRAM
                                                                                             leads 0.1 ps off
hold buffers                        1.1: 2,900 or fewer              3,619 (missed)          3,619 (missed)
logic cells in the layout           (figure)                         150,272                 150,288
SLVT share                          25% at most                      2.19%                   2.19%
==================================  ===============================  ======================  ======================

The other figures of release 1.1 (throughput, latency, BIST cycles, area, SRAM leads) stand for 1.2 unchanged,
since the change touches only the scan outputs. Every own script of 1.1 passed on 1.2's final netlist in run s10,
with the two new simulations.

Open items
----------

- The hold-buffer target of release 1.1 stays missed, as 1.1 left it: 3,619 against 2,900, counted on the final
  netlists of both releases. Release 1.2 does not rebuild the base, so it has 1.1's hold buffers
  (section *Release 1.1*, *Open items*).
- The clock check's figures equal 1.1's in every insertion and spread figure, but three of the 20 SRAM lead
  figures differ by 0.1 ps, so the release-1.2 target of equal figures is missed after one attempt
  (``tb/pending``, *Sign-off run s10*).
- The release bars of 1.2 did not run before release 1.3 replaced it.
- What releases 1.0 and 1.1 left undone stands.

Known weaknesses
----------------

Those of release 1.1 stand, but for one that release 1.2 removes: ``scan_out`` is now gated outside scan. One is
new: a chip top that times the block through its Liberty models sees no arc to ``scan_out``, and must time the
test modes with the netlist, the SPEF and the SDC of shift or capture.

Release 1.1
===========

Release 1.1 is the layout of commit 1fdf288. It was signed off in run s8 (``make signoff`` with
``SIGNOFF_ARGS=--record`` on a clean clone of commit 1657c97, whose layout is 1fdf288's) and through the release
bars in run rel3 (``signoff run signoff/fru.toml --release`` alone on the machine, commit 2dd4232, same layout),
as *Sign-off run s8 and release run rel3* (``runs/s8_signoff.rst``) records. Both gave **SIGNOFF PASS**: 28
checks passed in run s8 and 29 in run rel3, and every own script passed in run s8 (scan shift through all 16
chains, BIST through the TAP, the four-state reset, the SLVT share, the outline, the clock tree with the
release-1.1 spread targets, and the hand-off package). ``tb/pending`` lists one open item, the hold-buffer count
(below).

The hold buffers were counted with ``scripts/hold_classes.py`` on the final netlist of 1fdf288's layout as
rebuilt in run s9, whose final DEF has the checksum of a build of commit 1fdf288 at four threads. Run s7 signed
off an earlier layout of release 1.1 (commit b6b5f1b, without the threshold recovery); its figures stand in
*Sign-off run s7* and in the column marked as earlier below.

What changed
------------

The RTL, the constraints, the outline, the pins and their order, the scan chains' order by clock branch and the
power grid are those of release 1.0. The layout flow changed in five places (commits b6b5f1b and 1fdf288):

- Every clock gate takes ICGx1_ASAP7_75t_L in place of the RVT cell that synthesis maps, before the tree is built.
- Each SRAM's clock buffer, by the macro's clock pin, is driven by a tap beside its feed net's driver, so the
  tree nets that the builder balanced no longer carry the wires to the SRAMs.
- Every leaf of the ``clk`` tree that arrives early gets a delay cell ahead of its driver, into a band 40 ps
  below the latest leaf at SS and 20 ps below it at FF (853 cells).
- Hold is repaired on the routed layout alone, to 8 ps, with the RVT delay cells allowed.
- After the last repair, every SLVT cell with over 150 ps of setup slack at both corners goes back to the LVT
  cell of the same footprint (3,986 swapped, 3,284 kept), which brings the workload power under 1.0's.

The flow's calls of the router's own commands moved into ``tools/layout.tcl`` (commits ad41737 and 7f2e314,
which rebuild release 1.0's final DEF to its checksum), and the open items moved from ``signoff/pending`` to
``tb/pending`` beside the locked testbench.

Measured results
----------------

====================================  ===========================  ==========================  ==========================
target                                specification                release 1.0 (run s6),       release 1.1 (run s8)
                                                                   earlier
====================================  ===========================  ==========================  ==========================
core clock, setup at SS               1.111 ns; 1.1: +54 ps        +63.3 ps                    +73.3 ps (shift +3,356.9)
hold at FF                            no violation; 1.1: +6.0 ps   +3.3 ps                     +9.0 ps, every mode
``clk`` spread at SS and FF           1.1: 60 and 35 ps            109.2 and 50.8 ps           55.2 and 30.7 ps
``clk`` mean insertion at SS and FF   (figure)                     314.0 and 185.2 ps          297.8 and 179.3 ps
hold buffers                          1.1: 2,900 or fewer          5,810                       3,619 (missed)
power on the workload at SS           1.1: 99.27 mW or less        99.27 mW                    99.14 mW
standard-cell area                    1.1: no more than 1.0        26,160.6 µm²                26,003.4 µm²
static IR drop, VDD and VSS           2.4%; 1.1: VDD 2.13%         2.13%, 1.60%                2.122%, 1.60%
timing exceptions                     1.1: none new                19                          19
SRAM clock lead at FF                 20 to 100 ps                 28.1 to 44.5 ps             26.8 to 48.7 ps
sustained throughput                  3.4 updates per cycle        3.672                       3.672 (RTL frozen)
BIST, start to done, through the TAP  5,000 cycles at most         3,349                       3,349
SLVT share                            25% at most                  4.76%                       2.19%
cells                                 150,000 synthesized at most  125,670; 151,471 in layout  125,670; 150,272 in layout
DRC, LVS, routing                     clean                        pass                        pass
====================================  ===========================  ==========================  ==========================

Run s7, the earlier layout of commit b6b5f1b, read +76.4 ps of setup, 99.52 mW (missed) and an SLVT share of
4.84%, with the same hold, spread, hold buffers and area as run s8.

Hold buffers in the final layout, by class (``scripts/hold_classes.py``):

===============================  ==============================  ================================
class                            release 1.0 (run s6), earlier   release 1.1 (layout of run s8,
                                                                 counted in run s9)
===============================  ==============================  ================================
functional                       3,185                           2,304
input port and register          2,375                           1,068
scan shift                       239                             242
other                            11                              5
total                            5,810                           3,619
===============================  ==============================  ================================

What the chip top receives
--------------------------

The package of ``make handoff`` has the same contents as 1.0's and passed its check in run s8 (40 of 40). The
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
