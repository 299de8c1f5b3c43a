Verification
============

The top-level testbench (``csvp_tb``) drives the engine from the cases in
``tests/cases`` and checks every column beat and status word against the
reference model. Two checks of our own look at what the ports cannot show:
the latency of every byte from the input queue to its column buffer, and the
state of the control outputs after a power-up reset in four-state simulation.
Both build in ``/var/cache/csvp/lat`` and reuse a build while no source has
changed. Each exits with a non-zero status when it fails or cannot run.

Latency
-------

The rule is the one in the Specification, section Pipeline, Latency: without
bank conflicts, every byte is written into its column buffer at most 18 core
cycles after its chunk is read from the input queue.

.. code-block:: sh

   python3 scripts/latency/run_latency.py                 # workload and latency_sparse
   python3 scripts/latency/run_latency.py long_fields eof  # any bench cases
   python3 scripts/latency/run_latency.py --limit 12       # a tighter limit

The harness (``csvp_latency``) instantiates the testbench as it is and is
built with Verilator, with the kit's clock-gate model and the macro models.
At every falling edge of ``core_clk`` it samples what the next rising edge
will take:

- each read that the input queue issues (``read_issue``), with its edge
  number,
- each tokenizer beat that the crossbar takes (``tok_valid`` without
  ``xbar_stall``). Beats leave the tokenizer in read order, so each takes the
  oldest read, and every valid lane joins a queue for its engine column,
- each write of the four register files of every bank, at the macro pins.

A write is traced back to its local buffer from the memory and the address
(buffer *g* + 4 x (address div 64) for memory *g*), and to its engine column
through the bank's ``cfg_columns``. A packer writes a word under a byte mask
that always runs from byte 0, and each later write of the same word repeats
the bytes already written, so only the bytes above the last write's mask are
new. Each new byte is taken from its column's queue and must equal the byte
that the tokenizer sent.

The latency of a byte is the number of edges from the read to the write,
less the cycles between them in which both buffers of its write group wanted
the port (``full_want`` or ``partial_want`` at the arbiter). The run reports
the maximum, a histogram and the number of bytes over the limit. It fails
when a byte is over the limit, when the testbench fails, when no byte was
measured, when a write cannot be matched to a byte or a byte is never
written. The harness also counts the bytes whose window saw no stall of any
kind and gives their maximum, which shows the depth of the pipeline itself.

``tests/cases/latency_sparse.hex`` is written by
``python3 scripts/latency/make_sparse.py``. Its three files are made of short
fields, so that every column gains a few bytes every few chunks and every
chunk is taken in one pass under the reset map. In the third, columns 1 and
17 often write partial words in the same cycle.

Limits of the check:

- Only the bytes' own write group is excused. A conflict between two full
  words holds the whole crossbar, so it also delays bytes of other groups and
  banks, and those cycles are counted.
- A full word that wins the port still has its group's conflict cycles
  subtracted.
- Stalls of every other kind (extra passes, a full status queue, column
  backpressure, a configuration drain) are counted, because the rule names
  only bank conflicts.
- Bytes in flight at a reset are dropped from the count.
- The simulation is two-state.

Four-state reset
----------------

.. code-block:: sh

   python3 scripts/reset_x/run_reset_x.py
   python3 scripts/reset_x/run_reset_x.py --skip-reset     # never asserts a reset
   python3 scripts/reset_x/run_reset_x.py --reset-ns 0.3   # a pulse that no clock edge sees
   python3 scripts/reset_x/run_reset_x.py --direct         # compiles the RTL itself

The run uses Icarus Verilog 13 with the clock-gate model from the kit's
standard-cell Verilog and the macro models as they are. Icarus cannot compile
some of our RTL: it rejects a select by a loop variable into a packed array
of more than one dimension or into a member of a packed struct
(``csvp_xbar_compact``, ``csvp_config_decode``, ``csvp_xbar_lookup``,
``csvp_xbar_rank``, ``csvp_checker``). We therefore simulate yosys's
elaboration of the RTL (``read_slang``, ``proc``, ``bwmuxmap``) written back
as Verilog. Conditions become multiplexers there, so an unknown condition
gives an unknown result instead of taking the else branch. That is closer to
the gates, and stricter than an RTL simulation.

Every flop, latch and memory word starts unknown. Both resets are held low
for 6 ns from time zero and released together, with ``core_clk`` at 0.889 ns
and ``in_clk`` at 1.000 ns from an unrelated phase. Every output's
``tready`` is high, the scan inputs are 0, and the input payload is unknown
whenever ``s_axis_tvalid`` is low. From 20 core cycles after the release, the
control outputs are sampled 200 ps after every edge of either clock:

.. list-table::
   :header-rows: 1

   * - output
     - must be
   * - ``s_axis_tready``
     - 0 or 1
   * - ``m_axis_col{k}_tvalid``, ``_tlast``, ``_tuser``
     - 0 or 1
   * - ``m_axis_status_tvalid``
     - 0 or 1

The inputs stay idle for 300 core cycles. Then one file of 24 bytes
(``id,name,size`` and ``7,reset,32``, two records) is sent in two beats,
and the check runs for 300 more cycles. The file must give one final beat
for each of the 32 columns and three status words, the last with end of
file, so that a run in which nothing moves cannot pass.

Limits of the check:

- Data outputs (``tdata``, ``tkeep``, ``tdest`` and the status word) are not
  checked.
- Only the power-up reset with both ports together is run, not a reset in
  traffic or on one port alone.
- Scan shift is not run.
