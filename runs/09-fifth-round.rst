Fifth back-end round: cloned clock gates and the top aimed at the mean
=====================================================================

Runs: both partitions rebuilt from their placed databases of the fourth
round (``make finish-LEVEL`` then ``make views-LEVEL``, side by side at
``NUM_CORES = 6``) at commit ``1f43383``, whose flow differs from the
fourth round's in the clock-tree stage alone; three trials of the top's
clock tree on a copy of its placed database (``make cts-csvp
FLOW_VARIANT=clone``, 3 or 4 threads) on the fourth round's partition
views; and probes in ``sta`` and ``openroad`` on the clock-tree databases,
named below. No RTL changed: the RTL is that of commit ``80d2901``. Stage
timing is from each stage's ``reports/STAGE_timing.rpt`` (slow corner for
setup, fast for hold, propagated clocks, 5% derates and the
specification's uncertainty).

What changed, and why
---------------------

Each change answers a miss of the fourth round (run record "Fourth
back-end round"):

- **Wide clock gates cloned** (``csvp_clone_gates`` in
  ``flow/scripts/clock_leaves.tcl``, run from ``cts_pre.tcl`` before the
  tree). A gate named in ``CSVP_GATE_CLONES`` gets a copy for each group of
  its registers, bisected until a group spans at most
  ``CSVP_GATE_CLONE_SPAN`` um and holds at most ``CSVP_GATE_CLONE_SINKS``
  registers; every copy has the gate's clock, enable and test enable. The
  bank clones its pass gate (267 registers into 28 copies) and its output
  gate (151 into 8), the top its rank gate (736 into 51), all with groups
  of at most 30 um and 32 registers. This replaces the fourth
  round's 72 ps delay at those gates (``CSVP_GATE_DELAYS``), which moved
  their registers late with them: the bank's paths out of them missed by
  52.3 ps, ``pass_count`` stood 63.0 ps off the port registers' mean, and
  the rank registers' scan inputs missed hold by up to 101.4 ps.
- **Clock gates aimed** (``csvp_aim_gates``, after the leaf split): a gate
  whose registers' mean arrival at the slow corner is more than
  ``CSVP_GATE_AIM_TOLERANCE`` (20 ps) off its clock's register mean moves
  to the tree buffer, within 50 um, whose arrival brings it nearest; a new
  buffer beside the gate drives its clock pin, and tree buffers left
  without loads are removed. The leaf split then runs again.
- **Register files' clock buffers on a trunk** (``cts_post.tcl``): the
  buffers beside the register files that share a tap now hang on one trunk
  buffer beside the tap's driver, so that the tap's own net keeps its
  load. In the fourth round the bank's eight such buffers brought a tap to
  11 loads over 72 um, and a packer gate on it to 135.8 ps of clock slew.
- **Hold margin 16 ps in the partitions** (``CSVP_HOLD_MARGIN``, 10 ps
  before): the routed fourth round ended at +2.2 ps (tokenizer) and
  -2.2 ps (bank) at FF, and inside the top a block's hold reads a few ps
  worse than alone.
- **Bank slew repair 30% under the limit after global routing**
  (``CSVP_GRT_SLEW_MARGIN``): 16 pins of the routed fourth round reached up
  to 328.9 ps against 320 with 20%.
- **The top's tree aimed at the partitions' mean insertion.** The top took
  a partition's insertion from its Liberty view's ``max_clock_tree_path``,
  which is the latest register, not the mean. ``views.tcl`` now writes
  ``NAME_CORNER.insertion`` with each view (the mean arrival of the
  registers of each clock port, ``flow/scripts/view_insertion.tcl``), and
  ``top_cts_post.tcl`` aims at it. On the fourth round's routed partitions
  (``flow/scripts/view_insertion.tcl`` run on their ``6_final.odb`` and SS
  SPEF):

  ::

     partition  clock     mean      latest (max_clock_tree_path)
     bank       core_clk  415.1 ps  509.5 ps
     tokenizer  core_clk  245.6 ps  280.4 ps
     tokenizer  in_clk    257.9 ps  277.4 ps

  so the fourth round's top clocked the banks' registers about 94 ps, and
  the tokenizer's 20 to 35 ps, ahead of its own.
- **The bank's stall and idle outputs leave the top 680 ps** (533 ps
  before; ``constraints/csvp_bank.sdc``, ``signoff/csvp_bank.toml``, the
  section Partitions of Timing constraints). See the top's trials below.
