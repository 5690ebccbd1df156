=========================
Leatherback-FRU interface
=========================

The force return unit ``fru`` receives partial forces from the node's interaction pipelines on a 512-bit link at
its west edge and sums them per atom during a time step. At the end of the step it sends each atom's sum to the
atom's home node over a 512-bit credit link at its east edge. An AXI4-Lite port holds control, status and
counters, and an IEEE 1149.1 TAP starts the memory BIST and isolates the block from its neighbors.

This document gives what you can see at the ports and registers. It is written so that you can verify the block
from outside without reading its RTL. The design behind it is described in the *Leatherback-FRU specification*.


Ports
=====

Every port is active high unless its name ends in ``_n`` or ``aresetn``. A clock column left empty means that the
port is not timed against a clock in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 14 51

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns).
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset.
   * - ``ingress_valid``
     - in
     - 1
     - ``clk``
     - A flit is offered.
   * - ``ingress_ready``
     - out
     - 1
     - ``clk``
     - The block can take a flit. Comes from a register.
   * - ``ingress_data``
     - in
     - 512
     - ``clk``
     - Ingress flit.
   * - ``egress_valid``
     - out
     - 1
     - ``clk``
     - A flit is sent in this cycle. Comes from a register.
   * - ``egress_data``
     - out
     - 512
     - ``clk``
     - Egress flit. Comes from registers.
   * - ``egress_credit``
     - in
     - 1
     - ``clk``
     - One credit is returned in each cycle in which it is high.
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - Register port clock, ``clk`` divided by two (450 MHz).
   * - ``s_axi_aresetn``
     - in
     - 1
     - asynchronous
     - Register port reset.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``s_axi_aclk``
     - Write address, in bytes.
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - Write address valid.
   * - ``s_axi_awready``
     - out
     - 1
     - ``s_axi_aclk``
     - Write address ready.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``s_axi_aclk``
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``s_axi_aclk``
     - Write byte enables.
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - Write data valid.
   * - ``s_axi_wready``
     - out
     - 1
     - ``s_axi_aclk``
     - Write data ready.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``s_axi_aclk``
     - Write response.
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``s_axi_aclk``
     - Write response valid.
   * - ``s_axi_bready``
     - in
     - 1
     - ``s_axi_aclk``
     - Write response ready.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``s_axi_aclk``
     - Read address, in bytes.
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - Read address valid.
   * - ``s_axi_arready``
     - out
     - 1
     - ``s_axi_aclk``
     - Read address ready.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``s_axi_aclk``
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``s_axi_aclk``
     - Read response.
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``s_axi_aclk``
     - Read data valid.
   * - ``s_axi_rready``
     - in
     - 1
     - ``s_axi_aclk``
     - Read data ready.
   * - ``tap_tck``
     - in
     - 1
     -
     - Test clock, 25 MHz at most, asynchronous to ``clk``.
   * - ``tap_trst_n``
     - in
     - 1
     - asynchronous
     - TAP reset.
   * - ``tap_tms``
     - in
     - 1
     - ``tap_tck``
     - Test mode select, sampled on the rising edge.
   * - ``tap_tdi``
     - in
     - 1
     - ``tap_tck``
     - Test data in, sampled on the rising edge.
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck``
     - Test data out, launched on the rising edge.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode. Isolates the block and takes the domain resets straight from their ports.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. 0 while ``scan_mode`` is 0.

The scan chains are stitched after placement. In the RTL, ``scan_in`` is not connected and ``scan_out`` is
tied low, so a simulation of the RTL shows ``scan_out`` at 0. In the final netlist, each ``scan_out[k]`` is the
last element of chain k ANDed with ``scan_mode`` (from release 1.2), so it is 0 outside scan mode as well.


Clocks and port timing
======================

``s_axi_aclk`` must be ``clk`` divided by two, with its rising edges aligned to every other rising edge of
``clk``. The two are timed as one synchronous system. ``tap_tck`` is asynchronous to both.

The table gives the delay outside the block that each port is allowed. The delays count from the mean arrival
of the clock at the block's registers, and the minimum delay is 0 on all ports. The egress and credit budget is
large because the router arbitrates on these signals in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Ports
     - Clock
     - Input delay outside
     - Output delay outside
   * - ``ingress_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``egress_*``
     - ``clk``
     - 722 ps
     - 722 ps
   * - ``s_axi_*``
     - ``s_axi_aclk``
     - 50% of the period
     - 50% of the period
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tap_tck``
     - 50% of the period
     - 50% of the period
   * - ``scan_*``
     - the mode's clock
     - 50% of the period
     - 50% of the period

