Placement p8: clock gates inferred in synthesis
===============================================

The first synthesis of the full design gave 171,307 cells for 39,306 registers (run p1 onwards),
three and a half times the planned 50,000 and above the sign-off ceiling of 150,000 synthesized
cells. The cell report showed the cause. ASAP7 has no flip-flop with an enable, so every register bit
that holds its value costs a multiplexer beside the flop, and nearly all of the 39,000 bits hold:
crossbar queue entries, merge-window entries, packer records and pipeline stages.

Synthesis now turns each enable that drives 32 register bits or more into an ICG cell (1,078 gates
for 33,416 bits). A trial with groups of 8 bits gave 4,067 gates and 130,540 cells, so the larger
group saves three quarters of the gates for the same count. The scan stage gives every gate
``scan_en`` at its test enable, so shift clocks every register.

The RTL also changed between p7 and p8 (the bank's saturation bits and merge counts went, its
counters moved into one module), which accounts for the register count.

==============================  ==========  ==========
figure                          p7          p8
==============================  ==========  ==========
synthesized cells               ~165,000    131,201
registers                       ~39,000     40,828
clock gates                     2           1,079
placed cell area (um2)          28,821      26,354
utilization                     53.82%      53.61%
die (um)                        352 x 235   342.7 x 228.7
setup WNS func / shift (ps)     +41.6       +77.5 / +3,406.9
SLVT share                      about 5%    4.19%
==============================  ==========  ==========

The placed netlist of p8 is proved equal to the RTL with ``scan_en`` held at 0 (the gates are
compared as enables). Hold is not timed yet, and the tree that the 1,079 gates add is built in the
next stage of work, so the slack above rests on ideal clocks.

Run p9 repeats the flow in CI on a clean clone after the bank's three-record drain buffer was replaced
by replaying the drain read. It gives 125,680 synthesized cells, 38,900 registers and 1,015 clock gates,
a die of 338.4 by 225.7 um (1.4993:1) at 53.63% utilization, setup WNS +62.9 ps in func and bist,
+63.5 ps in capture and +3,433.6 ps in shift, and 5.17% SLVT.
