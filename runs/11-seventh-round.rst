Seventh back-end round: the partitions at 52%, and make signoff from an empty build folder
==========================================================================================

Runs: ``make signoff`` (commit ``d3c5127``, started 21:25 UTC) on a new
machine, from an empty build folder, every level from synthesis. Its
first run built both partitions and stopped at the tokenizer's sign-off
run (below); it was taken up again at commit ``6f15713`` (23:40), which
changed only how the release goes on past a failed sign-off run, and
went on from the partitions' databases as they stood. Between the two,
before the bank's repair on its routed database began, the repair gained
the wire load of the nets it adds (commits ``be32d21`` to ``40aa7dd``).
No file that the partitions' synthesis, placement, tree or route read
changed during the run. No RTL changed: the RTL is that of commit
``80d2901``. Stage timing is from each stage's ``reports/STAGE_timing.rpt``
and log (slow corner for setup, fast for hold, propagated clocks, 5%
derates and the specification's uncertainty).

What changed, and why
---------------------

- **Partitions sized for 52%** (``flow/scripts/floorplan.py``,
  ``ROUTED_CELLS``, commit ``d3c5127``). Sized from the synthesis estimate,
  the routed tokenizer (fifth round) and bank (sixth) came out at 57.0%
  and 57.2% against 52 +- 2 points. Their outlines are now sized from
  those routed areas (run record "Sixth back-end round", section
  "Outlines at 52%"): tokenizer 45.684 x 203.58 um, bank 249.318 x
  47.79 um, and the top's die 433.296 x 214.11 um (doc/floorplan.rst).
- **make signoff as make jobs** (``release.mk``): each partition's
  sign-off run goes beside the rest as soon as the partition is built, the
  top starts once both partitions' views exist, and the top's own layout
  checks go beside its sign-off run; each step's log and time go to
  ``build/release/``. A stopped release is taken up again: a repair pass
  leaves a mark newer than the routed database, and views newer than the
  final database stand. The top builds at 10 threads (``NUM_CORES_csvp``),
  pinned.
- **A failed sign-off run no longer stops the release** (commit
  ``6f15713``). The first run stopped after both partitions were built,
  because the tokenizer's sign-off run failed on its record alone (the new
  outline moves its die, core and wire figures); make then started no
  further step. Sign-off steps now end cleanly with their status kept,
  make runs with ``-k``, and the release fails at the end if any step
  failed.
- **The routed repair times the nets it adds** (``flow/scripts/eco.tcl``,
  commits ``be32d21``, ``1883fab``, ``40aa7dd``). With the final SPEF
  alone, a net that the port-register aim or the leaf split adds has no
  wire: in a probe on the placed bank (the tree's database with a SPEF of
  its own placement estimate, a buffer inserted 40 um from four registers
  of one leaf), the registers were clocked at 470.4 ps with no wire and at
  480.0 ps with the placement estimate. A placement estimate of every net
  under the SPEF stops the repair (EST-0104, seen on a copy of the routed
  tokenizer), so each new net gets its wire as a load instead: its pins'
  half perimeter, lengthened by 8% a pin over three for its Steiner tree,
  times the clock wire layer's capacitance in the platform's RC settings;
  in the probe that gave 479.4 ps. The loads come off again before the
  stage's SDC is written, since the final report reads that SDC with the
  extracted SPEF.
- **Placed abstracts leave a partition with views alone** (``Makefile``,
  commit ``4d832e2``). ``abstract-LEVEL`` made the partition's placement
  again before every top stage, so a change in a partition's stage
  settings restarted its synthesis and placement beside its running back
  end. In this round a probe run that lacked the project's
  ``DONT_USE_CELLS`` rewrote the bank's synthesis settings file, and the
  next ``make abstracts`` began the bank's synthesis and placement again
  while its detailed route ran. That run was stopped; the bank's
  synthesis and placement were made again at six threads, and the
  databases came out the same size to the byte as the first ones
  (18,245,338 bytes for ``3_place.odb``); the routed database had been
  made from the first ones.

