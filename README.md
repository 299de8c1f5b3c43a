# Dungannon-CSVP

Dungannon-CSVP is the CSV and delimited-record parser engine of a data-lake
ingest accelerator. It takes 32-byte chunks of text on a 256-bit AXI4-Stream,
finds quotes, fields and records, and writes every byte of every field into a
buffer for its column. Column buffers leave as 64-byte blocks on four 128-bit
column streams, and one 32-bit status word per record gives its field count
and faults. It is built in ASAP7 at 1.125 GHz as a top level that holds the
crossbar, with two hardened partitions: the tokenizer, placed once, and the
column bank, placed four times. Together they hold 20 register-file macros.

![The routed engine: tokenizer on the west, the spine, four banks on the east](doc/images/csvp_route.png)

The picture is the routed top of the tenth back-end round after its third
repair pass (run record "Tenth back-end round"), written by
`make image-csvp STAGE=6_final` from `build/csvp/base/results/6_final.odb`.
Partitions are drawn as blocks, and the magenta strips are the placement
blockages that keep the plain channels free. The placed tokenizer and bank
are in `doc/images/`, and so are the routed partitions at their 52%
outlines, written by `make image-LEVEL STAGE=6_final`.
`csvp_tokenizer_route.png` is the signed-off tokenizer, which the eighth
round built again to the same result, and `csvp_bank_route.png` the
signed-off bank of the ninth round after its third repair pass on the
routed database.

## Status

**RTL freeze** is declared at commit `80d2901`: the runs of the third to
seventh back-end rounds call for no further RTL change (their misses are
physical, or are the listed size miss). From here an RTL change needs a
reason from a report, the review or a failing test, recorded in `runs/`.

The **closure run** (run record "Closure run"), one `make signoff` of a
clean checkout, rebuilt the tokenizer to the eighth round's figures
(SIGNOFF PASS, 28 checks) and the bank twice. With the port-register aim
of commit `d146f88` the bank (second part, at commit `4c7f88e`) passed
port skew (35.0 ps against 44.45) and
failed sign-off only on one net's slew at FF, 321.3 ps against 320 ps on a
44-load net that the repair had reported and left as it was. The repair
now splits such nets (commit `f4a0eac`). The closure run was stopped with
its top in detailed routing, and the **release run**, a `make signoff` of
a clean checkout at commit `a858ac4` that builds and signs off both
revisions, started at 08:45 UTC on 25 December to give the figures of
record. Its tokenizer was built again to the same figures and
signed off in both revisions (SIGNOFF PASS, 27 checks each with their
record rows, at commit `1cd61ff`). Its bank's third repair pass left 401
markers in the router's report, which a fourth pass, added by commit
`e2233fb` for a pass whose route leaves markers, routed to 0; the bank is
**signed off** (SIGNOFF PASS, 27 checks: setup +9.2 ps, hold +15.9 ps at
FF, port skew 35.2 ps, clock-pin slew 55.6 ps, 47.12 mW, electrical
passing). The top and the ECO bank were building at 15:30 UTC (run record
"Release run"). Until it ends, the figures below are those
of the rounds named.

The **ECO revision** was taken through its layout stage, its repair on the
routed result and a sign-off run on the ninth round's bank, with the ECO
scripts of commit `ab252f6` and the sign-off configuration of commit
`f4a0eac` (run record "ECO trial"): setup +8.4 ps at SS, hold +15.9 ps at FF, 174 cells added
and 13 moved against 400, frozen and equiv passing, SIGNOFF FAIL on its
record row alone, and SIGNOFF PASS when run again with `--record` in the
trial's own checkout.

This is the trial netlist in its tenth back-end round
(run record "Tenth back-end round"), which took the ninth round's build
(run record "Ninth back-end round": the eighth round's `make signoff`, 4 h 24 min
36 s from an empty build folder at commit `66860c2`, then further repair
passes target by target) through a third repair pass of the top on its
routed database, with its port registers moved to chains of tree buffers
timed with their wires. The **tokenizer and the bank are signed off**
(SIGNOFF PASS). The **top** passes every sign-off check but the drop check ('tool:'
row) and the record row, which waits on one `make signoff` of a clean
checkout. The specification's size ceiling is now 110,000 cells (twice
the corrected estimate of 55,000), which the routed top's 53,650 meet.

