Karakoram-TNR specification
===========================

Karakoram-TNR is the raw-domain temporal noise reducer of the camera ISP. It
blends each incoming Bayer frame with the filtered previous frame, which the
frame-buffer read DMA returns as the reference, and restarts the blend history
wherever motion or a ghost region is found. It takes two 12-bit pixels a
cycle within a line at 105 MHz, serves a 1920 x 1280 camera at 60 frames a
second, and is built as one flat block ``tnr`` in IHP SG13G2 with fourteen
SRAM macros. Ports, registers and cycle timing are given in the interface
document. This document gives the function, the units and the physical plan.

Function
--------

Pixels and channels
~~~~~~~~~~~~~~~~~~~

Pixel ``(x, y)`` of the current frame has value ``cur(x, y)``, and the same
pixel of the reference has value ``ref(x, y)`` and history count
``count(x, y)``. Its Bayer channel is ``ch = 2*(y mod 2) + (x mod 2)``. All
neighbours used below are of the same colour, two pixels away.

Motion
~~~~~~

For each pixel the frame difference is ``d(x, y) = |cur(x, y) - ref(x, y)|``.
The motion value is the sum of ``d`` over the same-colour 3 x 3 window:

``sad(x, y) = sum of d(cx(x+i), cy(y+j)) for i, j in {-2, 0, 2}``

At the frame's edges a neighbour outside the frame is replaced by the centre
on that axis: ``cx(u) = u`` for ``0 <= u < W``, else ``x``, and ``cy``
likewise with ``y`` and ``H``. This is the border rule (replicate the
centre), and it needs no line outside the frame.

Noise model
~~~~~~~~~~~

Each channel has ``S = NOISE_SEGMENTS`` segments with a start value, a low and
a high base, and a low and a high slope. For a pixel the model is indexed by
``v = ref(x, y)``, the value of the filtered previous frame, which is less
noisy than the current one. The segment ``s`` is the highest-numbered
segment whose start is at most ``v`` (the starts need not be in order); if no
start is at most ``v``, ``s = 0`` and the offset is 0.
Otherwise the offset is ``v - start[s]``. Then

``low = min(65535, low_base[s] + floor(low_slope[s] * offset / 16))``

and ``high`` likewise. The pixel is above the low threshold when
``sad > low``, and above the high threshold when ``sad > high``.

Filter
~~~~~~

A pixel is moving when it is above the high threshold, or when its pair lies
at or after a labeling overflow of the frame. A pixel is masked when the ghost
mask bit of its block, written by the resolve pass of the previous frame, is
1. The new count is 0 for a moving or masked pixel, else
``min(count + 1, 15)``. With weight ``w = min(BLEND_WEIGHT[new count], 256)``
the output is

``out = cur`` when the new count is 0, else
``out = ref + floor(((cur - ref) * w + 128) / 256)``.

The write-back stream carries ``out`` and the new count, the demosaic stream
``out`` alone.

Labeling
~~~~~~~~

Connected regions of pixels above the low threshold are labeled in one pass,
with four-connectivity, in raster order of output pixels. A region's
statistics are its pixel count and a seed flag, which any pixel above the high
threshold sets. A region is a ghost region when its seed flag is set and its
count is at least ``MIN_REGION``. Blocks of 16 x 16 pixels whose label
belongs to a ghost region are set in the ghost mask, which the filter uses in
the next frame. So the mask acts one frame late.

A pixel above the low threshold is a foreground pixel. Each pair is labeled
in one step, lane 0 first:

* lane 0: if the left pixel (lane 1 of the previous pair of the row) is
  foreground, its label; else if the pixel above is foreground, that pixel's
  label; else a new label,
* lane 1: if lane 0 is foreground, lane 0's label; else if the pixel above is
  foreground, its label; else a new label.

