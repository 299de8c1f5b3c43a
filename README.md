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

The picture is the routed top of the seventh back-end round
(runs/11-seventh-round.rst), written by `make image-csvp STAGE=6_final` from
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
- **Top**: routed to GDS at the new die (433.296 x 214.11 um; no router
  violation, no overflow) and through a whole sign-off run, SIGNOFF FAIL:
  23 checks pass, drc, lvs, grid and electrical among them; it failed
  only on the `csvp:macros` pending row, now removed (the top is
  floorplanned on the repaired bank's views). Open: setup -24.8 ps on 10
  endpoints (the banks' stall into the rank gate's copies), hold -12.4 ps
  at SS and -8.1 ps at FF on scan inputs, port skew 78.2 ps, the size
  bar, and the drop ('tool:' row; the project's own check with the
  current spread reads VDD 2.12% and VSS 5.27%); clock-pin slews now meet;
  255.13 mW. The release's first top left four clock buffers' inputs
  unrouted, because the clock-gate aim had connected them to a net it had
  destroyed; the aim is mended (commit `36406b8`) and these figures are
  from the top built again from its tree. The repair on its routed
  database has not been run at the top.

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
- every level built from an empty build folder by `make signoff`'s steps
  at the 52% outlines, routed with no violation and through a whole
  sign-off run; the project's own checks on that design: scan shift (20
  chains), flat timing, latency, four-state reset, floorplan checks of all
  three levels, the top's drop check; the hand-off views of every level
  (`make handoff`) (seventh round)

Open:

- the top's own cell count is over the size bar (53,650 routed, against
  45,000)
- the top's timing: the banks' stall into the copies of the crossbar's
  rank gate (-24.8 ps, 10 endpoints), hold misses on scan inputs (-12.4 ps
  at SS, -8.1 ps at FF) and port skew (78.2 ps on 4 of 44 port
  registers); the repair on the routed database (`make eco-csvp`), which
  answers all three at the bank, has not been run at the top
- the bank's setup (-34.5 ps on 17 endpoints) and one leaf's clock-pin
  slew (104.7 ps at TT on 35 pins); a second repair pass has not been run
  on this round's bank
- flat timing on the rebuilt top: flat setup -34.7 ps, the banks' own
  misses, and -6.8 ps at the top on the stall path, where the top alone
  on the banks' views reads -24.8 ps; the sixth round's -67.5 ps on the
  reset into the banks is gone (`make flat-timing`,
  runs/11-seventh-round.rst)
- the top's power grid: the project's own drop check, with each
  partition's current spread over its vias, reads VDD 2.12% and VSS 5.27%
  against 2% (`make top-ir`, seventh round); the sign-off command's drop
  check injects each partition's power along one column at its centre
  ('tool:' row `csvp:ir`, tried again: 10.82% and 12.97%)
- `make signoff` has not yet run to its end as one: this round's run
  stopped once at the tokenizer's record and its top was built twice, the
  second time from its tree by hand; its steps, measured one by one, take
  about 4 h 33 min from an empty build folder (runs/11-seventh-round.rst).
  The partitions' trees were built before the clock-gate aim was mended;
  their logs name a real net for every move and their sign-off runs find
  no open, and the next `make signoff` builds them again from the tree
- the pipeline meets the 18-cycle latency with no cycle to spare, so closure
  cannot add a repeater stage
- the spine (125.82 um) is sized from the synthesis estimate, 36.1% of it
  in top cells against the planned 30%, with about 4,240 hold and repair
  buffers in each channel between the banks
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
commit `d61ad07`). The top's are the seventh round's too: built from its
tree again with the flow of commit `36406b8` on those partitions' views,
signed off with the configuration of commit `6f15713`. RTL of `80d2901`
throughout.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 889 ps at SS, setup uncertainty 27 ps | sign-off WNS: tokenizer +16.3 ps (PASS), bank -34.5 ps on 17 endpoints, top -24.8 ps on 10; flat -34.7 ps (the banks' own), -6.8 ps at the top | runs/11-seventh-round.rst |
| in_clk | 1,000 ps, uncertainty 30 ps | sign-off: tokenizer met on both clocks, worst +16.3 ps; top met (worst in_clk path +168.7 ps at its final report) | runs/11-seventh-round.rst |
| hold | met | sign-off at FF: tokenizer +9.4 ps (+8.0 ps at SS), bank +8.3 ps, top -8.1 ps on 11 endpoints (-12.4 ps at SS on 13); flat equals the top | runs/11-seventh-round.rst |
| throughput | one chunk a cycle within the bank and group limits (goal 99.9%) | `chunk_rate_pct` 100.00 | bench `+test=throughput` |
| write conflicts (base) | one stall a conflict | `conflict_rate_pct` 80.00, as predicted | bench `+test=conflict` |
| latency | at most 18 core cycles | 18 at most (workload and sparse case); pipeline 17, 18 for bytes spilling past a word | `make latency`, doc/verification.rst |
| cells | about 107,000 | 201,860 at first synthesis; routed top 53,650 without buffers and ties; 181,483 over all levels at the top's sign-off (sixth round) | runs/01-first-synthesis.rst, runs/10 |
| utilization | 52% per partition | routed tokenizer 51.4%, bank 51.6%; top 73.1% of its core, partitions included | runs/11-seventh-round.rst |
| SLVT share | at most 32% | routed: tokenizer 6.3%, bank 19.9% after its repair, top 7.6% (`make check-floorplan-LEVEL STAGE=6_final`) | runs/11-seventh-round.rst |
| channels | at most 12 um | 6.048 um at the west edge, 6.426 um at the east edge, 6.21 um between banks and across the tokenizer's north end | doc/floorplan.rst |
| layers | partitions M1-M6, top M1-M7 | routed partitions M2 to M6; routed top M2 to M7 with every third M7 track left free | `make check-floorplan-LEVEL` |
| static IR drop | 3% per rail (2% top, 1% each partition) | sign-off: tokenizer 0.75%, bank 0.82%; top: sign-off 12.97% VSS, 10.82% VDD ('tool:' row), own check with the current spread VSS 5.27%, VDD 2.12% | runs/11-seventh-round.rst, doc/top_ir.rst |
| power | | workload at TT: tokenizer 40.48 mW, bank 47.09 mW, top 255.13 mW with its five partitions | runs/11-seventh-round.rst |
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
