=====================================================
Run k2: the cause of the clk spread, and a new tree
=====================================================

Release 1.0 (run s6) reads the ``clk`` arrivals at the registers over 109.2 ps at SS and 50.8 ps at FF, while
the tree builder reported 53.1 ps for its own tree. This record finds where the difference comes from, and
the trials that built the tree of release 1.1 from that cause.

All figures are late arrivals of the rising edge at the register clock pins with the 5% derate, as the clock
check reads them, unless a line says otherwise. Tree-stage figures come from the tree stage's database
(``cts/tree.odb``) timed with placement estimates, one corner a session; final figures come from the clock
reports of the hand-off views (``make clock-check``). The analysis scripts were run by hand and are not part
of the flow; the trials changed only the files named in their rows.

Cause
=====

The builder's model agrees with the timer
-----------------------------------------

Run s6's tree stage, stopped right after the builder (flow of commit 7f2e314 with an exit after
``clock_tree_synthesis``, trial t0), reports for ``clk`` (``tools/log_excerpts.rst``, section *Tree stage of run
s6, and trial t0 of run k2*): latencies of 298.7 to 351.9 ps and a skew of 53.1 ps by the builder's own
estimate, and 104.4 ps between the registers "over all ways and edges, derates included" by the timer.

The timer on that database gives late arrivals of 313.7 to 369.5 ps at SS (55.8 ps), which is the builder's
298.7 to 351.9 ps times the late derate of 1.05, to the tenth of a picosecond. The early arrivals run from 265.0
to 319.9 ps. The builder's 104.4 ps by the timer is the latest late arrival less the earliest early one (369.5 - 265.0): it
counts the ±5% derates on the whole insertion delay as skew, about 49 ps of it. The builder's cell and wire
model therefore agrees with the timer on its own tree; the clock check does not read early against late, so
the derate adds only 2.7 ps to the figure it reads.

Within those 55.8 ps the free registers (7,260) arrive at 313.7 to 343.2 ps and the 31,497 behind the 1,015
clock gates at 323.9 to 369.5 ps, 22 ps later on average. The clock gate (ICGx1_ASAP7_75t_R, the cell that
synthesis maps every gate to) takes 25 to 55 ps at SS, 41 ps on average, and the builder, whose limit of 50 ps
is used up by its own reserve for routing (same excerpt), leaves the gated branches that much behind. The free
registers sit at tree depth 5, the gated ones at 6 to 8.

The SRAM clock buffers double the spread
----------------------------------------

After the builder, the flow of 1.0 hangs each SRAM's clock buffer, placed at the macro's clock pin, on the
tree net whose arrival suits the SRAM's lead, within 160 µm. The long wire from that net to the buffer then
loads the tree net, which the builder had balanced without it. On run s6's tree-stage database eight tree nets
carry the ten SRAM buffers, and the registers below them arrive up to 55 ps later:

=========================  ===========  ==========  ==========================  ==============================
feed net (run s6)          driver       cell delay  registers below the net     latest of them, SS
=========================  ===========  ==========  ==========================  ==============================
``clknet_leaf_27_clk``     BUFx4        96.8 ps     29                          424.6 ps
``clknet_3_1__f_clk``      BUFx4        62.7 ps     633                         420.2 ps
``clknet_leaf_103_clk``    BUFx6f       47.3 ps     633                         420.2 ps
``clknet_3_2__f_clk``      BUFx4        64.8 ps     210                         402.4 ps
``clknet_leaf_18_clk``     BUFx8        65.7 ps     315                         382.5 ps
``clknet_leaf_14_clk``     BUFx12       54.5 ps     751                         374.0 ps
``clknet_leaf_8_clk``      BUFx12       55.5 ps     749                         368.9 ps
``clknet_leaf_33_clk``     BUFx12       46.4 ps     1,896                       362.3 ps
=========================  ===========  ==========  ==========================  ==============================

The BUFx4 that drives ``clknet_leaf_27_clk`` takes 96.8 ps instead of about 40 with two SRAM feeds on its net,
and a clock gate below it carries ``g_bank[4].u_bank.u_window.merge_base[11]`` to 424.6 ps, the latest
register. The 34,174 registers below no SRAM feed arrive at 313.7 to 369.5 ps, the builder's tree; the 4,583
below one reach 424.6 ps. At SS the tree stage thus reads 313.7 to 424.6 ps (110.9 ps), and the routed and
changed layout of run s6 109.2 ps (277.7 to 386.9 ps).