Row 0 of a frame sees no foreground above it, and pair 0 of a row no
foreground to its left. New labels are allocated from 0 upwards, lane 0
first; a frame has 1,024 labels. Two adjacent foreground pixels of one row
always share a label, so labels made this way are provisional: a region can
carry several. The labeler therefore makes a union request ``(a, b)`` when a
foreground pixel takes label ``a`` from its left but the foreground pixel
above it has label ``b != a``: for lane 0 with ``a`` the left label, and for
lane 1, when lane 0 is foreground and the pixel above lane 0 is not, with
``a`` lane 0's label. A pair makes at most one request.

Requests go into a queue for the union engine (interface, The union engine).
The merge table holds a parent for each label, with a linked flag; a label
without the flag is a root. The engine joins the classes of ``a`` and ``b`` by
linking the larger root under the smaller, and it writes a parent only for a
label that is a root at that moment. So no union can overwrite another, which
removes the stale-parent fault of single parent lookups. The labeling loop
itself never waits for the engine, so the streams are never stalled within a
line or between lines, whatever the mask.

Statistics are updated for every foreground pixel of the pair: the count of
its label goes up by one, and the seed flag is set if the pixel is above the
high threshold. Both lanes of a pair share a label when both are foreground,
so one read-modify-write a step serves. No memory read is issued to an
address with a write still in flight; the newest value in flight is forwarded
instead.

Each block's label is chosen by a majority vote over the block's labeled
pixels, taken in raster order (Boyer-Moore: a candidate and a counter; a
pixel with the candidate's label adds one, another subtracts one, and at zero
the next pixel becomes the candidate). A block with a labeled pixel stores the
final candidate in the label map. A block without one stores an empty entry,
which matches no label and gives mask bit 0, and keeps no older label. So
a few noise pixels at a block's edge cannot replace the label of a region that
fills most of it.

Overflow
~~~~~~~~

A pair overflows when it needs more new labels than remain, or when it makes
a union request while the queue holds 16 entries. From that pair on, to the
end of the frame, labeling stops: no pair is labeled, counted, voted or
queued, and every pixel counts as moving. The pair that overflows is treated
the same. ``STATUS`` shows which overflow happened, and a pair that needs a
new label when none remain and makes a union request into a full queue sets
both bits 1 and 2. The resolve pass still runs on the labels made before the
overflow.

Resolve
~~~~~~~

After the last step of a frame and after the union engine has emptied its
queue, the resolve pass runs in four phases, each with a fixed length:

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles
   * - flatten
     - for each label ``i`` in increasing order: find its root (its parent,
       or its parent's parent, since links always point to smaller labels
       that are already flat), write it as ``i``'s parent, and add ``i``'s
       count and seed into the root's statistics
     - ``8*L + 8``
   * - mark
     - for each label: record in the merge table whether its root is a ghost
       region
     - ``6*L + 8``
   * - mask
     - for each block ``b`` from 0 to ``B-1``: read its label from the label
       map and set bit ``b`` of the ghost mask when the label is marked;
       bits from ``B`` up in the last word written are 0, and words of the
       mask from ``ceil(B/32)`` on are left alone
     - ``2*B + 8``
   * - clear
     - reset the merge table and statistics entries of all labels used
     - ``L + 8``

``L`` is the number of labels allocated and ``B = (W/16)*(H/16)``. The total,
``T = 15*L + 2*B + 32``, is at most 34,592 cycles (329 us) at 1920 x 1280.
Block ``b`` is block ``(x/16, y/16)`` with ``b = (y/16)*(W/16) + x/16``,
stored five to a label-map word (entry ``b mod 5`` of word ``b/5``) and 32 to
a ghost-mask word (bit ``b mod 32`` of word ``b/32``).

Pipeline and latency
--------------------

One pipeline enable moves every stage, so a stall at either output stops the
whole datapath and nothing is dropped (interface, Steps). Output row ``y``
needs input row ``y+2``, so outputs lag inputs by two lines and eight steps:
input step ``s`` produces output pair ``q = s - 2P - 8``. After the last input
pair of a frame, ``2P + 8`` flush steps bring out the last two rows. Macro
reads are issued ahead and registered, so no macro access lies inside a
stage's logic path.

