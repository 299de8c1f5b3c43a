Drain and M7 grid round
=======================

This round mends the bank's drain scheduler, which lost rate where one write
group takes 8 bytes a chunk, and moves the top's M7 power straps off the
tracks that the chip keeps. Both change what is laid out, so every level of
both revisions is built again from a clean checkout (``make signoff``).

Drain rate
----------

A load of 4,000 one-record beats, each record of 16 fields of 8, 1, 1, 1, 3,
1, 1, 1, 3, 2, 2, 2, 2, 2, 1 and 1 bytes, gives bank 0 16 bytes a chunk, 8 of
them in column 0, with no write conflict. At the specified clocks
``s_axis_tready`` fell with a beat waiting in 351 ``in_clk`` cycles, and with
``core_clk`` at 2.0 ns the engine took 79.90% of a chunk a cycle. One lane
reads one memory at 8 bytes a cycle, so column 0's memory must be read in
every cycle, but both lanes took the light columns 4, 8 and 12 in turn, as
the plain cyclic order asks, memory 0 went unread for 8 cycles at a time, and
column 0's buffer filled and held the pass.

Commit ``0ad6551`` gives a ready buffer that holds two or more whole blocks
the first turn, in cyclic order among such buffers, and the cyclic order
alone only where no buffer holds a second block (Interface, section Write
groups). The bench's cases ``drain_ready`` and ``drain_rate`` (commit
``705d000``, Verification document, section Drain rate) fail on the drain
of ``341c5d4`` and pass on ``0ad6551`` in both revisions:

.. list-table::
   :header-rows: 1

   * - case, window
     - ``341c5d4``
     - ``0ad6551``
   * - ``drain_ready``, waits with a beat offered
     - 351 ``in_clk`` cycles
     - 0
   * - ``drain_rate``, the load above
     - 79.90%
     - 100.00%
   * - columns 0 and 16 at 4 and 4, 5 and 3, 7 and 1 bytes
     - 80.00%, 79.01%, 80.00%
     - 100.00% each
   * - columns 0, 4 and 8 at 5, 4 and 4 bytes
     - 96.85%
     - 100.00%

The conflict run keeps ``conflict_rate_pct`` 80 in the base revision and 100
in the ECO revision, and the ECO order cases keep their block orders.

M7 grid
-------

The top's M7 straps were 0.544 um wide, a VDD and VSS pair every 10.8 um,
each over 2 or 3 of the chip's tracks (x = 0.144 um plus multiples of
0.192 um). M7 allows only the widths of its width table, and the next width
above the minimum, 0.16 um, would cover a chip track, so each strap is now
one minimum-width wire on one of the top's own tracks, VDD 0.064 um and VSS
0.128 um past a chip track (commit ``a2115dc``). The floorplan check now
counts every M7 shape of a power or ground net that a wire on a chip track
would touch or come closer to than the minimum spacing.

The pitch was chosen on a trial top in the project's own build folder: the
partitions' placed abstracts of the release build's first start, the top
synthesized and placed on them at commit ``a2115dc``, its grid taken up and
built again for each pitch (a scratch script outside the repository), and
``scripts/top_ir/top_ir.py`` run with the last release run's powers (tokenizer
40.48 mW, bank 47.12 mW, the top's own 26.35 mW shared equally over its
cells). These trials had the straps 0.54 um west of their tracks, the error
that the next paragraph describes, except the last row:

.. list-table::
   :header-rows: 1

   * - M7 grid
     - VDD drop
     - VSS drop
   * - 0.544 um straps every 10.8 um (before)
     - 1.75%
     - 1.49%
   * - single wires, a pair every 1.536 um
     - 1.76%
     - 2.02% (fails)
   * - every 1.152 um
     - 1.67%
     - 1.79%
   * - every 0.768 um
     - 1.62%
     - 1.53%
   * - every 0.768 um, on the top's tracks (as built)
     - 1.56%
     - 1.51%

The old grid's figures are within 0.05 points of the release run's own
(1.80% and 1.49%), so the trial stands in for a routed top. VSS is worst
along the south edge, 7 um from its first M8 strap, where its current runs
along M7. The top's signals used 0.17% of M7 in a global route of the same
top (665 of 381,542 units), so a quarter of its M7 tracks costs no routing,
and the grid takes a pair every 0.768 um (commit ``06fd757``).

The floorplan check caught an error on that top: the offset subtracted the
partitions' core margin, but the top's core starts at the die's west edge,
and the check read ``FAIL routing: M7 free tracks, special nets: 33632
shapes of VSS on or beside the chip's tracks, e.g. VSS x = 50.788 to 50.820
um``. With the offset mended (commit ``1362681``) the same top passes it,
and ``make check-floorplan-bad-csvp`` fails the check on its drawn strap
alone (``1 shapes of VDD on or beside the chip's tracks, e.g. VDD x =
216.704 to 216.736 um``).

