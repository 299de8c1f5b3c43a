# Dungannon-CSVP

Dungannon-CSVP is the CSV and delimited-record parser engine of a data-lake
ingest accelerator. It takes 32-byte chunks of text on a 256-bit AXI4-Stream,
finds quotes, fields and records, and writes every byte of every field into a
buffer for its column. Column buffers leave as 64-byte blocks on four 128-bit
column streams, and one 32-bit status word per record gives its field count
and faults. It is built in ASAP7 at 1.125 GHz as a top level that holds the
crossbar, with two hardened partitions: the tokenizer, placed once, and the
column bank, placed four times. Together they hold 20 register-file macros.

<img src="doc/images/csvp_route.png" width="560" alt="The routed top of this round's build: tokenizer on the west, the spine, four banks on the east">

The routed top of this round's release build, after its third repair pass
at `28543bf` and the final step of `4ac973b`, drawn by `make image-csvp
STAGE=6_final` (partitions as blue
blocks, the plain channels' placement blockages in magenta). The routed bank
and tokenizer of the same build are `doc/images/csvp_bank_route.png` (after
its third repair pass, at `941bb73`) and `doc/images/csvp_tokenizer_route.png`
(at `1362681`).

## Status

These changes since the last complete release run (commit `e2233fb`,
run record "Release run") alter what is laid out:

- **Drain rule** (commit `0ad6551`). A free drain lane now takes a ready
  buffer that holds two or more whole blocks before the cyclic order
  (Interface, section Write groups). Under the plain cyclic order, a write
  group at 8 bytes a chunk stalled the input: `s_axis_tready` fell with a
  beat waiting in 351 `in_clk` cycles over 4,000 one-record beats, and the
  engine took 79.90% of a chunk a cycle with a slow `core_clk`. The bench's
  cases `drain_ready` and `drain_rate` (commit `705d000`) fail on the old
  drain and pass in both revisions at 100.00% (run record "Drain and M7
  grid round").
- **M7 grid of the top** (commits `a2115dc`, `06fd757`, `1362681`). Each
  M7 strap is one 0.032 um wire on the top's own tracks, a VDD and VSS
  pair every 0.768 um, so no metal of the top lies on the chip's tracks.
  The floorplan check now counts power and ground shapes there, and
  `make check-floorplan-bad-csvp` shows it failing on a strap drawn on a
  chip track (same run record).
- **Register files' clock** (commit `ef1d085`). The tap of each
  register-file clock pin is picked by a fitted trunk delay and timed
  again, since with one fixed estimate the bank's hold repair after the
  tree ran out of buffers (RSZ-0060; same run record).
- **Repair on the routed database** (commits `99f884b`, `941bb73`). It
  swaps no pins, because a swapped pin has no node in its net's SPEF and
  was timed with no wire: the bank's passes each read 18 to 25 ps gained
  on the pass gate's enable and gave most of it back once routed, and its
  sign-off failed at -14.8 ps. A design repair that stops on a net's
  global route (RSZ-0074) now falls back to placement parasitics, as the
  timing repair did.
- **ECO logic** (commit `087ea5c`). The ECO stage builds a term that the
  base netlist lacks, either way up, from its registers, and rewires a
  write register whose D does not follow the new grants; on the new bank
  it had stopped at its start (no net computes `file_end`).
- **Port-register chains** (commits `f8792aa`, `28543bf`). On a routed
  database the aim scales its wire capacitance by what the chain nets of
  the last pass extract. With the platform's M5 figure, the first repair
  pass's chain of four buffers clocked two port registers 49.3 ps before
  the mean at SS, and the second pass had picked the same chain again.
- **M7 strap ends** (commit `a725750`). The top's final step draws each M7
  strap on to 11 nm past its last V7 cut. The grid had ended three VSS
  straps at partition edges flush with an M8 strap, 9 nm past the cut,
  and the deck's V7.M7.EN.1 flagged them.

Every level of both revisions has been built again from a clean
checkout: `make signoff`, started at `0ad6551`, taken up at `06fd757` and
moved to `1362681` before the top began, then taken up at `99f884b`,
`941bb73` and `28543bf` from the stages that stood, and the top's final
step, views and sign-off run again at `4ac973b`, and both tops' sign-off
runs once more at `5ea97d7` with the bench's new order windows (run record
"Drain and M7 grid round", sections "Taken up again at 99f884b", "Taken up
again at 28543bf" and "Strap ends"). Its results (the top laid out at
`28543bf` and finished at `4ac973b`, both tops' sign-off runs at
`5ea97d7`; the tokenizer's sign-off at `1362681`, the bank's at
`dc17f8c`, the ECO bank's at `2b3b762`; rows committed at `ab6b710`,
`2b3b762`, `3ea834b` and, for both tops, `65aac95`):

| level | base revision | ECO revision |
|---|---|---|
| `csvp_tokenizer` | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 27 checks (the base tokenizer) |
| `csvp_bank` | **SIGNOFF PASS**, 27 checks: setup +12.3 ps at SS, hold +12.9 ps at FF, port skew 21.0 ps, 47.12 mW (three repair passes without pin swaps) | **SIGNOFF PASS**, 28 checks: setup +14.2 ps at SS, hold +16.0 ps at FF, port skew 20.7 ps, 47.14 mW; the ECO made on the new base bank's routed database, 208 cells added and 16 moved (224 of 400) |
| `csvp` | **SIGNOFF OPEN**: 27 checks pass, among them setup +15.3 ps at SS, hold +9.8 ps at FF, port skew 33.8 ps at FF, drc, routing and LVS; the drop row alone is open ('tool:'), and the project's drop check stands in and passes (VDD 1.55%, VSS 1.51%) | **SIGNOFF OPEN**: 28 checks pass, with the same slack, skew, drc, routing and LVS as the base top and 255.24 mW; the drop row alone is open ('tool:'), and the project's drop check passes |

Neither top reaches SIGNOFF PASS, because the sign-off command's drop
check cannot judge a top that holds hardened partitions (rows `csvp:ir`
and `csvp_eco:ir`). Every other sign-off check passes at every level of
both revisions, and so do the project's own checks on both builds.

The conflict run ends with order windows since commit `5ea97d7`, which
check the drain's cyclic order across write groups in every bank. They
answer the top's mutant 0 of the `4ac973b` sign-off run
(`u_bank3.u_drain.after_last[3]` stuck at 0), which the `5ea97d7` run
catches in the conflict run.

Since commit `707004c` the `long_fields` run starts with the `passes` case, which holds one file
for each of X2's pass plans (1 to 4 passes a chunk) to its exact count of
cycles (Verification document, section Pass plans). It fails when X2's fit
test for the first half is inverted. The sign-off runs of this build
predate the case.

Open items stand in `signoff/pending`, each with its figure and cause.

## Targets and results

Each figure names its source. "This build" is the release build of this
round (run record "Drain and M7 grid round"): the tokenizer laid out and
signed off at `1362681`, the bank repaired at `941bb73` and signed off at `dc17f8c`, the
ECO bank made at `dc17f8c` and signed off at `2b3b762`, the top repaired at
`28543bf`, finished at `4ac973b` and run through sign-off with the ECO top
at `4ac973b` and again at `5ea97d7` (both SIGNOFF OPEN on the drop row
alone, with the same figures but the mutants).

| target | specification | measured |
|---|---|---|
| core_clk | 889 ps at SS, setup uncertainty 27 ps | sign-off WNS at SS: tokenizer +15.5 ps, bank +12.3 ps, ECO bank +14.2 ps, top +15.3 ps, flat top +15.29 ps (this build) |
| in_clk | 1,000 ps, uncertainty 30 ps | met at every level (this build) |
| hold | met | tokenizer +5.7 ps at SS, +8.6 ps at FF, bank +12.9 ps at FF, ECO bank +16.0 ps, top +9.8 ps at FF, flat top +9.82 ps (this build) |
| port skew | 5% of the period (44.45 ps) | tokenizer 36.5 ps, bank 21.0 ps, ECO bank 20.7 ps, top 33.8 ps at FF and 24.2 ps at SS (this build) |
| clock-pin slew | 60 ps | tokenizer 33.9 ps, bank 47.2 ps, ECO bank 47.3 ps, top 24.1 ps (this build) |
| throughput | one chunk a cycle within the bank and group limits (goal 99.9%) | `chunk_rate_pct` 100, and 100.00% in every `drain_rate` window (bench at `705d000`, both revisions, run record "Drain and M7 grid round"; tokenizer and bank sign-off of this build) |
| write conflicts, base | one stall a conflict | `conflict_rate_pct` 80, as predicted (same sources) |
| write conflicts, ECO | a stall only where a buffer would overflow | `conflict_rate_pct` 100, as derived in the Specification (section ECO revision; bench at `705d000`, run record "Drain and M7 grid round") |
| ECO size | at most 400 cells added or moved in the bank | 208 added and 16 moved (224; `make eco-size-csvp_bank` on this build) |
| latency | at most 18 core cycles | 18 at most on the workload and the sparse case (`make latency` in this build's layout and ECO checks) |
| cells | about 107,000 | 181,239 over all levels at the top's sign-off, 181,479 at the ECO top's (this build) |
| utilization | 52% per partition | tokenizer 51.3%, bank 52.2%, ECO bank 52.3%, top 73.0% of its core (this build) |
| SLVT share | at most 32% | tokenizer 6.3%, bank 14.5%, top 7.8% (this build's final reports) |
| die area | top 92,774 um2, bank 11,915 um2, tokenizer 9,301 um2 | 92,773.0, 11,914.9 and 9,300.3 um2 (this build's sign-off runs) |
| channels | at most 12 um | 6.048 um at the west edge, 6.426 um at the east edge, 6.21 um between banks and across the tokenizer's north end (the Floorplan document; placed so on this build's top, floorplan check on the routed top) |
| layers | partitions M1-M6, top M1-M7, every third M7 track to the chip | partitions M2 to M6; top M2 to M7, with no signal wire or power shape on the chip's M7 tracks (floorplan check on this build's routed top, and its failing case) |
| static IR drop | 3% per rail (2% top, 1% each partition) | tokenizer 0.75%, bank 0.80%, ECO bank 0.80%; top by the own check (`make top-ir`, current spread over each partition's vias) VDD 1.55% and VSS 1.51%, which with the current lumped at each partition's centre gives sign-off's 5.27% VDD and 5.16% VSS, the ECO top within 0.01 point of both (this build; 'tool:' rows) |
| power | | workload at TT: tokenizer 40.53 mW, bank 47.12 mW, ECO bank 47.14 mW, top 255.15 mW and ECO top 255.24 mW with their five partitions (this build) |
| coverage | 90% of lines and branches | 100% and 100% at every level (CI of `f64e1b0`; sign-off runs of this build) |
| mutants | 26 of 30 and 14 of 20 | tokenizer 30 and 19, bank 29 and 18, ECO bank 29 and 18, top 29 and 16, ECO top 29 and 16 (this build's `5ea97d7` runs; the top's `4ac973b` run 28 and 16) |

## Open items

- The release build of this round needed steps outside the flow's targets
  (row `drain-grid-build`; run record "Drain and M7 grid round", sections
  "Taken up again at 99f884b", "Taken up again at 28543bf" and "Strap
  ends"). The markers of repair passes
  that had run before a change to the repair's scripts were rewritten with
  the new digest rather than run again: the bank's first two passes after
  `941bb73`, and the top's first pass and the bank's three passes after
  `f8792aa` and `28543bf`, because in each case the change does not act in
  those passes. The bank's sign-off run was repeated with `make
  signoff-csvp_bank` after the pending row of the old miss was removed.
  The top's final step, GDS and views were made again by hand on the
  third pass's database at `4ac973b` (the flow's targets leave a final
  database that is newer than its input standing), and both tops' sign-off
  runs, the layout and ECO checks and the drop checks were run by hand,
  the two sign-off runs side by side, at `4ac973b` and again at `5ea97d7`.
  The partitions' sign-off runs of this build predate the order windows.
  No build from an empty folder has been run on this tree; such a build
  makes every pass and step with the current scripts.
- **The top's drop at sign-off**, 5.27% VDD and 5.16% VSS: the command
  injects each partition's power along one column at its centre (rows
  `csvp:ir` and `csvp_eco:ir`, 'tool:'). The project's own check stands
  in and passes on this build's top and ECO top (VDD 1.55%, VSS 1.51%;
  sign-off runs at `4ac973b` and `5ea97d7`, run record "Drain and M7 grid
  round", section "Strap ends").
- The chain aim's scale comes from the chain nets that an earlier pass
  routed, so a first pass still times its chains with the platform's
  figure, and this build's second pass set a chain of five 24 ps later than
  it timed it (run record "Drain and M7 grid round").
- The top's repair passes still stop on pins without access (DRT-1231),
  three times in the first pass and once in the second, on scan and data
  pins of crossbar registers; the cause is not known. The router's report
  also counts spacing markers against the tree's non-default rule, which
  sign-off's routing check holds to the LEF's spacing, so such markers
  call for another pass that sign-off would not need (this build's top,
  repaired at `28543bf`, run record "Drain and M7 grid round").
- The register files' clock aim (commit `ef1d085`) does not converge in its
  three sets, because a new tap moves the trunk's wire to every macro. It
  keeps the best set: 28.5 ps off the mean in the bank and 35.0 ps in the
  tokenizer of the release build at `1362681` (run record "Drain and M7
  grid round").
- The drain cases judge the rate and the input only, on bank 0 under the
  reset map. The conflict run's order windows check the cyclic order, but
  their blocks never pile up, so that a buffer with a second whole block
  goes first is still seen only through the rate (Verification document,
  sections Drain rate and Drain order).
- Router counts: on every routed database of the `e2233fb` run (run record
  "Release run") the flow's log and the router's report agree, except for the bank's first two
  repair passes, whose log was lost. The ninth round's question, 641 and
  249 violations in the flow's log where sign-off's routing check found
  none (run record "Ninth back-end round"), was not settled.
- The repair's fallback after RSZ-0074 estimates parasitics by placement
  and then reads the SPEF again, so old nets that the repair had already
  changed keep their old wires in its view (commit `941bb73`, run record
  "Drain and M7 grid round").
- The pipeline meets the 18-cycle latency with no cycle to spare (`make
  latency` in this build's layout checks at `4ac973b`, run record "Drain
  and M7 grid round"), so closure cannot add a repeater stage.
- The spine (125.82 um, the Floorplan document) is sized from the
  synthesis estimate, and top cells filled 35.8% of it against the planned
  30% on the `e2233fb` top (run record "Release run").
- Surviving mutants of the `e2233fb` sign-off runs (run record "Release run"), each of which changes
  only timing that the interface does not fix, or nothing at the engine's
  ports, are argued in the Verification document: top 25, 90, 96, 98 and
  103; bank 24, 103 and 108; ECO bank 24, 102 and 106; tokenizer 96. The
  sign-off runs of the release build at `1362681` caught 30 of 30 and 19
  of 20 in the tokenizer and 29 of 30 and 18 of 20 in the bank (run record
  "Drain and M7 grid round"), and the top's run of this build at `4ac973b`
  28 of 30 and 16 of 20, with top 25, 90, 96, 98 and 103 surviving again and a new
  survivor, top 0: `u_bank3.u_drain.after_last[3]` stuck at 0 in the drain's
  cyclic choice. The conflict run's order windows (commit `5ea97d7`) fail on
  it with six order mismatches in bank 3 (Verification document, section
  Drain order), and the top's sign-off run at `5ea97d7` caught 29 of 30 and
  16 of 20, with top 25, 90, 96, 98 and 103 surviving. The ECO top's runs
  at both commits caught 29 of 30 and 16 of 20. The bank's own
  testbench (`tb/csvp_bank_tb.sv`, an extra bench of both revisions) kills
  bank 23, 91, 98 and 106 of other draws, but an extra bench does not count
  at a release.

## Closed

- Specification, interface, floorplan, timing, scan, verification and
  integration documents (`doc/`), with the drain rule, the power-up reset
  rule and the interface rules of this round; reference model with the ECO
  rule behind one switch, and generated cases (`model/`, `tests/cases/`).
- RTL of all three levels, with the drain rule of `0ad6551`; the ECO as a
  patch in `eco/` that make applies to a copy of `rtl/`.
- The bench's drain cases, failing on the old drain and passing in both
  revisions, with the whole bench, coverage and mutants in CI.
- The top's M7 grid off the chip's tracks, with the floorplan check that
  counts power shapes there and its failing case, both run on this build's
  routed top, and drc clean at both tops' sign-off with the strap ends of
  `a725750`.
- Both tops of this build through sign-off with every check passing but
  the drop row ('tool:'), and the hand-off of both revisions written from
  this build (`make handoff`).
- The top's port skew: 33.8 ps at FF and 24.2 ps at SS against 44.45 ps at
  this build's sign-off, with the chain aim's wire scaled from routed chain
  nets (`f8792aa`, `28543bf`).
- The project's own checks on this build's routed top and ECO top: scan
  shift, flat timing (setup +15.29 ps at SS), latency (18 cycles), reset,
  the floorplan checks, the ECO size (224 of 400) and the top's drop check.
- The tokenizer and the bank of both revisions built from a clean checkout
  of this tree and signed off, the ECO made again on the new base bank's
  routed database within its 400 cells; the bank's setup miss of the first
  passes (-14.8 ps) mended in the repair on the routed database (no pin
  swaps), and the ECO stage able to build the terms that the new netlist
  lacks.

## Building and testing

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off (only SIGNOFF PASS is signed off);
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform; Yosys with
`read_slang`; OpenROAD; KLayout; Verilator; Icarus Verilog; Python 3 with
pytest (`.ci/run` installs pytest where it is missing).

The test command, which CI runs from a clean checkout:

    make -j4 ci

It runs the model's tests, the function checks of sign-off at every level
(design, bench, coverage, mutants), the bank through global placement with
the floorplan check (and the same check failing on a deliberately broken
bank), the early constraint check of every level, the latency script, the
four-state reset run and the scan shift check on its failing case.
From a clean checkout of commit `5ea97d7` it took 19 minutes 30 seconds of
wall time on 15 cores, beside both tops' sign-off runs (eight and six
threads).

The release:

    make signoff     # every level of both revisions to GDS, signed off and checked
    make handoff     # the hand-off views of both revisions (see Hand-off)

`make signoff` runs its steps as make jobs, each as soon as what it reads
exists: the two partitions side by side at `NUM_CORES` = 6 threads; the
bank repaired on its routed database in three passes and the top in two
(`RELEASE_ECO`, `RELEASE_ECO_PASSES`, `RELEASE_ECO_PASSES_csvp`), with up
to two more where a pass's route leaves markers in the router's report
(`RELEASE_ECO_EXTRA_PASSES`); each partition's sign-off run as soon as it
is built (`RELEASE_BESIDE_CORES` = 3 threads); the top at 10 threads once
both partitions' views exist, then its sign-off run
(`RELEASE_TOP_SIGNOFF_CORES` = 8) with the project's own layout checks
beside it. The ECO revision follows: its RTL patched from `eco/`
(`make eco-rtl`), its bank changed in place on the signed-off base bank
(`make eco-layout-csvp_bank`, then one repair with the clock tree frozen),
its top the base top's layout with the ECO bank's views and GDS, every
level signed off with `-D variant=eco`, and the own checks again on the
ECO build. The top's drop check runs last in each revision, since it reads
the power figures of all three sign-off runs. Thread counts are pinned,
because the router's result depends on them. Each step's log and elapsed
time go to `build/release/` (`times.txt`), each repair pass keeps its log
and router report (`logs/6_eco_pass_N.log`, `reports/6_eco_pass_N_drc.rpt`),
and the sign-off runs write their rows of `runs/signoff.csv`
(`RELEASE_SIGNOFF_ARGS=--record`), committed from the release's checkout
only where the verdict stands. A release that stopped is taken up again by
`make signoff`: a stage, a repair pass or a set of views stands while the
files it read are unchanged, by content (`flow/scripts/commit_dates.py`
dates each file by its last commit, and each pass marker holds a digest of
the repair's scripts and settings).

Other targets: `make top-ir` and `make top-ir-bad` (the top's own drop
check and its failing case, the document "Static drop of the top's grid
with the partitions' current spread"); `make synth-LEVEL`,
`make place-LEVEL` and `make check-floorplan-LEVEL` for LEVEL in
`csvp_bank`, `csvp_tokenizer` and `csvp`; `make check-floorplan-bad`;
`make check-floorplan-bad-csvp` (the top's check on a strap drawn over a
chip track, run by `make signoff` on the routed top);
`make latency`; `make reset-x`; `make scan-shift` and
`make scan-shift-bad`; `make flat-timing` and `make flat-timing-bad`;
`make eco-size-csvp_bank FLOW_VARIANT=eco` and `make eco-size-bad`; `make timing-modes-LEVEL`;
`make cts-LEVEL`, `grt-LEVEL`, `finish-LEVEL`, `eco-LEVEL`, `gds-LEVEL`,
`grt-views-LEVEL`, `views-LEVEL`, `signoff-LEVEL` and `image-LEVEL` for
every level (`KEEP='4_1_cts 4_cts 5_1_grt'` keeps stages as they stand;
`FLOW_VARIANT=eco` selects the ECO revision). Results go under
`build/LEVEL/base/` and `build/LEVEL/eco/`.

One script stays in the tree outside the build and CI:
`flow/scripts/top_rename_delay_nets.tcl` renamed the top's delay-chain nets
in place on the routed top of commit `528da63` (run record "Third back-end
round"), where the chains' buffers and nets shared names. Since that commit
`flow/scripts/top_cts_post.tcl` gives the nets their own names, so no
build calls the script.

## Hand-off

`make handoff` writes both revisions, base and ECO, of every level into
`build/handoff/REVISION/LEVEL/` and copies the run records into
`build/handoff/runs/`. `make handoff-LEVEL FLOW_VARIANT=eco` writes one
level of one revision. A level's files come from its views
(`make views-LEVEL`) and its final database, and the rule fails if any of
them is missing, if `views/SOURCE` does not say `6_final`, or if a view is
older than the final database. Each mode's SDC is written in an OpenROAD
session of its own, logged under `build/handoff/logs/`. `HANDOFF_DIR` moves
the whole tree.

| file | contents |
|---|---|
| `LEVEL.gds` | layout, the top's with its partitions merged in |
| `LEVEL.lef` | abstract |
| `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | timing model at each corner |
| `LEVEL.v` | netlist without physical-only cells |
| `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` | parasitics of the routed level (ASAP7's extraction rules have one corner, so the three hold the same values) |
| `LEVEL.sdc` | the flow's constraints with no mode set, as the timing models saw them (clock ports undriven, zero source latency) |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each sign-off mode, with driven clock ports and the port budgets measured on the built tree at the slow and fast corners |
| `LEVEL_pins.tcl` | the flow's pin placement (`results/3_2_place_iop.tcl`), a `place_pin` line for each pin |
| `LEVEL_floorplan.tcl` | floorplan numbers, among them the pin order and places that the flow's pin placement reads |

The ECO revision keeps the base tokenizer and the base top's layout, and its
bank is the base bank changed in place, so all three take their pin
placement from the base runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the register-file macros |
| `tb/` | the top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | model tests, generated cases, the floorplan check's bad case |
| `constraints/` | SDC of each level, both modes |
| `flow/` | ORFS configuration and hooks, floorplan generation |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `designs/` | design files of the hardened partitions |
| `doc/` | specification and notes |
| `runs/` | run records |
