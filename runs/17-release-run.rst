Release run: make signoff of a clean checkout, both revisions
=============================================================

Run: ``make signoff`` from an empty build folder in a fresh clone of commit
``a858ac4``, started at 08:44:59 UTC on 25 December. It builds and signs
off the base and ECO revisions of every level. During the run the clone was
moved to commits ``e3d00aa``, ``2b7013f``, ``bc8cdc0`` and ``4c83669``,
which change the pending list, the own checks, the release rules, the
testbenches and documents, and nothing under ``flow/``, ``rtl/``,
``constraints/`` or ``eco/`` (``git diff --stat a858ac4 HEAD`` on those
folders is empty). The running ``make`` keeps the rules it read at its
start. This record covers the run's first start, stopped at 13:00 UTC
in the bank's third repair pass so that no flow job was left running.
The next start takes it up.

Tokenizer
---------

Built in 4,699 s to the closure run's figures (0 router violations in the
log and the report). ``make signoff-csvp_tokenizer`` (1,068 s):

::

   SIGNOFF PASS csvp_tokenizer-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release's ECO tokenizer step made its link to the base tokenizer and
then failed on its own status line (``exit: Illegal number: 10013status``):
the ECO steps were written as plain rules, where ``release_run``'s escapes
expand to the shell's process number. Commit ``bc8cdc0`` writes them
through ``$(eval)`` like the others, and the run's next start reads it. The
ECO tokenizer's sign-off run was started by hand in the run's checkout with
``make signoff-csvp_tokenizer FLOW_VARIANT=eco SIGNOFF_ARGS=--record``:

::

   SIGNOFF PASS csvp_tokenizer-eco: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal the base's (setup +16.3 ps, hold +8.0 ps, 40.48 mW).

Bank
----

Routed with 0 violations by about 10:40. The repair passes on the routed
database, with the slow-net split of commit ``f4a0eac``:

- **First pass** (to 12:21): the closure run's first pass again, figure
  for figure: 633 port registers moved to chains, no slow net split, two
  stops on pins without access, setup -45.5 ps at SS on 25 endpoints and
  hold -0.7 ps at FF.
- **Second pass** (to 12:57): no register moved; the split took
  ``net10724`` (44 loads at 314.6 ps) and moved 22 loads to
  ``csvp_slew_buffer_1`` at (88.0, 22.3) um. Setup -2.9 ps at SS on 6
  endpoints, hold +0.2 ps at FF.
- **Third pass**: stopped with the run's first start.

Second start
------------

Taken up at 13:12:18 UTC at commit ``1cd61ff`` (``make signoff`` in the
run's checkout, moved to that commit; nothing under ``flow/``, ``rtl/``,
``constraints/`` or ``eco/`` changed since ``a858ac4``). The release's
rules now give every sign-off step ``--record``. Both tokenizer runs ran
again beside the bank:

::

   SIGNOFF PASS csvp_tokenizer-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csvp_tokenizer-eco: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(863 s and 807 s at three threads each; "record" is not applicable where
the run writes its row). The bank's first two passes stood by their
markers and its third ran:

- **Third pass** (to 13:51): no register moved and no net split; the
  repair stopped at once on ``u_pass_gate.enable`` (RSZ-0074), as in the
  closure run's third pass, went on timing the changed nets by placement,
  and resized 8 cells, inserted 2 buffers and swapped 6 pins (+15.1 ps in
  its own view). Of its 25 changed cells' 62 nets, the first detailed
  route stopped on a pin without access (DRT-1231,
  ``u_skid.entry0[314]/SE``); the second, with that pin's 5 nets taken up,
  went from 1,131 markers to 401 by its fourth iteration and held 401 to
  its limit (64 iterations): 126 shorts, 120 end-of-line keep-out, 118
  metal spacing, 20 end-of-line spacing, 13 cut spacing and 4 cut shorts,
  spread over the whole bank, 85 of them against a supply net. Final
  report: setup +9.5 ps at SS, hold +15.9 ps at FF.

