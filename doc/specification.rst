Specification
=============

Dungannon-CSVP is the CSV and delimited-record parser engine of the data-lake
ingest accelerator, which carries eight of them. It is built in ASAP7 at
1.125 GHz as a top level (``csvp``) that holds the crossbar, with two hardened
partitions: the tokenizer (``csvp_tokenizer``, placed once as
``u_tokenizer``) and the column bank (``csvp_bank``, placed four times as
``u_bank0`` to ``u_bank3``). What is seen at the ports is in the Interface
document, and the placement of the blocks in the Floorplan document.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - macros
   * - ``csvp``
     - top
     - port stage, reset synchronizers, crossbar (X1 to X4), column-count
       checker, configuration decode, status queue
     - none of its own
   * - ``csvp_tokenizer``
     - ``u_tokenizer``
     - input queue, byte classifier, escape prefix, quote mask, boundary
       finder, column index, configuration-beat tracking
     - 4 x ``fakeregfile_64x64`` (two clocks)
   * - ``csvp_bank``
     - ``u_bank0`` to ``u_bank3``
     - input skid, local-buffer match, 8 packers, write arbiter, drain
       scheduler, file-end queue, output skid
     - 4 x ``fakeregfile_128x64``

``COLS_PER_BANK`` (package ``csvp_pkg``) sets the size. It is 8, chosen after
the first synthesis (run record "First synthesis and the columns per bank"),
and the RTL accepts 6 to 12.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - function period
     - shift period
     - uncertainty (setup / hold)
     - domain
   * - ``core_clk``
     - 0.889 ns
     - 10 ns
     - 27 / 8 ps
     - everything but the input-queue write side
   * - ``in_clk``
     - 1.000 ns, asynchronous to ``core_clk``
     - 10 ns
     - 30 / 8 ps
     - input register and input-queue write side

The only data crossing is the input queue. Its write and read pointers cross
in Gray code through two-flop synchronizers (``csvp_sync``). The sideband
words (tkeep, tuser, tlast) sit in flops written on ``in_clk`` and are read
only at addresses below the synchronized write pointer, so they are stable
when read.

Resets
~~~~~~

Both raw reset ports are synchronized into both clocks in the top, each by
its own two-flop synchronizer, so four synchronizers in all. The assertion is
synchronized too, so that every port changes on its own clock's edge. On each
clock the two synchronized requests are ORed and stretched by a counter, so
the domain's reset (``core_reset``, ``in_reset``, active high) stays high while
either port is low and for 8 cycles after both are high. The partitions take
these as synchronous inputs and register them once more at their edge.

The top's port stage holds the port gates. ``in_port_open`` (on ``in_clk``)
gates ``s_axis_tready``, and ``core_port_open`` (on ``core_clk``) gates every
output ``tvalid`` and the matching ``tready`` seen by the logic. The core gate
is five equal flops, one for each column stream and one for the status
stream, so that each sits beside its own ports. A gate closes
on the edge at which its domain's reset rises, which is one edge ahead of the
partitions' own registered reset. It opens only two cycles after its own
domain's reset has fallen and the other domain's reset, synchronized back, is
low too.

The top also keeps ``mid_file`` on ``in_clk``, which an accepted data beat
without tlast sets and one with tlast clears. It is reset only by the
synchronized ``in_rst_n`` request, not by ``core_rst_n``. When the engine
leaves a reset with ``mid_file`` set, the port stage raises ``discard``. While
it is high, data beats are accepted at the port and not passed on, and the
beat with tlast clears it. Configuration beats pass as usual.

Reset forces every clock gate open, so that held stages and idle packers see
it. Only control state is reset (valid bits, pointers, counters,
configuration, state machines). Data registers are not. ``scan_mode`` holds
the internal resets low.

Pipeline
--------

