Third back-end round: new clock trees, the top on its partitions' insertion
=========================================================================

Runs: ``make grt-csvp_tokenizer``, ``make finish-csvp_tokenizer``,
``make grt-csvp_bank``, ``make finish-csvp_bank``, then ``make eco-LEVEL``
and ``make views-LEVEL`` for each partition; ``make grt-views-LEVEL`` for
the early views; for the top ``make grt-csvp`` and
``make finish-csvp KEEP='4_1_cts 4_cts 5_1_grt'``. All at
``NUM_CORES = 4`` from the placed databases of the base variant, which were
left as they are (the tokenizer's third placement, the bank's sixth and the
top's sixth). Timing is from each stage's ``reports/STAGE_timing.rpt``
(``flow/scripts/stage_report.tcl``): slow corner for setup, fast for hold,
propagated clocks, 5% derates and the specification's uncertainty.
Utilization counts standard cells with taps and the register files over the
core.

Partitions: smaller leaf clusters, clock wires estimated on M3
--------------------------------------------------------------

The second round left two faults in the trees (run record "Partitions from
placement to GDS"). In the tokenizer, the gated entries of the input queue
were each driven by one leaf buffer over about 25 x 50 um, and 117 register
clock pins reached 77 ps of slew at the typical corner against 60. A probe
of the routed database listed 27 leaf nets over 60 ps, all of them gated
entry clocks of ``u_input_queue.g_sideband``, with 7 to 10 sinks each. In
the bank, two long branches came out 100 to 140 ps late after global
routing. Both come from the tree builder's defaults: it clusters sinks by
the buffer's drive, which lets one ``BUFx12`` take a wide cluster, and it
was told that clock wires cost M5's 19 ohm/um while the router put most of
the partitions' clock wire lower.

Both partitions now build their trees with at most 16 sinks a cluster
within 20 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), a buffer at
least every 40 um on the trunks (``CTS_BUF_DISTANCE``) and clock wires
estimated on M3 (``CSVP_CLOCK_WIRE_LAYER``, 36 ohm/um). The top keeps M5.
The insertion delay grew: the tokenizer's ``core_clk`` from 254.6 to 275.5
ps and its ``in_clk`` from 265.0 to 296.4 ps (maximum clock tree path in the
slow views); the bank's is 488.6 ps, of which six delay buffers at the root,
about 145 ps, balance the ungated registers against the gated trees.

.. list-table::
   :header-rows: 1

   * - third round
     - setup WNS / TNS (slow)
     - hold WNS (fast)
     - overflow / DRC
     - utilization
   * - tokenizer, after the tree
     - +4.8 / 0 ps
     - +9.7 ps
     -
     - 54.9%
   * - tokenizer, global route
     - +15.9 / 0 ps
     - +9.3 ps
     - 0
     - 55.0%
   * - tokenizer, routed
     - +31.9 / 0 ps
     - +0.4 ps
     - 0 violations
     - 55.0%
   * - bank, after the tree
     - -5.4 / -5 ps
     - +9.9 ps
     -
     - 54.2%
   * - bank, global route at 25% reserve
     - not reached
     -
     - 8
     -
   * - bank, global route at 20% reserve
     - -26.4 / -112 ps
     - +5.4 ps
     - 0
     - 55.2%
   * - bank, routed
     - -48.2 / -465 ps
     - +2.7 ps
     - 0 violations
     - 55.2%

Global routing of the bank at the platform's 25% layer reserve ended with 8
gcells over by one track each, scattered over the packers, and the router
proposed 18%. The bank now routes globally with 20%
(``CSVP_GRT_LAYER_ADJUSTMENT``, applied in ``flow/scripts/grt_pre.tcl``),
which left no overflow and 363,838 um of wire. Detailed routing took 1 h 27
min and ended with no violation.

The bank's hold misses of the last round are gone (+2.7 ps at the fast
corner after routing), and so is its late ``g_packer[0]`` tree. Its setup
misses are now paths from the core reset and from ports:

::

   reset$_DFF_P_/CLK                    510.6   clocked 75 ps after the mean
   ... four buffers of the reset's fan-out (7, 19, 54, 48 loads)
   u_pass_gate.u_icg/ENA                995.9   arrival
   u_pass_gate.u_icg/CLK               1053.6   the pass gate clocked at 182 ps
                                       -26.4    slack at global routing

The reset register sits on a leaf that ``repair_design`` reached with a
79.5 ps wire buffer (``wire4401``) inside the tree before the tree's nets
were marked dont_touch, and the pass gate is clocked near the root of its
own gated tree, so the enable has the least time of any path. The port
paths into ``u_skid`` from ``cfg_columns`` carry a 52 ps hold buffer. These
are set out for the ECO below.

The tokenizer's detailed routing took 1 h 4 min and ended with no
violation; the bank's took 1 h 27 min.

Top: its registers delayed to the partitions' insertion
-------------------------------------------------------

The top's tree had been aimed against views of the placed partitions, with
an ideal clock. Against the early views of the new trees (``make
grt-views-LEVEL``: views of the globally routed partitions, parasitics
estimated from the global route, ``views/SOURCE`` saying so), the first
tree stage of the top failed: hold repair after the tree inserted 13,306
buffers, stopped at the resizer's buffer limit (RSZ-0060) and still missed
by 49.9 ps at ``u_tokenizer/s_axis_tdata[2]``. The stage's log gave the
cause:

::

   Clock tree: u_bank0/core_clk ... register mean 423.2 ps, insertion 488.6 ps
   Clock tree: u_tokenizer/in_clk ... register mean 72.8 ps, insertion 296.4 ps

A partition's registers can be clocked no earlier than the tree's first tap,
its buffer and its insertion. The banks' registers therefore ran at least
110 ps after the top's register mean, and the tokenizer's ``in_clk``
registers about 300 ps after the top's own few ``in_clk`` registers, which
is where the port budgets count from.

``flow/scripts/top_cts_post.tcl`` now puts a chain of ``BUFx12`` at each
clock root, ahead of everything the tree builder hung there, long enough
that the top's registers move later than the partitions' earliest possible
arrival plus 30 ps (``CSVP_TOP_CLOCK_MARGIN``). Each partition clock pin is
fed by a line of its own from the chain tap that brings its registers
nearest the new mean. In a first version the line was one buffer beside the
pin, fed across the die: the wire put the banks 40 to 150 ps off their aim.
With a buffer every 40 um they came 28 to 50 ps late, because a stage took
about 40 ps where 27 was assumed. The run kept has a ``BUFx16f`` every
80 um (``CSVP_TOP_LINE_BUFFER``, ``CSVP_TOP_LINE_STEP``), 40 ps a stage
assumed, 12 chain buffers on ``core_clk`` and 13 on ``in_clk``:

::

   Clock tree: register mean on core_clk now 713.4 ps
   Clock tree: register mean on in_clk now 380.9 ps
   Clock tree: u_bank0/core_clk at 233.7 ps     aim 224.8
   Clock tree: u_bank1/core_clk at 233.8 ps     aim 224.8
   Clock tree: u_bank2/core_clk at 234.0 ps     aim 224.8
   Clock tree: u_bank3/core_clk at 219.8 ps     aim 224.8
   Clock tree: u_tokenizer/core_clk at 407.6 ps aim 437.9 (the chain's last tap)
   Clock tree: u_tokenizer/in_clk at 78.1 ps    aim 84.5

Global routing of the top had no overflow (752,071 um of wire). Timing came
out at -67.1 ps, TNS -972 ps over 28 endpoints, and hold -7.7 ps at the fast
corner on 3 endpoints. The worst paths are port paths, where the budgets
count from the register mean and the capturing registers sit on a branch of
the tree up to 61 ps earlier, with hold buffers on the way:

::

   u_xbar_lookup.group_count[136]$_DFF_P_/CLK     795.0   the mean arrival
                      445.0  1240.0   input external delay (m_axis_status_tready)
   ... hold15947 (39.3 ps), hold16008 (47.9 ps) on the path
   u_status_queue.count[3]$_SDFF_PP0_/D          1633.4   arrival
   u_status_queue.count[3]$_SDFF_PP0_/CLK        1623.1   (889 ps later)
                                                  -61.1   slack

and the column streams' ``tready`` into the banks' output gates (-67.1 ps at
``u_bank3/m_axis_col_tready``), whose clock gate sits near the root of the
bank's tree, about 300 ps ahead of the bank's registers. The top was routed
in detail on this tree.

Not done in this part of the round: a tree for the top built with its
partitions' routed views (the routed views differ from the early ones by
the figures in the next section), and any change to the port budgets.