.. list-table::
   :header-rows: 1

   * - Step offset from input pair
     - Stage
   * - 0
     - input pair taken; line buffers written behind the read address
   * - 1 to 2
     - window columns of differences, noise-model segment search
   * - 3 to 4
     - motion value, thresholds and comparisons
   * - 5
     - labeling loop, statistics read, union request
   * - 6 to 8
     - overflow and mask applied, blend, output buffers

(offsets are counted in steps from input pair ``q + 2P``)

Line buffers hold four lines of current pixels and four of reference pixels.
A line buffer is written at an address behind the one being read, so no
address is read and written in one cycle.

Frame and line timing
---------------------

Within a line the block takes a pair every cycle, and it never stalls between
lines, so it needs no horizontal blanking. Between frames it needs the flush,
the engine's drain and the resolve pass. At 1920 x 1280 the flush takes
1,928 steps and the resolve pass at most 34,592 cycles. The drain is at most
16 queued requests, and with the merge table's tree depth ``D`` a request
takes at most ``4*D + 6`` cycles. From the last beat of a frame to the first
beat of the next the block needs ``2*P + 12 + T`` cycles, plus ``4*D + 6``
for each request still queued after the last step. At 1920 x 1280 that is
21,164 cycles with no label to 36,524 cycles with 1,024 labels (201 to
348 us). At 60 frames a second the camera's vertical blanking must cover
this, so with 1,280 lines of equal length a line may take at most 1,338
cycles (12.74 us), which leaves 37,360 cycles of blanking. If a frame starts
early, its beats wait at the source with ``tready`` low, and nothing is
lost.

The active copies of the registers change only at a frame start after a
commit, so a frame never runs on a half-written table. After a commit,
further table writes are refused until the frame start has taken the copy.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer of
its own clock. ``scan_mode`` passes the reset pins straight to the flops
during test. A reset of one domain reaches running logic of the other only
through synchronizers, so no flop of the other domain is cleared
asynchronously. The crossing is a four-phase request and acknowledge, with
the address and data held in registers that have no reset and are stable
while the request is high. A request that is cleared early starts no
transfer. The interface document gives each reset's effect, and both have a
minimum length of 320 ns (eight ring cycles), which covers the two-flop
synchronizers of both clocks and the ring node's state.

After a core reset, memories hold no valid contents, so the ``INIT`` state
clears the merge table, statistics, label map and ghost mask in 1,028 cycles
with both input ``tready`` low. The first beat can be accepted 1,029 cycles
after the synchronizer's first stage samples the reset high. Each input stream
then drops beats up to its own ``tuser``, and the start beats of the two
streams are only ever taken in the same cycle (interface, Input buffers). So
streams restart aligned even if their buffers held different numbers of beats
when the reset came, and a reset between frames never keeps one stream's
start beat without the other's.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Memories
   * - ``tnr``
     - top level: ports, reset synchronizers, unit wiring
     -
   * - ``tnr_stream_in``
     - input buffers, join, framing checks
     -
   * - ``tnr_stream_out``
     - output buffers with the master handshake
     -
   * - ``tnr_frame_control``
     - frame state, steps, counters, pipeline enable
     -
   * - ``tnr_line_buffers``
     - four current and four reference lines
     - ``lb_cur_0`` to ``lb_cur_3``, ``lb_ref_0`` to ``lb_ref_3``
   * - ``tnr_motion``, ``tnr_noise_model``
     - differences, window, thresholds
     -
   * - ``tnr_labeler``, ``tnr_union_engine``
     - labeling loop, statistics, union requests and engine
     - ``label_row``, ``merge_table``, ``region_stats``
   * - ``tnr_resolve``
     - vote store, resolve pass, ghost mask read for the filter
     - ``label_map_0``, ``label_map_1``, ``ghost_mask``
   * - ``tnr_filter``
     - count, blend, output data
     -
   * - ``tnr_regfile``, ``tnr_ring_node``
     - ring node, crossing, staging and active registers, status
     -
   * - ``tnr_sram_2p``, ``tnr_sram_1p``, ``tnr_sync``, ``tnr_reset_sync``,
       ``tnr_clock_gate``
     - wrappers of macros, synchronizers and clock gates
     -

