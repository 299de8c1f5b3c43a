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

Routed views against the early ones
-----------------------------------

The routed views give shorter insertion than the early views from global
routing, so the top's tree, aimed at the early views, clocks the
partitions' registers earlier than it meant to (maximum clock tree path in
the slow views):

::

   pin                        early view   routed view   difference
   csvp_tokenizer core_clk      275.5         251.3        -24.2 ps
   csvp_tokenizer in_clk        296.4         272.4        -24.0 ps
   csvp_bank core_clk           488.6         456.4        -32.2 ps

Top: routed, final report and GDS
---------------------------------

``make finish-csvp KEEP='4_1_cts 4_cts 5_1_grt'`` routed the top in 1 h 33
min over 14 iterations (20,398 violations after the first, 0 after the
last) with a peak of 28 GB. Its final report stopped in the drop analysis:

::

   [WARNING PSM-0039] Unconnected instance FILLER_0_2893/VSS at location (156.249um, 0.000um).
   ...
   [ERROR PSM-0069] Check connectivity failed on VSS.

All 178 unconnected instances are in the bottom row. The top's core starts
at y = 0 with no margin, so the bottom row's M1 and M2 rails lie on the die
edge, 9 nm of them inside it, and pdngen put no via on them. VDD passes the
same check. The fix is a core margin of half a rail at the floorplan, which
means placing the top again; it was not made in this round. The top's
``flow/scripts/top_final_pre.tcl`` now checks each supply net itself and,
where one fails, leaves the report's own drop analysis out with a message,
so that the report and GDS are written; the sign-off command's grid and IR
checks judge the grid.

