Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives a failing
case, its severity, the fix that the specification now carries, and the test
or run that covers it. Rows R10 to R14 come from a second reading of the
plan, rows P1 to P5 from the review of release 1.1's clock power plan, and
rows D1 to D5 from the review of the derivative SP (specification, Derivative
SP). Bench runs are named by their case in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``parent[4] = 3`` left by the previous row, an earlier run of the
       row links 3 under 1, and a later run that reaches label 4 reads the
       stale parent 3 and links 3 under 2. The union with 1 is lost and one
       region is split in two.
     - serious
     - Labels are provisional and unions go through a queue to an engine
       that walks each label to its root and writes a parent only for a
       root. The loop never links, so no union can overwrite another.
     - ``merge_patterns`` run; the model's labeling checked against a
       flood fill on random masks and both patterns
   * - R2
     - Statistics updates of one label two steps apart: the second read meets
       the first write in the same cycle, and the count and seed of the first
       are lost. The kit's model returns old data, so simulation hides it.
     - serious
     - No read is issued to an address with a write in flight; the newest
       value in flight is forwarded. Each two-port wrapper asserts on a
       read and a write of one address in one cycle.
     - ``merge_patterns`` run (L, gap, L and L, M, L); wrapper assertion in
       every run
   * - R3
     - The first frame after reset reads the ghost mask, merge table and
       statistics, which only the resolve pass writes, so random contents
       mask every block.
     - serious
     - ``INIT`` clears the merge table, statistics, label map and ghost mask
       in 1,028 cycles with both input ``tready`` low. Row 0 ignores the
       label row, and the border rule reads no line outside the frame.
     - gate-level runs from random and all-ones memory; ``core_reset`` run
   * - R4
     - A reset of one domain alone leaves the register crossing half done:
       a write repeated, lost, or taken as new after a ring reset.
     - serious
     - Four-phase request and acknowledge with held registers. Each reset
       reaches the other domain only through synchronizers. While the core
       is not ready, the ring node answers with error code 1 and writes
       nothing. Both resets have a minimum length of 320 ns.
     - ``core_reset``, ``ring_reset`` and ``both_reset`` runs; the
       ``reset_sweep`` run starts a 323.68 ns reset in each core cycle of a
       write and a read across the crossing (34 offsets for the ring reset,
       21 for the core reset and for both), after random register contents
       from seed 12
   * - R5
     - Macro data-in hold at the slow corner (about 1.0 ns) is missed by
       about 0.4 ns with a 0.6 ns clock lead.
     - serious
     - Macro clock pins on an early branch at least 1.1 ns ahead of the
       register mean; hold left over is fixed by delay cells at the pins.
     - clock tree stage reports of macro pin hold at both corners (open)
   * - R6
     - A master that sees ``tready`` a cycle late sends a beat twice or drops
       it.
     - moderate
     - Master ``tready`` reaches only the output stage's load enable, through
       one level of logic. The pipeline enable uses registered buffer
       occupancy.
     - ``stalls`` run
   * - R7
     - A table update that straddles a frame start is applied half.
     - moderate
     - Staging is copied to the active set only at the first frame start
       after a commit.
     - ``commit_sof`` run
   * - R8
     - The first floorplan's cell area, band split and row stack were wrong.
     - moderate
     - First core about 3,480 x 2,490 um with the corrected bands; the
       outline is fixed at RTL freeze from the scan netlist's placed area
       plus the growth measured in the first routed pass (core 3,427.68 x
       2,441.88 um).
     - floorplan script's report of band densities and utilization;
       ``scripts/check_floorplan.py`` on the routed database
   * - R9
     - The label loop's budget was 8.5 ns; it is 7.8 ns.
     - minor
     - The loop only chooses among the left, up and new labels; union work
       is outside it.
     - placed timing report of the loop path
   * - R10
     - After a core reset in mid-frame the two input buffers held different
       numbers of beats, so the join pairs pixels with reference beats four
       pixels away in every later frame.
     - serious
     - In ``WAIT_SOF`` each stream drops beats up to its own ``tuser``, the
       two start beats are taken only in the same cycle, and a frame starts
       only when both heads carry ``tuser``.
     - ``core_reset`` run with unequal buffer fill, its reset in
       ``WAIT_SOF`` while ``s_pix`` offers its start beat alone, and a
       second reset five cycles after the ``INIT`` that follows
   * - R11
     - A reset of one domain cleared flops of the other asynchronously, which
       can leave a clock gate latch or staging bits half loaded.
     - serious
     - No asynchronous clear crosses domains; the other domain sees a reset
       only through the request, acknowledge and ready synchronizers.
     - ``ring_reset`` and ``core_reset`` runs; crossings check
   * - R12
     - Table writes after a commit but before the frame start are copied in
       with the committed table.
     - moderate
     - While a commit is pending, writes to staged registers and to
       ``COMMIT`` are refused with error code 2.
     - ``commit_sof`` run
   * - R13
     - End-of-line chain compression has no bound: a row that joins 960
       staggered bars needs 959 cycles, above the 393 that 60 frames a
       second leave.
     - serious
     - The loop never stalls; unions are queued to an engine that runs
       through the line. A full queue is an overflow: the frame counts as
       motion from that pair and ``STATUS`` reports it. The stall per line is
       zero for every mask.
     - ``merge_overflow`` run. The bar pattern itself overflows the queue,
       so that frame loses noise reduction; this is listed as a known limit.
   * - R14
     - The block label kept the first or last labeled pixel, so one noise
       pixel could unmask a block of a large ghost region.
     - moderate
     - Majority vote over the block's labeled pixels.
     - ``merge_patterns`` run (noise pixel in rows 0 and 15). A region that
       carries several provisional labels inside one block can still lose
       the vote; this is listed as a known limit.
   * - P1
     - The balance pads every group up to the later of the latest group
       mean and the latest macro clock pin plus 1.25 ns. The latest macro
       pin arrives at 1.955 ns at slow in release 1.0, so however shallow
       the register trees become, padding brings every group back to about
       3.2 ns and returns the power that it was meant to save.
     - serious
     - The macro branch is part of the clock plan, and the margin over the
       latest macro pin is set for the lead on the extracted layout (1.1
       to 1.6 ns), not for the tree stage's estimate.
     - The tree stage's report of group latencies and macro lead at slow
       (``runs/clock_11.rst``)
   * - P2
     - The power figure follows the mode, corner and window of the
       ``[power]`` table in ``signoff/tnr.power.toml``. The slow corner
       reads about 43 mW with no layout change, and so does a window over
       blanking.
     - serious
     - ``signoff/tnr.power.toml`` is locked with the testbench and the
       workload case; the table keeps its default mode, corner and window,
       and a goal holds ``workload_ns`` at 308,476.56 ns.
     - The lock check in CI; the ``workload_ns`` goal in the release run
   * - P3
     - The ``record`` check allows 2% of drift from ``runs/signoff.csv``, so
       a run 10% lower fails it unless the file is renewed, and a power goal
       added early fails every full run of the release 1.0 plan.
     - moderate
     - The goals and the renewed ``runs/signoff.csv`` land in the commit
       that makes the new plan the default. Candidates are judged with
       ``--only`` runs until then. A missed target stands in
       ``signoff/pending``, so that ``--release`` fails on it.
     - The release run with ``SIGNOFF_RECORD``, then ``--release``
   * - P4
     - The power table charges a net's switching to its driver, so the
       leaves' 7.23 mW hold the charging of six clock pins and their wire,
       which stays. About 4.3 mW is the leaves' own internal power, and
       ``sg13g2_buf_4`` leaves give back about 2.6 mW, not 7.
     - moderate
     - ``scripts/power_breakdown.py`` splits each class into internal power
       and the switching of the nets that it drives, and the plan budgets
       the 5.34 mW by class before the first full run.
     - Breakdown of release 1.0 and of each candidate
       (``runs/power_10.rst``, ``runs/clock_11.rst``)
   * - P5
     - Revision B's ``[frozen]`` except list names spare group 0's two gates
       and the ``issue_seed`` mux of the release 1.0 base. On a new placement
       another spare group can be nearer, or a rerouted net can need an
       antenna diode, and ``frozen`` then fails though the change is within
       its 250-cell budget.
     - moderate
     - ``make eco-route`` writes the cells that the change touched to
       ``build/flow_revb/eco_cells.txt`` and stops when they differ from the
       committed list; the list is derived again in the commit that changes
       the base. Fill and antenna diodes are left out, since the sign-off
       command counts neither as a change and fails an except entry that
       names one (``runs/sp_second.rst``).
     - ``eco_count`` on the release 1.0 pair, and on
       ``tests/cases/eco_count/wrong_except.toml``, where it fails
   * - D1
     - W = 128, H = 64: row 63 (phase 3) leaves its last word for the next
       row's first step, which is a flush step. With the write gated by the
       current input step, as in release 1.1's unit, word 31 of buffer 3
       keeps row 59, and the last three output pairs of row 63 come from it.
     - serious
     - The write of a pair is enabled by the input step that completed it
       (``pair_ready``), so row H's first step writes row H-1's last word.
     - Every bench run on the derivative's RTL and netlists. With the write
       gated by the current step, 8 of the 12 runs fail at output row 63,
       pair 62 (``runs/sp_first.rst``); the other four repeat row 59's
       last word in row 63, or output no frame.
   * - D2
     - Row 5 (p = 1) writes row 4's last word into buffer 0 at column 0. A
       read of word 0 for row 6 in the same cycle is merged into the write
       by the wrapper, and row 6's middle row starts from a stale output. An
       assertion on the merged enables cannot see it.
     - moderate
     - Word 0 of the next row's buffers is read at the row's last step, in
       place of the nonexistent word M. The unit asserts on each macro's
       separate read and write requests. ``tnr_sram_1p`` has a 512x64
       branch.
     - The assertion in every bench run, with row boundaries under
       back-to-back steps (every frame) and under stalls (``stalls``). With
       the word-0 read moved to column 0, the assertion stops 11 of the 12
       runs, and without it the same 11 fail at the first output pair
       (``runs/sp_first.rst``).
   * - D3
     - Four line memories need 3,138 um, more than the 3,050 um core before
       halos, so they cannot stand in one row between the south band and
       band 1.
     - moderate
     - Three a row in three rows, five macro rows in all; the south band
       holds the stream buffers and row 1's pin logic.
     - The derivative's floorplan check, and its global route: no
       overflow, 16.48% of the resources (``runs/sp_second.rst``)
   * - D4
     - 2.601 mm2 of macros and 0.719 mm2 of placed cells give a core of
       6.26 mm2; with the tree and repair the cells reach 0.92 mm2, at
       56.2% utilization.
     - minor
     - The outline is set from the placed area plus the growth that the
       derivative's first full pass measures.
     - The floorplan check's utilization on the derivative's routed
       database: 52.67% (``runs/sp_second.rst``)
   * - D5
     - One set of line memories takes 1.5 accesses a step against 3, and a
       64-bit access costs 68.9 pJ to read and 80.0 pJ to write against
       48.3 and 58.9 pJ, so their energy falls by about 30%, not half.
     - minor
     - The line memories are budgeted at 0.70 of release 1.1's share, less
       the new registers' clock power.
     - The power breakdown by class of the derivative's sign-off run
       against release 1.1's: 6.39 mW against 8.18 mW, 0.78 rather than
       0.70 (``runs/sp_second.rst``). The finding missed the write-data
       pins, whose toggles the kit's models charge on every memory of a
       set at every step: 1.65 mW against release 1.1's 0.56 mW. Without
       them the ratio is 0.62 (``runs/sp_din.rst``). Each memory's write
       data is now the pair gated by its own pending write, and the unit
       asserts that a closed gate leaves zero on the pins. In
       ``release_12h`` the line memories take 5.394 mW against 8.163 mW,
       0.661 (``runs/release_12h.rst``). That run failed two other checks,
       so the figure is not yet a signed-off one.
