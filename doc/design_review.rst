=============================
Leatherback-FRU design review
=============================

The plan of the block was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Every finding below has a failing case, and the plan was fixed. A second
review of the plan later added five cases, S1 to S5. Each finding is covered by a testbench run or a check, and
the results are kept in the run records. The testbench runs are named by their ``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sustained throughput falls short. Every SRAM update costs a read and a write, chain hops cost more, and
       atoms of the node's own box get several times the updates of imported ones, so the busiest bank runs
       about 1.2 times above the mean. Plain queues of any depth gave 2.4 to 3.3 updates per cycle. A figure
       taken over the whole step would also include the drain.
     - high
     - A merge window of up to eight updates in front of each bank, beside the virtual output queues, with
       depths set by the reference model before the RTL. The figure counts the accumulation only, and the drain
       is reported beside it.
     - The reference model's queue model, and the ``workload`` run.
   * - R2
     - Atoms P and Q share primary entry 37. P reads at t and writes at t+2. Q reads at t+1, still sees the entry
       empty and overwrites P's sum. Q's link write then rewrites all 128 bits of entry 37 and loses an add of P
       that was in flight.
     - high
     - Hazards are detected on the entry address. A read of an entry with a write pending takes the pending
       record, link writes included.
     - ``hazards``
   * - R3
     - INTEST entered during a drain. The egress spends its credits into gated ports, and the credits returned
       meanwhile are blocked. Afterwards the count is zero and the drain never ends.
     - high
     - While isolated, the egress stalls and the credits are still counted.
     - ``intest``
   * - R4
     - With a synchronous TAP reset, ``tap_trst_n`` does nothing while TCK is stopped. The instruction register
       keeps its power-up value, which can decode as INTEST or MBIST_START, and in a four-state simulation the
       isolation is unknown after reset.
     - high
     - The TAP registers are reset asynchronously by ``tap_trst_n`` and are not scanned.
     - The four-state reset simulation with TCK stopped, and ``resets``.
   * - R5
     - MBIST_START during traffic erases about 3,400 summed updates and takes more during the run. During a
       drain it leaves zeroed staging entries that the egress then sends.
     - high
     - A start request runs only while the core is idle, and is otherwise refused with a status bit. The banks
       are initialized and the staging pointers reset after every run.
     - ``bist``
   * - R6
     - A falling-edge TDO launched at 20 ns, against a 20 ns output delay to the next rising edge, misses by
       about 0.15 ns.
     - high
     - TDO is launched on the rising edge of TCK, and the chip top re-times it at its own TDO pin.
     - Sign-off timing of ``tap_tdo`` in every mode.
   * - R7
     - ``rst_n`` asserted 0.2 ns after an edge leaves ``ingress_ready`` high for 0.9 ns, so the sender counts a
       transfer into logic in reset. The AXI valids are not low during reset. After ``rst_n`` alone the credits
       restart full while the router still holds flits.
     - medium
     - The handshake outputs are registers held low by the domain's reset (made synchronous by S2). ``rst_n``
       alone is allowed only once every credit has come back, or together with the router's port.
     - ``resets`` and ``packing_credits``
   * - R8
     - An update dropped at a full overflow region is never written, so a drain that waits for every accepted
       update to be written never starts.
     - medium
     - The drain waits until every accepted update is retired, which means written, merged or dropped.
     - ``overflow``
   * - R9
     - A home node with eight records. Its second flit is written when it fills, before the walk knows that no
       record follows, so no flit carries the last bit.
     - medium
     - A full flit is held until its node's next record arrives or the pass ends.
     - ``packing_credits``
   * - R10
     - The named registers come to about 16,000 flops, so the cells take about 9,000 µm² and not 7,000, and
       the outline grows. Each SRAM input also has a 50 ps hold time.
     - medium
     - The cell area comes from a register count per unit, and the first synthesis replaces it. The
       specification now counts about 31,000 flops from the parameters. The macros are clocked about 50 ps
       ahead of the registers that drive them.
     - The first synthesis report, and hold at FF after the clock tree.
   * - R11
     - VDD and VSS alternate on one 50 µm bump array, so each rail has half the bumps and the drop roughly
       doubles.
     - medium
     - The plan keeps that bump map, feeds each bump over its pad footprint with M9 straps under it, and sizes
       the mesh from an early power estimate.
     - Sign-off IR drop at SS with the bump map as sources.
   * - R12
     - A reset synchronizer with an asynchronous clear needs it on both stages, and ASAP7 has no scan flop with
       one.
     - medium
     - The synchronizer flops stay out of the chains, and while ``scan_mode`` is high each domain's reset comes
       from its port. Since S2 the synchronizer has no asynchronous clear at all.
     - The scan shift simulation and the crossings check.
   * - R13
     - A second workload run at 1,500 atoms per node overflows about three banks in four.
     - low
     - The second run uses about 1,100 distinct atoms. A directed test covers overflow.
     - The reference model's second run, and ``overflow``.