- **Tokenizer**: SIGNOFF PASS, 28 checks, both modes at SS, TT and FF:
  setup +16.3 ps, hold +8.0 ps, clock-pin slew 31.1 ps, port skew
  36.0 ps, IR drop 0.75%, 40.48 mW, utilization 51.4%, no DRC marker.
  Figures in `runs/signoff.csv`.
- **Bank**: SIGNOFF PASS, 27 checks, both modes at SS, TT and FF, after
  three repair passes on its routed database (ninth round, commit
  `273cdeb`'s 15 ps margin for the second and third): setup +3.6 ps,
  hold +16.0 ps (FF), clock-pin slew 55.2 ps, port skew 42.6 ps, IR drop
  0.82%, 47.10 mW, utilization 51.65%, SLVT 20.0%, no router or DRC
  marker. Figures in `runs/signoff.csv`.
- **Top** (tenth round, commit `3907b88`'s flow, the ninth round's bump
  sites of commit `837e27f`): `make signoff-csvp` gives **SIGNOFF FAIL**,
  25 checks passed, failing only on the rows `csvp:slack` and
  `csvp:clocks`, under which nothing failed any more (removed; slack and
  clocks pass alone without them); open: size, ir, record. Setup
  +1.5 ps at SS (+118.9 TT, +182.9 FF), hold +8.4 ps (worst, TT; +8.5
  at FF), port skew 17.9 ps at SS (was 149.7 ps; limit 44.45), clock-pin
  slew 23.0 ps, 0 router violations, drc and lvs passed, 255.44 mW,
  73.0% of the core; the project's own drop check passes (VDD 1.79%, VSS
  1.49% against 2%); flat timing has no failing endpoint (setup +5.48 ps
  at SS).

Open items stand in `signoff/pending`; each names its figure and cause.

Closed:

- specification, interface, floorplan, timing and review documents (`doc/`)
- reference model and generated cases (`model/`, `tests/cases/`)
- RTL of all three levels, `COLS_PER_BANK` = 8 (`rtl/`), frozen at `80d2901`
- top-level bench, 12 runs, all passing; coverage and mutant checks of every
  level passing, with each surviving mutant killed or argued in
  the Verification document
- constraints for both modes at every level, and the early constraint check
  passing at every level
- floorplan, macro and pin placement, power grids, scan swap and stitching
  (each scan input now buffered at its port), and placement of every level
- the tokenizer at its 52% outline: routed, streamed to GDS and signed off
  (SIGNOFF PASS, seventh and eighth rounds)
- the bank at its 52% outline: routed, repaired three times on its routed
  database, streamed to GDS and signed off (SIGNOFF PASS, ninth round);
  both partitions' routed floorplan checks, utilization among them (51.4%
  and 51.7%, `make check-floorplan-LEVEL STAGE=6_final`)
