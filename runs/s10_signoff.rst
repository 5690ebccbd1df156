Sign-off run s10: release 1.2, scan output gates on release 1.1's routed database
=================================================================================

Run s10 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_JOBS=6`` on a clean clone of commit
8f37603, alone on the machine. In 9 minutes it rebuilt release 1.1 (final DEF ``43d57de6...``, the checksum of a
build of commit 1fdf288 at four threads), applied the change of run g1 (final DEF ``af2a6b2d...``, the same as the
project checkout's), and built the GDS and hand-off views. It then ran the sign-off command on
``signoff/fru_eco.toml`` for 1 hour 56 minutes (6,935 s) and the project's own checks in about a minute. The
whole run took 7,468 s.

The verdict is **SIGNOFF PASS**: 29 checks pass, and five have nothing to judge (lock: the clone has no locked
copy beside it; antenna: the kit has no rules; rebuilt; levels; record, which wrote 21 figures of ``fru_eco`` to
``runs/signoff.csv``). ``signoff run signoff/fru_eco.toml --only lock`` in the project's checkout passed 2 of 2.
All ten steps of ``scripts/signoff.sh`` pass: the sign-off command, scan shift through all 16 chains, BIST through
the TAP, the four-state reset, the SLVT share (2.19%), the outline (55.37% final), the clock check, the hand-off
package (40 of 40), the reset simulation with ``scan_out`` checked and the mode-change simulation.
``tb/pending`` held its one row, the hold buffers of release 1.1.

Sign-off checks
---------------

=============  ========  ================================================================================
check          verdict   figures and remarks
=============  ========  ================================================================================
frozen         PASS      6 of 6: ports, pins, pin order, outline, placement and clock tree of release 1.1's
                         final DEF unchanged; 16 cells added, 0 removed, 0 resized, 0 moved, 35 nets
                         rerouted (the command's count; the change's own log lists 33 nets that it routed
                         again, and no fill cell is counted)
goals          PASS      14 of 14, the release-1.2 goals among them
electrical     PASS      25 of 25, every output port behind a buffer
slack          PASS      84 of 84
faults         PASS      11 of 11, the two new ones among them: the reset simulation with ``scan_out``
                         checked and the mode-change simulation, each run on release 1.1's netlist, fail
equiv, rtl     PASS      6 of 6 each, ``scan_out`` not compared as an inserted port
gatesim        PASS      24 of 24
drc, lvs       PASS      3 of 3 on the sampled windows, 7 of 7
sdc            PASS      40 of 40; constrained 33 of 33, exceptions 3 of 3, clocks 44 of 44
others         PASS      size, bench, placement, structure, design, grid, coverage, macros, crossings,
                         power, parasitics, corners, ir, routing, mutants
=============  ========  ================================================================================

Against release 1.1
-------------------

==============================  ======================  ======================  ===========================
figure                          run s8 (1.1)            run s10 (1.2)           release-1.2 target
==============================  ======================  ======================  ===========================
setup at SS, func to bist       +73.3 ps                +75.9 ps                +71.3 ps or more: met
setup at SS, shift              +3,356.9 ps             +3,359.9 ps             (figure)
hold at FF, every mode          +9.0 ps                 +9.0 ps                 +6.0 ps or more: met
workload power                  99.1437 mW              99.1413 mW              no more than 1.1's: met
VDD drop                        2.1222%                 2.1222%                 2.13% or less: met
timing exceptions               19                      19                      none new: met
cells added, moved              (none)                  16, 0                   40 at most, none: met
standard-cell area (sign-off)   26,003.4 µm²            26,004.8 µm²            (figure)
logic cells in the layout       150,272                 150,288                 (figure)
timed endpoints                 362,432                 362,400                 (figure)
hold buffers                    3,619                   3,619                   2,900 (1.1): missed
``clk`` tree                    55.2, 30.7 ps spread    see below               unchanged: missed by 0.1 ps
==============================  ======================  ======================  ===========================

The clock check's output in run s10 equals release 1.1's in every tree figure: insertion (``clk`` 268.0 to 323.2 ps
at SS and 165.2 to 195.9 ps at FF), spread (55.2 and 30.7 ps) and depth of all three trees. Three of the 20 SRAM
lead figures differ by 0.1 ps: bank 5 at SS 75.8 ps (1.1: 75.9), staging 1 at SS 54.3 ps (54.2), and staging 1's
clock arrival at FF 141.3 ps (141.4, its lead 37.3 ps in both). The ``frozen`` check finds the tree's cells, places
and sinks unchanged, so the difference lies in the wires. The likely cause is that the router, routing the 33
changed nets again, also moved pieces of neighbouring nets, clock wires among them; this was not traced net by
net. The target that the clock check's figures equal 1.1's is therefore missed by 0.1 ps in these three figures
and stands in ``tb/pending``. Power at SS on the
workload: internal 43.34 mW, switching 15.62 mW, leakage 2.18 mW, clock 8.09 mW, registers 14.70 mW. Setup in
func, capture and bist gained 2.6 ps and 32 endpoints fewer are timed. The worst paths of release 1.1 were not
compared one by one, so which of its paths the gates took out of the func timing is not shown here.

Failed runs
-----------

- Run s9a, the first start on commit 2d01b61, ran beside a CI dry run and timing sessions. The kernel killed the
  sign-off command for want of memory after 359 s, and the own checks went on and passed without its verdict.
- Run s9, the same commit alone, was stopped after 3,602 s when the electrical check had failed: in that first
  version of the change the gates sat between the port buffers and the pins, so 16 ports were driven by logic
  with no buffer between. By then 22 checks had passed, frozen and slack among them. Commit 8f37603 puts each
  gate ahead of its port buffer instead (*Run g1*).

Not run
-------

The release bars (``signoff run signoff/fru_eco.toml --release``) have not run on this layout.