All macros sit behind wrappers that tie the BIST inputs off and ``A_DLY`` and
``B_DLY`` to 1.

Sizing
------

The register file holds the noise model twice (staging and active), and the
noise model selects among all segments of two channels per lane, so
``NOISE_SEGMENTS`` moves the cell count most: each segment costs about 1,560
cells. The first synthesis gave 43,311 logic cells (without buffers and tie
cells) at 16 segments and 30,854 at 8, so ``NOISE_SEGMENTS`` is 8, the value in
the accepted range of 8 to 24 that comes nearest the planned 31,000. The
cell count per unit is kept in the run records.

Physical plan
-------------

The block is a rectangle of 1.4:1 with the long edge to the south, at 53%
utilization (standard cells without fill or decap, plus macros, over the core
area). All four streams leave on the south edge in the ISP spine's order
(``s_pix``, ``s_ref``, ``m_wb``, ``m_dm``, west to east); the register ring
and scan use the north edge, clocks and resets the west. Macros stand in four
rows with their pins facing the logic bands, and signals use Metal1 to Metal5.
The floorplan script gives the rows, bands, halos and blockages, and its
derivation is kept beside it in the flow.

The RTL is frozen, and the outline with it. Later RTL changes need a reason
from a report, a review or a failing test, and CI runs the coverage check
from freeze on. The outline comes from the first routed pass that carried
the spare gates (``signoff_second`` in the run records): its routed cells
covered 0.9246 mm2 without fill, against 0.6882 mm2 in the scan netlist, so
the tree, repair, hold buffers and spares add 34%. With the macros' 3.5135
mm2 this sets the core area to 8.374 mm2 at 53% (``CORE_AREA``). The rows
and the lower bands are rounded up to the row grid, and the north band takes
up the rounding, which gives:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Die
     - 3,450.36
     - 2,464.56
     - 8.504
   * - Core
     - 3,427.68
     - 2,441.88
     - 8.370

The scan netlist fills 50.2% of this core and the placed design 51.5%. The
floorplan stops if a later netlist fills more than 53% before the tree and
repair.

The outline, pins and macro placement are frozen from commit ``09a329c``
on, the commit of the first release run (``release_full`` in the run
records). The base netlist has changed since only by release 1.1.1's rule
for the input ports' start beats, and ``make`` rebuilds the base's routed
database from the committed files. Both revisions are delivered: revision
A, the base, and revision B, the seed-flag ECO, made as patches in ``eco/``
and as an ECO on the base's routed database with its clock tree, macros and
ports frozen. The ECO rewires two spare gates, and moves them beside the
seed register when their group lies over 1,000 um of new wire from it.

Band 2 holds 192 spare gates for the label-loop ECO, in 24 groups of eight
(NAND2, NOR2, inverter, AOI21, OAI21, MUX2, XOR2, AND2) spaced 40 um apart
in two lines centred on the labeler. Each group's inputs are held low by its
own tie cell, and the gates are marked dont_touch so that repair keeps them.
They are placed after global placement, before legalization.

The ECO needs the ghost-mask bit of the current block in the labeler's loop
stage, and the base design already has it there. The resolve unit hands the
bit to the labeler as ``loop_masked`` at the loop step of each pair, which is
the step at which the labeler forms the pair's seed flag (``issue_seed``)
from ``loop_high``, and the labeler registers it as ``pair_masked`` for the
filter. The ECO therefore adds ``loop_masked`` to the seed term of every
kept pixel, which takes a few gates and no alignment flops.

Power grid
----------