- **The repair on the routed database** (``eco.tcl``) now reads the level's
  SDC, so that a changed budget reaches it, and repairs setup to a 5 ps
  margin (``CSVP_ECO_SETUP_MARGIN``).
- **The top runs at 14 threads** (``NUM_CORES_csvp``; 8 before): it runs
  alone once both partitions are routed.

The bank's clock tree, step by step
-----------------------------------

A first tree of the cloned bank (``make cts-csvp_bank FLOW_VARIANT=clone``
on a copy of the placed bank, at the commit before the gate aim) met setup
after the tree's repair (+0.2 ps), but the tree builder had put three delay
buffers ahead of some copies of the pass gate, and those copies' registers
came late. Register clock arrivals at the slow corner (placement
parasitics, ``all_registers -clock_pins`` grouped by name):

::

   tree                       all registers          pass_*                 pass_count*
                              min / mean / max ps    min / mean / max ps    max ps
   fourth round (gate delay)  402.4 / 446.4 / 543.0  471.0 / 496.5 / 543.0  536.0
   cloned                     386.1 / 418.1 / 507.2  386.1 / 408.4 / 485.7  485.2
   cloned, gates aimed        371.1 / 404.6 / 475.9  389.7 / 404.9 / 438.0  438.0

The last row is the gate aim run on the cloned tree in a probe (20 gates
moved); ``pass_count`` then stands 33.4 ps after the mean, under the port
skew limit of 44.45 ps, where it stood 67 ps after it. The flow's own
tree of the bank (commit ``1f43383``) moved the same 20 gates.

The top's trials
----------------

Three trees of the top on a copy of its placed database (fourth round),
with the fourth round's routed partition views:

.. list-table::
   :header-rows: 1

   * - trial
     - setup after the tree's repair (slow)
     - hold repair after the tree (fast)
   * - 1: rank gate cloned, partitions aimed at their latest register
     - -55.6 ps, 27 endpoints, worst ``u_bank2/m_axis_col_tready``
     - 6,071 endpoints, TNS -74.0 ns, 10,482 buffers
   * - 2: as 1, partitions aimed at their mean, gates aimed
     - -113.6 ps, 102 endpoints, worst the enable of
       ``g_bank[0].u_xbar_compact.u_first_gate`` from ``u_bank3/bank_stall``
     - 5,462 endpoints, TNS -34.2 ns, 7,832 buffers
   * - 3: as 2, all 20 gates of over 100 registers cloned (477 copies)
     - -143.7 ps, 367 endpoints, worst the enable of a copy of
       ``g_bank[0].u_xbar_compact.u_second_gate``
     - 5,129 buffers
   * - 4: as 2, every clock gate in SLVT (39 gates, commit ``0350e43``)
     - -21.8 ps, 6 endpoints: the enables of
       ``g_bank[0].u_xbar_compact.u_first_gate`` and of a rank-gate copy,
       and the status queue
     - 5,620 endpoints, TNS -36.8 ns, 5,235 buffers

Aiming the partitions at their mean took the top's hold repair from 74 to
34 ns of negative slack and 10,482 to 7,832 buffers. It also took away the
94 ps by which the banks' registers had run early, and showed the path
that this had hidden: each bank's ``bank_stall`` leaves its pin 706.6 ps
after the bank's clock pin (the stall flop clocked 17 ps after the bank's
mean, its ``QN`` driving five loads at 192 ps of slew, 140.7 ps, then an
inverter and the output buffer), and the top combines the four stalls and
a status flag into the enable of the crossbar's stage gates. Those gates
stand 250 to 300 ps ahead of their registers, and their enable pins ask
for 70 to 78 ps of setup at the slow corner. Cloning them (trial 3) put
their clocks 160 ps later, but the enable then reaches 477 copies, and its
broadcast took 270 ps. The top keeps its gates single but for the rank
gate, and the bank now leaves the top 680 ps of the stall (the bank met
533 ps with 56.5 ps to spare at global route, ``sta`` on its
``5_1_grt.odb``), which the repair on the routed bank takes up.

