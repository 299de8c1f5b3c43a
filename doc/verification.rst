Verification
============

The top-level testbench (``csvp_tb``) drives the engine from the cases in
``tests/cases`` and checks every column beat and status word against the
reference model. Two checks of our own look at what the ports cannot show:
the latency of every byte from the input queue to its column buffer, and the
state of the control outputs after a power-up reset in four-state simulation.
Both build under ``build/`` and reuse a build while no source has
changed. Each exits with a non-zero status when it fails or cannot run. A
testbench of the bank alone (``csvp_bank_tb``) checks ``bank_idle``, a
partition port that the engine's ports never show, and sign-off runs it
beside the engine's testbench for the bank's coverage and mutants.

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

ECO revision
------------

The same testbench runs on both revisions of the bank's write arbiter. It
checks the base revision unless it is built with ``CSVP_ECO`` defined or run
with ``+revision=eco``. Every case carries the expectations of both revisions,
and the bench takes those of the revision it checks. They come from the
reference model, whose ``BankWrites`` class plays one bank's packers and write
arbiter cycle by cycle under the rule of either revision (Interface, section
Write groups). It is fed one pass a chunk and gives the cycles in which the
pass is held, the grants and the cycle in which every word is written. Its
base revision gives exactly the conflict counts that the ``conflict`` run has
always been held to.

Sign-off allows 12 runs, and the base bench uses all of them. A run can
therefore name several cases, as in ``+test=conflict,eco_edge``. The bench
plays them in turn, each from a reset of both ports with every option back at
its default, and passes only if every case passes. The ECO's list of runs is
the base list with ``CSVP_ECO`` defined and the ECO cases added to the
``conflict`` run (``+test=conflict,eco_edge,eco_both,eco_file_end,eco_order``).

Directed runs
~~~~~~~~~~~~~

The ECO cases are written by ``python3 model/make_cases.py`` like every other
case. Each bank in turn takes columns 0 to 7 under the conflict run's map, so
that only that bank can meet a write conflict, and a reset of both ports comes
between the banks, so that each starts with its toggles and its drain's round
robin as the model does. Records are one chunk of 16 fields, so that every
chunk gives one status word and goes in one pass. The generator picks the
bytes of the busy bank's columns chunk by chunk, with both revisions' models
running alongside, until the meeting it wants happens in the group it steers.
The other groups stay calm meanwhile, and every meeting lies at least 16
chunks from either end of its window. Each bank's part is one exact-cycle
window as in the ``conflict`` run: from its 16th chunk on, every chunk must
take one cycle, plus one for each cycle in which the model holds the pass.
Every byte and status word is checked as in every other run, so a packer that
overflows shows as wrong data. To make sure that it does, a meeting with an
urgent buffer is only taken where a byte that would be lost differs from the
byte 16 before it, which the staging slot would still hold (one of the two is
a delimiter), unless the byte lies in the first 16 of its file.

.. list-table::
   :header-rows: 1

   * - case
     - meetings, in every group of every bank
     - held cycles a bank (base, ECO)
   * - ``eco_edge``
     - a buffer holds a full word and more, and the pass brings it one byte
       more than its room while the toggle names its partner, which holds a
       full word (urgent, so it is written first in the ECO revision). Then
       the same with exactly its room (not urgent, so the partner is written
       first). Each with either buffer of the group.
     - 16, 0
   * - ``eco_both``
     - the first pass of a file makes both buffers urgent, both having more
       than 8 bytes at the file end, with the toggle on either buffer
     - 8, 8
   * - ``eco_file_end``
     - a file's last pass meets two full words, with the toggle on either
       buffer. The next file's first pass makes one buffer urgent through the
       room that the file end rounded away, against the toggle.
     - 16, 0
   * - ``eco_file_end``, closed words
     - under a map that gives the bank columns 0 to 3 and 16 to 19, a file
       end leaves buffers 0 and 4 a closed partial word each. The next record
       gives buffer 0 a whole word and buffer 4 none, and the toggle gives the
       port to buffer 4. The record after makes buffer 0 urgent while its
       first word is still the closed one, so that it asks for a partial
       write, alone, and is granted.
     - 0, 0
   * - ``eco_order``
     - 254 chunks of the conflict run's records after a calm file, all four
       groups meeting every fourth chunk
     - 63, 0

Where both buffers of a group write the last word of a block within a cycle
of each other, the case also gives the order in which the two blocks must
leave. The model plays the drain as the Interface describes it (section Write
groups) under six timings that the description leaves open: the block ready
1, 2 or 3 cycles after its last word is written, and either drain lane
choosing first. Only orders on which all six agree are kept. The bench then
requires the four beats of the first block to have left before the first beat
of the second one. ``eco_order`` holds 127 such pairs in each revision, 83 of
which differ between the revisions. There buffer *g* leaves before *g* + 4 in
the base revision and after it in the ECO revision, as the Interface states
for the conflict run.

