Run d1: a core reset in the middle of a drain
=============================================

This record gives the run of commit c486d5c, in which ``drain_reset`` sat inside ``tb/fru_tb.sv``. The test
now runs in a second bench of its own (*Run d2*, ``runs/d2_drain_reset_bench.rst``), and ``tb/fru_tb.sv`` is
as release 1.3's sign-off ran it.

The *Leatherback-FRU interface* (section *Resets*) says that ``rst_n`` resets every register of the core, the
drain included. No testbench run gave a core reset while a drain was under way, so the drain's search position,
the word of the presence map that the next load reads (``scan_index`` in ``fru_drain``), could keep its value
across a core reset without any run failing. A drain walks the map's 64 words in order and wraps to word 0 as
it finishes, so only a reset in the middle of a drain leaves a position other than 0. The next drain would then
start at that word and never return the nodes below it.

Run d1 is the testbench (``tests/run_bench.sh``, Verilator) with the new test ``drain_reset`` on the RTL of
release 1.3 and on a copy of it in which the core reset no longer clears ``scan_index`` (line 164 of
``rtl/fru_drain.sv`` left empty). The RTL itself is unchanged.

The test
--------

``drain_reset`` runs two rounds, each from power-on:

1. A step of 220 atoms is spread over 64 home nodes, one in each word of the map, with two updates an atom, so
   its drain takes eight passes.
2. Once the first egress flit of pass 2 (first round) or pass 5 (second round) arrives, STATUS is read. The
   test checks that the step is unfinished, with atoms still missing and STATUS.DRAINING at 1, so that the
   reset falls inside the drain.
3. The core is reset together with the router's port, as the interface asks when STATUS has not shown IDLE.
   STATUS must read idle with CREDITS at CREDIT_INIT once the banks are initialized.
4. A step of 215 atoms on every node of words 0 to 7 (nodes 0 to 63) and on nodes 130, 255, 256, 449 and 511
   must come back whole: exact sums, last bits, flit counts and pass order as in every run, then ACCEPTED at
   430, STEPS at 1 and every credit home.

The sign-off bench takes twelve runs at most, so ``drain_reset`` runs after the older test inside the run
``resets``. It also runs alone (``bash tests/run_bench.sh +test=drain_reset``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - RTL of release 1.3
     - ``scan_index`` not cleared by the core reset
   * - ``resets``
     - pass, 21,739 cycles
     - fail, 5 errors
   * - ``drain_reset`` alone
     - pass, 9,575 cycles
     - fail, 5 errors
   * - the eleven other runs
     - pass, figures unchanged (3.672 updates per cycle, latency 7, BIST 3,349)
     - pass

On the RTL the resets fell after 56 of 220 atoms (pass 2) and 144 of 220 atoms (pass 5), with STATUS at
00080006 (STEP_CLOSED and DRAINING set, eight credits), and both later steps returned all 215 atoms in 84 flits.
On the faulty copy only nodes 449 and 511 came back after the reset at pass 2, and only node 511 after the reset
at pass 5:

.. code-block:: text

   ERROR [cycle 33684] step 0: 13 of 215 atoms came back in 20000 cycles
   ERROR [cycle 33693] 13 of 215 atoms came back after the core reset at pass 2
   ERROR [cycle 56389] step 0: 7 of 215 atoms came back in 20000 cycles
   ERROR [cycle 56397] 7 of 215 atoms came back after the core reset at pass 5
   ERROR [cycle 56551] 1 steps ended, 0 finished

These lines are from the run ``resets``. The run ``drain_reset`` alone gives the same five errors 12,164 cycles
earlier.

What is not checked
-------------------

- The reset is placed by what the egress shows, so the search position at the reset (about word 33 and word
  57) is inferred, not observed. Both resets fall just after the first flit of a pass, and other points inside
  a pass are not tried.
- STATUS.DRAINING is read about ten cycles before the reset, not at its edge. At least two passes, some 500
  cycles, remain at that point.
- A missing atom shows only when ``run_step`` times out after 20,000 cycles.
- The testbench starts every register at 0, so a random search position at power-on is not simulated. It
  would show in the same way, since the core reset is the one place that clears it.
- Flits that leave in the edges around a reset are outside the scoreboard, as in every run with a core reset.
