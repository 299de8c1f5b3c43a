Interface
=========

Dungannon-CSVP takes delimited text as 32-byte chunks on one AXI4-Stream and
delivers every byte of every field into a buffer for its column. Column
buffers leave as 64-byte blocks on four 128-bit column streams, and one 32-bit
status word per record reports its field count and faults. The engine is
verified at its ports against what is written here. Sizes are given for
``COLS_PER_BANK`` = 8, the value built. Where a size follows from that
parameter the formula is given once.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - name
     - value
     - rule
   * - banks
     - 4
     - fixed
   * - columns per bank
     - 8
     - ``COLS_PER_BANK``
   * - engine columns (column limit)
     - 32
     - 4 x ``COLS_PER_BANK``
   * - tdest width
     - 5
     - clog2 of the engine columns
   * - block
     - 64 bytes, 4 beats
     - fixed
   * - column buffer
     - 512 bytes
     - 8 x floor(128 / ceil(``COLS_PER_BANK`` / 4)) bytes

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``in_clk``
     - in
     - 1
     -
     - input stream clock (decompressor), 1.0 GHz
   * - ``in_rst_n``
     - in
     - 1
     - asynchronous
     - reset, active low
   * - ``core_clk``
     - in
     - 1
     -
     - engine clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - in_clk
     - one chunk, byte *i* in bits 8i+7 to 8i
   * - ``s_axis_tkeep``
     - in
     - 32
     - in_clk
     - bytes present
   * - ``s_axis_tuser``
     - in
     - 1
     - in_clk
     - configuration beat
   * - ``s_axis_tlast``
     - in
     - 1
     - in_clk
     - last beat of a file
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - in_clk
     - handshake
   * - ``m_axis_col{k}_tdata``
     - out
     - 128
     - core_clk
     - 16 bytes of one column, byte *i* in bits 8i+7 to 8i
   * - ``m_axis_col{k}_tdest``
     - out
     - 5
     - core_clk
     - engine column
   * - ``m_axis_col{k}_tkeep``
     - out
     - 16
     - core_clk
     - bytes present
   * - ``m_axis_col{k}_tlast``
     - out
     - 1
     - core_clk
     - last beat of a block or of a tail
   * - ``m_axis_col{k}_tuser``
     - out
     - 1
     - core_clk
     - final beat of the column for this file
   * - ``m_axis_col{k}_tvalid``, ``m_axis_col{k}_tready``
     - out, in
     - 1, 1
     - core_clk
     - handshake
   * - ``m_axis_status_tdata``
     - out
     - 32
     - core_clk
     - record status word
   * - ``m_axis_status_tvalid``, ``m_axis_status_tready``
     - out, in
     - 1, 1
     - core_clk
     - handshake
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - both
     - held at 0 in function, at 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14, 14
     - both
     - scan chains (Specification, section Scan)

Here *k* runs from 0 to 3, and column stream *k* carries the columns of bank
*k*. Every handshake follows AXI4-Stream: a beat moves in a cycle where tvalid
and tready are both high, and a source that raises tvalid keeps the beat
unchanged until it moves.

Input stream
------------

A file is a sequence of data beats (``s_axis_tuser`` = 0) that ends with a
beat with ``s_axis_tlast`` = 1. The first data beat after reset, or after a
beat with ``s_axis_tlast``, starts a file. ``s_axis_tkeep`` must be a run of
ones from byte 0 (so a beat carries bytes 0 to n-1, n from 0 to 32). A data
beat with ``s_axis_tkeep`` all zero carries no byte. It is legal anywhere, and
with ``s_axis_tlast`` it ends the file. Bytes with tkeep low are dropped, and
a tkeep that is not a run from byte 0 is outside this specification.

A beat with ``s_axis_tuser`` = 1 is one configuration beat. Its ``tkeep`` and
``tlast`` are ignored, it carries no file data, and it may stand between files
or inside one.

Configuration beat
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits of tdata
     - field
     - reset value
   * - 7:0
     - delimiter byte
     - 0x2c (comma)
   * - 15:8
     - quote byte
     - 0x22 (double quote)
   * - 23:16
     - escape byte
     - 0x5c (backslash)
   * - 31:24
     - record terminator byte
     - 0x0a (line feed)
   * - 32
     - escape enable
     - 0 (no escape)
   * - 63:48
     - expected field count, 0 turns the check off
     - 0
   * - 64 + 2c + 1 : 64 + 2c
     - bank of engine column *c*, for *c* from 0 to 31
     - c mod 4

