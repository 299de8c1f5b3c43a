Timing constraints
==================

Dungannon-CSVP is timed at three levels: the top (``csvp``) and its two
hardened partitions, the tokenizer (``csvp_tokenizer``) and the column bank
(``csvp_bank``). Each level has one SDC that serves both sign-off modes and the
physical-design flow. Times in the SDC are in ps and loads in fF, as the ASAP7
libraries give them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 889 ps
     - 10 ns
     - 27 ps
     - 8 ps
   * - ``in_clk``
     - 1000 ps
     - 10 ns
     - 30 ps
     - 8 ps

The two clocks are asynchronous, but we don't put them in clock groups. A
group would also hide any path between them that the design never meant to
have. Each intended crossing gets a bound of its own instead (see
`Crossings and asynchronous inputs`_), and every other path between the clocks
is timed as an ordinary path, so an unintended one shows up as a violation.

Modes
-----

Sign-off reads the SDC once for each mode and sets ``SIGNOFF_MODE`` to its
name. The flow leaves it unset.

.. list-table::
   :header-rows: 1

   * - mode
     - periods
     - ``scan_en``
     - ``scan_mode`` (top only)
   * - ``func``
     - function
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 1
     - 1
   * - flow
     - function
     - free
     - free

In the flow the scan controls are left free, so that repair also sees the
paths that only shifting uses and fixes their hold. The first
``create_clock`` in each file gives the function period of ``core_clk``,
which is the line that the flow reads for synthesis.

Derates
-------

Cells and nets are derated by 5%, early and late. The register files
(``fakeregfile_64x64`` in the tokenizer, ``fakeregfile_128x64`` in the bank)
have only a typical view, which is used at every corner, so their cell delays
get 10%. The top holds no register file of its own, and the partitions' views
at the top have all three corners, so they take the 5% like any cell.

Register files
--------------

Each register file's clock pin has a buffer of its own beside the macro,
fed by a trunk buffer beside a tap of the ungated tree. The tap is the tree
buffer whose arrival at the slow corner plus the trunk and buffer's delay lies
closest to the registers' mean, so the register files are clocked at about
the registers' mean. That delay depends on the distance from the tap's driver
to the macro: from one tap it was 145 to 175 ps in one bank. The first set is
built on an estimate of 140 ps (``CSVP_MACRO_CLOCK_PATH``). Each set is then
timed, the delay is fitted as a constant plus a term per um over every pin
timed so far, and the taps are picked again while a pin is more than 10 ps off
the mean (``CSVP_MACRO_CLOCK_TOLERANCE``), for three sets at most. The best
set is kept. A late register file costs hold buffers at its inputs, whose hold
is 50 ps (run record "Drain and M7 grid round"). An earlier macro
clock was planned once, to save hold buffers at the write pins, but the tree
has no tap early enough for it, because the trunk and buffer alone take 119
to 145 ps. The hold repair covers the write pins instead.

