Run h1: hold buffers by class, and a scan order by clock branch
===============================================================

The final layout of run s4 (commit ca1af15) holds 6,561 hold buffers, a quarter of them on scan shift
paths. Nearly all of those (1,618 of 1,649) lie on chain links between two leaves of the clock tree under
different clock gates, or between a gated and an ungated leaf. Ordering each chain by clock branch instead
of by clock leaf takes the tree stage's scan hold buffers from 919 to 86 in a scratch run, and the stage's
hold buffers from 3,321 to 2,470.

Counting and classes
--------------------

Hold repair names each buffer ``holdN``. In the final netlist of run s4 they are BUFx2_ASAP7_75t_R (4,372)
and BUFx4_ASAP7_75t_R (2,189). None of the HB1xp67 to HB4xp67 delay cells that the flow allows during
repair was used. Each buffer is given the first stage whose netlist holds its name. By that, 3 were inserted
in placement, 3,321 at the tree stage (25 during setup repair and 3,296 in hold repair) and 3,237 at
global route. The routed DEF holds the same 6,561, so no stage removed one and finishing added none. The
figure of 3,654 after the tree in the table of runs belongs to the earlier layout of run l2.

A buffer's class comes from the startpoints behind it and the endpoints ahead of it, traced through the
combinational logic of the netlist. ``scripts/hold_classes.py`` makes the tables below from the final
netlist, the chain table and the cell LEF. It also reads the worst hold path through each buffer at the
fast corner, which ``flow/hold_classes.tcl`` writes from the final database with the SPEF of
``views/``, and both views agree.

==============================  =========  ==========  ============  =====
class (run s4)                  placement  tree stage  global route  total
==============================  =========  ==========  ============  =====
functional, register to D       0          874         1,675         2,549
input port to register          3          1,069       659           1,731
input port and register to D    0          456         171           627
scan shift, chain link          0          901         684           1,585
shared by shift and function    0          6           40            46
scan shift, scan_in to chain    0          12          6             18
SRAM input                      0          2           2             4
scan enable                     0          1           0             1
total                           3          3,321       3,237         6,561
==============================  =========  ==========  ============  =====

Scan paths take 1,649 buffers (25%), ports 2,358 (36%) and functional paths 2,549 (39%). Of the port
buffers, 2,215 are on ``ingress_data`` paths into the skid registers, and 22 on the AXI address ports.
No buffer serves an output port.

Cause on the scan paths
-----------------------

A chain link needs no buffer while both flops hang on one leaf. At the fast corner the SI hold time of
SDFHx1_ASAP7_75t_R is 7.0 to 8.7 ps for a falling SI (at 10 to 20 ps on SI and 20 ps on the clock, in
``asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib``) and negative for a rising one, and the clock-to-QN delay is 41
to 48 ps at 1.4 to 2.9 fF. With the 8 ps hold uncertainty, a link keeps about 27 ps of hold slack, so it
fails the repair's 5 ps margin only when the capture clock arrives over about 22 ps after the launch
clock, as timed. The table gives the timing of the 38,821 flop-to-flop links in run s4 (``hold_classes.py``
on the tables of ``hold_classes.tcl``, final database and SPEF, fast corner, ps).

=======================  ======  ==========  =======  =================  =================  ======
clock relation (run s4)  links   links with  buffers  capture minus      as timed after     CRPR
                                 buffers              launch, median     CRPR, median       median
                                                      (10% to 90%)       (90%, maximum)
=======================  ======  ==========  =======  =================  =================  ======
same leaf                35,536  0           0        0.0 (-0.2/0.2)     0.6 (1.1, 5.0)     28.0
two leaves of one gate   171     0           0        0.0 (-0.5/0.5)     4.0 (5.7, 6.9)     22.1
two ungated leaves       75      8           13       0.1 (-2.3/2.9)     7.6 (16.1, 40.7)   19.6
two clock gates          2,598   869         1,316    -0.1 (-7.8/8.7)    13.0 (28.3, 53.3)  12.6
gated and ungated        441     204         302      -0.2 (-17.1/15.4)  17.9 (35.4, 58.3)  8.8
=======================  ======  ==========  =======  =================  =================  ======

"Capture minus launch" is the difference of the mean early and late clock arrivals. The timed figure is
late capture less early launch less the pessimism removal, so it adds the 0.95 and 1.05 derates on the
part of the two clock paths that is not shared. Two leaves under different gates often meet only at the
root, where CRPR gives back 4.5 ps against 28 ps on one leaf, and the gated branches themselves differ by up
to 37 ps. The scan input's own hold requirement is not the cause, because the same-leaf links have 8.1 ps
of slack at worst and a median of 27.2 ps.

