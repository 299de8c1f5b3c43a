Bank: RTL and its Yosys reading disagreed
=========================================

Run: ``signoff run signoff/csvp_bank.toml --only mutants -j 4`` at commit
``d51d9ab``. Before it draws mutants, the check simulates the bench on the
bank as Yosys reads it. All eleven runs failed there, although the same bench
passed on the RTL:

::

   ERROR mutants      0 of 1 items passed, 64 s
           error run: with no mutant on, run test=workload of csvp_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL, after: 57.785 ns
           file 0 column 7 offset 8: expected 70 seen 4e

Every run failed at byte offset 8 of some column, the first byte of a
column's second word.

Cause
-----

The drain's read-port mux assigned ``read_address[7*lane_memory[lane] +: 7]``,
a part select on the left-hand side with a variable base. Yosys turned it
into a 28-bit select starting at -7, -14 or -21 of a 7-bit value, which
Verilator then took as wholly out of range. Memories 1 to 3 were read at
address 0 in the simulated netlist and at the right address in the RTL. The
writes into the memories were the same in both. A trace of every memory
access in the ``fields`` run showed about 8,450 reads that differed, all on
memories 1 to 3.

Fix
---

Commit ``53ae7f3`` changes ``csvp_bank_drain.sv``: the loop runs over
the memories with the lanes inside it, so every select has a constant base.
The behaviour of the RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - unmutated runs on the Yosys reading
     - 0 of 11 pass
     - 11 of 11 pass
   * - mutants, all / control draw
     - not reached
     - 25 of 30 / 14 of 20 caught
   * - top bench on the RTL
     - pass
     - pass
