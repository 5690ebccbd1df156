Sign-off run s7: release 1.1, SIGNOFF PASS on the new clock tree
================================================================

Run s7 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_JOBS=6`` on a clean clone of commit
b6b5f1b, the layout of release 1.1. It took the frozen RTL to a routed, filled and changed layout, its GDS and
the hand-off views in 10 minutes, with the clock tree of run k2 (``runs/k2_clock_tree.rst``), and then ran the
sign-off command on all four modes at SS, TT and FF for 2 hours 20 minutes (8,404 s) and the project's own
checks in under two minutes. Beside it ran a CI dry run of the same commit until its eighth minute, and timing
sessions of 2 to 4 GB for the records. Its change-stage DEF has the checksum of trial HA of run k2, so run k2's
figures for HA describe this layout before fill. Its die area, its DEF's pin section and the pin order of its
hand-off views (``views/fru.pins``) are byte for byte those of run s6, so the outline, the pins and their order
stay those of release 1.0.

The verdict is **SIGNOFF PASS**: 29 checks pass and five have nothing to judge (frozen, antenna, rebuilt, levels,
and record, which wrote the run's 21 figures to ``runs/signoff.csv``). All eight steps of ``scripts/signoff.sh``
pass. ``tb/pending`` held no row while the run ran; its two rows, the release-1.1 targets that this layout
misses (hold buffers and power), were written after it, from its figures.

Sign-off checks of run s7
-------------------------

=============  ========  ================================================================================
check          verdict   figures and remarks
=============  ========  ================================================================================
lock           PASS      3 of 3, the locked testbench and workload files among them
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
power          PASS      99.52 mW at SS on the workload (SRAMs 64.77 mW, clock 8.09 mW, leakage 2.42 mW)
electrical     PASS      25 of 25 (clock slew 40.0 ps)
parasitics     PASS      3 of 3, 317.3 pF of wire capacitance
ir             PASS      VDD 2.126% (13.39 mV), VSS 1.60%, against 2.4%
slack          PASS      84 of 84: setup at SS +76.4 ps (func, capture, bist), +3,359.9 ps (shift); hold
                         at FF +9.0 ps in every mode
corners        PASS      17 of 17
gatesim        PASS      24 of 24
routing        PASS      6 of 6
drc            PASS      3 of 3 on 157 of 782 windows, nothing beyond a stock block's markers
mutants        PASS      2 of 2 (survivors 105 and 109 of the default draw, as in run s6, argued in
                         ``runs/m1_mutants.rst``)
exceptions     PASS      3 of 3: the same 19 exceptions on 6,677 endpoints as run s6
constrained    PASS      33 of 33
clocks         PASS      44 of 44
sdc            PASS      40 of 40
goals          PASS      7 of 7
faults         PASS      9 of 9 planted faults caught
antenna        N/A       the kit has no antenna rules
=============  ========  ================================================================================

The worst setup path at SS runs from the input ``egress_credit`` to ``u_egress.credit_q``; the worst hold path
at FF, the same in every mode, from ``u_ingress.head_data[477]`` to ``u_ingress.head_data[465]``.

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
SLVT share         PASS      7,270 of 150,272 logic cells, 4.84%
outline            PASS      1.4999:1, 55.36% final (94.45% with fill)
clock tree         PASS      ``clk`` spread at the registers 55.2 ps at SS and 30.7 ps at FF, within the
                             release-1.1 targets of 60 and 35 ps and the limit of 111.1 ps; SRAM lead 34.6
                             to 92.0 ps at SS and 26.8 to 48.7 ps at FF, against 20 to 100
hand-off package   PASS      40 of 40: direction and width of every port agree across the netlist, LEF,
                             Liberty at SS, TT and FF, pin order, SPEF and GDS labels
=================  ========  ===========================================================================

Against run s6 (release 1.0)
----------------------------

==============================  ====================  ====================  ===========================
figure                          run s6                run s7                release-1.1 target
==============================  ====================  ====================  ===========================
hold at FF, every mode          +3.3 ps               +9.0 ps               +6.0 ps or more: met
``clk`` spread at SS            109.2 ps              55.2 ps               60 ps or less: met
``clk`` spread at FF            50.8 ps               30.7 ps               35 ps or less: met
hold buffers                    5,810                 3,619                 2,900 or fewer: missed
setup at SS, func to bist       +63.3 ps              +76.4 ps              +54 ps or more: met
workload power                  99.27 mW              99.52 mW              99.27 mW or less: missed
standard-cell area (sign-off)   26,160.6 µm²          26,003.4 µm²          no more than 1.0's: met
VDD drop                        2.1265%               2.1260%               2.13% or less: met
timing exceptions               19                    19                    none new: met
==============================  ====================  ====================  ===========================

The power breaks down as 43.47 mW internal (43.35 in run s6), 15.62 mW switching (15.54) and 2.42 mW leakage
(2.38); by group, the clock takes 8.09 mW (7.48), the registers 14.74 mW (14.60) and the logic 11.92 mW (12.42).
The 853 delay cells in the leaves of the tree and the LVT clock gates cost more clock power than the 2,191 fewer
hold buffers save in the logic. The wire is 1,788,342 µm, 0.6% shorter.

The hold buffers by class (``scripts/hold_classes.py`` on the final netlist and chain table, against run s6's
counts in the README of 1.0): 2,304 functional (3,185), 1,068 on input ports (2,375), 242 on scan paths (239)
and 5 others (11). Of the 3,619, 3,579 are HB1xp67 to HB4xp67 (RVT) and 40 BUFx2 or BUFx4. Seven came in at the
tree stage with setup repair and the rest in the routed repair.

The power recovery trial
------------------------

After run s7, trial P1 ran the router's recovery of spare slack for power on run s7's change-stage database,
threshold swaps alone (no cell made smaller, no buffer removed) with a setup margin of 60 ps, as a first attempt
at the power target. It changed no cell: its table shows no move in either pass, and setup (+70.0 ps) and hold
(+9.6 ps) in the flow's timing stayed as they were. Trial P2, the same with a setup margin of 40 ps, changed no
cell either, and its sign-off power run was stopped unfinished, since it would have timed run s7's layout again. Trial P3 then swapped every SLVT cell whose worst setup slack at SS exceeded 150 ps to the LVT cell of the same
name and footprint, on the same database: 3,986 of the 7,270 SLVT cells, with no wire rerouted. After the fill
stage and the GDS merge, ``signoff run signoff/fru.toml --only power,slack`` on that layout gave **SIGNOFF
PARTIAL** with both checks passing: 99.14 mW on the workload (leakage 2.18 mW against 2.42, internal 43.34 mW
against 43.47; clock 8.09 mW as before), setup +73.3 ps at SS and hold +9.0 ps at FF. That meets the power target
on a trial. The swap is not part of the flow, and no full sign-off has run on it; the power row of ``tb/pending``
stands until one has.
