Sign-off runs s1 and s2: the first full runs on a routed GDS
===============================================================

Run s1 was the first whole sign-off run, on the layout of run l2 with the configuration of commit 4a1f2e6. It
was stopped after 77 minutes, once run s2 needed the machine, with lock, design, size, structure, placement,
grid, coverage, bench, crossings, equiv, lvs, rtl and power done. It found two classes of fault beside the open
items that only said no layout existed yet:

- structure: the lockup latch ``scan_lockup_0`` was not listed. It is now under ``[[allow]]`` with its reason.
- crossings: in shift mode ``rst_n`` and ``s_axi_aresetn`` reach 3,155 registers through the reset bypass with no
  ``[[crossing]]`` entry, because the reset entry names func and bist only. Shift mode now has an entry of its
  own (scheme other), since the tester changes the resets only between shift cycles and the shift constraints
  bound the path to one shift period.

Its timing sessions gave setup WNS +68.1 ps at SS and hold WNS +3.3 ps at FF in func and shift before it was
stopped. The SRAM lead check of the project failed three macros at FF, which led to the lead being set at the
fast corner (run l4).

Run s2 is ``make signoff`` on a clean clone of commit 0f4dd79, with ``SIGNOFF_ARGS=--record``: synthesis to GDS
and views in 17 minutes, then the whole sign-off run on all four modes at SS, TT and FF, then the project's own
checks.

Sign-off checks of run s2
-------------------------

=============  ========  ================================================================================
check          verdict   figures and remarks
=============  ========  ================================================================================
lock           PASS
design         PASS      14 of 14
size           PASS      125,680 synthesized cells against the ceiling of 150,000
structure      PASS      one lockup latch and 54 unread inputs, all listed
placement      PASS
grid           PASS
bench          PASS      17 of 17
coverage       PASS      99.18% of lines, 98.92% of branches
equiv          PASS      final netlist against the synthesized one, with ``scan_en`` at 0
rtl            PASS      final netlist against the RTL
lvs            PASS      the SRAM macros are black boxes with no layout
crossings      PASS      13 of 13
power          PASS      activity of the workload run on the final netlist
macros         PASS      11 of 11
ir             FAIL      VDD 3.207% (20.2 mV) at ``clkbuf_3_1__f_clk`` (200.9, 143.9 µm), VSS 2.938%
                         (18.5 mV) at ``sram_clock_buffer_5`` (215.9, 220.3 µm), against 2.4%
parasitics     PASS
electrical     PASS      25 of 25
slack          PASS      84 of 84: setup at SS +61.7 ps (func, capture, bist), +3,070.5 ps (shift); hold
                         at FF +3.6 ps (func, bist, shift), +8.1 ps (capture)
corners        PASS      one set of RC rules serves the slow and the fast corner
routing        PASS      6 of 6
gatesim        PASS      24 of 24, synthesized and final netlists from three random starts and all ones
drc            PASS      3 of 3, the flow's KLayout deck on the sampled windows, nothing beyond a stock block's
mutants        PASS      2 of 2
antenna        N/A       the kit has no antenna rules
=============  ========  ================================================================================

The constraint audits (sdc, constrained, exceptions) had finished func and shift and were still running capture and
bist when this record was written, 3 hours 25 minutes into the run, and clocks, faults, goals and record had not
run. Work stopped before the run ended, so run s2 has no verdict. The early run on the same placement (commit
0be598d, CI's ``signoff_early`` step) passed sdc 40 of 40, constrained 33 of 33 and exceptions 3 of 3. Two of
the ten fault entries of commit 0f4dd79 name files that were left out of that commit
(``tests/faults/chain_short.py`` and ``tests/faults/bank_read_stuck.patch``, committed in e8bdada), so the faults
check of a clone of 0f4dd79 cannot plant them. Run faults1, on the working tree with both files and the layout of
run l2, caught all eight faults.

The project's own checks
------------------------

They ran on the build of run s2 while the sign-off command was still running (``make sim-scan`` and the others
in the same clone), and ``make signoff`` runs them again after it.

=================  ========  ===========================================================================
check              verdict   figures
=================  ========  ===========================================================================
scan shift         PASS      all 16 chains shift with their listed length (2,427 or 2,428) and inversion,
                             in 50 s
BIST through TAP   PASS      3,349 clock cycles from the start request to DONE, all ten macros pass
reset, four-state  PASS      no control output unknown after the resets
SLVT share         PASS      7,030 of 152,535 logic cells, 4.61%
outline            PASS      1.4999:1, 53.96% before the tree, 55.63% final (94.45% with fill)
clock tree         FAIL      skew at the registers 105.7 ps at SS and 54.3 ps at FF (limit 111.1); SRAM
                             lead 23.7 to 85.1 ps at SS, 17.8 to 43.5 ps at FF, where bank 4 misses 20
=================  ========  ===========================================================================

The IR drop is the first measurement of the grid. The SRAM lead of bank 4 was aimed at 40 ps at FF when the
tree was built and came out at 17.8 ps after routing, because hold repair and extraction moved the arrivals at
its driving registers. Both stand in ``signoff/pending`` with these figures.

A second grid, with the M5, M6 and M7 straps about twice as wide (0.216, 0.544 and 1.056 µm), was taken through
routing in a scratch clone (setup +42.9 ps and hold +3.4 ps in the flow's own timing) but its power and drop run
had not finished when work stopped. It is not committed, and it is the next attempt at the IR drop.