Without the buffers, 298 links would fail hold and 515 would be below the 5 ps margin in the final layout
(slack less the delay of the hold buffers on the path). Before any repair, on the tree stage database with
placement estimates (run h1a, identical to run s4), 218 links fail and 381 are below the margin. The
tree-stage repair still buffered 755 links, and global route added 684 buffers on chain links. In the final
layout the buffered links between two gates keep a median hold slack of 31.0 ps (10% at 21.9 ps), so the
repair works to a tighter figure than the timer's slack and adds a buffer or two more than the margin asks.
The lines below are taken from one such link, reported with ``report_checks -path_delay min -format
full_clock_expanded`` on the final database and SPEF at the fast corner (cap, slew, delay, time). The
launch clock passes ``clockgate$_106`` and the capture clock ``clockgate$_603``, and five hold buffers
leave 34.71 ps of slack::

     1.79   13.88   20.05  116.70 ^ clockgate$_106/GCLK (ICGx1_ASAP7_75t_R)
     4.32   11.39   26.11  161.36 ^ clkbuf_leaf_4__040543_/Y (BUFx4_ASAP7_75t_L)
     2.10   18.53   31.51  193.11 v g_bank[4].u_bank.u_window.arrival_id[17]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     0.78    5.32   11.81  255.96 v hold26237/Y (BUFx2_ASAP7_75t_R)
             5.32    0.05  256.01 v g_bank[4].u_bank.u_window.merge_id[20]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     1.53   12.50   24.85  138.27 ^ clockgate$_603/GCLK (ICGx1_ASAP7_75t_R)
     3.24    9.34   18.35  212.77 ^ clkbuf_leaf_4__041040_/Y (BUFx4_ASAP7_75t_L)
                    -4.45  216.55   clock reconvergence pessimism
                     4.75  221.30   library hold time
                            34.71   slack (MET)

The functional buffers follow the same pattern. Their worst paths run between two clock gates (2,013),
between a gated and an ungated leaf (456) or between two ungated leaves (80), and none within one leaf. The
``ingress_data`` buffers come from the port budget, because the input's minimum delay of 0 counts from a
register near the mean clock arrival. In the path of ``ingress_data[369]`` that register is clocked at
183.6 ps (early) and the skid register behind ``clockgate$_883`` at 197.2 ps (late). These paths are
repaired past need as well, with a median slack of 56.0 ps through the buffers in the final layout.

Chain order by clock branch
---------------------------

The order of run s4 grouped a chain part by leaf net and ordered the groups in serpentine strips, so each
leaf was visited once but the next leaf could be under any clock gate. The proposed order (now
``flow/scan_reorder.tcl``) walks the tree depth first instead. At each tree cell, the units on its own net and the branches below it
are ordered in serpentine strips of their centroids, so neighbouring leaves share as much clock path as the
tree allows. Parts by clock, the lockup latch, the synchronizer pairs and the ports are kept as before.

Runs h1a and h1b are scratch runs at the tree stage only (``make cts``), not sign-off runs. Both ran in the
clone ``/var/cache/fru-work-hold/main`` of commit f9d70c9, whose flow, constraints and RTL up to the tree
stage match commit ca1af15, with run s4's outputs up to the stitched database copied in. Run h1a, unchanged, gives DEF and
netlist identical to run s4's tree stage. Run h1b replaces ``flow/scan_reorder.tcl`` by the proposed
script. The class counts are from ``hold_classes.py`` on each run's ``cts/fru.v``, and the link figures from
``hold_classes.tcl`` on each run's ``cts/tree.odb`` (before repair, fast corner).

=================================================  ==========  ==========
tree stage                                         h1a         h1b
=================================================  ==========  ==========
hold buffers inserted                              3,321       2,470
endpoints at the start of hold repair              1,150       822
scan shift, chain link                             901         66
scan shift, scan_in to chain                       12          20
shared by shift and function                       6           0
functional                                         874         872
input port, and input port and register            1,525       1,508
SRAM input and scan enable                         3           4
links between two clock gates                      2,598       1,844
links between a gated and an ungated leaf          441         331
links between two leaves of one gate               171         978
links below 0 / below 5 ps before repair           218 / 381   13 / 25
worst hold slack before repair, all ends (ps)      -38.5       -31.0
flop-to-flop length of the links (um)              139,536     159,775
setup endpoints failing before setup repair        96          194
instances resized by setup repair                  28,620      40,761
worst setup / hold slack after repair (ps)         23.2 / 5.4  35.1 / 5.4
design area (um2)                                  40,535      40,522
=================================================  ==========  ==========

The scan buffers at the tree stage fall by 833 and the other classes stay within 25. The chain links grow
by 20,239 um, about 1% of the routed wire of run s4. The longer scan nets load some QN pins that also feed
functional logic, so setup repair had twice the failing endpoints to start from and resized 12,000 more
instances, and it still ended 11.9 ps better.

Through routing
---------------