Metal1 rails follow the rows and reach TopMetal1 through stacked vias.
TopMetal1 straps run north to south and TopMetal2 straps east to west, both
at a pitch of 75.6 um, and the TopMetal2 straps are the block's supply pins
(``VDD`` and ``VSS``). Metal5 straps at a pitch of 25 um cross every macro's
Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and ``VDDARRAY!`` joins
``VDD``.

The chip's grid meets the block at its west and east edges, so static IR drop
is judged with each TopMetal2 strap fed only at its two ends, 2.5 um inside
the die. This is the least favourable feed that integration can give. The
limit is 3% of the supply on each rail. A strap carries the current of one
75.6 um slice of the core, and with the supply entering at both ends its
centre, 1.69 mm from either feed, has the largest drop.

Clocking
--------

``clk_core`` enters on the west edge beside band 1. Its tree keeps every net to
a fanout of eight, clock-pin slew at 150 ps or less at the typical corner, and
the macro clock pins on their own early branch, 1.1 to 1.6 ns ahead of the
register mean at the slow corner, so that macro input hold is met and the
read path keeps about 2 ns. The register mean should stay under 3.0 ns at
slow. ``flow/cts.tcl`` holds two plans, chosen by ``CLOCK_PLAN``: release
1.0's and release 1.1's. This section describes plan 1.1 and then how plan
1.0 differs.

The register clock is distributed by a trunk. A root buffer beside the pin
drives one branch for each logic region that holds ``clk_core`` sinks: the
south band, band 1, the register file's west end of row 3, and band 2. Each
branch runs in the macro-free column along the west edge and then east along
its band to a tap at the centroid of the region's sinks, through the same
number of ``sg13g2_buf_16`` stages, at most 1000 um apart. An
``sg13g2_buf_16`` drives that much wire in about 0.2 ns at slow, where two
stages 500 um apart take 0.3 ns, so the trunk has 13 buffers. Trunk nets keep
the default routing rule, since with twice the width and spacing the ECO's
routing left them open. A clock gate with more than 64 registers hangs on the
trunk beside its tap, so that its own tree starts where the band's tree does.
A gate inside a tap's tree is moved there too when its registers arrive later
at slow than the latest macro clock pin plus the margin below, because one
gate far from its tap would otherwise set the balance target for every
group. Placement puts some of the register file's stage gates beside their
enable logic, over 500 um from the west tap, and before the move their
registers arrived 0.35 to 0.42 ns after those of every other group.

The tree builder works from each tap and each gate. Registers are clustered by
six within 60 um under an ``sg13g2_buf_4`` leaf; band 2's leaves keep six
loads or fewer, so that the ECO's new registers can join them. The levels
above are ``sg13g2_buf_8``, with buffers at most 400 um of wire apart, and no
dummy loads are added. A net over eight loads is split by a copy of its
driver. Where a gate's registers lie on both sides of a macro, the builder
can drive a register from 500 um away across it, so every register or gate
more than 300 um from its tree buffer gets a buffer of its own beside it, and
the loads more than 300 um away move behind a further buffer beside the
driver wherever registers or gates sit nearer.

The taps and the gates on the trunk are then delayed until the mean register
latency below each of them is the same at slow, and the gates inside a tap's
tree follow, so the stream port registers in the south band sit on the
register mean. The target is the later of the deepest group's mean and the
latest macro clock pin plus 0.9 ns. The long macro branch is estimated here
with the platform's clock wire resistance, four times that of Metal4 and
Metal5 where it is routed, and release 1.0's lead read 1.29 ns at this stage
against 1.70 ns on the routed layout. In release 1.1 the lead read 1.073 ns
at this stage and 1.525 ns on the routed layout, and in ``release_111``
1.119 and 1.504 ns, so the margin of 0.9 ns gives 1.3 to 1.4 ns on the
routed layout. Most of each gap is taken
up by delay cells (``sg13g2_dlygate4sd3_1`` for 0.68 ns,
``sg13g2_dlygate4sd1_1`` for 0.30 ns), which cost 4.5 and 2.7 uW at typical
where ``sg13g2_buf_16`` steps cost 76 uW and ``sg13g2_buf_2`` steps 8.4 uW for
0.68 ns. The last 0.2 to 0.5 ns is set in measured steps of one
``sg13g2_buf_8`` ahead of a tap or trunk gate, or one ``sg13g2_buf_2`` ahead of
a gate inside a tree. A tap's delay cells sit ahead of a fixed
``sg13g2_buf_8``, so that the steps added behind it do not change their load.