The delay chains also gave each buffer and its output net the same name,
which a Verilog netlist cannot hold: the sign-off command's Yosys read
stopped ("Cannot add cell `\csvp_top_delay_0_0' because a signal with the
same name was already created"), Verilator refused the scan shift build,
and the flat timing found the chain nets without parasitics.
``flow/scripts/top_cts_post.tcl`` now names the nets
``csvp_top_delay_net_C_I``, and ``flow/scripts/top_rename_delay_nets.tcl``
renamed the 25 nets of this run's ``6_1_fill.odb`` in place (names only),
before the final report and GDS were written again with ORFS's
``do-6_report`` and ``do-gds``.

The routed top against the partitions' routed views, from
``reports/6_final_timing.rpt``:

::

   stage 6_final
   slow  setup wns    -64.7 ps  tns     -807.8 ps  failing endpoints 28
   slow  hold  wns     -9.4 ps  tns      -24.2 ps  failing endpoints 3
   fast  setup wns    181.5 ps  tns        0.0 ps  failing endpoints 0
   fast  hold  wns     -0.2 ps  tns       -0.2 ps  failing endpoints 2
   cells 76892 (taps included)  cell area 9696.3 um2  macros 51842.6 um2  utilization 72.2%

   u_xbar_rank.u_stage_gate.u_icg/ENA          -64.72
   u_xbar_lookup.u_stage_gate.u_icg/ENA        -60.32
   g_bank[0].u_xbar_compact.u_second_gate.u_icg/ENA  -58.76
   u_config_decode.u_capture_gate.u_icg/ENA    -56.78

The worst setup paths are now the top's own clock-gate enables, and the
hold misses are scan inputs of ``u_xbar_lookup``'s skid buffers, 6 to 9 ps.

``make check-floorplan-csvp STAGE=6_final`` passes all its items on the
routed top: outline, partition places, keep-outs, 972 pins on their planned
sides and layers, both chains (10,515 flops on ``core_clk``, 8 on
``in_clk``), layers M2 to M7 with every third M7 track left to the chip,
and an SLVT share of 7.3%. The routed picture is
``doc/images/csvp_route.png`` (``make image-csvp STAGE=6_final``).

``make scan-shift`` on the final netlists of all three levels passes: 20
of 20 chains shift, 19,561 flops on traced chains, in 182 s.

Flat timing on the routed design
--------------------------------

``make flat-timing`` read each level's final netlist, the partitions' SPEF
from their views and the top's from its final report, linked the top with
five partition instances, and timed both modes at the slow and fast
corners in sta; the top alone was timed with the same script against the
partitions' Liberty views. Its first run failed on 2,271 drivers without
parasitics: 2,246 are the tree builder's dummy loads (``clkload*``), whose
outputs have no net, and 25 were the delay chains of the top, whose nets
shared their buffers' names. The chains were renamed (above), and the
script now leaves a driver with no net out of the count and records how
many (``floating_drivers``), still failing on any other. From
``build/flat_timing/report.txt``:

::

   mode   corner check  flat WNS   flat TNS  fail   top WNS    top TNS  fail delta WNS
   func   slow   setup    -48.23   -2007.76   182    -49.88    -677.35    28     +1.65
   func   slow   hold     -31.82     -69.69     8     -9.39     -24.22     3    -22.43
   func   fast   setup    213.08       0.00     0    183.96       0.00     0    +29.12
   func   fast   hold     -25.38    -277.99    36     -0.18      -0.19     2    -25.20
   shift  slow   setup    685.59       0.00     0    685.58       0.00     0     +0.01
   shift  slow   hold       3.75       0.00     0     23.63       0.00     0    -19.88
   shift  fast   setup    757.43       0.00     0    757.42       0.00     0     +0.01
   shift  fast   hold     -26.80    -260.14    22      3.02       0.00     0    -29.82

The flat setup miss is the banks' own (44 endpoints in each, -48.23 ps, the
bank's sign-off figure); the top's own setup endpoints miss on 6 flat (worst
-32.79 ps, ``u_bank3/u_skid.stall`` into ``u_xbar_rank``'s gate) against 28
alone. Hold is worse flat by 20 to 30 ps: 36 top endpoints miss at the fast
corner in function mode and 22 in shift mode, among them the tokenizer's
lane bytes into ``u_xbar_lookup``'s skid (-4.52 ps). The views hide these:
the partitions' registers are clocked 24 to 32 ps earlier than the top's
tree aimed them, which a view's single insertion figure carries only at
the pin.

Sign-off of the top
-------------------

``make signoff-csvp`` (``SIGNOFF_CORES = 8``) on the routed top, its merged
GDS and the partitions' routed views, 57 minutes: FAIL. Passed: lock,
design, bench, coverage, mutants, exceptions, constrained, sdc, and, for
the first time at this level, gatesim, equiv, rtl, crossings, placement,
routing, antenna, power, drc, corners and parasitics, which leaves their
pending rows with nothing under them. Missed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - size
     - 53,650 cells, buffers and ties aside (limit 45,000)
     - the crossbar's compaction networks (runs/01-first-synthesis.rst)
   * - structure
     - 11 constant outputs, ``m_axis_status_tdata[31:21]``
     - reserved bits of the status word, 0 by the interface; now listed
       under ``[[allow]]`` in ``signoff/csvp.toml`` with that reason, and a
       run of the check alone passes with them listed
   * - macros
     - the bank's LEF differs from the one the layout was made with, on 12
       layers
     - the top's database still holds the placed bank's abstract, read at
       its floorplan; its obstructions stop at y = 0.517 and 47.273 um,
       where the routed bank's reach 0.043 and 47.759 um
   * - lvs
     - one short (``net6961`` to the inside of ``u_bank0``), one open (VSS)
     - a top route in the strip along the bank's edge that the placed
       abstract leaves open; the bottom row's VSS rail
   * - grid, ir
     - 184 VSS pins cut off; VDD drop 14.48% at ``u_bank0`` (limit 2%)
     - the bottom row on the die edge; the VDD figure was not studied in
       this round
   * - slack
     - setup -49.9 ps over 28 endpoints; hold -9.4 ps (SS) and -0.2 ps (FF)
     - the banks' ``bank_stall`` into the crossbar's clock gates, and port
       paths
   * - clocks
     - slew 159.9 ps on 2 pins at TT; port skew 53.6 ps at FF
     - two leaves of ``u_config_decode``; ``u_port_stage.core_port_open[4]``
   * - electrical
     - 19 slews over 320 ps, worst 395.3 ps; ``scan_in[1]`` unbuffered
     - no repair on the routed database
   * - levels
     - tokenizer OPEN, bank FAIL
     - as above

The top's tree is aimed, but the database it was routed on carries the
partitions' placed abstracts. A partition's routed LEF has to replace the
placed one in the top's database before the top's global routing, or the
top has to be floorplanned again on the routed LEFs; the same rebuild can
give the core a bottom margin for the VSS rail. Neither was done in this
round.

Hand-off views of all three levels were written (``make views-csvp`` and
``make handoff``): GDS, abstract LEF, Liberty and SPEF at SS, TT and FF,
netlist and SDC of each level in ``build/handoff/``. The kit has one
extraction rule set, so each level's SPEF is the same at every corner.

Congestion
----------

Final congestion reports of the three global routes kept
(``logs/5_1_grt.log``; resource after the layer reserve, demand, usage and
overflow as H / V / total):

::

   tokenizer (25% reserve)              bank (20% reserve)
   M2  175458   52800  30.09%  0/0/0    M2  260048  133704  51.42%  0/0/0
   M3  260146  110697  42.55%  0/0/0    M3  336942  170206  50.51%  0/0/0
   M4  197989   19469   9.83%  0/0/0    M4  261154   93691  35.88%  0/0/0
   M5  201763   33274  16.49%  0/0/0    M5  256199   50262  19.62%  0/0/0
   M6  135576    2955   2.18%  0/0/0    M6  199188   62324  31.29%  0/0/0

   top (25% reserve, every third M7 track left to the chip)
   M2  884627  357462  40.41%  0/0/0
   M3 1181714  449160  38.01%  0/0/0
   M4  902979  197312  21.85%  0/0/0
   M5  866968   67963   7.84%  0/0/0
   M6  555493   11598   2.09%  0/0/0
   M7  364381    1203   0.33%  0/0/0

The bank is the densest level, with M2 and M3 half used; its 25% run had 8
gcells over by one track (above).

Outlines at 52% on the routed databases
---------------------------------------

The plan's 52% utilization, applied to the routed cell area with taps and
the register files (stage reports at ``6_final``), at each partition's
present height:

::

   level        cells+taps  macros   core at 52%   core now           die at 52%        die now
   tokenizer     3,596.4     936.3    8,716.7 um2   40.662 x 202.5     44.13 x 203.58    41.742 x 203.58
   bank          4,698.7   1,123.6   11,196.7 um2   225.666 x 46.71    240.78 x 47.79    226.746 x 47.79

The top's die in this round is 406.512 x 209.79 um (the sixth placement,
``make check-floorplan-csvp STAGE=6_final``). At these partition outlines it
would grow by 16.4 um in x unless the spine, 125.9 um wide, gives it up.