Register files' clock
---------------------

The release build's first start, at commit ``0ad6551``, stopped in the
bank's clock tree:

::

   [INFO RSZ-0046] Found 3583 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6564 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

All eight register-file clock pins had taken one tap at 272.6 ps, the
registers' mean (413.5 ps) less the fixed 140 ps estimate of trunk and
buffer, but from that tap's driver the trunk reached the macros in 145 to
175 ps, so they were clocked at 418.0 to 448.0 ps. Stopped before repair,
the same tree showed where the hold misses were, against the 16 ps margin:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - total (ns)
     - worst (ps)
   * - register-file inputs
     - 507
     - -22.4
     - -97.8
   * - scan inputs
     - 654
     - -10.3
     - -76.3
   * - data inputs
     - 263
     - -5.6
     - -62.5

The register files' 50 ps hold and their late clock made most of it. The
same check on the bank of ``341c5d4``, placed in a scratch clone, clocked the
register files 35 ps early and repaired hold with 3,162 buffers. Commit
``ef1d085`` times each set of trunk and buffers once placed, fits the delay as
a constant plus a term per um from the tap's driver, and picks the taps again
while a pin is more than 10 ps off the mean, for three sets at most, keeping
the best. On the same placement:

::

   Clock tree: register files aimed in round 1, at most 34.8 ps off the mean
   Clock tree: trunk and buffer fitted at 124.6 ps and 0.375 ps a um
   Clock tree: register files aimed in round 2, at most 58.4 ps off the mean
   Clock tree: trunk and buffer fitted at 67.5 ps and 0.774 ps a um
   Clock tree: register files aimed in round 3, at most 28.5 ps off the mean
   [INFO RSZ-0032] Inserted 1692 hold buffers.
   Timing after 4_1_cts: slow  setup wns      0.1 ps  tns        0.0 ps  failing endpoints 0
   Timing after 4_1_cts: slow  hold  wns     18.5 ps  tns        0.0 ps  failing endpoints 0
   Timing after 4_1_cts: fast  hold  wns     14.5 ps  tns        0.0 ps  failing endpoints 0

The aim does not converge in three sets, because a new tap moves the trunk
and with it the wire to every macro, but the best set halves the hold
repair. The tokenizer's sets read 61.9, 55.2 and 35.0 ps off, and its repair
took 164 hold buffers.

Release build
-------------

``make signoff`` in a clean clone, started at commit ``0ad6551`` at 04:24
UTC on 26 December; the bank's build step failed after 1,030 s on the clock
tree above, and the run was stopped by hand at 05:39 with the tokenizer in
detailed routing. Taken up at commit ``06fd757`` at 05:40 UTC, where both
partitions restarted from their clock trees, and moved to ``1362681`` before
the top began.

Tokenizer
~~~~~~~~~

Clock tree to GDS with 0 router violations in the log and the report. Its
register files read 61.9, 55.2 and 35.0 ps off the mean over the three
sets, and the hold repair after the tree took 164 buffers. Final report:
setup +15.5 ps at SS, hold +5.7 ps at SS and +9.8 ps at FF, utilization
51.3%, SLVT 6.3%. Both sign-off runs, at three threads beside the bank's
route:

::

   SIGNOFF PASS csvp_tokenizer-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csvp_tokenizer-eco: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

::

   setup   +15.5 ps at SS       hold   +5.7 ps at SS, +8.6 ps at FF
   clocks  port skew 36.5 ps, clock-pin slew 33.9 ps
   ir      0.75%                power  40.53 mW     utilization 51.27%
   routing 0 router violations; drc passed
   bench   chunk_rate_pct 100, conflict_rate_pct 80; lines and branches 100%
   mutants 30 of 30, control 19 of 20

(1,105 s and 1,156 s). The runs' rows of ``runs/signoff.csv`` are committed.

Bank
~~~~

The clock tree as in section "Register files' clock" (1,692 hold buffers),
global routing with no overflow (34.3% of the resources, setup +0.1 ps at
SS, hold -0.1 ps at FF on one endpoint), and detailed routing from 20,767
markers to 0 in 12 iterations, in the log and in the router's report. The
final report before repair: setup -46.6 ps at SS on 226 endpoints, hold
-5.1 ps at FF on one. The repair passes on the routed database:

.. list-table::
   :header-rows: 1

   * - pass
     - changed cells, nets routed again
     - markers, first iteration to last
     - setup at SS after the pass
     - hold
   * - 1
     - 372 (one slow net split, 20 of 40 loads), 812
     - 7,069 to 0
     - -24.2 ps, 9 endpoints
     - +27.6 ps SS, +12.6 ps FF
   * - 2
     - 34, 73
     - 828 to 0
     - -20.4 ps, 3 endpoints
     - +27.5 ps SS, +15.7 ps FF
   * - 3
     - 3 (3 resized, 1 pin swap), 6
     - 389 to 0
     - -14.8 ps, 1 endpoint
     - +27.6 ps SS, +16.0 ps FF

Each pass met setup in its own view with its 15 ps margin (the third read
+15.2 ps) and lost it again once routed. The last path is the one of the
release run: ``g_packer[0].u_packer.first_count[3]`` to the enable of
``u_pass_gate.u_icg_clone_5`` through 24 cells, 6 of them wire buffers
and one a hold buffer from the tree's repair (32.2 ps). Its launch clock
arrives at 485.7 ps, 72 ps after the registers' mean, behind the packer's
clock gate and three levels of its gated tree, while the pass gate's clone
is clocked at 339.3 ps, so the path loses 146 ps to the tree. After the
third pass: utilization 52.2%, SLVT 14.5%, no slew or capacitance
violation. No pass marker held a violation, so no extra pass ran, and the
views were written at 09:15 UTC. The bank's sign-off run and the top began
then.

Top
~~~

Began at 09:14 UTC on the bank's views of its third pass, at ten threads,
beside the bank's sign-off run. With the new M7 grid it reached global
routing in 30 minutes:

::

   Timing after 4_1_cts: slow  setup wns      0.9 ps  tns        0.0 ps  failing endpoints 0
   Timing after 4_1_cts: fast  hold  wns      9.8 ps  tns        0.0 ps  failing endpoints 0
   Size after 4_1_cts: cells 71410 (taps included)  cell area 9283.8 um2  macros 56960.0 um2  utilization 72.9%
   Timing after 5_1_grt: slow  setup wns      0.4 ps  tns        0.0 ps  failing endpoints 0
   Timing after 5_1_grt: slow  hold  wns     12.9 ps  tns        0.0 ps  failing endpoints 0
   Timing after 5_1_grt: fast  hold  wns      9.3 ps  tns        0.0 ps  failing endpoints 0

Global routing ended with no overflow on any layer, with M7 at 0.12% of
its resources (399 of 344,572) beside the grid. The build was stopped at
09:44 UTC in the top's detailed routing.

What failed or went unchecked
-----------------------------

- The bank misses setup by 14.8 ps at SS after its three repair passes (sign-off FAIL on slack alone), on
  the pass gate's enable, whose launching registers sit 72 ps late behind
  the packer's gated tree. Each pass met it in its own view and lost it
  once routed. No fix was written in this round.
- The ECO stage stopped at its start on the new base bank (above). The
  top, both tops' sign-off runs, the own checks on the routed design and
  the hand-off did not finish in this round, so the drop check and the floorplan check with the new grid
  have run on a trial top only (placed, with the last release run's
  powers), not on a routed one.
- The register files' aim does not converge in its three sets (best 28.5 ps
  off in the bank, 35.0 ps in the tokenizer).
- The scratch script that rebuilt the trial top's grid for each pitch is
  outside the repository, as are the abstracts and the trial top, which
  were made by hand in the project's build folder from the release build's
  placed partitions.
- CI of commit ``c68939b`` passed in 818 s beside the release build; the
  first CI of the round, at ``5111a5d``, passed in 1,180 s beside both
  partitions' detailed routes.

Bank sign-off and ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-csvp_bank`` on the bank of the third pass (three threads,
1,428 s):

::

   FAIL  slack        35 of 36 items passed, 836 s
           fail setup/func/SS: -0.014772 ns (at least 0), g_packer[0].u_packer.first_count[3]$_SDFFE_PP0P_/QN to u_pass_gate.u_icg_clone_5/ENA; 1 of 8628 endpoints miss, by 0.01477 ns in all
   SIGNOFF FAIL csvp_bank-base (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: hold +16.0 ps at FF and +27.6 ps at SS, port skew
21.0 ps, clock-pin slew 47.4 ps, drop 0.80%, 47.12 mW, utilization 52.20%,
0 router violations, DRC and LVS clean, bench, gate simulation, coverage
100% and mutants 29 of 30 and 18 of 20. Its rows of ``runs/signoff.csv``
are not committed.

The ECO bank's step then stopped after 100 s, at the start of the ECO stage:

::

   RuntimeError: ECO logic: no net for !file_end in the base netlist

``flow/scripts/eco_logic.py`` builds the patch from nets of the base netlist
that compute each of its terms, found by simulation, and makes only their
complements itself. The new synthesis of the bank has no net that computes
the term ``file_end`` or its complement, so the stage must build that term
from its registers. This was not written in this round.