A chunk moves one stage a cycle. Stalls hold whole stages through their clock
gates, so the one-cycle carries stay exact. A stage that holds keeps its valid
bit, and bubbles are not squeezed out inside a partition.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - level
     - work
   * - 0
     - F0
     - tokenizer
     - input-queue read issued
   * - 1
     - F1
     - tokenizer
     - read data and sideband registered
   * - 2
     - T1
     - tokenizer
     - byte classes: delimiter, quote, escape, terminator, valid
   * - 3
     - T2
     - tokenizer
     - escape prefix, with the escape carry selecting one of two masks
   * - 4
     - T3
     - tokenizer
     - quote mask by prefix XOR with the parity carry; real delimiters and
       terminators
   * - 5
     - T4
     - tokenizer
     - segmented prefix count of real delimiters, restarted at each real
       terminator
   * - 6
     - T5
     - tokenizer
     - column index = carried count + local count, saturated at column 31;
       output register at the east edge
   * - 7
     - X0
     - top
     - each lane looks up its column's bank and write group on the way into
       eight four-lane skids
   * - 8
     - X1
     - top
     - skid head registered with per-quarter counts; record ends to the
       checker
   * - 9
     - X2
     - top
     - rank of each byte within its bank; pass choice (whole, halves,
       quarters)
   * - 10
     - X3a
     - top
     - one compaction network a bank: lane select and the shift by 1
   * - 11
     - X3b
     - top
     - shifts by 2 and 4
   * - 12
     - X4
     - top
     - shifts by 8 and 16 into the register at the bank's west edge
   * - 13
     - B1
     - bank
     - skid entry, with each slot's local buffer matched on the way in
   * - 14
     - B2
     - bank
     - pass register, with each slot's rank within its local buffer
   * - 15
     - B3
     - bank
     - packers append their column's bytes to 16-byte staging
   * - 16
     - B4
     - bank
     - write arbiter grants each memory's port; address, data and mask
       registered
   * - 17
     - W
     - memory
     - SRAM write

That is 17 cycles from the input-queue read to the SRAM write, against the
limit of 18. The crossbar's lookup and its compaction each took one more
register than first planned, and the bank one more, to meet the period. A
partial word is written under byte mask in the first cycle in which no other
word of its write group wants the port. Bytes that spill past a word that has
just filled are written in the next cycle, at 18. No cycle is left for a
repeater stage, so closure must do without one. The bound holds for every
byte, not only for the byte that fills a word.

Latency is counted as the Interface document defines it: the cycles from the
read of a byte's chunk to the write that stores it, less those in which the
stage holding the byte was held by a stall. A beat in the second entry of a
skid counts as held, because it is there only because the stall was decided
a cycle after it was sent. A byte that waits in its packer while the port is
free of its group's other buffer is not held. The latency script measures
this for every byte (see the Verification document).

Carries
~~~~~~~

The three carries are one-cycle loops, each a small mux or adder over values
computed a stage earlier, and they advance only with a valid data beat.

- Escape carry (T2): set when the chunk ends with an unescaped escape byte.
  It selects between the two escape masks computed for carry 0 and carry 1.
- Parity carry (T3): XOR of the chunk's unescaped quote bytes.
- Column carry (T5): the carried count plus the chunk's real delimiters, or
  the count after its last real terminator. The count is 16 bits and
  saturates.

All three are cleared at the first beat of every file.

Stalls
~~~~~~

Stalls come from five places, each registered before it crosses a partition
edge: the crossbar's extra passes, the checker's extra record ends, a bank
(a packer that would overflow, a write conflict, a full file-end queue or a
full buffer), the status queue when nearly full, and a configuration change,
which drains the pipeline.

Across a partition edge, the sender drives ``*_valid`` and the data from
flops, and the receiver drives its stall from a flop. A beat moves in a cycle
in which valid is high and stall is low, and each side works that out from
the two flops, so no signal crosses the edge twice in a cycle. A sender whose
beat did not move keeps it and its valid. The receiver holds a two-entry
skid, and its stall flop is set when the skid will be full after the edge, so
one more beat can still move in the cycle in which the receiver decides to
stall, and the skid takes it.

Crossbar
~~~~~~~~

The crossbar compacts each chunk's bytes into four 16-byte bank ports. Lanes
carry the byte, its engine column and a valid bit (14 bits). X1 looks up each
lane's bank and local buffer (so its write group) in the active map, which the
configuration decode keeps as a table of engine column to bank and local
index.

X2 computes, for each lane, the number of earlier lanes of the same bank in
the chunk, in each half and in each quarter, and decides the passes. A chunk
goes in one pass when every bank gets at most 16 bytes and every write group
at most 8. Otherwise each 16-lane half goes in one pass where it fits, or as
two 8-lane quarters, so a chunk takes 1 to 4 passes and a packer never receives
more than 8 bytes in a pass. While X2 works through the passes of one chunk it
stalls X1.