All other bits are ignored. A configuration is rejected whole when the map
gives a bank more than ``COLS_PER_BANK`` columns, when the expected count is
above the column limit (32), or when the delimiter, quote and terminator bytes
are not all different, or, with escape enabled, the escape byte equals one of
them. Since 32 columns fill 4 banks of 8 exactly, an accepted map gives every
bank exactly 8 columns. A rejected configuration changes nothing, and the next
status word that the engine sends has bit 20 set.

An accepted configuration becomes pending. A later configuration beat replaces
a pending one. Pending values become active at the first data beat of the next
file that starts after the configuration beat, and never inside a file: a
configuration beat inside a file leaves the rest of that file parsed as
before. Before that first beat is parsed, every byte of the earlier files has
left on the column streams, with the final beats of every column. The
activation therefore costs throughput (the pipeline drains), and nothing else
is seen.

Local buffers
~~~~~~~~~~~~~

Bank *k* holds the 8 engine columns that the active map gives it, in local
buffers 0 to 7 in increasing order of engine column. Local buffer *i* is stored
in memory *i* mod 4 of the bank, and the local buffers that share a memory
form a write group (buffers *g* and *g* + 4). Under the reset map, bank *k*
holds columns *k*, *k* + 4, ... *k* + 28, and write group *g* of bank *k*
holds columns 4g + k and 4g + k + 16.

Parsing
-------

Bytes are parsed in stream order, byte 0 of a beat first, across beats of one
file. Parsing restarts at the start of every file: quote state closed, no
pending escape, field count 0, column 0.

Escape
  With escape enabled, a byte is escaped when it follows an odd run of escape
  bytes (the run may span beats). An escaped byte is a literal: it is never a
  quote, delimiter, terminator or escape. The escape bytes themselves are
  literals too.

Quote
  Every byte that equals the quote byte and is not escaped toggles the quote
  state. A doubled quote inside a quoted field toggles it twice and so leaves
  it open, as CSV expects.

Real delimiter and terminator
  A byte equal to the delimiter (terminator) that is not escaped and is seen
  while the quote state is closed is a real delimiter (terminator). A
  delimiter or terminator inside quotes is a literal.

Fields and records
  A record ends at each real terminator. A field ends at each real delimiter
  and at the end of its record. The field count of a record is its number of
  real delimiters plus one, so an empty line is a record of one empty field.
  The field index of a byte is the number of real delimiters before it in its
  record.

Landing
  Every byte of a data beat lands in exactly one engine column: the one whose
  number is its field index, or the last column (31) where the index is
  higher. A real delimiter or terminator lands in the column of the field that
  it ends, after that field's bytes. Quotes and escapes land as they were
  received. Bytes of one column land in stream order.

Column streams
--------------

Each engine column's bytes leave on the stream of its bank, with
``tdest`` set to the engine column. A column sends its bytes of one file as
blocks of 64 bytes, each four beats of 16 bytes with ``tkeep`` all ones and
``tlast`` on the fourth beat, as soon as a whole block is in its buffer.

At the end of a file, every engine column sends its tail. With R bytes left
(0 to 63), the tail is ceil(R / 16) beats, or one beat when R is 0. Every beat
of the tail but the last has ``tkeep`` all ones. The last has ``tkeep`` ones
on its low (R mod 16) bytes (all ones when R is a nonzero multiple of 16, all
zero when R is 0), and has both ``tlast`` and ``tuser`` set. ``tuser`` is never
set on any other beat, so each column of the engine sends exactly one beat
with ``tuser`` set for every file, empty columns and empty files included. In
a beat, the bytes above the last kept byte are unspecified.

A beat never holds bytes of two files. Within one column, beats leave in byte
order, and the final beat of a file comes before any beat of the next file.

Order is free across columns. A stream may interleave the beats of blocks of
two columns (a tail counts as a block here) beat by beat, each beat with its own ``tdest``, and the
blocks of different columns, and the tails of one file and the blocks of the
next file in another column, may leave in any order. The receiver keeps one
block per column being assembled and must accept interleaved beats.

A stream offers at most one beat a cycle. While ``tready`` is low, the columns
of that bank fill their buffers and the engine stalls the input once a buffer
is full. Nothing is lost.

Write groups
~~~~~~~~~~~~

The two local buffers of a write group (buffers *g* and *g* + 4 of a bank)
share one memory, which writes one 8-byte word a cycle. Each buffer gathers
its column's bytes in 16 bytes of staging, which hold the word being filled
and the start of the next, and asks for the memory's write port with its first
word. It asks for a full write once that word holds 8 bytes, and for a partial
write (under byte mask) while the word holds bytes not yet written or has been
closed by a file end. A buffer whose column buffer is full asks for nothing.
Two buffers meet when both ask in the same cycle, and the meeting is a tie
when both ask for the same kind of write.