A buffer by the macro must stay there: the SRAM clock pin loads it with 25 fF, and the same BUFx12 placed by the
feed and driving 140 µm of wire to that pin took 150 ps at FF on estimates (trials t1, t2).

The rest of the plan's list
---------------------------

- The root: the ``clk`` port on the south edge reaches the root buffer (161, 79 µm) in 29.9 ps at SS; the eight
  bank SRAMs on the north edge are what needs the long SRAM feeds, since only leaf nets of the tree lie within
  reach of their clock pins.
- The AXI tree's balance delay sits on ``s_axi_aclk`` alone and moves no ``clk`` register.
- The wires: the tree-stage estimate and the routed, extracted layout agree leaf by leaf. On the layout of trial
  b1 below, the final arrival of each register is 1.04 times its tree-stage estimate at SS (0.89 at FF) with a
  scatter of 3.6 ps (2.2 ps at FF) about that line, so a tree balanced at the tree stage stays balanced.
- Within one leaf the registers arrive within 0.3 ps of each other in the median (12.5 ps at most), so the
  spread lies between leaves, not in the last wire.

Input-port hold
---------------

In run s6, 2,375 of the 5,810 hold buffers sit on paths from input ports, nearly all from ``ingress_data`` into
the ingress head and skid registers. The constraints give every input a minimum delay of 0 against the mean
clock arrival at the registers (signoff's ``at_mean_arrival``, which names one register clock pin near the mean
as the reference). Hold then compares the reference pin's early arrival with the capturing register's late one,
with no common clock path to give back. On trial b1's extracted layout at FF the path from ``ingress_data[369]``
to ``u_ingress.skid_data[369]`` reads::

    158.8   clock network delay at the reference pin u_ingress.head_data[31]/CLK (early)
    185.9   clock network delay at u_ingress.skid_data[369]/CLK (late)
      8.0   clock uncertainty
      4.0   library hold time
     14.3   the port and its input buffer, before any hold buffer

The 27.1 ps between the two clock arrivals are about 17 ps of the ±5% derates on some 170 ps of insertion,
and 10 ps because the skid register's gated branch arrives later than the reference. With the uncertainty
and the hold time the path needs 39.1 ps against its own 14.3, so every such register needs about 25 ps of
hold buffers. The port budgets are the limits' and stay. On the block's side the cause has two parts that
the tree sets: the ingress registers sit behind clock gates, which the 1.0 tree left 22 ps behind the free
branches, and the insertion delay, whose derate grows with it. The faster clock gate below brings the gated
branches forward and the insertion delay down by about 18 ps at SS; the rest of the port buffers went with
repairing hold on the routed layout alone (see the trials).

Design of the new tree
======================

The flow keeps the builder, its limits and its wire setting, and changes what comes around it
(``flow/cts.tcl``, ``flow/clock_balance.tcl``, ``flow/config.tcl``):

1. Every clock gate takes ICGx1_ASAP7_75t_L in place of ICGx1_ASAP7_75t_R before the tree is built, so the builder
   balances with the faster cell.
2. Each SRAM keeps its clock buffer (BUFx12) by its clock pin, and a tap (BUFx6f) beside the driver of the chosen
   feed net drives the wire to it. The feed net takes one input pin instead of up to 160 µm of wire. The feed is
   chosen, timed and chosen again as in 1.0, within 200 µm of the pin; the change stage feeds a tap again only
   from a net whose driver stands within 25 µm of it.
3. Every leaf net of ``clk`` (a net that drives register clock pins) whose registers arrive more than 40 ps
   before the latest leaf at SS, or more than 20 ps before it at FF, gets one delay cell (BUFx3, BUFx2 or
   HB1xp67 to HB4xp67, LVT) ahead of its driver. The cell is chosen from measured delays to land the leaf in the
   middle of the band at both corners, in up to three rounds. The SRAMs are no leaves. The band's top is the
   latest leaf, so the insertion delay does not grow at the top.
4. Hold is repaired on the routed layout alone (the routed repair of ``flow/route.tcl`` and the change stage),
   with an 8 ps margin and the RVT delay cells HB1xp67 to HB4xp67 allowed besides the LVT ones.

Trials
======

Every trial started from run s6's stitched database (``stitch/fru.odb``); the flow of commit 7f2e314, rebuilt
from the RTL, gives the same final DEF as run s6 to the checksum. The t trials ran the tree stage alone and were timed there; the other trials
ran the tree stage, routing and the change stage, and were timed on the change stage's extraction (clock
spread from ``flow/clock_report.tcl`` on that extraction, setup and hold from ``flow/timing.tcl`` in func, hold
buffers counted in the change stage's DEF). Spreads are late arrivals at all 38,757 ``clk`` registers.

