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
seventh back-end round, and `csvp_bank_route.png`, the seventh round's
bank after its repair on the routed database; written by `make
image-LEVEL STAGE=6_final`), both at their 52% outlines.

## Status

**RTL freeze** is declared at commit `80d2901`: the runs of the third to
seventh back-end rounds call for no further RTL change (their misses are
physical, or are the listed size miss). From here an RTL change needs a
reason from a report, the review or a failing test, recorded in `runs/`.

This is the trial netlist in its seventh back-end round
(runs/11-seventh-round.rst): on a new machine, `make signoff` built every
level from an empty build folder, with the partitions at the outlines that
give 52% utilization on the routed database. The **tokenizer is signed
off** (SIGNOFF PASS, this round's build); the bank and the top are not.

- **Tokenizer**: SIGNOFF PASS, 28 checks, both modes at SS, TT and FF:
  setup +16.3 ps, hold +8.0 ps, clock-pin slew 31.1 ps, port skew
  36.0 ps, IR drop 0.75%, 40.48 mW, utilization 51.4%, no DRC marker.
  Figures in `runs/signoff.csv`.
- **Bank**: routed, repaired once on its routed database (no router
  violation); sign-off OPEN on slack (setup -34.5 ps on 17 endpoints,
  through a 44-load repair net whose route the repair did not foresee) and
  clocks (clock-pin slew 104.7 ps at TT on 35 pins of one `g_packer[1]`
  leaf, whose buffer stands 20 to 28 um from its registers); 25 checks
  pass; the stall output now meets (+22.0 ps, -15.0 ps in the sixth
  round), port skew 41.7 ps, hold +8.3 ps (FF), IR 0.82%, 47.09 mW,
  utilization 51.6%.
- **Top**: the release's first top (routed with no router violation;
  final report setup -29.2 ps, hold -13.3 ps at FF) left four clock
  buffers' inputs unrouted, because the clock-gate aim had connected them
  to a net it had destroyed; the aim is mended (commit `36406b8`) and the
  top is being built again from its tree. No sign-off figure of the top
  stands for this round; the sixth round's (SIGNOFF FAIL, setup -5.8 ps,
  hold -4.2 ps) were on the old outlines and a build folder that is gone.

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
- the tokenizer at its 52% outline: routed, streamed to GDS and signed off
  (SIGNOFF PASS, seventh round); both partitions' routed floorplan checks,
  utilization among them (51.4% and 51.6%, `make check-floorplan-LEVEL
  STAGE=6_final`); the bank's stall output and port skew, met after its
  repair on the routed database, which now times the clock nets it adds
  with their wires
- `make signoff` from an empty build folder through both partitions,
  their repair, views and sign-off runs, and the top's build (seventh
  round; its first top is set aside, see Open)