The tree stage judges latency and slew on placement estimates only, so each
ECO round checks both again on the extracted layout. A port register more
than 0.3 ns off the register mean at the slow corner moves to the leaf of the
same gate's tree (or of the ungated tree) within 100 um whose buffer arrives
nearest the mean, and a tree buffer whose register or gate pins see more than
0.2 ns of slew at the slow corner is sized up one step. That limit lies at 110
to 150 ps at the typical corner on this tree.

The plan was derived from release 1.0's power by class (``runs/power_10.rst``).
Of that tree's 19.36 mW, the ``sg13g2_buf_8`` leaves took 4.2 mW of internal
power, the builder's ``sg13g2_buf_16`` upper levels 1.8 mW, the balance padding
2.5 mW (92 ``sg13g2_buf_16`` and 540 ``sg13g2_buf_2``), the trunk and its
repair buffers 1.3 mW, and the dummy loads 0.5 mW. The switching of the clock
pins and wires stays whatever drives them. The budget of 7.2 mW for these
classes, against a target of 5.34 mW, and the candidates that led to this
plan are in ``runs/power_10.rst`` and ``runs/clock_11.rst``.

Plan 1.0 spaces the trunk's stages 400 um apart and the clock repair buffers
500 um, uses ``sg13g2_buf_8`` leaves, the builder's ``sg13g2_buf_16`` upper
levels with buffers 200 um apart and its dummy loads, pads with
``sg13g2_buf_16`` ahead of taps and ``sg13g2_buf_2`` ahead of gates, and sets
the target at the latest macro pin plus 1.25 ns.

``clk_ring`` drives only the ring node, the register crossing and their
synchronizers. Scan uses mux-D flops in eight chains on ``clk_core`` and one
on ``clk_ring``; no chain mixes clocks or ends on a synchronizer's first
stage. A chain's last register times its scan output, so it is one clocked
straight from the clock port wherever the chain holds one, since those hang
on a balanced tap rather than inside a clock gate's tree.

Derivative SP
-------------

The derivative is the same block in about a fifth less area, for a chip that
has no room for release 1.1's outline. It is built from
``designs/tnr_sp.json``, whose file list has ``rtl/tnr_line_buffers_sp.sv``
in place of ``rtl/tnr_line_buffers.sv``. Both files hold the module
``tnr_line_buffers`` with the same ports, so no define or parameter selects
the derivative, and release 1.1's netlist and databases rebuild unchanged.
Function, ports, pin sides and order, clocks, modes, port budgets, scan and
resets are those of release 1.1, and the same testbench runs on both designs
cycle for cycle. The reference model is cycle-exact at the ports, which do not
change, so it serves both designs unchanged.

Line memories
~~~~~~~~~~~~~

``lb_cur_0`` to ``lb_cur_3`` and ``lb_ref_0`` to ``lb_ref_3`` become
``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um (0.150 mm2 against
0.264 mm2 for the 2P 1024x32). Word ``j`` holds pair columns ``2j`` (bits 0 up) and ``2j+1``, so
512 words hold 2,048 pixels. The current buffers use 48 of the 64 bits under
the write mask, the reference buffers all 64. The other six macros do not
change, and macro area falls from 3.513 to 2.601 mm2.

Line-buffer schedule
~~~~~~~~~~~~~~~~~~~~

