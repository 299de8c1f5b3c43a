Verification
============

The top-level testbench (``csvp_tb``) drives the engine from the cases in
``tests/cases`` and checks every column beat and status word against the
reference model. Two checks of our own look at what the ports cannot show:
the latency of every byte from the input queue to its column buffer, and the
state of the control outputs after a power-up reset in four-state simulation.
Both build under ``build/`` and reuse a build while no source has
changed. Each exits with a non-zero status when it fails or cannot run.

Latency
-------

The rule is the one in the Specification, section Pipeline: every byte is
written into its column buffer at most 18 core cycles after its chunk is read
from the input queue. A byte's latency counts the cycles from the read to the
write, less every cycle in which the stage holding the byte was held by a
stall of any source. While a byte waits at the write port, its write group
stands for the stage.

.. code-block:: sh

   python3 scripts/latency/run_latency.py                 # workload and latency_sparse
   python3 scripts/latency/run_latency.py long_fields eof  # any bench cases
   python3 scripts/latency/run_latency.py --limit 12       # a tighter limit

The harness (``csvp_latency``) instantiates the testbench as it is and is
built with Verilator, with the kit's clock-gate model and the macro models.
It keeps a model of the pipeline in which every chunk, and from T5 on every
byte, sits in one register. At every falling edge of ``core_clk`` it samples
the stage enables that the next rising edge will use, and moves the model by
them:

.. list-table::
   :header-rows: 1

   * - stage
     - register (in ``csvp``)
     - a byte leaves it when
   * - F0, F1
     - input-queue read register, ``u_tokenizer.f1_data``
     - ``fetch_advance`` is high (``xbar_stall`` low and no configuration
       hold)
   * - T1 to T5
     - ``out_byte`` of the five tokenizer stages
     - ``advance`` is high (``xbar_stall`` low)
   * - X0
     - ``u_xbar_lookup.u_skid``
     - its beat is the skid head and ``x2_load`` is high
   * - X1
     - ``u_xbar_lookup.lane_byte``
     - ``x2_load`` is high
   * - X2
     - ``u_xbar_rank.pass_byte``
     - the pass that carries its lane (``pass_carried``) moves on
       ``x_advance``
   * - X3a, X3b
     - ``first`` and ``second`` of each ``u_xbar_compact``
     - ``x_advance`` is high
   * - X4
     - ``g_bank[k].u_xbar_edge.bank_in_byte``
     - ``bank_in_valid`` is high and ``bank_stall`` low
   * - B1
     - ``u_bank{k}.u_skid``
     - its pass is the skid head and the bank's ``hold`` is low
   * - B2
     - ``u_bank{k}.pass_byte``
     - ``hold`` is low
   * - staging
     - ``stage`` of each packer
     - its word is granted the port
   * - B3
     - ``u_bank{k}.g_memory[g].data``
     - always, into the SRAM write

Every cycle in which a byte does not leave its register is a held cycle and
is subtracted, with one exception at staging. There a cycle is held only when
the byte's buffer is full (the packer's ``blocked``), or when its packer
wants the port and the other buffer of its write group has it, which is a
bank conflict. Any other cycle in staging is latency, for example the cycle
that a byte spilled past a word waits while that word is written. Because
every other cycle moves a byte by one register, its latency is the number of
registers from F0 to W plus its waits at staging.

A beat that waits behind the head of a skid also counts as held. It is in
the skid's second entry only because the skid took one more beat in the
cycle in which the stall was decided (Specification, section Stalls), and it
is delayed by exactly the length of that stall. A lane that waits in X2 for a
later pass of its chunk is held by the extra pass.

Each cycle, the model must agree with the design: the tokenizer's valid bits
(``fetch_valid``, ``f1_valid``, ``t1_valid`` to ``t4_valid``,
``tok_valid``), the fill of both skids, ``x1_valid``, ``x2_valid``, the valid
bits of the compaction registers, ``bank_in_valid`` and the bank's
``pass_valid``. The bytes of a chunk are taken from the T5 register as it
leaves the tokenizer, and each byte's value and column are checked again in
X1, X2, X4 and B2.

At the write port, each write of the four register files of every bank is
read at the macro pins. It is traced back to its local buffer from the memory
and the address (buffer *g* + 4 x (address div 64) for memory *g*), and to its
engine column through the bank's ``cfg_columns``. A packer writes a word under
a byte mask that always runs from byte 0, and each later write of the same
word repeats the bytes already written, so only the bytes above the last
write's mask are new. Each new byte is taken from its column's bytes in
staging and must equal the byte that the tokenizer sent.

For every case the run prints the maximum and the histogram of the latency,
the raw figure (read to write with nothing subtracted) with its maximum and
histogram, how many bytes were held in the tokenizer, the crossbar, the bank,
at the write port and by a full buffer, and how many waited at staging. It
then gives, for bytes that were never held, the cycle at which they reach
each register, with F0 (the read) as cycle 0, which is the pipeline table of
the Specification as built. The run fails when a byte is over the limit, when
the testbench fails, when no byte was measured, when the model and the design
disagree, when a write cannot be matched to a byte or a byte is never
written, when no byte went through without a held cycle, and when a line of
the harness's output cannot be read.

``tests/cases/latency_sparse.hex`` is written by
``python3 scripts/latency/make_sparse.py``. Its three files are made of short
fields, so that every column gains a few bytes every few chunks and every
chunk is taken in one pass under the reset map. In the third, columns 1 and
17 often write partial words in the same cycle.

Limits of the check:

- Every held cycle is excused, so the check says nothing about how long or
  how often stages are held. That is covered by the testbench's chunk rate.
- The model knows the list of registers. A register added to the pipeline
  shows as a disagreement and fails the run until the harness learns it.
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