The partitions
--------------

Both partitions side by side at six threads each, from synthesis (21:25):

.. list-table::
   :header-rows: 1

   * - stage
     - tokenizer
     - bank
   * - synthesis to detailed placement
     - 5 min
     - 10 min
   * - tree, setup / hold
     - +0.6 / +12.7 ps (FF)
     - +1.0 / +14.5 ps (FF)
   * - global route, setup / hold
     - +4.8 / +16.0 ps, 3 min
     - -0.7 / +15.4 ps, 7 min
   * - detailed route
     - 46 min, 5,150 violations after the first iteration, then none
     - 62 min, 20,742 after the first iteration, then none
   * - final report, setup / hold
     - +16.3 / +8.0 ps (SS hold; FF +9.4)
     - -50.1 ps on 160 endpoints (TNS -1,880.8) / +5.9 ps (FF)
   * - whole build
     - 60 min
     - 2 h 14 min with the repair below

The bank lost 49 ps from global to detailed route. Its worst path after
the route, ``pass_local[46]`` into ``g_packer[7].u_packer.stage[9][7]``,
runs through a 14 fF net behind an ``AO21x1`` (95 ps), and the path's
clock enters at 99.4 ps from the clock port's driving cell
(``reports/6_final_timing.rpt``).

**The bank's repair on its routed database** (``make eco-csvp_bank``, six
threads, 22:53 to 23:37): 633 port registers more than 30 ps from the
mean, most of them the input skid's entries 30 to 42 ps early, moved in
44 groups to new buffers on later taps; two leaves split (four buffers);
the 48 new nets given wire loads of 0.12 to 7.84 fF; setup repaired to
+5.3 ps and hold to +16.0 ps (105 cells resized, 184 hold buffers); 278
changed cells and 566 nets routed again. The first route attempt stopped
with DRT-1231 (a pin without access point,
``g_packer[5].u_packer.stage[8][5]/SE``), the second, with that pin's
five nets taken up, routed with no violation (3,889 violations after its
first iteration). The final report then read setup -34.5 ps on 17
endpoints (TNS -224.8 ps), hold +8.3 ps at FF.

The worst path after the repair, ``pass_local[32]`` into
``g_packer[2].u_packer.stage[1][0]``, crosses a 44-load net behind the
repair buffer ``wire10726`` (49.5 fF), whose far end reaches
``_47962_`` (``OA33x2``) 200.9 ps after its driver. The repair had timed
that net on the previous route's parasitics and met +5.3 ps.

Sign-off
--------

**Tokenizer.** The release's run (``make signoff-csvp_tokenizer``, three
jobs, 22:25, 15 min) passed every check but record, which failed on the
die, core and wire figures that the new outline moves. A whole run with
``--record`` (three jobs, 22:56 to 23:11) renewed ``runs/signoff.csv``:
**SIGNOFF PASS**, 27 checks. The taken-up release ran it again (23:41 to
23:55): **SIGNOFF PASS**, 28 checks, record among them.

::

   setup WNS, func   SS +16.3 ps   TT +173.6 ps   FF +218.9 ps
   hold WNS, func    SS +8.0 ps    TT +10.6 ps    FF +9.4 ps
   shift mode        setup +468.6 ps (SS), hold +8.0 ps
   port skew         36.0 ps (core_clk), 30.5 ps (in_clk) at SS
   clock-pin slew    31.1 ps at TT
   IR drop           0.75% (VDD), 0.72% (VSS) (limit 1%)
   power             40.48 mW on the workload at TT
   utilization       51.4%; wire 120,076 um; drc 0

