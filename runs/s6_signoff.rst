Sign-off run s6: SIGNOFF PASS on the frozen design
==================================================

Run s6 is ``make signoff`` on a clean clone of commit 7023e30. It took the RTL to a routed, filled and changed
layout (``flow/eco.tcl``), its GDS and the hand-off views in 16 minutes, with the chains ordered by clock branch
(``runs/h1_hold_buffers.rst``). The first call passed ``SIGNOFF_ARGS="--record --release"``, which the sign-off
command refuses in one run (SIGNOFF ERROR after 1 second: a release compares its figures with the record, which
must be written in a run of its own), and the project's own checks then ran and passed. ``make signoff`` was
called again in the same clone with ``SIGNOFF_ARGS=--record``. It rebuilt nothing, since every stage was up to
date, ran the sign-off command on all four modes at SS, TT and FF for 3 hours 0 minutes, and then the project's
own checks. Its hold buffers and sign-off slack equal those of the routed trial h1c, whose build was not kept
for a comparison of the layouts.

The verdict is **SIGNOFF PASS**: 29 checks pass and five have nothing to judge (frozen, antenna, rebuilt, levels,
and record, which wrote the run's 21 figures to ``runs/signoff.csv``). All eight steps of ``scripts/signoff.sh``
pass. ``signoff/pending`` holds no row.

Sign-off checks of run s6
-------------------------

=============  ========  ================================================================================
check          verdict   figures and remarks
=============  ========  ================================================================================
lock           PASS      2 of 2
design         PASS      14 of 14
size           PASS      125,670 synthesized cells against the ceiling of 150,000
bench          PASS      17 of 17
structure      PASS      7 of 7: one lockup latch and 54 unread inputs, all listed
placement      PASS      4 of 4
grid           PASS      7 of 7
coverage       PASS      99.18% of lines, 98.92% of branches
crossings      PASS      13 of 13
lvs            PASS      7 of 7, the SRAM macros as black boxes with no layout
equiv          PASS      6 of 6, final netlist against the synthesized one, with ``scan_en`` at 0
rtl            PASS      6 of 6, final netlist against the RTL
macros         PASS      11 of 11
power          PASS      99.27 mW at SS on the workload (SRAMs 64.77 mW, clock 7.48 mW, leakage 2.38 mW)
electrical     PASS      25 of 25 (clock slew 40.6 ps)
parasitics     PASS      3 of 3, 318.8 pF of wire capacitance
ir             PASS      VDD 2.13% (13.4 mV) at ``sram_clock_buffer_2`` (141.6, 220.6 µm), VSS 1.60%
                         (10.1 mV), against 2.4%
slack          PASS      84 of 84: setup at SS +63.3 ps (func, capture, bist), +3,511.5 ps (shift); hold
                         at FF +3.3 ps (func, bist, shift), +7.5 ps (capture)
corners        PASS      17 of 17
gatesim        PASS      24 of 24, synthesized and final netlists from three random starts and all ones
routing        PASS      6 of 6, 0 of 155,055 signal nets open, no router violation
drc            PASS      3 of 3 on 157 of 782 windows, nothing beyond a stock block's markers
mutants        PASS      2 of 2: 30 of 30, and 18 of 20 in control logic (survivors 105 and 109,
                         argued in ``runs/m1_mutants.rst``)
exceptions     PASS      3 of 3: all 19 exceptions have a reason and match a path
constrained    PASS      33 of 33
clocks         PASS      44 of 44
sdc            PASS      40 of 40
goals          PASS      7 of 7, die area 75,871 µm² within 75,860 to 75,880
faults         PASS      9 of 9 planted faults caught, among them ``handoff_swapped_direction``
antenna        N/A       the kit has no antenna rules
=============  ========  ================================================================================

The four constraint audits took about 100 minutes each with ``patience = 3``, two at a time. The worst setup
path runs inside bank 6's merge pipeline, from a force register to the record register. The worst hold path at
FF runs from the input ``s_axi_wdata[1]`` to a register of the register file in func, bist and shift, as in run
s4, and in capture along a scan link from bank 7 to bank 3.

The project's own checks
------------------------

=================  ========  ===========================================================================
check              verdict   figures
=================  ========  ===========================================================================
scan shift         PASS      all 16 chains shift with their listed length and inversion, 4,984 shift
                             cycles, every element compared 67 times
BIST through TAP   PASS      3,349 clock cycles from the start request to DONE, all ten macros pass
reset, four-state  PASS      no control output unknown after the resets; ``ingress_ready`` 262 cycles
                             after the core reset release
SLVT share         PASS      7,210 of 151,471 logic cells, 4.76%
outline            PASS      1.4999:1, 55.58% final (94.45% with fill)
clock tree         PASS      ``clk`` skew at the registers 109.2 ps at SS and 50.8 ps at FF (limit
                             111.1); SRAM lead 27.0 to 86.4 ps at SS and 28.1 to 44.5 ps at FF (bank 4
                             29.3 ps), against 20 to 100
hand-off package   PASS      40 of 40: direction and width of every port agree across the netlist, LEF,
                             Liberty at SS, TT and FF, pin order, SPEF and GDS labels
=================  ========  ===========================================================================

Against run s4
--------------

The chain order by clock branch took the hold buffers from 6,561 to 5,810 and the scan ones from 1,649 to 239.
Setup at SS gained 9.3 ps. Hold at FF lost 0.2 ps (+3.3 against +3.5 ps, on the same register-port path), and
the static drop on VDD rose from 2.07% to 2.13%, with the power at 99.27 against 99.09 mW: the longer scan nets
made setup repair size up more cells, and the SLVT share rose from 4.34% to 4.76%. Cell area fell from 26,176 to
26,161 µm² in sign-off's count, and the wire grew by 1.3%, to 1,798,784 µm.

The release run
---------------

The run that applies the release bars (``signoff run signoff/fru.toml --release``) was started twice beside run
s6's sign-off command, in a clone of the same commit that read run s6's layout. Both times the machine ran out of
memory and its main process was stopped by the kernel, at 10.3 GB after 13 minutes and at 19.0 GB after 13
minutes, with run s6's own process at about 12.8 GB. Neither wrote a verdict.

A third start ran alone on the machine, at ``-j 6``, after run s6 had ended: in a clean clone of commit 916b527,
which adds run s6's record to 7023e30, again reading run s6's layout. Its main process peaked at about 19 GB and
the machine at 37 GB. In 1 hour 48 minutes it passed 23 checks (lock, size, bench, design, placement,
structure, grid, coverage, crossings, equiv, rtl, lvs, gatesim, macros, power, electrical, parasitics, slack,
corners, ir, drc, routing, mutants). Its figures were not compared with run s6's. It was then stopped, while the
constraint audits of shift and capture were running and that of bist had not begun, so sdc,
constrained, exceptions, clocks, goals, faults and record have no finding and the run has no verdict. The release
bars therefore still needed a run of their own.

A fourth start, run rel2, ran alone on the machine at ``-j 6``: ``signoff run signoff/fru.toml -j 6 --release
--out build/signoff/release`` in a clean clone of commit 0a3332b, which changes only records and documents
against 7023e30, again reading run s6's layout. Its verdict is **SIGNOFF PASS**: 30 checks pass and four have
nothing to judge (frozen, antenna, rebuilt, levels). It took 2 hours 2 minutes; the machine peaked at 32.8 GB.
The record check passed 23 of 23 items: no measured figure is missing from ``runs/signoff.csv``, none recorded
went unmeasured, and each of the 21 figures equals run s6's (setup 63.28 ps, hold 3.326 ps, 99.27 mW, 26,161
µm² of cells, 1.7988e6 µm of wire, 19 exceptions on 6,677 endpoints among them), inside the 2% tolerance. The
run's 38 inputs (the DEF, GDS and synthesized netlist of the layout, the four mode constraints, the design
description and the RTL among them) have the same checksums in its report as in run s6's. The mutant check
again passed with the same two survivors of the default draw, and the faults check again caught 9 of 9.