Conflict rate
~~~~~~~~~~~~~

The ``conflict`` run prints ``conflict_rate_pct`` in both revisions. The base
revision is held to 79.5% to 80.5%, as before. For the ECO revision the case
carries the model's held cycles for one repetition of the record pattern,
which is 0, so the expected rate is 100% and the band is the chunk rate's
(99.9% to 100%), as the Specification derives it (section Conflict rate). The
run's exact-cycle windows are held to the model's counts, 0 in the ECO
revision. The generator checks that the model's base counts equal the
conflicts that the case counts, and that no other bank holds a pass in either
revision.

Every ECO case was seen to fail where its behaviour is wrong. On the base RTL
with the ECO expectations, ``eco_edge`` and ``eco_file_end`` take 16 cycles a
bank more than expected and ``eco_order`` sends the blocks of every group in
the base order. ``eco_both`` counts the same in both revisions, and it fails
with wrong data when the ECO's hold for two urgent buffers is removed.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - revision
     - runs passed
     - ``conflict_rate_pct``
   * - base
     - 12 of 12
     - 80.00
   * - ECO
     - 12 of 12
     - 100.00

The closed-word windows of ``eco_file_end`` are where a hold expression that
takes an urgent packer to ask always for a full write would stall one cycle
too many. The other runs meet that case by chance too, in the busy bank after
a file end that left both buffers urgent and in the banks whose busy columns
have an idle partner, 16 cycles in 12 windows in all.

Limits of the ECO runs:

- No urgent buffer is blocked by a full column buffer, and no file end waits
  behind a full file-end queue. The bank's testbench reaches both (section
  Bank testbench).
- Block orders are checked only where the two blocks are written within a
  cycle of each other and every drain timing agrees. In these cases the
  urgent buffer written against the toggle changes no block order, so it is
  checked by the held cycles and the data alone.
- A byte lost in a file's first 16 bytes may equal the stale one, so the data
  need not show an overflow at the first pass of a file (``eco_both`` and the
  second meeting of ``eco_file_end``).