Tree stage alone:

=====  ============================================================  ========  =======  ====================================
trial  change (each on the row before unless said)                   SS        FF       verdict
=====  ============================================================  ========  =======  ====================================
s6     1.0 flow                                                      110.9 ps  58.6 ps  SRAM feeds load balanced tree nets
t0     1.0 flow, stopped after the builder                           55.8 ps   43.4 ps  the builder's tree, times 1.05
t1     SRAM buffer beside the feed, driving the wire to the pin      62.2 ps   43.9 ps  SRAMs 27 to 89 ps late: dropped
t2     t1 with the SRAM nets typed as clock nets                     62.2 ps   44.0 ps  no change: dropped
t3     t2 with the router's own tree repair after the builder        61.7 ps   44.2 ps  no gain: dropped
t4     tap beside the feed, buffer by the pin                        58.5 ps   43.4 ps  kept
t5     t4 with every clock gate on ICGx1_ASAP7_75t_L                 46.4 ps   42.3 ps  kept; insertion 18 ps less at SS
t6     t4 with every clock gate on ICGx2_ASAP7_75t_L                 57.7 ps   43.6 ps  dropped
t7     t5 with leaf balancing (bands 40 and 28 ps) before the SRAMs  53.6 ps   31.1 ps  balancing moved after the SRAM feeds
t9     balancing after the SRAMs, read at the farthest register      53.0 ps   32.9 ps  SRAM pins taken as leaves: excluded
t10    t9 with SRAMs excluded and a setup reserve of 60 ps           46.7 ps   39.2 ps  24 leaves kept early
=====  ============================================================  ========  =======  ====================================

Through routing and the change stage (hold margins: tree stage, global route, routed layout):

=====  ===============================================================================  =======  =======  =====  =====  ============
trial  change                                                                           SS       FF       setup  hold   hold buffers
=====  ===============================================================================  =======  =======  =====  =====  ============
b1     t9 with SRAMs excluded, no reserve, band 25 ps at FF; margins 5, 5, 3 as in 1.0  53.6 ps  34.8 ps  +18.0  +6.5   5,306
E1     b1's tree; margins 5, 0, 7                                                       --       --       +28.6  +7.6   5,222
E2     b1's tree; margins 5, none, 7                                                    --       --       +37.9  +10.8  4,445
E3     reserve 60; margins none, none, 8                                                55.9 ps  42.6 ps  +34.2  +10.5  2,344
E4     reserve 60; margins 5, none, 8                                                   --       --       +49.0  +10.5  4,091
E5     reserve 30; margins none, none, 8 (so on below)                                  54.2 ps  41.3 ps  +57.9  +10.5  2,249
E6     no reserve                                                                       55.1 ps  34.2 ps  +44.8  +10.7  4,222
E7     reserve 0, band 22 ps at FF                                                      58.1 ps  41.2 ps  +41.2  +10.5  4,018
E8     no reserve, band 20 ps at FF                                                     54.6 ps  31.8 ps  +68.0  +8.1   4,250
E8b    E8 again on a later copy of the same flow                                        57.4 ps  30.7 ps  +69.9  +10.0  4,192
E9     reserve 30, a second balancing after setup repair                                64.1 ps  30.7 ps  +36.7  +10.5  4,200
E10    reserve 15, band 22 ps, second balancing                                         54.2 ps  28.7 ps  +43.4  +10.7  4,463
E11    reserve 30, aim near the band's bottom                                           57.3 ps  40.7 ps  +78.6  +10.3  4,455
E12    E11 with a second balancing                                                      59.3 ps  32.3 ps  +53.4  +10.3  3,896
E13    E11 with a band of 22 ps at FF                                                   57.1 ps  43.6 ps  +42.7  +10.6  4,480
HA     E8b with the RVT delay cells allowed in hold repair                              55.4 ps  30.7 ps  +70.0  +9.6   3,619
HC     E8b with a setup margin of 0 in place of 10                                      55.5 ps  32.2 ps  +43.7  +10.6  4,300
=====  ===============================================================================  =======  =======  =====  =====  ============

What the trials decided:

- Repairing hold on estimates and again at global route (b1) put 2,072 buffers in at the tree stage and 3,234
  at global route, and the worst hold path through nine in ten of them kept over 28 ps of slack on the extracted
  layout (median 39 ps). One ingress path holds four buffers added at global route ahead of the port buffer
  beside one from the tree stage behind it, which the later four made unneeded. Repairing on the routed layout
  alone (E3, E5 to HA) needs fewer buffers and keeps more setup, since fewer of them land on long paths.