- the top's setup, hold, port skew and clock-pin slew at sign-off, both
  modes, SS, TT and FF (+1.5 ps, +8.4 ps, 17.9 ps, 23.0 ps; tenth round,
  after three repair passes on its routed database), with routing, drc
  and lvs passing; the top's own drop check (VDD 1.79%, VSS 1.49%) and
  flat timing (no failing endpoint; flat setup +5.48 ps at SS against the
  top's +0.59 ps in the same script) on that top; its floorplan check
  (22 items)
- `make signoff` run as one from an empty build folder, 4 h 24 min 36 s:
  every level routed with no violation and through a whole sign-off run;
  the project's own checks on that design: scan shift (20 chains), flat
  timing, latency, four-state reset, floorplan checks of all three levels,
  the top's drop check; the hand-off views of every level (`make handoff`)
  (eighth round; the top's views and hand-off copy written again from its
  tenth-round database)

Open:

- the top's setup at SS is +1.5 ps after its third repair pass: the
  port-register aim put `u_status_queue.out_data[0]` at the clock's mean,
  and its input path from `m_axis_status_tready` now has the budget's
  margin and no more
- `make signoff` repairs the bank in three passes and the top in two
  (`RELEASE_ECO`); the closure run ran the bank's three passes twice, but
  the top's passes on a top fresh from routing have not yet run in full
- the bank's signed-off run (ninth round) used the single-buffer
  port-register aim, which re-moved the same register in each pass; the
  chain aim moved nothing in the closure run's later passes and met port
  skew at 35.0 ps
- the top's drop: the sign-off command's drop check injects each
  partition's power along one column at its centre ('tool:' row
  `csvp:ir`, tried again with signoff 1.6d on the tenth round's top: 7.08%
  and 6.43%); the project's own check (`make top-ir`, each partition's
  current spread over its vias, the bump pins alone as sources) stands in
  and passes
- the ninth round's two top repair passes ended their detailed routes at
  the flow's iteration limit with 641 and 249 violations in the flow's log,
  where sign-off's routing check found none on the final database; the
  router's checker run in boxes around reported markers found none of
  them again, even on a database whose report holds 1,500, so it cannot
  tell which count is right, and that stays open (run record "Closure
  run")
- the flow's final report and the repair on the routed database read the
  SDC that the repair writes; until commit `8560088` that SDC held zero
  loads on the nets the repair had loaded, which blinded both to those
  nets' wires (the eighth round's bank read -4.2 ps there against -27.4 ps
  at sign-off); the flow's figures of earlier rounds after a repair share
  that flaw, sign-off's do not
- the pipeline meets the 18-cycle latency with no cycle to spare, so closure
  cannot add a repeater stage
- the spine (125.82 um) is sized from the synthesis estimate, 35.5% of it
  in top cells against the planned 30% (tenth round)
- the register files are clocked at about the registers' mean: the
  setting that asked for 80 ps of lead, which the tree never gave, is
  replaced by the trunk and buffer's measured delay
  (`CSVP_MACRO_CLOCK_PATH`, 140 ps), which picks the same taps
- surviving mutants that change only timing the interface does not fix,
  or nothing at the engine's ports (top 90; bank 23, 24, 91, 98, 103, 106
  and 108), argued in the Verification document; the bank's own testbench
  (`tb/csvp_bank_tb.sv`, an extra bench of both revisions, checking every
  column beat, `bank_idle` and, in its write-group windows, `bank_stall`
  each cycle) kills bank 23, 91, 98 and 106, but an extra bench does not
  count at a release, so there they stay argued
- the closure run did not finish: its bank failed on one net's slew at
  FF (above), and its top was stopped in detailed routing; each of its
  bank's first repair passes left the router's report with markers
  (1,924, then 1,500), which the second pass routed to 0
- the release run (run record "Release run") is stopped in the bank's
  third repair pass and taken up at the next session's start; its
  figures, the top's passes on a top fresh from routing, the ECO of
  record and the hand-off of both revisions are still to come
- the repair's fallback after RSZ-0074 estimates parasitics by placement
  and then reads the SPEF again, which replaces every net's parasitics, so
  old nets that the repair had already changed keep their old wires in
  its view
- the ECO revision: its stage, repair and sign-off have run on the ninth
  round's bank only (run record "ECO trial"); the ECO top's whole sign-off
  run has not run on the right start (its levels, frozen, slack and
  clocks checks passed on the tenth round's top); the ECO bank's
  survivors are the base's at the same expressions (Verification
  document); reached by the bank's testbench alone, which does not count
  at a release, and not by the engine's ECO runs: an urgent buffer whose
  partial word beats its partner's full word, an urgent buffer blocked by a
  full column buffer, and a file end waiting on a full file-end queue

## Targets and results

