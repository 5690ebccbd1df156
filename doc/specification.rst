=============================
Leatherback-FRU specification
=============================

Leatherback-FRU is the force return unit of one node of a 512-node molecular-dynamics machine, an 8x8x8 torus.
The node's interaction pipelines compute bonded and pair forces in the box that holds each interaction's midpoint,
and send the partial forces to this block, four atom updates per 512-bit flit. The block sums them per atom in
eight hashed accumulator banks. At the end of each time step it returns each atom's sum to its home node through
the torus router. Fixed-point forces keep the sums independent of the arrival order.

The block is one flat hard macro ``fru`` in ASAP7, clocked at 900 MHz, with ten SRAM macros and about 50,000 cells
by the requirement's estimate (see `Outline`_ for a count from the parameters). It carries its own full scan, memory
BIST and IEEE 1149.1 TAP, because the chip top integrates it as a finished unit. The ports, formats, registers and
the behaviour seen from outside are given in the *Leatherback-FRU interface*, which you should read with this
document.


Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``fru_ingress``
     - Registers the 512-bit flit at the west edge. A two-entry skid buffer lets ``ingress_ready`` come from a
       register.
   * - Fan-out and hash
     - ``fru_fanout``, ``fru_hash``
     - Splits each flit into four update lanes, drops empty and reserved slots, and computes each update's bank
       and primary entry. A flit is taken only when all lanes have room for their slots.
   * - Crossbar
     - ``fru_xbar``
     - Carries four lane buses east-west under the bank row, each with a pipeline register. Each bank holds a
       queue per lane (virtual output queues) and takes one update per cycle in round-robin order. A lane sends
       only with a credit for the target queue, so it waits behind another bank's update only when that bank's
       queue is full.
   * - Bank
     - ``fru_bank`` (eight)
     - A merge window of pending updates, then the merge pipeline: read the record, compare the ID, follow the
       chain, add with saturation, write back.
   * - Drain
     - ``fru_drain``
     - Controls the step, keeps the presence map of home nodes, and walks the banks in passes at the end of the
       step.
   * - Packer and staging
     - ``fru_packer``
     - Fills one open flit per home node of the pass and queues full flits in the two 64x256 staging SRAMs.
   * - Egress
     - ``fru_egress``
     - Sends staged flits east under credit flow control, from registers at the east edge.
   * - Registers
     - ``fru_regs``
     - AXI4-Lite slave on ``s_axi_aclk`` with control, status, error flags and counters.
   * - Sequencer
     - ``fru_sequencer``
     - Starts the bank initialization after reset and after BIST, and decides whether a BIST start request runs.
   * - Memory BIST
     - ``fru_mbist``
     - March C- on all ten SRAMs at once, with a fail bit per macro.
   * - TAP
     - ``fru_tap``
     - IEEE 1149.1 controller with BYPASS, MBIST_START, MBIST_STATUS and INTEST, reset by ``tap_trst_n``.
   * - Isolation
     - ``fru_isolation``
     - Gates the link ports while the block is isolated.

Macros and kit cells are instanced only inside wrappers: ``fru_sram_bank`` (fakeram_256x128 and its BIST
collar), ``fru_sram_stage`` (fakeram7_64x256 and its collar), ``fru_clock_gate`` (ICGx1 with test enable),
``fru_sync`` (two-flop synchronizer) and ``fru_reset_sync``. The RTL instances one clock gate, for the packer's
open flits, which hold still while no drain pass runs. Synthesis adds a clock gate for every other register
enable that drives 32 bits or more (queue entries, window entries, pipeline stages), because ASAP7 has no
flip-flop with an enable and each held bit would otherwise cost a multiplexer. The sizes are parameters in
``fru_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Parameter
     - Value
     - Reason
   * - ``NUM_BANKS``
     - 8
     - Throughput. Six banks stay below 3.0 updates per cycle.
   * - ``NUM_LANES``
     - 4
     - Four slots per flit.
   * - ``VOQ_DEPTH``
     - 2
     - The lane credit loop is three cycles, so one entry starves the lanes.
   * - ``WINDOW_DEPTH``
     - 8
     - Throughput margin, see `Throughput`_.
   * - ``DRAIN_GROUP``
     - 8
     - Home nodes per drain pass. Fewer passes than with 4, see `Drain time`_.
   * - ``PRIMARY_ENTRIES``, ``BANK_ENTRIES``
     - 192, 256
     - Low chain rate with about 40 atoms per bank in the sustained workload.
   * - ``STAGE_DEPTH``
     - 64
     - Depth of the 64x256 staging SRAMs.
   * - ``EGRESS_CREDITS_RESET``
     - 8
     - Reset value of CTRL.CREDIT_INIT.


Bank
====

Each bank owns one 256x128 single-port SRAM. Entries 0 to 191 form the primary region, which the hash indexes.
Entries 192 to 255 form the overflow region, which a free pointer hands out in order. A chain pointer of zero ends
a chain, and no chain can point at entry 0 because it is a primary entry.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field of a record
   * - 31:0
     - Sum x.
   * - 63:32
     - Sum y.
   * - 95:64
     - Sum z.
   * - 119:96
     - Atom ID.
   * - 127:120
     - Chain pointer.

An empty entry holds ID ``0xFFFFFF``, zero sums and a zero pointer. After a core reset and after each BIST run,
each bank writes all 256 entries empty, which takes 256 cycles. ``ingress_ready`` stays low until all banks are
done. The bank selection and primary index are given in the interface (section *Bank selection*). For any run of
consecutive local IDs of one home node, the counts per bank differ by at most one, so the dense local IDs of a
home node spread evenly.

