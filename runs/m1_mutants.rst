Mutants m1: surviving mutants and the tests that answered them
==============================================================

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control logic and
requires the testbench to catch 26 and 14 of them. On the RTL of run p8 the default draw gave 27 of 30
and 16 of 20, with seven survivors. Four were answered by new checks in the testbench; three cannot be
shown at the ports.

.. list-table::
   :header-rows: 1

   * - no.
     - mutant
     - answer
   * - 8
     - ``fru_pkg.sv``: bit 2 of CLAMP_POS inverted in a compare
     - saturation: sums one bit from each clamp add without an event
   * - 27
     - ``fru_bank_pipe.sv``: collision condition stuck
     - overflow: exact COLLISIONS
   * - 91
     - ``fru_bank_window.sv``: merge register out of reset at 1
     - resets: drain after a quiet reset
   * - 108
     - ``fru_bank_pipe.sv``: side write stuck at 1
     - overflow: every bank overflows
   * - 20
     - ``fru_sram_bank.sv``: functional address bit 3 inverted
     - none possible (below)
   * - 105
     - ``fru_packer.sv``: reset value of the staging write enable
     - none possible (below)
   * - 109
     - ``fru_bank_pipe.sv``: held value of the drain flag stuck at 0
     - none possible (below)

After the additions the default draw catches 29 of 30 and 18 of 20 (pass). The three survivors:

- 20: every functional access of that macro goes through the same inverted bit, so the functional
  side sees a fixed permutation of the entries, and the BIST path is unchanged.
- 105: the staging write enable differs only in cycles in which the chip enable is low, when the
  macro ignores it.
- 109: the held value of the drain flag is read only together with a valid flag that every branch
  which leaves it unassigned clears.

A second draw (``--seed 2``) caught 25 of 30 and 20 of 20 on that RTL, one under the bar. Its survivors
changed only the order of lanes at a bank (free by the interface), the number of SRAM visits within the
interface's bounds, the BIST's address order, a clock gate's power, or a BIST mismatch bit. The last
kind can only be shown with a faulty memory. The bank SRAM model has since taken a stuck-at-1 read
fault that the bist run switches on, and that run requires all eight bank FAIL bits; a compare that
ignores the faulty byte fails it. The staging model takes the same kind of fault, and the bist run
then requires exactly the two staging FAIL bits; a staging compare that ignores the faulty bit fails
it (two errors in the bist run).

The second draw was run again on the frozen RTL with these tests (``signoff run --only mutants --seed 2``,
run m2): it passes with 26 of 30 and 20 of 20. Its four survivors:

- ``fru_bank_window.sv``: an ID compare of bank 3's window stuck at 0, so one entry never takes a
  merge. The sums stay exact and only the SRAM traffic grows. The overflow run now sends the same long
  burst of colliding atoms to each bank alone, from idle, in two patterns (four atoms for 64 updates,
  five for 128), and requires every bank's COLLISIONS to equal bank 0's. With the compare of any one of
  the eight entries of bank 3 stuck at 0, written by hand into a copy of the RTL, the run fails in one or
  both patterns (for entry 0, 16 against 15 and 24 against 25). The second draw, run again with this test
  (run m3), catches this mutant and the next one: 28 of 30 and 20 of 20.
- ``fru_xbar.sv``: bank 7's priority lane register stuck at 1, which changes the order in which that
  bank takes lanes and, with it, the timing of its merges. The lone bursts above catch it.
- ``fru_sram_bank.sv``: bank 6's BIST address bit 4 inverted, which changes only the March order. The
  SRAM models now count, while the testbench watches, every access that does not step to the same, the
  next or the previous address, and the bist run requires none in its first run. With bit 4 of the BIST
  address inverted at every bank by hand, that run counts 752. The second draw, run again with this
  check (run m4), catches 29 of 30 and 20 of 20.
- ``fru_clock_gate.sv``: the packer's clock gate test enable stuck at 1, which costs power only. It is
  the one survivor of run m4. The registers behind that gate also hold their value by their own enable,
  so a clock that always runs changes no output, and sign-off's own cell model of the clock gate, not the
  testbench's, runs in the mutant check, so a probe in the project's model would not see it.
