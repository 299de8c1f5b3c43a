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
partitions (`csvp_tokenizer_route.png`, the signed-off tokenizer of the
fifth back-end round, and `csvp_bank_route.png`, the fourth round's bank;
written by `make image-LEVEL STAGE=6_final`).

## Status

**RTL freeze** is declared at commit `80d2901`: the runs of the third,
fourth and fifth back-end rounds call for no further RTL change (their misses are
physical, or are the listed size miss). From here an RTL change needs a
reason from a report, the review or a failing test, recorded in `runs/`.

This is the trial netlist in its fifth back-end round
(runs/09-fifth-round.rst). The **tokenizer is signed off** (SIGNOFF PASS);
the bank and the top are not. In this round both partitions were rebuilt
from their placed databases with a new clock-tree stage: the wide clock
gates cloned per register group instead of delayed, gates moved to taps
that clock their registers at the mean, the register files' clock buffers
on a trunk, and 16 ps of hold margin. The top's tree now aims each
partition's mean register insertion (it had aimed the latest register,
which put the banks' registers 94 ps ahead of the top's), and every clock
gate is an SLVT cell. The top was taken through trial trees on the
fourth round's views only; its last routed and signed-off state is the
third round's (runs/07-third-round.rst).

- **Tokenizer**: SIGNOFF PASS, 27 checks, both modes at SS, TT and FF:
  setup +18.5 ps, hold +8.3 ps (FF), clock-pin slew 34.1 ps, port skew
  35.8 ps, IR drop 0.75%, 40.56 mW, no DRC marker. Figures in
  `runs/signoff.csv`.
- **Bank**: routed with no violation; setup -56.9 ps at SS on 194
  endpoints, lost between global and detailed routing on the paths from
  the pass registers into the packers. The repair on the routed database
  met setup (+5.1 ps on extracted parasitics), took the stall output to
  the new 680 ps budget and split the leaves of `g_packer[6]`, and its
  route ended with no violation; the placement check then failed on 16
  overlaps of cells it had grown in place. The fix is committed and the
  repair runs again. The routed bank's sign-off run before the repair is
  OPEN on slack, clocks (clock-pin slew 91.4 ps on `g_packer[6]`'s leaves,
  which the repair splits; port skew 94.0 ps at `reset`) and record; 24
  checks pass, data slews among them.
- **Top**: floorplanned, placed and globally routed in the fourth round
  (no overflow, setup -75.5 ps). A trial tree on the fourth round's views
  with this round's flow (mean aim, rank gate cloned, SLVT gates) ends
  its repair at -21.8 ps on 6 endpoints (the banks' stall into the
  crossbar's gates and the status queue) with 5,235 hold buffers, against
  -55.6 ps and 10,482 buffers for the fourth round's tree. The bank now
  leaves the top 680 ps of its stall output (533 before).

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
  three levels (`make scan-shift`, third round, doc/scan.rst)
- the tokenizer: routed, streamed to GDS and signed off (SIGNOFF PASS,
  fifth round); the bank routed with no router violation and through a
  whole sign-off run; the top routed, merged and
  signed off once in the third round; flat timing of the third round's
  routed hierarchy (`make flat-timing`, doc/flat_timing.rst); hand-off views
  of every level (`make handoff`, third round)

Open:

- the top's own cell count is over the size bar (53,650 routed in the third
  round, against 45,000)
