Top level from placement to GDS
===============================

Runs: the sixth placement of the top (ORFS target ``place`` with the
Makefile's settings for ``csvp``), then its back end from the placed
database by the ORFS targets ``grt`` and ``finish`` (``NUM_CORES = 4``, with
``-o`` on ``3_place.odb`` and ``3_place.sdc`` as the Makefile's back-end
targets do for a partition, which have no rule for the top yet). The partitions are read
from the views of their placed databases, with an ideal clock, because no
routed views of both existed during these runs. Timing is from
``reports/3_5_place_dp_slow.rpt`` and each back-end stage's
``reports/STAGE_timing.rpt``, slow corner for setup and fast for hold, with
5% derates and the specification's uncertainty. Overflow is from a global
route of the placed database with three congestion rounds, and from the
flow's own global route after the tree.

Sixth placement: spine cells off the tokenizer
----------------------------------------------

The fifth placement overflowed by 3,289, all of it horizontal over the
tokenizer, from 56 inverters and 10 buffers in the west channel. These cells
were not spilled back from the spine. Global placement had left them over
the tokenizer itself, just east of its west edge, and
``flow/scripts/top_global_place.tcl`` only moved cells that lay west of that
edge. Detailed placement then legalized each into the west channel, which
was nearer than the spine:

::

   cell        after global placement   after detailed placement
   _081052_    12.494, 45.296           5.076, 45.090
   _052872_     7.084, 178.056          5.238, 177.930
   place4670    6.303, 52.513           5.130, 52.380

The script now moves every cell west of the tokenizer's east edge, or east
of the banks' west edge, that does not serve the die edge (port buffers, the
port stage, the reset control and cells on their nets). Each goes to the
mean position of the other pins on its nets, clamped into the spine. Nets of
more than 40 pins are left out of that mean, because the scan enable and the
configuration would pull every cell to the spine's middle. Tried on the
fifth run's globally placed database with a detailed placement and a global
route, it moved 45 more cells and the overflow fell to 4. In the sixth
placement it moved 396 cells, and the west channel holds only the port
stage, the reset control, two scan-enable buffers and two flops whose scan
links run to the reset control.

The placed setup is +41.9 ps. The core reset's path to the column streams'
port gates, which missed by 49.0 ps in the fifth run, is no longer among the
worst five. After the tree it has +102.6 to +110.5 ps, because the gates at
the east edge are clocked later than the reset flop in the north-west. The
remaining overflow of 4 sits in the two gcells at the tokenizer's north pins
for ``core_clk`` and ``scan_en`` (y = 202.9 um), which have no capacity over
the partition, and the flow's global route after the tree has none.

Power grid at the bump sites
----------------------------

pdngen centres the first strap on its offset and starts with VSS. The grid
of the fifth run therefore had VSS on the M8 and M9 straps at 24.2 um plus
multiples of 50 um and VDD 25 um beyond, where the floorplan puts the VDD
bumps at 25 um plus multiples of 50 um. Every M9 strap was a supply pin,
and reached 9 nm outside the die. ``flow/scripts/pdn_top.tcl`` now gives M8
and M9 their nets in order and the strap's centre as the offset, and
``flow/scripts/top_pdn_pins.tcl`` makes the supply pins only at the bumps:
the M9 strap under each 16 um bump, 32 for VDD and 32 for VSS. The edge
pins that pdngen adds on M1, M2, M6 and M8 stay below M9.

.. list-table::
   :header-rows: 1

   * - rail
     - M8 and M9 strap centres (um)
     - bumps
     - supply pins
   * - VDD, fifth run
     - 49.2 + 50k
     -
     - every M9 strap
   * - VSS, fifth run
     - 24.2 + 50k
     -
     - every M9 strap
   * - VDD, sixth run
     - 25 + 50k
     - (25 + 50i, 25 + 50j), 8 by 4
     - 1.6 by 16 um on M9 at each bump
   * - VSS, sixth run
     - 50 + 50k
     - (50 + 50i, 50 + 50j), 8 by 4
     - 1.6 by 16 um on M9 at each bump

