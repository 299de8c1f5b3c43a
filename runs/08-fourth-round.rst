Fourth back-end round: every level rebuilt from an empty build folder
=====================================================================

Runs: ``make release-build`` from an empty ``build/``, the partitions at
commit ``bf5a5ce`` (side by side, ``NUM_CORES = 6``) and the top's
floorplan to global route at commit ``47378e7`` (``NUM_CORES = 8``); ``make
signoff-csvp_tokenizer`` and ``make signoff-csvp_bank`` on the routed
partitions; ``make check-floorplan-LEVEL``; the repair on a copy of the
routed bank (``make eco-csvp_bank FLOW_VARIANT=eco``) at commit ``a3100c1``.
No RTL changed in this round: the RTL is that of commit ``80d2901``. Timing
of the flow's stages is from each stage's ``reports/STAGE_timing.rpt``
(``flow/scripts/stage_report.tcl``): slow corner for setup, fast for hold,
propagated clocks, 5% derates and the specification's uncertainty.
Utilization counts standard cells with taps and the register files over the
core.

What changed, and why
---------------------

Each change answers a miss of the third round (run record "Third back-end
round"):

- **The top's floorplan.** The top's core now starts one row (2.16 um) above
  the die's south edge and ends one row under its north edge, so the bottom
  row's VSS rail gets its vias (the third round's ``csvp:grid`` and one lvs
  open). The die is 406.512 x 214.11 um (it was 406.512 x 209.79). The top
  is floorplanned only once the partitions are routed, on their routed
  abstracts, whose obstructions reach the blocks' edges (the placed
  abstracts' stopped 0.5 um short, and a top route in that strip shorted
  into ``u_bank0``).
- **The top's M8.** Three straps a rail per bump pitch instead of one, at
  1.6 um (``TOP_GRID`` in ``flow/scripts/floorplan.py``). The project's own
  drop check (below) put 5.59% of spread drop on bank 0's north edge of the
  third round's top, where a bank's current ran up to 25 um along the
  0.544 um M7 straps to the nearest M8 strap.
- **Leaf nets of every tree** are split by ``flow/scripts/clock_leaves.tcl``
  where their sinks span more than 45 um or their estimated slew at the slow
  corner exceeds 65 ps, into groups of at most 25 um, each behind a buffer
  of its own. A probe of the third round's routed partitions found every
  register clock pin over 60 ps at TT on a leaf net over 45 um or over 50 ps
  of estimated slew.
- **Clock gates clocked later.** The bank's pass gate and the top's rank gate
  get a chain of three clock buffers, about 72 ps at the slow corner, at
  their clock input (``CSVP_GATE_DELAYS``). Both sit near the root of their
  gated trees, 250 to 300 ps ahead of the registers they gate, and their
  enables missed by 48.2 and 49.9 ps.
- **The top's partition lines.** When no tap of the top's delay chain is late
  enough for a partition's pin, its line gets one buffer more per chain step
  of the shortfall (the tokenizer's ``core_clk`` was 88.6 ps early in a
  first tree of this round).
- **Slew repair aims 20% under the Liberty limit** (``SLEW_MARGIN``) at
  placement and global routing: routed slews came out up to 24% over the
  placed estimates (19 pins over 320 ps at the top, 41 in the bank).
- **Scan inputs buffered at their ports.** The RTL leaves ``scan_in`` unread,
  so the port buffering before global placement passed the ports by, and
  the stitch connected the port straight to the first flop's ``SI``.
  ``flow/scripts/scan_stitch.tcl`` now puts a ``BUFx2`` beside each scan
  input port.

