Partitions from placement to GDS
================================

Runs: ``make grt-csvp_tokenizer``, ``make grt-csvp_bank``,
``make finish-csvp_bank`` and ``make eco-csvp_bank FLOW_VARIANT=eco``
(``NUM_CORES = 4``), from the placed databases of
the base variant, which were left as they are. Timing is from each stage's
``reports/STAGE_timing.rpt`` (``flow/scripts/stage_report.tcl``), slow corner
for setup and fast for hold, with propagated clocks, 5% derates and the
specification's uncertainty. Utilization counts standard cells with taps and
the register files over the core, as at placement.

The back end builds the clock tree with ``BUFx12`` cells and clock wires
estimated on M5, and then sources the level's SDC again, so that the port
budgets count from the tree's mean arrival. Repair then runs at the slow and
fast corners with a hold margin of its own (``CSVP_HOLD_MARGIN``). The
register files' clock pins are taken off their nets before the tree and put
back after it (``flow/scripts/cts_pre.tcl`` and ``cts_post.tcl``), because
the tree builder would give them a macro tree of their own.

First run: register files on the nearest register's tree
--------------------------------------------------------

Each register file was hung on a buffer of its own beside the leaf buffer of
the nearest register whose clock is not gated, and repair kept 15 ps of hold.
In both partitions the ungated registers are few and sit behind a chain of
delay buffers that the tree builder adds to balance them with the gated
ones, so the register files were clocked about 80 ps after the registers
that write them:

::

   u_input_queue.beat_data[208]$_DFF_P_/CLK          171.5   (launch, fast)
   csvp_macro_clock_buffer_6/Y  (BUFx12_ASAP7_75t_L)  248.2
   u_input_queue.g_macro[3].u_sram.u_macro/wclk       250.6
                       50.0  308.6   library hold time
                            -86.8   slack (VIOLATED)

The register files need 50 ps of hold on every write pin. In the tokenizer,
hold repair found 2,120 endpoints, stopped with RSZ-0060 (maximum buffer
count) after 4,446 buffers, and the stage failed. The bank finished the tree
with 5,485 hold buffers, at 55.7% utilization and -17.2 ps of setup, and its
global route ended with an overflow of 34 in 11 places (GRT-0116). A count of
the tokenizer's hold endpoints before repair showed that the register files
gave 260 of them and the scan inputs 1,277 at a 15 ps margin, but only 828 at
10 ps.

Second run: register files clocked ahead of the registers
---------------------------------------------------------

Each register-file clock pin now gets its buffer from the ungated part of
its own clock's tree, at the tap whose slow-corner arrival is nearest the
registers' mean less ``CSVP_MACRO_CLOCK_LEAD`` (80 ps). The macros' read
side has 218 ps of clock-to-output, so an early clock costs it nothing. The
wire from the tap to the macro took back some of the lead (the clock pins
came out between 2 ps behind and 50 ps ahead of the mean in the tokenizer,
and 25 to 43 ps ahead in the bank). The
hold margin is 10 ps, which covers the 4 to 6 ps that a block's hold loses
inside the top.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - hold buffers at the tree
     - setup WNS after the tree
     - hold WNS after the tree
     - utilization
     - SLVT share
   * - tokenizer
     - 1
     - 4,446, stopped (RSZ-0060)
     - 1.8 ps
     - failed
     -
     -
   * - tokenizer
     - 2
     - 2,586
     - 1.8 ps
     - 9.9 ps
     - 54.3%
     - 6.6%
   * - bank
     - 1
     - 5,485
     - -17.2 ps
     - 12.6 ps
     - 55.7%
     - 19.8%
   * - bank
     - 2
     - 3,219
     - -17.3 ps
     - 9.8 ps
     - 54.1%
     - 21.1%

Bank
----

The bank's second run routed globally with no overflow (M3 at the highest
usage). After repair on global-route parasitics the setup was -32.4 ps over
26 endpoints, all in ``g_packer[2]`` from ``pass_local``, and the hold at the
fast corner was -28.9 ps over 15 endpoints, at 56.7% utilization and 19.3%
SLVT. The hold misses are ``u_drain.fetch_meta[0][*]`` from
``cfg_columns``, whose clock arrives about 100 ps late, through two buffers
that repair added on a long leaf net of the tree:

::

   clkbuf_2_2__f_core_clk_regs/Y (BUFx12_ASAP7_75t_L)   260.0
   max_length4402/Y (BUFx12f_ASAP7_75t_SL)               275.6
   wire4401/Y (BUFx6f_ASAP7_75t_SL)                      368.4
   u_drain.fetch_meta[0][18]$_DFFE_PP_/CLK               400.8
                                 -28.91   slack (VIOLATED)

The remaining setup miss of the tree stage, ``m_axis_col_tready`` to the
output gate's ``u_icg/ENA`` (-17 ps), comes from the clock gate being clocked
about 170 ps before the registers' mean, from which the input budget counts.