Second review
=============

Every one of the five cases held for the plan as it then stood. The design answers each as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan counted the credits during isolation in one section and blocked them in two others. With eight
       credits spent, INTEST selected and all eight returned while blocked, the count stays at zero after
       INTEST. The drain cannot finish and the ingress stays closed. With fewer credits lost the link only slows
       down, which ordinary tests pass.
     - high
     - ``egress_credit`` is never blocked and is always counted. The egress stops launching one cycle before its
       output gate closes, so no launched flit is masked.
     - ``intest``, with credits outstanding and returned during INTEST.
   * - S2
     - The plan asserted the reset asynchronously and gated the handshake outputs with it. With ``rst_n`` alone
       falling just before a clock edge, ``ingress_ready`` falls inside the sender's setup window, and the
       sender, which is not in reset, keeps a half-seen transfer or a metastable state. Core status and the
       SLVERR condition also changed while the register port sampled them over timed paths. Neither
       clock-to-output timing nor RTL simulation shows this.
     - high
     - Assertion and release are both synchronized. The handshake outputs are registers held low by the
       synchronized reset, so each port closes on the edge at which its logic enters reset. A flit taken in the
       cycles before is lost with the rest of the in-flight state.
     - ``resets``
   * - S3
     - The plan isolated only under INTEST, so loading MBIST_START reopened the ports. A neighbor under scan
       could drive ``ingress_valid``, and the block took the flit and refused the BIST. In normal use, a start
       request that arrived in the cycle in which a flit was taken still saw the core idle. The BIST started, and
       the flit's four updates reached SRAMs that the BIST owned and were erased by the initialization after it,
       without an error.
     - high
     - Isolation holds through MBIST_START, MBIST_STATUS and the run. On a request the ingress is closed first,
       and the idle check follows and includes a flit just taken.
     - ``bist``, with requests in mid-traffic and in mid-drain.
   * - S4
     - Entry P holds atom A with a sum of 100. New atom B maps to P and reads it at t. An update of +5 for A
       reads P at t+1. B writes its overflow entry at t+2, and A writes 105 with the new pointer at t+3. B's
       link write at t+4 carries the sum of 100 that B read, and the +5 is lost without a flag. The plan's rules
       passed pending records and the new pointer, but nothing gave the link write the newer sum or fixed the
       order.
     - high
     - A link write comes before any younger write to its entry, or carries that entry's newest sums.
     - ``hazards``, with a first collision followed directly by an update of the entry's owner.
   * - S5
     - A component receives 0x7FFFFFF0, then +0x20, then -0x100. A plain clamp gives 0x7FFFFFFF and then
       0x7FFFFEFF, where the exact sum is 0x7FFFFF10, which another order or a merge in the window returns
       without saturating. The plan's check against the clamp value fails on that, and the home node receives a
       wrong force that looks ordinary. The record has no spare bit to mark it.
     - medium
     - The clamp values absorb until the drain in both the window and the bank adders, including a clamp that a
       window entry reached. When opposite clamps meet, the one already held stays. A checker accepts the exact
       sum, or either clamp with the bank's saturation flag set.
     - ``saturation``
