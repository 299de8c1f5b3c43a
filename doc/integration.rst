Integration notes
=================

Dungannon-CSVP is delivered as one hardened block, ``csvp``, with the
tokenizer and the four column banks hardened inside it. The accelerator
places eight of them. This note gives what chip integration needs beyond the
port behaviour in the Interface document.

Clocks
------

``in_clk`` comes from the decompressor and ``core_clk`` from the engine
controller. They are asynchronous to each other, and the engine makes no
assumption about their phase or ratio beyond the periods of the
specification. Both must run while either reset is low, because the engine
synchronizes the reset requests into each clock. In scan shift both run at
100 MHz.

Resets
------

Either reset clears the whole engine. Integration may drive each from its
own domain's reset. A reset of ``in_rst_n`` alone restarts the input stream,
and the decompressor must start a new file after it. A reset of
``core_rst_n`` alone may come in the middle of a file, and the engine then
drops the rest of that file at its input. In both cases the column encoder
and the engine controller see the file in flight end without its final beats
or its end-of-file word, and must drop what they hold of it.

Column streams
--------------

The column encoder must take interleaved beats of two columns on one stream
and keep a block in assembly for each column. It splits fields itself: a field
arrives raw, quotes and escapes included, followed by the delimiter or
terminator that ended it. The last field of a file without a terminator has no
end marker. The order of blocks between columns, and between the tail of one
file in one column and the blocks of the next file in another, is free.

Base and ECO revisions
----------------------

The two revisions differ only in the bank's write arbiter, which changes the
order in which blocks of the two columns of a write group leave. The base
revision alternates between them at a write conflict and stalls the input for
a cycle. The ECO revision gives the port to the column that would overflow
next cycle and stalls only then. Both are delivered, because the column
encoder's owners have yet to approve the new order.

Physical
--------

The outline is a fixed rectangle. The input stream enters on the west edge,
the four column streams leave on the east edge beside their banks, and the
status stream, scan, ``core_clk`` and ``core_rst_n`` are on the north edge.
The block routes on M1 to M7 and leaves every third M7 track to the chip,
whose ring between engines crosses every engine on M7. Power comes in on M8
and M9 from bumps every 50 um for each rail, VDD and VSS staggered by 25 um.
The Floorplan document gives the pin order and the power-grid pitch.

Crossbar references
-------------------

The compaction network follows the mux-based unidirectional switch
structures of "Unidirectional Switch Boxes for Synthesizable Reconfigurable
Arrays" and of "Mask-Programmable Routing versus Field-Programmable Switch
Boxes", and their point that buffering rather than the switches sets the delay
of such a network. The CS294-7 lecture on interconnect gives the background.
Their FPGA fabrics are not used.
