Runs
====

Each run that decided something has a record beside this table. Timing is at
the slow corner in ps, with ideal clocks up to placement and the built tree
after it. Overflow and DRC are empty where the
run stopped before global routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold misses
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - all
     - synthesis
     -
     -
     -
     -
     -
     - 30,018 cells of the engine
     - 01-first-synthesis.rst
   * - bank 1
     - ``csvp_bank``
     - detailed placement
     - -207.5
     - -535,386
     -
     -
     -
     - 5,341 at 51%
     - 03-placement.rst
   * - bank 2
     - ``csvp_bank``
     - detailed placement
     - -132.1
     - -247
     -
     -
     -
     - 5,341 at 51%
     - 03-placement.rst
   * - bank 3
     - ``csvp_bank``
     - detailed placement
     - -89.0
     - -92
     - 152
     -
     -
     - 5,341 at 51%
     - 03-placement.rst
   * - bank 4
     - ``csvp_bank``
     - detailed placement
     - -11.2
     - 0
     - 162
     -
     -
     - 5,341 at 51%
     - 03-placement.rst
   * - tokenizer 1
     - ``csvp_tokenizer``
     - detailed placement
     - -58.6
     - -160
     -
     -
     -
     - 4,161 at 51%
     - 03-placement.rst
   * - top 1
     - ``csvp``
     - detailed placement
     - -1,164 (partition views)
     - -860,207,000
     - 2,037
     -
     -
     - 60,979 at 78%
     - 03-placement.rst
   * - top 2
     - ``csvp``
     - detailed placement
     - -256.8
     - -1,633
     - 0
     -
     -
     - 60,973 at 78%
     - 03-placement.rst
   * - top 3
     - ``csvp``
     - detailed placement, two global-route rounds
     - -119.3
     - -695
     -
     - 104,000
     -
     - spine at 34.3%
     - 03-placement.rst
   * - bank mutants
     - ``csvp_bank``
     - function
     -
     -
     -
     -
     -
     -
     - 02-bank-yosys-read.rst
   * - tokenizer 2
     - ``csvp_tokenizer``
     - detailed placement
     - -14.9
     - -15
     -
     -
     -
     - 4,107 at 48%
     - 05-placed-timing-and-wiring.rst
   * - bank 5
     - ``csvp_bank``
     - detailed placement
     - +27.2
     - 0
     -
     -
     -
     - 5,307 at 50%
     - 05-placed-timing-and-wiring.rst
   * - top 4
     - ``csvp``
     - detailed placement, global route
     - -16.5
     - -78
     -
     - 162,034
     -
     - spine at 34%
     - 05-placed-timing-and-wiring.rst
   * - top fence
     - ``csvp``
     - detailed placement, global route
     - -54.8
     - -247
     -
     - 146,982
     -
     - spine at 34%
     - 05-placed-timing-and-wiring.rst
   * - tokenizer 3
     - ``csvp_tokenizer``
     - detailed placement
     - +66.0
     - 0
     -
     -
     -
     - 3,960 at 48.1%
     - 05-placed-timing-and-wiring.rst
   * - bank 6
     - ``csvp_bank``
     - detailed placement
     - +27.3
     - 0
     -
     -
     -
     - 5,307 at 50.3%
     - 05-placed-timing-and-wiring.rst
   * - top 5
     - ``csvp``
     - detailed placement, global route
     - -49.0
     - -181
     -
     - 3,289
     -
     - spine at 32.2%
     - 05-placed-timing-and-wiring.rst
   * - bank back end 1
     - ``csvp_bank``
     - routed, whole sign-off run
     - -46.7
     - -2,661
     - 3
     - 0
     - 0
     - 4,794 at 56.7%
     - 04-partitions-to-gds.rst
   * - tokenizer back end 1
     - ``csvp_tokenizer``
     - clock tree; global route did not converge
     - +1.8
     - 0
     - 0
     - over 159,000
     -
     - 54.3%
     - 04-partitions-to-gds.rst
   * - tokenizer back end 2
     - ``csvp_tokenizer``
     - routed, whole sign-off run
     - +31.7
     - 0
     - 0
     - 0
     - 0
     - 3,574 at 54.8%
     - 04-partitions-to-gds.rst
   * - bank back end 2
     - ``csvp_bank``
     - global route; late clock branches
     - -30.9
     - -288
     - 70
     - 0
     -
     - 4,796 at 56.2%
     - 04-partitions-to-gds.rst
   * - top 6
     - ``csvp``
     - detailed placement, global route
     - +41.9
     - 0
     -
     - 4
     -
     - spine at 32.2%
     - 06-top-to-gds.rst
   * - top 6, tree by cts_post.tcl
     - ``csvp``
     - global route
     - -82.1
     - -754
     - 0
     - 0
     -
     - 72.1% of the die
     - 06-top-to-gds.rst
   * - top 6, partitions' clock pins aimed
     - ``csvp``
     - global route
     - -0.9
     - -1
     - 0
     - 0
     -
     - 72.0% of the die
     - 06-top-to-gds.rst
   * - tokenizer back end 3
     - ``csvp_tokenizer``
     - routed, whole sign-off run
     - +31.1
     - 0
     - 0
     - 0
     - 0
     - 3,514 at 55.0%
     - 07-third-round.rst
   * - bank back end 3
     - ``csvp_bank``
     - routed, whole sign-off run
     - -48.2
     - -465
     - 0
     - 0
     - 0
     - 4,644 at 55.2%
     - 07-third-round.rst
   * - top 7, partitions' early views, clock lines
     - ``csvp``
     - global route
     - -67.1
     - -972
     - 3
     - 0
     -
     - 72.2% of the die
     - 07-third-round.rst
   * - top 7, routed
     - ``csvp``
     - routed, GDS merged, whole sign-off run
     - -49.9
     - -688
     - 3
     - 0
     - 0
     - 72.2% of the die
     - 07-third-round.rst
   * - tokenizer back end 4, from an empty build folder
     - ``csvp_tokenizer``
     - routed, whole sign-off run
     - +16.8
     - 0
     - 0
     - 0
     - 0
     - 3,655 at 55.8%
     - 08-fourth-round.rst
   * - bank back end 4, from an empty build folder
     - ``csvp_bank``
     - routed, whole sign-off run
     - -52.3
     - -2,813
     - 4
     - 0
     - 0
     - 4,802 at 56.2%
     - 08-fourth-round.rst
   * - bank back end 4, repair on the routed database
     - ``csvp_bank``
     - repair done; detailed route stopped on DRT-1231, fallback stopped unfinished
     - -2.2 (before routing)
     -
     -
     -
     -
     -
     - 08-fourth-round.rst
   * - top 8, on the partitions' routed abstracts
     - ``csvp``
     - global route
     - -75.5
     - -246
     - 0
     - 0
     -
     - 72.6% of the die
     - 08-fourth-round.rst
   * - tokenizer back end 5, cloned-gate flow
     - ``csvp_tokenizer``
     - GDS, sign-off PASS
     - +18.5
     - 0
     - 0
     - 0
     - 0
     - 57.0% utilization
     - 09-fifth-round.rst
   * - bank back end 5, cloned-gate flow
     - ``csvp_bank``
     - GDS
     - -56.9
     - -2,865
     - 0
     - 0
     - 0
     - 57.0% utilization
     - 09-fifth-round.rst
   * - bank back end 5, repair on the routed database
     - ``csvp_bank``
     - routed clean; placement check failed (16 overlaps), not written
     - +5.1 (before routing)
     -
     -
     -
     - 0
     -
     - 09-fifth-round.rst
   * - top trial trees 1 to 4, fourth round's views
     - ``csvp``
     - clock tree
     - -21.8 (trial 4)
     - -79 (trial 4)
     - 0
     -
     -
     - 72.2% of the die
     - 09-fifth-round.rst
   * - bank repair, first pass (kept)
     - ``csvp_bank``
     - routed, repaired on the routed database
     - -16.3 (final report); sign-off -15.0 (stall output), -3.4 inside
     - -32.3
     - 0
     -
     - 0
     - 57.2%
     - 10-sixth-round.rst
   * - bank repair, second pass (set aside)
     - ``csvp_bank``
     - routed, repaired again
     - -8.7 (final report)
     - -16.2
     - 0
     -
     - 590 router violations
     - 57.2%
     - 10-sixth-round.rst
   * - top 6, tree to GDS and sign-off
     - ``csvp``
     - routed, GDS, sign-off FAIL
     - -5.8 (sign-off)
     - -14.4
     - 12 at FF (-4.2)
     - 0
     - 0 router violations; drc passed
     - 72.3% of the core
     - 10-sixth-round.rst
   * - tokenizer 7, make signoff at 52%
     - ``csvp_tokenizer``
     - routed, GDS, sign-off PASS
     - +16.3 (sign-off)
     - 0
     - 0
     - 0
     - 0 router violations; drc passed
     - 51.4%
     - 11-seventh-round.rst
   * - bank 7, make signoff at 52%, with one repair pass
     - ``csvp_bank``
     - routed, repaired on the routed database, sign-off OPEN
     - -50.1 (routed), -34.5 (after the repair; sign-off)
     - -224.8
     - 0
     - 0
     - 0 router violations; drc passed
     - 51.6%
     - 11-seventh-round.rst
   * - top 7, first build (set aside: four clock buffers' inputs unrouted)
     - ``csvp``
     - routed, final report
     - -29.2
     - -205.0
     - 9 at FF (-13.3)
     - 0
     - 0 router violations
     - 73.1% of the core
     - 11-seventh-round.rst
   * - top 7, rebuilt from its tree
     - ``csvp``
     - routed, GDS, sign-off FAIL
     - -24.8 (sign-off)
     - -165.1
     - 11 at FF (-8.1)
     - 0
     - 0 router violations; drc and lvs passed
     - 73.1% of the core
     - 11-seventh-round.rst
   * - tokenizer 8, make signoff as one
     - ``csvp_tokenizer``
     - routed, GDS, sign-off PASS
     - +16.3 (sign-off)
     - 0
     - 0
     - 0
     - 0 router violations; drc passed
     - 51.4%
     - 12-eighth-round.rst
   * - bank 8, make signoff as one, with one repair pass
     - ``csvp_bank``
     - routed, repaired on the routed database, sign-off OPEN
     - -50.1 (routed), -27.4 (after the repair; sign-off)
     - -131.1
     - 0
     - 0
     - 0 router violations; drc passed
     - 51.6%
     - 12-eighth-round.rst
   * - bank 8, second repair pass (probe, not released)
     - ``csvp_bank``
     - repaired again on the routed database, slack and clocks only
     - -1.5 (sign-off, slack only)
     - -1.9
     - 0
     -
     - 0 router violations
     - 51.6%
     - 12-eighth-round.rst
   * - top 8, make signoff as one, denser M8 and M9 grid
     - ``csvp``
     - routed, GDS, sign-off FAIL (only on a stale pending row)
     - +9.8 (sign-off)
     - 0
     - 0
     - 0
     - 0 router violations; drc and lvs passed
     - 72.9% of the core
     - 12-eighth-round.rst
   * - bank 9, second repair pass (15 ps margin)
     - ``csvp_bank``
     - repaired again on the routed database, sign-off FAIL on its rows (slack open)
     - -6.1 (sign-off)
     - -15.7
     - 0
     - 0
     - 0 router violations
     - 51.6%
     - 13-ninth-round.rst
   * - bank 9, third repair pass
     - ``csvp_bank``
     - repaired again on the routed database, sign-off PASS
     - +3.6 (sign-off)
     - 0
     - 0
     - 0
     - 0 router violations; drc passed
     - 51.65%
     - 13-ninth-round.rst
   * - top 9, two repair passes on the routed database
     - ``csvp``
     - repaired twice, bump pins moved, sign-off FAIL on an emptied row (open: size, ir, slack, clocks, record)
     - +11.2 (sign-off)
     - 0
     - 3 at FF (-6.9 ps)
     - 0
     - 0 at sign-off (the repair's log: 249, 641 after the first pass); drc and lvs passed
     - 72.9% of the core (eighth round)
     - 13-ninth-round.rst
   * - top 10, third repair pass (chain aim)
     - ``csvp``
     - repaired on the routed database, sign-off FAIL on two emptied rows (open: size, ir, record)
     - +1.5 (sign-off)
     - 0
     - 0 (+8.4 ps)
     - 0
     - 0 router violations; drc and lvs passed
     - 73.0% of the core
     - 14-tenth-round.rst
   * - closure run, first part (``make signoff`` at ``980abd2``, taken up at ``6949e7a``)
     - ``csvp_tokenizer``
     - routed, SIGNOFF PASS (28 checks)
     - +16.3 (sign-off)
     - 0
     - 0 (+8.0 ps)
     - 0
     - 0 router violations; drc passed
     - 51.4%
     - 15-closure-run.rst
   * - closure run, first part
     - ``csvp_bank``
     - routed, repaired three times on the routed database, sign-off FAIL on port skew (66.9 ps)
     - +9.8 (sign-off)
     - 0
     - 0 (+15.7 ps at FF)
     - 0
     - 0 after the second pass (1,924 in the router's report after the first)
     - 51.83%
     - 15-closure-run.rst
   * - closure run, second part (taken up at ``4c7f88e``, stopped in the top's route)
     - ``csvp_bank``
     - three passes again with the aim of ``d146f88``, sign-off FAIL on one net's slew at FF (321.3 ps against 320)
     - +10.4 (sign-off)
     - 0
     - 0 (+15.9 ps at FF)
     - 0
     - 0 after the second and third passes (1,500 in the router's report after the first)
     - 51.92%
     - 15-closure-run.rst
   * - ECO trial on the ninth round's bank
     - ``csvp_bank`` (ECO)
     - ECO stage routed, one repair pass, sign-off FAIL on record alone; 174 cells added, 13 moved
     - +8.4 (sign-off)
     - 0
     - 0 (+15.9 ps at FF)
     - 0
     - 0
     - 51.7%
     - 16-eco-trial.rst
   * - release run, first start (``make signoff`` at ``a858ac4``)
     - ``csvp_tokenizer``
     - routed, SIGNOFF PASS in both revisions (28 checks base, 27 and the record row ECO)
     - +16.3 (sign-off)
     - 0
     - 0 (+8.0 ps)
     - 0
     - 0 router violations
     - 51.4%
     - 17-release-run.rst
   * - release run, first start
     - ``csvp_bank``
     - routed, two repair passes on the routed database, stopped in the third
     - -2.9 (flow, after the second pass)
     - -11.4
     - 0 (+0.2 ps at FF, flow)
     - 0
     - 0 after the second pass
     -
     - 17-release-run.rst
   * - release run, third start (at ``e2233fb``)
     - ``csvp_bank``
     - fourth repair pass, SIGNOFF PASS (27 checks)
     - +9.2 (sign-off)
     - 0
     - 0 (+15.9 ps at FF)
     - 0
     - 0
     - 51.9%
     - 17-release-run.rst
   * - release run, third start
     - ``csvp``
     - routed, two repair passes, SIGNOFF FAIL on port skew at FF (45.0 ps against 44.45), drop row open
     - +15.1 (sign-off)
     - 0
     - 0 (+9.8 ps at FF)
     - 0
     - 0
     - 73.1% of the core
     - 17-release-run.rst
   * - release run, third start
     - ``csvp_bank`` (ECO)
     - ECO stage and one repair, SIGNOFF PASS (28 checks); 182 cells added, 14 moved
     - +13.3 (sign-off)
     - 0
     - 0 (+16.0 ps at FF)
     - 0
     - 0
     - 52.0%
     - 17-release-run.rst
   * - release run, third start
     - ``csvp`` (ECO)
     - the base top's layout with the ECO bank, SIGNOFF FAIL on port skew at FF and the drop row
     - +15.1 (sign-off)
     - 0
     - 0 (+9.8 ps at FF)
     - 0
     - 0
     - 73.1% of the core
     - 17-release-run.rst
   * - drain and grid round, release build's first start (at ``0ad6551``)
     - ``csvp_bank``
     - clock tree, stopped at the hold repair's buffer limit (RSZ-0060, 6,564 buffers)
     -
     -
     - 3,583 before repair (-97.8 ps)
     -
     -
     -
     - 18-drain-and-grid.rst
   * - drain and grid round, trial top (at ``a2115dc``, placed abstracts)
     - ``csvp``
     - global route with the single-wire M7 grid; drop check per M7 pitch
     -
     -
     -
     - 0 (M7 0.17% used)
     -
     -
     - 18-drain-and-grid.rst
   * - drain and grid round, release build (at ``1362681``)
     - ``csvp_tokenizer``, base and ECO
     - routed, SIGNOFF PASS (27 checks each)
     - +15.5 (sign-off)
     - 0
     - 0 (+5.7 ps at SS, +8.6 ps at FF)
     - 0
     - 0
     - 51.3%
     - 18-drain-and-grid.rst
   * - drain and grid round, release build (at ``1362681``)
     - ``csvp_bank``
     - routed, three repair passes (-46.6, -24.2, -20.4, -14.8 ps)
     - -14.8 (flow, after the third pass)
     - -14.8
     - 0 (+16.0 ps at FF)
     - 0
     - 0
     - 52.2%
     - 18-drain-and-grid.rst