``rst_n``, ``s_axi_aresetn`` and ``tap_trst_n`` are asynchronous and have no timing of their own.


Formats
=======

Atom ID
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 23:15
     - Home node (0 to 511).
   * - 14:0
     - Local ID within the home node.

The ID ``0xFFFFFF`` is reserved. It marks an empty entry inside the block and is never a valid atom.

Update slot
-----------

An update slot is 121 bits wide. The same format carries an update on the ingress link and a record (an atom's
sum) on the egress link.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - Force x, signed two's complement fixed point.
   * - 63:32
     - Force y.
   * - 95:64
     - Force z.
   * - 119:96
     - Atom ID.
   * - 120
     - Valid. A slot with valid 0 is empty.

Ingress flit
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 121k+120 : 121k
     - Slot k, for k = 0 to 3 (bits 120:0, 241:121, 362:242 and 483:363).
   * - 484
     - End of step.
   * - 511:485
     - Ignored.

Any pattern of valid slots is allowed, including none.

Egress flit
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 121k+120 : 121k
     - Slot k, for k = 0 to 3. Each valid slot is one record.
   * - 492:484
     - Destination home node.
   * - 493
     - Last flit to this node in this step.
   * - 511:494
     - Zero.

An egress flit holds 1 to 4 records, all of the destination node. The records fill the slots from slot 0
upward, so a flit with n records has slots 0 to n-1 valid. The other bits of an unused slot are not specified.
``egress_data`` carries meaning only in a cycle in which ``egress_valid`` is high.


Ingress link
============

A flit is transferred at a rising edge of ``clk`` at which both ``ingress_valid`` and ``ingress_ready`` are high.
``ingress_ready`` does not depend on ``ingress_valid`` in the same cycle. You can raise or drop
``ingress_valid`` at any edge, and you need not hold a flit until it is taken. The block can take a flit in
every cycle, which is four updates per cycle.

Each slot with valid 1 is an accepted update. A valid slot whose ID is ``0xFFFFFF`` is discarded and sets
ERROR.RESERVED_ID. Empty slots are ignored.

``ingress_ready`` is low in these cases:

* while the core is in reset, and while the banks are initialized after a core reset or a BIST run
  (STATUS.INIT_BUSY)
* from the edge that accepts an end-of-step flit until the drain of that step has finished
* while the block is isolated
* from a BIST start request until the request is refused, or until the BIST run and the initialization after it
  have ended
* while the block's internal queues are full

Summation
=========

Bank selection
--------------

Each update belongs to one of eight banks, and within the bank to a primary entry. Both follow from the atom ID.

.. code-block:: text

   home  = id[23:15]
   local = id[14:0]
   bank  = (local + home) mod 8
   key   = floor(local / 8) + 7 * home
   index = key mod 192

Two atoms of one bank with the same index share a primary entry. Each bank also has 64 overflow entries, which
it hands out in order to atoms that find their primary entry held by another atom. Entries are freed only by
the drain at the end of the step.

Saturating addition
-------------------

