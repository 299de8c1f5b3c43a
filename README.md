# Dungannon-CSVP

Dungannon-CSVP is the CSV and delimited-record parser engine of a data-lake
ingest accelerator. It takes 32-byte chunks of text on a 256-bit AXI4-Stream,
finds quotes, fields and records, and writes every byte of every field into a
buffer for its column. Column buffers leave as 64-byte blocks on four 128-bit
column streams, and one 32-bit status word per record gives its field count
and faults. It is built in ASAP7 at 1.125 GHz as a top level that holds the
crossbar, with two hardened partitions: the tokenizer, placed once, and the
column bank, placed four times. Together they hold 20 register-file macros.

<img src="doc/images/csvp_route.png" width="560" alt="The routed top of the release run: tokenizer on the west, the spine, four banks on the east">

The routed top of the release run, drawn by `make image-csvp STAGE=6_final`
(partitions as blue blocks, the plain channels' placement blockages in
magenta). The routed tokenizer and bank of the same run are
`doc/images/csvp_tokenizer_route.png` and `doc/images/csvp_bank_route.png`.

## Status

The figures below come from the **release run** (run record "Release
run"), its sign-off runs and own checks from its third start at commit
`e2233fb`: one `make signoff` from an empty build folder in a clean checkout,
started at commit `a858ac4` and taken up at `1cd61ff` and `e2233fb`, with
nothing under `flow/`, `rtl/`, `constraints/` or `eco/` changed between
them. It built both revisions of every level to GDS, ran the sign-off
command at every level of both, and ran the project's own checks on both
builds. Its three starts took 4 h 15 min (stopped by hand in the bank's
third repair pass), 42 min (ended when the bank's views refused a route
with markers) and 4 h 40 min (from the bank's fourth pass to the ECO top's drop check),
9 h 37 min of wall time in all (34,627 s). `make handoff` followed it
(464 s) and wrote both revisions of every level.

| level | base revision | ECO revision |
|---|---|---|
| `csvp_tokenizer` | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 27 checks (the base tokenizer) |
| `csvp_bank` | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 28 checks, frozen against the base bank |
| `csvp` | SIGNOFF FAIL on port skew at FF (45.0 ps against 44.45), open on the drop row `csvp:ir` ('tool:') | SIGNOFF FAIL on the same two items, the base top's layout timed with the ECO bank's views (27 checks passed, frozen among them) |

Release 1.0 is **not declared**: the top misses one limit, port skew at
FF, by 0.55 ps. The register `u_status_queue.entry[2]` is clocked 45.0 ps
after the mean at FF and 36.9 ps at TT, while the worst port register at
SS is 25.4 ps off. The port-register aim that the top's repair passes run
measures each register's offset at the slow corner alone, and this
register's clock path scales with the corner less than the tree's mean
does. The fix, a repair stage on the routed top that measures both
corners, is the next work. Everything else that the top's sign-off run
checks passes: setup +15.1 ps at SS, hold +9.8 ps at FF, routing with no
router or DRC marker, LVS, equivalence, the bench, coverage and mutants.
The project's own drop check passes on that top (VDD 1.80%, VSS 1.49%
against 2%), where the sign-off command's drop check reads 7.09% because
it feeds each partition's current into one column at the partition's
centre (row `csvp:ir`, document "Static drop of the top's grid with the
partitions' current spread").

Open items stand in `signoff/pending`, each with its figure and cause.

## Targets and results

Figures are the release run's sign-off runs and own checks, from its
third start at commit `e2233fb` (run record "Release run"), except where a
row names another source. "Bench" figures are those of each level's
sign-off run in that start.

| target | specification | measured |
|---|---|---|
| core_clk | 889 ps at SS, setup uncertainty 27 ps | sign-off WNS at SS: tokenizer +16.3 ps, bank +9.2 ps (ECO +13.3 ps), top +15.1 ps; flat top +15.40 ps, no failing endpoint |
| in_clk | 1,000 ps, uncertainty 30 ps | met at every level; worst in_clk path +36.4 ps (tokenizer), +170.1 ps at the top |
| hold | met | at FF: tokenizer +9.4 ps (+8.0 ps at SS), bank +15.9 ps (ECO +16.0 ps), top +9.8 ps; flat +9.74 ps |
| port skew | 5% of the period (44.45 ps) | tokenizer 36.0 ps, bank 35.2 ps (ECO 35.0 ps), top 45.0 ps at FF (**missed**; 25.4 ps at SS, 36.9 ps at TT) |
| clock-pin slew | 60 ps | tokenizer 31.1 ps, bank 55.6 ps, top 27.2 ps |
| throughput | one chunk a cycle within the bank and group limits (goal 99.9%) | `chunk_rate_pct` 100 |
| write conflicts, base | one stall a conflict | `conflict_rate_pct` 80, as predicted |
| write conflicts, ECO | a stall only where a buffer would overflow | `conflict_rate_pct` 100, as derived in the Specification (section ECO revision) |
| ECO size | at most 400 cells added or moved in the bank | 182 added and 14 moved (196); 60 resized, 91 removed, 700 nets rerouted |
| latency | at most 18 core cycles | 18 at most on the workload and the sparse case (`make latency`) |
| cells | about 107,000 | 181,483 over all levels at the top's sign-off; top 58,065 at synthesis, 53,650 logic cells routed |
| utilization | 52% per partition | tokenizer 51.4%, bank 51.9% (ECO 52.0%); top 73.1% of its core, partitions included |
| SLVT share | at most 32% | tokenizer 6.3%, bank 19.7%, top 7.8% (`make check-floorplan-LEVEL STAGE=6_final`) |
| die area | top 92,774 um2, bank 11,915 um2, tokenizer 9,301 um2 | 92,773.0, 11,914.9 and 9,300.3 um2 |
| channels | at most 12 um | 6.048 um at the west edge, 6.426 um at the east edge, 6.21 um between banks and across the tokenizer's north end (the Floorplan document; the release run's floorplan checks placed the partitions there) |
| layers | partitions M1-M6, top M1-M7 | partitions M2 to M6; top M2 to M7 with every third M7 track left free |
| static IR drop | 3% per rail (2% top, 1% each partition) | tokenizer 0.75%, bank 0.82%; top: sign-off 7.09% VDD and 6.43% VSS ('tool:' row), own check with the current spread VDD 1.80%, VSS 1.49% (PASS) |
| power | | workload at TT: tokenizer 40.48 mW, bank 47.12 mW (ECO 47.14 mW), top 255.31 mW with its five partitions |
| coverage | 90% of lines and branches | 100% and 100% at every level |
| mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 16 of 20, tokenizer 30 and 19, bank 29 and 18 (ECO 29 and 18) |