The views step then refused the bank (``views: router violations in
6_eco_drc.rpt``), so the bank's build step failed after 2,498 s and the
top did not start. The step's log of the first start (the first two
passes) had been overwritten by this start's, so the flow's violation
counts of those two passes are lost; the second pass's router report,
which the third overwrote at 13:51, was an empty file (0 markers) when
read at 13:45. Commit ``b7f307b`` appends to the step logs and keeps each
pass's log and router report; commit ``e2233fb`` follows a pass whose
route leaves markers with another, up to two more, since a new pass routes
what the last one left (the closure run's second passes routed 1,924 and
1,500 markers to 0).

Third start
-----------

Taken up at 14:03 UTC at commit ``e2233fb``. The bank's three passes
stood, and the rule ran a fourth, since the third's report held markers:

- **Fourth pass** (to 14:31): no register moved, no net split, RSZ-0074
  again, and the repair changed no cell (0 nets to route). Detailed
  routing went from 238 markers to 143 and to **0** at its third
  iteration, in the log and in the router's report. Final report: setup
  +9.2 ps at SS, hold +15.9 ps at FF.

The bank's build step took 1,841 s in this start, and its sign-off run and
the top's build began at 14:33:33.

``make signoff-csvp_bank`` (three threads, 1,356 s):

::

   SIGNOFF PASS csvp_bank-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

::

   setup   func SS +9.2 ps, TT +82.0 ps, FF +108.4 ps; shift SS +7,341 ps
   hold    func FF +15.9 ps, SS +24.4 ps, TT +23.7 ps
   clocks  port skew 35.2 ps (limit 44.45); clock-pin slew 55.6 ps (limit 60)
   ir      0.82%            power 47.12 mW          utilization 51.92%
   routing 302,538 um, 0 router violations; drc passed (0 markers)
   bench   conflict_rate_pct 80, chunk_rate_pct 100; lines and branches 100%
   mutants 29 of 30, control 18 of 20

The slow net of the closure run is gone: electrical passes at every
corner. The five setup paths in the run's report at SS (+9.2 to
+10.6 ps) all start at ``g_packer[4].u_packer.first_dirty`` and end on the
enable of ``u_pass_gate`` or its clones, through 31 or 32 cells with four
or five wire buffers, as in the closure run: the pass-hold decision
gathers every packer's overflow test across the bank in one cycle. The
register files' slacks from this run's netlist and SPEF are in the Timing
constraints document (section Register files).

Top
---

Started at 14:33:33 on the partitions' views of this run (the bank's after
its fourth pass), at ten threads. Synthesis, floorplan, placement and the
clock tree took 20 min (setup +1.4 ps at SS and hold +9.8 ps at FF after
the tree). Global routing ended with no overflow on any layer (668,138 um;
setup 0.0 ps at SS, hold +10.0 ps at FF), and detailed routing went from
18,369 markers to **0** in the log and in the router's report. The final
report before repair: setup +9.9 ps at SS, hold -1.3 ps at SS on 2
endpoints and +1.5 ps at FF. The repair on the routed database, fresh from
routing for the first time in full:

- **First pass**: 21 port registers moved to chains (10 groups, 30.2 to
  44.4 ps off the mean before, within 10.9 ps after, timed with their
  wires); 13 slow nets buffered; setup repaired on 3 endpoints (2 pin
  swaps, +16.5 ps in its own view) and hold on 371 (413 hold buffers);
  447 changed cells and 841 nets to route again. The first detailed route
  stopped on two pins without access (DRT-1231,
  ``g_bank[2].u_xbar_compact.second[321]/SI`` and
  ``u_xbar_rank.pass_bank[39]/D``); the second, with those pins' 10 nets
  taken up, went from 1,163 markers to **543** at its limit, in the log
  and in the router's report. Final report: setup +9.8 ps at SS, hold
  +9.6 ps at SS and -0.5 ps at FF on 2 endpoints.