Merge pipeline
--------------

An update that reaches the SRAM costs one read and one write. Each chain hop costs one more read, and a first
update that allocates an overflow entry costs one more write to link it into the chain. A bank therefore retires
at most one SRAM update every two cycles. The pipeline reads at edge t, registers the compared and forwarded
record at t+1, registers the sum in the SRAM input register at t+2 and writes at t+3. The write slot at t+3
belongs to that update, and other reads, overflow writes, initialization writes and drain reads take the free
slots, so a busy bank alternates reads and writes.

An idle bank takes an update straight from the crossbar's bus register into its read (the bypass), so the merge
window adds no cycle when nothing waits. A busy bank's window holds an arrival register and a merge register in
front of the add. A new overflow record waits in a queue of three entries for a free SRAM cycle. The link write
into the chain's tail is the linking update's own write-back, so it carries the newest sums with the new
pointer, and an assertion checks that no younger write to the entry overtakes it. A drain read whose record finds
the bank's output register full is read again, so the walk stalls while the drain bus is busy.

Hazards are detected on the SRAM entry address, not on the atom ID, because two atoms can share an entry. These
rules apply.

* A read of an entry that has a write pending takes the whole pending record (ID, sums and pointer) instead of
  the SRAM data. Link writes count as pending writes.
* An add in flight on an entry that is being linked takes the new pointer.
* A link write must come before any younger write to its entry, or carry that entry's newest sums. Without this
  rule the following sequence loses an update. Atom B misses at entry P, whose owner A holds a sum of 100, and
  reads P at t. An update of +5 for A reads P at t+1 and writes 105 at t+3. B's link write to P at t+4 then
  restores the record that B read, with the sum of 100.
* For back-to-back updates of one atom, the pending sum is forwarded into the compare stage, so the second
  update adds to the first one's result in the next cycle.

An update is retired when it is written, merged in the window or dropped. An update that needs an overflow entry
when none is left is dropped, and the bank counts it and sets its overflow flag (interface, section *Overflow*).

Merge window
------------

A merge window of ``WINDOW_DEPTH`` pending updates, each with its atom ID, sits in front of the pipeline. An
arriving update for an atom already in the window is added into that entry and costs no SRAM access. Otherwise
it takes a free entry. The oldest entry issues to the pipeline. An entry that issues in the same cycle as an
arrival for its atom does not take that arrival, which then takes a new entry or waits.

Saturation
----------

The window adder and the bank adder both use the saturating addition of the interface (section *Saturating
addition*). The value held is the window entry in the window adder and the SRAM record in the bank adder. Each
clamp value in either operand absorbs the add, so a clamp that a window entry reached before it was issued
stays a clamp when the bank adds it, and a clamp in the record stays until the drain. When opposite clamps
meet, the clamp already held stays.

Saturating addition is not associative, and the window changes the grouping of the adds. A plain clamp that is
not absorbing would let a component that saturated return to an ordinary-looking wrong value. With 0x7FFFFFF0,
then +0x20, then -0x100, it would end at 0x7FFFFEFF, where the exact sum is 0x7FFFFF10 and another grouping
gives that exact sum. The record has no spare bit for a per-atom saturation mark, so the flag and counter are
kept per bank. A checker accepts, per component, the exact sum, or either clamp value when the bank's flag is
set.

Throughput
----------

Eight banks at one SRAM update every two cycles give four updates per cycle, which is exactly the peak input.
Chain hops and the uneven number of updates per atom put the busiest bank about 1.2 times above the mean, so
plain queues fall short of 3.4 updates per cycle whatever their depth. Four measures reach it together:

#. The hash spreads each home node's local IDs evenly over the banks.
#. The virtual output queues keep a lane from waiting behind another bank's update.
#. The merge window takes about a tenth of the updates off the SRAMs.
#. The 192-entry primary region keeps the chain rate near one atom in nine.

The sustained workload is fixed before any throughput is measured, and is not changed to meet the target. It
is the update stream that one central node (node 292) receives for a 23,558-atom system in a 62.2 Å periodic
cube (the size of the common DHFR benchmark), spread over the 8x8x8 machine with a 9 Å cutoff and the midpoint
method. The atoms are placed uniformly at random in the cube. An atom's home node is the node box that holds it
(x + 8y + 64z), and its local ID numbers the atoms of that node in the order of their index, so its ID is the
home node times 2\ :sup:`15` plus the local ID. Each pair gives one update to each of its two atoms, with force
components below 2\ :sup:`20` in size, so no sum saturates. The updates arrive in random order, four per flit,
and a flit is offered every cycle. This gives 14,270 updates to 332 atoms of 27 home nodes.

The workload is ``tests/cases/workload_dhfr.hex``, and the reference model's sums are in
``tests/cases/workload_dhfr_expected.hex``. Both come from
``python3 model/workload.py --system dhfr --node 292 --seed 2024 --flits FILE --expected FILE``, which draws the
positions from the seed, the forces from the seed plus 1 and the order from the seed plus 2, with NumPy's
default generator. After a comment line that names the command, each line of the workload is one ingress flit
as 128 hex digits, bit 511 first, and the last flit carries the end-of-step bit. A second run at about 1,100
atoms (``--system dilute``, a system of a twelfth of that density in a 360 Å cube, in
``tests/cases/workload_dilute.hex``) is reported and is not a target.

The figure is the accepted updates divided by the clock cycles from the edge that accepts the first flit to the
edge that accepts the end-of-step flit, both counted. A flit taken at each edge thus gives 4.0. The drain is not
in it and is reported beside it. The reference model's queue model predicts 3.77 updates per cycle at these
depths (3.67 with a window of 6, 3.40 with 4, and 2.50 with one-entry queues). That is a prediction. The
testbench's figure is in the README.