**Bank.** ``make signoff-csvp_bank`` (three jobs, 23:43 to 00:18, beside
the top's build): **SIGNOFF OPEN**, 25 checks passed; open on slack,
clocks and record (no row yet).

::

   setup WNS, func   SS -34.5 ps (17 of 8,616 endpoints, TNS -224.8 ps,
                     pass_local[32] into g_packer[2]) TT +70.9 ps  FF +97.8 ps
   output setup, SS  +22.0 ps, u_skid.stall to bank_stall (680 ps budget)
   hold WNS, func    SS +21.9 ps   TT +19.7 ps   FF +8.3 ps
   shift mode        setup +7,341.3 ps (SS), hold +8.3 ps (FF)
   port skew         41.7 ps at SS (limit 44.45), 0 of 797 port registers over
   clock-pin slew    104.7 ps at TT (limit 60) on 35 of 3,990 pins
   IR drop           0.43% (VDD), 0.82% (VSS) (limit 1%)
   power             47.09 mW on the workload at TT
   utilization       51.6%; wire 300,892 um; drc 0

The stall output, 15.0 ps short in the sixth round behind the clock net
its repair added without wire, now meets with 22.0 ps. The clock-pin
slews are on ``clknet_4_3_0_g_packer[1].u_packer.gated_clk``: its buffer,
placed by the tree at (136.5, 25.9), stands 20 to 28 um east of its 19
registers, which lie at x = 109 to 117 um in the channel between the
first pair of register files, with the second memory and its halo
between them (16.2 fF of wire; probe ``slewnet.tcl``, a scratch script
outside the repository that loads the final bank and its SPEF). The
repair split no such leaf: it split the two leaves it found over 65 ps
at the slow corner on the route before it.

``make check-floorplan-LEVEL STAGE=6_final`` passes all 25 items on both
routed partitions, utilization among them: 51.4% (tokenizer) and 51.6%
(bank) against 52 +- 2 points.

The top, first build
--------------------

``make signoff`` built the top once both partitions' views existed, at
ten threads, from synthesis on the partitions' routed views (23:43 to
01:17, 1 h 34 min): placement (global placement 8.7 min), the tree
(4.6 min; setup +0.9 ps, hold +3.4 ps at FF after 5,928 hold buffers;
the tree aimed the banks at their views' mean insertion of 341.0 ps at
SS and the tokenizer at 223.8 ps on ``core_clk``), global route with its
repair (30 min; setup 0.0 ps, hold +3.3 ps at FF, no overflow, 673,656 um),
detailed route (34 min, 31.0 GB, 18,979 violations after the first
iteration and none at the end), final report: setup -29.2 ps on 8
endpoints (TNS -205.0 ps), hold -10.2 ps at SS and -13.3 ps at FF
(``reports/6_final_timing.rpt``). The worst setup path is the known one:
``u_bank3/bank_stall`` (499.9 ps after the bank's clock pin) through the
broadcast of the stall to the copies of the crossbar's rank gate, four
repair buffers of about 62 ps each, into ``u_icg_clone_8/ENA``.

Its sign-off run and layout checks began beside each other. The
project's flat timing failed at once on its parasitics check: one driver
only partly annotated, ``csvp_gate_aim_buffer_38/Y``, whose net the SPEF
gives two pins where the netlist gives six. In the database, the net's
own pin list holds the clock gate and the buffer's output, while four
more buffers, ``csvp_gate_aim_buffer_34`` to ``37``, name it as the net
on their inputs (probe ``net38.py``, a scratch script outside the
repository that reads the database with odb). The tree's log says why:
the clock-gate aim (``csvp_aim_gates`` in
``flow/scripts/clock_leaves.tcl``) listed its taps before its moves, an
earlier move left one tap net empty and destroyed it, and the gates
``u_xbar_lookup.g_skid[5]`` and ``[6]`` were then "moved to" that net,
which printed without a name. The next net the aim made took the
destroyed net's place in the database. Those four buffers' inputs were
never routed: the router follows a net's own pin list, and so does
extraction. The router's report held no violation, because an unrouted
pin is no spacing fault. The aim now skips the nets it has destroyed
(commit ``36406b8``); the sign-off run and the checks of this first
build were stopped, and the top was built again from its tree (below).
The first build's scan shift check had passed before the stop; it is not
counted.

The partitions' trees ran the same script. Their logs name a real net for
every move (one in the tokenizer, 13 in the bank), and their sign-off runs
found no open (``lvs``: 0 of 23,781 nets open in the tokenizer, 0 of
37,582 in the bank), so they stand as built. The script is a file of the tree
stage, so the next ``make signoff`` builds them again from the tree.

The top, rebuilt from its tree
------------------------------

With the mended aim, from the first build's placement (commit ``36406b8``,
``make finish-csvp``, ``make views-csvp``, then the top's sign-off run and
``make -k release-layout-checks`` beside each other, then ``make top-ir``;
the same steps as ``make signoff``'s for the top, run by hand because
``make signoff`` would also have built both partitions again from their
trees, whose stage file the mend touches):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (slow)
     - hold WNS (fast)
     - overflow / router violations
   * - the tree and its repair (5.1 min; 38 gates aimed at other taps,
       every one at a named net; 6,465 hold buffers)
     - +0.9 / 0 ps
     - +3.4 ps
     -
   * - global route and its repair (31.3 min)
     - +0.1 / 0 ps
     - +3.2 ps (19 hold buffers more)
     - 0 (675,748 um)
   * - detailed route (36.5 min, 30.9 GB; 18,945 violations after the
       first iteration)
     -
     -
     - 0 violations
   * - final report
     - -24.8 / -172.7 ps (10 endpoints)
     - -8.1 ps (11 endpoints); -12.4 ps at SS (13)
     - slew and capacitance violations 0