- the project's own checks on the sixth round's routed hierarchy, with
  their failing cases: the scan shift simulation of all 20 chains (`make
  scan-shift`, doc/scan.rst), flat timing (`make flat-timing`,
  doc/flat_timing.rst), the top's drop check (`make top-ir`, `make
  top-ir-bad`, doc/top_ir.rst) and hand-off views of every level (`make
  handoff`) (runs/10-sixth-round.rst; that build folder is gone, and this
  round's have not yet run on the rebuilt top)

Open:

- the top of this round: rebuilt from its tree after the clock-gate aim
  was mended; its route, final report, sign-off run, flat timing, scan
  shift, floorplan check and drop check on this round's outlines have not
  yet run to an end (runs/11-seventh-round.rst)
- the top's own cell count is over the size bar (53,650 routed in the
  sixth round, against 45,000)
- the top's timing: the banks' stall into the copies of the crossbar's
  rank gate (-29.2 ps on the first build of this round, -5.8 ps in the
  sixth); the repair on the routed database (`make eco-csvp`) has not been
  run at the top
- the bank's setup (-34.5 ps on 17 endpoints) and one leaf's clock-pin
  slew (104.7 ps at TT on 35 pins); a second repair pass has not been run
  on this round's bank
- flat timing: in the sixth round the top's reset into the banks' reset
  registers missed by 67.5 ps flat, where the banks' views gave -2.0 ps;
  the views' setup arcs are single numbers, written at the input slew of
  the constraints' driving cell, so a pin that the top drives more slowly
  misses more than its view says (cause not yet confirmed on a run)
- the top's power grid: the project's own drop check, with each
  partition's current spread over its vias, read VDD 2.27% and VSS 5.82%
  against 2% in the sixth round (`make top-ir`); the sign-off command's
  drop check injects each partition's power along one column at its
  centre ('tool:' row `csvp:ir`, 9.63% and 14.80%)
- `make signoff` has not yet run to its end as one: this round's run built
  everything up to the top and stopped twice (runs/11-seventh-round.rst)
- the pipeline meets the 18-cycle latency with no cycle to spare, so closure
  cannot add a repeater stage
- the spine (125.82 um) is sized from the synthesis estimate, 37.0% of it in
  top cells in the sixth round against the planned 30%
- the register files are clocked at the registers' mean rather than the
  80 ps ahead that `CSVP_MACRO_CLOCK_LEAD` asks (the trunk and buffer take
  about 130 ps, runs/09-fifth-round.rst)
- three surviving mutants (top 90, bank 91 and 98) change only timing that
  the interface does not fix
- the ECO revision

## Targets and results

Figures name their run record in `runs/`; "bench" figures are from
`signoff run signoff/csvp.toml --only bench` at commit `65a404c`. The
partitions' figures are the seventh round's (runs/11-seventh-round.rst):
built by `make signoff` at commit `d3c5127`, the bank's repair on its
routed database with `flow/scripts/eco.tcl` of commit `40aa7dd`, signed
off with the configuration of commit `6f15713` (the tokenizer's record of
commit `d61ad07`). The top's figures are the sixth round's
(runs/10-sixth-round.rst: the top routed from its fourth-round placement
with the flow at commit `83dd75c`, signed off with the configuration of
commit `fc32f00`, on the old outlines); the seventh round's top is being
rebuilt. RTL of `80d2901` throughout.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 889 ps at SS, setup uncertainty 27 ps | sign-off WNS: tokenizer +16.3 ps (PASS), bank -34.5 ps on 17 endpoints (seventh round); top -5.8 ps on 6 endpoints, flat -67.5 ps (sixth round) | runs/11-seventh-round.rst, runs/10 |
| in_clk | 1,000 ps, uncertainty 30 ps | sign-off: tokenizer met on both clocks, worst +16.3 ps (seventh round); top met (sixth round; worst in_clk path +109.0 ps at its final report) | runs/11-seventh-round.rst, runs/10 |
| hold | met | sign-off at FF: tokenizer +9.4 ps (+8.0 ps at SS), bank +8.3 ps (seventh round); top -4.2 ps on 12 endpoints (+0.7 ps at SS), flat equals the top (sixth round) | runs/11-seventh-round.rst, runs/10 |
| throughput | one chunk a cycle within the bank and group limits (goal 99.9%) | `chunk_rate_pct` 100.00 | bench `+test=throughput` |
| write conflicts (base) | one stall a conflict | `conflict_rate_pct` 80.00, as predicted | bench `+test=conflict` |
| latency | at most 18 core cycles | 18 at most (workload and sparse case); pipeline 17, 18 for bytes spilling past a word | `make latency`, doc/verification.rst |
| cells | about 107,000 | 201,860 at first synthesis; routed top 53,650 without buffers and ties; 181,483 over all levels at the top's sign-off (sixth round) | runs/01-first-synthesis.rst, runs/10 |
| utilization | 52% per partition | routed tokenizer 51.4%, bank 51.6% (seventh round, at the new outlines); top 72.3% of its core, partitions included (sixth round) | runs/11-seventh-round.rst, runs/10 |
| SLVT share | at most 32% | routed: tokenizer 6.3%, bank 19.9% after its repair (seventh round); top 7.6% (sixth round; `make check-floorplan-LEVEL STAGE=6_final`) | runs/11-seventh-round.rst, runs/10 |
| channels | at most 12 um | 6.048 um at the west edge, 6.426 um at the east edge, 6.21 um between banks and across the tokenizer's north end | doc/floorplan.rst |
| layers | partitions M1-M6, top M1-M7 | routed partitions M2 to M6 (seventh round); routed top M2 to M7 with every third M7 track left free (sixth round) | `make check-floorplan-LEVEL` |
| static IR drop | 3% per rail (2% top, 1% each partition) | sign-off: tokenizer 0.75%, bank 0.82% (seventh round); top: sign-off 14.80% VSS, 9.63% VDD ('tool:' row), own check with the current spread VSS 5.82%, VDD 2.27% (sixth round) | runs/11-seventh-round.rst, runs/10, doc/top_ir.rst |
| power | | workload at TT: tokenizer 40.48 mW, bank 47.09 mW (seventh round); top 259.34 mW with its five partitions (sixth round) | runs/11-seventh-round.rst, runs/10 |
| coverage | 90% of lines and branches | 100% and 100% | `signoff run signoff/csvp.toml --only coverage` |
| mutants | 26 of 30 and 14 of 20 | tokenizer 30 and 19, bank 28 and 15 (seventh round); top 29 of 30 and 16 of 20 (sixth round) | `signoff run ... --only mutants`, doc/verification.rst |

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
clean checkout of commit `43b7a11` it took 10 minutes 32 seconds of wall
time on 15 cores, with the top's global route running beside it at ten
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
