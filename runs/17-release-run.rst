Release run: make signoff of a clean checkout, both revisions
=============================================================

Run: ``make signoff`` from an empty build folder in a fresh clone of commit
``a858ac4``, started at 08:44:59 UTC on 25 December. It builds and signs
off the base and ECO revisions of every level. During the run the clone was
moved to commits ``e3d00aa``, ``2b7013f``, ``bc8cdc0`` and ``4c83669``,
which change the pending list, the own checks, the release rules, the
testbenches and documents, and nothing under ``flow/``, ``rtl/``,
``constraints/`` or ``eco/`` (``git diff --stat a858ac4 HEAD`` on those
folders is empty). The running ``make`` keeps the rules it read at its
start. This record covers the run's first start, stopped at 13:00 UTC
in the bank's third repair pass so that no flow job was left running.
The next start takes it up.

Tokenizer
---------

Built in 4,699 s to the closure run's figures (0 router violations in the
log and the report). ``make signoff-csvp_tokenizer`` (1,068 s):

::

   SIGNOFF PASS csvp_tokenizer-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release's ECO tokenizer step made its link to the base tokenizer and
then failed on its own status line (``exit: Illegal number: 10013status``):
the ECO steps were written as plain rules, where ``release_run``'s escapes
expand to the shell's process number. Commit ``bc8cdc0`` writes them
through ``$(eval)`` like the others, and the run's next start reads it. The
ECO tokenizer's sign-off run was started by hand in the run's checkout with
``make signoff-csvp_tokenizer FLOW_VARIANT=eco SIGNOFF_ARGS=--record``:

::

   SIGNOFF PASS csvp_tokenizer-eco: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal the base's (setup +16.3 ps, hold +8.0 ps, 40.48 mW).

Bank
----

Routed with 0 violations by about 10:40. The repair passes on the routed
database, with the slow-net split of commit ``f4a0eac``:

- **First pass** (to 12:21): the closure run's first pass again, figure
  for figure: 633 port registers moved to chains, no slow net split, two
  stops on pins without access, setup -45.5 ps at SS on 25 endpoints and
  hold -0.7 ps at FF.
- **Second pass** (to 12:57): no register moved; the split took
  ``net10724`` (44 loads at 314.6 ps) and moved 22 loads to
  ``csvp_slew_buffer_1`` at (88.0, 22.3) um. Setup -2.9 ps at SS on 6
  endpoints, hold +0.2 ps at FF.
- **Third pass**: stopped with the run's first start.

Second start
------------

Taken up at 13:12:18 UTC at commit ``1cd61ff`` (``make signoff`` in the
run's checkout, moved to that commit; nothing under ``flow/``, ``rtl/``,
``constraints/`` or ``eco/`` changed since ``a858ac4``). The release's
rules now give every sign-off step ``--record``. Both tokenizer runs ran
again beside the bank:

::

   SIGNOFF PASS csvp_tokenizer-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csvp_tokenizer-eco: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(863 s and 807 s at three threads each; "record" is not applicable where
the run writes its row). The bank's first two passes stood by their
markers and its third ran:

- **Third pass** (to 13:51): no register moved and no net split; the
  repair stopped at once on ``u_pass_gate.enable`` (RSZ-0074), as in the
  closure run's third pass, went on timing the changed nets by placement,
  and resized 8 cells, inserted 2 buffers and swapped 6 pins (+15.1 ps in
  its own view). Of its 25 changed cells' 62 nets, the first detailed
  route stopped on a pin without access (DRT-1231,
  ``u_skid.entry0[314]/SE``); the second, with that pin's 5 nets taken up,
  went from 1,131 markers to 401 by its fourth iteration and held 401 to
  its limit (64 iterations): 126 shorts, 120 end-of-line keep-out, 118
  metal spacing, 20 end-of-line spacing, 13 cut spacing and 4 cut shorts,
  spread over the whole bank, 85 of them against a supply net. Final
  report: setup +9.5 ps at SS, hold +15.9 ps at FF.

The views step then refused the bank (``views: router violations in
6_eco_drc.rpt``), so the bank's build step failed after 2,498 s and the
top did not start. The step's log of the first start (the first two
passes) had been overwritten by this start's, so the flow's violation
counts of those two passes are lost; the second pass's router report,
which the third overwrote at 13:51, was an empty file (0 markers) when
read at 13:45. Commit ``b7f307b`` appends to the step logs and keeps each
pass's log and router report; commit ``e2233fb`` follows a pass whose
route leaves markers with another, up to two more, since a new pass routes
what the last one left (the closure run's second passes routed 1,924 and
1,500 markers to 0).

Third start
-----------

Taken up at 14:03 UTC at commit ``e2233fb``. The bank's three passes
stood, and the rule ran a fourth, since the third's report held markers:

- **Fourth pass** (to 14:31): no register moved, no net split, RSZ-0074
  again, and the repair changed no cell (0 nets to route). Detailed
  routing went from 238 markers to 143 and to **0** at its third
  iteration, in the log and in the router's report. Final report: setup
  +9.2 ps at SS, hold +15.9 ps at FF.

The bank's build step took 1,841 s in this start, and its sign-off run and
the top's build began at 14:33:33.

``make signoff-csvp_bank`` (three threads, 1,356 s):

::

   SIGNOFF PASS csvp_bank-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

::

   setup   func SS +9.2 ps, TT +82.0 ps, FF +108.4 ps; shift SS +7,341 ps
   hold    func FF +15.9 ps, SS +24.4 ps, TT +23.7 ps
   clocks  port skew 35.2 ps (limit 44.45); clock-pin slew 55.6 ps (limit 60)
   ir      0.82%            power 47.12 mW          utilization 51.92%
   routing 302,538 um, 0 router violations; drc passed (0 markers)
   bench   conflict_rate_pct 80, chunk_rate_pct 100; lines and branches 100%
   mutants 29 of 30, control 18 of 20

The slow net of the closure run is gone: electrical passes at every
corner. The five setup paths in the run's report at SS (+9.2 to
+10.6 ps) all start at ``g_packer[4].u_packer.first_dirty`` and end on the
enable of ``u_pass_gate`` or its clones, through 31 or 32 cells with four
or five wire buffers, as in the closure run: the pass-hold decision
gathers every packer's overflow test across the bank in one cycle. The
register files' slacks from this run's netlist and SPEF are in the Timing
constraints document (section Register files).

What failed or went unchecked
-----------------------------

- The run has not finished: the bank's sign-off run, the top, the ECO
  bank and top, every other sign-off run, the own checks and the hand-off
  are still to come.
- The flow's violation counts of the bank's first two passes were lost
  with the first start's step log (above).
- The ECO tokenizer's sign-off run was started by hand, after the
  release's own step failed.
- The base tokenizer's run in this start did not write its record row
  (the run's rules predate ``--record``); its figures matched the row
  already in ``runs/signoff.csv``.
