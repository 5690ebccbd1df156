===============================
Run k1: where the clk skew lies
===============================

The clock check of run s4 found the ``clk`` arrivals at the registers spread over 108.4 ps at SS and 55.1 ps
at FF, against the tree builder's limit of 50 ps. These figures are late arrivals of the rising edge with the
5% derate, read from the clock reports of the final layout (``build/fru/final/clock_SS.txt`` and
``clock_FF.txt``). ``scripts/clock_spread.py`` splits them by clock gate, tree depth and leaf. The figures below
are its output on run s4's final netlist and reports.

Cause
=====

Synthesis infers 1,015 clock gates, and 31,497 of the 38,757 ``clk`` registers sit behind one of them. Each gate
drives up to 32 registers through one to three levels of buffers that the tree builder adds under the gate.
The builder balances these gated branches against the free ones only coarsely. At SS the gated registers arrive
23.5 ps later on average than the free ones, and the mean arrival of each gate's group ranges from 292.7 to
380.4 ps. The latest groups lie in banks 4 and 5 (``merge_base`` and ``side_update``), at tree depth 7 and 8.

The free registers still spread over 71.5 ps between themselves, from leaf to leaf. Registers on one leaf lie
within 6.5 ps of each other (0.3 ps in the median leaf), so none of the spread lies in the last wire.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Registers (run s4)
     - Count
     - SS, ps
     - FF, ps
   * - All
     - 38,757
     - 274.7 to 383.1 (108.4)
     - 162.0 to 217.1 (55.1)
   * - Free
     - 7,260
     - 274.7 to 346.2 (71.5)
     - 162.0 to 202.7 (40.7)
   * - Behind a clock gate
     - 31,497
     - 287.7 to 383.1 (95.4)
     - 165.7 to 217.1 (51.4)
   * - All, 1st to 99th percentile
     - 98%
     - 281.9 to 365.7 (83.8)
     - 165.8 to 207.4 (41.6)

At the tree stage the builder gave its own tree 53.1 ps of skew on estimated wires, with about 32 ps more
expected from routing, and the timer already read 104.4 ps between the registers with derates. The routed
layout adds little to that.

Trials
======

Two trials rebuilt the tree from run s4's stitched database with the flow of commit e6303ad and only the
builder's skew limit changed. They ran to the end of the tree stage and were not routed.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Skew limit
     - Builder's estimate
     - Timer, SS
     - Insertion, SS
     - Hold buffers at the tree stage
   * - 50 ps (run s4)
     - 53.1 ps
     - 104.4 ps
     - 298.7 to 351.9 ps
     - 3,321
   * - 30 ps
     - 39.7 ps
     - 95.6 ps
     - 345.8 to 385.5 ps
     - 4,526
   * - 73 ps
     - 53.1 ps
     - 104.4 ps
     - 298.7 to 351.9 ps
     - 3,321

A tighter limit cut the builder's estimate by 13 ps but the timer's spread by only 9, because the gated
branches stay where they are. It added 47 ps of insertion delay and 1,205 hold buffers. A looser limit built
the same tree. The limit stays at 50 ps.

Target
======

The tree meets 10% of the clock period (111.1 ps), the limit of the project's clock check, at SS and FF, and
sign-off closes setup and hold on the propagated clocks. That is the target the specification now states for
the spread at the registers. The 50 ps remains the builder's aim on its own estimate. Bringing the spread to
50 ps would take balancing the gated branches, for example by giving the free branches delay to match the
gates, which would cost insertion delay and hold buffers as the 30 ps trial did. It was not tried.

Not checked
===========

The trials were not routed, so their effect on the final spread and on hold repair at global route is
unknown. The split by gate comes from the netlist's connections and ignores the SRAM clock buffers, which
drive no register.