Latency
=======

Without contention or chaining, an update passes these registers. Edge 1 is the rising edge of ``clk`` that
accepts the flit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Where the update is
   * - 1
     - Ingress register.
   * - 2
     - Lane register, after the fan-out and the hash.
   * - 3
     - Bus pipeline register.
   * - 4
     - Virtual output queue of its bank, or straight into the bank's read when the bank is idle.
   * - 5
     - SRAM read.
   * - 6
     - Compare register (ID compare and forwarding).
   * - 7
     - SRAM input register (the sum).
   * - 8
     - SRAM write.

Latency counts the cycles from the accepting edge to the edge at which the bank SRAM takes the write, so this
schedule gives 7 cycles, the plan's target, against the requirement of 10 at most. The latency run of the
testbench measures it with the write probe of the SRAM model and reads 7 on every lane.


Step end and drain
==================

A flit with the end-of-step bit closes the ingress until the drain has finished, because the next step's
forces must not mix with this step's sums. The ingress closes on the edge that accepts that flit, and no later
flit enters the step. The drain starts once all accepted updates have been retired.

A 512-bit presence map, set when a record is allocated, lists the home nodes of the step. Each drain pass takes
up to ``DRAIN_GROUP`` present nodes in ascending order. In a pass the banks walk their 256 entries in parallel.
Each bank sends the records of the pass's nodes over the drain bus to the packer, and writes those entries
empty. The
drain bus carries one record per cycle, and a bank's walk stalls while the bus does not take its record.

The packer holds one open flit per node of the pass in registers. A full flit is held until its node's next
record arrives or the pass ends, so that the last flit to each node carries the last bit. At the end of the
pass all open flits are flushed. Flits go into the staging SRAMs, which work as one 64-deep queue of 512-bit
flits, each macro holding one half at the same address. Each macro is single-port, so the staging queue moves at
most one flit every two cycles, counting writes and reads together. The drain has finished when the last flit of
the last pass is in the staging queue. The ingress then reopens while the egress may still be sending.

The egress reads the staging queue into its output registers and sends one flit per credit. Credits are loaded
from CTRL.CREDIT_INIT while the core is in reset, so the router's buffer depth must be written there.

Memory BIST start
-----------------

Because a BIST run writes the SRAMs, it may start only while the core holds nothing. On a start request the
sequencer closes the ingress, waits until a flit taken just before shows in the pipeline's empty flags, and
then checks that the core is idle. Idle means that nothing was taken since the last drain finished,
the staging queue is empty and the egress holds no flit. If the core is idle, the run starts. Afterwards the
banks are initialized and the staging pointers reset. Otherwise the request is refused and the sticky REFUSED
bit is set. Because the ingress is closed before the check, a flit that arrives in the same cycle as the
request cannot slip past it into SRAMs that the BIST owns.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - Clock
     - Port
     - Period
     - Drives
   * - ``clk``
     - ``clk``
     - 1.111 ns
     - Everything but the register port and the TAP.
   * - ``s_axi_aclk``
     - ``s_axi_aclk``
     - 2.222 ns
     - AXI4-Lite slave and CTRL.
   * - ``tck``
     - ``tap_tck``
     - 40 ns
     - TAP.

``s_axi_aclk`` is ``clk`` divided by two outside the block, with its rising edges aligned to every other rising
edge of ``clk``. The constraints create it on its port with the same time origin as ``clk``, so paths between
the two are timed as synchronous, and the register file reads the core counters directly over these paths.
``tck`` is asynchronous to both. The isolation request and the BIST start request cross from ``tck`` into
``clk``, and the BIST status crosses back, through ``fru_sync``. Each crossing starts at a single register of
its source domain. The status bits cross one by one, and DONE rises at least one cycle after the last FAIL
update. A capture that sees DONE therefore also sees the final FAIL bits.

Resets
------

Each clock has its own active-low reset: ``rst_n``, ``s_axi_aresetn`` and ``tap_trst_n``. ``rst_n`` and
``s_axi_aresetn`` each pass through ``fru_reset_sync``, two flops that sample the raw port as data and
synchronize both the assertion and the release. Its output is the domain's active-high synchronous reset, and
all registers of the domain reset from it. ``ingress_ready`` and the AXI readies and valids are gated by that
reset, so these ports close on the clock edge at which their logic enters reset. ``egress_valid`` comes straight
from its register, for the east edge's output budget, and falls one edge later, so a flit launched at the edge
that enters reset is still sent whole.

An asynchronous assertion was rejected. It can drop ``ingress_ready`` inside the sender's setup window, so that
some of the sender's flops see a transfer and others do not. It would also change core status while the live
register port samples it over timed paths. Neither shows in clock-to-output timing or in RTL simulation. The cost
of the synchronous scheme is that a flit accepted in the cycles before the port closes is lost with the rest of
the in-flight state, which a sender must accept anyway for a reset.