The verdict lines of run rel2's log::

  signoff 1.6d: fru (block, asap7); logs in build/signoff/release
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 70 s
  PASS  bench        17 of 17 items passed, 92 s
  PASS  structure    7 of 7 items passed, 128 s
  PASS  design       14 of 14 items passed, 129 s
  PASS  placement    4 of 4 items passed, 137 s
  PASS  grid         7 of 7 items passed, 184 s
  PASS  coverage     3 of 3 items passed, 289 s
  PASS  crossings    13 of 13 items passed, 485 s
  PASS  rtl          6 of 6 items passed, 883 s
  PASS  equiv        6 of 6 items passed, 1276 s
  PASS  macros       11 of 11 items passed, 1371 s
  PASS  lvs          7 of 7 items passed, 1384 s
  PASS  gatesim      24 of 24 items passed, 2056 s
  PASS  electrical   25 of 25 items passed, 2763 s
  PASS  parasitics   3 of 3 items passed, 2768 s
  PASS  slack        84 of 84 items passed, 2794 s
  PASS  corners      17 of 17 items passed, 2794 s
  PASS  power        5 of 5 items passed, 3385 s
  PASS  ir           2 of 2 items passed, 3893 s
  PASS  drc          3 of 3 items passed, 3977 s
  PASS  routing      6 of 6 items passed, 4357 s
  PASS  mutants      2 of 2 items passed, 4499 s
  PASS  exceptions   3 of 3 items passed, 7222 s
  PASS  constrained  33 of 33 items passed, 7224 s
  PASS  clocks       44 of 44 items passed, 7224 s
  PASS  sdc          40 of 40 items passed, 7225 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       9 of 9 items passed, 68 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.0 is tagged ``v1.0`` on the commit that records run rel2 in the README and the release notes.

