Sign-off run s4: the first verdict, on the widened grid
=======================================================

Run s4 is ``make signoff`` on a clean clone of commit ca1af15, with ``SIGNOFF_ARGS=--record``. It took the RTL to
a routed and filled GDS and the hand-off views in 18 minutes, ran the sign-off command on all four modes at SS, TT
and FF for 3 hours 47 minutes, then the project's own checks. Its final DEF is identical to that of run ir2.
Run s3, the same on commit fc25d21 (the first grid), was stopped 40 minutes into the sign-off command to make way
for it.

The verdict is SIGNOFF FAIL: 25 checks pass, and four fail without a finding. The constraint audit of the
functional mode at SS, which the sdc, constrained, exceptions and clocks checks read, had not finished after the
command's time-out of 60 minutes, on a machine shared with two CI runs and a DRC run. The audits of the other
three modes finished just inside the time-out, in 55 to 60 minutes, and CI's early run on the placed design
passes the sdc check (40 of 40). The configuration now sets
``patience = 3``, which triples every time-out. The four checks were started again on run s4's layout with it,
but that run was stopped before its audits began, because the command also reruns the twelve timing sessions
first. They are listed among the README's open items, not in ``signoff/pending``, because CI's early run
passes sdc, constrained and exceptions on the placed design and a pending row under which nothing fails is an
error of its own.

Sign-off checks of run s4
-------------------------

=============  ========  ================================================================================
check          verdict   figures and remarks
=============  ========  ================================================================================
lock           PASS
design         PASS      14 of 14
size           PASS      125,670 synthesized cells against the ceiling of 150,000
structure      PASS      one lockup latch and 54 unread inputs, all listed
placement      PASS      4 of 4
grid           PASS      7 of 7
bench          PASS      17 of 17
coverage       PASS      99.18% of lines, 98.92% of branches
equiv          PASS      final netlist against the synthesized one, with ``scan_en`` at 0
rtl            PASS      final netlist against the RTL
lvs            PASS      7 of 7, the SRAM macros are black boxes with no layout
crossings      PASS      13 of 13
power          PASS      99.1 mW at SS on the workload, SRAMs at the stated power
macros         PASS      11 of 11
ir             PASS      VDD 2.07% (13.1 mV) at ``sram_clock_buffer_2`` (141.6, 220.6 µm), VSS 1.49%
                         (9.4 mV), against 2.4%
parasitics     PASS      3 of 3
electrical     PASS      25 of 25
slack          PASS      84 of 84: setup at SS +54.0 ps (func, capture, bist), +3,066.3 ps (shift); hold
                         at FF +3.5 ps (func, bist, shift), +4.9 ps (capture)
corners        PASS      17 of 17
routing        PASS      6 of 6, no router violation
gatesim        PASS      24 of 24, synthesized and final netlists from three random starts and all ones
drc            PASS      3 of 3 on 157 sampled windows, nothing beyond a stock block's markers
mutants        PASS      2 of 2 (three survivors, argued in ``runs/m1_mutants.rst``)
goals          PASS      5 of 5
faults         PASS      8 of 8 planted faults caught
sdc            ERROR     the functional mode's audit at SS was stopped at the 60 minute time-out
constrained    ERROR     the same audit
exceptions     ERROR     the same audit
clocks         ERROR     the same audit
antenna        N/A       the kit has no antenna rules
=============  ========  ================================================================================

The worst setup path runs inside bank 3's merge pipeline, from a record register to the adder's result
register. The worst hold path runs from the input ``s_axi_wdata[1]`` to a register of the register file, and it
is the same in func, bist and shift.

The project's own checks
------------------------

=================  ========  ===========================================================================
check              verdict   figures
=================  ========  ===========================================================================
scan shift         PASS      all 16 chains shift with their listed length and inversion, 4,984 shift
                             cycles, every element compared 67 times, in 47 s
BIST through TAP   PASS      3,349 clock cycles from the start request to DONE, all ten macros pass
reset, four-state  PASS      no control output unknown after the resets
SLVT share         PASS      6,610 of 152,172 logic cells, 4.34%
outline            PASS      1.4999:1, 53.96% before the tree, 55.60% final (94.45% with fill)
clock tree         FAIL      skew at the registers 108.4 ps at SS and 55.1 ps at FF (limit 111.1); SRAM
                             lead 24.9 to 86.0 ps at SS, 18.0 to 44.2 ps at FF, where bank 4 misses 20
=================  ========  ===========================================================================

Bank 4's SRAM lead stays in ``signoff/pending`` with the figure of this run. The static drop, which failed in run
s2, now passes, and its two rows have left ``signoff/pending``. ``runs/signoff.csv`` holds the figures that the run
recorded.
