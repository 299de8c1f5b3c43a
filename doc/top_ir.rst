Static drop of the top's grid with the partitions' current spread
===================================================================

Why the project has its own check
---------------------------------

The sign-off command's ``ir`` check solves the top's grid with each hardened
partition's power (the power of the partition's own sign-off run) on the
partition's instance. The solver then feeds that current into the top's
grid at the nodes of one column at the partition's centre. In the third
back-end round, every M6 segment that carried a bank's current to an M7
strap ran from x = 287.037 um, the bank's centre, and the worst drop,
101 mV (14.48% of 0.7 V), sat at ``u_bank0`` (287.037, 185.037). In the
partition, the same current leaves its cells all over its 226 x 48 um and
reaches the top's grid through every via between the partition's M6 straps
and the top's M7 straps above it, about 190 of them for each rail of each
bank. The command's figure at the top is therefore that of a load the design
does not have, and the item stays open in ``signoff/pending`` with a reason
that starts with 'tool:'. This check stands in for it.

The command's own voltage and current files show this on the release
run's top (``python3 scripts/top_ir/tool_files.py --ir`` on the ``ir``
folder of its sign-off run, run record "Release run"). The voltage file
holds a single node for each partition, on M6 at the partition's centre
column, and the worst node of either rail is the one of ``u_bank3``: VDD
drops 49.6 mV (7.09%) at (302.211, 25.197) um and VSS 45.0 mV (6.43%) at
(302.211, 24.813) um, where x = 302.211 um is the bank's centre. The other
banks' nodes drop 46.8 to 47.5 mV on VDD at the same x, and the
tokenizer's, at (28.890, 103.497) um, 9.4 mV. The two M6 segments that
meet a bank's node carry 7.2 to 9.5 mA, so each bank's whole current
enters the top's grid there.

.. list-table::
   :header-rows: 1

   * - partition
     - fed at (um)
     - VDD drop
     - VSS drop
   * - ``u_tokenizer``
     - (28.890, 103.497)
     - 9.4 mV
     - 12.0 mV
   * - ``u_bank0``
     - (302.211, 187.197)
     - 47.5 mV
     - 40.3 mV
   * - ``u_bank1``
     - (302.211, 133.197)
     - 46.8 mV
     - 39.0 mV
   * - ``u_bank2``
     - (302.211, 79.197)
     - 47.0 mV
     - 39.9 mV
   * - ``u_bank3``
     - (302.211, 25.197)
     - 49.6 mV
     - 45.0 mV

On the same top this check, with each partition's power spread over its
vias, finds its worst VDD drop, 1.80% (12.56 mV), at (424.3, 3.6) um in
the east channel, and its worst VSS drop, 1.49%, at (380.0, 3.2) um. Its
lumped run, which puts each partition's power on the partition's instance
as the command does, gives 49.58 mV (7.08%) at ``u_bank3``
(302.211, 25.197) um, the command's own figure and place. The tenth
round's top read the same figures.

What it does
------------

``make top-ir`` runs ``scripts/top_ir/top_ir.py`` on the top's
``results/6_final.odb``, for VDD and for VSS, each twice, in OpenROAD's
``analyze_power_grid``:

- **spread**, the check: each partition's power is shared out equally over
  the top's M6-M7 vias of that rail inside the partition's outline. Each via
  gets a small load instance with a pin on M6 under it, made for the run in
  a scratch database (``loads.odb``), and the partition's instance gets no
  power of its own.
- **lumped**, for comparison: the partition's power stays on its instance,
  as in the sign-off command's run.

Instance powers of the top's own cells are the sign-off run's
(``build/signoff/csvp-VARIANT/power/instances.tsv``), and each partition's
power is ``power_mw`` of its own sign-off run, as the command itself takes
it. The supply is the one in the sign-off run's own drop script (0.7 V).
Sheet resistances are the kit's, with M8 and M9, which the kit leaves at
zero, given M7's 0.401 ohm a square. The sources are the top's supply pins
on M9, one under each bump site. The grid generator also leaves pins where
the rails and straps meet the die's edge (on the seventh round's top, VSS
had 778 on M1, 778 on M2, 78 on M6 and 24 on M8 beside its 32 bump pins),
and the solver takes every pin of a net as an ideal source. Until the
eighth round the check left them in, so the die's east and west edges were
fed as if they had bumps. The solve now removes every pin with a shape off
M9 in its scratch database and writes how many bump pins it kept and which
pins it left out (``result_MODE.txt``). The check passes when the worst drop of
both spread runs is within the top's limit (``ir_drop_pct``, 2%). A missing
input, an unparsed line, a solver run that stops or writes no voltages, a
net without a pin on M9, or a partition with no via above it fails it.

