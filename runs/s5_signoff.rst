Sign-off run s5: the engineering change stage, stopped before its verdict
=========================================================================

Run s5 is ``make signoff`` on a clean clone of commit e6303ad, with ``SIGNOFF_ARGS=--record``. It is the first
full run through the engineering change stage on the routed database (``flow/eco.tcl``) and the first with
``patience = 3``. It took the RTL to a routed and filled GDS and the hand-off views in 17 minutes, and the
sign-off command then ran for about 3 hours 45 minutes until the machine was shut down. At that time the
constraint audits of the capture and bist modes were still running. The command wrote no verdict, no report
and no row of ``runs/signoff.csv``, and the project's own checks of ``scripts/signoff.sh`` did not start. The
run's build folder did not survive the shutdown.

What the run showed
-------------------

The command prints each check's verdict as it ends. These had ended with PASS before the shutdown, with the
figures that they printed:

=============  ================================================================================
check          figures and remarks
=============  ================================================================================
lock, size     125,670 synthesized cells against the ceiling of 150,000
bench          17 of 17
design         14 of 14
structure      one lockup latch and 54 unread inputs, all listed
placement      4 of 4
grid           7 of 7
coverage       99.18% of lines, 98.92% of branches
lvs            7 of 7, the SRAM macros as black boxes
equiv, rtl     final netlist against the synthesized one and against the RTL
crossings      13 of 13
macros         11 of 11
power          workload power at SS
ir             VDD 2.07% (13.1 mV), VSS 1.50% (9.46 mV), against 2.4%
electrical     25 of 25
parasitics     3 of 3
slack          84 of 84: setup at SS +54.0 ps (func, capture, bist), +3,066.0 ps (shift); hold at
               FF +3.5 ps (func, bist, shift), +4.7 ps (capture)
corners        17 of 17
routing        no overflow, no router violation
gatesim        24 of 24
drc            3 of 3 on 157 sampled windows
mutants        2 of 2
=============  ================================================================================

The audits of the func and shift modes at SS had ended after about 97 and 100 minutes each, inside the
tripled time-out, so ``patience = 3`` serves. The verdicts of sdc, constrained, exceptions and clocks, which
read all four audits, and those of faults, goals and record had not been printed.

The clock check (``make clock-check``) was run by hand on run s5's final layout before the shutdown, and passes.
The engineering change stage set the SRAM clock feeds of banks 4, 5 and 1 on the extracted routed database,
where the drift of hold repair and extraction has already happened, and the SRAM leads are then 27.2 to 44.2 ps
at FF (bank 4 27.9 ps, against the floor of 20) and 24.6 to 86.0 ps at SS. The ``clk`` registers spread over
108.7 ps at SS against the 111.1 ps that the check allows, and 52.3 ps at FF. The final layout holds 152,172
logic cells and 6,561 hold buffers, and 4.34% of its logic cells are SLVT.

What follows
------------

Bank 4's lead, open since run s2, meets its floor on the layout that the engineering change stage makes, so its
row left ``signoff/pending``. The run gave no verdict, so the next full run of the same flow, with the chains
ordered by clock branch (run h1), decides the closure. Run s5's figures are not taken into the README's table.