The via arrays keep the cut pitches of 0.078 um from M6 to M8 and 0.114 um
from M8 to M9. A count over every supply via of the grid found no two V6 or
V7 cuts closer than 46 nm (the deck's V6.S.1-2-3 and V7.S.1-2-3 want 45)
and no two V8 cuts closer than 74 nm (V8.S.1-2 wants 57). The final report's
drop analysis gets the M8 and M9 resistance of the extraction rules
(8.45e-3 and 8.89e-3 per um at minimum width) from
``flow/scripts/top_final_pre.tcl``, since the platform gives them none
(PSM-0021).

Clock tree: the partitions' clock pins
--------------------------------------

``cts_pre.tcl`` takes every hardened block's clock pins off the tree, so at
the top it takes the partitions' ``core_clk`` and ``in_clk`` pins, and the
tree builder clocks only the top's own registers and clock gates. The
register mean at the slow corner is 423.2 ps for ``core_clk`` and 72.8 ps
for ``in_clk``.

In the first back-end run the partitions were hung back by ``cts_post.tcl``
with a lead of 0, which picks the tap by arrival alone. All five ``core_clk``
pins went onto one leaf net, up to 134 um away, and arrived 38 to 135 ps
after the mean. The worst paths were the top's clock gates, clocked about
200 ps before the registers, taking a stall flag from a late bank:

::

   clkbuf_leaf_44_core_clk_regs/Y (BUFx12_ASAP7_75t_L)        448.4
   csvp_macro_clock_buffer_3/Y (BUFx12_ASAP7_75t_L)           550.5
   u_bank3/bank_stall (csvp_bank)                             808.2
   u_xbar_lookup.u_stage_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  1122.9
   u_xbar_lookup.u_stage_gate.u_icg/CLK                       1093.3
                                      -113.5   slack (VIOLATED)

Global routing then had no overflow, but the setup was -82.1 ps over 29
endpoints, every one a clock gate's enable, with hold met.

``flow/scripts/top_cts_post.tcl`` now hangs each partition pin itself. The
target at the pin is the register mean less the insertion delay in the
partition's slow view (0 for a placed view), and a tap is judged by its
arrival plus the buffer and the wire from the nearest pin of its net. That
estimate missed by up to 62 ps where the tap's driver was already loaded, so
one correction moves any pin that lands more than 10 ps off to the tap that
the estimate puts nearest the target less its error. The correction is
coarse: it moved bank 3 from 62 ps late to 83 ps early.

.. list-table::
   :header-rows: 1

   * - pin (slow, ps)
     - cts_post.tcl
     - nearest tap in a 20 ps window
     - estimate with the wire
     - with one correction
   * - ``u_bank0/core_clk``
     - 490.9
     - 433.0
     - 414.0
     - 414.0
   * - ``u_bank1/core_clk``
     - 461.8
     - 448.4
     - 405.3
     - 447.3
   * - ``u_bank2/core_clk``
     - 492.3
     - 479.1
     - 440.9
     - 391.4
   * - ``u_bank3/core_clk``
     - 502.7
     - 489.7
     - 485.4
     - 340.4
   * - ``u_tokenizer/core_clk``
     - 558.7
     - 470.4
     - 429.9
     - 429.9
   * - setup after the tree
     - -88.5
     - -73.6
     - -69.5
     - +0.4

With the last, the setup after the tree's repair is +0.4 ps (the
configuration decode's active gate) and the hold +10.2 ps at the slow corner
and +8.4 ps at the fast one. Global routing then had no overflow, with
0.75 m of wire, and after its repair one endpoint misses setup by 0.9 ps:

::

   u_status_queue.count[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1290.13 1291.01   -0.88 (VIOLATED)
   u_xbar_lookup.u_stage_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  989.63  989.57    0.07 (MET)

The global route was run again with the clock nets held to M4 to M7
(``CSVP_CLOCK_LAYERS``), as the bank now does, and gave the same wire length
and slack. Detailed routing started from that database. Its first pass
ended with 20,872 violations after 27 minutes on 4 threads, at a peak of
27.8 GB, and the later passes were still running when this record was
written. Bank 3 is then clocked early, which its stall
paths into the clock gates need, and its input paths from the top and the
hold from its outputs pay for.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ps)
     - hold WNS slow / fast (ps)
     - overflow
     - wire (m)
     - utilization
   * - top 5, placed
     - -49.0 / -180.6
     -
     - 3,289
     - 0.72
     - spine 32.2%
   * - top 6, placed
     - +41.9 / 0
     -
     - 4
     - 0.71
     - spine 32.2%
   * - top 6, tree by ``cts_post.tcl``, global route
     - -82.1 / -754.1
     - +11.6 / +10.0
     - 0
     - 0.75
     - 72.1%
   * - top 6, tree with one correction
     - +0.4 / 0
     - +10.2 / +8.4
     -
     -
     - 71.9%
   * - top 6, same tree, global route
     - -0.9 / -0.9
     - +11.1 / 0.0
     - 0
     - 0.75
     - 72.0%

Utilization here is the whole die, partitions included, as the stage report
gives it. The floorplan check passes on the sixth placement (spine 32.2%,
SLVT 8.0%), and the early sign-off run on it passes its constraint, exception
and tap checks, with the partitions' paths not judged because no routed views
of them exist where the sign-off configuration looks for them.

Not done in these runs: detailed routing, fill, the GDS with the partitions
merged, the final drop analysis, the routed partitions' views with their real
insertion delay, and the full sign-off run. Until a partition has its routed views, with
its GDS, beside its results, the top's GDS leaves it empty
(``GDS_ALLOW_EMPTY``), with a warning from the flow. Neither partition had
them when this run started.
