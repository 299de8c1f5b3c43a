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

The picture is the routed top of the sixth back-end round
(runs/10-sixth-round.rst), written by `make image-csvp STAGE=6_final` from
`build/csvp/base/results/6_final.odb`. Partitions are drawn as blocks, and the
magenta strips are the placement blockages that keep the plain channels free.
The placed tokenizer and bank are in `doc/images/`, and so are the routed
partitions (`csvp_tokenizer_route.png`, the signed-off tokenizer of the
fifth back-end round, and `csvp_bank_route.png`, the sixth round's bank
after its repair on the routed database; written by `make image-LEVEL
STAGE=6_final`).

## Status

**RTL freeze** is declared at commit `80d2901`: the runs of the third,
fourth, fifth and sixth back-end rounds call for no further RTL change (their misses are
physical, or are the listed size miss). From here an RTL change needs a
reason from a report, the review or a failing test, recorded in `runs/`.

This is the trial netlist in its sixth back-end round
(runs/10-sixth-round.rst). The **tokenizer is signed off** (SIGNOFF PASS,
fifth round); the bank and the top are not. In this round the bank was
repaired on its routed database, with its port registers moved to the
clock's mean, and the top was routed to GDS on this round's partition
views and run through the sign-off command and the project's own checks.

- **Tokenizer**: SIGNOFF PASS, 27 checks, both modes at SS, TT and FF:
  setup +18.5 ps, hold +8.3 ps (FF), clock-pin slew 34.1 ps, port skew
  35.8 ps, IR drop 0.75%, 40.56 mW, no DRC marker. Figures in
  `runs/signoff.csv`.
- **Bank**: repaired on its routed database (one pass, routed with no
  violation): port skew 35.4 ps, met (94.0 ps before); sign-off OPEN on
  slack (setup -3.4 ps on 2 endpoints, the stall output -15.0 ps against
  its 680 ps budget) and clocks (clock-pin slew 71.3 ps at TT on 16 pins of
  `g_packer[6]`'s leaves); 25 checks pass, drc, lvs and ir (0.96%) among
  them; hold +14.7 ps (FF), 47.13 mW, utilization 57.2%.
- **Top**: routed to GDS (no router violation, no overflow) and through a
  whole sign-off run, SIGNOFF FAIL: setup -5.8 ps on 6 endpoints (the
  third round's -49.9 ps on the banks' stall is gone), hold -4.2 ps at FF
  on 12 scan inputs, port skew 71.6 ps, one clock pin at 70.8 ps; grid,
  LVS and data slews are now clean (their three pending rows had nothing
  left under them, and are removed); drc passes; 259.34 mW. The repair on
  its routed database has not been run at the top.

Open items stand in `signoff/pending`; each names its figure and cause.

Closed:

- specification, interface, floorplan, timing and review documents (`doc/`)
- reference model and generated cases (`model/`, `tests/cases/`)
- RTL of all three levels, `COLS_PER_BANK` = 8 (`rtl/`), frozen at `80d2901`
- top-level bench, 12 runs, all passing; coverage and mutant checks of every
  level passing, with each surviving mutant killed or argued in
  doc/verification.rst
- constraints for both modes at every level, and the early constraint check
  passing at every level
- floorplan, macro and pin placement, power grids, scan swap and stitching
  (each scan input now buffered at its port), and placement of every level
- the scan shift simulation of all 20 chains on the final netlists of all
  three levels (`make scan-shift`, sixth round, doc/scan.rst)
- the tokenizer: routed, streamed to GDS and signed off (SIGNOFF PASS,
  fifth round); the bank repaired on its routed database with no router
  violation, port skew met; the top routed to GDS on this round's views and
  through a whole sign-off run (grid, LVS and data slews now clean); flat
  timing of the sixth round's routed hierarchy (`make flat-timing`,
  doc/flat_timing.rst); the top's own drop check and its failing case
  (`make top-ir`, `make top-ir-bad`); hand-off views of every level
  (`make handoff`, sixth round)

Open:

- the top's own cell count is over the size bar (53,650 routed, against
  45,000)
- the top's setup (-5.8 ps) and hold (-4.2 ps at FF), port skew (71.6 ps
  on 4 of 44 port registers) and one clock pin at 70.8 ps: the repair on
  the routed database (`make eco-csvp`), which answers all four at the
  bank, has not been run at the top
- the bank's stall output (-15.0 ps against its 680 ps budget) and clock
  slews on `g_packer[6]`'s leaves (71.3 ps at TT on 16 pins); a second repair pass met the
  stall but left 590 router violations (runs/10-sixth-round.rst)
- flat timing: the top's reset into the banks' reset registers misses by
  67.5 ps flat, where the banks' views give -2.0 ps
- the top's power grid: the project's own drop check, with each
  partition's current spread over its vias, reads VDD 2.27% and VSS 5.82%
  against 2% (`make top-ir`); the sign-off command's drop check injects
  each partition's power along one column at its centre ('tool:' row
  `csvp:ir`, 9.63% and 14.80%)
- the top's database holds the fourth round's bank abstract, whose
  threshold-voltage implant obstructions differ from the repaired bank's
  LEF (sign-off check macros)
- `make signoff` has not run as one from a clean checkout (its partitions'
  part, `make release-build`, has: runs/08-fourth-round.rst)
- the pipeline meets the 18-cycle latency with no cycle to spare, so closure
  cannot add a repeater stage
- the spine, widened to 125.9 um while the chains were misordered, can now
  be narrowed (37.0% of it in top cells against the planned 30%)
- routed utilization of 57.0% (tokenizer) and 57.2% (bank) against the
  plan's 52 +- 2 points; the outlines at 52% are in runs/10-sixth-round.rst