Detailed routing started with these misses left for an ECO on the routed
database. It took 80 minutes on four threads: 21,308 violations after the
first pass, 5,965 after the second, 1,757 at the end of the fourth, and none
after nine passes on the stubborn tiles. Setup lost 14 ps against global
route, and the flow's final figures equal sign-off's within 2 ps:

.. list-table::
   :header-rows: 1

   * - bank, second run
     - setup WNS (slow)
     - TNS
     - hold WNS (fast)
     - hold misses
     - utilization
   * - after the tree
     - -17.3 ps
     - -17 ps
     - 9.8 ps
     - 0
     - 54.1%
   * - after global route
     - -32.4 ps
     - -248 ps
     - -28.9 ps
     - 15
     - 56.7%
   * - routed, flow
     - -46.7 ps
     - -2,054 ps
     - -7.7 ps
     - 5
     - 56.7%
   * - routed, sign-off
     - -46.7 ps
     - -2,661 ps
     - -5.8 ps
     - 3
     - 56.7%

The whole sign-off run (``signoff run signoff/csvp_bank.toml -j 4``) passed
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, drc, lvs,
corners, parasitics, sdc, constrained and exceptions. The router's checker
found no violation, and the deck none outside the rules that stock blocks
break (15,376 markers in 14 rules). Its open items:

::

   setup/func/SS: -0.046701 ns, pass_rank[44]$_DFF_P_/QN to
       g_packer[3].u_packer.stage[3][5]$_DFFE_PP_/D; 222 of 8584 endpoints miss
   hold/func/FF: -0.005771 ns, g_memory[0].data[28]$_DFF_P_/QN to
       g_packer[0].u_packer.stage[11][4]$_DFFE_PP_/SI; 3 of 8584 endpoints miss
   port_skew/func/SS/core_clk: 0.10741 ns (at most 0.04445),
       u_drain.fetch_meta[0][45]$_DFFE_PP_/CLK at 0.5518, mean 0.4444
   clocks slew/func/TT: 147.71 ps (at most 60), 84 of 3990 pins over
   electrical slew/func/SS: 37 pins over; worst _36807_/A 0.3686 ns (at most 0.32)
   ir drop/VSS: 1.2271 % (at most 1), 8.59 mV at g_memory[2].u_sram.u_macro

The port skew is the ``fetch_meta`` registers behind the two repair buffers
shown above, so the tree's leaf nets need to be kept out of repair. The
clock-pin slew and the slew of the 37 data pins are also repair's work after
the tree, at 56.7% utilization and with 19.3% SLVT. The ECO script
(``make eco-csvp_bank``, ``flow/scripts/eco.tcl``) runs repair on the
extracted parasitics with the unchanged cells locked, and routes again only
the nets of new, moved or resized cells. Its first run is in the ``eco``
variant, so that the signed-off base files stay as they are. It found 164
setup and 193 hold endpoints (at the 10 ps margin), resized 50 cells, added
8 buffers and changed 563 nets. Its detailed routing went from 3,045
violations to 504 in two passes and then stopped 48 minutes in:

::

   [ERROR DRT-1231] Pin u_skid.entry1\[161\]$_DFF_P_/D does not have access point

The next round destroys the wires of the nets around such a pin as well and
routes again. Repair on the extracted parasitics also moved the setup miss
little (50 resized cells for 164 endpoints), so the setup paths in
``g_packer`` need a look of their own before that round.

Tokenizer
---------

The tokenizer's global route did not converge. Its core is 40.7 um wide and
202.5 um tall, and the lanes' prefix logic (escape, quote and column
counts across 32 lanes) runs its wires upright, on M3 and M5 alone. The
congestion report lists vertical overflow in every global-route cell of the
core between y = 40 and 160 um, with a capacity of 24 tracks and a usage of
up to 44:

::

   violation type: Vertical congestion
   comment: capacity:24 usage:44 overflow:20
   bbox = (19.9500, 106.5900) - (20.5200, 107.1600) on Layer -

With the platform's derating of 0.25 the report stopped at its limit of
10,000 cells. With M3 and M5 derated by 0.10 and M4 and M6 by 0.15, set
in the global-route hook for one run, it still stopped at 10,000 cells, which
carry an overflow of 159,219, and the router was still repeating its
congestion passes after 50 minutes. The demand is at least a quarter over
the vertical capacity, so no routing setting closes it. The floorplan has to
change, for example to a wider and shorter core, which shortens the
cross-lane wires and gives the vertical layers more tracks. The top reads
views of this placement, so the change is left open.

Not checked
-----------

