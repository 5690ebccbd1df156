Run g1: scan output gates as an engineering change on release 1.1
==================================================================

Release 1.1 drove each ``scan_out[k]`` from the last element of chain k in every mode. The outputs toggled with
functional data at the core rate and were unknown after power-up in the four-state simulation, while the
interface gives them as 0 outside scan. Run g1 is ``make scan-out-eco`` (``eco/scan_out_gate.tcl`` of commit
8f37603) on a copy of release 1.1's final database. It adds one AND2x2_ASAP7_75t_L per output ahead of the
output's port buffer, with ``scan_mode`` at the other input, and took about a minute at four threads.

Release 1.1 rebuilt
-------------------

The RTL, constraints and flow of release 1.1 are unchanged. In the clean clone of run s9 (commit 2d01b61),
``make`` rebuilt 1.1 in 9 minutes. Its change-stage DEF has run s8's checksum (``5f9d1694...``), and its final
DEF (``43d57de6...``) is byte for byte that of a clean clone of commit 1fdf288 built beside it at the same four
threads. The change's final DEF came out the same in the project's checkout and in that clone, so the change
repeats.

What the change does
--------------------

The script traces each ``scan_out`` pin back over its port buffer and any buffers and inverters to a register,
and stops unless that register is the last element that ``chains.tsv`` gives for the chain. The 16 pins lie on
the south edge between 201.2 and 222.8 µm, each with a BUFx2 or BUFx3 port buffer in the lowest row above it,
and ``scan_mode``'s pin lies at 199.8 µm. For each gate the script takes the run of fill cells in the lowest six
rows that lies nearest to the port buffer, preferring a run exactly one gate wide. It locks every other cell
during legalization, fills the sites left beside the gates and routes again only the nets whose pins changed.

======================================  =================================================================
item                                    run g1 (commit 8f37603)
======================================  =================================================================
gates added                             16 AND2x2_ASAP7_75t_L, all in the lowest row, 0.30 to 1.08 µm
                                        from their port buffers
cells of release 1.1 moved              0
fill cells removed                      16 decaps (9 DECAPx2, 7 DECAPx10) in the lowest row, where the
                                        gates now stand
fill cells added                        14 (7 DECAPx6, 7 FILLER) in the sites left beside 7 of the gates
nets routed again                       33: the 16 nets into the port buffers, which now end at the gates,
                                        the 16 new nets from the gates to the buffers (``scan_out_gated_0``
                                        to 15) and ``scan_mode``
router violations, antenna violations   0, 0
======================================  =================================================================

The sign-off command's ``frozen`` check counts no fill cell. The removed and added fill cells are listed by name
in the change's log (``build/fru12/final/eco.log``).

The first version of the change (commit 2d01b61) put each gate between the port buffer and the pin. Its sign-off,
run s9, failed the electrical check on 16 ports driven by logic with no buffer between (*Sign-off run s10*,
section *Failed runs*). With the gate ahead of the buffer, every output port keeps its 1.1 port buffer and its
port net.

Timing before and after
-----------------------

The flow's timer on the change's extraction, each mode with its own constraints (``make scan-out-eco-timing``),
against release 1.1 timed the same way on its final layout and hand-off extraction. Both ran in the project's
checkout:

=======  ======================  ======================  ======================  ======================
mode     setup at SS, 1.1        setup at SS, 1.2        hold at FF, 1.1         hold at FF, 1.2
=======  ======================  ======================  ======================  ======================
func     +69.8 ps                +69.8 ps                +9.6 ps                 +9.6 ps
shift    +3,313.4 ps             +3,313.4 ps             +9.6 ps                 +9.6 ps
capture  +69.8 ps                +69.8 ps                +9.6 ps                 +9.6 ps
bist     +69.8 ps                +69.8 ps                +9.6 ps                 +9.6 ps
=======  ======================  ======================  ======================  ======================

The paths to ``scan_out`` themselves, in capture, lose 24.6 ps of setup at SS (134.2 to 109.6 ps) and gain 1.4 ps
of hold at FF (54.6 to 56.0 ps), from the gate's delay. In shift they keep over 4.5 ns of setup. The flow's own
constraints, which leave ``scan_mode`` free, also time a path that no sign-off mode has, from ``scan_mode`` through
a gate and a port buffer to ``scan_out``. It holds by 4.4 ps at FF against the output's 0 ps hold budget. Every
mode's constraints hold ``scan_mode`` constant, so the path is static.

Sign-off's figures for the change, against run s8, are in *Sign-off run s10* (``runs/s10_signoff.rst``).

Hold buffers
------------

``scripts/hold_classes.py`` on release 1.1's rebuilt final netlist, in the clone of run s9, counts 3,619 hold
buffers: 2,304 functional, 844 at input ports, 224 at input ports and registers, 227 on scan links, 15 at chain
heads, 3 shared by shift and functional paths, 1 on ``scan_en`` and 1 at an SRAM input. This is the first count
on the netlist of release 1.1's final layout; run s8 had carried run s7's count by reasoning. The change adds no
hold buffer, and the count on release 1.2's final netlist is the same (run s10).

Not checked
-----------

The gates were not simulated with timing. Their function rests on the two new netlist simulations, the
four-state reset with ``scan_out`` checked and the change from scan to functional mode. Each was seen to fail on
release 1.1's netlist (``scan_out`` unknown after reset, and ``scan_out`` at ``5e2f`` in every cycle after
``scan_mode`` falls).