The check has two limits. Equal shares over the vias stand for the partition's
own distribution, which in a bank is weighted towards its four register files,
and the partition's own drop (0.63% and 0.94% in the bank, 0.75% and 0.72% in
the tokenizer in the third round, from their own sign-off runs) is not added
to the top's figure.

Seen to fail
------------

``make top-ir-bad`` runs the same check with every partition's power taken
twenty times, and passes only if the check then fails on the drop (its
``report.json`` says FAIL with scale 20).

Results
-------

On the third round's routed top (its ``results/6_final.odb``, with the
third round's sign-off figures), the lumped VDD run gave 101 mV at ``u_bank0``
(287.037, 185.037), the sign-off command's own figure to the millivolt,
and the spread run 39.1 mV (5.59%) over the north edge of bank 0, at
(208.256, 206.637). With one M8 strap a rail at each bump row, a bank's
current ran up to 25 um along the 0.544 um M7 straps. The fourth round gave
M8 three straps a rail per bump pitch. On the sixth round's top the check
read VDD 2.27% and VSS 5.82%, and on the seventh round's 2.12% and 5.27%
(FAIL), each time with VSS worst along the die's south edge under
``u_bank3`` (run records "Sixth back-end round" and "Seventh back-end
round"). ``make top-ir-bad`` failed as it must in the sixth round (VDD
44.8%, VSS 115.1%).

Those figures were read with the edge pins as sources (above). With the
sources mended, on the seventh round's top, the check reads VDD 2.14% and
VSS 5.91%. The eighth round's grid was chosen on that top. For each grid
below, M8 and M9 were taken up and made again in a scratch database, the
bump pins put back at the bump sites, and the check run. A scratch script
outside the repository did this, and the same steps with the seventh
round's own grid gave its figures to the hundredth.

.. list-table::
   :header-rows: 1

   * - M8 and M9
     - VDD
     - VSS
     - worst VSS at
   * - three straps a rail per pitch on M8, one on M9, 1.6 um (seventh round)
     - 2.14%
     - 5.91%
     - (380.0, 3.2), the south edge under ``u_bank3``
   * - five on M8, three on M9, 1.6 um
     - 1.60%
     - 2.90%
     - (3.8, 193.9), the top's clock delay cells at the west edge
   * - five on both, 1.6 um
     - 1.34%
     - 2.86%
     - the same
   * - five on both, 2.0 um (eighth round)
     - 1.21%
     - 2.44%
     - the same

With the eighth round's grid VSS still misses the top's 2%, because the strip
west of the first VSS bump column (x = 50 um), over the tokenizer and the
top's clock delay cells, draws its current up to 46 um along M8 to that
column, and the south edge under ``u_bank3`` lies below the first VSS bump row
(y = 50 um). The check stays open (``csvp:ir``).

On the eighth round's own routed top the check read VDD 1.08% and VSS
2.32%, VSS worst at (5.0, 180.4) at the west edge. The ninth round moved
the bump sites rather than the grid. With the pins of that top moved in a
scratch copy (``top_pdn_pins.tcl`` on it) to rows of bumps shared by both
rails and centred on the die's height, VSS from x = 10 um and VDD from
x = 35 um along each row, the check read VDD 1.79% at (424.3, 3.6), the
south-east corner over ``u_bank3``, and VSS 1.49%, and passed on that copy.
Three other placings of the sites read 2.28%, 2.14% and 1.97% at their
worst (run record "Ninth back-end round", section "The bump sites").
The ninth round's own top, repaired twice on its routed database and
then given these sites, reads VDD 2.12% at ``csvp_port_aim_buffer_7``
(428.6, 173.6), a tree buffer that the repair added at the die's east
edge, 44 um east of the last VDD bump column, and VSS 1.49%. The check
fails there, and ``csvp:ir`` stays open, for the sign-off command's own
figure as well.
The spot was local. The east channel's other cells read about 1.5%, and
the aim's buffer stood beside the leaf buffer
``clkbuf_leaf_49_core_clk_regs``. The tenth round's aim keeps the last
buffer of each chain 6 um from other tree buffers, and its top, repaired a
third time, reads VDD 1.79% at (424.3, 3.6) and VSS 1.49% at
(380.0, 3.2), and the check passes (run record "Tenth back-end round"). The release
run's top reads VDD 1.80% at the same place and VSS 1.49%, and passes.
The row ``csvp:ir`` stays open for the sign-off command's own figure,
7.09% and 6.43% on that top.