Cells 74,474 with taps, 9,529.8 um2 of cells and 56,960 um2 of partitions,
73.1% of the core; SLVT 7.6%. The build from the tree to the final stage
took 4,697 s and the views 192 s. The worst setup path is again
``u_bank3/bank_stall`` into ``u_xbar_rank.u_stage_gate.u_icg_clone_8/ENA``;
the hold misses at both corners are inside the top (worst at FF
``u_config_decode.cfg_terminator[0]`` into ``pending[316]``). The
picture ``doc/images/csvp_route.png`` is this routed top (``make
image-csvp STAGE=6_final``).

Sign-off of the rebuilt top
---------------------------

``make signoff-csvp SIGNOFF_CORES=8`` (signoff 1.6d, 02:49 to 03:30,
2,455 s), on the rebuilt top with its GDS merged with this round's
partition views, both modes at SS, TT and FF: **SIGNOFF FAIL**, 23 checks
passed, among them drc (2,446 s), lvs (1,002 s; the opens of the first
build are gone), grid, electrical, routing, placement, crossings, equiv,
rtl, gatesim, bench, coverage, mutants, power, corners and parasitics.
Failed: macros, only because its pending row ``csvp:macros`` had nothing
left under it (the top is now floorplanned on the repaired bank's views);
the row is removed. Open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - size
     - 53,650 cells, buffers and ties aside (limit 45,000)
     - the crossbar's compaction networks (runs/01-first-synthesis.rst)
   * - ir
     - VDD 10.82%, VSS 12.97% at ``u_bank3`` (302.211, 25.2) (limit 2%)
     - 'tool:' row ``csvp:ir``, tried again: the command still feeds each
       partition's power along one column at its centre
   * - slack
     - setup -24.8 ps at SS on 10 endpoints (TNS -165.1 ps),
       ``u_bank3/bank_stall`` into ``u_icg_clone_8/ENA``; hold -12.4 ps
       at SS (13 endpoints), -5.6 ps at TT (6), -8.1 ps at FF (11), scan
       inputs inside the top
     - the stall's broadcast to the rank gate's copies; the repair on the
       top's routed database was not run
   * - clocks
     - port skew 78.2 ps at SS (limit 44.45) on 4 of 44 port registers,
       worst ``u_port_stage.core_port_open[2]`` at 588.2 ps against a
       mean of 509.9 ps; clock-pin slew 30.4 ps at TT, met
     - the port-register aim of the routed repair was not run at the top
   * - levels, record
     - the bank's run is OPEN; no ``runs/signoff.csv`` row for the top
     - as above

::

   setup WNS, func   SS -24.8 ps    TT +127.1 ps   FF +194.2 ps
   hold WNS, func    SS -12.4 ps    TT -5.6 ps     FF -8.1 ps
   shift mode        setup +646.9 ps (SS), hold as in function mode
   clock             latency 509.9 ps, skew 128.3 ps, pin slew 30.4 ps (TT)
   power             255.13 mW on the workload at TT, the five partitions
                     each at its own run's figure
   utilization       73.1% of the core; wire 561,360 um (M2 to M7); drc 0
   coverage          100% of lines and branches; mutants 29 of 30, 16 of 20

``make top-ir`` (279 s) after the three sign-off runs: **FAIL**, VDD
2.12% at (251.5, 203.4) and VSS 5.27% at (239.6, 3.2) with each
partition's current spread over its vias, against 2%; lumped, as the
command does, 10.77% and 12.93%, within 0.05 point of the command's
figures. The drops lie where the sixth round's did: VSS along the die's
south edge under ``u_bank3``, VDD at the north edge.

The project's own checks on the rebuilt top
-------------------------------------------

``make -k release-layout-checks`` (603 s, beside the sign-off run):

- ``make scan-shift``: SCAN SHIFT PASS, 20 of 20 chains, 19,561 flops,
  152 s.
- ``make flat-timing`` (both modes, slow and fast; the top linked with the
  partitions' final netlists and per-corner SPEF) against the top alone
  on the partitions' views:

  ::

     mode   corner check  flat WNS   flat TNS  fail   top WNS    top TNS  fail
     func   slow   setup    -34.72    -946.92    75    -24.81    -162.59     9
     func   slow   hold     -12.37     -67.51    13    -12.37     -67.51    13
     func   fast   setup    183.29       0.00     0    193.09       0.00     0
     func   fast   hold      -8.06     -34.17    11     -8.06     -34.17    11
     shift  slow   setup    646.90       0.00     0    646.89       0.00     0
     shift  slow   hold      23.59       0.00     0     23.59       0.00     0
     shift  fast   setup    763.01       0.00     0    763.00       0.00     0
     shift  fast   hold       6.36       0.00     0      7.46       0.00     0

  The flat setup misses are the banks' own (17 endpoints each at
  -34.72 ps, the bank's -34.5 ps of its sign-off run) and 7 in the top at
  -6.82 ps, where the top alone reads -24.81 ps on the same stall path: on
  this path the bank's view is 18 ps pessimistic. No reset path misses:
  the sixth round's -67.5 ps into the banks' reset registers is gone,
  and with it the chance to read those pins' slews in this round. Flat
  hold equals the top's own.
- ``make latency``: LATENCY PASS (at most 18 cycles, workload and sparse
  case). ``make reset-x``: RESET X PASS.
- ``make handoff`` after the sign-off runs: each level's GDS, abstract
  LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC copied into
  ``build/handoff/`` from this round's views.
- ``make check-floorplan-LEVEL STAGE=6_final``: all 25 items on each
  partition and all 22 on the top pass or are noted: die 433.296 x
  214.11 um, the five partitions in R0 at their planned origins, 972 pins,
  both chains (10,515 flops on ``core_clk``, 8 on ``in_clk``), M2 to M7
  with every third M7 track left to the chip, SLVT 7.6%; noted 36.1% of
  the spine in top cells (planned 30%) and about 4,240 repair cells in
  each soft keep-out between the banks.

Outlines at 52%
---------------

With this round's routed areas held (the sign-off runs' utilization over
the core: tokenizer 3,707.1 um2 of cells with taps and 936.3 um2 of
register files; bank after its repair 4,859.7 and 1,123.6 um2), each
partition's core at 52% utilization, its long side kept and the short
side snapped to the site (the arithmetic of ``flow/scripts/floorplan.py``
with ``ROUTED_CELLS`` set to these areas):

- tokenizer: 45.198 x 203.58 um die, 9,201.4 um2 (built at 45.684 x
  203.58, 9,300.3 um2, 51.4%);
- bank: 247.428 x 47.79 um die, 11,824.6 um2 (built at 249.318 x 47.79,
  11,914.9 um2, 51.6%);
- top: with the spine as it is, a die of 430.704 x 214.11 um,
  92,218.0 um2 (built at 433.296 x 214.11, 92,773.0 um2).

Both partitions as built lie within the plan's 52 +- 2 points, so their
outlines stand.

make signoff
------------

``build/release/times.txt`` holds each step's time. The first run (commit
``d3c5127``, 21:25 to 23:39): the tokenizer's build 3,587 s, its sign-off
run 935 s (failed on record), the bank's build 8,022 s with its repair;
the run then stopped, 8,022 s in. The second (commit ``6f15713``, from
23:40): both partitions' builds found standing (87 s and 167 s, the bank's
GDS and views written again after the final stage's GDS step ran once
more), their sign-off runs 850 s (PASS) and 1,362 s (OPEN) beside the
top's build of 5,648 s; the top's sign-off run and layout checks were
stopped at 01:27 for the fault above.

