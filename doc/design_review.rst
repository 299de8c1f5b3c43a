Design review
=============

The plan was reviewed before any design work against the requirements, by
working concrete cases through it, and only faults that a case could show
were kept. A second set of cases, worked from the plan in the same way, came
later and is in the second table. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. The bench runs are those of the top-level testbench (``+test=NAME``), and
the run records are in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A packer holding 5 to 7 bytes gets a 16-byte pass for its column (a
       field over about 26 bytes). Its 16 staging bytes can't take it, no
       word completes, ``bank_stall`` never clears and the engine hangs.
     - high
     - X2 also splits passes at 8 bytes a write group, so a packer holds at
       most 15 bytes.
     - ``long_fields`` (200-byte and 1,000-byte fields, watchdog)
   * - R2
     - Bank 0 gets 8 bytes a cycle for each of two columns on different
       memories. A beat is two words of one memory, two read cycles, so
       blocks leave at 8 bytes a cycle and the engine falls to half rate.
     - high
     - The drain reads two memories side by side and interleaves the beats
       of two blocks, each with its own tdest, in order per column.
     - ``throughput`` (``chunk_rate_pct``); the bench's column checker takes
       interleaved tdest and checks per-column order
   * - R3
     - Base arbiter with 16 one-byte fields, columns 0 to 7 on bank 0: every
       packer fills a word in the same cycle every fourth chunk and the rate
       falls to 80% or less, against a flat claim of one chunk a cycle.
     - medium
     - The specification states the loss at write conflicts, and that under
       the reset map records of at most 16 fields meet none. Throughput is
       measured on records of 64 to 160 bytes whose chunks keep within the
       limits, and a conflict run reports its own rate.
     - ``throughput`` and ``conflict`` (``conflict_rate_pct``), both
       revisions
   * - R4
     - A column that gains 2 bytes every few chunks fills its word only after
       20 to 38 cycles, so its first byte reaches the SRAM long after 18
       cycles without any bank conflict.
     - medium
     - Partial words are written under byte mask (see case 4 of the second
       table for the timing of that write).
     - latency script, on the workload and on a sparse-column case
   * - R5
     - A configuration beat is followed at once by the next file's first
       beat, which reaches F1 before the top has decoded it. The file is
       parsed with the old delimiter and map. Two configurations in a row
       fail alike.
     - high
     - The tokenizer notes every configuration beat that leaves F1 and holds
       the next file's first beat until the pipeline and the banks are empty
       and the new values are active.
     - ``config`` (right before a file, two in a row, mid-file)
   * - R6
     - A map change is applied while the previous file's blocks wait in a
       bank behind a low tready. They leave with the new map's tdest.
     - high
     - A configuration is applied only after every bank has sent the previous
       file's final beats (``bank_idle``).
     - ``config`` (map change with one column stream held low)
   * - R7
     - ``core_rst_n`` pulses while a packer's clock gate is closed and a stage
       is held. The gated flops miss the synchronous reset and stale bytes
       become the next file's first word.
     - high
     - Reset forces every clock gate open, and the domain resets last at
       least 8 cycles after release.
     - ``reset_core``, ``reset_in`` (mid-traffic, under backpressure, a
       transfer in the first cycle after); four-state Icarus run after reset
   * - R8
     - ``core_rst_n`` alone falls. The ``in_clk`` side sees it several
       ``in_clk`` edges later, so ``s_axis_tready`` stays high and beats are
       taken and lost. Output tvalid stays high into reset.
     - medium
     - The port stage gates ``s_axis_tready`` and every tvalid with flops that
       close when either domain enters reset and open only when both are out
       (see case 2 of the second table for the clocking of that gate).
     - ``reset_core``, ``reset_in``: no handshake while either domain is in
       reset
   * - R9
     - The slot muxes of a 32:1 crossbar (about 3,700 cells a bank) fill 80
       to 98% of a 12 um strip beside each bank, and the top counts about
       23,000 cells, not 15,000.
     - high
     - The crossbar is a five-stage 2:1 compaction network for each bank, the
       spine is the top's own region sized from the first synthesis (125.9 um
       wide, set by the wiring rather than the 58,022 cells), and only the plain channels are held to 12 um.
     - first-synthesis cell counts; top placement with utilization and
       global-route overflow; own floorplan check of channel widths
   * - R10
     - Beside banks 1 and 2 the spine needs about 740 vertical wires against
       708 tracks in 12 um, and M7 over a partition cannot come down inside
       it.
     - high
     - Wider spine (about 1,700 vertical tracks), top wiring kept in the
       spine and channels, compaction networks placed by measurement.
     - top-level global route with congestion map and overflow in the run
       record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the reset map and ``m_axis_col3_tready`` low, one-column files
       ("x\\n") arrive every 20 cycles. Bank 3 gets no bytes, so nothing
       stalls, and its file ends (8 final beats each) pile up until a store
       overflows and final beats are lost.
     - high
     - Each bank keeps a queue of 4 file ends with every column's end
       position, and does not take a file end from its skid while the queue
       is full, so the crossbar stalls.
     - ``eof`` (64 one-column files with one column stream held low)
   * - 2
     - ``in_rst_n`` alone clears the tvalid gates asynchronously, so tvalid
       falls inside the column encoder's setup window on ``core_clk``, and
       ``core_rst_n`` alone drops ``s_axis_tready`` asynchronously to
       ``in_clk``.
     - high
     - Both raw resets are synchronized into both clocks, assertion
       included, and each port gate closes on its own clock's edge, one edge
       before the logic behind it enters reset.
     - ``reset_core``, ``reset_in`` (the bench checks that ports change only
       just after their own clock edge); crossings in sign-off
   * - 3
     - After ``core_rst_n`` alone, the rest of a file that the decompressor
       was sending is parsed as a new file with parity 0 and column 0.
     - high
     - The top keeps ``mid_file`` on ``in_clk``, cleared only by
       ``in_rst_n``. After a reset with it set, data beats are taken and
       dropped through the next tlast.
     - ``reset_core`` (reset mid-file, inside a quoted field)
   * - 4
     - The four spare latency cycles are spent twice: a partial word that
       waits four cycles in its packer reaches the SRAM at cycle 18, and the
       first repeater stage or a tie of two partial words gives 19.
     - medium
     - No waiting time. A partial word is written in the first cycle that no
       other word of its group wants the port. The built pipeline writes a
       byte at cycle 17, or 18 when it spills past a word, so the bound holds
       but no cycle is left for a repeater stage (open).
     - latency script on the workload and on a sparse-column case
   * - 5
     - The full-height tokenizer cuts the west port channel off from the
       spine. No top-level net can cross from the west edge to the spine,
       but the reset scheme needs ``in_clk`` and ``in_rst_n`` there.
     - high
     - A 6 um plain channel crosses the tokenizer's north end, and the
       tokenizer is widened to keep its area, before the outline is fixed.
     - own floorplan check (channel widths, pin sides); top-level global
       route