Each force component is summed on its own as a signed 32-bit value. The clamp values are ``0x7FFFFFFF`` and
``0x80000000``. Each add combines a value already held (the atom's partial sum, or zero for its first update)
with another operand, which is an update or the partial sum of several merged updates. The rules are these.

1. If the value held is a clamp value, it stays.
2. Otherwise, if the other operand is a clamp value, the result is that clamp value.
3. Otherwise the result is the exact sum, limited to the range ``0x80000000`` to ``0x7FFFFFFF``.

Once a component reaches a clamp value it keeps it until the drain. If the component later meets the opposite
clamp, the clamp it already holds stays. An add under rule 1 or rule 2 is a saturation event, and so is an add
under rule 3 whose exact sum lies outside the range. One update counts at most one event, however many of its
components saturate. An event sets ERROR.SATURATED for the bank and increments SATURATIONS for the bank.

The block merges updates of one atom in a different grouping and order from the arrival order, and saturating
addition is not associative. Each component of a returned sum is therefore either the exact sum of the step's
updates, or one of the two clamp values. A clamp value that differs from the exact sum appears only when
ERROR.SATURATED of the atom's bank is set. A force component that you send equal to a clamp value can be taken
as saturated, so avoid sending those two values.

Overflow
--------

An atom that needs an overflow entry when all 64 of its bank are in use is dropped. Because no entry is freed
during a step, every update of a dropped atom in that step is dropped, and the atom gets no record. Drops set
ERROR.OVERFLOW for the bank and are counted in DROPPED. Which atoms are dropped depends on the order in which
updates reach the bank, and you cannot control that order from the ports. You can check the number instead.
In each bank and step, the atoms that keep a record are one owner for every primary entry that any atom of the
step uses, plus as many of the remaining atoms as fit in the 64 overflow entries. An atom that keeps a record
has its full sum.


Step end and return
===================

The flit with the end-of-step bit is the last flit of the step, and its own slots belong to the step. The edge
that accepts it is the last transfer of the step, and ``ingress_ready`` is low from the next cycle until the
drain has finished. The drain starts once all accepted updates have been summed, merged or dropped. Updates
still in the block at the end of the step are therefore all included.

The drain has finished when all records of the step are in the staging queue. The ingress then opens for the
next step, STEPS is incremented and DRAIN_CYCLES is updated. The egress may still be sending the step's flits at
that time. A step with no updates ends in the same way and sends no flit.

For each step, the egress returns the following.

* Exactly one record for every atom that had an update in the step and was not dropped. Its slot holds the atom
  ID, valid 1 and the three sums.
* For a node with r records, ceil(r/4) flits. All of them but the last hold four records, and only the last has
  bit 493 set.
* The home nodes that have records are taken in ascending order, eight at a time, in drain passes. All flits of
  a pass are sent before any flit of the next pass. Within a pass, flits of different nodes can interleave.
* The order of records within a node's flits, and the slot that each takes, are free.
* All flits of one step are sent before any flit of the next.


Egress link
===========

The block sends a flit by holding ``egress_valid`` high for one cycle, and it can send in consecutive cycles.
There is no ready signal. The block sends only while it holds a credit, and each flit uses one credit. You
return a credit by holding ``egress_credit`` high for one cycle, one credit per cycle. A credit is registered
at the port before it can be spent, so the block may use it one or two cycles later.

The block holds CTRL.CREDIT_INIT credits after a core reset. Credits returned while the core is in reset are
ignored. At any time after a core reset, the number of flits sent minus the number of credits returned is at most
CREDIT_INIT. You
must never return more credits than the flits you were sent, because the outcome is not specified. A
CREDIT_INIT of 0 leaves the block unable to send.


Registers
=========

AXI4-Lite port
--------------

The port takes one write and one read at a time. The write address and the write data can arrive in either
order or together, and the response follows once both have been taken. Address bits 1:0 are ignored, and each
access is a 32-bit word access.

* The readies and valids come from registers. They are low while the port is in reset and while the block is
  isolated.
* ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` are 0 whenever their valid is low.
* The responses are OKAY (``2'b00``) and SLVERR (``2'b10``).
* A read of an address outside the map returns 0 with SLVERR. A write there is ignored and answers SLVERR.
* A write to a read-only register is ignored and answers OKAY.
* Registers marked *core* hold core state. While the core is in reset, a read of one returns 0 with SLVERR.
  A read whose address is taken at the first ``s_axi_aclk`` edge after ``rst_n`` falls or rises can answer
  either way.
* A CTRL write that sets CLEAR while the core is in reset is ignored as a whole and answers SLVERR. The core's
  reset is judged when the block carries the write out, which is once both its address and its data have been
  taken and the response to the previous write has been taken. That can be long after both handshakes.
* In CTRL, ``s_axi_wstrb[0]`` enables the write of CREDIT_INIT and ``s_axi_wstrb[1]`` the write of CLEAR.

Register map
------------

All counters are 32 bits wide and wrap. The reset value of a core register is its value after a core reset.
The last column says whether CTRL.CLEAR sets the register to zero.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 34 10

   * - Address
     - Name
     - Access
     - Reset
     - Contents
     - Cleared
   * - 0x000
     - ID
     - RO
     - 0x46525501
     - Constant.
     - no
   * - 0x004
     - CTRL
     - RW
     - 0x00000008
     - Control, see below.
     - no
   * - 0x008
     - STATUS
     - RO core
     - see below
     - Status, see below.
     - REFUSED
   * - 0x00C
     - ERROR
     - RO core
     - 0
     - Sticky error flags, see below.
     - yes
   * - 0x010
     - ACCEPTED
     - RO core
     - 0
     - Slots with valid 1 taken at the ingress, reserved IDs excluded. A read counts every flit taken at or
       before the ``clk`` edge that takes its address, and none taken later.
     - yes
   * - 0x014
     - STEPS
     - RO core
     - 0
     - Drains finished, steps without updates included.
     - yes
   * - 0x018
     - DRAIN_CYCLES
     - RO core
     - 0
     - Cycles of the last drain, from its start to the staging of its last flit. The wait for updates in flight
       is not included. Its value after a step without updates is small and not specified.
     - yes
   * - 0x01C
     - BIST_RESULT
     - RO core
     - 0
     - BIST result, see below.
     - no
   * - 0x020 + 4b
     - COLLISIONS[b]
     - RO core
     - 0
     - Updates in bank b that found their primary entry held by another atom.
     - yes
   * - 0x040 + 4b
     - DROPPED[b]
     - RO core
     - 0
     - Updates dropped in bank b because its overflow region was full.
     - yes
   * - 0x060 + 4b
     - SATURATIONS[b]
     - RO core
     - 0
     - Saturation events in bank b.
     - yes

Here b is the bank, 0 to 7. Addresses from 0x080 upward are outside the map.

COLLISIONS, DROPPED and SATURATIONS count at the bank's SRAM. Updates of one atom that merge before they reach
it count once, and whether they merge depends on timing. For one step and one bank, you can rely on these
bounds.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Counter
     - At least
     - At most
   * - COLLISIONS[b]
     - The atoms of the bank minus the primary entries that they use.
     - The updates of atoms whose primary entry is shared with another atom of the step.
   * - DROPPED[b]
     - The atoms dropped.
     - The updates of the atoms dropped.
   * - SATURATIONS[b]
     - 1 when ERROR.SATURATED[b] was set in the step.
     - The updates of the bank.

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - CREDIT_INIT
     - Egress credits loaded while the core is in reset. Reset value 8. A change takes effect at the next core
       reset.
   * - 8
     - CLEAR
     - Write 1 to set the core registers and flags marked as cleared to zero. Reads 0.
   * - others
     -
     - Read 0, writes ignored.

CTRL belongs to the register port, so a core reset leaves it alone and a reset of the register port returns it
to 0x00000008.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - INIT_BUSY
     - The banks are being initialized.
   * - 1
     - STEP_CLOSED
     - An end-of-step flit was taken and the drain has not finished.
   * - 2
     - DRAINING
     - The drain has started and has not finished.
   * - 3
     - IDLE
     - Nothing taken since the last drain finished or since reset, the staging queue is empty and the egress
       holds no flit. Not specified while INIT_BUSY is 1.
   * - 4
     - ISOLATED
     - The block is isolated.
   * - 5
     - BIST_RUNNING
     - A BIST run is in progress.
   * - 6
     - BIST_DONE
     - A BIST run has finished. Stays set until the next accepted start.
   * - 7
     - BIST_REFUSED
     - The last BIST start request was refused. Stays set until CLEAR or the next accepted start.
   * - 14:8
     - STAGE_COUNT
     - Flits in the staging queue, 0 to 64.
   * - 21:16
     - CREDITS
     - Egress credits held.
   * - others
     -
     - Read as 0.

The register port is itself closed while the block is isolated, so ISOLATED and BIST_RUNNING can read 1 only
in a read whose address is taken as an isolation begins, before the port has closed. They are there for the TAP
status and for simulation.

ERROR
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - OVERFLOW
     - Bit b: bank b dropped an update.
   * - 15:8
     - SATURATED
     - Bit 8+b: bank b had a saturation event.
   * - 16
     - RESERVED_ID
     - A valid slot with ID ``0xFFFFFF`` was taken. A read shows every flit taken at or before the ``clk`` edge
       that takes its address, and none taken later.
   * - others
     -
     - Read as 0.

BIST_RESULT
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - FAIL
     - Bit m: macro m failed. Macros 0 to 7 are the bank SRAMs of banks 0 to 7, and 8 and 9 the two staging
       SRAMs.
   * - 16
     - DONE
     - Same as STATUS.BIST_DONE.
   * - 17
     - RUNNING
     - Same as STATUS.BIST_RUNNING.
   * - others
     -
     - Read as 0.

FAIL and DONE are cleared by the next accepted start and by a core reset, not by CLEAR.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads ``4'b0001``. There is no
IDCODE, and Test-Logic-Reset selects BYPASS. The instruction changes on the rising edge of ``tap_tck`` that
leaves Update-IR.

.. list-table::
   :header-rows: 1
   :widths: 12 20 22 46

   * - Code
     - Instruction
     - Data register
     - Effect
   * - 1111
     - BYPASS
     - bypass, 1 bit
     - None. Every code not listed here acts as BYPASS.
   * - 1000
     - MBIST_START
     - bypass, 1 bit
     - Each Update-IR that loads it makes one BIST start request. A TAP reset within one ``clk`` cycle of that
       Update-IR can withdraw the request; a later one does not. Isolates the block while it is selected.
   * - 1001
     - MBIST_STATUS
     - status, 16 bits
     - Status captured at Capture-DR. Isolates the block while it is selected.
   * - 1010
     - INTEST
     - bypass, 1 bit
     - Isolates the block while it is selected.

The bypass register captures 0. The status register holds these fields.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - FAIL
     - As BIST_RESULT.FAIL.
   * - 10
     - DONE
     - As BIST_RESULT.DONE.
   * - 11
     - RUNNING
     - As BIST_RESULT.RUNNING.
   * - 12
     - REFUSED
     - As STATUS.BIST_REFUSED.
   * - 15:13
     -
     - Read as 0.

``tap_tms`` and ``tap_tdi`` are sampled on the rising edge of ``tap_tck``. ``tap_tdo`` is launched on the rising
edge and is 0 outside Shift-IR and Shift-DR. The bits leave in the order that IEEE 1149.1 gives, least
significant first, but each appears half a period earlier than the standard has it and holds until the next
rising edge. If you drive the TAP directly, sample ``tap_tdo`` just before the next rising edge. On a chip, the
chip top re-times it (see the *Leatherback-FRU integration notes*).

Memory BIST
-----------

You run the memory BIST through the TAP.

1. Load MBIST_START. The block is isolated from here on, and the core receives one start request.
2. The core closes its ingress, waits until a flit taken just before has reached its pipeline, and checks that
   it is idle in the sense of STATUS.IDLE.
3. If the core is idle, REFUSED, FAIL and DONE clear and RUNNING rises. March C- runs on all ten SRAMs at once.
   When it ends, FAIL holds a bit for each macro that failed, DONE rises and RUNNING falls. The banks are then
   initialized again and the staging queue is emptied. No sum is lost, because the core was idle.
4. If the core is not idle, REFUSED rises and nothing else changes.
5. Load MBIST_STATUS and capture it until DONE or REFUSED reads 1. A capture with REFUSED set means that the
   last request was refused, whatever DONE shows. The FAIL bits are final in any capture that shows DONE set.
6. Load BYPASS to end the isolation.

A run takes about 2,600 cycles of ``clk``. The cycle count and how it is measured are in the specification
(section *Memory BIST time*).


Isolation
=========

The block is isolated while any of these holds:

* the TAP instruction is INTEST, MBIST_START or MBIST_STATUS
* a BIST run is in progress
* ``scan_mode`` is high

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - While isolated
   * - ``ingress_ready``
     - Held at 0.
   * - ``ingress_valid``
     - Ignored. No flit is taken.
   * - ``egress_valid``, ``egress_data``
     - Held at 0.
   * - ``egress_credit``
     - Counted as usual.
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``
     - Held at 0.
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_bresp``
     - Held at 0.
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``
     - Ignored. The transaction waits until the isolation ends.
   * - ``tap_*``
     - Not affected.

Isolation that the TAP selects takes effect at all ports within ten ``clk`` cycles of the change of the
instruction, and ends as quickly after the instruction changes again. A BIST run isolates the ports within ten
``clk`` cycles of its start. The core goes on working inside, and a response that the register port owes is given
after the isolation ends. The egress stops launching flits before its outputs are gated, and each flit that it
launches is seen at the port. When the isolation ends, the block continues where it stopped, and no update,
record or credit is lost or repeated.

``scan_mode`` gates the ports at once, without that early stop, so a flit in launch can be cut. Raise it only
while the block is out of traffic.


Resets
======

``rst_n`` and ``s_axi_aresetn`` are synchronized inside the block, both when they fall and when they rise. If
the port falls at least a setup time before rising edge n of its domain clock, the domain is in reset from edge
n+1, and its handshake outputs are low from that edge (``ingress_ready`` for ``rst_n``, the readies and valids
of the register port for ``s_axi_aresetn``). ``egress_valid`` is low from edge n+2, one edge later, so that a
flit launched at edge n+1 is still sent whole. Release is synchronized in the same way. Keep the port low for
at least three rising edges of its clock, with the clock running. While ``scan_mode`` is high, the domain reset
follows its port directly. ``tap_trst_n`` resets the TAP asynchronously, with or without ``tap_tck``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset alone
     - What is reset
     - Meanwhile
     - After release
   * - ``rst_n``
     - Every register of the core: lanes, queues, banks, drain, staging queue, egress, counters, status and
       BIST results. Every update, sum and flit in the block is lost.
     - ``ingress_ready`` is low, and ``egress_valid`` from one edge later. The credits are loaded from
       CTRL.CREDIT_INIT, and returned credits are ignored. Reads of core registers answer SLVERR. The TAP works.
     - The banks are initialized in 256 cycles (INIT_BUSY), then ``ingress_ready`` rises.
   * - ``s_axi_aresetn``
     - The register port and CTRL. A transaction in progress is dropped without a response.
     - The readies and valids of the port are low. The core runs on with its credits as they are.
     - The port takes transactions again.
   * - ``tap_trst_n``
     - The TAP: Test-Logic-Reset, BYPASS selected, ``tap_tdo`` low.
     - Isolation selected by the TAP ends. A BIST run in progress finishes, and its result stays readable.
     - The TAP can be used at once.

A core reset drops every flit that was taken before it, including one taken at the edge on which
``ingress_ready`` goes low. Treat a core reset as dropping everything in flight. Because the credits restart
at CREDIT_INIT, assert ``rst_n`` alone only after a STATUS read that shows IDLE at 1 and CREDITS equal to
CTRL.CREDIT_INIT, with no end-of-step flit sent to the block since that read. Otherwise reset the router's port
together with it. Credits equal to CREDIT_INIT alone are not enough, since they also show in a drain between
two passes and while the egress holds the last flit of the staging queue. After ``s_axi_aresetn`` alone, treat
a transaction in progress as lost.


Requests that meet
==================

The table lists every place where two requests can meet on one address or resource, with the outcome or the
statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Updates from two or more lanes for one bank in the same cycle.
     - Each waits in its own queue at the bank, and the bank takes one per cycle in round-robin order. The order
       is free. The sums do not depend on it, apart from saturation.
   * - Several updates of one atom in one flit or in flits back to back.
     - Every update is added once.
   * - Two atoms with the same bank and primary entry.
     - One of them holds the primary entry and the other takes an overflow entry. Which one is free. Both sums
       are exact. COLLISIONS keeps to the bounds above.
   * - An update to an entry while the link to a new overflow entry is written into that entry.
     - The link write comes before any later write to that entry, or carries that entry's newest sums. No
       update is lost.
   * - A write and a read of one register, both in progress.
     - The order is free. A read whose address is taken after the write response has been taken returns the
       new value.
   * - A read of a counter or flag in the cycle in which it changes.
     - The old or the new value.
   * - CTRL.CLEAR and an event in the same cycle.
     - The event may or may not be counted. A read whose address is taken after the write response of CLEAR
       has been taken counts only later events.
   * - A CTRL.CREDIT_INIT write while the core runs.
     - No effect until the next core reset.
   * - A credit and a sent flit in the same cycle.
     - The credit count is unchanged.
   * - A credit returned while the core is in reset.
     - Ignored.
   * - A credit returned while the block is isolated.
     - Counted.
   * - An end-of-step flit while updates of the step are still in the block.
     - They are all summed and included. The drain starts after the last of them.
   * - A flit offered in the cycle after an end-of-step flit was taken.
     - Not taken until the drain has finished. It belongs to the next step.
   * - A BIST start request during traffic, during a closed step or during a drain.
     - Refused (REFUSED set). Traffic continues once the isolation ends. No sum is lost.
   * - A BIST start request in the cycle in which a flit is taken.
     - The flit counts as taken, so the request is refused.
   * - A BIST start request while the banks are being initialized.
     - It waits until the initialization has ended and is then checked.
   * - A BIST start request while a BIST run, or the initialization after it, is in progress.
     - Ignored.
   * - A BIST start request while the core is in reset.
     - Lost. No run starts because of it.
   * - INTEST selected during traffic.
     - The ports close as described under Isolation. Flits not yet taken wait at your side. Nothing is lost or
       repeated.
   * - INTEST selected during a drain, with credits outstanding.
     - The egress stops. Credits returned meanwhile are counted, and the drain completes after the isolation
       ends. Every record arrives exactly once.
   * - ``rst_n`` while a read of a core register is in progress.
     - SLVERR if the core is in reset when the read's address is taken. See the register port rules.