## Open items

- **Port skew of the top at FF**, 45.0 ps against 44.45 ps (release run at `e2233fb`, run record "Release run")
  (row `csvp:clocks`), and with it the top's record row (`csvp:record`) and
  the closure of both revisions' tops.
- **The top's drop at sign-off**, 7.09% VDD and 6.43% VSS (release run at `e2233fb`, run record "Release run"): the
  command injects each partition's power along one column at its centre
  (rows `csvp:ir` and `csvp_eco:ir`, 'tool:'); the project's own check
  stands in and passes (VDD 1.80%, VSS 1.49%, same run).
- The ECO top keeps the base top's layout, so it carries the same port
  skew, 45.0 ps at FF (release run at `e2233fb`, run record "Release run") (row `csvp_eco:clocks`); the hand-off of both revisions is written from tops that are not
  signed off (row `eco-revision`).
- Router counts: every routed database of the release run (commits
  `a858ac4` to `e2233fb`) was read in
  the flow's log and in the router's report, and the two agree on each,
  except for the bank's first two repair passes, whose log the run's
  second start overwrote (the second pass's report was empty; run record
  "Release run"). The ninth round's question, 641 and 249
  violations in the flow's log where sign-off's routing check found none
  (run record "Ninth back-end round", repair of commit `8560088`), was
  not settled: the router's checker run in boxes does not find even
  markers that the router reported on the same database (1,500 markers
  on the closure run's first-pass bank at commit `4c7f88e`, run record
  "Closure run").
- The repair's fallback after RSZ-0074 (the bank's third and fourth
  passes took it (release run at `e2233fb`, run record "Release run")) estimates parasitics by placement and then reads the SPEF again,
  which replaces every net's parasitics, so old nets that the repair had
  already changed keep their old wires in its view.
- The pipeline meets the 18-cycle latency with no cycle to spare (18 at
  most on the workload, `make latency` (release run at `e2233fb`, run record "Release run")), so closure cannot add a
  repeater stage.
- The spine (125.82 um, the Floorplan document) is sized from the
  synthesis estimate, and top cells fill 35.8% of it against the planned 30%
  (`make check-floorplan-csvp STAGE=6_final` (release run at `e2233fb`, run record "Release run")).
- Surviving mutants of the release run's sign-off at `e2233fb`, each of
  which changes only timing that the interface does not fix, or nothing at
  the engine's ports, are argued in the Verification document: top 25, 90,
  96, 98 and 103; bank 24, 103 and 108; ECO bank 24, 102 and 106 (the
  ECO's numbering of the base's 103 and 108); tokenizer 96. The bank's
  own testbench (`tb/csvp_bank_tb.sv`, an extra bench of both revisions,
  since commit `a4a313f`; the Verification document) kills bank 23, 91, 98
  and 106 of other draws, but an extra bench does not count at a release,
  so there they stay argued. The ECO rule's three rarest cases (an urgent
  buffer whose partial word beats its partner's full word, an urgent
  buffer blocked by a full column buffer, and a file end waiting on a full
  file-end queue) are reached by that bench alone.

## Closed

- Specification, interface, floorplan, timing, scan, verification and
  integration documents (`doc/`); reference model with the ECO rule
  behind one switch, and generated cases (`model/`, `tests/cases/`).
- RTL of all three levels, frozen at `80d2901`; the ECO as a patch in
  `eco/` that make applies to a copy of `rtl/`.
- The tokenizer and the bank, base and ECO, built from a clean checkout
  and signed off; the ECO made on the signed-off base bank's routed
  database in a scripted stage and repaired there, with its sign-off's
  frozen check against the base bank.
- The top routed with no violation and repaired in two passes on its
  routed database, passing every sign-off check but port skew at FF and
  the drop row.
- The project's own checks on both builds: scan shift through all 20
  chains, four-state reset, flat timing, latency, the floorplan checks of
  the three levels, the ECO size check and the top's drop check.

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
From a clean checkout of commit `2d505f6` it took 9 minutes 41 seconds of
wall time on 15 cores.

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
`make latency`; `make reset-x`; `make scan-shift` and
`make scan-shift-bad`; `make flat-timing` and `make flat-timing-bad`;
`make eco-size-csvp_bank FLOW_VARIANT=eco` and `make eco-size-bad`; `make timing-modes-LEVEL`;
`make cts-LEVEL`, `grt-LEVEL`, `finish-LEVEL`, `eco-LEVEL`, `gds-LEVEL`,
`grt-views-LEVEL`, `views-LEVEL`, `signoff-LEVEL` and `image-LEVEL` for
every level (`KEEP='4_1_cts 4_cts 5_1_grt'` keeps stages as they stand;
`FLOW_VARIANT=eco` selects the ECO revision). Results go under
`build/LEVEL/base/` and `build/LEVEL/eco/`.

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