- No run has an urgent buffer whose closed partial word meets its partner's
  full word (the Interface's second row). With every column gaining a byte a
  chunk the partner cannot keep a full word for long enough. The bank's
  testbench reaches that meeting in every write group.
- Only the two-member groups of ``COLS_PER_BANK`` = 8 are run.

Drain rate
----------

The drain scheduler must keep one chunk a cycle where a write group gains 8
bytes a chunk, because its memory then needs a drain lane in every cycle
(Interface, section Write groups). Two cases give the drain that load. Each
is one file of 4,000 records of 32 bytes, one record a beat with ``tkeep``
all ones, whose 16 fields take 8, 1, 1, 1, 3, 1, 1, 1, 3, 2, 2, 2, 2, 2, 1
and 1 bytes with their delimiter or terminator. Under the reset map bank 0
then takes 16 bytes a chunk, 8 of them in column 0 and 3, 3 and 2 in columns
4, 8 and 12, and banks 1 to 3 take 6, 5 and 5. Every write group has one busy
buffer, so no chunk meets a write conflict. The configuration is the reset
one and every output stream is ready in every cycle.

Sign-off allows no more runs, so each case goes first in an existing run,
ahead of that run's case, and starts from the power-up reset. A case can
carry its own clocks, which then replace the run's for that case
(``+period_ns`` included). Between cases the bench changes the clocks while
the engine is idle and places the next reset once both run at their new
periods.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - ``core_clk``, ``in_clk``
     - passes when
   * - ``drain_ready``
     - ``+test=drain_ready,fields``
     - 0.889 ns, 1.0 ns
     - From the first beat taken to the last, ``s_axis_tready`` is never low
       at an ``in_clk`` edge where ``s_axis_tvalid`` is high. The engine is
       faster than the input there, so any wait is lost rate.
   * - ``drain_rate``
     - ``+test=drain_rate,eof``
     - 2.0 ns, 1.0 ns
     - Each of its five windows gives ``chunk_rate_pct`` in the throughput
       run's band (99.9% to 100%). The input is twice as fast as the engine,
       so the input queue never empties.

Both cases check every beat and status word against the model as usual. The
first window of ``drain_rate`` times the 4,000 records from chunk 256 on.
Four files of 1,024 records follow, each timed in the same way (768 chunks),
with loads that also lost rate under the old rule:

- Columns 0 and 16 at 4 and 4, 5 and 3, and 7 and 1 bytes, with columns 4, 8
  and 12 at 2 bytes each (bank 0 at 14). A record of its own goes first and
  gives columns 0 and 16 seven bytes between them, so that they never
  complete a word in the same chunk and the base revision holds no pass.
- Columns 0, 4 and 8 at 5, 4 and 4 bytes, in records of 12 fields (bank 0
  at 13).

The generator checks with ``BankWrites`` that no bank of either revision
holds a pass in any of these files, so every lost cycle comes from the
drain. The model's drain follows the new rule, and the block orders that it
gives the ECO cases came out unchanged.

Both cases fail on a drain that takes the next ready buffer in cyclic order
alone (run record "Drain and M7 grid round").

Limits of the drain runs:

- Only the rate and the input are judged. That a buffer with a second whole
  block goes first shows only through them, so a drain that keeps the rate
  by another order passes. The cyclic order is checked in the ``conflict``
  run (section Drain order).
- Only bank 0 is loaded, under the reset map.
- The partitions' sign-off runs read the same two runs (their design files
  list the engine's bench runs), so mutants of the drain drawn in the bank's
  run meet them.

Drain order
-----------

The ``conflict`` run ends with one window in each bank, each after a reset of
both ports, so that the drain's cyclic order starts where the model's does.
The bank takes columns 0 to 7 under the conflict run's map, first in a file
of 20 calm records and then in a file that starts with 94 of the conflict
run's records. There all eight buffers complete a block at the same meetings every 32
chunks, so the drain finds up to eight ready blocks at once, none of them
with a second whole block behind it, and the cyclic order alone decides.

Besides the pairs of one write group (section ECO revision), the case gives
pairs of blocks in different groups. For each block the model's drain
chooses, we take the first block of another buffer that it chooses once the
first block's lane is free again. In the model a lane is busy two cycles a
beat, so the first block has been read whole by then, and the bench's check
(all four beats of the first block out before the first beat of the second)
applies as it stands. Only pairs on which all six drain timings agree are
kept. In bank 3 under the base revision, for example, the drain takes the
first blocks of buffers 0 to 7 in turn under every timing. The lane that
takes buffer 3 is free again once the other lane has taken buffer 4, and then
takes buffer 5, so buffer 3's block must leave before buffer 5's starts.

The four windows hold 135 pairs in each revision, 86 (base) and 87 (ECO) of
them between blocks of different groups. They are not exact-cycle windows,
because the bench takes at most 8 of those in a case and the run's earlier
parts use 5.

Pass plans
----------

The Interface fixes how many cycles X2 spends on a chunk beyond the limits
(section Throughput): one pass for the whole chunk where it is within them,
else one pass for each half within them and two for any other half. The
``passes`` case holds one file for each plan. Each file is 64 one-chunk
records whose fields keep the same sizes, and it is timed as in the ECO runs:
from its 16th chunk on, every chunk must take exactly its passes in core
cycles. The case runs with ``core_clk`` at 2.0 ns and ``in_clk`` at 1.0 ns,
so the input queue stays full even where a chunk goes in one pass. Sign-off
allows no more runs, so it goes first in the ``long_fields`` run
(``+test=passes,long_fields``).

.. list-table::
   :header-rows: 1

   * - file
     - load a chunk under the reset map
     - passes
   * - 1
     - the drain load (section Drain rate), 16 bytes for bank 0
     - 1
   * - 2
     - columns 0, 4, 8 and 12 at 6, 6, 6 and 5 bytes, so bank 0 takes 23
       bytes and no write group more than 8
     - 2
   * - 3
     - column 4 at 15 bytes on lanes 8 to 22, 8 in the first half and 7 in
       the second
     - 2
   * - 4
     - columns 0 to 7 at 2 bytes and column 8 at 16, the whole second half
     - 3 (1 and 2)
   * - 5
     - column 0 at 16 bytes, the whole first half, and columns 1 to 8 at 2
     - 3 (2 and 1)
   * - 6
     - column 0 at 32 bytes
     - 4

The generator counts each record's passes from the columns of its bytes and
checks them against the table. Every byte and status word is checked against
the model as in every other run, and both revisions expect the same cycles.
When X2's fit test for the first half is inverted (``csvp_xbar_rank``), so
that a first half within the limits goes as two quarters, files 2 to 4 take
one cycle a chunk more and the run fails (bench at commit ``707004c``).

Limits of the pass-plan run:

- Only the reset map and beats with ``tkeep`` all ones are run.
- A chunk with more than two record ends, where the larger of the two
  counts applies, is not timed.

Bank testbench
--------------

Inside the engine ``bank_idle`` only lets a pending configuration become
active, and the Interface gives no cycle for that, so the engine's testbench
cannot check it. The bank's testbench drives one bank at its partition ports
instead and checks ``bank_idle`` in every cycle against the rule in the
Specification (section Partition ports). Sign-off runs it in both bank
configurations as an extra bench, with ``+seed=1`` and ``+seed=2``. There it
counts for coverage and mutants, but not at a release, where the engine's
testbench alone binds. The ECO configuration defines ``CSVP_ECO``, which
selects the ECO's write rule for the write group cases (below). Nothing else
that the bench checks differs between the revisions.

The bench plays the crossbar's X4 register. A pass carries at most 16 bytes
and at most 8 for one write group, in slots from slot 0 and in any order of
buffers, and it stays on the port until a cycle in which ``bank_stall`` is
low. The last pass of a file carries ``bank_in_last``, with or without bytes.
``cfg_columns`` changes only while ``bank_idle`` is high. Around a reset no
pass is offered and ``m_axis_col_tready`` is low, as the top's port gates
give it.

The reference keeps, for each local buffer, the bytes taken and not yet
sent, and for each file end taken the bytes of that file still to leave. A
beat of a buffer whose file still has 64 bytes starts a block of four beats,
and any other beat starts the file's tail (Interface, section Column
streams). Each beat's ``tkeep``, ``tlast``, ``tuser`` and kept bytes are
checked against that, and so is that an offered beat stays until it is taken
and that ``tvalid`` and ``bank_stall`` are low in reset. The bank holds
nothing when every list is empty. From that, ``core_reset`` and
``bank_in_valid``, the bench works out ``bank_idle`` for every cycle from the
fourth on, so the cycle in which it rises or falls is checked as well as its
level.

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - reset release
     - ``core_reset`` is high for the first 6 cycles.
   * - lone blocks
     - In one file, each local buffer in turn takes 64 bytes in 8 passes
       while the rest of the bank is empty, once starting on an even cycle
       from the reset and once on an odd one. The drain's lanes take jobs on
       alternate cycles, so each lane takes a lone block of every buffer.
       ``bank_idle`` must rise inside the file once each block has left.
   * - mixed files
     - Six files of 21 to 91 passes carry random bytes for every buffer,
       with ``tready`` high in 100%, 50% or 20% of the cycles.
   * - map change
     - Engine columns 1, 2, 6, 11, 13, 20, 27 and 31 are applied while the
       bank is idle, and one file is sent under them.
   * - full buffer
     - 80 passes bring buffer 2 8 bytes each (and buffer 5 3 bytes) while
       ``tready`` is held low for 150 cycles, so buffer 2 fills and holds
       the pass.
   * - file-end queue
     - Seven short files arrive while ``tready`` is held low for 120
       cycles, so the fifth file end waits.
   * - resets
     - A reset comes after 40 passes of a file, then a file under the reset
       map, and a last reset while the bank is idle.
   * - write group cases
     - Seven windows, each from a reset, reach the meetings that the
       engine's ECO runs do not, and nine tie probes follow them. In these
       windows ``bank_stall`` is checked in every cycle (below).

