Sign-off run s12: release 1.3, the mended RTL laid out again
=============================================================

Run s12 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_JOBS=6`` on a clean clone of commit
295fdea, alone on the machine. It built the layout from the mended RTL (final DEF ``09d95b85...``, the checksum
of build n2 in a checkout of its own, so the flow repeats), the GDS and the hand-off views in about 8 minutes,
ran the sign-off command on ``signoff/fru.toml`` for 1 hour 48 minutes (6,476 s) and the project's own checks in
under 2 minutes. The whole run took 7,091 s.

The verdict is **SIGNOFF PASS**: 28 checks pass, and six have nothing to judge (lock: the clone has no locked copy
beside it; frozen: a new layout freezes nothing; antenna: the kit has no rules; rebuilt; levels; record, which
wrote 21 figures of ``fru`` to ``runs/signoff.csv``). ``signoff lock`` in the project's checkout gave LOCK PASS.
All ten steps of ``scripts/signoff.sh`` pass: the sign-off command, scan shift through all 16 chains, BIST through
the TAP (3,349 cycles), the four-state reset (``ingress_ready`` 262 cycles after the release), the SLVT share
(2.29%), the outline (55.23% final), the clock check, the hand-off package (40 of 40), the reset simulation with
``scan_out`` checked and the mode-change simulation (``scan_out`` 0 in all 1,321 cycles). ``tb/pending`` held
its one row, the hold buffers.

Lines of the command's log (``build/signoff/own/signoff.log`` in the clone):

.. code-block:: text

   PASS  slack        84 of 84 items passed, 1762 s
   PASS  power        5 of 5 items passed, 1974 s
   PASS  ir           2 of 2 items passed, 2356 s
   PASS  mutants      2 of 2 items passed, 3382 s
           note: survivor 104 (control): rtl/fru_packer.sv:187: the value after 'if (rst || stage_reset) begin' stuck at 1
   PASS  faults       11 of 11 items passed, 93 s
   SIGNOFF PASS fru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Sign-off checks
---------------

=============  ========  ================================================================================
check          verdict   figures and remarks
=============  ========  ================================================================================
bench          PASS      17 of 17; twelve runs, ``axi`` and ``saturation`` with the three new tests
design         PASS      14 of 14
structure      PASS      7 of 7; the four address bits 1:0 are listed as unread inputs
coverage       PASS      99.17% of lines, 98.91% of branches
mutants        PASS      30 of 30, and 18 of 20 in control logic; the two survivors are the staging write
                         enable's reset value and the drain flag's held value, argued in
                         ``runs/m1_mutants.rst`` as changes that no port shows (there numbered 105 and 109)
slack          PASS      84 of 84
electrical     PASS      25 of 25
power, ir      PASS      98.72 mW; VDD 2.056%, VSS 1.532%
drc, lvs       PASS      3 of 3 on 157 sampled windows, 7 of 7
faults         PASS      11 of 11, the two new ones among them: with the 16 ``scan_out`` gates held open in a
                         copy of the netlist, the reset simulation with ``scan_out`` checked and the mode-change
                         simulation fail
gatesim        PASS      24 of 24
sdc            PASS      40 of 40; constrained 33 of 33, exceptions 3 of 3, clocks 44 of 44
goals          PASS      7 of 7
others         PASS      size, placement, grid, crossings, equiv, rtl, macros, parasitics, corners, routing
=============  ========  ================================================================================

Against release 1.2
-------------------

==============================  ======================  ======================  ===========================
figure                          run s10 (1.2)           run s12 (1.3)           release-1.3 target
==============================  ======================  ======================  ===========================
setup at SS, func to bist       +75.9 ps                +84.8 ps                +71.3 ps or more: met
setup at SS, shift              +3,359.9 ps             +2,395.3 ps             (figure)
hold at FF, every mode          +9.0 ps                 +10.1 ps                +6.0 ps or more: met
workload power                  99.1413 mW              98.7235 mW              99.14 mW or less: met
VDD drop                        2.1222%                 2.0556%                 2.13% or less: met
VSS drop                        1.60%                   1.53%                   (figure)
timing exceptions               19                      19                      none new: met
standard-cell area (sign-off)   26,004.8 µm²            25,909.0 µm²            1.0's 26,160.6 or less: met
``clk`` spread, SS and FF       55.2, 30.7 ps           47.6, 33.1 ps           60 and 35 ps: met
SRAM leads, SS                  34.6 to 92.0 ps         49.7 to 90.5 ps         20 to 100 ps: met
SRAM leads, FF                  26.8 to 48.7 ps         28.0 to 48.4 ps         20 to 100 ps: met
hold buffers                    3,619                   3,372                   2,900: missed
synthesized cells               125,670                 126,160                 (figure)
logic cells in the layout       150,288                 150,161                 (figure)
timed endpoints                 362,400                 362,370                 (figure)
==============================  ======================  ======================  ===========================

Power at SS on the workload: internal 43.16 mW, switching 15.38 mW, leakage 2.18 mW, clock 7.86 mW, registers
14.63 mW, SRAMs 64.69 mW. The clock power fell by 0.23 mW against run s10, with 632 balancing delay cells in the
leaves against 853 and 111 mm of tree wire against 119 mm, although the tree arrives later (``clk`` 324.0 to
371.5 ps at SS, mean 346.5, against 268.0 to 323.2). Setup in shift fell by about 1 ns, to +2,395.3 ps, on the
path from the ``scan_en`` port through its buffer tree, which has about 2.5 ns of delay in 30 stages; it has
no limit but the shift period. The hold-buffer target stays missed, and ``tb/pending`` keeps its row.

Failed runs
-----------

- Run s11, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` on a clean clone of commit dae9dcc (the same
  layout), was stopped after its first 15 checks, because two had failed: ``design``, since the bench had 15
  runs and the command takes twelve at most, and ``structure``, on the four address bits 1:0 that the mended
  register port no longer reads. The three new tests now run inside ``axi`` and ``saturation``, and the four
  inputs are listed with their reason in ``signoff/fru.common.toml`` (commit 295fdea). A partial run of
  ``size``, ``design``, ``bench`` and ``structure`` on build n2 passed before run s12 started.

What was not run
----------------

The release bars (``signoff run signoff/fru.toml --release``) of release 1.3 have not run.