- A setup reserve keeps early the leaves that the builder made early for long paths they launch (18 to 24
  leaves), and those leaves set the FF spread at 41 to 44 ps (E3, E5, E7, E11, E13). Without a reserve, lifting
  them costs setup only where the repair cannot win it back, and the flow's setup came out at +43.7 to +70.0 ps.
- The hold buffer count moves by a factor of two between trials of similar trees (2,249 in E5, 4,455 in E11),
  with the hold deficit before the routed repair (total -3,855 ps in E5, -11,215 ps in E11) and with how far the
  setup repairs speed up the logic. The fewest came with leaves kept early (E3, E5), which miss the FF target.
- HA meets both spread targets and setup with the fewest buffers among the trials that do, and is the flow of
  commit b6b5f1b.

Result
======

Run s7 (``make signoff`` on a clean clone of commit b6b5f1b) rebuilt HA's layout from the RTL: its change-stage
DEF has HA's checksum. On its final layout and hand-off views:

===============================  =====================  =====================
figure                           run s6 (1.0)           run s7 (1.1)
===============================  =====================  =====================
``clk`` at SS, min to max        277.7 to 386.9 ps      268.0 to 323.2 ps
``clk`` spread at SS             109.2 ps               55.2 ps
``clk`` at FF, min to max        161.3 to 212.1 ps      165.2 to 195.9 ps
``clk`` spread at FF             50.8 ps                30.7 ps
``clk`` mean at SS and FF        314.0 and 185.2 ps     297.8 and 179.3 ps
SRAM leads at FF                 28.1 to 44.5 ps        26.8 to 48.7 ps
builder's report                 298.7 to 351.9 ps,     288.0 to 331.6 ps,
                                 skew 53.1 ps           skew 43.6 ps
clock-tree cells on ``clk``      2,965 buffers          2,980 buffers, 853 delay cells
                                                        in the leaves, 10 SRAM taps
hold buffers                     5,810                  3,619
sign-off setup at SS             +63.3 ps               +76.4 ps
sign-off hold at FF              +3.3 ps                +9.0 ps
===============================  =====================  =====================

The ingress path above now reads 168.0 ps at the reference pin (early) against 185.7 ps at the skid register
(late): 17.7 ps between them instead of 27.1. Input ports take 1,068 hold buffers (844 from ports alone, 224
from ports and registers) against 2,375 in run s6.

The target of 2,900 hold buffers is missed. 2,304 of the 3,619 sit on functional paths, most of them into
registers whose leaves the balancing delayed: the trials that kept the early leaves early (E3, E5) needed
about 2,300 buffers with the LVT cells, and those that delayed them about 4,200 (E6, E8, E8b), so the delay
that brings the FF spread under 35 ps costs about 1,900 buffers, and the RVT delay cells take back about 570
of them. A tree that meets the FF target by bringing the latest leaves forward instead, where the gated groups
spread widest, was not built.

The hold buffers again, after run s7
====================================

Run s7 left the target of 2,900 hold buffers missed (3,619). These trials asked whether a tree that needs less
lift at FF, from the builder itself or from bringing the latest gated groups forward, needs fewer hold buffers.
They started from run s6's stitched database with the flow of commit 1fdf288 (the flow of run s7 and the
threshold recovery of the change stage), and were measured as the trials above. The leaf tables come from
``flow/clock_balance.tcl``'s first measurement, before any leaf is delayed.

Where the latest leaves are. Before balancing, HA's tree has 2,457 leaves over 173.1 to 212.1 ps at FF; 823
leaves lie more than 20 ps below the latest and are lifted, by 12,059 ps in all to the middle of the band. The
105 leaves within 6 ps of the latest all sit behind clock gates, in 35 gated groups of 26 to 32 registers. They
are late in two ways. Most have a gate fed early from the trunk (median 135.1 ps at the gate's clock pin against
153.6 ps over all 1,014 gates) and three buffer levels below it (subtree median 57.7 ps against 26.6 ps): the
group of ``clockgate$_509``, the latest, holds 29 registers in two clusters some 180 µm apart, on ten leaves
three levels below the gate. Seven have one BUFx16f below a gate on the late trunk leaf ``clkbuf_leaf_97_clk``
(166.7 ps). Were the latest leaf 6 ps earlier, 236 leaves would need lift, by 3,110 ps.