Measured step by step in this round, ``make signoff``'s critical path
from an empty build folder is the bank's build with its repair and views
(8,022 s), the top's build (5,648 s, of which 4,697 s from the tree on
and 192 s of views in the rebuild), the top's sign-off run (2,455 s, its
layout checks beside it, 603 s) and the top's drop check (279 s): about
16,400 s, 4 h 33 min, with the partitions' sign-off runs beside the top's
build. It has not yet run as one: the first run stopped at the
tokenizer's record, and the top was built twice. The machine of this
round is faster than the fourth round's: the bank's detailed route took
62 min at six threads (1 h 56 min then), the top's 34 to 37 min at ten
(1 h 44 min at eight in the sixth round).

Reading of the sixth round's flat-timing miss
---------------------------------------------

The views' setup and hold arcs are single numbers, not tables over the
input slew: in this round's bank view at SS, ``core_reset`` has
``setup_rising`` -28.1 ps (rise) and +8.8 ps (fall) as scalars
(``views/csvp_bank_SS.lib``), written at the slew that the bank's own
constraints give the pin (``set_driving_cell BUFx2_ASAP7_75t_R`` on every
data input). The bank's first cell on that pin is a hold buffer
(``hold10609``, ``BUFx2``), whose delay grows with the slew it is given.
The top drives ``core_reset`` to five partitions from one register, so
each bank's pin sees the slew of its own stretch of the net; flat timing
uses it, and the view cannot. That would give a miss that differs bank
by bank, as the sixth round's did (-67.5, -46.1 and -3.8 ps against
-2.0 ps from the views). It is not confirmed: the pins' slews were not
read in the sixth round, and this round's flat timing shows no reset miss
to read them on (above).

For the next round
------------------

- The top's repair on its routed database (``make eco-csvp``) for the
  stall into the rank gate's copies (-24.8 ps, -6.8 ps flat) and its hold
  misses; and the hold buffers in the channels between the banks (about
  4,240 in each).
- The bank: a second repair pass, with the nets that the repair reroutes
  timed on estimates rather than on the route before it, and the leaf of
  ``g_packer[1]`` whose buffer the tree put across a register file.
- Should a reset or other input miss flat timing again where the views
  meet, read the slew at the partition's pin against the view's scalar
  arc, and bound it at the top (a transition limit on those pins, or a
  buffer per partition).
- The top's grid at the south and north edges.
- Run ``make signoff`` to its end in one session: its steps as they stand
  take about five hours on this machine.