Excerpt of the sign-off log
---------------------------

The verdict lines of ``build/signoff/own/signoff.log`` in run s6::

  signoff 1.6d: fru (block, asap7); logs in build/signoff/full
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 82 s
  PASS  size         2 of 2 items passed, 83 s
  PASS  bench        17 of 17 items passed, 118 s
  PASS  structure    7 of 7 items passed, 136 s
  PASS  placement    4 of 4 items passed, 153 s
  PASS  grid         7 of 7 items passed, 209 s
  PASS  coverage     3 of 3 items passed, 217 s
  PASS  crossings    13 of 13 items passed, 730 s
  PASS  lvs          7 of 7 items passed, 871 s
  PASS  equiv        6 of 6 items passed, 900 s
  PASS  rtl          6 of 6 items passed, 1092 s
  PASS  macros       11 of 11 items passed, 2154 s
  PASS  power        5 of 5 items passed, 2933 s
  PASS  electrical   25 of 25 items passed, 3945 s
  PASS  parasitics   3 of 3 items passed, 3954 s
  PASS  ir           2 of 2 items passed, 3966 s
  PASS  slack        84 of 84 items passed, 3978 s
  PASS  corners      17 of 17 items passed, 3978 s
  PASS  gatesim      24 of 24 items passed, 4021 s
  PASS  routing      6 of 6 items passed, 5641 s
  PASS  drc          3 of 3 items passed, 7139 s
  PASS  mutants      2 of 2 items passed, 7553 s
  PASS  exceptions   3 of 3 items passed, 10669 s
  PASS  constrained  33 of 33 items passed, 10674 s
  PASS  clocks       44 of 44 items passed, 10674 s
  PASS  sdc          40 of 40 items passed, 10675 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       9 of 9 items passed, 102 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

