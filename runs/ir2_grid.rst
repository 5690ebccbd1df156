Run ir2: the M8 and M9 straps widened for the static drop
=========================================================

Run s2 missed the static IR drop limit of 2.4% at workload power on both rails, with 3.21% (20.2 mV) on VDD and
2.94% (18.5 mV) on VSS. A map of the drop at the cells in tiles of 12.5 µm showed it smooth over the whole
block, about 9 mV on average, and highest over the bank row, where the eight bank SRAMs and the densest logic
draw about a third of the current. It did not rise at the rails or between straps of M5 to M7. That is the
pattern of current spreading from each bump across the top of the mesh, whose resistance M8 and M9 set: at
1.6 µm on a 25 µm pitch each gave about 6.3 Ω a square, against 20.8 for M5 and 8.0 for M7.

M8 and M9 carry no signal, so both were widened to the deck's maximum width of 2.0 µm and put on half the
pitch, 12.5 µm, which gives each layer 2.5 times its conductance and leaves every signal track as it was. The
M5 to M7 straps stay as they were, because wider straps there take routing tracks, and M7 is already near its
0.64 µm maximum width. Each bump now feeds its strap at eight points 2 µm apart along the pad instead of three,
to follow the plan's feed over the whole pad footprint.

The layout was built with ``make`` on the change (commit ca1af15 holds it), and sign-off ran its power and
drop checks and its DRC on it (``signoff run --only power,ir,drc``). Power, drop and DRC pass (DRC 3 of 3 on
157 sampled windows, nothing beyond a stock block's markers); the drop check still failed on the two pending
rows for the drop, which nothing failed under any more, and which commit ca1af15 removes. Run s4 rebuilt the
same layout from a clean clone of that commit, and its final DEF is identical.

==========================  ============================  ============================
figure                      run s2 (first grid)           run ir2
==========================  ============================  ============================
M8 and M9 straps            1.6 µm on 25 µm               2.0 µm on 12.5 µm
feed points a bump          3                             8
power at SS (workload)      99.1 mW                       99.1 mW
worst drop, VDD             3.21% (20.2 mV)               2.07% (13.1 mV)
worst drop, VSS             2.94% (18.5 mV)               1.49% (9.4 mV)
average drop, VDD           9.0 mV                        4.6 mV
worst place, VDD            clock buffer at (200.9,       SRAM clock buffer at (141.6,
                            143.9 µm)                     220.6 µm)
flow setup / hold, routed   +45.3 / +5.5 ps               +33.7 / +5.6 ps
==========================  ============================  ============================

Lines from the drop reports of run ir2::

    Net              : VDD
    Total power      : 9.91e-02 W
    Worstcase IR drop: 1.31e-02 V
    Percentage drop  : 2.07 %

    Net              : VSS
    Worstcase IR drop: 9.41e-03 V
    Percentage drop  : 1.49 %

The layout is not the same as run s2's beyond the grid. The timing repair after the clock tree reads the
supply grid and places a few cells by it, so a new grid changes the layout from that stage on, and the routed
setup slack in the flow fell from +45.3 to +33.7 ps. Timing, DRC and the rest of sign-off on this layout are run s4's.
