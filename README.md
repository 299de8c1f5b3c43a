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

The picture is the routed top of the third back-end round
(runs/07-third-round.rst), written by `make image-csvp STAGE=6_final` from
`build/csvp/base/results/6_final.odb`. Partitions are drawn as blocks, and the
magenta strips are the placement blockages that keep the plain channels free.
The placed tokenizer and bank are in `doc/images/`, and so are the routed
partitions of the third back-end round (`csvp_tokenizer_route.png`,
`csvp_bank_route.png`, written by `make image-LEVEL STAGE=6_final`).

## Status

This is the trial netlist after its first full pass: every level has been
built to a routed database and GDS, and the sign-off command has run in
full on each (runs/07-third-round.rst). It is **not signed off**. The
tokenizer is routed with no router violation and passes timing (setup
+31.1 ps, hold +0.4 ps), drc, lvs, equivalence, gate simulation and IR drop;
it stays open on clock-pin slew (87.7 ps at TT against 60) and eleven data
slews. The bank passes every check but setup (-48.2 ps on 44 endpoints),
clock-pin slew, port skew and data slew. The top is routed with no router
violation on a tree aimed at the partitions' insertion, its GDS holds both
partitions, and it passes gatesim, equiv, rtl, crossings, placement,
routing, drc and the constraint checks; it misses setup (-49.9 ps), hold
(-9.4 ps), size, and, from two faults of its database, lvs (one short into a
bank, one open), the VSS grid and IR drop. The flat timing, scan shift and
floorplan checks have run on the routed design. RTL freeze has not been
declared. Open items stand in `signoff/pending`.

Closed:

- specification, interface, floorplan, timing and review documents (`doc/`)
- reference model and generated cases (`model/`, `tests/cases/`)
- RTL of all three levels, `COLS_PER_BANK` = 8 (`rtl/`)
- top-level bench, 12 runs, all passing; coverage and mutant checks of every
  level passing, with each surviving mutant killed or argued in
  doc/verification.rst
- constraints for both modes at every level, and the early constraint check
  passing at every level
- floorplan, macro and pin placement, power grids, scan swap and stitching,
  and placement of every level; placed timing at the slow corner of
  +66.0 ps (tokenizer), +27.3 ps (bank) and +41.9 ps (top)
- the scan shift simulation of all 20 chains, on the final netlists of all
  three levels (`make scan-shift`, doc/scan.rst)
- every level routed with no router violation and streamed to GDS, the top
  with its partitions merged; a whole sign-off run of each level; flat
  timing of the routed hierarchy in both modes at the slow and fast corners
  (`make flat-timing`, doc/flat_timing.rst); hand-off views of every level
  (`make handoff`)

Open:

- the top's own cell count is over the size bar (53,650 routed against
  45,000)
- the pipeline meets the 18-cycle latency with no cycle to spare, so closure
  cannot add a repeater stage
- the spine, widened to 125.9 um while the chains were misordered, can now
  be narrowed
- the top's database holds the partitions' placed abstracts, whose
  obstructions leave a strip along the bank's edges open (one lvs short),
  and its core has no bottom margin, so the bottom row's VSS rail has no via
  (grid, IR and one lvs open); both need the top floorplanned again
- setup: bank -48.2 ps (the core reset into the pass gate), top -49.9 ps
  (the banks' stall into the crossbar's clock gates, port paths); hold at
  the top -9.4 ps, and 20 to 30 ps worse in the flat timing
- clock-pin slew at both partitions and the top, port skew at the bank and
  the top, data slews at every level; the repair on routed databases left
  550 router violations on the tokenizer and is off by default
- routed utilization of 55.0% (tokenizer) and 55.2% (bank) against the
  plan's 52 +- 2 points
- three surviving mutants (top 90, bank 91 and 98) change only timing that
  the interface does not fix
- `make signoff` and `make handoff` are written and each of their steps has
  run, but not as one run from a clean checkout; RTL freeze and the ECO
  revision