- the register files are clocked at the registers' mean rather than the
  80 ps ahead that `CSVP_MACRO_CLOCK_LEAD` asks (the trunk and buffer take
  about 130 ps, runs/09-fifth-round.rst)
- three surviving mutants (top 90, bank 91 and 98) change only timing that
  the interface does not fix
- the ECO revision

## Targets and results

Figures name their run record in `runs/`; "bench" figures are from
`signoff run signoff/csvp.toml --only bench` at commit `65a404c`. The
sixth round's figures (runs/10-sixth-round.rst) come from the bank's
repair on its routed database at commit `3dbb7f7` and the top routed from
its fourth-round placement with the flow at commit `83dd75c` (eight
threads), signed off with the configuration of commit `fc32f00`; the
tokenizer's are the fifth round's (runs/09-fifth-round.rst, flow at
commit `1f43383`, sign-off configuration of commit `f05015d`). RTL of
`80d2901` throughout.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 889 ps at SS, setup uncertainty 27 ps | sign-off WNS: tokenizer +18.5 ps (PASS, fifth round), bank -15.0 ps (stall output; -3.4 ps inside), top -5.8 ps on 6 endpoints; flat -67.5 ps (sixth round) | runs/10-sixth-round.rst, runs/09 |
| in_clk | 1,000 ps, uncertainty 30 ps | sign-off: tokenizer met on both clocks, worst +18.5 ps (fifth round); top met (sixth round; worst in_clk path +109.0 ps at its final report) | runs/10-sixth-round.rst, runs/09 |
| hold | met | sign-off at FF: tokenizer +8.3 ps (fifth round), bank +14.7 ps, top -4.2 ps on 12 endpoints (+0.7 ps at SS); flat equals the top (sixth round) | runs/10-sixth-round.rst, runs/09 |
| throughput | one chunk a cycle within the bank and group limits (goal 99.9%) | `chunk_rate_pct` 100.00 | bench `+test=throughput` |
| write conflicts (base) | one stall a conflict | `conflict_rate_pct` 80.00, as predicted | bench `+test=conflict` |
| latency | at most 18 core cycles | 18 at most (workload and sparse case); pipeline 17, 18 for bytes spilling past a word | `make latency`, doc/verification.rst |
| cells | about 107,000 | 201,860 at first synthesis; routed top 53,650 without buffers and ties; 181,483 over all levels at the top's sign-off (sixth round) | runs/01-first-synthesis.rst, runs/10 |
| utilization | 52% per partition | routed tokenizer 57.0% (fifth round), bank 57.2% (sixth round); top 72.3% of its core, partitions included | runs/10-sixth-round.rst, runs/09 |
| SLVT share | at most 32% | routed: tokenizer 5.9% (fifth round), bank 19.5% after its repair, top 7.6% (sixth round; `reports/6_final_timing.rpt`, `make check-floorplan-csvp`) | runs/10-sixth-round.rst, runs/09 |
| channels | at most 12 um | 6 um between banks and at the die edges, 6.2 um across the tokenizer's north end | doc/floorplan.rst |
| layers | partitions M1-M6, top M1-M7 | checked on the routed partitions (fourth round) and the routed top, M2 to M7 with every third M7 track left free (sixth round) | `make check-floorplan-LEVEL` |
| static IR drop | 3% per rail (2% top, 1% each partition) | sign-off: tokenizer 0.75% (fifth round), bank 0.96% (sixth round); top: sign-off 14.80% VSS, 9.63% VDD ('tool:' row), own check with the current spread VSS 5.82%, VDD 2.27% (sixth round) | runs/10-sixth-round.rst, doc/top_ir.rst |
| power | | workload at TT: tokenizer 40.56 mW (fifth round), bank 47.13 mW, top 259.34 mW with its five partitions (sixth round) | runs/10-sixth-round.rst, runs/09 |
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
four-state reset run and the scan shift check on its failing case. From a
clean checkout of commit `fc32f00` it took 15 minutes 43 seconds of wall
time on 15 cores, with the bank's routed repair running beside it at six
threads.

Other targets: `make top-ir` and `make top-ir-bad` (the top's own drop
check and its failing case, doc/top_ir.rst); `make synth-LEVEL`, `make place-LEVEL` and
`make check-floorplan-LEVEL` for LEVEL in `csvp_bank`, `csvp_tokenizer` and
`csvp`; `make latency`; `make reset-x`; `make scan-shift` and
`make scan-shift-bad`; `make flat-timing` and `make flat-timing-bad`;
`make timing-modes-LEVEL`; `make cts-LEVEL`, `grt-LEVEL`, `finish-LEVEL`,
`eco-LEVEL`, `gds-LEVEL`, `grt-views-LEVEL`, `views-LEVEL` and `signoff-LEVEL` for every
level (`KEEP='4_1_cts 4_cts 5_1_grt'` keeps stages as they stand);
`make image-LEVEL`; `make signoff`, which builds every level from a clean
checkout to GDS and signs it off, its steps as make jobs: the two
partitions side by side, the bank repaired on its routed database in one
pass (`RELEASE_ECO`, `RELEASE_ECO_PASSES`); each partition's sign-off run
as soon as it is built, beside the rest (`RELEASE_BESIDE_CORES` = 3
jobs); the top once both partitions' views exist; the top's sign-off run
(`RELEASE_TOP_SIGNOFF_CORES` = 8) with the project's own layout checks
beside it; and the top's drop check last. The flow runs at `NUM_CORES` = 6
threads, the top at 10, pinned because the router's result depends on it.
Each step's log and elapsed time go to `build/release/` (`times.txt`); a
release that stopped is taken up again by `make signoff`, with neither the
routed repair run twice nor views written again; `make handoff`, which copies each level's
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