A run takes 3,175 to 3,275 cycles. In 722 to 752 of them a pass waits on
``bank_stall``, and ``bank_idle`` is high in 192, 47 of them inside a file.

Write group cases
~~~~~~~~~~~~~~~~~

In these windows the bench also plays the bank's input side: the two-entry
skid, the pass register, each buffer's 16 bytes of staging and each group's
write arbiter. It feeds them with the passes that moved and applies the rule
of the revision it checks (Specification, section ECO revision), which gives
the cycles in which the pass is held and so the value of ``bank_stall`` in
every cycle. Each window starts from a reset, so that the toggles and the
staging are known, and passes follow each other in every cycle, so that every
held cycle shows on ``bank_stall``.

Two inputs of the rule depend on when the drain reads, which the documents
leave open: a full column buffer and a file end leaving the file-end queue.
The bench creates both with ``tready`` low from the start of the window, so
that nothing has left the bank. A buffer then counts as full once 64 of its
words are written, and the queue as full with 4 file ends whose final beats
have not left. The check stops at the first beat that leaves and starts
again once the bank is empty, with the toggles kept.

.. list-table::
   :header-rows: 1

   * - case
     - what the bench sends
     - base revision
     - ECO revision
   * - urgent closed word against a full word, in each group *g*
     - A file end closes buffer *g*'s first word at one byte, a tie of two
       partial words goes to buffer *g* + 4, which then holds a full word,
       and the next pass brings buffer *g* 8 bytes with 7 free.
     - The full word is written and the pass held for one cycle.
     - The closed word is written and nothing is held.
   * - urgent buffer blocked by its full column buffer
     - With ``tready`` low for 260 cycles, column 1 takes 24 passes of 8
       bytes, whose three blocks fill the drain's path to the stream. Buffer
       2 then takes 6 bytes and buffer 6 takes 2 bytes a pass until buffer
       2 has written 64 words and filled its staging.
     - The pass is held in every cycle until the first beat leaves.
     - as in the base revision
   * - file end at a full file-end queue, groups 0 and 1, then 2 and 3
     - With ``tready`` low for 120 cycles, four empty files are followed by
       a file whose two passes give the buffers of each group 7 and 1, then
       1 and 7 bytes. Both hold a full word when the file end reaches the
       pass register.
     - The toggle's buffer is written, the other one in the next cycle,
       and the pass is held until the first beat leaves.
     - as in the base revision