The tokenizer has no routed database, so its views, its layout picture and
its whole sign-off run are still to come. Its clock tree and the bank's
global-routed database passed the early sign-off run (lock, taps, sdc,
constrained and exceptions). The bank's views were written from the routed
database before the ECO (``results/views/``, one session a corner, with the
clock ports undriven), and the top still reads the placed views. The antenna
repair of the flow runs, but ASAP7 has no antenna rules, so it can find
nothing.

Second round: the restitched placement
--------------------------------------

Runs: ``make grt-csvp_tokenizer``, ``make finish-csvp_tokenizer`` and
``make grt-csvp_bank`` (``NUM_CORES = 4``), on the placements of
runs/05-placed-timing-and-wiring.rst, after the first round's back-end
results were deleted from the base variants. The tokenizer's floorplan is
unchanged. Reports and figures are as in the first round.

Three changes to the back end came first, and two more from the runs:

- Every net of the built tree is now marked dont_touch before repair
  (``cts_post.tcl``), which the database keeps for global routing, detailed
  routing and the ECO. The first round's late ``fetch_meta`` registers sat
  behind two buffers that repair had put on a leaf net. The bank has 569
  such nets and the tokenizer 677.
- The ECO's detailed routing is run again after a failure, each time with
  the wires of every net within 2 um and then 6 um of a changed cell taken
  up too (``eco.tcl``), for the DRT-1231 stop of the first round. It has not
  run yet in this round.
- ``make views-LEVEL`` writes ``LEVEL.lef``, ``LEVEL.gds`` and
  ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib`` into
  ``build/LEVEL/base/views/``, where sign-off and the top read them. The set
  is written in ``views.new/`` and moved into place whole, and the target
  refuses a database whose router report lists a violation.

Tokenizer hold repair
~~~~~~~~~~~~~~~~~~~~~

With the chains stitched band by band, a scan link is 2.2 um long on
average, so the scan inputs no longer get the wire delay that the long links
gave them. Hold repair after the tree found 3,617 endpoints at the 10 ps
margin, the worst being the input queue's ``beat_data`` registers (-76.7 ps)
and the register files' write pins, and stopped at the resizer's limit of
20% of the instances:

::

   [INFO RSZ-0046] Found 3617 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4287 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tokenizer's hold repair after the tree may now use the platform's delay
