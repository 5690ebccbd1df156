Run d2: the drain-reset test as a second bench
==============================================

The *Leatherback-FRU interface* (section *Resets*) says that ``rst_n`` resets every register of the core, the
drain included. No testbench run gave a core reset while a drain was under way, so the drain's search position,
the word of the presence map that the next load reads (``scan_index`` in ``fru_drain``), could keep its value
across a core reset without any run failing. A drain walks the map's 64 words in order and wraps to word 0 as
it finishes, so only a reset in the middle of a drain leaves a position other than 0. The next drain would then
start at that word and never return the nodes below it.

The testbench ``tb/fru_tb.sv`` is locked in the form of release 1.3's sign-off, so the test ``drain_reset`` has
a bench of its own, ``tests/drain_reset/fru_drain_reset_tb.sv``, for the same top. Its harness (ports, clocks,
scoreboard, credit model, AXI and TAP engines, sequence helpers) is ``tb/fru_tb.sv``'s, with that bench's
workload and test sequences left out and one wait kind added (the first egress flit of a given pass). The test
itself is the one of run d1 (``runs/d1_drain_reset.rst``), where it ran inside the run ``resets`` of
``tb/fru_tb.sv``.

Run d2 is that bench (``bash tests/run_bench.sh --extra``, Verilator 5.046) on the RTL of release 1.3 and on a copy
with ``tests/faults/drain_scan_index_kept.patch`` applied, in which the core reset no longer clears
``scan_index`` (line 164 of ``rtl/fru_drain.sv`` left empty), and the sign-off command's RTL checks on the
project (``signoff run signoff/fru.toml --only lock,design,bench,coverage,mutants -j 6``). The RTL itself is
unchanged.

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

Where it runs
-------------

- CI runs it as a step of its own (``drain_reset`` in ``scripts/ci.sh``).
- ``signoff/fru.toml`` names it as an ``[[extra_bench]]``, so that the sign-off checks of coverage and mutants
  run it beside ``tb/fru_tb.sv``. The sign-off bench check and the gate-level simulations run ``tb/fru_tb.sv``
  alone, and at a release the second bench does not count.
- ``signoff/fru.toml`` also names the fault ``drain_search_kept``: the sign-off check of faults plants the patch in
  a copy of the project and expects the second bench to print BENCH FAIL there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - RTL of release 1.3
     - ``scan_index`` not cleared by the core reset
   * - ``drain_reset`` (second bench)
     - pass, 9,575 cycles
     - fail, 5 errors
   * - the twelve runs of ``tb/fru_tb.sv``
     - pass, figures unchanged (3.672 updates per cycle, latency 7, BIST 3,349)
     - not run

On the RTL the resets fell after 56 of 220 atoms (pass 2) and 144 of 220 atoms (pass 5), with STATUS at
00080006 (STEP_CLOSED and DRAINING set, eight credits), and both later steps returned all 215 atoms in 84 flits.
On the faulty copy only nodes 449 and 511 came back after the reset at pass 2, and only node 511 after the reset
at pass 5:

.. code-block:: text

   test=drain_reset             FAIL   0.87 s
       ERROR [cycle 21520] step 0: 13 of 215 atoms came back in 20000 cycles
       ERROR [cycle 21529] 13 of 215 atoms came back after the core reset at pass 2
       ERROR [cycle 44225] step 0: 7 of 215 atoms came back in 20000 cycles
       ERROR [cycle 44233] 7 of 215 atoms came back after the core reset at pass 5
       ERROR [cycle 44387] 1 steps ended, 0 finished

The same bench in the simulator of the team's tools (``tools/sim_bench.sh --extra``) passes on the RTL and
fails on the patched copy with 13 errors. There the interrupted step never shows a flit of pass 2, and registers
read unknown values afterwards: that simulator starts registers unknown, and on the patched copy nothing clears
``scan_index`` before the first drain.

Sign-off's faults check, run on a scratch configuration holding ``signoff/fru.toml`` with the fault
``drain_search_kept`` alone (``signoff run ... --only faults -j 4``), plants the patch in a copy of the project
and passed: the second bench passes on the clean copy and prints BENCH FAIL on the patched one.

.. code-block:: text

   PASS  faults       1 of 1 items passed, 33 s

The sign-off command's RTL checks on the project, with the second bench named as an extra bench, ran in 7 minutes
and passed all five (verdict SIGNOFF PARTIAL, since ``--only`` left the other checks out):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 59 s
   PASS  mutants      2 of 2 items passed, 406 s

Coverage stays at 99.17% of lines and 98.91% of branches, and the mutants at 30 of 30 and 18 of 20 with the same
two survivors as before (``runs/m1_mutants.rst``), since the draw of mutants holds no change to line 164 of
``rtl/fru_drain.sv``. The bench figures are unchanged.

A dry run of ``.ci/run`` with an empty HOME on a clean clone of commit c54274c, beside the locked files, passed 8
of 8 steps in 10 minutes 34 seconds, the steps ``drain_reset`` (15 s) and the RTL sign-off checks with lock among
them.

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
- The second bench is not simulated on the gate-level netlists, and the release bars do not count it.
- The fault ``drain_search_kept`` has been through sign-off's faults check only in a run on a scratch
  configuration that held ``signoff/fru.toml`` with this fault alone; no full sign-off has run with it.
