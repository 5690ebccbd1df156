Runs f1, n1 and n2: three RTL faults mended, and a layout built from the mended RTL
===================================================================================

Three testbench runs, written from the *Leatherback-FRU interface*, failed on the frozen RTL of releases 1.0 to
1.2. Each names a rule that the block broke, so each is a reason for a change to the frozen RTL under the
specification's section *RTL freeze*. Run f1 is the testbench (``tests/run_bench.sh``) with the three new runs
on the frozen RTL. The RTL was then mended at each cause, the three runs were seen to pass, and the layout was
built again from the mended RTL (release 1.3), since a functional change of this kind cannot be made on the
routed database. The layout flow is release 1.1's, with release 1.2's ``scan_out`` gates put in while the chains are
stitched, so no engineering change follows it.

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Testbench run
     - Rule broken (interface)
     - Cause and mend
     - Result on the frozen RTL (run f1)
   * - ``axi_unaligned``
     - *AXI4-Lite port*: address bits 1:0 are ignored, and each access is a word access.
     - ``fru_regs`` latched whether bits 1:0 were 00 with each address and decoded CTRL, the map and every read
       through it, so such an access answered as one outside the map. Both channels now decode bits 11:2 alone.
     - 11 errors. A read of 0x011 answered 0 with SLVERR; all 96 reads inside the map with bits 1:0 not 00
       answered unlike the word read; a write of CREDIT_INIT at 0x005 and a byte store of CLEAR at 0x005
       answered SLVERR and changed nothing.
   * - ``accepted_at_port``
     - *Register map*: ACCEPTED counts slots taken at the ingress, RESERVED_ID a reserved slot taken; a read after
       the response of CLEAR counts only later events.
     - ``fru_fanout`` counted a flit when it left the ingress register, and a taken flit waits there and in the
       skid buffer while the lanes are full. ``fru_ingress`` now counts each flit at the port's handshake. A read
       shows every flit taken at or before the ``clk`` edge that takes its address and none taken later, which
       the interface now states beside both fields.
     - 4 errors. 7 of 13 reads disagreed with a monitor of the port, the count lagged it by up to 33 cycles
       before the run stopped its traffic, and ACCEPTED read 2 after a CLEAR with no flit taken since. With the
       traffic left running, the lag reached 414 cycles, and ACCEPTED read 6 and RESERVED_ID 1 after the drain.
   * - ``saturation_link``
     - *Saturating addition*: a first update adds its operand to zero, and a clamp operand is a saturation event.
     - ``fru_bank_pipe`` wrote the operand of an update that links a new overflow entry through the overflow
       write queue without the adder, and judged events only where an update claims its entry. A link is now
       judged as the add of zero and its operand.
     - 12 errors. In each of the six link cases (a clamp in x, y or z, both clamps, and two after a chain hop)
       the returned sum was the clamp value, but ERROR.SATURATED[5] and SATURATIONS[5] stayed 0. The control
       case, a clamp into an empty primary entry, passed.

The three tests were first separate runs. The sign-off bench takes twelve runs at most, and run s11 failed its
design check on 15, so the bench's runs ``axi`` and ``saturation`` now go on into them (``axi_unaligned`` and
``accepted_at_port`` after ``axi``, ``saturation_link`` after ``saturation``). Each still runs alone by name
(``bash tests/run_bench.sh +test=axi_unaligned``). On the frozen RTL, ``axi`` and ``saturation`` fail with 17 and
19 errors and the ten other runs pass; on the mended RTL all twelve pass, with the same figures as before (3.672
updates per cycle, latency 7 cycles, BIST 3,349 cycles, dilute workload 3.546). Within ``axi``,
``accepted_at_port`` checked 712 reads against the port monitor on the mended RTL, every one exact.

The bench's own saturation model (``sat_add`` and ``sat_event`` in ``tb/fru_tb.sv``) judges a clamp value only
in the value already held, not in the other operand, so it misses the interface's second rule. No earlier run
reaches that case, and ``saturation_link`` checks fixed values instead. The model is left as it is, since the
testbench takes new tests only.

The RTL change
--------------

==================  ============================================================================
file                change
==================  ============================================================================
``fru_regs``        the two alignment flags and their use in the decode removed
``fru_ingress``     the slot count and the reserved-ID flag of each flit taken at the port
``fru_fanout``      its count and flag removed
``fru.sv``          the count and flag taken from the ingress
``fru_bank_pipe``   the saturation event of a link
==================  ============================================================================

The mended RTL has 38,836 scan flops, two fewer than before: the alignment flags go, and the count and flag move
from the fan-out to the ingress. The equivalence check of the placed netlist (``make equiv``) found no
difference with the mended RTL.

Layout builds
-------------

Build n1 is ``make finish`` on the mended RTL with the flow of commit 055631a less the change stage's bound at the
slow corner (below), in a checkout of its own at four threads (7 minutes 34 seconds). The tree builder made a
deeper ``clk`` tree than for release 1.1's RTL. Release 1.1's flow, rebuilt from commit 2808213 beside it, gave:

==========================================  ====================  ====================
tree builder's report                       release 1.1's RTL     mended RTL (n1)
==========================================  ====================  ====================
path depth                                  5 to 7                6 to 9
latency before balancing                    288.0 to 331.6 ps     319.8 to 355.3 ps
skew before balancing                       43.6 ps               35.5 ps
clock wire                                  119,399 µm            111,065 µm
==========================================  ====================  ====================

The change stage sets each SRAM clock's lead at FF, where hold binds, between 26 and 90 ps. With the later tree,
the leads of banks 3 and 7 at SS came to 102.2 and 110.3 ps, over the clock check's 100 ps, while their FF leads
(55.5 and 58.5 ps) lay in the window. The stage now also feeds again an SRAM whose lead at SS exceeds 90 ps. In
build n2 (the change stage and the later ones run again, 3 minutes 38 seconds) banks 3 and 7 moved to other
feeds, and their leads came to 34.7 and 33.4 ps at FF and 66.1 and 63.1 ps at SS. Bank 2 stays at 90.5 ps at SS,
since no feed within reach of its tap comes nearer its FF target. The other checks of n1 and n2:

==========================================  ====================  ====================
item                                        n1                    n2
==========================================  ====================  ====================
setup at SS, flow's timer, func             +74.2 ps              +74.2 ps
hold at FF, flow's timer                    +10.4 ps              +10.4 ps
clock check                                 2 failed (SS leads)   0 failed
hand-off check                              failed at chain 0     40 of 40
scan shift, BIST, reset, scan_out sims      pass                  pass
hold buffers                                3,372                 3,372
SLVT share                                  2.29%                 2.29%
==========================================  ====================  ====================

The hand-off check failed in n1 because its trace of a chain opened an AND gate only when the gate's other input
was the ``scan_mode`` port net itself. In the rebuilt layout the gates hang on a buffered copy of it, so the trace
now follows the port net over buffers and pairs of inverters first. The two new faults of the sign-off
configuration, which hold the 16 gates open in a copy of the final netlist, made the reset simulation with
``scan_out`` checked and the mode-change simulation fail on n2's netlist.

The chains have the same lengths as before (2,427 or 2,428 flops) but two lockup latches, since the 82 scanned
``s_axi_aclk`` flops now fall into the regions of two chains (32 in chain 0, 50 in chain 4).

What was not run
----------------

n1 and n2 were not signed off: the sign-off run of this layout is run s11 (*Sign-off run s11*), on a clean clone.
