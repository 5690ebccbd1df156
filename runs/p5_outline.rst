Placement p5: outline sized from the placed area
================================================

The outline is sized from the synthesized netlist on every build until the RTL is frozen. The core
area is the cell area of the netlist, grown by the scan flops and by an allowance for what
placement adds, plus the macros, over the target utilization less the taps' share. The allowance
was first a guess and was then set from each placement.

=====  =========  ==========  ===========  ===============================
run    growth     tap share   utilization  cause
=====  =========  ==========  ===========  ===============================
p1     1.06       0.006       55.69%       repair buffers under-counted
p2     1.11       0.006       54.15%       one tie cell per scan input
p4     1.09       0.006       52.95%       ties kept, allowance too large
p5     1.065      0.004       53.87%       measured on p4
=====  =========  ==========  ===========  ===============================

Utilization is standard-cell area after placement (taps included, before the tree) plus macro
area, over the core area, as the layout check counts it. At p5 the cells take 29,806 um2 and the
macros 14,348 um2 of a 351.4 x 233.3 um core, and the die is 355.7 x 237.6 um (1.497:1).

Every layout check passes at p5: outline, utilization within one point of 54%, macros fixed
inside the core with the bank pairs facing each other and the staging macros facing east, no
cell inside a macro halo, every pin on its side, routing layers and the supply mesh up to M9,
and no plain flop left outside the reset synchronizers and the TAP. Chains are not stitched yet,
so their count is not judged.

The layout check was seen to fail on bad inputs: on p4's placement for its utilization (52.95%),
and on a copy of that placement with the first bank turned to face west and ``ingress_valid`` moved
to the east edge, where it reported three failures (utilization, bank orientation, pin sides) and
exited with 1.