## Targets and results

Figures name their run record in `runs/`; "bench" figures are from
`signoff run signoff/csvp.toml --only bench` at commit `65a404c`. The
figures of the third back-end round (runs/07-third-round.rst) come from runs
of the flow at commit `3485872`, the top's final report and everything after
it from the flow at commit `528da63`, and the sign-off runs from the
RTL and configuration of commit `528da63`.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 889 ps at SS, setup uncertainty 27 ps | sign-off WNS: tokenizer +31.1 ps, bank -48.2 ps, top -49.9 ps; flat -48.2 ps | runs/07-third-round.rst |
| in_clk | 1,000 ps, uncertainty 30 ps | placed WNS: tokenizer +189.5 ps, top +232.5 ps | runs/05-placed-timing-and-wiring.rst |
| hold | met | sign-off at FF: tokenizer +0.4 ps, bank +2.7 ps, top -0.2 ps (-9.4 ps at SS); flat -25.4 ps at FF | runs/07-third-round.rst |
| throughput | one chunk a cycle within the bank and group limits (goal 99.9%) | `chunk_rate_pct` 100.00 | bench `+test=throughput` |
| write conflicts (base) | one stall a conflict | `conflict_rate_pct` 80.00, as predicted | bench `+test=conflict` |
| latency | at most 18 core cycles | 18 at most (workload and sparse case); pipeline 17, 18 for bytes spilling past a word | `make latency`, doc/verification.rst |
| cells | about 107,000 | 201,860 at first synthesis; routed top 53,650 without buffers and ties | runs/01-first-synthesis.rst, runs/07 |
| utilization | 52% per partition | routed 55.0% (tokenizer), 55.2% (bank); placed 48.1% and 50.3% | runs/07-third-round.rst, runs/05 |
| SLVT share | at most 32% | placed: tokenizer 7.2%, bank 23.4%, top 8.0% | `make check-floorplan-LEVEL` |
| channels | at most 12 um | 6 um between banks and at the die edges, 6.2 um across the tokenizer's north end | doc/floorplan.rst |
| layers | partitions M1-M6, top M1-M7 | flow settings, checked at placement | `make check-floorplan-csvp_bank` |
| static IR drop | 3% per rail (2% top, 1% each partition) | tokenizer 0.75% VDD, 0.72% VSS; bank 0.63% VDD, 0.94% VSS; top 14.48% VDD, VSS not in one piece | runs/07-third-round.rst |
| coverage | 90% of lines and branches | 100% and 100% | `signoff run signoff/csvp.toml --only coverage` |
| mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 16 of 20, tokenizer 30 and 19, bank 28 and 15 | `signoff run ... --only mutants`, doc/verification.rst |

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
four-state reset run and the scan shift check on its failing case. From a clean checkout of commit `9536fd2` it took 10 minutes 30
seconds of wall time on 15 cores, beside other runs.

Other targets: `make synth-LEVEL`, `make place-LEVEL` and
`make check-floorplan-LEVEL` for LEVEL in `csvp_bank`, `csvp_tokenizer` and
`csvp`; `make latency`; `make reset-x`; `make scan-shift` and
`make scan-shift-bad`; `make flat-timing` and `make flat-timing-bad`;
`make timing-modes-LEVEL`; `make cts-LEVEL`, `grt-LEVEL`, `finish-LEVEL`,
`eco-LEVEL`, `grt-views-LEVEL`, `views-LEVEL` and `signoff-LEVEL` for every
level (`KEEP='4_1_cts 4_cts 5_1_grt'` keeps stages as they stand);
`make image-LEVEL`; `make signoff`, which builds every level from a clean
checkout to GDS, runs the sign-off command on each and then the project's
own checks on the routed design; `make handoff`, which copies each level's
GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC into
`build/handoff/`. Results go under `build/LEVEL/base/`.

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