Each group has a toggle that names the buffer written at its last tie. A tie
that the rules below leave to the toggle goes to the other buffer, and the
first tie after reset goes to buffer *g* + 4. The toggle is updated at every
tie, to the buffer written, whatever decided it, and at no other meeting.

A buffer is urgent in a cycle when the pass that its bank handles in that
cycle brings it more bytes than its staging has free. The free staging is 16
bytes less the bytes staged, where the bytes staged at a file end count as
whole words. Unless its first word is written in that cycle, an urgent
buffer's staging would overflow. A pass brings a buffer at most 8 bytes, so an
urgent buffer holds at least 9 bytes, or 16 after a file end. It asks for the
port unless its column buffer is full: for a full write, or for a partial one
where a file end closed a first word of fewer than 8 bytes. In the ECO
revision an urgent buffer that asks is written when it is the only urgent
buffer of its group that asks, whatever the other one asks for.

.. list-table::
   :header-rows: 1

   * - meeting
     - base revision
     - ECO revision
   * - full against partial, the partial one not urgent
     - full word written
     - full word written
   * - full against partial, the partial one urgent (after a file end)
     - full word written, pass held
     - partial word written
   * - two partial
     - toggle
     - toggle
   * - two full, neither urgent
     - toggle, pass held
     - toggle
   * - two full, one urgent
     - toggle, pass held
     - urgent buffer written
   * - two full, both urgent
     - toggle, pass held
     - toggle, pass held

The bank also holds the pass in a cycle in which an urgent buffer is not
written because its column buffer is full, and at a file end while 4 file ends
wait, in both revisions. A held pass is handled again in the next cycle, and
the input stalls once the bank's two-entry skid is full, so a stream of passes
loses one cycle for each cycle held. In the ECO revision a pass is held only
where a buffer would otherwise overflow.

The two buffers of a group never send blocks at the same time (a tail counts
as a block here), because the
drain reads one memory for one block at a time. All four beats of one block
leave before the first beat of the other, though beats of a column in another
memory may come between them. When a drain lane is free it chooses among the
ready buffers outside the memory that the other lane is reading. A buffer that
holds two or more whole blocks goes first. The lane takes the first such
buffer after the buffer taken last, in cyclic order of buffer number, and
where no ready buffer holds a second whole block it takes the first ready
buffer after the buffer taken last in the same order. A lane reads one memory
at 8 bytes a cycle, so a group that gains 8 bytes a chunk needs its memory
read in every cycle, and its blocks pile up until the first rule keeps a lane
on it.

When both buffers of a group write the last word of a block at one meeting,
the word written first makes its block ready one cycle before the other. With
the drain idle that block leaves first. With the drain busy both are ready
when a lane is next free. A buffer that then also holds a second whole block
goes first, and otherwise the cyclic order decides, in the same way in both
revisions.

The revisions can therefore send such blocks in different orders, for two
reasons:

- The ECO revision writes an urgent buffer first even where the toggle names
  the other one.
- The toggles part after the first meeting of two full words. In the base
  revision the second full word is written in the next cycle, which handles
  the held pass again and brings the first buffer no new bytes. In the ECO
  revision it is written while the next pass arrives, and it meets the first
  buffer's partial word, which is no tie. Under steady input the ECO revision
  thus counts one tie fewer for each such meeting.

In the conflict run (every buffer of bank 0 gains 2 bytes a chunk) all eight
buffers complete a word every fourth chunk. The base revision writes buffer
*g* first at every meeting and sends each round of blocks as buffers 0 to 7.
The ECO revision writes buffer *g* first at odd meetings and buffer *g* + 4 at
even ones. A block holds eight words, so it is completed at an even meeting,
and the blocks leave as buffers 4 to 7 and then 0 to 3.

Status stream
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - field count of the record, saturating at 65,535 (0 on an end-of-file word of its own)
   * - 16
     - count mismatch: the expected count is not 0 and differs from the field count
   * - 17
     - open quote at end of file: the quote state was open after the file's last byte
   * - 18
     - end of file
   * - 19
     - the record had more fields than the column limit (32)
   * - 20
     - a configuration beat between the previous word's record or file end and this one's, in stream order, was rejected
   * - 31:21
     - 0

The engine sends one word for every record, in record order, when the
record's terminator has been parsed. At the end of a file it sets bit 18 on the
last word of the file. If the file ends inside a record (bytes after its last
real terminator), that record's word is the last, with its own count and
checks and with bit 17 when the quote is open. Otherwise the engine sends one
more word with field count 0 and only bits 18 and 20 possibly set. So each
file gives exactly one word with bit 18, an empty file too. Note that an open
quote always leaves bytes after the last real terminator.