X3 moves each byte of a pass toward slot 0 of its bank by (lane - rank),
through five stages that shift by 1, 2, 4, 8 and 16 lanes under the bits of
that distance, the lowest bit first. Bytes of one bank keep their order, the
distance never decreases along the lanes, and two bytes never meet in one
stage. Buffering, not the muxes, sets the delay of this network (Integration
notes, section Crossbar references), so each stage is placed along the data's
path.

X4 registers each bank's 16 slots at the bank's west edge, with
``bank_in_last`` on the last pass of a chunk that ends a file. A bank gets
``bank_in_valid`` for a pass in which it has at least one byte, and for the
last pass of a file even when it has none.

Column-count checker
~~~~~~~~~~~~~~~~~~~~

The checker takes the chunk's real terminators and delimiters from X1 and
handles two record ends a cycle. For each record end it counts the real
delimiters since the previous record end (or adds the carried count for the
first in the chunk), checks the count against the expected count and the
column limit, and pushes a status word. At the end of a file it marks the last
word, or pushes a word of its own (see the Interface document). A chunk with
more than two record ends holds X1 for one cycle for each two more.

Configuration
~~~~~~~~~~~~~

Configuration beats travel the data path, marked, to the decode in the top,
which checks them and keeps an accepted one as pending (a later one replaces
it). A rejected one sets a flag that goes into the next status word.

The tokenizer notes each configuration beat that leaves F1. When the first
data beat of a file reaches F1 and such a beat has passed since the last
change, the tokenizer holds it there and raises ``tok_drain_request`` once
T1 to T5 are empty. The top waits until its own stages are empty and every
bank reports ``bank_idle`` (input empty, all final beats sent), then makes the
pending values active in one cycle, including each bank's list of engine
columns, and pulses ``cfg_apply``. The beat goes on in the next cycle. Because
nothing of the old file is left anywhere, no tdest or map is ever mixed between
files.

Column bank
~~~~~~~~~~~

B1 matches each slot's engine column against the bank's list of 8 engine
columns (``cfg_columns``) to find its local buffer. Each packer collects its
column's bytes into 16 bytes of staging, which hold the word being filled and
the start of the next. A packer holds at most 7 + 8 = 15 bytes, because the
crossbar gives it at most 8 bytes a pass and it writes a word once one is full.

The write arbiter serves each memory's write port for the two packers of its
write group. A full word has priority over a partial word. Between two full
words the base arbiter alternates and stalls the crossbar for the cycle. A
partial word is written under byte mask (``wmask_in``) in any cycle in which
no full word of the group wants the port, and the next bytes complete that
word under mask. At the end of a file every packer writes what it holds, so a
word never holds bytes of two files. The arbiter is its own module,
``csvp_bank_write_arbiter``, placed beside the memories' write pins with free
space kept around it for the ECO.

Local buffer *i* is a ring of 64 words in memory *i* mod 4, at words
64 x (i div 4) to 64 x (i div 4) + 63. The file-end queue keeps, for each of up
to 4 file ends, each column's end position. When it is full the bank takes no
new file end from its skid, and the skid fills and stalls the crossbar.

The drain scheduler sends a column's block when 64 bytes of its current file
are written, or its tail once its file end is at the head of the queue. A
128-bit beat is two words of one memory, which take two read cycles, so the
drain reads two memories side by side and interleaves the beats of two
columns' blocks, each beat with its own tdest. The stream then carries one beat
a cycle. An output skid takes the stream's tready.

One lane reads one memory at 8 bytes a cycle, and a write group may gain 8
bytes a chunk, so such a group needs a lane on its memory in every cycle. A
free lane therefore takes first a ready column that holds two or more whole
blocks, and takes the next ready column after the one taken last, in cyclic
order, only where none holds a second block. A column whose memory is read
less often than it fills piles up a second block within 8 cycles, and from
then on a lane stays on it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - count
     - use
   * - ``csvp_sram_64x64``
     - ``fakeregfile_64x64``
     - 4 in the tokenizer
     - input queue, 64 bits of each chunk; write on ``in_clk``, read on
       ``core_clk``
   * - ``csvp_sram_128x64``
     - ``fakeregfile_128x64``
     - 4 in each bank
     - column buffers, one write group each; both ports on ``core_clk``