While ``scan_mode`` is high, each domain reset is taken straight from its port, so that the tester controls it.
``tap_trst_n`` resets the TAP registers asynchronously, as IEEE 1149.1 requires, so that the instruction
register is defined even with ``tap_tck`` stopped. The TAP registers and the reset synchronizer flops are not
scanned. What a reset of one domain alone does is given in the interface (section *Resets*).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 26 28 34

   * - Mode
     - Constraints
     - Clocks (ns)
     - Held constant
   * - func
     - ``constraints/func.sdc``
     - clk 1.111, s_axi_aclk 2.222, tck 40
     - ``scan_mode`` 0, ``scan_en`` 0
   * - shift
     - ``constraints/shift.sdc``
     - clk 10, s_axi_aclk 10, tck 40
     - ``scan_mode`` 1, ``scan_en`` timed
   * - capture
     - ``constraints/capture.sdc``
     - clk 1.111, s_axi_aclk 2.222, tck 40
     - ``scan_mode`` 1, ``scan_en`` 0
   * - bist
     - ``constraints/bist.sdc``
     - clk 1.111, s_axi_aclk 2.222, tck 40
     - ``scan_mode`` 0, ``scan_en`` 0, BIST collars selected

Capture runs at speed. The clock names and the uncertainties (33 ps for setup, 8 ps for hold) are the same
in all modes. Timing is closed at SS (0.63 V, 100 °C) for setup and at FF for hold, with 5%
on-chip variation on cells and nets and 10% on the SRAM macros, which have a typical view only.

The layout flow repairs against one more set of constraints, ``constraints/flow.sdc``, which leaves
``scan_mode`` and ``scan_en`` free at the functional periods, so that one repair sees the functional, capture,
BIST and shift paths and the shift paths get hold repair. It bounds both test controls by the shift period,
since ``scan_en`` switches only in shift and ``scan_mode`` is static in every mode.

Clock trees
-----------

Each clock has its own tree, built after the chains are stitched, with clock wires on M5 and a skew limit of
50 ps for the builder. Every clock gate takes ICGx1_ASAP7_75t_L in the layout before the tree is built; the RTL
and synthesis name ICGx1_ASAP7_75t_R, whose 25 to 55 ps at SS left the gated branches 22 ps behind the free ones
(``runs/k2_clock_tree.rst``). The ``clk`` tree reaches its registers 324 to 372 ps after the port at SS on the
final layout of run s12. The ``s_axi_aclk`` tree, with 84 registers, would come out about 250 ps earlier,
which would make every path from the register port into the core a hold repair. Its root therefore gets delay
cells until its mean arrival at the registers is within 10 ps of the ``clk`` tree's.

The SRAM clock pins are taken off the tree before it is built and each macro gets a clock buffer of its own by
its clock pin, which loads it with 25 fF. A tap, a smaller buffer beside the driver of the chosen ``clk`` tree net,
drives the wire from there to the macro's buffer, so that the tree net, which the builder balanced without the
SRAMs, takes one more input pin and no long wire; in release 1.0 the wire hung on the tree net itself and doubled
the spread at the registers. The feed is the tree net, within 200 µm, that brings the macro's clock pin closest
to 40 ps ahead of the mean arrival at the registers that drive its inputs at FF, where the SRAM hold binds (see
`SRAM hold`_). A feed is tried, timed and replaced until the pin is within 12 ps of that aim.

The builder balances its own tree to about 45 ps at SS. Every leaf of the ``clk`` tree, a net that drives
register clock pins, whose registers arrive more than 40 ps before the latest leaf at SS or more than 20 ps before
it at FF then gets a delay cell ahead of its driver, chosen from measured delays to land it in that band at both
corners (``flow/clock_balance.tcl``). Nothing is made faster, so the insertion delay does not grow at the top.
At the registers the routed ``clk`` tree spreads over 47.6 ps at SS and 33.1 ps at FF (late arrivals with the
derate, run s12), within the clock check's 10% of the period (111.1 ps) and the targets of 60 and 35 ps.

The lead moves by a few picoseconds by the time the wires are routed. The engineering change stage after routing
(``flow/eco.tcl``) therefore measures every lead again at FF and SS on the extracted layout. A macro whose lead
lies outside 26 to 90 ps at FF, or exceeds 90 ps at SS, is fed again, from a tree net whose driver stands within
25 µm of its tap, and the change is routed and extracted again, up to three times. A deeper tree stretches the
lead at SS to about 1.8 times the one at FF, so an FF lead inside its window can break the 100 ps at SS. The minimum of 26 ps keeps 6 ps for fill and the final routing
above the floor of 20 ps that the clock check applies. Hold is repaired on the routed layout alone, by the
routing stage and this stage, to a margin of 8 ps with the HB delay cells allowed: 3,619 hold buffers in run s7,
where a tree like it, repaired on placement and global-route estimates as well, took 5,306 (run k2, trial b1). The same stage repairs any setup, slew or capacitance
violation left on the extracted layout, and each mode is then timed at SS and FF on its parasitics.


Test
====

Scan
----

Every register but those clocked by ``tck`` (the TAP's 32 and the 26 that synchronize the BIST status into
``tck``) and the four of the reset synchronizers is a scan flop (38,836 of them). The chains
are stitched in placement order after the first global placement. The flops are split into a 4 by 4 grid of
regions with equal counts, one chain per region, so the 16 chains hold 2,427 or 2,428 flops each. Within a
region the ``clk`` flops come first and the ``s_axi_aclk`` flops last, each in serpentine strips of eight rows.
A lockup latch (DLLx1, transparent while its clock is low) on the launching clock sits where a chain passes
from the ``clk`` tree to the ``s_axi_aclk`` tree. Each synchronizer's second stage follows its first, and no
chain ends on a first stage. Once the clock tree is built, each chain is ordered again by walking the tree
depth first, so that neighbours in a chain share a leaf or at least a clock gate. Links between leaves under
different gates carry most of the skew that hold repair must cover (``runs/h1_hold_buffers.rst``), and this
order took the scan hold buffers of a routed trial from 1,649 to 239. The order of every chain is written to
``chains.tsv`` beside the final netlist.

