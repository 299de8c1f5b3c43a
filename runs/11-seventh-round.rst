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

The partitions' trees ran the same script. Their logs name a real net for
every move (one in the tokenizer, 13 in the bank), and their sign-off runs
found no open (``lvs``: 0 of 23,781 nets open in the tokenizer, 0 of
37,582 in the bank), so they stand as built. The script is a file of the tree
stage, so the next ``make signoff`` builds them again from the tree.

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

From an empty build folder to the top's routed database therefore took
2 h 14 min (partitions, the bank the longer) and 1 h 34 min (top), about
3 h 48 min; the sign-off runs of the partitions go beside the top. The
machine of this round is faster than the fourth round's: the bank's
detailed route took 62 min at six threads (1 h 56 min then), the top's
34 min at ten (1 h 44 min at eight in the sixth round).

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
-2.0 ps from the views). It is not yet confirmed: the pins' slews were
not read in the sixth round, and flat timing has not run on this round's
rebuilt top.

For the next round
------------------

- Finish this round's top (rebuilt from its tree with the mended aim):
  its sign-off run, flat timing, scan shift, floorplan check and drop
  check, and the repair on its routed database (``make eco-csvp``) for
  the stall into the rank gate's copies.
- The bank: a second repair pass, with the nets that the repair reroutes
  timed on estimates rather than on the route before it, and the leaf of
  ``g_packer[1]`` whose buffer the tree put across a register file.
- Read the slews at the banks' ``core_reset`` pins in flat timing, and if
  they explain the miss, bound them at the top (a transition limit on
  those pins, or a buffer per partition).
- The top's grid at the south and north edges.
- Run ``make signoff`` to its end in one session: its steps as they stand
  take about five hours on this machine.