cells (``HB1xp67`` to ``HB4xp67``, which the platform's ``*xp*`` pattern
otherwise bars) and up to 35% of the instances (``CSVP_HOLD_CELLS`` and
``CSVP_MAX_BUFFER_PERCENT`` in the tokenizer's settings). Repair then met
hold with 3,607 ``HB4xp67`` cells and 101 ``BUFx2``.

Register-file straps
~~~~~~~~~~~~~~~~~~~~

The register files' M4 supply rails cover only the 8.3 um of the macro next
to its pins, and the core grid's M5 straps (5.4 um pitch) cross that strip
wherever their offset puts them. Over ``g_memory[2]`` of the bank, one VDD
strap meets the rails and the second VSS strap stops 0.12 um short of them,
so the whole macro's ground current leaves through one strap. This is the
first round's VSS drop. Before global routing, ``pdn_macro_straps.tcl`` now
builds the grid again from the level's own grid script with four M5 strap
pairs over every register file (``CSVP_MACRO_STRAP_PITCH`` = 2.16 um),
connected to M4 below and M6 above. The supply pins stay where they were.

OpenROAD's own drop analysis of the bank's placed database, with 4 mW in
each register file, the rest of the first round's 46.6 mW spread over the
cells by area, the kit's layer resistances and the M6 pins as sources, gives
these figures. They are a comparison between grids, not sign-off's value,
which came out 2.5 times the estimate in the first round.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - core grid only
     - 2.50 mV (0.36%)
     - 3.38 mV (0.48%)
   * - with the register files' straps
     - 2.32 mV (0.33%)
     - 2.63 mV (0.38%)

Tokenizer
~~~~~~~~~

With short scan links the tokenizer routes globally with no overflow, so
the first round's congestion came from the chains and the floorplan stays
as it is. The vertical layers carry 42% (M3) and 16% (M5) of their capacity,
against up to 44 tracks of 24 in the first round.

.. list-table::
   :header-rows: 1

   * - tokenizer, second round
     - setup WNS (slow)
     - hold WNS (fast)
     - overflow
     - wire (um)
     - utilization
   * - after the tree
     - +25.6 ps
     - +9.7 ps
     -
     -
     - 54.7%
   * - after global route
     - +24.1 ps
     - +10.0 ps
     - 0
     - 158,766
     - 54.8%

Bank
~~~~

After the tree the bank met hold with 2,010 buffers and missed setup by
1.6 ps at the output gate's enable, at 54.3% utilization. Global routing
then had no overflow, but timing went back:

.. list-table::
   :header-rows: 1

   * - bank, second round
     - setup WNS / TNS (slow)
     - hold WNS (fast)
     - hold misses
     - utilization
   * - after the tree
     - -1.6 / -2 ps
     - +9.5 ps
     - 0
     - 54.3%
   * - global route, core grid only
     - -33.5 / -287 ps
     - +5.1 ps
     - 0
     - 55.1%
   * - global route, with the straps
     - -30.9 / -288 ps
     - -56.5 ps
     - 70
     - 56.2%

Both runs share the tree, and both show the same fault in it. The tree
builder estimates its wires on M5, but the global router put two thirds of
the clock nets' guides on M1 to M3. Two parts of the tree then came out far from the registers'
mean arrival of about 400 ps at the slow corner:

- a leaf buffer of the register tree at x = 22 um, fed from a branch buffer
  at x = 162 um, which clocks ``reset``, ``bank_idle`` and the skid's state
  about 100 ps late (all of them port registers), and the
  ``u_drain.fetch_meta[0]`` registers 114 ps late on another leaf;
- the gated tree of ``g_packer[0]``, whose first branch buffer drives 36 fF
  with 94 ps of delay, which clocks the packer about 140 ps late.

The setup misses are paths out of and into these registers: the core reset
into the pass gate's enable (-25.1 ps), and ``g_packer[0].u_packer.fill[2]``,
launched at 538.7 ps, through 12 cells to the file-end queue's pointers
(-30.9 ps). The packers' stages from ``pass_rank``, the first round's worst
paths, are no longer among the misses, so no RTL change is asked for here.
The hold misses are all scan inputs of ``g_packer[0]``, launched from the
register files' data registers 120 ps earlier, and hold repair gave up on
them:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   g_packer[0].u_packer.half$_SDFFE_PP0P_/SI (SDFHx3_ASAP7_75t_L)  364.64  308.19  -56.46 (VIOLATED)

With the clock nets marked dont_touch, repair can no longer shorten the
slow branches, and in the run with the straps it could not buffer its way
round them either. The difference between the two runs comes from global
routing only, since the tree is the same. Detailed routing was not started
on either database.

Two attempts to fix the tree in this round failed and were taken out again.
Feeding each late leaf buffer of the register tree from a tap whose arrival
made up the difference moved eight leaves, loaded the trunk nets and left 429
registers more than 44 ps from the mean at the tree stage. Giving the clock
nets M4 to M6 in the global router (``set_routing_layers -clock``) did not
change a single route. The next run should build the tree so that no buffer
drives a long wire on the lower layers, for example with a smaller sink
cluster diameter and a buffer distance on the trunks, or with clock wires
estimated on M3 where the router puts them, and judge it again at global
routing.

Views and sign-off in the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tokenizer's detailed routing took 5,460 violations after the first
pass, 570 after the second and 298 after the third, and none after six
passes on the stubborn tiles, in about 70 minutes on four threads. The
router's final report is empty. The flow's final timing, with the extracted
parasitics read for each corner:

.. list-table::
   :header-rows: 1

   * - tokenizer, routed
     - setup WNS (slow)
     - hold WNS (fast)
     - misses
     - utilization
     - SLVT share
   * - flow, ``6_final``
     - +25.6 ps
     - +1.1 ps
     - 0
     - 54.8%
     - 6.6%

The flow counts three slew violations on the routed tokenizer. Its views
were written from this database at 18:05 UTC into
``build/csvp_tokenizer/base/views/``, and the picture is
``doc/images/csvp_tokenizer_route.png``.

The whole sign-off run of the routed tokenizer
(``signoff run signoff/csvp_tokenizer.toml -j 4``) failed clocks,
electrical and record, and otherwise only on the pending rows that still
described the tokenizer before routing, which are now removed. Setup slack
is +31.7 ps at SS and hold slack +1.1 ps at FF over 22,076 endpoints, the
port skew passes, and the deck, LVS, equivalence and the router's checker
are clean. The static drop is 0.75% on VDD and 0.72% on VSS, worst at the
register file ``u_input_queue.g_macro[1]``, with the new straps. Power on the workload is 40.3 mW. What is left:

::

   clocks slew/func/TT: 77.02 ps (at most 60), u_input_queue.g_sideband[38].entry_word[28]$_DFF_P_/CLK;
       117 of 5076 pins over
   electrical slew/func/SS: 3 pins over; worst place1993/A 0.3306 ns (at most 0.32)

The clock-pin slew is the tree's own now that its nets are dont_touch, so it
has to be met by the tree builder (smaller clusters or stronger leaves). The
three data pins (two of them ``place1993/A`` and ``place1992/A``) miss by
11 ps and are left for the ECO.

Not checked in the second round: the bank's detailed routing, ECO, views
and sign-off run, since its tree has to be fixed first. The ECO's new
retry on DRT-1231 has not run. The straps' effect on the drop is an
estimate with OpenROAD's analysis until a routed bank is signed off.