Partitions: clock tree, global and detailed route
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - fourth round
     - setup WNS / TNS (slow)
     - hold WNS (fast)
     - overflow / router violations
     - utilization
   * - tokenizer, after the tree
     - +8.8 / 0 ps
     - +9.8 ps
     -
     - 55.5%
   * - tokenizer, global route
     - +10.0 / 0 ps
     - +10.0 ps
     - 0
     - 55.8%
   * - tokenizer, routed
     - +13.6 / 0 ps
     - +2.2 ps
     - 0 violations
     - 55.8%
   * - bank, after the tree
     - -5.2 / -5 ps
     - +9.7 ps
     -
     - 54.9%
   * - bank, global route
     - -14.6 / -15 ps
     - +7.4 ps
     - 0
     - 56.2%
   * - bank, routed
     - -52.3 / -2,814 ps (214 endpoints)
     - -0.7 ps
     - 0 violations
     - 56.2%

The leaf split took 79 leaf nets of the tokenizer apart (314 buffers) and 20
of the bank (75 buffers); the bank's pass gate got its three delay
buffers. Global routing left no overflow at either level (tokenizer
161,857 um of wire at 22.8% usage, bank 365,287 um at 39.0%; per layer,
``logs/5_1_grt.log``):

::

   tokenizer (25% reserve)              bank (20% reserve)
   M2  175392   53293  30.39%  0/0/0    M2  260066  134955  51.89%  0/0/0
   M3  260146  108866  41.85%  0/0/0    M3  336942  171540  50.91%  0/0/0
   M4  197989   20087  10.15%  0/0/0    M4  261154   91458  35.02%  0/0/0
   M5  201763   36560  18.12%  0/0/0    M5  256199   50085  19.55%  0/0/0
   M6  135576    2634   1.94%  0/0/0    M6  199188   63616  31.94%  0/0/0

Both detailed routes ended with no violation (5,706 violations after the
tokenizer's first pass, 20,597 after the bank's, none at the end).

The bank lost 38 ps between global and detailed routing. Of its 214 failing
endpoints at the slow corner, 212 are paths from the registers behind the
pass gate (``pass_local`` 121, ``pass_rank`` 84, ``pass_byte`` 4,
``pass_hit`` 3) into the packers, one is the pass gate's own enable
(-7.8 ps, from ``g_packer[4].u_packer.first_count``) and one the output
gate's enable from ``m_axis_col_tready`` (-2.2 ps). The worst, from
``sta`` on ``results/6_final.odb`` with its SPEF:

::

   u_pass_gate.u_icg/GCLK                   315.6   three delay buffers after the leaf
   clkbuf_0_pass_clk, clkbuf_1_1__f_pass_clk, clkbuf_leaf_1_pass_clk
   pass_rank[30]$_DFF_P_/CLK                450.5   launch
   ... 13 cells: BUFx2, OR3, BUFx6f, NOR2, AO221, OR5, BUFx2, OA211, AOI21, AO21, NOR2, AO21
   g_packer[3].u_packer.stage[7][5]/D      1255.7   arrival
   g_packer[3].u_packer.stage[7][5]/CLK    1234.2   capture (345.2 ps a cycle later)
                                            -52.3   slack