The fourth trial swapped every clock gate from the RTL's RVT cell to its
SLVT twin of the same footprint (``CSVP_GATE_MASTER``), whose enable asks
for 34 to 55 ps of setup at the slow corner instead of 57 to 80 ps; the
repair cannot resize a gate, whose output is a clock net. That took the
top from -113.6 to -21.8 ps after the tree, with the bank's stall budget
still at 533 ps in the views it read. The flow now swaps the gates before
the tree, and the repair on a routed database swaps those of an older
tree.

Partitions: clock tree, global and detailed route
-------------------------------------------------

Both partitions were built from their placed databases of the fourth round
at commit ``1f43383`` (``make finish-LEVEL NUM_CORES=6``, side by side),
so their gates are still the RTL's RVT cell; the bank's were swapped by
the repair below.

.. list-table::
   :header-rows: 1

   * - fifth round
     - setup WNS / TNS (slow)
     - hold WNS (fast)
     - overflow / router violations
     - utilization
   * - tokenizer, after the tree
     - -0.3 / -0.3 ps
     - +2.8 ps
     -
     - 56.9%
   * - tokenizer, global route
     - +7.3 / 0 ps
     - +16.0 ps
     - 0
     - 57.0%
   * - tokenizer, routed
     - +16.8 / 0 ps
     - +8.3 ps
     - 0 violations
     - 57.0%
   * - bank, after the tree
     - +0.8 / 0 ps
     - +12.9 ps
     -
     - 56.3%
   * - bank, global route
     - -1.1 / -1 ps
     - +16.0 ps
     - 0
     - 57.0%
   * - bank, routed
     - -56.9 / -2,865 ps (194 endpoints)
     - +10.8 ps
     - 0 violations
     - 57.0%

The tokenizer's tree split 87 leaf nets (339 buffers) and moved no gate;
its eight register-file clock pins hang on three trunk buffers. The bank's
split 21 leaf nets (61 buffers) and moved 20 gates. Global routing left no
overflow (tokenizer 166,206 um at 23.3% usage, bank 371,926 um at 39.6%).
Detailed routing took 2 h 0 min (tokenizer) and 2 h 12 min (bank) at six
threads, side by side, and ended with no violation at either level.

The register files' clock pins reached the registers' mean rather than
80 ps ahead of it (``CSVP_MACRO_CLOCK_LEAD``): the trunk and the buffer
beside the macro take about 130 ps from the tap where 60 were allowed
(tokenizer: tap at 234.1 ps, write clocks at 352.8 to 378.7 ps, register
mean 365.4 ps). The hold repair at the register files' pins covers it;
the lead is not met.

The bank lost 56 ps between global and detailed routing, as in the fourth
round, on the same paths from the pass registers into the packers (194
endpoints). The clock-pin slews of ``g_packer[6]``'s leaves, which failed
sign-off in the fourth round, read up to 110 ps at TT already on the global
route (``sta`` with global-route parasitics): the leaves' drivers put out
14 ps, and the wire to sinks 30 um away on a crowded corner of the bank
takes the rest.

Sign-off of the tokenizer
-------------------------

``signoff run signoff/csvp_tokenizer.toml -D variant=base -j 4 --record``
(now ``make signoff-csvp_tokenizer SIGNOFF_ARGS=--record``), signoff 1.6d,
both modes at SS, TT and FF, on the routed tokenizer and its views, 17
minutes: **SIGNOFF PASS**, 27 checks passed, none open; not applicable:
antenna (the kit has no rules), frozen, rebuilt, levels, goals, faults,
and record, whose 16 figures it wrote to ``runs/signoff.csv``.

::

   setup WNS, func   SS +18.5 ps   TT +149.8 ps   FF +215.0 ps
   hold WNS, func    SS +21.3 ps   TT +13.9 ps    FF +8.3 ps
   shift mode        setup +472.2 ps (SS), hold +8.3 ps (FF)
   clock-pin slew    34.1 ps at TT (limit 60; 64.1 ps in the fourth round)
   port skew         34.8 ps core_clk, 35.8 ps in_clk (limits 44.45, 50)
   IR drop           0.75% (limit 1%)
   power             40.56 mW on the workload at TT
   utilization       57.0%; wire 126,012 um; drc 0

