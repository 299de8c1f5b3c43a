Floorplan
=========

The engine is one rectangle of 433.296 by 214.11 um, and its data flows from
west to east. The tokenizer is a full-height strip on the west side, the
spine in the middle holds the top level's own cells (crossbar, checker,
configuration decode and status queue), and the four banks are stacked in the
east column with bank 0 at the north. The input stream enters on the west
edge, each column stream leaves on the east edge beside its bank, and the
status stream, scan and the core clock and reset are on the north edge.

Every number on this page comes from ``flow/scripts/floorplan.py``, which
writes the outlines, macro positions, keep-outs, pin positions and grid
pitches that the flow reads. Change a number there, never in a generated
file.

Outlines
--------

Coordinates are in um from the die's lower-left corner. Each partition's core
is its outline less 0.54 um on every side, so that the outer M1 and M2 rails
stay inside the block. The top's core is its die, because the partitions
reach the die's edges.

.. list-table::
   :header-rows: 1

   * - block
     - origin
     - width
     - height
   * - die (``csvp``)
     - 0, 0
     - 433.296
     - 214.11
   * - ``u_tokenizer``
     - 6.048, 2.16
     - 45.684
     - 203.58
   * - spine
     - 51.732, 0
     - 125.82
     - 214.11
   * - ``u_bank0``
     - 177.552, 164.16
     - 249.318
     - 47.79
   * - ``u_bank1``
     - 177.552, 110.16
     - 249.318
     - 47.79
   * - ``u_bank2``
     - 177.552, 56.16
     - 249.318
     - 47.79
   * - ``u_bank3``
     - 177.552, 2.16
     - 249.318
     - 47.79

The top's rows stop 2.16 um inside the die's south and north edges, so
that their outer rails reach the grid, and the partitions stand on them.

Rows are 0.27 um and sites 0.054 um, and every outline is a whole number of
both. A partition's origin must also put its own pin tracks on the top's, so
x is a multiple of 0.432 um (site and M5 pitch) and y a multiple of 2.16 um
(row and M4 pitch). That is why the banks step by 54.0 um and the bank
height is 47.79 um rather than the 48.6 um of the first plan.

Sizes
-----

We sized each partition from its first synthesis of the complete RTL (flat,
``CORNER = WC``, LVT first with RVT and SLVT). The target is 52% utilization
of the routed partition, counting standard cells with taps and the macros
over the core.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area (um2)
     - flops
     - scan area (um2)
     - routed cell area (um2)
   * - ``csvp_tokenizer``
     - 16,839
     - 2,508.2
     - 5,075
     - 367.9
     - 3,261.5
   * - ``csvp_bank``
     - 30,132
     - 3,786.2
     - 3,693
     - 269.2
     - 4,300.8
   * - ``csvp``
     - 54,598
     - 6,660.9
     - 7,906
     - 575.5
     - 7,902.1

The specification's cell figures are estimates, and the size ceilings are
twice each one: tokenizer about 20,000 cells (ceiling 40,000), bank about
18,000 (36,000), and the top about 55,000 cells of its own (110,000). The
top's estimate was corrected from the plan's 15,000 after trial synthesis,
which gave 58,022 cells, and the routed top has 53,650 without buffers and
ties (tenth back-end round). The difference is the crossbar. Each of its
four compaction networks carries 32 lanes, each lane with its byte, engine
column, valid bit and remaining distance, through five shift stages in
three registered cycles (10,530 flops at first synthesis). The bank's
31,752 cells at first synthesis, against its 18,000, are mostly its eight
packers with 16 bytes of staging each and the file-end queue (run record
"First synthesis and the columns per bank").

The scan area is 0.0729 um2 for every flop that the swap turns into an SDFH
(SDFHx1 against DFFHQNx1), so the synchronizer flops are left out. From the
scanned netlist, the first placement grew the tokenizer by 8% and the bank by
1%, because placement removes the buffers that ABC left and adds fewer of its
own. The top is taken at 4%, their mean. We allow 5% more for the clock tree,
the hold buffers and repair after routing. The routed cell area is the scanned
area times both factors.

