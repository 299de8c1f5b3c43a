# Dungannon-CSVP

Dungannon-CSVP is the CSV and delimited-record parser engine of a data-lake
ingest accelerator. It takes 32-byte chunks of text on a 256-bit AXI4-Stream,
finds quotes, fields and records, and writes every byte of every field into a
buffer for its column. Column buffers leave as 64-byte blocks on four 128-bit
column streams, and one 32-bit status word per record gives its field count
and faults. It is built in ASAP7 at 1.125 GHz as a top level that holds the
crossbar, with two hardened partitions: the tokenizer, placed once, and the
column bank, placed four times. Together they hold 20 register-file macros.

![The engine after placement: tokenizer on the west, the spine, four banks on the east](doc/images/csvp_place.png)

The picture is the top level after detailed placement in its fifth run
(runs/05-placed-timing-and-wiring.rst), written by `make image-csvp` from
`build/csvp/base/results/3_place.odb`. Partitions are drawn as blocks, and the
magenta strips are the placement blockages that keep the plain channels free.
The placed tokenizer and bank are in `doc/images/`, and so are the routed
partitions of the third back-end round (`csvp_tokenizer_route.png`,
`csvp_bank_route.png`, written by `make image-LEVEL STAGE=6_final`).

## Status

This is the trial netlist in its first full pass. The whole engine is built
at full size and every level is placed on a designed floorplan. It is **not
signed off**. Both partitions are routed with no router violation and have
had a whole sign-off run on their routed databases (runs/07-third-round.rst):
the tokenizer passes timing (setup +31.1 ps, hold +0.4 ps), drc, lvs,
equivalence, gate simulation and IR drop, and stays open on clock-pin slew
(87.7 ps at TT against 60) and eleven data slews; the bank passes every
check but setup (-48.2 ps on 44 endpoints), clock-pin slew, port skew and
data slew. The top's tree is now built against the partitions' insertion
delays, with its own registers delayed by a chain at each clock root; its
global route has no overflow and misses setup by 67.1 ps on port paths, and
its detailed routing had not finished at the commit of these figures. RTL
freeze has not been declared. Open items stand in `signoff/pending`.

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
- the scan shift simulation of all 20 chains (`make scan-shift`,
  doc/scan.rst)

Open:

- the top's own cell count is over the size bar (58,022 against 45,000)
- the pipeline meets the 18-cycle latency with no cycle to spare, so closure
  cannot add a repeater stage
- the spine, widened to 125.9 um while the chains were misordered, can now
  be narrowed
- the partitions' clock-pin slew (leaves spread over up to 25 x 50 um),
  the bank's setup (-48.2 ps) and port skew, data slews at both partitions,
  and the repair on routed databases, which left 550 router violations on
  the tokenizer and is off by default
- the top's detailed routing, GDS with its partitions merged, whole sign-off
  run and hand-off views; its port paths miss by up to 67 ps after global
  routing
- routed utilization of 55.0% (tokenizer) and 55.2% (bank) against the
  plan's 52 +- 2 points
- three surviving mutants (top 90, bank 91 and 98) change only timing that
  the interface does not fix
- flat timing on routed databases (`make flat-timing` has run on the placed
  ones only); `make signoff` and `make handoff` are written and have not run
  from a clean checkout; RTL freeze and the ECO revision

## Targets and results

Figures name their run record in `runs/`; "bench" figures are from
`signoff run signoff/csvp.toml --only bench` at commit `65a404c`.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 889 ps at SS, setup uncertainty 27 ps | sign-off WNS: tokenizer +31.1 ps, bank -48.2 ps; top after global routing -67.1 ps | runs/07-third-round.rst |
| in_clk | 1,000 ps, uncertainty 30 ps | placed WNS: tokenizer +189.5 ps, top +232.5 ps | runs/05-placed-timing-and-wiring.rst |
| hold at FF | met | sign-off: tokenizer +0.4 ps, bank +2.7 ps; top not routed | runs/07-third-round.rst |
| throughput | one chunk a cycle within the bank and group limits (goal 99.9%) | `chunk_rate_pct` 100.00 | bench `+test=throughput` |
| write conflicts (base) | one stall a conflict | `conflict_rate_pct` 80.00, as predicted | bench `+test=conflict` |
| latency | at most 18 core cycles | 18 at most (workload and sparse case); pipeline 17, 18 for bytes spilling past a word | `make latency`, doc/verification.rst |
| cells | about 107,000 | 201,860 at first synthesis | runs/01-first-synthesis.rst |
| utilization | 52% per partition | routed 55.0% (tokenizer), 55.2% (bank); placed 48.1% and 50.3% | runs/07-third-round.rst, runs/05 |
| SLVT share | at most 32% | placed: tokenizer 7.2%, bank 23.4%, top 8.0% | `make check-floorplan-LEVEL` |
| channels | at most 12 um | 6 um between banks and at the die edges, 6.2 um across the tokenizer's north end | doc/floorplan.rst |
| layers | partitions M1-M6, top M1-M7 | flow settings, checked at placement | `make check-floorplan-csvp_bank` |
| static IR drop | 3% per rail (2% top, 1% each partition) | tokenizer 0.75% VDD, 0.72% VSS; bank 0.63% VDD, 0.94% VSS; top not run | runs/07-third-round.rst |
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
four-state reset run and the scan shift check on its failing case. From a clean checkout of commit `65a404c` it took 14 minutes 0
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