Repair on the routed tokenizer, set aside
-----------------------------------------

``make eco-csvp_tokenizer`` found one slew miss and 95 hold endpoints under
its 10 ps margin, and added 99 cells. Its first detailed routing stopped on
a pin that legalization had left with no access point:

::

   [ERROR DRT-1231] Pin u_classify.out_byte\[178\]$_DFF_P_/SE does not have access point
   ECO: routing again with 6114 nets within 2 um of a changed cell

The second attempt ended at 550 router violations after five iterations, so
``make views-csvp_tokenizer`` refused the database. The routed database from
before the repair (``6_1_fill_before_eco.odb``, which ``flow/scripts/eco.tcl``
keeps) was put back, its final report and GDS written again, and its views
taken. ``make signoff`` no longer runs the repair unless a level is named in
``RELEASE_ECO``. The bank was not repaired either.

Sign-off of the partitions
--------------------------

``make signoff-csvp_tokenizer`` and ``make signoff-csvp_bank`` on the routed
databases and their views (signoff 1.6d, both modes, SS, TT and FF):

.. list-table::
   :header-rows: 1

   * - figure
     - tokenizer
     - bank
   * - verdict
     - OPEN: clocks, electrical, record
     - FAIL: slack, clocks, electrical, record; every other check passes
   * - setup WNS, func, SS / TT / FF
     - +31.1 / +162.6 / +227.0 ps
     - -48.2 / +91.7 / +138.0 ps (44 endpoints at SS)
   * - hold WNS, func, SS / TT / FF
     - +22.5 / +11.5 / +0.4 ps
     - +19.8 / +11.3 / +2.7 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 87.7 ps, 127 of 5,076 pins over
     - 154.8 ps, 47 of 3,990 pins over
   * - port skew at SS
     - 39.8 ps (passes)
     - 71.2 ps (limit 44.45), 11 of 797 port registers over
   * - data slew over 320 ps at SS
     - 11 pins, worst 342.8 ps
     - 41 pins, worst 365.6 ps; ``scan_in[1]`` reaches logic unbuffered
   * - static IR drop VDD / VSS
     - 0.75% / 0.72%
     - 0.63% / 0.94%
   * - drc, lvs, equiv, gatesim
     - pass
     - pass
   * - utilization (standard cells with taps and macros over the core)
     - 55.0%
     - 55.2%
   * - wire, router violations
     - 121,555 um, 0
     - 300,754 um, 0
   * - power on the workload at TT
     - 40.25 mW
     - 46.38 mW

The bank's first whole run on this placement passes gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, IR
drop, drc, lvs, corners, parasitics and the SDC checks, which were all open
before. The smaller clusters did not cure the clock-pin slew: in the
tokenizer the worst leaves are still the input queue's gated entries, each
with 9 or 10 registers over about 25 x 50 um, and a probe of the routed
database counted 26 leaf nets over 60 ps at TT. The trees' leaves need a
limit on their span, or their wires on M4 and above, in the next round.

The project's floorplan check (``make check-floorplan-csvp_bank
STAGE=6_final``) passes 24 of 25 items on the routed bank and fails
utilization: 55.2% against the plan's 52 +- 2 points, from the tree's
buffers and the hold buffers added after placement.