Every clock gate, those that synthesis adds included, takes ``scan_en`` at its test enable. ``scan_en`` is
buffered as a tree. The TAP stays out of the chains so that it keeps working during scan. A shift simulation
through all chains on the final netlist shows that shift works.

Each ``scan_out[k]`` passes an AND gate ahead of its port buffer whose other input is ``scan_mode``, so the
outputs are 0 outside scan mode, as the interface gives them, and follow the chain ends in scan mode. The
stitching puts the gates in, and the reorder after the tree drives each from its chain's new end. Release 1.1
drove the outputs from the chain ends in every mode, so they toggled with functional data and were unknown after
power-up, and release 1.2 added the gates as a change on 1.1's routed database.

Memory BIST
-----------

``fru_mbist`` runs March C- at speed on all ten macros at once, with solid all-0 and all-1 backgrounds. Each
collar's mux gives the controller the macro pins while ``bist_sel`` is high. Each read is compared in the next
cycle and a failing compare sets the macro's sticky fail bit. The 64-entry staging macros run their own address
range in parallel with the banks and finish first. A BIST simulation on the final netlist shows that the run ends
within 5,000 cycles with its result read through the TAP.

Isolation
---------

The block is isolated while the TAP holds INTEST, MBIST_START or MBIST_STATUS, while a BIST run is in
progress, or while ``scan_mode`` is high. The outputs are held at their reset values and the inputs are
blocked, as the test shell of an embedded core does (*Computer-Aided Test Flow in Core-Based Design*, section
II). On the input side this keeps a neighbor under test from disturbing the block, and on the output side it
keeps the block's outputs from disturbing its neighbors (*System-Chip Test Strategies*, section 2, on core
isolation by the peripheral access block).

Three choices go beyond a plain test shell.

* ``egress_credit`` is never blocked and is still counted. A credit reports space that the router freed for a
  flit already sent, and is never sent again. A blocked credit would be lost for good, and with all credits
  lost the egress would wait forever, the drain could not finish, and the ingress would stay closed.
* The egress stops launching one cycle before its output gate closes, and its gate opens one cycle before it
  launches again. A flit launched into a closed gate would use a credit that the router never sees.
* MBIST_START and MBIST_STATUS isolate as well, and so does the BIST run itself. Loading MBIST_START would
  otherwise open the ports, and during production test a neighbor under scan could drive ``ingress_valid``
  high. The block would then take a flit, stop being idle and refuse the BIST.

The isolation request from the TAP is a single ``tck`` register, synchronized into ``clk``. The egress uses it
one cycle before the link port gates do, which gives the early stop. The register port applies the isolation
inside its own slave on ``s_axi_aclk`` and holds a response that is due until the isolation ends. A gate on its
outputs switched by a ``clk`` register could change between two ``s_axi_aclk`` edges and would leave no time
in the 50% output budget.


Ports
=====

The interface lists each port (section *Ports*). The ports are placed by interface, following the data
flow from west to east.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Interface
     - Edge
     - Ports
   * - Ingress
     - west
     - ``ingress_valid``, ``ingress_ready``, ``ingress_data[511:0]``
   * - Egress
     - east
     - ``egress_valid``, ``egress_data[511:0]``, ``egress_credit``
   * - AXI4-Lite
     - south
     - ``s_axi_aclk``, ``s_axi_aresetn``, ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
   * - TAP
     - south
     - ``tap_tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
   * - Scan
     - south
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - Core clock and reset
     - south, centre
     - ``clk``, ``rst_n``


Floorplan
=========

The outline is a rectangle at 1.5:1 with its long axis east-west. It is sized for 54% utilization, counted as
the standard-cell area after placement (before the clock tree) plus the macro area, over the core area. It was
sized from each synthesized netlist until RTL freeze and is now fixed (see `Outline`_ and `RTL freeze`_).

The eight bank macros (16.72 by 84 µm, pins on one long edge on M4) stand in a row along the north edge as four
mirrored pairs. Each pair faces a shared pin channel that holds both merge pipelines' SRAM-side logic. The lane
buses run east-west in a band under the row. Ingress, fan-out and hash are at the west end. The two staging
macros (33.25 by 46.8 µm) sit in the south-east with their pins toward the egress registers at the east edge,
and the packer lies west of them. Registers, TAP, BIST and the south-edge pins share the south band.

Signals use M1 to M7, and M8 and M9 carry the power mesh. The bumps are one array at a 50 µm pitch with VDD and
VSS alternating. Each bump feeds the mesh over its pad footprint with M9 straps under it, and the grid reaches
the M4 supply pins of all macros. The mesh was sized from an early power estimate and widened on M8 and M9
after the first drop analysis (see *Budgets*).


RTL freeze
==========

The RTL is frozen at the commit that fixed the outline. The outline above, the parameters (``NUM_BANKS`` 8,
``VOQ_DEPTH`` 2, ``WINDOW_DEPTH`` 8, ``DRAIN_GROUP`` 8) and the RTL under ``rtl/`` change from here on only for
a reason that a report, a review or a failing test gives, and the record of such a change names it. Release 1.3
changes the register port, the ingress, the fan-out and the bank pipeline for three failing testbench runs
(``runs/f1_register_counter_mends.rst``). At freeze the
testbench covers 99.18% of the RTL's lines and 98.92% of its branches, and CI runs the coverage check from now on.


Budgets
=======