The clock-pin slew, the only miss of the fourth round, is met: the leaf
split that counts the driver took the input queue's far leaves apart. The
rows ``csvp_tokenizer:clocks`` and ``csvp_tokenizer:record`` are removed.
Utilization stays over the plan's 52 +- 2 points (the project's own check;
sign-off judges none).

Sign-off of the routed bank, before its repair
---------------------------------------------

``make signoff-csvp_bank`` (``SIGNOFF_CORES = 4``, signoff 1.6d) on the
routed bank before the repair, 26 minutes: FAIL only because the row
``csvp_bank:electrical`` had nothing left under it (no data slew over the
limit now; the row is removed); otherwise OPEN on slack, clocks and record.
24 checks passed, among them drc, lvs, equiv, rtl, routing, crossings,
bench, coverage, power and ir.

::

   setup WNS, func SS    -56.9 ps, 194 of 8,618 endpoints (pass registers into packers)
   output setup, SS      -95.5 ps, u_skid.stall to bank_stall (the new 680 ps budget)
   hold WNS              +10.8 ps (FF)
   clock-pin slew        91.4 ps at TT on 58 of 3,990 pins, all on g_packer[6]'s leaves
   port skew             94.0 ps at SS on 12 of 797 port registers, worst reset
                         (459.5 ps against a mean of 365.6 ps, behind four of the
                         tree builder's delay buffers)
   IR drop               0.96% (limit 1%)
   power                 47.06 mW on the workload at TT
   utilization           57.0%; wire 304,555 um; drc 0

The repair below answers the setup misses and the slews; the port skew of
``reset`` and the other port registers on that branch is not among what it
changes, and needs the gate aim's kind of move for port registers at the
tree.

Repair on the routed bank
-------------------------

``make eco-csvp_bank`` on the routed bank (``flow/scripts/eco.tcl`` at
commit ``57f405a``, six threads) read the final SPEF at both corners and
the bank's SDC with the new stall budget, and:

- swapped the bank's 62 clock gates to SLVT (their wires stand);
- split five leaves of ``g_packer[6]`` whose routed slew at the slow
  corner was 72.4 to 95.1 ps (24 buffers);
- repaired slew (9 nets, 8 buffers), setup and hold:

::

   Iter | Resized | Pin swaps |    WNS    | Worst
      0 |       0 |         0 | -106.915  | bank_stall (the 680 ps budget)
  final |     122 |         2 |   +5.065  | pass_count[31]/D
   [INFO RSZ-0032] Inserted 135 hold buffers.
   ECO: 248 changed cells, 520 nets to route again

The route of the changed nets ended with no violation after 37 iterations
(1 h 15 min; 3,417 violations after the first pass): the first repair on a
routed database in this project to route clean. The filler placement that
follows then failed its check, on 16 overlaps and 16 padding faults, and
the session stopped before writing the database: the repair had locked
every old cell in place while legalizing the new ones, resized cells
included, and a cell grown in place overlaps its neighbour. ``eco.tcl``
now locks only cells of their old size (a change of threshold voltage
keeps the size). The repair was started again at commit ``ba163d9``; it
had not finished when this round's record was written.

For the next round
------------------

- Run the fixed repair on the bank through to its sign-off, and keep it in
  the release (``RELEASE_ECO = csvp_bank``) once it passes.
- Port registers at the tree: move the branch of a port register whose
  arrival lies more than the port-skew limit from the port registers' mean
  (the bank's ``reset`` at +94 ps).
- The register files' clock lead: aim the trunk at its buffers' arrival
  rather than assume 30 ps a buffer.
- The top: build its tree on this round's views (mean aim, SLVT gates, the
  bank's 680 ps stall budget), then route, sign off, and run flat timing,
  scan shift, ``make top-ir`` and ``make top-ir-bad``, and hand-off.
- Utilization: both partitions at 57.0% against 52 +- 2 points.