A single-port macro takes one access a cycle, and a step can come in every
cycle. In row ``r`` with phase ``p = r mod 4``, buffer ``p`` is read for row
``r-4`` and written with row ``r``, buffer ``p+2`` is read for row ``r-2``,
and buffer ``p+1`` is idle. Buffer ``p+3`` holds row ``r-1``. With ``P`` pair
columns and ``M = P/2`` words a row, the accesses are fixed by the column's
parity, so they hold under any stall pattern:

.. list-table::
   :header-rows: 1

   * - Step
     - Access
   * - odd column ``2j+1``, ``j < M-1``
     - word ``j+1`` of buffers ``p`` and ``p+2`` read ahead
   * - last column ``P-1``
     - word 0 of buffers ``p+1`` and ``p+3``, the next row's, read ahead
   * - even column ``2j+2``
     - word ``j`` of buffer ``p`` written with columns ``2j`` and ``2j+1``
   * - column 0 of row ``r+1``
     - word ``M-1`` of buffer ``p`` written with row ``r``'s last two
       columns

A pair is written at the step after the input step that completed it, which
is always at an even column. At a row's end that step is the next row's
first, and it can be a flush step: row ``H``'s first step writes row
``H-1``'s last word. The write is therefore enabled by the input step that
completed the pair (``pair_ready``), not by the current step. Reads come only
at odd columns and writes only at even ones, so a macro never gets both in one
cycle. The unit asserts this for each macro on its separate read and write
requests, before the wrapper merges them into one enable, since the merged
enable would hide a clash and the kit's model returns plausible old data.

The read-ahead word is taken into a register at the next step (an even
column), through a four-way select of the row's phase, and serves that column
and the next. Word ``j`` of buffer ``p`` is read for row ``r-4`` at column
``2j-1`` (or at row ``r-1``'s last step for ``j = 0``) and overwritten at
column ``2j+2``, so it is always read before it is written. ``W`` is a
multiple of 16 from 32 to 2048, so every row has an even number of pair
columns and at least eight words. A write with ``A_REN`` low leaves
``A_DOUT`` as it was in the kit's model, and the registers hold the data in
any case.

The kit's models charge every toggle of a write-data pin (``A_DIN``), enabled
or not, and the four memories of a set share the pair registers, whose newer
half changes at every step. Each memory's write data is therefore the pair
ANDed with its own write gate, ``pair_ready`` and the row's phase, which is
open from the odd step that completes the pair to the even step that writes
it; the other three memories hold zero. The gate and the pair come from
registers, so the pins are steady in the write cycle. On the workload case
this takes the line memories' write-data toggles from 3.09 to 1.29 million
(``scripts/line_memory_toggles.sh``). The unit asserts that at most one gate
is open, that every write finds its gate open, and that a closed gate leaves
zero on the pins.

A core reset in mid-row clears ``pair_ready``, so no write follows the reset,
and leaves the memories with the rows written so far. No row reads them before
they are rewritten: after ``INIT`` a frame starts at row 0, and each row reads
only rows of its own frame (``read_select`` selects the middle row from row 2
on and the top row from row 4 on).

The unit holds 349 registers against release 1.1's 296: the input pair (56)
as before, the even column of the write pair (56), its word address and
phase, ``pair_ready``, the column parity, and the four read-ahead words
(224), which take the place of release 1.1's capture registers. Two clock
gates, opened at odd and at even steps, clock the write pair and the
read-ahead words.

Floorplan
~~~~~~~~~

Only three 784 um macros fit across the core, so the eight line memories
take three rows and the block has five macro rows. A band faces at most two
rows, so the rows stand, from the south:

.. list-table::
   :header-rows: 1

   * - Row
     - Macros
     - Pins
     - Faces
   * - 1
     - ``lb_cur_0`` to ``lb_cur_2``
     - south (R0)
     - south band
   * - 2
     - ``lb_ref_0`` to ``lb_ref_2``
     - north (MX)
     - band 1
   * - 3
     - ``lb_cur_3``, ``lb_ref_3``
     - south (R0)
     - band 1
   * - 4
     - ``label_row``, ``merge_table``, ``region_stats``
     - north (MX)
     - band 2
   * - 5
     - ``label_map_0``, ``label_map_1``, ``ghost_mask``
     - south (R0)
     - band 2

Rows 1 and 2, and rows 3 and 4, stand back to back with 20 um between them
for the macro grid. Rows 1 and 2 hold three macros each with four equal
channels, and the four streams' pins are centred under them. Row 3 takes
columns 1 and 2, and rows 4 and 5 are packed to the east with the same
channel, so the west ends of rows 3 to 5 hold the register file and the
north pins. The bands share the height left by the macros (1,335.85 um with
the two gaps) in the ratio 150:440:185:70 (south, band 1, band 2, north).
The south band is deeper than release 1.1's, since it holds the pin logic of
row 1 besides the stream buffers. ``flow/macros_tnr_sp.tcl`` and
``flow/floorplan_tnr_sp.tcl`` hold this stack; the rest of the floorplan,
grid and tree scripts are shared with release 1.1.

The outline is fixed from the derivative's first full pass (``sp_first``
in the run records), run on a first outline of 6.662 mm2 of core that took
release 1.1's routed cells. That pass had 0.8673 mm2 of cells after global
route, and release 1.1 grew by 0.94% from there to its final database, so the
derivative's routed cells come to 0.8755 mm2, 25% over the scan netlist's
0.6982 mm2. With the macros' 2.6009 mm2 at 53% this sets ``CORE_AREA`` to
6.559 mm2. The rows and the lower bands are rounded up to the row grid, and
the north band takes up the rounding, which gives:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Die
     - 3,058.68
     - 2,184.84
     - 6.683
   * - Core
     - 3,036.00
     - 2,162.16
     - 6.564