A tie probe follows each window in a group that the window used. Both
buffers of the group close a block at one tie of two full words while the
drain is idle, so the block of the buffer that the reference grants must
leave first (Interface, section Write groups). A tie goes by the toggle, so
each probe checks the toggle that the window left, and in the base revision
its conflict holds the pass for one cycle. Both seeds give the same counts,
and the bench fails if one of the three cases is not reached or a probe's
blocks do not leave.

.. list-table::
   :header-rows: 1

   * - count a run
     - base
     - ECO
   * - cycles with ``bank_stall`` checked
     - 1,143
     - 1,139
   * - of these, cycles with ``bank_stall`` high
     - 383
     - 370
   * - cycles with an urgent closed word against a full word
     - 4
     - 4
   * - cycles with an urgent buffer blocked
     - 126
     - 147
   * - cycles with a meeting at a file end and the queue full
     - 4
     - 4
   * - block orders checked
     - 9
     - 9

The blocked buffer counts fewer cycles in the base revision because its
conflicts between buffers 2 and 6 delay the filling, one cycle each, while
``tready`` rises at the same cycle.

The checks fail where the rule is broken. Built with ``CSVP_ECO`` on the base
RTL, each seed's run gives 38 mismatches. ``bank_stall`` is high for a cycle
where the ECO's rule holds nothing at the urgent closed word of every group
(first at cycle 1,827 with ``+seed=1``), at the 21 conflicts of buffers 2 and
6 before buffer 2 is full, and at the tie of each of the 9 probes. The four
probes after the closed-word windows also see their blocks in the other order,
because the base revision left the other toggle.

An ECO arbiter without the hold for a blocked buffer fails the bench's full
buffer step with wrong data already (3,067 mismatches). Run on the write group
cases alone, it lets ``bank_stall`` fall at cycle 560, where the blocked
buffer's pass must be held, and loses buffer 2's bytes (2,945 mismatches). An
ECO bank without the hold for a full file-end queue does not send all it holds
after the bench's file-end queue step, and on the write group cases alone
``bank_stall`` is low from cycle 897, where the file end must wait (118
mismatches). Neither design is kept.

Limits of the bench:

- Only the bank's own ports are checked. The engine's ``eco_order`` case
  and the ``conflict`` run's order windows check the order of blocks. The
  bank's testbench checks it at its tie probes alone.
- ``bank_stall`` is checked only in the write group windows. Elsewhere the
  engine's exact-cycle windows hold the conflict stalls.
- Where a buffer is full or the file-end queue holds 4 file ends, the cycle
  in which the pass is taken after ``tready`` rises is not checked. The
  bench's onset of the full buffer assumes that nothing of buffer 2 leaves
  its memory while column 1's blocks wait. Were more to leave, the stall
  would come later than predicted and the check would fail.
- At the urgent closed word the order of the two words is not seen in the
  block order. The closed word ends its column's file, and its tail leaves
  with the file's other tails. The window's held cycles and the data show
  which word was written.
- A reset comes only with no pass on the port and ``tready`` low, as in the
  engine.
- Scan is not run.

Mutants
-------

Sign-off draws 30 mutants from all of a level's RTL and 20 more from its
control logic, and runs the whole bench on each one. The partitions are
mutated inside the top, as ``u_tokenizer`` and ``u_bank0``. A mutant that
every run passes is a survivor. We answer a survivor with a run that fails
on it where the Interface makes its change visible at the ports. A change
that shows only at a bank port is answered by the bank's testbench, which
runs after the engine's runs on every bank mutant. Where a change cannot be
seen, the reason is given in the table below.

These bench checks and stimuli were added for the survivors:

.. list-table::
   :header-rows: 1

   * - check
     - run
     - what it does
   * - reset window
     - every run, and ``reset_core`` with ``in_clk`` at 0.4 ns
     - ``s_axis_tready`` and every ``tvalid`` must stay low until both
       clocks have had 8 rising edges with both reset ports high (Interface,
       section Reset). With ``in_clk`` 2.2 times faster than ``core_clk``,
       the ``in_clk`` domain finishes its own 8 cycles long before the
       ``core_clk`` domain does.
   * - conflicts in every bank
     - ``conflict``
     - Banks 1 to 3 in turn take columns 0 to 7, with four files of 45
       chunks each. Every write group of every bank meets at least one
       write conflict, and each window must take exactly one cycle a chunk
       plus one a conflict (Interface, section Throughput).
   * - escape at every lane
     - ``quotes``
     - A run of one escape byte, and then of two, starts at each of the 32
       lanes and is followed by a plain byte and a delimiter.
   * - full input queue at every entry
     - ``backpressure``
     - 64 files of 70 beats each wait behind a configuration change while
       column stream 0 is held, so the 64-beat queue fills up with its
       oldest beat at a different entry each time and covers all 64.
       Neighbouring beats carry 1 and 2 bytes, so a beat that was given
       another's tkeep shows in the data.
   * - cycles of every pass plan
     - ``passes,long_fields``
     - Six files take 1, 2, 2, 3, 3 and 4 passes a chunk, and each chunk
       must take exactly that many cycles (section Pass plans).
   * - block order across write groups
     - ``conflict``
     - In each bank in turn, after a reset, all eight buffers complete a
       block every 32 chunks. A block must have left whole before the next
       block that the model's drain chooses once its lane is free starts
       (section Drain order).
   * - ``bank_idle`` in every cycle
     - ``csvp_bank_tb``, both seeds
     - One bank alone, with lone blocks for both drain lanes and ten
       resets (section Bank testbench).
   * - ``bank_stall`` at a write group's meetings
     - ``csvp_bank_tb``, both seeds
     - Seven windows from a reset and nine tie probes after them, whose
       block order shows the toggle (section Bank testbench, Write group
       cases).

The engine's bench now has 12 runs, the most that sign-off allows.

Surviving mutants
~~~~~~~~~~~~~~~~~

