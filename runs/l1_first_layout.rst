Layout runs l1 and l2: first pass through the clock tree and routing
=====================================================================

Run l1 took the placement of run p10 (commit edbba96) through scan stitching, the clock tree, routing and fill
with the scripts of commit db0bb26. Every stage ran, but four things came out of it that the next run had to
change.

Scan enable timed at speed
--------------------------

The flow repairs against ``constraints/flow.sdc``, which leaves ``scan_en`` and ``scan_mode`` free so that one
repair sees every mode. In its first form every endpoint missed setup after the tree, by up to 1,179 ps: the
``scan_en`` input budget of half a core period fed a buffer tree of 1.5 ns to the scan enables of 38,838 flops
and 1,015 clock gates.

::

   555.50  900.17 ^ input external delay
     1.77  901.94 ^ scan_en (in)
    ...
     9.67 2387.39 ^ clockgate$_265/SE (ICGx1_ASAP7_75t_R)
  -1178.86   slack (VIOLATED)

``scan_en`` switches only in shift mode at 10 ns, and ``scan_mode`` never switches in any mode, so the flow's
constraints now bound both by the shift period (``set_max_delay 5000``). Sign-off times them in their own modes.

SRAM clocks
-----------

The SRAM clock pins are taken off the tree before it is built, since the tree builder would give the macros a
tree of their own. Hung directly on a leaf net of the register tree, the macros were clocked 459 to 666 ps after
the port, 110 to 320 ps later than the registers that drive them, because a leaf driver sized for its cluster
had to reach a macro tens of microns away. Each macro now has a BUFx12 of its own by its clock pin, fed from the
tree net that brings the pin closest to its aim, retried with the delay learnt from each try. In l1 all ten
macros were within 20 ps of 50 ps ahead of their driving registers at SS.

Hold buffers and the AXI tree
-----------------------------

Hold repair after the tree added 9,224 buffers, 5,734 of them on scan inputs, and global routing added 4,630
more. The worst hold path ran from an ``s_axi_aclk`` register into the core:

::

   82.66   82.66   clock network delay (propagated)      s_axi_aclk
  342.50  350.50   clock network delay (propagated)      clk
  -124.49   slack (VIOLATED)

The two trees are built apart, and the ``s_axi_aclk`` tree of a few hundred registers reached them 250 ps before
the ``clk`` tree reached its own. The flow now adds delay cells at the ``s_axi_aclk`` root until the two mean
arrivals are within 10 ps (two HB4xp67 and seven BUFx2 in l2). It also orders each chain again by clock leaf once
the tree is built, since flops stitched by place alone hang on different leaves. On the same stitched database
the reordering alone cut the hold TNS after the tree from -36.2 ns to -30.5 ns.

Fill
----

Two-site fill gave 1,002,195 fill cells. Sign-off reserves memory by the size of the database (22 bytes for each
byte of it per timing session, 60 for itself), so at that size it ran one timing session at a time, about
17 minutes each. Fill now takes decaps of all three threshold flavours first, widest first, and the router runs
again over the filled rows, because decaps carry first-metal shapes.

Figures
-------

=====================================  ==============  ==============
figure                                 l1              l2
=====================================  ==============  ==============
placement                              p10             p11 (fixed outline)
hold buffers after the tree            9,224           3,654
hold buffers at global route           4,630           3,237
setup WNS after the tree (ps)          +31.2           +41.4
global route overflow                  0               0
setup / hold WNS routed (ps)           +54.9 / +3.6    +58.4 / +5.4
router violations                      0               0
fill cells                             1,002,195       212,889
components in the final DEF            1,172,641       376,219
=====================================  ==============  ==============

Slack here is the flow's own, on extracted wires, with the flow's constraints (every mode at once) at SS for
setup and FF for hold. Sign-off's figures are in the sign-off run records. The clock check of the project found
three SRAMs of l2 clocked 7.8 to 18.8 ps ahead of their drivers at FF, against at least 20, because a buffer's
lead shrinks at the fast corner; later runs set the lead at FF.