The die is 6.683 mm2 against 7.0 mm2 allowed and 8.504 mm2 for release 1.1.
The channels of rows 1 and 2 are 170.6 um wide. The scan netlist fills 50.3%
of this core and the placed design 51.9%.

Clocking and power
~~~~~~~~~~~~~~~~~~

The tree is plan 1.1 on the new outline: a trunk to each band and to the
west end of rows 3 and 4, balanced taps, the early macro branch with one
entry for each of the five rows, and band 2's leaves at six loads or fewer.
The aims stay those of release 1.1: a macro clock lead of 1.1 to 1.6 ns and a
register mean under 3.0 ns at slow.

One addition: the core reset synchronizer takes a tap of its own. It sits by
``rst_core_n`` at the west end of band 1, about 1,200 um from that band's tap,
and on the band's tree the builder hung it on a leaf 1,200 um east, behind
long-wire buffers: in ``release_12h`` it reached its clock pin 0.718 ns after
the register mean at slow, over the 0.5 ns port skew limit, and the ECO
rounds found no ungated leaf within 100 um to move it to. The
``own_clock_taps`` list in ``flow/macros_tnr_sp.tcl`` gives the registers
under ``u_reset_core`` a tap at their centroid, on a trunk branch with the
same three stages as the others, and the balance pads that tap like a band.
At the tree stage of commit ``7d76616`` the synchronizer reads 3.163 ns at
slow against a register mean of 3.120 ns (``4_cts_func.txt``); release 1.1
names no such tap, and its ``4_cts.odb`` rebuilt byte-equal with the change.

The 1P 512x64 reads in 6.42 to 6.73 ns
at slow (7.55 ns for the 2P) and needs 1.05 ns of data hold at slow and
0.41 ns at fast, which the lead covers.

A set of line memories (current or reference) takes 1.5 accesses a step
against 3 for the 2P macros, but a 64-bit access costs more (typical: 68.9
pJ read and 80.0 pJ write, against 48.3 and 58.9 pJ for a 2P port), so their
energy falls by about 30%. The power budget takes the line memories at 0.70
of release 1.1's share, less the clock power of the new registers; these
are estimates until the derivative's sign-off power run.