Numbers and locations are as sign-off prints them. "Killed" names the run
that fails. "Equivalent" means that nothing the Interface defines can differ
at the ports, for any input and any reset that it allows. "Open" means that
the ports can differ, but only in timing that the Interface does not fix.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - location
     - verdict
     - test or reason
   * - top
     - 0 (all)
     - ``rtl/csvp_bank_drain.sv:230``, ``after_last[3]`` of ``u_bank3``'s
       drain stuck at 0 in the cyclic choice
     - killed
     - ``test=conflict,in_period_ns=0.8``: in bank 3's order window the
       choice after buffer 2 passes over buffer 3 and takes buffer 4, so
       block 0 of column 4 starts before block 0 of column 2 has left,
       and the blocks of columns 5 and 7 start before column 3's. The same
       three orders fail again at block 1 (6 mismatches).
   * - top
     - 7 (all)
     - ``rtl/csvp_bank_write_arbiter.sv:66``, ``conflict`` of
       ``u_bank1`` stuck at 0
     - killed
     - ``test=conflict,in_period_ns=0.8``: bank 1's window of 164 chunks
       with 16 conflicts takes 168 cycles, where 180 are expected.
   * - top
     - 25 (all)
     - ``rtl/csvp_port_stage.sv:92``, ``in_reset_seen`` stuck at 0 in
       the core gates' hold
     - equivalent
     - The gates differ only when ``core_settled`` is high while the
       synchronized ``in_reset`` is high and ``core_reset`` low.
       ``core_settled`` is set only in a cycle in which both are low. A new
       reset on either port reaches ``core_reset_next`` through the core
       synchronizers no later than ``in_reset`` comes back through three
       ``in_clk`` flops and two ``core_clk`` flops, and
       ``core_reset_next`` clears ``core_settled`` and closes the gates.
   * - top
     - 29 (all)
     - ``rtl/csvp_sync.sv:13``, ``u_core_reset_sync.stage2`` stuck at 0
     - killed
     - ``test=reset_core,in_period_ns=0.4``: ``s_axis_tready`` rises
       13 ``in_clk`` edges (5.2 ns) after both ports are high, while the
       ``core_clk`` domain is still in reset.
   * - top
     - 90 (control)
     - ``rtl/csvp_config_decode.sv:300``, ``empty_cycles`` counts past 2
     - open
     - The count wraps, so an activation waits for the next cycle in which
       it is 2 again, up to 3 cycles later. The drain, the order of files
       and every byte stay the same. The Interface gives no cycle count
       for an activation, so no check can be derived from it.
   * - top
     - 96 (control)
     - ``rtl/csvp_port_stage.sv:93``, ``core_settled`` stuck at 1
     - equivalent
     - Every core gate opens one cycle early. The banks and the status
       queue were emptied by the reset and nothing can reach them before
       ``s_axis_tready`` rises, so every ``tvalid`` is low in that cycle
       either way.
   * - top
     - 98 (control)
     - ``rtl/csvp_port_stage.sv:92``, ``core_port_open[4]`` stuck at 0 in
       the status gate's hold
     - equivalent
     - The status gate then follows ``core_settled`` in every cycle out of
       reset, which changes it only if ``core_settled`` is low while the
       gate is open. Both are cleared together by ``core_reset_next``, and
       as for mutant 25 no allowed reset reaches the synchronized
       ``in_reset`` first.
   * - top
     - 103 (control)
     - ``rtl/csvp_config_decode.sv:293``, ``empty_cycles`` reset to 1
     - equivalent
     - An activation needs a drain request, which needs a configuration
       beat to have passed F1 since the reset. That beat then passes T5,
       the X0 skid and X1, where ``pipeline_empty`` is low and clears
       ``empty_cycles``, so the reset value is never used.
   * - tokenizer
     - 20 (all)
     - ``rtl/csvp_tokenizer_escape.sv:53``, ``from_set`` of lane 6
       inverted in the first prefix level
     - killed
     - ``test=quotes``: an escape byte at lane 5 escapes lane 6 and the
       delimiter at lane 7 is lost.
   * - tokenizer
     - 96 (control)
     - ``rtl/csvp_tokenizer.sv:142``, ``tok_drain_request`` reset to 1
     - equivalent
     - ``tok_drain_request`` is then high in the first cycle after the
       tokenizer leaves reset. The decode leaves reset at the same edge
       with ``empty_cycles`` at 0 and applies only at 2, so no activation
       follows and the request is gone a cycle later.
   * - tokenizer
     - 97 (control)
     - ``rtl/csvp_input_queue.sv:138``, sideband entry 16 written without
       a beat
     - killed
     - ``test=backpressure,seed=2``: with the queue full and its write
       pointer at entry 16, the oldest beat takes the tkeep of the newest.
   * - bank
     - 23 (all)
     - ``rtl/csvp_bank_drain.sv:372``, ``lane_busy[1]`` ignored by
       ``idle``
     - killed
     - ``csvp_bank_tb.seed=2``: ``bank_idle`` rises at cycle 34, inside
       the file of lone blocks, while the block of buffer 0 that lane 1 has
       just taken is still to leave, and again at each of the 8 lone blocks
       that lane 1 takes.
       The drain looks idle with lane 1 busy only in the cycle after lane 1
       takes a job, before its first read, and a tail job starts while its
       file end heads the file-end queue, which keeps ``bank_idle`` low.
       So only a block job that starts with the rest of the bank empty
       shows it. The engine's ports cannot, because an activation needs the
       first beat of a file held at F1 and the crossbar empty for two
       cycles, and by then a bank holds the last pass of the file before or
       its file end until its last tail has been read.
   * - bank
     - 24 (all)
     - ``rtl/csvp_bank_packer.sv:145``, byte 0 of packer 1's write mask
       stuck at 1
     - equivalent
     - A packer asks for the port only while its first word holds bytes not
       yet written or has been closed by a file end. Every staged word
       holds at least one byte, which is its byte 0, so that mask bit is
       set in every write anyway.
   * - bank
     - 91 (control)
     - ``rtl/csvp_bank_write_arbiter.sv:65``, toggle updated on every
       grant
     - killed
     - ``csvp_bank_tb.seed=2``: in group 2's window of the urgent closed
       word, the meeting of a full and a partial word moves the toggle to
       buffer 6, so the tie of two partial words that follows goes to
       buffer 2 and writes its closed word early. ``bank_stall`` is low at
       cycle 2,031, where the base revision holds the pass, and in the
       probe after it column 24's block leaves before column 8's.
   * - bank
     - 98 (control)
     - ``rtl/csvp_bank_packer.sv:106``, packer 2 takes its first-word
       count from the pass while the word is closed
     - killed
     - ``csvp_bank_tb.seed=2``: in group 2's window of the urgent closed
       word, buffer 2 takes a byte while its closed word of one byte waits,
       and the word counts as full. ``bank_stall`` is low at cycle 2,031,
       where the base revision holds the pass, and in the probe after it
       column 24's block leaves before column 8's.
   * - bank
     - 103 (control)
     - ``rtl/csvp_bank.sv:266``, memory 1's write registers load every
       cycle
     - equivalent
     - The memory is written only when ``write_enable``, registered from
       the same grant, is high, and the registers then hold the granted
       word as before. Only the idle write pins change.
   * - bank
     - 106 (control)
     - ``rtl/csvp_bank.sv:374``, ``state_idle`` reset to 1
     - killed
     - ``csvp_bank_tb.seed=2``: after each of the ten resets
       ``bank_idle`` rises in the second cycle after the first one with
       ``core_reset`` low instead of the third (cycles 8, 1666, 1792 and
       seven more).
       The bank is empty then anyway, and the engine's ports cannot show
       it, because an activation needs a configuration beat to cross the
       pipeline first.
   * - bank
     - 108 (control)
     - ``rtl/csvp_bank_drain.sv:285``, lane 0's ``lane_entry`` loads in
       every cycle
     - equivalent
     - The register is read only for the second word of a beat, in the
       cycle right after the first read, and at that first read both
       versions load the same entry.