Both macros have one read and one write port, with a registered read (data
after the read clock edge, 218 ps at the typical corner, the only corner that
the kit gives) and a per-bit write mask. Reading and writing one address in the
same cycle returns the old word, and the design never needs the new one.

Partition ports
---------------

Each partition output is driven by a flop. Inputs may go through a little
logic before their first flop.

Tokenizer
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``in_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_reset``, ``in_reset``
     - in
     - 1
     - own
     - synchronous resets, active high
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable, test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
     - chains (bit 0 on ``in_clk``)
   * - ``s_axis_tdata``, ``_tkeep``, ``_tuser``, ``_tlast``
     - in
     - 256, 32, 1, 1
     - in_clk
     - input beat
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - in_clk
     - handshake, as gated by the top's port stage
   * - ``cfg_delimiter``, ``cfg_quote``, ``cfg_escape``, ``cfg_terminator``
     - in
     - 8 each
     - core_clk
     - active bytes, static between activations
   * - ``cfg_escape_enable``
     - in
     - 1
     - core_clk
     - active escape enable
   * - ``cfg_apply``
     - in
     - 1
     - core_clk
     - one-cycle pulse: pending values are active, the held beat may go on
   * - ``xbar_stall``
     - in
     - 1
     - core_clk
     - stall from the top's X1 skid
   * - ``tok_valid``
     - out
     - 1
     - core_clk
     - a beat in the output register
   * - ``tok_lane_byte``
     - out
     - 256
     - core_clk
     - byte of each lane
   * - ``tok_lane_column``
     - out
     - 32 x 5
     - core_clk
     - engine column of each lane (lane *j* in bits 5j+4 to 5j)
   * - ``tok_lane_valid``
     - out
     - 32
     - core_clk
     - lane holds a file byte (tkeep, not a configuration beat)
   * - ``tok_lane_delimiter``, ``tok_lane_terminator``
     - out
     - 32 each
     - core_clk
     - real delimiter, real terminator
   * - ``tok_field_carry``
     - out
     - 16
     - core_clk
     - real delimiters in the open record before lane 0 (saturating)
   * - ``tok_config``
     - out
     - 1
     - core_clk
     - the beat is a configuration beat (tdata in ``tok_lane_byte``)
   * - ``tok_last``
     - out
     - 1
     - core_clk
     - the beat ends a file
   * - ``tok_open_quote``
     - out
     - 1
     - core_clk
     - quote state after the beat's last byte
   * - ``tok_drain_request``
     - out
     - 1
     - core_clk
     - a file's first beat is held at F1 and T1 to T5 are empty

Column bank
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_reset``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - chains
   * - ``bank_in_valid``
     - in
     - 1
     - a pass for this bank
   * - ``bank_in_byte``
     - in
     - 16 x 8
     - slot bytes, slot 0 first
   * - ``bank_in_column``
     - in
     - 16 x 5
     - engine column of each slot
   * - ``bank_in_slot_valid``
     - in
     - 16
     - slots used, always a run from slot 0
   * - ``bank_in_last``
     - in
     - 1
     - the file ends after this pass
   * - ``bank_stall``
     - out
     - 1
     - registered stall (skid full)
   * - ``bank_idle``
     - out
     - 1
     - registered: no pass in flight or held, no byte in staging or buffers,
       and no file end waiting (exact cycle below)
   * - ``cfg_columns``
     - in
     - 8 x 5
     - engine column of each local buffer, static between activations
   * - ``m_axis_col_tdata``, ``_tdest``, ``_tkeep``, ``_tlast``, ``_tuser``
     - out
     - 128, 5, 16, 1, 1
     - column stream beat
   * - ``m_axis_col_tvalid``, ``m_axis_col_tready``
     - out, in
     - 1
     - handshake, gated by the top's port stage

All bank ports are on ``core_clk``. ``bank_idle`` is high in cycle *t* exactly when
``core_reset`` was low in cycles *t* - 3 and *t* - 2, ``bank_in_valid`` was low in
cycles *t* - 2 and *t* - 1, and before cycle *t* - 2 every byte that the bank
took since the reset had left on the column stream, together with the final
beats of every file end that it took, so with no new pass it rises in the
third cycle after the one in which the last beat moves or the first one with
``core_reset`` low.