The delay put on the pass gate for its enable moves every register behind
it 72 ps later too, and their paths out lose what the enable gained: with
the gate's clock moved by any amount, the enable (-7.8 ps) and these paths
(-52.3 ps) cannot both be met, while paths into those registers have 54 ps
to spare. The same path's nets carry 13 to 39% more capacitance after
extraction than the global route's estimate (``place2803``'s net 17.2 fF
against 12.4), which took the path from +0.05 ps at global route to -52.3.
The same 72 ps also put ``pass_count[7]`` 63.0 ps off the port registers'
mean (port skew). The next round needs the gate's registers clocked
earlier than the gate by less than the three-level tree below it gives
(135 ps from the gate's output to the registers), rather than a delay at
the gate.

The clock-pin slew misses were traced with ``sta`` at TT on the routed
databases (the sign-off command's figures to the tenth):

- tokenizer, 12 pins over 60 ps, worst 64.1 ps: the ten sinks of each of
  two gated leaves of the input queue (``g_sideband[13]`` and ``[5]``
  entry clocks) lie within 45 um of each other but 65 um from their
  ``BUFx12``; the split measured the sinks' span without the driver, and
  the estimate at the slow corner (62.7 ps) stayed under its 65 ps bar;
- bank, 24 pins over, worst 76.5 ps: 24 sinks of two leaves of
  ``g_packer[6]``, whose clock gate reaches 135.8 ps at its clock pin. That
  pin is on the net where ``cts_post.tcl`` hung the eight register files'
  clock buffers (``delaynet_11_core_clk``: one ``BUFx12``, 11 loads over
  72 um); and ``u_skid.u_gate1`` at 101.1 ps, 77 um from its driver on a net
  that also feeds a delay buffer.

``flow/scripts/clock_leaves.tcl`` now counts the driver in a leaf's span,
buffers sinks that lie together far from their driver, and does the same
for the register and gate pins of a net that also feeds tree buffers. A dry
run on both clock-tree databases (the edit on ``4_1_cts.odb``, nothing
written) picks the two tokenizer leaves and the bank's ``u_skid`` gate, and
eight more tokenizer leaves; it does not pick the register files' clock net,
whose gate lies 21 um from the driver.

The edit then ran in the flow: ``make grt-csvp_tokenizer FLOW_VARIANT=leaf``
on a copy of the tokenizer's placed database, with the flow as it stands
at commit ``ac5b862`` (the leaf edit is that of ``47378e7``). The tree split 87 leaf nets (339 buffers; 79 and
314 in the base run), among them both leaves that missed; timing after the
tree and at global route is the base run's within 0.3 ps (+8.8 and +10.3 ps
setup, +9.8 and +10.0 ps hold). Clock-pin slews at TT on each global route,
from ``sta`` with global-route parasitics:

::

   run    clock pins over 55 ps at TT    worst
   base   22                             68.7 ps, g_sideband[5].entry_word[29]
   leaf    0

The base run's routed figure for the same pins was 61 to 64 ps, so the
estimate reads a little high; the leaf variant was not routed in detail.

Sign-off of the partitions
--------------------------

``make signoff-csvp_tokenizer`` and ``make signoff-csvp_bank``
(``SIGNOFF_CORES = 4``, signoff 1.6d, both modes, SS, TT and FF), on the
routed databases and their views:

.. list-table::
   :header-rows: 1

   * - figure
     - tokenizer
     - bank
   * - verdict
     - FAIL, only because ``csvp_tokenizer:electrical`` had nothing left
       under it; with the row removed: clocks and record open
     - OPEN: slack, clocks, electrical, record; every other check passes
   * - setup WNS, func, SS / TT / FF
     - +16.8 / +150.4 / +215.9 ps
     - -52.3 / +87.8 / +135.4 ps (214 endpoints at SS)
   * - hold WNS, func, SS / TT / FF
     - +9.7 / +5.8 / +2.2 ps
     - +18.7 / +10.7 / -2.2 ps (4 endpoints at FF)
   * - shift mode, setup / hold (worst corner)
     - +474.4 / +2.2 ps
     - +7,389.0 / -2.2 ps (the same 4 hold endpoints at FF)
   * - clock-pin slew at TT (limit 60 ps)
     - 64.1 ps, 12 of 5,076 pins over
     - 76.5 ps, 24 of 3,990 pins over
   * - port skew (limit 44.45 ps)
     - 34.1 ps at SS (passes)
     - 63.0 ps at SS, 12 of 797 port registers over
   * - data slew over 320 ps at SS
     - none (passes)
     - 16 pins, worst 328.9 ps
   * - static IR drop VDD / VSS (limit 1%)
     - 0.75% / 0.72%
     - 0.64% / 0.97%
   * - drc, lvs, equiv, gatesim, routing, antenna
     - pass (the kit has no antenna rules: N/A)
     - pass (antenna N/A)
   * - utilization (standard cells with taps and macros over the core)
     - 55.8%
     - 56.2%
   * - wire, router violations, DRC markers judged
     - 123,317 um, 0, 0
     - 301,736 um, 0, 0
   * - power on the workload at TT
     - 40.48 mW
     - 46.65 mW
   * - run time
     - 18 min
     - 30 min

The tokenizer's data slews and the bank's unbuffered scan input are gone
(the port buffer in ``scan_stitch.tcl``, the slew margin). The tokenizer
meets timing in both modes at every corner; its only misses are the 12
clock pins above. ``make check-floorplan-LEVEL STAGE=6_final`` passes 24 of
25 items on each partition and fails utilization (55.8% and 56.2% against
52 +- 2 points); SLVT shares are 6.1% and 19.6%.

Run times
---------

Elapsed times from each stage's log (``logs/STAGE.log``), the two
partitions side by side at six threads each:

.. list-table::
   :header-rows: 1

   * - stage
     - tokenizer
     - bank
   * - synthesis to detailed placement
     - 8 min
     - 16 min
   * - clock tree
     - 2 min
     - 4 min
   * - global route with repair
     - 6 min
     - 23 min
   * - detailed route
     - 1 h 49 min (CPU 10.2 h)
     - 1 h 56 min (CPU 10.4 h)
   * - fill, final report, GDS and views
     - about 6 min
     - about 6 min
   * - the whole build, from an empty folder
     - 2 h 9 min
     - 2 h 48 min
   * - ``make signoff-LEVEL`` (4 jobs)
     - 18 min
     - 30 min

Detailed routing is most of each partition's build. The third round's took
1 h 4 min (tokenizer) and 1 h 27 min (bank) at four threads, alone, on other
hardware. The top's floorplan, placement, tree and global route took 56
minutes at eight threads (global placement 12 min, tree with hold repair
11 min, global route with repair 21 min).

The scan shift check on the two routed partitions alone
(``scripts/scan_shift/run_scan_shift.py --levels
csvp_tokenizer,csvp_bank``, on their ``6_final`` netlists) passes: all 6
chains shift, 9,038 flops, through the new port buffers, in 170 s.

::

   level           chain clock      flops stitched inversions polarity      result
   csvp_tokenizer      0 in_clk      2482     2482       2482 non-inverting pass
   csvp_tokenizer      1 core_clk     855      855        855 inverting     pass
   csvp_tokenizer      2 core_clk     855      855        855 inverting     pass
   csvp_tokenizer      3 core_clk     856      856        856 non-inverting pass
   csvp_bank           0 core_clk    1995     1995       1995 inverting     pass
   csvp_bank           1 core_clk    1995     1995       1995 inverting     pass

Outlines at 52%
---------------

With the routed areas of this round held (tokenizer 3,655.3 um2 of cells
with taps and 936.3 um2 of register files; bank 4,801.7 and 1,123.6 um2),
each partition's core at 52% utilization, its long side kept as the top's
floorplan sets it and the short side snapped to the site (the arithmetic of
``flow/scripts/floorplan.py``):

- tokenizer: 44.712 x 203.58 um die, 9,102.5 um2 (now 41.742 x 203.58,
  8,497.8 um2);
- bank: 245.052 x 47.79 um die, 11,711.0 um2 (now 226.746 x 47.79,
  10,836.0 um2);
- top: with the spine as it is (125.604 um), a die of 428.112 x 214.11 um,
  91,663.1 um2 (now 406.512 x 214.11, 87,038.3 um2).

Top: floorplan on the routed abstracts, tree and global route
-------------------------------------------------------------

``make release-build`` went on to the top as soon as both partitions'
views were written (05:53): ``make place-csvp``, then ``make
finish-csvp``, stopped once global routing had written ``5_1_grt.odb``
(06:49); the top's detailed route was not started in this round. The top's synthesis had been run on the placed abstracts while the
partitions routed; its netlist does not depend on them, and its database
was made again from it on the routed views.

``make check-floorplan-csvp STAGE=3_place`` passes every item: die
406.512 x 214.11 um, core [0, 2.16, 406.512, 211.95], the five partitions at
their planned places in R0, the four soft keep-outs, 972 pins on their
planned sides and layers, both chains (10,515 flops on ``core_clk``, 8 on
``in_clk``), layers M2 to M7 with every third M7 track left to the chip,
and an SLVT share of 8.0%.

The tree (``flow/scripts/top_cts_post.tcl``, from the log):

::

   Clock tree: 13 buffers ahead of the tree on core_clk (register mean 433.9 ps, partitions from 692.3 ps)
   Clock tree: 12 buffers ahead of the tree on in_clk (register mean 76.0 ps, partitions from 334.0 ps)
   Clock tree: u_tokenizer/core_clk 85.0 ps short of its target from the latest tap, 4 buffers more on its line
   Clock tree: u_xbar_rank.u_stage_gate.u_icg clocked 3 buffers later (about 72 ps at the slow corner)
   Clock tree: 55 leaf nets split, 161 buffers added
   Clock tree: u_bank0/core_clk at 249.9 ps, register mean 747.1 ps (slow)    aim 237.6 (insertion 509.5)
   Clock tree: u_bank1/core_clk at 249.8 ps                                    aim 237.6
   Clock tree: u_bank2/core_clk at 230.8 ps                                    aim 237.6
   Clock tree: u_bank3/core_clk at 247.1 ps                                    aim 237.6
   Clock tree: u_tokenizer/core_clk at 468.6 ps                                aim 466.7 (insertion 280.4)
   Clock tree: u_tokenizer/in_clk at 80.8 ps, register mean 360.3 ps (slow)   aim 82.9 (insertion 277.4)

Every partition pin is within 12.3 ps of its aim at the slow corner; the
tokenizer's ``core_clk`` line, which the first tree of this round left
88.6 ps early, is now 1.9 ps off. Hold repair after the tree then found
6,326 endpoints missing at the fast corner, worst -101.4 ps at
``u_xbar_rank.pass_byte[68]/SI`` (a scan input into the rank gate's
registers, which the gate's 72 ps delay clocks later) and -82.8 ps at the
lookup's skid entries fed by the tokenizer, TNS -70.3 ns, and inserted
11,364 hold buffers (+1.4% of cell area) to meet them all. The tree is
balanced at the slow corner only: the top's chain of 13 ``BUFx12`` and the
partitions' own trees do not scale alike to the fast corner, and the
rank gate's delay adds its own share. The repair met hold, but the buffer
count says the tree needs aiming at the fast corner too.

.. list-table::
   :header-rows: 1

   * - top, fourth round
     - setup WNS / TNS (slow)
     - hold WNS (fast)
     - overflow
     - utilization of the die
   * - placed (ideal clocks, the partitions' routed views)
     - -103.6 / -393 ps
     -
     -
     -
   * - after the tree
     - -55.7 / -722 ps (26 endpoints)
     - +9.8 ps
     -
     - 72.4%
   * - global route
     - -75.5 / -246 ps (5 endpoints)
     - +9.7 ps
     - 0
     - 72.6%

Global routing left no overflow (848,626 um of wire, 25.3% usage; every
third M7 track left to the chip):

::

   M2   915470  365151  39.89%  0/0/0
   M3  1213193  508468  41.91%  0/0/0
   M4   931070  207141  22.25%  0/0/0
   M5   892184  142194  15.94%  0/0/0
   M6   573497   11469   2.00%  0/0/0
   M7   375492    6555   1.75%  0/0/0

The globally routed top is drawn in ``doc/images/csvp_grt.png`` (``make
image-csvp STAGE=5_1_grt``): tokenizer on the west, the spine with its
cells, the four banks on the east.

Four of the five setup misses at global route are the column streams'
``tready`` into the banks (``u_bank2/m_axis_col_tready`` -75.5 ps, the
other banks -54.6 to -56.8 ps), and one is ``u_status_queue.claimed[3]``
(-3.6 ps) from ``m_axis_status_tready``. From ``reports/5_1_grt_timing.rpt``:

::

   u_xbar_lookup.lane_column[53]$_DFF_P_/CLK   816.8   the register nearest the mean arrival
                                    400.0     1216.8   input external delay (m_axis_col2_tready)
   input30/Y (BUFx3), _085024_/Y (AND2x4, the port's core gate)
   u_bank2/m_axis_col_tready                 1263.2   arrival
                                              -75.5   slack against the bank's view

The port path itself is short (46 ps); the bank's view asks for the pin
early because inside the bank it feeds the output gate's enable, which is
clocked near the root of the bank's tree (-2.2 ps in the bank alone, where
its own SDC gives the pin 356 ps of external delay against the top's 400).
The levels' budgets for this pin do not add up, and no repair at the top
can close it: the bank's output gate needs clocking nearer its registers,
or the budgets need setting again.

Repair on the routed bank
-------------------------

``make eco-csvp_bank FLOW_VARIANT=eco`` on a copy of the routed bank
(``build/csvp_bank/eco``, with ``flow/scripts/eco.tcl`` now routing with
the flow's iteration limit) read the final SPEF at both corners and
repaired slew (23 violations, 18 buffers), setup and hold:

::

   Iter | Resized | Cloned |    WNS   |  StTNS  | Viol | Worst
      0 |       0 |      0 |  -52.260 | -1458.4 |  198 | g_packer[3].u_packer.stage[7][5]/D
    309 |      90 |      1 |   -7.758 |   -25.5 |  198 |
  final |     108 |      1 |   -2.171 |    -2.2 |    1 | u_output.u_output_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 128 hold buffers.
   ECO: 249 changed cells, 602 nets to route again

so the bank's setup misses behind the pass gate can be met by resizing on
the routed database (108 cells, 71 of them swapped to a faster Vt), leaving
the ``tready`` enable at -2.2 ps. Its detailed route then ran 6,047
violations after the first pass and 1,012 after the second, and stopped in
the third, as the third round's tokenizer repair had:

::

   [ERROR DRT-1231] Pin pass_rank\[21\]$_DFF_P_/D does not have access point
   ECO: detailed routing attempt 1 failed: DRT-1231
   ECO: routing again with 16152 nets within 2 um of a changed cell

The pin's net was not one the repair had touched. The fallback took up the
wires of 16,152 nets, 43% of the bank's; its route left 22,903 violations
after its first pass and was stopped in its second, unfinished, at the end
of this round's runs, so the repaired bank has no final report, views or
sign-off run. ``flow/scripts/eco.tcl`` now first takes up the nets of
the instances whose pins the router's log names (five nets for
``pass_rank[21]``, found on the routed database by the new procedures) and
routes again, up to three times, before the wider fallbacks; that path has
not yet run in a repair.

Not run in this round
---------------------

The top's detailed route, its final report and GDS, its views, its whole
sign-off run, and the checks that need them: ``make flat-timing``,
``make scan-shift`` on all three levels (run here on the partitions alone),
``make top-ir`` and ``make top-ir-bad``, ``make check-floorplan-csvp
STAGE=6_final`` and ``make handoff``. ``make signoff`` has therefore not run
as one; its partitions' part (``make release-build`` up to the top) took
2 h 48 min from an empty build folder, the partitions' sign-off runs 18 and
30 minutes, and the top's floorplan to global route 56 minutes. The third
round's flat timing, scan shift and top figures stand as that round's.
``make latency`` and ``make reset-x`` run in CI on every commit.

For the next round
------------------

- The bank: keep the repair on the routed database in the release
  (``RELEASE_ECO``) once its route is clean, or clock the registers behind
  the pass gate ahead of the gate's delay.
- The column streams' ``tready``: clock the bank's output gate near its
  registers, or set the two levels' budgets for the pin again.
- The top's tree: aim it at the fast corner as well, since hold repair
  after the tree took 11,364 buffers, and look again at the rank gate's
  delay, whose registers' scan inputs missed hold by up to 101 ps before
  the repair.
- The bank's register files hang on one net with two clock gates
  (``delaynet_11_core_clk``); their buffers need a net of their own.
- The leaf edits of ``flow/scripts/clock_leaves.tcl`` committed after the
  partitions' trees were built run in the flow for the first time.