The tokenizer is as tall as the die's rows less its north channel, so only
its width follows from the area. The bank's height is fixed by the four
strips. Sized from the estimate above (3,261.5 um2 of tokenizer cells and
4,300.8 um2 of bank cells), the routed partitions came out at 57.0%
(tokenizer, fifth back-end round) and 57.2% (bank after its repair on the
routed database, sixth round), against 52 +- 2 points, because placement
and repair grew them more than the factors allow. The outlines are therefore
sized from those routed areas, standard cells with their taps, held in
``ROUTED_CELLS`` (run record "Sixth back-end round", section "Outlines at
52%"). The tokenizer's 3,756.4 um2 of cells and 936.3 um2 of macros at
52% need a core of 9,024 um2 and a width of 45.684 um, and the bank's
4,905.3 um2 and 1,123.6 um2 a core of 11,594 um2, so the bank is
249.318 um wide. The top's die grows from 406.512 to 433.296 um with them.
The estimate from synthesis still sizes the spine.

The spine is sized by its wiring rather than its cells. The crossbar brings
all 32 lanes from the full height of the tokenizer to each bank's 48 um, so
the top needs vertical tracks far more than area. With the spine at 55%
(68.85 um) global placement did not settle. At 40% (94.3 um) it settled, but
two rounds of global routing left M3 at 87% of its capacity and an overflow
of 349,000. At 30% the spine was 125.874 um (125.82 um since the partitions grew,
for the snapping of the banks' origin), M3 is at 68%, and the overflow falls
to 104,000 in the same two rounds, with 49% of all routing resources used. The
top's cells were to fill 30% of the spine (35.5% in the tenth back-end round),
and the edge channels take the port buffers.

The first plan assumed about half the top's cells and two thirds of the
bank's, so the die is 79% wider than the 242 um of that plan.

Channels
--------

The channels are plain rows of the top level, with no partition in them.
Only the edge channels take cells (see Keep-outs).

.. list-table::
   :header-rows: 1

   * - channel
     - size (um)
     - use
   * - west edge
     - 6.048 wide
     - input port buffers
   * - north of the tokenizer
     - 6.21 high
     - ``in_clk``, ``in_rst_n`` and the reset nets from the west edge to the
       spine, and the tokenizer's scan and clock pins
   * - between banks
     - 6.21 high
     - the top's east-west wiring past the banks
   * - east edge
     - 6.426 wide
     - column-stream port buffers

M7 is vertical, so the top crosses a partition only from north to south. All
east-west wiring of the top runs in the spine and the channels.

Macros
------

Both register files have every pin on their left edge, on M4, with
obstructions on M1 to M4. They are placed mirrored at most and never
rotated. The flow keeps a halo of 2 um free of cells around each one.

In the tokenizer the four ``fakeregfile_64x64`` macros sit 5.4 um from the
west edge, one in each quarter of the strip, with byte lanes 0 to 7 in the
north quarter and lanes 24 to 31 in the south quarter. Their pins face the
input pins. We mirror them about the x axis (MX) so that bit 0 is at the
north end of each macro and the bits run north to south like the lanes. A
mirrored macro's pins sit 0.108 um below its top edge, so its origin is
0.008 um above an M4 track.

.. list-table::
   :header-rows: 1

   * - tokenizer macro
     - lanes
     - origin
   * - ``u_input_queue.g_macro[0]``
     - 0 to 7
     - 5.4, 164.12
   * - ``u_input_queue.g_macro[1]``
     - 8 to 15
     - 5.4, 113.24
   * - ``u_input_queue.g_macro[2]``
     - 16 to 23
     - 5.4, 62.36
   * - ``u_input_queue.g_macro[3]``
     - 24 to 31
     - 5.4, 11.432

Each bank has its four ``fakeregfile_128x64`` macros in one row along its
south edge, as two facing pairs. Memory 0 is mirrored about the y axis (MY)
so that its pins face memory 1 across a 16.2 um channel, and memories 2 and
3 do the same. Each channel holds the write registers and read logic of its
two memories. The space west of the first pair is left to the input skid and
the packers, and the space east of the second pair to the drain and the
output queue, so the data still flows west to east.

.. list-table::
   :header-rows: 1

   * - bank macro
     - origin
     - orientation
   * - ``g_memory[0]``
     - 95.688, 0.576
     - MY
   * - ``g_memory[1]``
     - 120.204, 0.576
     - R0
   * - ``g_memory[2]``
     - 163.026, 0.576
     - MY
   * - ``g_memory[3]``
     - 187.542, 0.576
     - R0

Keep-outs
~~~~~~~~~

The ECO replaces the bank's write arbiter, about 400 cells, beside the
memories' write-enable pins. We keep a hard placement blockage in each pair
channel, at the height of those pins (31.98 um above the bank's origin) and
1 um clear of each halo. At 0.1 um2 a cell and 50% density, the two together
hold 80 um2. The ECO removes them before it places its cells.

At the top, the rows stop 0.54 um short of each partition, which keeps the
partitions' edge pins clear of the top's cells. The channels between the
banks and the one north of the tokenizer are soft placement blockages. A
crossbar cell that global placement puts there pulls its nets across the
partitions, where the top has no horizontal layer, so the global placer is
kept out. The blockages are soft because the repair buffers on the nets that
run through the channels must still find a row there. The edge channels stay
open for the port buffers.

Pins
----

Every pin is placed by ``place_pin`` at a position computed from the data
flow, on a track of its edge, and no pin is left to the pin placer. East and
west pins are on M4 at a pitch of at least 0.144 um, north pins on M5. The
orders below run from north to south on the east and west edges, and from
west to east on the north edge.

.. list-table::
   :header-rows: 1

   * - block
     - edge
     - order
   * - tokenizer
     - west
     - ``s_axis_tvalid``, ``tready``, ``tuser`` and ``tlast``, then for each
       lane from 0 to 31 its 8 bits of ``s_axis_tdata`` and its bit of
       ``s_axis_tkeep``, each group of eight lanes beside its macro
   * - tokenizer
     - east
     - ``cfg_apply``, ``xbar_stall``, ``tok_drain_request``, ``tok_valid``,
       ``tok_config``, ``tok_last``, ``tok_open_quote``, the configuration
       bytes and ``tok_field_carry``, then for each lane from 0 to 31 its
       byte, column, valid, delimiter and terminator bits
   * - tokenizer
     - north
     - ``in_clk``, ``in_reset``, scan chain 0, ``scan_en``, ``core_clk``,
       ``core_reset``, scan chains 1 to 3
   * - bank
     - west
     - ``bank_in_valid``, ``bank_in_last``, slots 0 to 7 (byte, column and
       valid bit each), ``core_clk``, ``core_reset``, ``scan_en`` and both
       chains, slots 8 to 15, ``bank_stall``, ``bank_idle``, ``cfg_columns``
   * - bank
     - east
     - ``tvalid``, ``tready``, ``tlast``, ``tuser``, ``tdest``, then for each
       byte from 0 to 15 its 8 bits of ``tdata`` and its bit of ``tkeep``
   * - top
     - west
     - the tokenizer's west pins at the same heights, and ``in_rst_n`` and
       ``in_clk`` in the north channel
   * - top
     - east
     - each bank's east pins at the same heights, as
       ``m_axis_col{k}_*``
   * - top
     - north
     - over the tokenizer, the tokenizer's chains (``scan_in[2]`` to
       ``scan_in[5]`` with their outputs), then over the spine ``scan_en``,
       ``scan_mode``, ``core_rst_n``, ``core_clk``, the status stream and the
       top's and banks' chains

Power grid
----------

Each partition has M1 and M2 rails on every row, M5 and M6 straps, and its
supply pins on M6. The macros' M4 rails join the M5 straps. The top adds
rails and M5 and M6 straps in its own rows, and M7, M8 and M9 straps over the
whole die. M7 meets the partitions' M6 pins. Above M6 the via arrays have a
cut pitch of 0.078 um (M6 to M8) and 0.114 um (M8 to M9), which keeps them
inside the deck's spacing.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
     - levels
   * - M1, M2
     - 0.018
     -
     - 0.54
     - 0
     - all, on the rows
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - all
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - all
   * - M7
     - 0.032
     - 0.032
     - 0.768
     - 2.128
     - top
   * - M8
     - 2.0
     - 3.0
     - 10.0
     - 4.0
     - top
   * - M9
     - 2.0
     - 3.0
     - 10.0
     - 4.0
     - top

The pitch is that of a VDD and VSS pair, and the offset is from the core's
lower left corner to the centre of the first strap. On M7 every strap is a
single wire of minimum width on one of the top's own tracks, because the
chip's ring takes every third M7 track (section Routing layers) and the
layer allows only the widths of its width table, whose next width, 0.16 um,
would cover a chip track. A VDD strap lies 0.064 um and a VSS strap
0.128 um past a chip track, at x = 2.128 + 0.768i um and 2.192 + 0.768i um,
so a chip wire of minimum width on every such track keeps minimum spacing
from both. A pair every four chip tracks takes a quarter of the top's own M7
tracks, which its signals hardly use (0.17% of M7 in a global route of the
placed top). On that top, with the last release run's powers, the top's
drop check read VDD 1.56% and VSS 1.51% on this grid, against 1.75% and
1.49% with the earlier 0.544 um straps, and sparser pairs read worse (VSS
2.02% every 1.536 um). VSS is worst along the south edge, 7 um from its first
M8 strap, where the current runs along M7 (run record "Drain and M7 grid
round"). Where a strap has no M6 connection beyond its last M8 strap, at a
partition's edge, the grid ends it flush with that strap, which leaves the
outermost V7 cut 9 nm from the end against the 11 nm that the deck asks
for, so the top's final step draws such an end on to 11 nm past the cut,
along its own track. On M8 and M9 the VDD straps are
centred at 5 um plus multiples of 10 um and the VSS straps 5 um beyond them,
five straps a rail per bump pitch. The straps are 2.0 um wide, the widest that
the technology allows on M8. The bumps stand in rows 50 um apart, centred on
the die's height (y = 32.055 + 50j um on the 214.11 um die), and alternate
along each row every 25 um, VSS first. VSS bumps are at x = 10 + 50i um and
VDD bumps at x = 35 + 50i um, so each rail has a bump every 50 um, the rails
are staggered by 25 um, and every bump lies on an M9 strap of its rail
(``bump_sites`` in the floorplan script gives 36 VSS and 32 VDD bumps). The
top's supply pins are the M9 straps under each 16 um bump, and
``top_pdn_pins.tcl`` stops where a site has no strap of its rail under it.
Until the eighth round VDD bumps were at (25 + 50i, 25 + 50j) um and VSS bumps
at (50 + 50i, 50 + 50j) um, 50 um from the die's west and south edges, and the
top's drop check read VSS 2.32% at the west edge against the top's 2%. The
same routed top with its pins moved to these sites read 1.79% (VDD) and 1.49%
(VSS) (run record "Ninth back-end round"). From the fourth to the seventh
round M8 had three straps a rail per bump pitch and M9 one, 1.6 um wide. The
eighth round's grid follows the drop of the top with each partition's current
spread over its vias (Static drop of the top's grid with the partitions'
current spread, section Results).

Routing layers
--------------

The partitions route on M1 to M6. The top routes on M1 to M7 and keeps every
third M7 track for the chip's ring, which crosses every engine on M7. We do
that in the top's track grid, which has two M7 patterns with a step of
0.192 um at x offsets of 0.016 and 0.080 um, so the router never sees the
tracks at 0.144 um plus multiples of 0.192 um. The top's M7 power straps lie
on its own tracks too (section Power grid).

Scan
----

After the floorplan, the flow swaps every DFFHQN flop for the SDFH of the
same size and flavour by rebuilding it under its own name, and connects its
SE to ``scan_en``. The synchronizers (every ``csvp_sync``, which synthesis
lists) keep their plain flops. The swap runs just before the power grid,
because the floorplan's SDC names the flops and a rebuilt flop would leave
its old exceptions empty in a step that writes the SDC.

After global placement the flow stitches the chains by location. Each
clock's flops are split among its chains along the edge that holds the scan
ports, and each chain runs out from its ports along one half of its strip and
back along the other, in serpentine bands of 5.4 um. Both ends are then next
to the ports. The RTL ties ``scan_out`` low, and the flow replaces the tie by
a buffer beside the chain's last flop, so the wire to the port never loads a
functional net.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops at placement
   * - tokenizer
     - 0
     - ``in_clk``
     - 2,482
   * - tokenizer
     - 1 to 3
     - ``core_clk``
     - 855 each
   * - bank
     - 0 and 1
     - ``core_clk``
     - 1,995 each
   * - top
     - 0
     - ``core_clk``
     - 10,510
   * - top
     - 1
     - ``in_clk``
     - 8

Checks
------

``scripts/check_floorplan.py`` holds a placed or routed database and the flow
settings to this page. It checks the outlines, the utilization (reported at
placement, held to 52 plus or minus 2 points once routed), each macro's
position and orientation and that its pins are on M4 tracks, the keep-outs
and halos (hard keep-outs must be empty once legalized, soft ones only
exist), each pin's edge, layer and track, the chain count and clocks by
tracing every chain from ``scan_in`` to ``scan_out``, the routing layers with
the free M7 tracks, and the share of SLVT cells (at most 32%). On the free
M7 tracks it counts signal wires by their centre lines, and every M7 shape of
a power or ground net, vias included, that a minimum-width wire on a chip
track would touch or come closer to than the minimum spacing. ``make
check-floorplan-bad`` breaks a placed bank on purpose and passes only if the
check fails on each break, and ``make check-floorplan-bad-csvp`` draws a VDD
strap on a chip track of the top and passes only if the check fails on that
strap and on nothing else.
