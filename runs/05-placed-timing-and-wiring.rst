Placed timing and the top's wiring
==================================

Runs: ``make place-csvp_tokenizer``, ``make place-csvp_bank`` and
``make place-csvp`` (``NUM_CORES = 4``), and experiments on the top in
variants of their own under ``build/csvp/``. Timing is at the slow corner
with ideal clocks, scan flops, clock gates, 5% derates and the
specification's uncertainty, from each level's ``reports/3_5_place_dp_slow.rpt``
and, per mode, from ``make timing-modes-LEVEL`` on ``3_place.odb``.
Overflow comes from a global route of the placed database with three
congestion rounds (``global_route -allow_congestion``).

RTL fixes from the third placement
----------------------------------

The tokenizer's worst path (-58.6 ps) was the escape carry. The first-beat
flag cleared the carry and also entered the lanes' validity, so the flag
started the whole 32-lane prefix. The carry is now registered together with
the first-beat flag of the beat that T1 takes at the same edge (commit
``b2a87dc``), and the path falls out of the top 5.

The top's worst path (-119.3 ps) was the single core port gate driving every
column stream's ``tvalid`` across the die. The core gate is now five equal
flops, one for each column stream and one for the status stream. The status
queue's claimed count is built ahead of the late ``tready``, and the
configuration decode takes the core reset through a register of its own
(commit ``80d2901``). The fourth top run, on the old chains, placed at:

::

   Startpoint: u_reset_control.core_reset$_DFF_P_
   Endpoint: u_port_stage.core_port_open[3]$_SDFFE_PP0P_
       29   65.2  222.5  120.3  120.3 ^ u_reset_control.core_reset$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        1   32.4   83.5  114.3  595.6 v place4982/Y (BUFx3_ASAP7_75t_L)
                                       -16.5   slack (VIOLATED)

The scan chains' vertical wiring
--------------------------------

Global routing of the fourth top run overflowed by 162,034 (M3 99,744, M5
37,083) with 1.59 m of wire. A cut across the spine at y = 105 um was
crossed by 6,354 nets, about as many as the vertical tracks there, and the
overflow filled the spine's middle from y = 60 to 150 um.

We first suspected the placement of the four compaction networks, which the
placer had pulled toward the rank logic in the spine's middle (bank 3's
network at a median y of 90 um, over 40 um north of its bank). A variant
fenced each network beside its bank with exclusive regions. Global placement
then failed three ways before it ran:

- With the channel keep-outs in place, each region's fixed area came out
  as 4,483 um2, which is the area of all the keep-outs, against regions of
  2,383 to 2,578 um2 (``GPL-0019 Utilization: -46.073 %``), and the
  placer diverged.
- With the keep-outs as empty exclusive regions, it stopped with
  ``GPL-0304 RePlAce diverged at initial iteration``.
- With the keep-outs taken off during global placement and put back after,
  detailed placement failed on 1,159 cells (``DPL-0036``) that could not
  leave the fences within its reach.

With the regions dropped after global placement, the networks stayed beside
their banks and the overflow only fell to 146,982. The fences were not
kept.

The cause was the chains. Among the nets that crossed the cut, the
compaction networks' flops drove links to flops of another bank's network
55 to 85 um away, at the same x. ``scan_stitch.tcl`` sorted its bands with
two stable ``lsort`` calls in the wrong order, so that the position along the
edge became the first key and the band the second. Each chain ran across the
level in order of x, with every link jumping between bands. Sorted band
first, the links shrink:

.. list-table::
   :header-rows: 1

   * - level
     - scan links
     - link wire before (um)
     - after (um)
     - mean link after (um)
   * - ``csvp``
     - 10,521
     - 550,874
     - 26,441
     - 2.5
   * - ``csvp_tokenizer``
     - 5,044
     - 207,714
     - 11,255
     - 2.2
   * - ``csvp_bank``
     - 3,988
     - 42,900
     - 25,814
     - 6.5

On the top's database of the fourth run, with the fixed chains, the overflow
fell to 12,416 and the wire to 0.74 m, and all of the remaining overflow
was horizontal over the tokenizer. The placer had spread
about 290 spine cells, mostly the lookup skids and the configuration
decode's outputs to the tokenizer, into the 6 um channel west of the
tokenizer, where only the input port buffers belong. Every net from there
to the spine must cross the tokenizer, over which the top has only M7, and
that is vertical. ``flow/scripts/top_global_place.tcl`` now moves such cells
out of both edge channels into the spine before the chains are stitched, and
detailed placement legalizes them there. Its first version moved every cell
but the port buffers, the column streams' ``tready`` gates among them, and
``m_axis_col0_tready`` then crossed bank 0 (-396.2 ps). The second kept every
cell on a port's net or on a partition pin at that edge, but moved the port
gates' flops away from their AND gates (-164.5 ps). The third, which stays,
also keeps the port stage, the reset control and every cell on a net of
theirs. It moved 350 cells, and the overflow fell to 3,289 (M2 2,263, M4
951), still all of it horizontal over the tokenizer, from 56 inverters and 10
buffers left in the west channel. These are open for the first full pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - func WNS / TNS (ps)
     - shift WNS (ps)
     - overflow
     - utilization
     - worst path
   * - ``csvp_tokenizer``
     - 2 (escape fix, old chains)
     - -14.9 / -15.0
     - 9,268
     -
     - 48%
     - ``tok_lane_byte[52]`` out of an SDFHx1 at 268 ps slew
   * - ``csvp_tokenizer``
     - 3 (fixed chains)
     - +66.0 / 0
     - 9,268
     -
     - 48.1%
     -
   * - ``csvp_bank``
     - 5 (old chains)
     - +27.2 / 0
     - 7,430
     -
     - 50%
     -
   * - ``csvp_bank``
     - 6 (fixed chains)
     - +27.3 / 0
     - 7,429
     -
     - 50.3%
     -
   * - ``csvp``
     - 4 (port gates, old chains)
     - -16.5 / -77.9
     - 7,422
     - 162,034
     - spine 34%
     - core reset into the port gates
   * - ``csvp``
     - fence
     - -54.8 / -246.8
     -
     - 146,982
     - spine 34%
     - reset synchronizer into the port gates
   * - ``csvp``
     - 4 with fixed chains
     - +3.0 / 0
     -
     - 12,416
     - spine 34%
     -
   * - ``csvp``
     - 5 (fixed chains, edge channels cleared)
     - -49.0 / -180.6
     - 7,498
     - 3,289
     - spine 32.2%
     - core reset into the port gate of column stream 2

The fifth top run misses by 49.0 ps (5.5% of the period) on four endpoints,
all of them the core reset reaching the column streams' port gates, which
now sit at the east die edge beside their ports:

::

   Startpoint: u_reset_control.core_reset$_DFF_P_
   Endpoint: u_port_stage.core_port_open[2]$_SDFFE_PP0P_
       16   50.4  173.4   96.9   96.9 ^ u_reset_control.core_reset$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        4   16.8   24.7   66.8  834.2 v wire6983/Y (BUFx16f_ASAP7_75t_R)
                                       -49.0   slack (VIOLATED)

The path is almost all wire, 12 buffers across the die, and placement runs
no setup repair. It is left to the repair after the clock tree, and to an
RTL change if that does not close it. Shift timing is against the 10 ns
shift clock. The partitions' utilization
is the floorplan check's (standard cells with taps and the register files
over the core). Not done here: clock trees, routing and hold, which the
back-end runs take up, and a narrower spine, which the lower wiring now
allows but which changes the top's floorplan and is left for the first full
pass.
