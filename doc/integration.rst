Integration notes
=================

Dungannon-CSVP is delivered as one hardened block, ``csvp``, with the
tokenizer and the four column banks hardened inside it. The accelerator
places eight of them, and each behaves at its ports as the Interface
document states.

Ports
-----

The ports, with their widths, clocks and meaning, are listed in the Interface
document, section Ports, and the scan chains behind ``scan_in`` and
``scan_out`` in the Specification, section Scan. The budget that each port
leaves to the chip is given in the Timing constraints document, section Port
budgets, and the drivers and loads that the block was timed with in its
section Drivers and loads.

The input stream enters on the west edge, beside the tokenizer, and
``in_clk`` and ``in_rst_n`` come in at the north end of that edge. Each column
stream leaves on the east edge beside its bank. The status stream, the scan
ports, ``core_clk`` and ``core_rst_n`` are on the north edge. Pins on the
east and west edges are on M4 and those on the north edge on M5, in the order
that the Floorplan document gives (section Pins).

Clocks
------

``in_clk`` comes from the decompressor and ``core_clk`` from the engine
controller. They are asynchronous to each other, and the engine makes no
assumption about their phase or ratio beyond the periods of the
specification (1,000 ps and 889 ps). The periods are minimums, and either
clock may run slower. Both must run while either reset is low, because the
engine synchronizes the reset requests into each clock. Outside reset either
clock may stop and start again, but ``in_clk`` must give one more rising edge
after the edge at which a beat moves, because the input register writes the
beat into the queue at that next edge. In scan
shift both run at 100 MHz.

Port budgets count from the mean arrival of the clock at the block's own
registers. In the top's sign-off run of the release run that mean was
519.8 ps for ``core_clk`` at SS, 386.1 ps at TT and 310.8 ps at FF, with a
port skew of 25.4 ps, 36.9 ps and 45.0 ps (run record "Release run"). The
FF figure is over the specification's 44.45 ps, an open item.

Resets
------

``in_rst_n`` must be asserted at power-up and after scan shift, alone or with
``core_rst_n``. With that rule either reset clears the whole engine, and each
must be held low for at least 4 cycles of the slower clock (Interface,
section Reset). Otherwise integration may drive each from its own domain's
reset. A reset of ``in_rst_n`` alone
restarts the input stream, and the decompressor must start a new file after
it. A reset of ``core_rst_n`` alone may come in the middle of a file, and the
engine then drops the rest of that file at its input. In both cases the
column encoder and the engine controller see the file in flight end without
its final beats or its end-of-file word, and must drop what they hold of it.

Column streams
--------------

The column encoder must take interleaved beats of two columns on one stream
and keep a block in assembly for each column. It splits fields itself. A
field arrives raw, quotes and escapes included, followed by the delimiter or
terminator that ended it. The last field of a file without a terminator has
no end marker. The order of blocks between columns, and between the tail of
one file in one column and the blocks of the next file in another, is free.

Base and ECO revisions
----------------------

The two revisions differ only in how the bank's write arbiter settles a write
group whose two columns meet (Specification, section ECO revision). At a
meeting of two full words the base revision writes the column that the group's
toggle does not name and holds the pass, so the input stalls for a cycle. The
ECO revision first writes a column that would otherwise overflow, and holds
the pass only where a column would overflow. Both revisions also hold it for a
file end while the file-end queue is full. The blocks of the two columns of a
group can therefore leave in a different order, as the Interface document
shows for the conflict run (section Write groups), and the ECO revision loses
fewer cycles to conflicts.

Nothing else differs at the pins. The ports, pins, memories, drain, packers'
staging and clock gates are those of the base revision, and no register is
added or renamed. The ECO is placed and routed into the routed base bank, and
sign-off's frozen check holds the ECO bank's ports, pins, pin order, outline
and clock tree to the base bank's (Specification, section ECO revision).
Both revisions are delivered, because the column encoder has yet to be
approved for the new block order.

Physical
--------

The outline is a fixed rectangle (Floorplan, section Outlines). The block
routes on M1 to M7 and leaves every third M7 track to the chip, whose ring
between engines crosses every engine on M7. M7 is vertical with a track pitch
of 0.064 um, and the tracks at x = 0.144 um plus multiples of 0.192 um from
the block's west edge carry no signal wire of the block. The floorplan check
verifies that for signal wires and for the power grid. The top's M7 power
straps are single 0.032 um wires on the block's own tracks, a VDD and VSS
pair every 0.768 um (Floorplan, section Power grid), so no metal of the block
lies on those tracks or closer to them than M7's minimum spacing.

Power comes in on M9 through 16 um bumps. The bump sites stand in four rows
50 um apart, centred on the block's height at y = 32.055 + 50j um, and
alternate along each row every 25 um, VSS first. VSS bumps are at
x = 10 + 50i um and VDD bumps at x = 35 + 50i um, 36 VSS and 32 VDD bumps in
all, so each rail has a bump every 50 um and the rails are staggered by
25 um. The block's supply pins are the M9 straps under each site, and the
top's drop was checked with these sites as its only sources (Static drop of
the top's grid with the partitions' current spread, section Results).

Power
-----

Each figure is the sign-off power check of the release run (run record
"Release run"), on the bench's workload at TT and 889 ps, with the
parasitics of the final layout. The bank's figure is that of one bank, and
the top's holds its five partitions.

.. list-table::
   :header-rows: 1

   * - level
     - base revision
     - ECO revision
   * - ``csvp_tokenizer``
     - 40.48 mW
     - 40.48 mW (the base tokenizer)
   * - ``csvp_bank``
     - 47.12 mW
     - 47.14 mW
   * - ``csvp``
     - 255.31 mW, of which 228.98 mW in the partitions
     - 255.37 mW, of which 229.03 mW in the partitions

Crossbar references
-------------------

The compaction network follows the mux-based unidirectional switch
structures of "Unidirectional Switch Boxes for Synthesizable Reconfigurable
Arrays" and of "Mask-Programmable Routing versus Field-Programmable Switch
Boxes", and their point that buffering rather than the switches sets the delay
of such a network. The CS294-7 lecture on interconnect gives the background.
Their FPGA fabrics are not used.
