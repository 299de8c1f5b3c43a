Placement of the three levels
=============================

Runs: ``make place-csvp_bank``, ``make place-csvp_tokenizer`` and
``make place-csvp`` (``NUM_CORES = 4``), at the slow corner with ideal clocks,
scan flops swapped in and stitched, 5% derates and the specification's
uncertainty. Figures are from each level's ``reports/3_detailed_place.rpt``.
The partitions' utilization counts standard cells with taps and the
register files over the core.

Bank
----

The first placement missed by 207 ps, all of it on one path:

::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: g_memory[0].data[5]$_DFF_P_
                   650.00  650.00 v input external delay
    55   68.29   76.95   66.35  895.97 v place4181/Y (BUFx10_ASAP7_75t_L)
                                -207.46   slack (VIOLATED)

The flow leaves ``scan_en`` free so that repair sees the shift paths, and it
then timed the scan-enable tree against the function period. Neither
sign-off mode has that path (``scan_en`` is a constant in function mode and
switches at 10 ns in shift). The flow's constraints now leave the setup of the
scan controls untimed and keep their hold. The next run missed by 132 ps on a
chain's last flop driving ``scan_out[1]`` against a 650 ps output delay, a
budget that function mode does not need. The scan ports now have 200 ps in
function mode. The third run missed by 89 ps on ``bank_in_valid`` (input
delay 356 ps), which synthesis had put first in a ten-input AND that forms
``bank_idle``. The RTL now registers the internal idle state first and joins
``bank_in_valid`` at the last gate (commit ``5e27680``). In the fourth run
that path has +27 ps, and the worst path is the register files' data setup
at -11.2 ps, which is within 2% of the period.

Tokenizer
---------

The worst path, -59 ps, is the escape carry: from the first-beat flag through
the 32-lane escape-run prefix to ``u_escape.escape_carry``, 16 cells. The RTL
already selects between the carry-out for carry 0 and for carry 1, but the
first-beat flag clears the carry and also enters the lanes' validity, so the
flag starts the whole prefix. This is open.

Top
---

The top placed at 78% of its free area with partitions as hardened blocks.
In its first run the partitions' timing views came from placed databases with
a clock insertion of -1,281 ps into the bank and a clock-to-output of
-1,225 ps out of it, so every path across a partition edge missed by about
1.2 ns. The views are now written with an ideal clock
(``flow/scripts/ideal_clock_view.py``), and the second run reads them
correctly. Its two worst paths are our own:

::

   Startpoint: u_port_stage.core_port_open$_SDFFE_PP0N_
   Endpoint: m_axis_col0_tvalid (output port clocked by core_clk)
                 173.26   56.83  360.84 v wire9329/A (BUFx16f_ASAP7_75t_R)
                         -400.00  462.00   output external delay
                                 -256.77   slack (VIOLATED)

   Endpoint: u_config_decode.bank_columns[71]$_SDFF_PP0_
                                 -141.36   slack (VIOLATED)

The port gate ``core_port_open`` sits in the spine and drives the tvalid AND
of every stream across the die, about 300 um, against the 400 ps output
budget. The fix is a copy of the gate flop beside each stream's port (kept
from merging), or the gate registered inside each bank beside its output
flop. The second path is the configuration decode's column lists under
reset. TNS is -1.6 ns, so few endpoints miss. Neither is fixed yet. A third run, with the spine widened to 125.9 um
(30% of its area, because at 40% global routing overflowed by 349,000 and M3
reached 87%), soft blockages in the channels between banks and the top's own
M7 tracks, misses by 119.3 ps on the same port-gate path, with TNS -695 ps
over 24 endpoints. Global routing of that database still overflows by
104,000 after two rounds, with M3 at 68%. The floorplan check passes on all
three placed databases of that flow. In the
first run the placer filled the 6 um plain channels between the banks with
spine logic. The second run keeps them free with placement blockages (the
magenta strips of the README's picture). The floorplan check of the top passes on the third run's database.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - WNS (ps)
     - TNS (ps)
     - hold misses (ideal clock)
     - utilization
     - cause of the worst path
   * - bank
     - 1
     - -207.5
     - -535,386
     -
     - 51%
     - scan-enable tree timed at the function period
   * - bank
     - 2
     - -132.1
     - -247
     -
     - 51%
     - scan_out against a 650 ps budget
   * - bank
     - 3
     - -89.0
     - -92
     - 152
     - 51%
     - ``bank_in_valid`` first in the idle AND (fixed in RTL, not rerun)
   * - bank
     - 4
     - -11.2
     - 0
     - 162
     - 51%
     - register-file data setup
   * - tokenizer
     - 1
     - -58.6
     - -160
     -
     - 51%
     - escape carry through the 32-lane prefix
   * - top
     - 1
     - -1,164
     - -860,207,000
     - 2,037
     - 78% of the spine
     - partition views with a wrong clock insertion
   * - top
     - 2
     - -256.8
     - -1,633
     - 0
     - 78% of the free area
     - port gate driving the column streams' tvalid across the die
   * - top
     - 3
     - -119.3
     - -695
     -
     - spine 34.3%
     - the same port-gate path; global route overflow 104,000