ECO bank
~~~~~~~~

The ECO revision's bank has a sign-off run of its own. It mutates the base's
bank files with the ECO's ``csvp_bank.sv``, ``csvp_bank_packer.sv`` and
``csvp_bank_write_arbiter.sv`` in place of the base's, and runs the ECO's
list of bench runs on every mutant, followed by the bank's testbench. The
last runs of both banks, each with signoff 1.6d, gave:

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - lines, branches
     - mutants caught, all
     - mutants caught, control
   * - ``signoff run signoff/csvp_bank_eco.toml -D variant=eco --only
       bench,coverage,mutants``
     - 12 of 12 runs, ``conflict_rate_pct`` 100
     - 100%, 100%
     - 29 of 30 (96.7%), 28 by the engine's testbench alone
     - 18 of 20 (90.0%), 17 by the engine's testbench alone
   * - ``signoff run signoff/csvp_bank.toml --only
       bench,coverage,mutants``
     - 12 of 12 runs, ``conflict_rate_pct`` 80
     - 100%, 100%
     - 29 of 30 (96.7%), 28 by the engine's testbench alone
     - 18 of 20 (90.0%), 15 by the engine's testbench alone

At a release only the engine's testbench counts, and its figures (93.3% and
75.0% in the base, 93.3% and 85.0% in the ECO revision) still clear the bars
of 85% and 70%. Lines and branches reach 100% without the bank's testbench
too.

The base run draws the bank mutants of the table above with the same
numbers. ``csvp_bank_tb.seed=2`` kills 23, 91, 98 and 106, and 24, 103 and
108 survive. The ECO run draws each of these at the same expression. Where a
line number differs, the patch has added lines above it (two in
``csvp_bank.sv``, one in ``csvp_bank_packer.sv``), so the reasons given above
hold for the ECO revision unchanged. Its mutants 23 and 104 fail the bank's
testbench as the base's 23 and 106 do, with 8 and 10 mismatches in either
seed's run, of which sign-off names the one it tried first. Three survive:

.. list-table::
   :header-rows: 1

   * - ECO mutant
     - location
     - base mutant
     - verdict
   * - 23 (all)
     - ``rtl/csvp_bank_drain.sv:372``, ``lane_busy[1]`` ignored by
       ``idle``
     - 23
     - killed, ``csvp_bank_tb.seed=2``
   * - 24 (all)
     - ``build/eco/rtl/csvp_bank_packer.sv:146``, byte 0 of packer 1's
       write mask stuck at 1
     - 24
     - equivalent
   * - 102 (control)
     - ``build/eco/rtl/csvp_bank.sv:268``, memory 1's write registers
       load every cycle
     - 103
     - equivalent
   * - 104 (control)
     - ``build/eco/rtl/csvp_bank.sv:376``, ``state_idle`` reset to 1
     - 106
     - killed, ``csvp_bank_tb.seed=2``
   * - 106 (control)
     - ``rtl/csvp_bank_drain.sv:285``, lane 0's ``lane_entry`` loads in
       every cycle
     - 108
     - equivalent

The base's mutants 91 and 98 are drawn in the ECO run as well, with the same
numbers, and ``eco_order`` catches both there through the block order (34
and 17 mismatches). On the base RTL they pass every ECO case with the base's
expectations, so adding those cases to the base's ``conflict`` run would not
catch them. The bank's testbench catches both in the base revision through
group 2's window of the urgent closed word (table above). In the ECO
revision both of its seeds pass on them, because there the window holds no
pass either way and the probe after it finds the toggle that it expects.

None of these five mutants changes anything that the Interface defines at the
engine's ports. To make sure, we repeated every bench run with each of them
switched on in ``u_bank0``, together with ten more seeds of ``backpressure``,
runs of ``config``, ``reset_in``, ``eof`` and ``long_fields`` at other
``in_clk`` periods and a run of ``latency_sparse``, and traced the engine's
ports and, inside the bank, ``bank_idle``, the write pins of memory 1 and lane
0's ``lane_entry``. Every column beat, with all 128 bits of ``tdata``, and
every status word left in the same cycle and with the same value as without
the mutant. The mutants were reached all the same. Mutant 23 raised
``bank_idle`` one cycle early once (``test=fields``, inside the file of dense
record ends, where column 0 completes a block with the rest of the bank
empty), mutant 104 did so after every reset, mutant 102 changed the idle write
pins of memory 1 in every run and mutant 106 lane 0's ``lane_entry``. Mutant
24 changed no write mask in any run, as its reason says.

Mutants 23 and 104 can thus be seen only at the bank's own ``bank_idle``
port, which the bank's testbench checks (section Bank testbench). Mutants 24,
102 and 106 stay equivalent, for the reasons given for the base's 24, 103 and
108.