Scan
----

Scan is full scan with ASAP7 SDFH flops (QN only, so every flop inverts and a chain of odd length returns its stream inverted), swapped in
by the flow after floorplan and stitched by location after global placement.
Reset synchronizers and the input-queue pointer synchronizers stay out of the
chains, and no chain mixes clocks. Clock gates are ICG cells behind
``csvp_clock_gate``, with the test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - top ports
     - level
     - chains
     - clock
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - top
     - 2
     - bit 0 on ``core_clk``, bit 1 on ``in_clk`` (port stage)
   * - ``scan_in[5:2]``
     - tokenizer
     - 4
     - bit 2 on ``in_clk``, bits 3 to 5 on ``core_clk``
   * - ``scan_in[7:6]`` to ``scan_in[13:12]``
     - banks 0 to 3
     - 2 each
     - ``core_clk``

ECO revision
------------

The ECO revision changes only how the bank's write arbiter settles a write
group whose two packers meet. Ports, pins, memories, the drain, the packers'
staging and the clock gates are those of the base revision, and no register is
added or renamed. The ECO is placed and routed into the routed base bank, and
sign-off's frozen check holds its ports, pins, pin order, outline and clock
tree to the base bank's. The revision is kept as a patch on the base RTL, which
``make eco-rtl`` applies to a copy of ``rtl/`` in the build folder. The
Interface document states the rule as seen at the ports (section Write groups),
with the order in which a group's blocks then leave.

Urgency
~~~~~~~

Each packer reports ``urgent`` when the pass at B2 is valid and brings it more
bytes than its staging has free (``pass_count`` > ``room``). ``room`` is 16
less the bytes staged. A file end rounds the fill up to a whole word, so
``room`` is 0 or 8 after one. An urgent packer's staging would overflow at the
next edge unless its first word is written in this cycle. The crossbar gives a
packer at most 8 bytes a pass, so an urgent packer holds at least 9 bytes
and its first word is full, or it holds 16 after a file end and its first
word is full or was closed by the file end. It asks for the port unless its
buffer is full (``blocked``): for a full write, or for a partial one where a
file end closed a first word of fewer than 8 bytes. Either way a granted
urgent packer writes its first word and frees 8 bytes, which the pass needs.

Arbiter rule
~~~~~~~~~~~~

A tie is a cycle in which both members of a group ask for the same kind of
write, both full or both partial.

.. list-table:: One write group in one cycle
   :header-rows: 1

   * -
     - base revision
     - ECO revision
   * - grant
     - a full word beats a partial one, and a tie goes to the member after
       the one in the toggle
     - the urgent member where it is the only urgent member asking, and
       otherwise as in the base revision
   * - toggle (reset to member 0)
     - at every tie, the member granted
     - at every tie, the member granted, also where urgency chose it
   * - pass held
     - two full words (a conflict), a packer that would overflow, or a file
       end with the file-end queue full
     - a packer that would overflow, or a file end with the file-end queue
       full

A packer would overflow when it is urgent and is not granted. In the ECO
revision that leaves two cases. Where both members are urgent, the toggle
picks the winner as in any tie and the pass is held. In the next cycle, which
handles the same pass again, the loser is the only urgent member and is
written. Where an urgent member is blocked, the pass is held until the drain
frees its buffer. A conflict of two full words no longer holds the pass. The
toggle's member is written, and the other one in the next cycle, unless the
first one is then the only urgent member.

A held pass keeps the skid's head, and the skid raises ``bank_stall`` when both
of its entries are full. With a pass arriving every cycle, the crossbar
therefore stalls for one cycle for each cycle in which the pass is held.

Hold path
~~~~~~~~~

The pass register's hold is the enable of ``u_pass_gate``, the bank's most
critical path, with a few ps of setup margin at 889 ps. In the base revision
it ran through the arbiter, because each packer's overflow term waited for its
grant. The ECO revision forms the hold of a group from its members' urgent
terms (u0, u1) and requests (r0, r1, for a full or a partial write) alone::

    stall = (u0 and u1) or (u0 and not r0) or (u1 and not r1)