- **Second pass**: 4 port registers moved to chains; setup repaired on 3
  endpoints (1 resize, 1 pin swap), hold on 33 (23 hold buffers); 41
  changed cells and 77 nets to route again. Detailed routing went from 315
  markers to **0**, in the log and in the router's report, so no further
  pass ran. Final report: setup +15.6 ps at SS, hold +10.5 ps at SS and
  +9.8 ps at FF.

The top's build step took 9,915 s (2 h 45 min), and its sign-off run, the
own layout checks and the ECO top began at 17:18:48.

ECO bank
--------

Began at 14:56:09, after the base bank's sign-off run, beside the top: the
patched RTL (``make eco-rtl``) synthesized, then the ECO stage on the
signed-off base bank at three threads, and one repair on its routed
result with the clock tree frozen. The stage's own lines:

::

   ECO logic: start, routed            slow setup      9.2 ps  hold     24.4 ps
   ECO logic: start, routed            fast setup    108.4 ps  hold     15.9 ps
   ECO logic: patch: 158 cells added, 91 removed, 91 pins moved to new nets
   ECO logic: placement: 11 of 158 new cells inside the keep-outs, the farthest 42.98 um outside
   ECO logic: patched, placed          slow setup   -133.4 ps  hold    -18.5 ps
   ECO logic: repaired, estimated      slow setup     15.0 ps  hold     21.7 ps
   ECO logic: repaired, estimated      fast setup    108.4 ps  hold     16.0 ps
   ECO logic: cells_added 176
   ECO logic: cells_moved 9
   ECO logic: router violations 0

Its incremental route went from 2,017 markers to 0 (log and report). The
routed stage read setup **-41.1 ps at SS on 131 endpoints** (TNS
-2,518 ps), hold +24.5 ps at SS and +15.7 ps at FF. The repair on that
routed database (``eco.tcl`` with ``CSVP_ECO_CLOCK_TREE_FROZEN=1``, so no
port register moved and no clock net changed) resized 2 cells and added 1
buffer for slew, then resized 28 cells for setup (11 up in size, 17 to a
faster threshold voltage) and swapped 1 pin (+15.3 ps in its own view),
and added 5 hold buffers: 19 changed cells and 54 nets routed again, to 0
markers in the log and in the router's report. Final report: setup
**+13.3 ps** at SS, hold +23.7 ps at SS and +16.0 ps at FF. The ECO
bank's build step took 7,152 s.

``make signoff-csvp_bank FLOW_VARIANT=eco`` (three threads, 1,333 s),
against the base bank's routed database as its frozen start:

::

   SIGNOFF PASS csvp_bank-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

::

   ECO     cells added 182, moved 14 (sum 196, at most 400), resized 60, removed 91; nets rerouted 700
   frozen  5 of 5 (ports, pins, pin order, outline, clock tree)
   setup   func SS +13.3 ps, TT +82.1 ps, FF +108.9 ps
   hold    func FF +16.0 ps, SS +23.7 ps
   clocks  port skew 35.0 ps; clock-pin slew 55.6 ps
   ir      0.82%            power 47.14 mW          utilization 51.99%
   routing 304,481 um, 0 router violations; drc passed
   bench   conflict_rate_pct 100, chunk_rate_pct 100; lines and branches 100%
   mutants 29 of 30, control 18 of 20

The sign-off counts 182 added and 14 moved against the stage's 176 and 9:
the 6 more added are the repair's buffers (1 for slew, 5 for hold), and
since the repair's legalization locks every old cell of its old size, the
5 more moved are cells that it resized. Against the base bank the ECO
draws 0.01 mW more and has 4.1 ps more setup slack at SS.

Top sign-off
------------

``make signoff-csvp`` (eight threads, 2,416 s), beside the own layout
checks:

::

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/FF/core_clk: 0.045004 ns (at most 0.04445), u_status_queue.entry[2]$_DFFE_PP_/CLK at 0.3558, mean 0.3108; 1 of 44 port registers over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 7.0879 % (at most 2), 49.6 mV at u_bank3 (302.211, 25.197) [open: tool: ...]
         fail drop/VSS: 6.4321 % (at most 2), 45 mV at u_bank3 (302.211, 24.813) [open: tool: ...]
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row csvp:record: remove the row
   SIGNOFF FAIL csvp-base (not signed off): 26 passed; failed: clocks, record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

::

   setup   func SS +15.1 ps, TT +140.8 ps, FF +201.4 ps
   hold    func FF +9.8 ps, SS +10.5 ps, TT +12.5 ps
   clocks  port skew SS 25.4 ps, TT 36.9 ps, FF 45.0 ps (limit 44.45); clock-pin slew 27.2 ps
   ir      VDD 7.09%, VSS 6.43% (the 'tool:' row)    power 255.31 mW, 228.98 mW of it in the partitions
   routing 555,222 um, 0 router violations; drc passed (0 markers); lvs passed
   size    58,065 cells at synthesis, 53,650 logic cells; 181,483 over all levels
   utilization 73.06% of the core, partitions included
   mutants 29 of 30, control 16 of 20; lines and branches 100%

The top misses one limit, by 0.55 ps: at FF the clock reaches
``u_status_queue.entry[2]`` 45.0 ps after the mean of the top's registers
(310.8 ps), where the limit is 5% of the period. The same register is
36.9 ps late at TT, and at SS it is not the worst (the worst, 25.4 ps
early, is ``u_status_queue.claimed[3]``). So its clock path scales with
the corner less than the tree's mean does, as a path with more wire and
fewer buffers would. The port-register aim (``port_registers.tcl``)
measures every register's offset at the slow corner alone, and so cannot
see an offset that grows toward the fast corner. The fix is a repair on
the routed top that measures the port registers' offsets at the slow and
fast corners and moves a register that is off at either, a scripted stage
after the top's passes, so that neither level's passes run again. It
has not been written or run yet.

The record row goes as in the closure run's first part: with
``--record`` the run writes the top's figures, so nothing fails under the
pending row ``csvp:record``, which then fails as an emptied row; the top's
row is not committed while the top fails ``clocks``.

The top's ten worst setup paths at SS (the fifteen that the report
holds, read with the project's path reader): ``m_axis_status_tready``
into ``u_status_queue.nearly_full`` (+15.1 ps, 28 cells: the status
queue's full test behind the ready input, a rebuffer and two wire
buffers, with the input's minimum delay of 0 holding its register at the
clock's mean); ``u_bank3``'s outputs into the enable of
``u_xbar_rank.u_stage_gate``'s clones 7, 8 and 9 (+17.5 to +20.9 ps, 18
cells with three wire buffers: the crossbar's stall gathered from the
farthest bank across the spine); ``u_tokenizer`` into
``u_config_decode.u_active_gate`` (+21.2 ps, 20 cells); then ``in_clk``
inputs into the tokenizer (+170.1 ps and more). The tokenizer's and the
bank's are given above and in the closure run's record.