The slacks below were read with the sign-off run's netlist, SPEF and
libraries of each level, in the function mode. The macros' only view is
typical, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - level (run)
     - macro clock pins at SS (clock mean)
     - input pins, setup at SS
     - input pins, hold at FF
     - read paths, setup at SS
     - read paths, hold at FF
   * - ``csvp_tokenizer`` (release run; the closure run's read the same)
     - write 229.7 to 280.0 ps (``in_clk``, 254.3 ps), read 267.7 to
       315.6 ps (``core_clk``, 269.0 ps)
     - +79.1 ps (``ren_in``)
     - +9.4 ps (``wdata_in``)
     - +541.7 ps
     - +135.0 ps
   * - ``csvp_bank`` (release run)
     - 398.6 to 416.5 ps (407.7 ps)
     - +30.7 ps (``raddr_in``)
     - +16.4 ps (``wdata_in``)
     - +179.2 ps
     - +217.2 ps
   * - ``csvp_bank`` (ninth round)
     - 394.1 to 411.9 ps (402.5 ps)
     - +24.5 ps (``raddr_in``)
     - +17.1 ps (``wdata_in``)
     - +171.9 ps
     - +215.7 ps

Drivers and loads
-----------------

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_R``. Every
output sees 8 fF, except ``m_axis_status_tdata`` and ``m_axis_status_tvalid``,
which see 16 fF.

A level's timing view is written with ``CSVP_VIEW=1`` in the environment,
which leaves the clock ports undriven. ``write_timing_model`` counts the
clock port's driving cell into every arc of the view (about 25 ps on ASAP7),
so the top would otherwise read hold at the partition pins as easier than it
is. Each view is written in a session with its corner alone.

Port budgets
------------

A port budget is the time that the other side of the port uses. It counts
from the mean clock arrival at the level's own registers (``at_mean_arrival``
from the sign-off command's SDC procedures). Before the clock tree is built this is the clock
source, and afterwards a register near the mean. The minimum delay is 0 on
every port, so each level fixes hold at its own ports whatever the other side
does.

Top level
~~~~~~~~~

The stream budgets and the shift-mode scan budget come from the
specification's limits. The function-mode scan budget is our own choice. In
function mode the scan ports carry nothing that is captured at speed, so they
get 200 ps, which keeps them constrained without pulling the chain ends
toward the pins. In the flow the setup of paths from the scan controls is not
timed, because they are static in function mode and switch at 10 ns in shift.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - function
     - shift
   * - ``s_axis_tdata``, ``_tkeep``, ``_tuser``, ``_tlast``, ``_tvalid`` (in),
       ``s_axis_tready`` (out)
     - ``in_clk``
     - 400 ps
     - 400 ps
   * - ``m_axis_col{k}_tdata``, ``_tdest``, ``_tkeep``, ``_tlast``,
       ``_tuser``, ``_tvalid`` (out), ``m_axis_col{k}_tready`` (in)
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``m_axis_status_tdata``, ``_tvalid`` (out), ``m_axis_status_tready`` (in)
     - ``core_clk``
     - 445 ps
     - 445 ps
   * - ``scan_in[1]``, ``scan_in[2]``, ``scan_out[1]``, ``scan_out[2]``
     - ``in_clk``
     - 200 ps
     - 2000 ps
   * - the other ``scan_in`` and ``scan_out`` bits
     - ``core_clk``
     - 200 ps
     - 2000 ps
   * - ``scan_en``, ``scan_mode``
     - both
     - 200 ps
     - 2000 ps
   * - ``core_rst_n``, ``in_rst_n``
     - asynchronous
     - at most 889 ps to the synchronizers
     - the same

The scan bits follow the chain table of the specification, so each is timed
against the clock of its own chain.

Partitions
~~~~~~~~~~

The partitions' budgets are not locked, so we derive them from the pipeline
and the floorplan. Every partition output is driven by a flop, and every
partition input reaches a flop through a little logic. A partition edge is
then one of two kinds.

On a registered edge the top has a flop at its side too. This covers the T5
to X1 edge (the X1 skid sits at the tokenizer's east edge), the X4 to B1 edge
(X4 is at the bank's west edge), the configuration and the domain resets from
the top's registers, and the stall and idle flags back to the top. The sender
gets 40% of the period for its clock-to-output and its route to the edge. The
receiver gets 60% for the route from the edge, the logic before its first
flop and its setup. A partition input therefore has an input delay of 0.4 T,
and a partition output an output delay of 0.6 T.

On a feed-through edge the top has no register. The input stream passes only
the top's port stage on its way to the tokenizer, and each column stream
passes only its tvalid and tready gates. The top's share is then its own port
budget plus its route between pin and partition. The input stream enters on
the west edge beside the full-height tokenizer, and each column stream leaves
on the east edge beside its bank, so we allow 150 ps for the port buffer, the
port-stage gate and a short route. The scan pins are on the north edge, and a
chain may have to reach the far end of the die, so scan gets 250 ps.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock
     - budget
     - derivation
     - partition keeps
   * - tokenizer
     - ``s_axis_tdata``, ``_tkeep``, ``_tuser``, ``_tlast``, ``_tvalid`` (in),
       ``s_axis_tready`` (out)
     - ``in_clk``
     - 550 ps
     - 400 + 150
     - 450 ps
   * - tokenizer
     - ``in_reset`` (in)
     - ``in_clk``
     - 400 ps
     - 0.4 x 1000
     - 600 ps
   * - tokenizer
     - ``core_reset``, ``cfg_*``, ``xbar_stall`` (in)
     - ``core_clk``
     - 356 ps
     - 0.4 x 889
     - 533 ps
   * - tokenizer
     - ``tok_*`` (out)
     - ``core_clk``
     - 533 ps
     - 0.6 x 889
     - 356 ps
   * - bank
     - ``core_reset``, ``bank_in_*``, ``cfg_columns`` (in)
     - ``core_clk``
     - 356 ps
     - 0.4 x 889
     - 533 ps
   * - bank
     - ``bank_stall``, ``bank_idle`` (out)
     - ``core_clk``
     - 680 ps
     - the top's stall path into the crossbar's clock gates (below)
     - 209 ps
   * - bank
     - ``m_axis_col_tdata``, ``_tdest``, ``_tkeep``, ``_tlast``, ``_tuser``,
       ``_tvalid`` (out), ``m_axis_col_tready`` (in)
     - ``core_clk``
     - 550 ps
     - 400 + 150
     - 339 ps
   * - both
     - ``scan_in``, ``scan_out``, ``scan_en``, function and flow
     - own chain's
     - 200 ps
     - not at speed in function mode
     - 689 ps (``core_clk``), 800 ps (``in_clk``)
   * - both
     - ``scan_in``, ``scan_out``, ``scan_en``, shift
     - own chain's
     - 2250 ps
     - 2000 + 250
     - 7750 ps

In the tokenizer, chain 0 is on ``in_clk`` and chains 1 to 3 on
``core_clk``, and ``scan_en`` is given against both clocks. In the bank
everything is on ``core_clk``. Each partition's sign-off configuration holds
these budgets as its own port limits, so sign-off checks the SDC against them.

The bank's ``bank_stall`` and ``bank_idle`` were first given 533 ps (0.6 x
889) like the tokenizer's outputs. The top combines the four stalls and a
status flag into the enable of the crossbar's clock gates, which stand
250 to 300 ps ahead of their registers, and with the banks clocked at the
top's register mean that path missed by 113.6 ps after the top's tree
while each bank met its 533 ps with 56 ps to spare (run record "Fifth
back-end round"). The bank now keeps 209 ps for the stall flop and its
output buffer, and leaves the top 680 ps.

In every row the top's share and the partition's share add up to the period,
and each level takes its own uncertainty out of its share. For example, a
column beat leaves its bank flop with 339 - 27 = 312 ps to reach the bank's
pin. The top then has 150 ps for its tvalid gate and the route to the east
pin, and the column encoder the 400 ps of its budget. Together that is the
889 ps of ``core_clk``, with the uncertainty taken once. At the top, the
partitions are timed by their own views, so a partition that meets its
budgets leaves the top exactly the share given here.

Crossings and asynchronous inputs
---------------------------------

Every exception is listed here, and each has its reason in a comment right
above it in the SDC. There is no multicycle path, clock group or disabled
arc. A crossing is bounded by ``set_max_delay -ignore_clock_latency`` at one
``core_clk`` period (889 ps, the specification's longest bound), with a false
path for hold only.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - reason
   * - tokenizer
     - ``in_clk``
     - first stage of ``u_write_pointer_sync``
     - Gray write pointer into ``core_clk``
   * - tokenizer
     - ``core_clk``
     - first stage of ``u_read_pointer_sync``
     - Gray read pointer into ``in_clk``
   * - tokenizer
     - sideband entries (``g_sideband[*].entry_word``)
     - ``core_clk``
     - sideband words, read at F0
   * - top
     - ``core_rst_n``, ``in_rst_n``
     - anything
     - raw reset pins into their synchronizers
   * - top
     - ``core_clk``
     - first stage of ``u_core_reset_sync``
     - ``core_reset`` into the ``in_clk`` port gate
   * - top
     - ``in_clk``
     - first stage of ``u_in_reset_sync``
     - ``in_reset`` into the ``core_clk`` port gates

Neither pointer moves more than once in 889 ps, so the bound keeps the skew
between the bits of a Gray pointer under one step. A sideband word is written
on the same ``in_clk`` edge as the pointer step that makes it readable. The F0
register samples it at least two ``core_clk`` periods after that step reaches
the write-pointer synchronizer, so the same bound leaves the word settled
with margin. Hold has no meaning between unrelated clocks at a synchronizer,
and a sideband word is stable when it is used, so none of these paths keeps a
hold check.

The crossings are named by the clock on one side and the synchronizer or the
sideband flops on the other. Synthesis may merge the top bit of a Gray
pointer with the same bit of its binary count, so a bound that named the Gray
register alone could miss that bit.

The case analysis of the scan controls in each mode (see `Modes`_) is the
other kind of exception. In the flow, the scan controls reach both clock
domains and carry an input delay against each clock. The flow alone cuts the
two pairings of a control launched on one clock and captured on the other.
Sign-off holds the controls constant, so it never reads those two false paths.

Use in the flow
---------------

Each SDC can be read again at any point. After clock tree synthesis the flow
sets ``::clock_tree_built`` to 1 and sources the file again before timing
repair. ``at_mean_arrival`` then returns a reference pin, and the port
budgets count from the tree's mean arrival from then on.