- the top's tree on this round's partition views, its detailed route,
  final report, sign-off run, flat timing, scan shift and own drop check
  on the fourth round's floorplan; `make signoff`
  has not run as one from a clean checkout (its partitions' part, `make
  release-build`, has: runs/08-fourth-round.rst)
- the bank's setup (above), and its repaired database, views and sign-off
  run; the top's misses of the third round (setup -49.9 ps, hold -9.4 ps,
  clock slew, data slew) stand until it is signed off again
- the sign-off command's drop at the top injects each hardened partition's
  power along one column at its centre ('tool:' row `csvp:ir`). The
  project's own check with the current spread over the partitions' vias
  (`make top-ir`, doc/top_ir.rst) stands in: it gave 5.59% on the third
  round's grid, has not run on the fourth round's, and its failing case
  (`make top-ir-bad`) has not yet run
- the pipeline meets the 18-cycle latency with no cycle to spare, so closure
  cannot add a repeater stage
- the spine, widened to 125.9 um while the chains were misordered, can now
  be narrowed
- routed utilization of 57.0% (tokenizer and bank, fifth round) against the
  plan's 52 +- 2 points; the outlines at 52% are in runs/08-fourth-round.rst
- the register files are clocked at the registers' mean rather than the
  80 ps ahead that `CSVP_MACRO_CLOCK_LEAD` asks (the trunk and buffer take
  about 130 ps, runs/09-fifth-round.rst)
- the repair on routed databases (`make eco-LEVEL`) is off by default in the
  release (`RELEASE_ECO`): on the fifth round's bank it routed clean for
  the first time and then failed the placement check on cells it had grown
  in place; that is fixed and not yet run through (runs/09-fifth-round.rst)
- three surviving mutants (top 90, bank 91 and 98) change only timing that
  the interface does not fix
- the ECO revision

## Targets and results

Figures name their run record in `runs/`; "bench" figures are from
`signoff run signoff/csvp.toml --only bench` at commit `65a404c`. The
fifth round's partition figures (runs/09-fifth-round.rst) come from the
partitions rebuilt from their placed databases with the flow at commit
`1f43383` and signed off with the configuration of commit `f05015d`
(RTL of `80d2901`); its top figures are trial trees on a copy of the
fourth round's placed top. The fourth round's (runs/08-fourth-round.rst)
come from the flow at commits `bf5a5ce` (partitions) and `47378e7` (top's
floorplan to global route), the third round's (runs/07-third-round.rst)
from commits `3485872` and `528da63`.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 889 ps at SS, setup uncertainty 27 ps | sign-off WNS: tokenizer +18.5 ps (PASS), bank -56.9 ps before its repair (fifth round); top -49.9 ps, flat -48.2 ps (third round) | runs/09-fifth-round.rst, runs/07 |
| in_clk | 1,000 ps, uncertainty 30 ps | sign-off: tokenizer met on both clocks, worst +18.5 ps (fifth round); top placed +160.1 ps (fourth round) | runs/09-fifth-round.rst, runs/08 |
| hold | met | sign-off at FF: tokenizer +8.3 ps, bank +10.8 ps (fifth round); top -0.2 ps (-9.4 ps at SS), flat -25.4 ps (third round) | runs/09-fifth-round.rst, runs/07 |
| throughput | one chunk a cycle within the bank and group limits (goal 99.9%) | `chunk_rate_pct` 100.00 | bench `+test=throughput` |
| write conflicts (base) | one stall a conflict | `conflict_rate_pct` 80.00, as predicted | bench `+test=conflict` |
| latency | at most 18 core cycles | 18 at most (workload and sparse case); pipeline 17, 18 for bytes spilling past a word | `make latency`, doc/verification.rst |
| cells | about 107,000 | 201,860 at first synthesis; routed top 53,650 without buffers and ties (third round) | runs/01-first-synthesis.rst, runs/07 |
| utilization | 52% per partition | routed 57.0% (tokenizer and bank, fifth round) | runs/09-fifth-round.rst |
| SLVT share | at most 32% | routed: tokenizer 5.9%, bank 19.1% (fifth round, `reports/6_final_timing.rpt`); top 7.7% after its trial tree 4 | runs/09-fifth-round.rst |
| channels | at most 12 um | 6 um between banks and at the die edges, 6.2 um across the tokenizer's north end | doc/floorplan.rst |
| layers | partitions M1-M6, top M1-M7 | checked on the routed partitions and the placed top (fourth round) | `make check-floorplan-LEVEL` |
| static IR drop | 3% per rail (2% top, 1% each partition) | sign-off, fifth round: tokenizer 0.75%, bank 0.96%; top: sign-off 14.48% VDD ('tool:' row), own check with the current spread 5.59% on the third round's grid | runs/09-fifth-round.rst, doc/top_ir.rst |
| power | | workload at TT: tokenizer 40.56 mW, bank 47.06 mW (fifth round) | runs/09-fifth-round.rst |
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
four-state reset run and the scan shift check on its failing case. From a clean checkout of commit `a07cb41` it took 17 minutes 21
seconds of wall time on 15 cores, with the bank's routed repair running
beside it at six threads.

Other targets: `make top-ir` and `make top-ir-bad` (the top's own drop
check and its failing case, doc/top_ir.rst); `make synth-LEVEL`, `make place-LEVEL` and
`make check-floorplan-LEVEL` for LEVEL in `csvp_bank`, `csvp_tokenizer` and
`csvp`; `make latency`; `make reset-x`; `make scan-shift` and
`make scan-shift-bad`; `make flat-timing` and `make flat-timing-bad`;
`make timing-modes-LEVEL`; `make cts-LEVEL`, `grt-LEVEL`, `finish-LEVEL`,
`eco-LEVEL`, `grt-views-LEVEL`, `views-LEVEL` and `signoff-LEVEL` for every
level (`KEEP='4_1_cts 4_cts 5_1_grt'` keeps stages as they stand);
`make image-LEVEL`; `make signoff`, which builds every level from a clean
checkout to GDS (the two partitions side by side, then the top; the flow
runs at `NUM_CORES` = 6 threads, the top at 14, pinned because the router's
result depends on it), runs the sign-off command on each and then the
project's own checks on the routed design; `make handoff`, which copies each level's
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