Each row gives the target and the run that measures it. The measured figures and the runs that gave them are in
the README.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Item
     - Target
     - Measured by
   * - Cells
     - about 50,000 (estimate)
     - Sign-off size check and the placed cell count.
   * - Sustained throughput
     - 3.4 updates per cycle or more
     - Testbench workload run (``updates_per_cycle``).
   * - Latency, port to bank write
     - 7 cycles, 10 at most
     - Testbench latency run (``latency_cycles``).
   * - Memory BIST
     - about 2,600 cycles, 5,000 at most
     - Testbench BIST run (``bist_cycles``) and the BIST simulation on the final netlist.
   * - Drain
     - reported, about 1,250 cycles
     - Testbench workload run (``drain_cycles``).
   * - Static IR drop
     - 2.4% at workload power
     - Sign-off IR drop at SS with the SRAMs at 4.0 and 3.0 mW.
   * - SLVT cells
     - 25% at most
     - The project's SLVT share script.
   * - Timing
     - no violation in any mode, setup at SS and hold at FF
     - Sign-off timing with extracted parasitics.
   * - Outline
     - 1.5:1, 54% utilization
     - The project's layout check.

Release 1.1 targets
-------------------

Release 1.1 keeps the RTL, the outline and the pins of release 1.0 and rebuilds the ``clk`` tree, so that a
chip top that times the block flat, and reads hold on the block's own paths 4 to 6 ps worse than the block
alone, keeps hold margin. These are the project's own targets for it, measured by the same scripts as 1.0's
(1.0's figures from run s6):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Target
     - Measured by
   * - Hold at FF
     - +6.0 ps or more in every mode (1.0: +3.3 ps)
     - Sign-off timing with extracted parasitics.
   * - ``clk`` spread at the registers
     - 60 ps or less at SS (1.0: 109.2 ps), 35 ps or less at FF (1.0: 50.8 ps)
     - The clock check (``make clock-check``), which also holds every SRAM clock 20 to 100 ps ahead of its
       driving registers at SS and FF.
   * - Hold buffers in the final layout
     - 2,900 or fewer (1.0: 5,810)
     - ``scripts/hold_classes.py`` on the final netlist, by class as in the hold-buffer record.
   * - Setup at SS
     - +54 ps or more in func, capture and bist (1.0: +63.3 ps)
     - Sign-off timing.
   * - Workload power
     - 99.27 mW or less (1.0)
     - Sign-off power.
   * - Standard-cell area of the final layout
     - no more than 1.0's
     - Sign-off's area figure.
   * - VDD drop
     - 2.13% or less (1.0)
     - Sign-off IR drop.
   * - Timing exceptions
     - none beyond 1.0's
     - The constraints and sign-off's exception audit.

Every target and check of 1.0 holds as well: SIGNOFF PASS, and the project's own checks (scan shift through every
chain, BIST through the TAP within 5,000 cycles, four-state reset, SLVT share, outline, clock check, hand-off
check).

Release 1.2 targets
-------------------

Release 1.2 gated ``scan_out`` with ``scan_mode`` (section *Scan*). It was made as an engineering change on the
routed database of release 1.1, not as a rebuild: ``eco/scan_out_gate.tcl`` added one gate per output on a copy
of that database, and at commit 2808213 the RTL, constraints and flow of 1.1 still rebuilt 1.1's final DEF to its
checksum. These were the project's own targets for it, against release 1.1 (run s8):

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Item
     - Target
     - Measured by
   * - Sign-off
     - SIGNOFF PASS on ``eco/fru_eco.toml``, whose ``[frozen]`` table keeps the ports, pins, pin order,
       outline, placement and clock tree of 1.1's final layout
     - The sign-off command (``frozen``, ``goals`` and every other check).
   * - Cells
     - 40 or fewer added, no cell of 1.1 moved, only fill cells removed
     - ``frozen`` figures (``cells_added``, ``cells_moved``) and the change's own log, which lists every fill
       cell it removes and adds.
   * - ``scan_out`` after reset
     - every bit known and 0 (1.1: unknown)
     - The four-state reset simulation with ``scan_out`` checked (``make sim-reset-scan-out``).
   * - Leaving scan mode
     - each ``scan_out[k]`` follows its chain in shift, and is 0 in every cycle after ``scan_mode`` falls,
       through the resets and a functional step whose ingress, egress and register reads are checked
     - The mode-change simulation on the final netlist (``make sim-mode-change``).
   * - Setup at SS
     - +71.3 ps or more in func, capture and bist (1.1: +73.3 ps)
     - Sign-off timing.
   * - Hold at FF
     - +6.0 ps or more in every mode
     - Sign-off timing.
   * - Workload power
     - 99.14 mW or less
     - Sign-off power.
   * - VDD drop
     - 2.13% or less
     - Sign-off IR drop.
   * - Timing exceptions
     - none beyond 1.1's 19
     - The constraints and sign-off's exception audit.
   * - ``clk`` tree
     - unchanged: the clock check's figures equal 1.1's
     - The clock check (``make clock-check``).

Every own check of 1.1 was to pass on the final netlist of 1.2 as well: scan shift through every chain, BIST
through the TAP within 5,000 cycles, four-state reset, SLVT share, outline, clock check and hand-off check. The
hold-buffer target of 1.1 stayed open as 1.1 left it, since 1.2 did not rebuild the base.

Release 1.3 targets
-------------------

