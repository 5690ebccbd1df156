Sign-off run s8 and release run rel3: release 1.1 with the threshold recovery
=============================================================================

Run s8 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_JOBS=6`` on a clean clone of commit
1657c97, whose layout is that of commit 1fdf288 (the commits between them change records only). It built the
layout, its GDS and the hand-off views in 8 minutes and ran the sign-off command for 1 hour 56 minutes
(6,989 s). The flow is run s7's with one step added to the change stage: after the last repair, every SLVT cell
whose worst setup slack exceeds 150 ps goes back to the LVT cell of the same footprint (3,986 cells swapped, 3,284
kept). Its change-stage DEF has the checksum of trial P3 (``runs/s7_signoff.rst``), so P3's figures describe it.
The threshold swap changes no hold buffer, so the hold buffers are run s7's 3,619 (by reasoning from the step,
not recounted on run s8's netlist).

Verdict of run s8: **SIGNOFF PASS**, 28 checks pass; not applicable: lock (the clone has no locked copy beside it),
frozen, antenna, rebuilt, levels and record (21 figures written to ``runs/signoff.csv``). The lock check, run
alone in the project's checkout (``signoff run signoff/fru.toml --only lock``), passed 3 of 3. All eight steps of
``scripts/signoff.sh`` pass: scan shift, BIST through the TAP, four-state reset, SLVT share (3,284 of 150,272
logic cells, 2.19%), outline, clock check and hand-off package.

Run rel3 is ``signoff run signoff/fru.toml --release --out build/signoff/release -j 6`` in the same clone after
the record was committed (commit 2dd4232, layout unchanged), alone on the machine for 2 hours 5 minutes. Verdict:
**SIGNOFF PASS**, 29 checks pass; not applicable: lock, frozen, antenna, rebuilt, levels. It reports the same
figures as run s8.

Against runs s6 and s7
----------------------

==============================  ==============  ==============  ==============  ==========================
figure                          run s6 (1.0)    run s7          run s8 (1.1)    release-1.1 target
==============================  ==============  ==============  ==============  ==========================
hold at FF, every mode          +3.3 ps         +9.0 ps         +9.0 ps         +6.0 ps or more: met
``clk`` spread at SS            109.2 ps        55.2 ps         55.2 ps         60 ps or less: met
``clk`` spread at FF            50.8 ps         30.7 ps         30.7 ps         35 ps or less: met
hold buffers                    5,810           3,619           3,619           2,900 or fewer: missed
setup at SS, func to bist       +63.3 ps        +76.4 ps        +73.3 ps        +54 ps or more: met
workload power                  99.27 mW        99.52 mW        99.14 mW        99.27 mW or less: met
standard-cell area (sign-off)   26,160.6 µm²    26,003.4 µm²    26,003 µm²      no more than 1.0's: met
VDD drop                        2.1265%         2.1260%         2.1222%         2.13% or less: met
timing exceptions               19              19              19              none new: met
SLVT share                      4.76%           4.84%           2.19%           25% at most: met
==============================  ==============  ==============  ==============  ==========================

Power of run s8 at SS on the workload: 99.14 mW, of which internal 43.34 mW, switching 15.62 mW, leakage
2.18 mW (run s7: 2.42), clock 8.09 mW, registers 14.70 mW. VSS drop 1.60%. Setup in shift +3,356.9 ps at SS.
Wire capacitance 317.3 pF. SRAM clock lead 34.6 to 92.0 ps at SS and 26.8 to 48.7 ps at FF, ``clk`` insertion
268.0 to 323.2 ps at SS and 165.2 to 195.9 ps at FF (``make clock-check`` in the run's clone), as in run s7.