Run h1c took the proposed order through the tree, routing and the engineering change stage, from run s5's
stitched database (identical to run s4's) with the flow of commit f59b3ce and ``flow/scan_reorder.tcl``
replaced by the proposed script. It is a scratch run, not a sign-off run: its figures come from the flow's
own timing on extracted wires and from ``hold_classes.py`` on its final netlist. Run s5 is the sign-off run
of the unchanged order, and its hold buffers are the same 6,561 as run s4's.

=================================================  ==========  ==========
final layout                                       s5          h1c
=================================================  ==========  ==========
hold buffers                                       6,561       5,810
scan shift (links, chain heads, shared)            1,649       239
functional                                         2,549       3,185
input port, and input port and register            2,358       2,375
SRAM input, output port and scan enable            5           11
hold buffers at the tree stage / at global route   3,324 / 3,237  2,473 / 3,337
worst setup slack after routing, slow corner (ps)  33.7        52.5
worst hold slack after routing, fast corner (ps)   5.6         4.9
design area after routing (um2)                    40,843      40,827
=================================================  ==========  ==========

The sign-off command's slack check alone (``--only slack``) was run on run h1c's final DEF, built with the
flow's fill stage, and passes 84 of 84 items. Setup at SS is +63.3 ps in func, capture and bist and +3,511.5 ps in
shift, and hold at FF +3.3 ps in func, shift and bist and +7.5 ps in capture, against +54.0 and +3.5 ps in
run s5. The worst hold path is the same in both, from the register port into ``u_regs``.

The order removes 1,410 scan buffers, and global route then puts 636 more buffers on functional paths, so
751 buffers (11%) are saved in all. The area falls by only 16 um2, because setup repair sized up more cells
on the longer scan nets, and it ends 18.8 ps better. The shift simulation of ``make sim-scan`` passes on run
h1c's netlist and chain table (all 16 chains, 99.5 s). The order is taken into ``flow/scan_reorder.tcl``.
Power was not measured on run h1c, since the sign-off command's power check runs on a full layout only in a
sign-off run, and the area figure above suggests the saving is well under 1%.

Sign-off of the new order
-------------------------

Run s6 (``runs/s6_signoff.rst``, a clean clone of commit 7023e30) took the new order through the whole flow and
the sign-off command, which passed. ``hold_classes.py`` on its final netlist gives the same 5,810 buffers and the
same classes as run h1c. The area and power recovered, against run s4 with the old order, are these (sign-off
figures of each run, power on the workload at SS):

=================================================  ==============  ==============
final layout                                       s4              s6
=================================================  ==============  ==============
hold buffers                                       6,561           5,810
cell area, sign-off's count (um2)                  26,176.1        26,160.6
power (mW)                                         99.09           99.27
SLVT share of logic cells                          4.34%           4.76%
setup slack at SS / hold slack at FF (ps)          +54.0 / +3.5    +63.3 / +3.3
static drop on VDD                                 2.07%           2.13%
wire length (um)                                   1,776,260       1,798,784
=================================================  ==============  ==============

The 751 buffers removed give back 15.5 um2 of cell area (0.06%) and no power: the power rose by 0.18 mW (0.2%),
because setup repair sized up more cells, 600 more of them SLVT, on the longer scan nets, and the wire grew by
1.3%. The order therefore saved buffers and setup slack, not area or power.

Not checked
-----------

Run h1c has sign-off timing but no DRC, power or other sign-off figure, and its functional buffers at global route were not
traced, so it is not known whether the 636 more come from the order or from the repair's own variation. The
equivalence check was not run on runs h1b and h1c, and the shift simulation only on run h1c. Only the chain table check of ``scripts/scan_chains.py`` was run,
and it passes. The count of links that would fail without buffers in run s4 takes out the buffers' delay
and assumes that the direct wire from QN to SI adds nothing. Why the repair buffered 755 links when 381 were
below its margin was not traced further, and neither the functional and port buffers nor a tree
that balances the gated branches against the ungated ones were tried.

Making the figures
------------------

Run ``flow/hold_classes.tcl`` with the flow's layout command (``$(LAYOUT)`` of the make include in
``tools/``) from the repository root. It times the database with ``constraints/flow.sdc``, as repair does. Set ``BUILD_DIR`` to the build folder, ``HOLD_DB`` to the database,
``HOLD_SPEF`` to its parasitics (leave it out to estimate them from placement), ``HOLD_CHAINS`` to the chain
table and ``HOLD_OUT`` to a folder for ``links.tsv`` and ``buffers.tsv``. ``HOLD_CORNER`` picks the slow
corner instead of the fast one. Then run::

  python3 scripts/hold_classes.py final/fru.v final/chains.tsv --lef <cell and SRAM LEF files> \
    --stage place=place/fru.v --stage cts=cts/fru.v --paths <out>/buffers.tsv --links <out>/links.tsv

Both fail on a chain element that is not launched by its predecessor in the table (seen with two flops of
chain 0 swapped in the table), and the Python script fails on a netlist without hold buffers, a statement
it cannot read, a cell missing from the LEF or a buffer of no known class.