A record whose count differs from the expected count is flagged and all of its
bytes land as usual. Mismatch is judged on the saturated count only where the
count is below 65,535.

The status stream offers at most one word a cycle, through a 16-entry queue.
The engine parses at most two record ends a cycle and stalls the input for one
cycle for every two more in a chunk. Sustained records shorter than 32 bytes
therefore slow the engine below one chunk a cycle. While
``m_axis_status_tready`` is low the queue fills and the engine stalls the
input. No word is lost.

Throughput
----------

The engine accepts one chunk a core cycle while every chunk gives each bank at
most 16 bytes and each write group at most 8. A chunk beyond that is carried
in more passes: in one pass when within the limits, else as its two 16-byte
halves where each half fits, else as 8-byte quarters, so a chunk takes 1 to 4
cycles. The ``in_clk`` side accepts a beat every ``in_clk`` cycle into a
64-beat queue. A chunk that needs extra passes and has more than two record
ends takes the larger of the two counts of cycles.

The engine also loses cycles where the configuration changes (the pipeline
drains), where a status word or a column buffer cannot leave because its
stream's ``tready`` is low, where more than two records end in a chunk, and where the buffers of a write group meet (see
Write groups). A write conflict occurs when both buffers of a write group
complete a word in the same cycle. The base revision then stalls the input for
one cycle. The ECO revision writes one of the words in that cycle and the
other in the next, and stalls the input only where a buffer would otherwise
overflow. Under the reset map the two columns of a write group are 16 fields
apart, so records of at most 16 fields, which use only columns 0 to 15, never
meet one: each of their write groups has one busy buffer. A file also costs each
bank at least 8 cycles on its column stream for the final beats, so a stream
of very short files runs slower than one chunk a cycle. Each bank keeps up to
4 file ends waiting for their tails.

Latency
~~~~~~~

Without bank conflicts, every byte is written into its column buffer at most
18 core cycles after the engine reads its chunk from the input queue. A bank
conflict is a cycle in which both buffers of a write group want the group's
write port, for a full word or a partial one. Every stall holds the whole
pipeline behind it, so the bound counts the cycles from the read to the write
less those in which the stage holding the byte was held by a stall of any
source: a write conflict in the base revision, an extra crossbar pass or
record-end cycle, a held pass in any bank, column or status backpressure, or a
configuration change. A byte that waits in its packer for a free port is not
held, and those cycles count. In the ECO revision a write conflict holds no
stage, so the word written second waits a cycle in its packer, which counts.

Reset
-----

``core_rst_n`` and ``in_rst_n`` are asynchronous, active low, and each must be
held low for at least 4 cycles of the slower clock. ``in_rst_n`` must be
asserted at power-up and after scan shift, alone or with ``core_rst_n``. With
that rule either one resets the whole engine: both clock domains enter reset
within 3 cycles of their own clock after the falling edge, and stay in reset
until both ports are high and then for at least 8 more cycles of each clock.

The ports change only on their own clock's rising edge, also while a reset
begins. ``s_axis_tready`` falls on the ``in_clk`` edge at which the ``in_clk``
domain enters reset, every ``tvalid`` falls on the ``core_clk`` edge at which
the ``core_clk`` domain does, and they stay low until both domains are out of
reset. A beat that moved before that edge was taken, so no transfer is split,
and no port accepts or offers a transfer while the logic behind it is in reset.

Everything in flight is dropped: the file being parsed, its unsent blocks and
status words, any pending configuration, and a rejection not yet reported. The active configuration returns
to its reset values. After the reset the engine is idle, and the first beat
that it takes may come in the first cycle in which ``s_axis_tready`` is high.

A reset on ``core_rst_n`` alone leaves the decompressor, on ``in_clk``,
running. If it had sent part of a file (a data beat without ``tlast`` since
the last ``tlast``), the engine accepts and discards its data beats up to and
including the next beat with ``tlast`` and parses from the beat after it.
Configuration beats in that stretch are taken as usual. A reset on
``in_rst_n`` means that the decompressor starts again, so the next data beat
starts a file.

The file in flight at a reset is abandoned on the outputs too. Its
remaining beats, final beats and status words are never sent, and the column
and status streams resume with the next file.

Scan
----

In scan shift (``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 100 MHz
and every flop but the reset synchronizers is on one of the 14 chains. Each
scan flop gives only QN, the complement of the bit it takes from its scan
input, so a chain with an odd number of flops returns its stream inverted.
The chain table of the Specification (section Scan) gives their order and
length. ``scan_mode`` = 1 holds the engine's internal resets inactive so that
shifting does not disturb them.