This equals "an urgent member is not granted". One port grants at most one
member, so of two urgent members one is not granted. An urgent member without
a request is blocked, so it is not granted either.
Conversely, an urgent member that asks while the other is not urgent is the
only urgent member asking, and it is granted. The hold is then the urgent
compare, which the base already had, an AND and the OR into the gate, and it
needs neither the grant nor the toggle. The grant now waits for the compare
instead, on its way to the write registers and the packers' next state, which
do not feed the pass gate. With 9 to 12 columns a bank a group has three
members, and the stall is two or more urgent members, or an urgent member
without a request.

Size
~~~~

The plan's estimate for the change was about 80 gates and two flops a bank.
The rule needs no state. Urgency is a compare of two registers that the base
already has (``pass_count`` and ``room``), and the toggle stays one flop a
group, so no flop is added. We synthesized the base and ECO banks with Yosys
(``read_slang`` and ``synth``), once to its generic gates and once mapped by
ABC to the kit's RVT cells at the slow corner.

.. list-table::
   :header-rows: 1

   * - count
     - base
     - ECO
     - difference
   * - arbiter, generic cells
     - 47
     - 83
     - +36
   * - arbiter, ASAP7 cells
     - 34
     - 75
     - +41
   * - bank, generic cells, modules kept
     - 37,180
     - 37,207
     - +27
   * - bank, generic cells, flattened
     - 33,508
     - 33,576
     - +68
   * - bank, ASAP7 cells, flattened
     - 25,563
     - 25,690
     - +127
   * - bank, flops
     - 3,990
     - 3,990
     - 0

Each group gains its urgent requests, the override of the round robin and its
stall terms, about ten gates, and loses its conflict test. Each packer's
overflow term loses its AND with the retire term and leaves the compare that
it already had. That puts the change at about half the estimate's gates. The
totals of the whole bank are less exact than the arbiter's own count, because
ABC's result depends on the order of its input. With the modules kept, the
unchanged drain and match came out 9 cells larger and 13 smaller in the ECO
run. The ECO's arbiter maps to 7.3 um2 of cells (3.1 um2 in the base), well
inside the 80 um2 that the keep-outs beside the write-enable pins hold
(Floorplan, section Keep-outs).

Conflict rate
~~~~~~~~~~~~~

The bench's conflict run measures ``conflict_rate_pct`` on 1,024 records of 16
one-byte fields, timed from the 256th chunk. A record is 32 bytes, one chunk,
and the run's map puts columns 0 to 7 on bank 0. Banks 1 and 2 take four busy
columns each, one in every write group, so only bank 0 meets conflicts. Each
of bank 0's packers gains 2 bytes a chunk (its field's byte and the delimiter
after it), so all eight fill a word in the same cycle every fourth chunk, and
the four write groups meet at once.

In the base revision every such meeting is a conflict. The toggle's member is
written in the meeting's cycle, which holds the pass, and the other member in
the next cycle, which handles the same pass again. Four chunks take five
cycles, and ``conflict_rate_pct`` is 80%.

In the ECO revision no packer of this run is ever urgent. A packer holds at
most 10 bytes (its full word and the 2 bytes of the meeting's pass), so its
room is at least 6 bytes against 2 a pass. At a meeting the toggle's member is
written and the pass is taken. In the next cycle the other member's full word
meets the first member's partial word and is written. No pass is held, four
chunks take four cycles, and ``conflict_rate_pct`` is 100%, to be held to the
chunk rate's band (99.9% to 100%) in place of the base revision's 79.5% to
80.5%. Bank 0's stream then needs a beat every cycle, which is the drain's
full rate. All eight buffers complete a block within a few cycles of one
another and none holds a second before the lanes reach it, so the cyclic
order takes the columns in turn. Neighbouring columns lie in different
memories, so neither lane waits for the other's memory and no buffer fills.

The same rule gives the run's exact-cycle windows, which count one extra cycle
for every chunk with a conflict in the base revision and none in the ECO
revision. Bank 0's packers there gain 1 or 2 bytes a chunk and hold at
most 11 bytes, so none is urgent. The busy packers of banks 1 and 2, which
gain up to 8 bytes, have an idle partner, so an urgent one is always granted.