=====  ============================================================  ========  =======  =====  =====  ============
trial  change (on HA's flow)                                         SS        FF       setup  hold   hold buffers
=====  ============================================================  ========  =======  =====  =====  ============
C1     builder's sink clusters of up to 32 registers within 60 µm,   54.1 ps   46.2 ps  --     --     --
       tree stage, before balancing (2,611 leaves; 1,741 cells)
C2     clusters of up to 64 within 40 µm, tree stage, before         39.9 ps   37.6 ps  --     --     --
       balancing (3,444 leaves, 26 ps later at SS; 1,811 cells)
C3     the builder's option not to wait for a later tree             44.9 ps   39.0 ps  --     --     --
       (HA's tree exactly)
G1     the builder's option to copy clock gates (HA's tree exactly,  44.9 ps   39.0 ps  --     --     --
       no gate copied)
D4f    latest gated groups brought forward before balancing: 32      56.5 ps   32.3 ps  +76.4  +10.4  3,779
       gates fed one trunk level earlier through a delay cell,
       one group's middle level bypassed; 654 delay cells
F1f    the builder without the data paths' timing                    47.5 ps   29.9 ps  +36.6  +10.8  3,875
F2f    F1f with a skew limit of 25 ps (151 delay cells)              50.3 ps   33.0 ps  +63.5  +10.8  5,540
=====  ============================================================  ========  =======  =====  =====  ============

C1 to C3 and G1 are the builder's spread before balancing at the tree stage; D4f, F1f and F2f are measured on the
change stage's extraction (setup at SS and hold at FF in func). F1f also fails the clock check: the clock of
``g_bank[7].u_sram.u_ram`` leads its registers by 103.8 ps at SS.

What they decided:

- The builder's clustering options give a wider or later tree (C1, C2); its options on waiting for later trees
  and on copying gates change nothing (C3, G1).
- Less lift does not give fewer hold buffers. D4f lifts 654 leaves instead of 853, yet reads a hold total of
  -10,010 ps at the tree stage against HA's -7,961 ps and takes 3,779 buffers: a group brought forward launches
  earlier into the registers it feeds. A tree built without the data paths (F1f, F2f) spreads less before
  balancing and takes more buffers still (-10,204 and -11,662 ps at the tree stage), and F1f loses setup. In
  these trials the tree that the builder shapes around the data paths needed fewer buffers than every tighter
  one: the count follows the skew on the short paths, not the spread over all registers.
- The builder's own option to copy clock gates copied none (G1). A copy of a gate beside each cluster of its
  registers, made by the flow, would take the far cluster off the deep subtree; it was not tried, and the
  sign-off equivalence check of the final netlist against the synthesized one would have to accept it.
- None is taken into the flow. The hold-buffer row of ``tb/pending`` stays, with HA's 3,619 as the best figure
  among the trees that meet both spread targets.

The routed hold margin
----------------------

Release 1.1 repairs hold on the routed layout to a margin of 8 ps, set before the spread came down, from run s6,
where sign-off read hold 1.6 ps below the flow. On HA's tree the flow's own timing in func reads the routed
repair's result well above its margin, so the margin was tried again, from HA's tree-stage database with the
flow of commit 1fdf288 and only ``routed_hold_margin`` changed. Hold buffers are counted by
``scripts/hold_classes.py`` on the final netlist (fill and final route run on each), hold is the flow's worst at
FF in func on the change stage's extraction.

======  ==========  ============  ============  ==========  ==========  =====  ============
trial   margin      hold at FF    setup at SS   functional  input port  scan   hold buffers
======  ==========  ============  ============  ==========  ==========  =====  ============
HA      8 ps        +9.6 ps       +70.0 ps      2,304       1,068       242    3,619
M1      6.5 ps      +8.9 ps       +70.8 ps      --          --          --     3,349
M2      5 ps        +8.9 ps       +70.8 ps      --          --          --     3,088
M4      4 ps        +8.2 ps       +70.0 ps      --          --          --     2,924
M35     3.5 ps      +7.5 ps       +70.0 ps      1,773       953         121    2,851
M3      3 ps        +7.1 ps       +70.0 ps      1,686       948         112    2,750
======  ==========  ============  ============  ==========  ==========  =====  ============

The counts of M1, M2 and M4 are those of the change stage's DEF; the classes of M35 and M3 come from their final
netlists (scan: chain links and chain heads; four others each: two on the scan enable, one shared by shift and
function, one at an SRAM input). The margins of 3 and 3.5 ps meet
the target of 2,900 in the flow, with 7.1 and 7.5 ps of hold at FF by the flow's timing, where sign-off read
0.6 ps (run s7) to 1.6 ps (run s6) less.