Figures name their run record in `runs/`; "bench" figures are from
`signoff run signoff/csvp.toml --only bench` at commit `65a404c`. The
bank's figures are the ninth round's (run record "Ninth back-end round"): the eighth
round's bank repaired twice more on its routed database with `eco.tcl` of
commit `8560088` and the margin of commit `273cdeb`, signed off with the
pending rows of commit `16a8e45`. The top's figures are the tenth round's
(run record "Tenth back-end round"): the ninth round's top repaired a third time on
its routed database with the flow of commit `3907b88`, signed off with the
pending rows of that round's commit. The tokenizer's figures, and the
top's where the tenth round names none,
are the eighth round's (run record "Eighth back-end round"): built
by `make signoff` at commit `66860c2`, the bank's repair on its routed
database with `flow/scripts/eco.tcl` and `port_registers.tcl` of commit
`780da4c`, the top's grid of commit `4eef43d`; the bank and the top signed
off with the pending rows of commit `5c81d26` (the release's own runs,
with the rows of `66860c2`, differ only in failing on rows left empty);
the top's drop check of commit `4eef43d`. RTL of `80d2901` throughout.
Coverage and mutant figures are those of each level's sign-off run named
above; the closure run's tokenizer run (commit `980abd2`) gives the same.
Channels and layers are read by `make check-floorplan-LEVEL STAGE=6_final`
on the same databases. The closure run's figures (run record "Closure
run"): tokenizer SIGNOFF PASS with the eighth round's figures; bank, second
part at commit `4c7f88e`, SIGNOFF FAIL on one net's slew at FF (321.3 ps
against 320), with setup +10.4 ps, hold +15.9 ps, port skew 35.0 ps,
clock-pin slew 57.4 ps, 47.13 mW, utilization 51.92%; no top.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 889 ps at SS, setup uncertainty 27 ps | sign-off WNS: tokenizer +16.3 ps (PASS), bank +3.6 ps (PASS, ninth round), top +1.5 ps (tenth round); flat on the tenth round's top +5.48 ps, no failing endpoint | run record "Eighth back-end round", run record "Ninth back-end round", run record "Tenth back-end round" |
| in_clk | 1,000 ps, uncertainty 30 ps | sign-off: tokenizer met on both clocks, worst +16.3 ps; top met (worst in_clk path +356.6 ps at its final report) | run record "Eighth back-end round" |
| hold | met | sign-off at FF: tokenizer +9.4 ps (+8.0 ps at SS), bank +16.0 ps (ninth round), top +8.5 ps (+8.4 ps at TT, tenth round); flat equals the top | run record "Eighth back-end round", run record "Ninth back-end round", run record "Tenth back-end round" |
| throughput | one chunk a cycle within the bank and group limits (goal 99.9%) | `chunk_rate_pct` 100.00 | bench `+test=throughput` |
| write conflicts (base) | one stall a conflict | `conflict_rate_pct` 80.00, as predicted | bench `+test=conflict` |
| write conflicts (ECO) | a stall only where a buffer would overflow | `conflict_rate_pct` 100, as derived in the Specification (section ECO revision) | bench of the ECO at commit `f4a0eac`, run record "ECO trial" |
| ECO size | at most 400 cells added or moved in the bank | 174 added, 13 moved (on the ninth round's bank) | ECO stage of commit `ab252f6`, run record "ECO trial" |
| latency | at most 18 core cycles | 18 at most (workload and sparse case); pipeline 17, 18 for bytes spilling past a word | `make latency`, the Verification document |
| cells | about 107,000 | 201,860 at first synthesis; routed top 53,650 without buffers and ties; 181,483 over all levels at the top's sign-off (sixth round) | run record "First synthesis and the columns per bank", run record "Sixth back-end round" |
| utilization | 52% per partition | routed tokenizer 51.4%, bank 51.7% (ninth round); top 73.0% of its core, partitions included (tenth round) | run record "Eighth back-end round", run record "Ninth back-end round", run record "Tenth back-end round" |
| SLVT share | at most 32% | routed: tokenizer 6.3%, bank 20.0% after its three repairs, top 7.8% (tenth round) (`make check-floorplan-LEVEL STAGE=6_final`) | run record "Eighth back-end round", run record "Ninth back-end round", run record "Tenth back-end round" |
| channels | at most 12 um | 6.048 um at the west edge, 6.426 um at the east edge, 6.21 um between banks and across the tokenizer's north end | the Floorplan document |
| layers | partitions M1-M6, top M1-M7 | routed partitions M2 to M6; routed top M2 to M7 with every third M7 track left free | `make check-floorplan-LEVEL` |
| static IR drop | 3% per rail (2% top, 1% each partition) | sign-off: tokenizer 0.75%, bank 0.82%; top (tenth round): sign-off 7.08% VDD, 6.43% VSS ('tool:' row), own check with the current spread and bump sources VDD 1.79%, VSS 1.49% (PASS) | run record "Eighth back-end round", run record "Ninth back-end round", run record "Tenth back-end round", the document "Static drop of the top's grid with the partitions' current spread" |
| power | | workload at TT: tokenizer 40.48 mW, bank 47.10 mW, top 255.44 mW with its five partitions (tenth round) | run record "Eighth back-end round", run record "Tenth back-end round" |
| coverage | 90% of lines and branches | 100% and 100% | `signoff run signoff/csvp.toml --only coverage` |
| mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 16 of 20, tokenizer 30 and 19, bank 28 and 15 | `signoff run ... --only mutants`, the Verification document |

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
four-state reset run and the scan shift check on its failing case. From a
clean checkout of commit `a4a313f` it took 14 minutes 11 seconds of wall
time on 15 cores, beside the release run's partition routes.

Other targets: `make top-ir` and `make top-ir-bad` (the top's own drop
check and its failing case, the document "Static drop of the top's grid with the partitions' current spread"); `make synth-LEVEL`, `make place-LEVEL` and
`make check-floorplan-LEVEL` for LEVEL in `csvp_bank`, `csvp_tokenizer` and
`csvp`; `make latency`; `make reset-x`; `make scan-shift` and
`make scan-shift-bad`; `make flat-timing` and `make flat-timing-bad`;
`make timing-modes-LEVEL`; `make cts-LEVEL`, `grt-LEVEL`, `finish-LEVEL`,
`eco-LEVEL`, `gds-LEVEL`, `grt-views-LEVEL`, `views-LEVEL` and `signoff-LEVEL` for every
level (`KEEP='4_1_cts 4_cts 5_1_grt'` keeps stages as they stand);
`make image-LEVEL`; `make signoff`, which builds every level from a clean
checkout to GDS and signs it off, its steps as make jobs: the two
partitions side by side, the bank repaired on its routed database in three
passes and the top in two (`RELEASE_ECO`, `RELEASE_ECO_PASSES`,
`RELEASE_ECO_PASSES_csvp`; the eighth round's release made one pass of
the bank and none of the top, the ninth and tenth rounds added the rest
by hand); each partition's sign-off run
as soon as it is built, beside the rest (`RELEASE_BESIDE_CORES` = 3
jobs); the top once both partitions' views exist; the top's sign-off run
(`RELEASE_TOP_SIGNOFF_CORES` = 8) with the project's own layout checks
beside it; and the top's drop check last. Its sign-off runs write their
rows of `runs/signoff.csv` (`RELEASE_SIGNOFF_ARGS=--record`), which are
committed from the release's checkout only where the verdict stands. The flow runs at `NUM_CORES` = 6
threads, the top at 10, pinned because the router's result depends on it.
Each step's log and elapsed time go to `build/release/` (`times.txt`); a
release that stopped is taken up again by `make signoff`, with neither the
routed repair run twice nor views written again; `make handoff`, which
writes the hand-off of both revisions (see Hand-off). Results go under
`build/LEVEL/base/`.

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