Release 1.3 mends the three RTL faults that testbench runs found (section `RTL freeze`_) and is built again from
the mended RTL. The flow puts release 1.2's ``scan_out`` gates in while it stitches the chains, so no engineering
change follows the layout. Since the layout is new, the targets of 1.2 that held its change to 1.1's layout (cells
added and moved, the ``[frozen]`` comparison, an unchanged ``clk`` tree) do not apply. These are the project's
own targets for it:

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Item
     - Target
     - Measured by
   * - Sign-off
     - SIGNOFF PASS on ``signoff/fru.toml``
     - The sign-off command.
   * - Testbench
     - every run passes on the mended RTL, and the runs ``axi`` and ``saturation``, which go on into the three
       new tests, fail on the RTL of 1.2
     - ``tests/run_bench.sh`` and the sign-off bench.
   * - Core reset in the middle of a drain
     - the next step returns every atom, the lowest nodes included
     - The second bench, ``drain_reset`` (``tests/run_bench.sh --extra``), in CI and in sign-off's coverage and
       mutants.
   * - ACCEPTED and ERROR.RESERVED_ID
     - every read counts each flit taken at or before the ``clk`` edge that takes its address, and none later
     - The testbench run ``axi`` (its ``accepted_at_port`` part).
   * - ``scan_out``
     - as in 1.2: known and 0 after reset, 0 in every cycle after ``scan_mode`` falls, the chain end in shift
     - ``make sim-reset-scan-out`` and ``make sim-mode-change``.
   * - Setup at SS
     - +71.3 ps or more in func, capture and bist
     - Sign-off timing.
   * - Hold at FF
     - +6.0 ps or more in every mode
     - Sign-off timing.
   * - ``clk`` tree
     - spread 60 ps or less at SS and 35 ps or less at FF, and every SRAM clock 20 to 100 ps ahead of its
       driving registers at both
     - The clock check (``make clock-check``).
   * - Hold buffers in the final layout
     - 2,900 or fewer (the target of 1.1, missed in 1.1 and 1.2)
     - ``scripts/hold_classes.py`` on the final netlist.
   * - Workload power
     - 99.14 mW or less
     - Sign-off power.
   * - Standard-cell area of the final layout
     - no more than 1.0's
     - Sign-off's area figure.
   * - VDD drop
     - 2.13% or less
     - Sign-off IR drop.
   * - Timing exceptions
     - none beyond the 19 of 1.1
     - The constraints and sign-off's exception audit.

Every own check passes on the final netlist as well: scan shift through every chain, BIST through the TAP within
5,000 cycles, four-state reset, SLVT share, outline, clock check and hand-off check.


Sizes and margins
=================

Outline
-------

The macros take 14,348 µm²: eight bank macros at 16.72 by 84 µm (1,404.5 µm² each) and two staging macros at
33.25 by 46.8 µm (1,556.1 µm² each). The cell area follows mostly from the registers that the parameters fix.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Unit
     - Registers
     - Flip-flops
   * - Ingress
     - input register and two-entry skid buffer
     - about 1,540
   * - Fan-out
     - four lane FIFOs of two entries of 132 bits
     - about 1,060
   * - Crossbar
     - four bus registers of 132 bits, 64 queue entries of 128 bits
     - about 8,720
   * - Banks
     - 64 window entries of 129 bits, eight pipelines of about 500
     - about 12,260
   * - Drain and packer
     - eight open flits of 484 bits, presence map, drain bus, staging write register
     - about 5,100
   * - Egress
     - output and read registers
     - about 1,030
   * - Registers, counters, TAP, BIST
     - 27 counters of 32 bits and control
     - about 1,200
   * - Total
     -
     - about 31,000

At 0.36 µm² per scan flop (SDFHx1) the registers alone take about 11,300 µm². With about as many logic cells at
about 0.1 µm² each, the cells come to about 14,400 µm² and about 62,000 cells. This is an estimate from the
parameters and is well above the earlier figure of 9,000 µm², which counted about 16,000 flops. The core area is

.. math::

   A = \frac{A_{cells} + A_{macros}}{0.54} = \frac{14{,}400 + 14{,}348}{0.54} \approx 53{,}200\ \mu m^2

and at 1.5:1 this gives a core of about 283 by 188 µm. With 9,000 µm² of cells it would be about 255 by
170 µm. The first synthesis gives the real cell area, and the outline is fixed from it at RTL freeze.

The first synthesis held 39,300 registers, more than this count, mostly in the bank pipelines and the packer.
With the inferred clock gates it gives 131,201 cells and 40,828 registers at eight banks. Six banks gave
149,000 cells and ten 222,000 before clock gating, and six banks fall below the sustained figure (2.1 to 2.8
updates per cycle in the queue model), so the design keeps eight.

The outline is fixed from the placed netlist of the frozen RTL (run p10): 125,680 synthesized cells and 38,900
registers, which take 25,322 µm² of standard cells and taps after placement and before the clock tree. With the
macros that is 39,670 µm², and at 54% the core area is

.. math::

   A = \frac{25{,}322 + 14{,}348}{0.54} \approx 73{,}463\ \mu m^2

With the 2.16 µm margin around the core and the die at 1.5:1, the core height comes to 817 rows of 0.27 µm.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * -
     - Width (µm)
     - Height (µm)
     - Area (µm²)
   * - Core
     - 333.018
     - 220.590
     - 73,460
   * - Die
     - 337.338
     - 224.910
     - 75,871

The die is 1.4999 times as wide as it is high. Placed on this outline (run p11), the same netlist takes
25,294 µm² at 53.96% utilization. ``flow/config.tcl`` holds the outline, and the floorplan script prints the
utilization that each new netlist would give on it.

The bank row is 134 µm of macro width plus four pin channels, and its 84 µm height leaves about 100 µm of the
core height for the lane band, the staging macros (46.8 µm) and the south band. The west and east edges each
carry 514 signal pins over about 188 µm, about 0.37 µm per pin, which is several M4 tracks (48 nm pitch) per
pin.

