Sixth back-end round: port registers aimed, the bank repaired, the top routed
=============================================================================

Runs: the repair on the routed bank of the fifth round (``make
eco-csvp_bank``, six threads) in two passes, both with the flow of commit
``3dbb7f7``; the top from its clock tree to GDS (``make finish-csvp``,
eight threads, from the fourth round's placed top), its tree and global
route on the bank's views of the fifth round before its repair and its
final stage on the repaired bank's views; the sign-off command on the
repaired bank and on the top; the project's own checks on the result. No RTL changed: the RTL is that of commit ``80d2901``. Stage
timing is from each stage's ``reports/STAGE_timing.rpt`` (slow corner for
setup, fast for hold, propagated clocks, 5% derates and the
specification's uncertainty). Probes in ``openroad`` on the routed bank
are named below (``portlist.tcl``, ``porttest.tcl``: scratch
scripts outside the repository that load the routed bank and its SS SPEF
and call ``port_registers.tcl``).

What changed, and why
---------------------

- **Port registers aimed at the mean** (``flow/scripts/port_registers.tcl``,
  run by the repair on a routed database, commit ``3dbb7f7``). Sign-off
  holds every register on a port path within 5% of the period (44.45 ps)
  of the mean arrival of all registers of its clock. On the fifth round's
  routed bank, ``reset`` and ten registers of ``u_drain.fetch_meta[0]``
  shared one leaf behind four delay buffers of the tree builder, 92 to
  94 ps after that mean, and ``u_output.entry_valid[2]`` stood 53 ps after
  it. The script finds the registers on port paths as the function mode
  has them (``scan_en`` held low, ``CSVP_PORT_AIM_CONSTANT``): 797 in the
  bank, the same set as the sign-off run's ``sta.tsv``, whose arrivals it
  matched within 2 ps relative to the mean (probe
  ``portlist.tcl`` on the routed bank and its SS SPEF). Those more than
  ``CSVP_PORT_AIM_TOLERANCE`` (30 ps) off move, a leaf's worth at a time,
  to a new tree buffer fed from the tap of the same root that lands them
  nearest the mean within 50 um.
- **The repair runs in passes** (``RELEASE_ECO = csvp_bank``,
  ``RELEASE_ECO_PASSES``, commit ``fc32f00`` and this record's, which
  keeps one pass). A
  pass times the clock nets that it adds without wires, since the
  parasitics it reads are the previous route's; each later pass repairs on
  the previous pass's extracted parasitics.
- **The top at eight threads** (``NUM_CORES_csvp``), pinned, so that a
  partition's repair fits beside it on the machine's 15 cores.
- ``make gds-LEVEL`` merges a level's GDS again with the partitions'
  current layouts.

Repair on the routed bank
-------------------------

Each pass is ``make eco-csvp_bank`` (``flow/scripts/eco.tcl``, six
threads) on the bank's ``6_1_fill.odb``, with the bank's SDC (stall
budget 680 ps) and the last final SPEF read at both corners, followed by
the final report and the GDS.

**First pass** (commit ``3dbb7f7``, 15:38 to 16:44):

- the 62 clock gates to SLVT (wires kept);
- port registers: 22 over 30 ps from the mean (this session's arrivals,
  both corners loaded, read about 10 ps later relative to the mean than
  sign-off's) on 4 leaves; 16 moved: ``reset`` and the ten
  ``fetch_meta[0]`` registers (+105.9 ps) to a new buffer on
  ``clknet_leaf_0_core_clk`` (311.4 ps, aim 349.2 ps), four on
  ``clknet_leaf_0_core_clk_regs`` (+53.7 ps), among them ``u_skid.stall``,
  and ``u_output.entry_valid[2]`` (+66.6 ps); six on
  ``clknet_leaf_23_core_clk_regs`` (+34.9 ps, ``bank_idle`` among them)
  found no better tap;
- the five leaves of ``g_packer[6]`` at 72.4 to 95.1 ps split (24
  buffers);
- setup from -106.1 ps (235 endpoints, worst ``fetch_meta[0][21]``, whose
  clock the move brought 130 ps earlier) to +5.2 ps with 235 cells resized
  (147 of them to another threshold voltage), and 164 hold buffers;
  254 changed cells, 531 nets routed again.

Its route ended with no violation (4,834 violations after the first
iteration), the placement check passed and the database was written. The
final report then read setup -16.3 ps on 4 endpoints: ``bank_stall``
(-16.3 ps) and ``bank_idle`` (-12.5 ps) against their 680 ps budget, and
two packer inputs (-3.4 and -0.1 ps); hold +14.7 ps at FF; utilization
57.2%, SLVT 19.5%. The stall flop's clock arrives 38.7 ps after its new
buffer's input, where the repair had timed the new net without wire: the
repair reads the previous route's parasitics, and the nets it adds have
none.

**Second pass** (the same flow, from 16:47), on the first pass's
extracted parasitics: port registers 10 over 30 ps on two leaves, both
groups moved again (``u_skid.stall``'s four at +31.5 ps and the six of
``clknet_leaf_23_core_clk_regs`` at +35.7 ps, each to a new buffer under
the first pass's ``reset`` buffer, at 350.6 and 351.1 ps against an aim
of 349.1 ps); setup from -64.8 ps (158 endpoints, worst
``u_output.pop_index[1]``, behind the moved registers) to -8.9 ps on 2
endpoints (``u_output.entry_valid[2]/D``), 214 cells resized, 22 hold
buffers; 78 changed cells, 166 nets routed again. Its detailed route
stopped twice with DRT-1231 (a pin without access point, the scan inputs
of ``u_skid.entry1[34]`` and ``u_skid.entry1[25]``, on nets the pass had
not changed), and ``eco.tcl`` routed again each time with those pins'
nets taken up.

The third attempt's route stopped at the flow's iteration limit with 590
violations (516 metal spacing, 40 end-of-line keep-outs, 26 shorts, 8
end-of-line spacing; ``reports/6_eco_drc.rpt``, kept as
``6_eco_drc_pass2.rpt``), stuck at 590 over its last iterations, and the
pass wrote its database regardless; its final report read setup -8.7 ps
on 4 endpoints (``u_output.entry_valid[2]``, two skid entries) with the
stall met. A database with router violations is no candidate, so the
first pass's database, which ``eco.tcl`` had kept as
``6_1_fill_before_eco.odb``, was put back as ``6_1_fill.odb`` and its
final report and GDS made again (the same figures as the first pass's:
setup -16.3 ps, hold +14.7 ps). The first pass's own router report, empty,
had been overwritten by the second's, so ``make views-csvp_bank`` checked
the fifth round's route report for this database; sign-off's routing and
drc checks below read the database itself. The release keeps one pass
(``RELEASE_ECO_PASSES = 1``).

The first pass's route took 25 minutes and went from 4,834 violations
after its first iteration to none in six; the second pass's third
attempt, with the wires of ten more nets taken up, held at 590 for its
last iterations.

The top
-------

``make finish-csvp NUM_CORES_csvp=8`` from the fourth round's placed top
(14:52 to 17:05), on the partitions' views of the fifth round: the
tokenizer's signed-off views and the bank's before its repair (mean
insertion at SS 312.6 ps over 3,994 registers, latest 414.0 ps; tokenizer
244.7 ps on ``core_clk``, 262.5 ps on ``in_clk``). The flow is that of
commit ``83dd75c``, with ``NUM_CORES_csvp=8`` on the command line (the tree stage as in the fifth round's trial 4: rank
gate cloned into 51 copies, 39 gates in SLVT, partitions aimed at their
mean).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (slow)
     - hold WNS (fast)
     - overflow / router violations
   * - after the tree and its repair
     - -10.8 / -18.0 ps (2 endpoints)
     - +9.8 ps (2,157 hold buffers)
     -
   * - global route and its repair
     - +0.5 / 0 ps
     - +9.7 ps (289 hold buffers more)
     - 0 (844,232 um)
   * - routed, final report
     - -5.8 / -10.1 ps (3 endpoints)
     - -4.2 / -16.7 ps (12 endpoints)
     - 0 violations (718,827 um)

The tree split 52 leaf nets (167 buffers) and moved 48 gates to other taps;
the banks' clock pins hang 2 to 4 buffers below the top's delay line and
the tokenizer's ``core_clk`` 6 below it. The hold repair after the tree
needed 2,157 buffers, against 5,235 in the fifth round's trial 4 on the
fourth round's views. Detailed routing took 1 h 44 min at eight threads
(31.3 GB), beside the bank's repair, and ended with no violation after
the violations fell from 21,970 to 0. The routed setup misses are
``u_checker.ordinal[119]`` (-5.85 ps), ``g_bank[0].u_xbar_compact.first[214]``
(-2.28 ps) and ``u_bank3/core_reset`` (-2.02 ps); the hold misses at FF
are scan inputs of the crossbar stages (``reports/6_final_timing.rpt``).
Utilization is 72.3% of the die (9,775 um2 of cells with taps, 51,843 um2
of partitions), SLVT 7.6% of the cells.

The top's own repair on its routed database (``make eco-csvp``) was not
run in this round: the bank's repair passes took the machine's time, and
the top's sign-off run was preferred. Its tree aimed at the bank's
insertion before the repair (312.6 ps); the repaired bank's first-pass
views, which the top's final stage, GDS merge and sign-off read, put it at
300.1 ps, so the banks' registers run 12.5 ps earlier than the top's tree
aimed them.

``make check-floorplan-csvp STAGE=6_final`` passes all 22 items on the
routed top: die 406.512 x 214.11 um, core [0, 2.16, 406.512, 211.95], the
five partitions in place in R0, the four soft keep-outs, 972 pins on
their planned sides and layers, both chains (10,515 flops on ``core_clk``,
8 on ``in_clk``), M2 to M7 with every third M7 track left to the chip,
SLVT 7.6%; it notes 37.0% of the spine's area in top cells (planned 30%).
The picture ``doc/images/csvp_route.png`` is this routed top (``make
image-csvp STAGE=6_final``).

Sign-off
--------

**Top.** ``make signoff-csvp SIGNOFF_CORES=8`` (signoff 1.6d), 18:10 to
19:21, on the routed top, its GDS merged with the partitions' views (the
bank's of its first repair pass, the tokenizer's of the fifth round), both
modes at SS, TT and FF: **SIGNOFF FAIL**, 20 checks passed, among them
drc (181 of the die's 902 windows; 4,028 s, most of the run), routing,
placement, crossings, equiv, rtl, gatesim, bench, coverage, mutants,
power, corners and parasitics. Failed: grid, lvs and electrical, only
because their pending rows ``csvp:grid``, ``csvp:lvs`` and
``csvp:electrical`` had nothing left under them: the fourth round's
floorplan (a row of margin at the die's south and north edges, the routed
abstracts) cured the cut-off VSS pins, the short into ``u_bank0`` and the
open, and no data slew or capacitance is over its limit. Those rows are
removed. Open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - size
     - 53,650 cells, buffers and ties aside (limit 45,000)
     - the crossbar's compaction networks (runs/01-first-synthesis.rst)
   * - macros
     - the bank's LEF differs from the one the top's database holds, on 12
       layers: the obstructions of the threshold-voltage implants
     - the top was floorplanned on the fourth round's routed bank; the
       repair's swaps of threshold voltage change those layers
   * - ir
     - VDD 9.63%, VSS 14.80% at ``u_bank3`` (287.037, 25.2) (limit 2%)
     - 'tool:' row ``csvp:ir``, tried again: the command still feeds each
       partition's power along one column at its centre; see ``make
       top-ir`` below
   * - slack
     - setup -5.8 ps at SS on 6 endpoints (TNS -14.4 ps), worst
       ``u_xbar_lookup.quarter_terminators[1]`` into
       ``u_checker.ordinal[119]``; the others three inputs of
       ``u_status_queue`` from ``m_axis_status_tready`` (-3.0 to
       -0.5 ps), ``g_bank[0].u_xbar_compact.first[214]`` (-2.3 ps) and
       ``u_bank3/core_reset`` (-2.0 ps, into the reset register that the
       bank's repair moved 130 ps earlier); hold -4.2 ps at FF on 12 endpoints
       and -3.4 ps at TT on 4, scan inputs of
       ``g_bank[0].u_xbar_compact.first`` from ``u_status_queue.entry``;
       hold at SS +0.7 ps
     - the repair on the top's routed database was not run; the top's
       tree aimed at the bank's insertion before its repair
   * - clocks
     - port skew 71.6 ps at SS (limit 44.45) on 4 of 44 port registers,
       worst ``u_port_stage.core_port_open[3]`` at 599.8 ps against a
       mean of 528.3 ps; clock-pin slew 70.8 ps at TT (limit 60) on 1 of
       10,535 pins, ``u_config_decode.cfg_expected[14]``
     - the port-register aim and the leaf split of the routed repair were
       not run at the top
   * - levels, record
     - the bank's run is not PASS; no ``runs/signoff.csv`` row
     - as above

::

   setup WNS, func   SS -5.8 ps    TT +112.0 ps   FF +155.7 ps
   hold WNS, func    SS +0.7 ps    TT -3.4 ps     FF -4.2 ps
   shift mode        setup +613.6 ps (SS), hold -4.2 ps (FF)
   output setup      +115.2 ps (SS), output hold +54.0 ps (FF)
   clock             latency 528.3 ps, skew 143.1 ps, pin slew 70.8 ps (TT)
   power             259.34 mW on the workload at TT (229.09 mW of it in the
                     five partitions, each at its own run's figure)
   utilization       72.3% of the core (9,588 um2 of cells, 51,843 um2 of
                     partitions); wire 718,828 um (M2 to M7)

The top's setup at SS is 44 ps better than in the third round (-49.9 ps):
the banks' stall into the crossbar's gates, the third round's worst
path, no longer misses (SLVT gates, the 680 ps stall budget, the bank
aimed at its mean).

**Bank.** ``make signoff-csvp_bank SIGNOFF_CORES=4`` on the first pass's
database (put back as above), 19:21 to 19:47: **SIGNOFF OPEN**, 25 checks
passed, among them drc, lvs, routing, placement, ir, power, equiv, rtl,
crossings, bench, coverage, mutants and gatesim; open on slack, clocks and
record.

::

   setup WNS, func   SS -3.4 ps (2 of 8,618 endpoints, pass_rank into g_packer[3])
                     TT +41.5 ps   FF +75.4 ps
   output setup, SS  -15.0 ps, u_skid.stall to bank_stall (680 ps budget;
                     2 of 156 outputs, 26.2 ps in all)
   hold WNS, func    SS +24.9 ps   TT +23.4 ps   FF +14.7 ps
   shift mode        setup +7,295.9 ps (SS), hold +14.7 ps (FF)
   port skew         35.4 ps at SS, 0 of 797 port registers over 44.45
                     (94.0 ps on 12 before the repair)
   clock-pin slew    71.3 ps at TT on 16 of 3,990 pins, g_packer[6]'s leaves
                     (91.4 ps on 58 before)
   IR drop           0.96% (VSS), 0.56% (VDD) (limit 1%)
   power             47.13 mW on the workload at TT
   utilization       57.2%; wire 304,889 um; drc 0

The port-register aim closed the bank's port skew. The stall output's
-15.0 ps is the first pass's timing of its new clock net without wire;
the split ``g_packer[6]`` leaves still reach 71.3 ps, where the repair
aimed under 65 ps at the slow corner on the previous route's parasitics.
A first sign-off run begun on the second pass's database was stopped
once that database was set aside.

The project's own checks
------------------------

- ``make flat-timing`` (both modes, slow and fast, the top linked with
  the partitions' final netlists and per-corner SPEF, 8 min at three
  jobs), against the top alone on the same script with the partitions'
  Liberty views:

  ::

     mode   corner check  flat WNS   flat TNS  fail   top WNS    top TNS  fail
     func   slow   setup    -67.48    -138.82    13     -5.85     -10.93     4
     func   slow   hold       0.70       0.00     0      0.70       0.00     0
     func   fast   setup    158.39       0.00     0    157.01       0.00     0
     func   fast   hold      -4.17     -16.74    12     -4.17     -16.74    12
     shift  slow   setup    613.56       0.00     0    613.56       0.00     0
     shift  slow   hold      11.93       0.00     0     19.78       0.00     0
     shift  fast   setup    703.58       0.00     0    703.57       0.00     0
     shift  fast   hold       9.14       0.00     0      9.14       0.00     0

  Flat hold now equals the top's own at the fast corner, where the third
  round's flat hold was 25 ps worse (views now written one corner a
  session from an SDC without a driving cell on the clock, and the top
  aimed at the partitions' mean). Flat setup misses by 67.5 ps on the
  path from the top's ``u_reset_control.core_reset`` into each bank's
  ``reset`` register (u_bank3 -67.48, u_bank2 -46.05, u_bank1 -3.77 ps;
  the banks' own failing endpoints are these), where the views give
  -2.02 ps at ``u_bank3`` and meet at the others. The bank's repair moved
  that register 130 ps earlier; why the views' arc for ``core_reset``
  carries less of it than the flat netlist has not been found. Pending
  row ``flat-timing``.
- ``make top-ir`` (10 min) on the routed top with the sign-off run's
  instance power and each partition's sign-off power spread over its vias:
  VDD 2.27% at (251.5, 203.4), VSS 5.82% at (228.8, 3.2), against 2%:
  **FAIL**. With each partition's power lumped at its instance, as the
  command does, it reads 9.65% and 14.74%, within 0.1 point of the
  command's 9.63% and 14.80%. The VSS drop lies along the die's south
  edge under ``u_bank3``, the VDD drop at the north edge. ``make
  top-ir-bad`` (8 min, the partitions' power taken twenty times) fails as
  it must (VDD 44.8%, VSS 115.1% spread), so the target passes; it ran for
  the first time in this round.
- ``make check-floorplan-csvp STAGE=6_final``: see "The top" above.
- ``make latency``: LATENCY PASS (workload and sparse case, at most 18
  cycles). ``make reset-x``: RESET X PASS.
- ``make scan-shift`` on the final netlists of all three levels (the
  bank's first repair pass): SCAN SHIFT PASS, 20 of 20 chains shift,
  19,561 flops on traced chains, 6 min.

Outlines at 52%
---------------

With the routed areas held (tokenizer, fifth round: 3,756.4 um2 of cells
with taps and 936.3 um2 of register files; bank after its repair, sixth
round: 4,905.3 and 1,123.6 um2, ``reports/6_final_timing.rpt``), each
partition's core at 52% utilization, its long side kept as the top's
floorplan sets it and the short side snapped to the site (the arithmetic
of ``flow/scripts/floorplan.py``):

- tokenizer: 45.684 x 203.58 um die, 9,300.3 um2 (now 41.742 x 203.58,
  8,497.8 um2);
- bank: 249.318 x 47.79 um die, 11,914.9 um2 (now 226.746 x 47.79,
  10,836.2 um2);
- top: with the spine as it is, a die of 433.296 x 214.11 um,
  92,773.0 um2 (now 406.512 x 214.11, 87,038.3 um2).

For the next round
------------------

- Run the routed repair at the top (``make eco-csvp``): its port-register
  aim and leaf split answer the top's port skew and clock slew as they did
  the bank's, and its repair the -5.8 ps and -4.2 ps.
- Time the clock nets that the repair adds with an estimate of their
  wires, so that one pass closes: the bank's stall output lost 16.3 ps to
  the first pass's new clock net.
- Find why the banks' views under-report the reset path that flat timing
  shows at -67.5 ps, and close it at the top (the reset's fan-out to four
  banks and the tokenizer).
- The top's grid: the VSS drop along the die's south edge (5.82% with the
  currents spread) and the VDD drop at the north edge.
- Floorplan the top on the repaired partitions' views (the implant
  obstructions of the bank's LEF), with the partitions at their 52%
  outlines and the spine narrowed, and rebuild every level from there.
- ``make signoff`` from a clean checkout, with its run time.