Own checks on the base build (``release-layout-checks``, 651 s, exit 0):
scan shift 20 of 20 chains (19,561 flops on traced chains), latency at
most 18 cycles on the workload, four-state reset passing, flat timing
with no failing endpoint in any mode or corner (flat setup +15.40 ps at
SS against the top's +17.28 ps in the same script, hold +9.74 ps at FF),
and the floorplan checks of all three levels passing.

ECO top and checks
------------------

The ECO top (228 s) copied the base top's final files, merged its GDS with
the ECO bank's and wrote its views. The own checks on the ECO build
(``eco-checks``, 743 s, exit 0): scan shift 20 of 20 chains (the ECO adds no
flop, as the Specification's section on the ECO's size derives, so each
of the bank's two chains holds 1,995 flops as in the base), latency, four-state reset, the floorplan checks
(the bank's two keep-outs released to the ECO, 147 and 165 cells inside
them) and the ECO size check.

ECO top sign-off
----------------

``make signoff-csvp FLOW_VARIANT=eco PARTITION_VARIANT=eco`` (eight
threads, 2,321 s), after the base top's run:

::

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/FF/core_clk: 0.045004 ns (at most 0.04445), u_status_queue.entry[2]$_DFFE_PP_/CLK at 0.3558, mean 0.3108; 1 of 44 port registers over
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 7.0899 % (at most 2), 49.6 mV at u_bank3 (302.211, 25.197)
         fail drop/VSS: 6.4339 % (at most 2), 45 mV at u_bank3 (302.211, 24.813)
   SIGNOFF FAIL csvp-eco (not signed off): 27 passed; failed: ir, clocks; not applicable: lock, antenna, rebuilt, faults, record

Its frozen check passed against the base top (netlist, placement, pins
and outline), its levels check against the ECO partitions' runs, and its
bench read ``conflict_rate_pct`` 100. Setup (+15.1 ps at SS), hold
(+9.8 ps at FF) and port skew equal the base top's, since the ECO bank's
views differ from the base bank's only inside the bank. Power 255.37 mW,
229.03 mW of it in the partitions. The drop row fails here rather than
staying open, because a pending row's name is that of the configuration
file (``csvp_eco``), and the list had rows for ``csvp`` alone; the rows
``csvp_eco:ir`` and ``csvp_eco:clocks`` now stand beside them. The ECO
top's own drop check passed (VDD 1.80%, VSS 1.49%), 289 s.

The run ended at 18:42 UTC, its third start after 16,783 s. Its three
starts took 15,346 s, 2,498 s and 16,783 s, 34,627 s (9 h 37 min) in all.

``make handoff`` (464 s, exit 0) then wrote both revisions of every level
into ``build/handoff/REVISION/LEVEL/`` (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF at each corner, the SDC of each mode and without one, the
pin and floorplan files) and copied the run records, 1.8 GB in all. The
tops among them are not signed off.

Failing cases
-------------

Run on this build after ``make signoff`` ended, each failed as it should:
``make scan-shift-bad`` (chains 2 to 6 of the case failed, 0 and 1
passed), ``make check-floorplan-bad`` (3 of 25 items failed, and the ECO
check failed on the base bank's two keep-outs), ``make eco-size-bad``
(196 cells added and moved against a limit of 10), ``make top-ir-bad``
(the spread run over 2% with every partition's power scaled by 20) and
``make flat-timing-bad`` (the renamed ``bank_stall`` pin of every bank
left unconnected).

Router counts
-------------

Every routed database was read both ways: the last ``Number of
violations`` of its detailed route in the flow's log, and the markers in
the router's report.

.. list-table::
   :header-rows: 1

   * - database
     - flow's log
     - router's report
   * - tokenizer, route
     - 0
     - 0
   * - bank, route
     - 0
     - 0
   * - bank, passes 1 and 2
     - not kept
     - pass 2: 0 (pass 1 not kept)
   * - bank, pass 3
     - 401
     - 401
   * - bank, pass 4 (signed off)
     - 0
     - 0
   * - top, route
     - 0
     - 0
   * - top, pass 1
     - 543
     - 543
   * - top, pass 2 (signed off)
     - 0
     - 0
   * - ECO bank, stage
     - 0
     - 0
   * - ECO bank, repair (signed off)
     - 0
     - 0

On every database both were read on, the two counts agree, and sign-off's
routing check found none on the three signed-off or final databases, so
no database of this run was taken as clean on sign-off's count alone.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tenth round
     - closure run
     - release run
   * - bank setup at SS
     - +3.6 ps (ninth)
     - +10.4 ps
     - +9.2 ps
   * - bank hold at FF
     - +16.0 ps (ninth)
     - +15.9 ps
     - +15.9 ps
   * - bank port skew
     - 42.6 ps (ninth)
     - 35.0 ps
     - 35.2 ps
   * - bank worst signal slew at FF
     - under 320 ps
     - 321.3 ps
     - under 320 ps
   * - bank verdict
     - PASS (ninth)
     - FAIL (electrical)
     - PASS
   * - top setup at SS
     - +1.5 ps
     - no top
     - +15.1 ps
   * - top hold
     - +8.4 ps (TT)
     - no top
     - +9.8 ps (FF)
   * - top port skew, worst corner
     - 29.4 ps (FF; 17.9 ps at SS)
     - no top
     - 45.0 ps (FF; 25.4 ps at SS)
   * - top drop, own check
     - VDD 1.79%
     - no top
     - VDD 1.80%
   * - top power
     - 255.44 mW
     - no top
     - 255.31 mW
   * - ECO bank setup at SS
     - +8.4 ps (trial)
     - no ECO
     - +13.3 ps
   * - ECO cells added and moved
     - 174 and 13 (trial)
     - no ECO
     - 182 and 14

The tenth round's top, repaired a third time by hand, read 17.9 ps at
SS, 25.1 ps at TT and 29.4 ps at FF. Its skew also grew toward FF, but
stayed inside the limit.

Findings of the read of the tenth round
---------------------------------------

- **Thin setup margins.** The top's repair aims 15 ps over setup and the
  top's setup at SS is now +15.1 ps, the bank's +9.2 ps. What limits
  each level's worst paths is given above and in the closure run's
  record: the status queue's full test behind ``m_axis_status_tready``
  and the crossbar's stall gathered from ``u_bank3`` at the top, the
  pass-hold decision at the bank, the escape chain at the tokenizer.
- **``CSVP_MACRO_CLOCK_LEAD``** was taken out (closure run). The Timing
  constraints document gives the register files' slacks from this run.
- **Router counts** agree on every routed database of this run that was
  read (above); the ninth round's question stays open.
- **The bank's aim converges**: after the first pass it moved no
  register in any later pass, and port skew passes at 35.2 ps. The top's
  aim converged at SS (21 registers, then 4, then a clean route), but it
  does not look at FF, where the top misses (above).
- **``csvp:ir``**: the drop document reads the command's own voltage and
  current files on this run's top. The row stays.

Pending rows
------------

After the run, the run's checkout was moved to commit ``17da15e`` (the
pending rows above, ``runs/signoff.csv`` as committed) and the failing
checks were run again on the release build, each with its own output
folder: ``signoff run signoff/csvp.toml -D variant=base --only
clocks,record`` read OPEN on both (417 s), and ``signoff run
signoff/csvp_eco.toml -D variant=eco --only clocks,ir,record`` read OPEN
on all three, with the same figures. No row stands under which nothing
fails.

What failed or went unchecked
-----------------------------

- The top fails port skew at FF by 0.55 ps in both revisions, so neither
  revision's top is signed off, the top's record row is not written, and
  release 1.0 is not declared. The fix has not been written or run.
- The ECO top's drop row failed rather than stayed open, for want of
  pending rows under the ECO configuration's name (now added).
- The flow's violation counts of the bank's first two passes were lost
  with the first start's step log, and the first pass's router report
  with the second pass.
- The bank's third pass held 401 markers from its fourth iteration to its
  limit, so the release needed a fourth pass; why the router stalled there
  was not studied.
- The ECO tokenizer's sign-off run in the first start was started by
  hand, after the release's own step failed; the second start ran it as a
  step.
- The lock check is not applicable in the run's clone (no lock folder
  beside it); ``signoff lock`` in the project's checkout passes.