Pipeline timing
---------------

The per-edge schedule is the table in `Latency`_. The cycle from edge 5 to edge 6 holds the SRAM clock-to-output
(218 ps typical, 240 ps with the 10% derate, an estimate from the typical-only model), the ID compare and the
forwarding mux. The next cycle holds the 32-bit saturating adder. The sum is registered at edge 7 so that the
SRAM input setup of 50 ps needs no logic in front of it.

Memory BIST time
----------------

March C- has six elements, up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), which make ten
operations per address. A single-port macro does one operation per cycle, so a 256-entry bank macro takes 2,560
cycles and a 64-entry staging macro 640 cycles in parallel. The start request crosses into ``clk`` in two or three
cycles, the sequencer's close and idle check take a few more, and the last compare takes one. A run is about
2,570 cycles from the request to DONE, which the plan rounds to 2,600.

The testbench figure ``bist_cycles`` counts ``clk`` cycles from the rising edge of ``tap_tck`` that leaves
Update-IR with MBIST_START to the Capture-DR of MBIST_STATUS that first shows DONE. Beyond the run, it holds
the crossing of DONE into ``tck`` (two TCK periods, 72 cycles) and at most one status scan of 20 TCK periods
(720 cycles), because a scan loop from Capture-DR through 16 shifts, Exit1-DR, Update-DR and Select-DR-Scan back
to Capture-DR takes 20 periods. This adds up to at most about 3,400 cycles, against the limit of 5,000.

Drain time
----------

The DHFR workload has 332 records from 27 home nodes, which groups of eight nodes cover in four passes. Each pass
walks 256 entries in each bank, one cycle per entry and one more for each record that is read out and cleared, about
ten per bank and pass. The drain bus moves 332 records and the staging queue 93 flits at two cycles each, both well
inside the walk. Four passes therefore take about 4 x 270 cycles plus the flush at each pass end. The reference
model gives 1,242 cycles, against 1,998 with groups of four, which is why ``DRAIN_GROUP`` is 8. The cost is eight
open flits of 484 bits in clock-gated registers.

East edge
---------

The router arbitrates on the egress signals in the cycle in which they arrive, so the egress and credit ports
are allowed 722 ps outside the block. Inside, this leaves

.. math::

   1{,}111 - 722 = 389\ ps

and 356 ps after the 33 ps setup uncertainty. On the output side that time covers the offset of the port
register's clock from the mean arrival, its clock-to-output, the isolation AND gate and the wire to the pin. On
the credit side it covers the input buffer, the wire and the register's setup. Both sides leave no room for
logic, so the egress outputs come straight from registers at the east edge through the isolation gate, and the
credit goes straight into a register. The ingress has 1,111 - 500 - 33 = 578 ps inside, which its input register
and ``ingress_ready`` register at the west edge meet with room to spare.

``tap_tdo`` is launched on the rising edge of ``tck``. A falling-edge launch at 20 ns, against a 20 ns output
delay to the next rising edge, would leave no time at all, and the chip top re-times the signal instead.

SRAM hold
---------

Each bank macro has a 50 ps hold time on 138 inputs (chip enable, write enable, 8 address bits and 128 data bits),
and each staging macro on 264. This is an estimate from the typical-only model. With the 8 ps hold uncertainty,
the data must stay 58 ps after the macro's clock edge. The macro clock pins are therefore reached about 50 ps
earlier by the clock tree than the registers that drive them. The hold check at FF then needs only 8 ps from the
register's clock-to-output and wire. No chain of hold buffers is then needed in front of each input.

The offset moves 50 ps from the input path to the read path. The input path loses it, which it can afford,
because the macro inputs come straight from registers and have about 1,111 - 33 - 50 - 50 = 978 ps for
clock-to-output and wire. The read path gains it, which helps the tight compare and add stage after the SRAM.
The hold at FF after the clock tree is checked by sign-off, and the offset of each macro by the project's clock
report.

IR drop
-------

The requirement limits the static IR drop to 3% per rail at 1.25 times the power of the sustained workload.
Static drop is linear in the load current, so at the workload's own power the limit is

.. math::

   3\% / 1.25 = 2.4\%

and sign-off checks that figure at SS, with the SRAMs at the required 4.0 mW per bank macro and 3.0 mW per staging
macro (38 mW in all). The block is fed from bumps directly above it, with no chip-level grid in between, and
therefore takes the whole limit. At a 50 µm pitch about fifteen bumps lie over the block, seven or eight per rail,
which is why each bump feeds the mesh over its whole footprint.

The first grid, with M8 and M9 straps of 1.6 µm on a 25 µm pitch, dropped 3.21% on VDD and 2.94% on VSS
(run s2). Most of that drop lay in the spread of each bump's current across M8 and M9, which the straps' sheet
resistance sets, so both layers now take the deck's maximum width of 2.0 µm on a 12.5 µm pitch. That gives
them 2.5 times the conductance of the first grid without taking a signal track, because signals stay on M7 and
below. The M5 to M7 straps are unchanged. With this grid the drop is 2.07% on VDD and 1.49% on VSS (run ir2,
sign-off's power and drop checks on the layout that ``make`` builds).

The bump array is taken as 7 columns by 5 rows on the 50 µm pitch, VDD and VSS alternating, with each 16 µm pad
column centred between a VSS strap and the VDD strap east of it on M9. Each bump feeds its rail at eight points
2 µm apart along its strap under the pad. ``scripts/bump_map.py`` writes these feed points from the power grid's
DEF into ``signoff/fru.bumps.toml``, which sign-off reads as its supply sources.
