Karakoram-TNR interface
=======================

This document gives what is seen at the ports and registers of ``tnr``. It is
complete enough to build a reference model and a testbench from. The function
behind it (motion detection, labeling, resolve and filter) is specified in the
plan, whose rules this document refers to by section.

Clocks and cycles
-----------------

``clk_core`` runs at 105 MHz (9.52 ns) and ``clk_ring`` at 25 MHz (40 ns). The
two are asynchronous. Every port belongs to one of them, as the port tables
show. All flops capture on the rising edge.

A cycle of a clock is the time from one of its rising edges to the next. In
this document, a value "in cycle c" is the value that a flop holds after edge
c, or the value that an input holds before edge c+1. A transfer on a
valid/ready port happens in cycle c when valid and ready are both 1 in cycle c.
Its effect is seen from cycle c+1 on.

Every output comes from a flop, so no output depends on an input of the same
cycle. While an AXI4-Stream master output is not valid, its ``tdata``,
``tlast`` and ``tuser`` keep the values of the last beat transferred (zero
after reset). The same holds for ``ring_out_data``.

Ports
-----

.. list-table:: Core ports (``clk_core``)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``s_pix_tdata``
     - in
     - 24
     - current pixels: lane 0 in [11:0], lane 1 in [23:12]
   * - ``s_pix_tvalid``, ``s_pix_tready``
     - in, out
     - 1, 1
     - handshake
   * - ``s_pix_tlast``
     - in
     - 1
     - last pair of a line (checked, see Status)
   * - ``s_pix_tuser``
     - in
     - 1
     - first pair of a frame
   * - ``s_ref_tdata``
     - in
     - 32
     - reference pixels: lane 0 value [11:0] and count [15:12], lane 1 value
       [27:16] and count [31:28]
   * - ``s_ref_tvalid``, ``s_ref_tready``, ``s_ref_tlast``, ``s_ref_tuser``
     - in, out, in, in
     - 1 each
     - as for ``s_pix``
   * - ``m_wb_tdata``
     - out
     - 32
     - write-back: lane 0 value [11:0] and new count [15:12], lane 1 value
       [27:16] and new count [31:28]
   * - ``m_wb_tvalid``, ``m_wb_tready``, ``m_wb_tlast``, ``m_wb_tuser``
     - out, in, out, out
     - 1 each
     - handshake, end of line, start of frame
   * - ``m_dm_tdata``
     - out
     - 24
     - filtered pixels to demosaic: lane 0 [11:0], lane 1 [23:12]
   * - ``m_dm_tvalid``, ``m_dm_tready``, ``m_dm_tlast``, ``m_dm_tuser``
     - out, in, out, out
     - 1 each
     - as for ``m_wb``

.. list-table:: Ring ports (``clk_ring``)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk_ring``
     - in
     - 1
     - register ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 32
     - packets arriving from the previous ring node
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - out, in, out
     - 1, 1, 32
     - packets leaving for the next ring node

.. list-table:: Test ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - holds the internal resets at the reset pins during test
   * - ``scan_in``
     - in
     - 9
     - chain inputs: [7:0] on ``clk_core``, [8] on ``clk_ring``
   * - ``scan_out``
     - out
     - 9
     - chain outputs, tied low in the RTL until chains are stitched

In functional use ``scan_en`` and ``scan_mode`` are 0. During test they are
static while the clocks run, and change only with ``clk_core`` stopped or at
least four ``clk_core`` periods (38.08 ns) before the next active edge. The
flow's own timing mode relies on this bound; the sign-off modes hold both
pins constant.

Pixel streams
-------------

A frame is ``W`` pixels wide and ``H`` rows high, as the active copy of
``FRAME_SIZE`` gives. Each beat carries a pair of adjacent pixels of one row:
lane 0 at even column ``x = 2k`` and lane 1 at ``x = 2k+1``, where ``k`` is
the pair index, ``0 <= k < P`` and ``P = W/2``. Beats arrive in raster order.
Output pair ``q`` (``q = y*P + k``) is the filtered pixel pair of row ``y``
and pair ``k``. ``m_wb_tuser`` and ``m_dm_tuser`` are 1 on pair 0 of a frame,
``m_wb_tlast`` and ``m_dm_tlast`` on the last pair of each row (``k = P-1``).

The two input streams are joined: a pair is taken only when a beat is waiting
from both. Input ``tlast`` and ``tuser`` do not steer the pipeline inside a
frame. The block counts pixels and rows from the frame size, and only checks
``tlast`` and ``tuser`` (see Status). Between frames, ``tuser`` aligns the two
streams (see Frame sequence).

Input buffers
~~~~~~~~~~~~~

Each input port has a buffer of three beats. Its occupancy in cycle ``c`` is
``occ(c)``. A beat is pushed in a cycle with a transfer, and popped when a
step takes it or when it is dropped in state ``WAIT_SOF``. A beat pushed in
cycle ``c`` can be popped from cycle ``c+1``.

``s_pix_tready`` and ``s_ref_tready`` are 1 in cycle ``c`` exactly when all of
these hold in cycle ``c``:

* the core is ready (out of reset and past ``INIT``),
* the state is ``FRAME`` and the number of steps of the frame taken so far
  plus ``occ(c)`` is below ``P*H``, or the state is ``WAIT_SOF`` and the
  port may take its beat by the rule below,
* the port's own ``occ(c) < 3``.

In ``WAIT_SOF`` a port takes only a beat that it has already seen. When a
port offered a beat in cycle ``c-1`` without a transfer (``tvalid`` 1,
``tready`` 0), AXI4-Stream requires the source to hold that beat into cycle
``c``, and the port may take it in cycle ``c`` when

* its ``tuser`` is 0 (the beat is then dropped, see Frame sequence),
* or the other port also offered a beat with ``tuser = 1`` in cycle ``c-1``
  without a transfer, so that the two start beats are taken in the same
  cycle ``c``.

The first cycle after ``INIT`` follows the same rule, with ``c-1`` the last
cycle of ``INIT``, in which ``tready`` is 0. Both ports may also take a beat
in the cycle after both start beats were taken, which is the cycle that
starts the frame, whatever was offered. So the two start beats of a frame
are only ever taken in the same cycle, and a core reset loses both of them
or neither. A port drops at most one beat every two cycles, and a start
beat first offered in ``WAIT_SOF`` is taken in the next cycle at the
earliest.

So a port takes exactly the ``P*H`` beats of a frame, counting the beats
waiting in its buffer when the frame starts, and no beat of the next frame
before ``WAIT_SOF``. Start beats that wait at both sources while the state is
``DRAIN`` or ``RESOLVE`` are taken in the first cycle of ``WAIT_SOF``, and the
first line of a frame arrives at two pixels per cycle.

Output buffers
~~~~~~~~~~~~~~

Each master port has a buffer of two beats, whose head drives the port. A
step that produces output pair ``q`` pushes it into both buffers in the
cycle of the step. A beat is popped in a cycle where ``tvalid`` and ``tready``
are both 1. ``tvalid`` is 1 in cycle ``c`` exactly when ``occ(c) > 0``.

Steps
~~~~~

The pipeline moves by steps. A step is taken in cycle ``c`` exactly when the
state is ``FRAME`` and

* ``occ_wb(c) < 2`` and ``occ_dm(c) < 2``, and
* either at least ``P*H`` steps of the frame have been taken (flush step), or
  ``occ_pix(c) > 0`` and ``occ_ref(c) > 0`` (input step).

Input step ``s`` (``0 <= s < P*H``) takes the head of both input buffers as
input pair ``s``. A frame has ``N = P*(H+2) + 8`` steps. The step with index
``s = q + 2P + 8`` pushes output pair ``q``, for ``0 <= q < P*H``. Steps with
``s < 2P + 8`` push nothing. The labeler processes pair ``q`` at step
``q + 2P + 5`` (plan, Labeling).

Output tready never stalls the pipeline directly. The room test above uses
only the buffers' occupancy, so with both ``tready`` held at 1 and both inputs
always valid, a step is taken in every cycle of a frame and each line is
accepted at two pixels per cycle.

Frame sequence
--------------

The core is in one of five states.

.. list-table::
   :header-rows: 1

   * - State
     - What happens
   * - ``INIT``
     - Memories are cleared. It lasts 1028 cycles after the core leaves reset.
   * - ``WAIT_SOF``
     - Streams are aligned on ``tuser``. Each port takes beats with
       ``tuser = 0`` on its own, and the start beats of both ports together
       (Input buffers). In each cycle, each input buffer whose head beat has
       ``tuser = 0`` drops that beat. When both heads are present and both
       have ``tuser = 1`` in cycle ``c``, the frame starts:
       the state is ``FRAME`` from cycle ``c+1``, and, if a commit is pending
       in cycle ``c``, the active copies of all staged registers are loaded
       from the staging registers at edge ``c+1`` and the pending flag is
       cleared. Nothing is dropped in the cycle that starts the frame.
   * - ``FRAME``
     - Steps are taken as above. After the step with index ``N-1`` (in cycle
       ``c``) the state is ``DRAIN`` from cycle ``c+1``.
   * - ``DRAIN``
     - The union engine finishes its queue. In a cycle where the queue is
       empty and the engine is idle, the state is ``RESOLVE`` from the next
       cycle.
   * - ``RESOLVE``
     - The resolve pass runs for exactly ``T = 15*L + 2*B + 32`` cycles,
       where ``L`` is the number of labels allocated in the frame and
       ``B = (W/16)*(H/16)`` the number of blocks. The state is then
       ``WAIT_SOF``.

The first step of a frame can be taken in the cycle after the frame starts.
An early next frame is never lost: its beats wait at the source, since
``tready`` is low from the frame's last beat until ``WAIT_SOF``.

The union engine
~~~~~~~~~~~~~~~~

The engine's timing decides when its queue is full, which is seen at the
ports through the merge overflow rule. Requests (pairs of labels ``a`` and
``b``) wait in a queue of 16 entries. The engine is in one of four states and
uses the merge table (plan, Labeling).

.. list-table::
   :header-rows: 1

   * - State
     - Cycles
     - Action
   * - ``IDLE``
     - 1
     - if the queue is not empty in this cycle, pop its head ``(a, b)``,
       set ``x = a`` and go to ``FIND_A``; else stay
   * - ``FIND_A``
     - 2 per read
     - read ``parent[x]``; if the entry is linked, ``x`` takes its parent and
       the read repeats; else ``ra = x`` and go to ``FIND_B`` with ``x = b``
   * - ``FIND_B``
     - 2 per read
     - the same for ``b``, giving ``rb``
   * - ``LINK``
     - 1
     - if ``ra != rb``, write ``parent[max(ra, rb)] = min(ra, rb)`` marked
       linked; go to ``IDLE``

A request of depths ``da`` and ``db`` (links from ``a`` and ``b`` to their
roots) takes ``1 + 2*(da+1) + 2*(db+1) + 1`` cycles. A request is pushed in
the cycle of the labeler step that makes it, if the queue holds fewer than 16
entries in that cycle; a pop in the same cycle does not make room.

Reset and initialization
------------------------

Each reset input is asserted asynchronously and released through a
two-flop synchronizer of its own clock. Let edge ``e`` be the first rising
edge of ``clk_core`` at which ``rst_core_n`` is sampled high. The core is out
of reset from cycle ``e+1``, is in ``INIT`` in cycles ``e+1`` to ``e+1028``,
and in ``WAIT_SOF`` from cycle ``e+1029``. So the first beat can be accepted
in cycle ``e+1029``. The ring node likewise leaves reset in cycle ``r+1`` for
the first ring edge ``r`` that samples ``rst_ring_n`` high.

The minimum length of either reset is 320 ns (eight ring cycles), and it
applies to each alone and to both together.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Every core flop is cleared at once: buffers, pipeline, frame state,
       staging and active registers (to reset values), commit flag, status
       and counters. The input ``tready`` and master ``tvalid`` outputs fall
       at once. After release the memories are cleared in ``INIT``. The ring
       node keeps running. A request that it is handing to the core is
       answered with an error response, code 1, as soon as it sees the core
       leave the ready state, and every request that reaches it while the
       core is not ready is answered so without any access.
   * - ``rst_ring_n``
     - Every ring flop is cleared at once, and a packet inside the node is
       lost without a response. A request that the core has already seen is
       performed once; one that it has not seen is never performed. The core
       keeps running, and the pixel streams are not disturbed. After release
       the node starts no new request until the core has dropped the
       acknowledge of the old one.

A reset of one domain reaches the other only through synchronizers: the
four-phase request and acknowledge of the register crossing, and the core's
ready flag.

Register ring
-------------

Packets
~~~~~~~

A packet is two words on the ring, a header and then a data word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - kind: 1 write request, 2 read request, 9 write response, 10 read
       response, 15 error response
   * - [27:20]
     - node; this block is node ``0x1C``
   * - [19:12]
     - reserved, carried unchanged
   * - [11:0]
     - word address

A packet addressed to another node, or of any kind other than 1 or 2, is
passed on unchanged. A request to node ``0x1C`` is answered in place: the
response keeps the header's node, reserved and address fields and replaces
its kind. A write response carries data 0, a read response the register
value, and an error response the error code.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - the core is in reset or in ``INIT``; nothing was done
   * - 2
     - a write to a staged register or to ``COMMIT`` while a commit is
       pending; nothing was written
   * - 3
     - no register at that address, or a write to a read-only register

Node timing
~~~~~~~~~~~

The node takes one packet at a time. Its states, in ``clk_ring`` cycles,
are listed below. ``ring_in_ready`` is a flop that reset clears, so it is 0
while the node is in reset and in its first cycle out of reset (``r+1``), and
rises in cycle ``r+2`` with the node in ``RX_HEAD``. No packet is taken into
logic in reset.

.. list-table::
   :header-rows: 1

   * - State
     - Outputs
     - Next
   * - ``RX_HEAD``
     - ``ring_in_ready = 1``
     - on a transfer, the header is kept and the state is ``RX_DATA``
   * - ``RX_DATA``
     - ``ring_in_ready = 1``
     - on a transfer, the data word is kept and the state is ``DECIDE``
   * - ``DECIDE``
     - none
     - a request for this node goes to ``WAIT_ACK_LOW``, or straight to
       ``TX_HEAD`` with error code 1 if the synchronized core ready flag is 0
       in this cycle; any other packet goes to ``TX_HEAD`` unchanged
   * - ``WAIT_ACK_LOW``
     - none
     - if the core ready flag is 0, error code 1 and ``TX_HEAD``; else, once
       the synchronized acknowledge is 0, raise the request and go to
       ``REQ``
   * - ``REQ``
     - none
     - if the synchronized acknowledge is 1, take the core's result, drop
       the request and go to ``TX_HEAD``; else if the core ready flag is 0,
       drop the request, error code 1 and ``TX_HEAD``
   * - ``TX_HEAD``
     - ``ring_out_valid = 1``, header
     - on a transfer, ``TX_DATA``
   * - ``TX_DATA``
     - ``ring_out_valid = 1``, data word
     - on a transfer, ``RX_HEAD``

The address, write data and direction of a request are held in ring-domain
registers from ``DECIDE`` until the request is dropped. On the core side, the
request and the ring's acknowledge are each synchronized by two flops. In a
core cycle in which the synchronized request is 1, the acknowledge is 0 and
the core is ready, the access is performed: its effect is seen from the next
cycle, the acknowledge rises at the next edge and the result (code and read
data) is held with it. In a core cycle in which the synchronized request is 0
and the acknowledge is 1, the acknowledge falls at the next edge. The core's
ready flag is a core flop that is 1 outside reset and ``INIT``; the ring
synchronizes it by two flops.

Registers
~~~~~~~~~

Staged registers are written into a staging copy. Reads return the staging
copy. The pipeline uses an active copy, loaded from the staging copy at the
first frame start after a write to ``COMMIT`` (see Frame sequence). While a
commit is pending, writes to staged registers and to ``COMMIT`` are refused
with code 2, so a frame always runs on tables that were complete at the
commit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - ``0x000``
     - ``ID``
     - read
     - [31:0] ``0x544E5201``
     - ``0x544E5201``
   * - ``0x001``
     - ``FRAME_SIZE``
     - staged
     - [11:0] width ``W``, [27:16] height ``H``
     - 1920, 1280
   * - ``0x002``
     - ``MIN_REGION``
     - staged
     - [21:0] minimum region size in pixels
     - 64
   * - ``0x003``
     - ``COMMIT``
     - write
     - any write sets the pending flag; reads return 0
     - 0
   * - ``0x004``
     - ``STATUS``
     - read, write 1 to clear
     - see below
     - 0
   * - ``0x005``
     - ``LABELS``
     - read
     - [10:0] labels allocated in the last completed frame
     - 0
   * - ``0x010`` + n
     - ``BLEND_WEIGHT[n]``, n = 0..15
     - staged
     - [8:0] weight of new count n, in 1/256; values over 256 act as 256
     - round(256/(n+1))
   * - ``0x100`` + 64c + 2s
     - ``NOISE_A[c][s]``
     - staged
     - [11:0] start, [23:16] low slope, [31:24] high slope
     - start ``s*floor(4096/S)``, slopes 4 and 12
   * - ``0x101`` + 64c + 2s
     - ``NOISE_B[c][s]``
     - staged
     - [15:0] low base, [31:16] high base
     - 96, 288

Here ``c`` is the Bayer channel (0 to 3) and ``s`` the segment (0 to
``S-1``), with ``S = NOISE_SEGMENTS``. Bits not named read as 0 and are
ignored on writes. ``W`` must be a multiple of 16 from 32 to 2048, and ``H`` a
multiple of 16 from 16 to 1280. Other values give undefined results.

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``commit_pending``
     - a commit waits for the next frame start
   * - 1
     - ``label_overflow``
     - sticky: a frame ran out of labels
   * - 2
     - ``merge_overflow``
     - sticky: a frame found the union queue full
   * - 3
     - ``busy``
     - state is ``FRAME``, ``DRAIN`` or ``RESOLVE``
   * - 4
     - ``pix_framing``
     - sticky: an input step took an ``s_pix`` beat whose ``tlast`` or
       ``tuser`` disagreed with its place in the frame
   * - 5
     - ``ref_framing``
     - sticky: the same for ``s_ref``
   * - [31:16]
     - ``frames``
     - frames completed, modulo 65536

A read returns the state of the cycle in which the core performs it. The
sticky bits are cleared by writing 1 to them. Setting wins over clearing in
the same cycle. For the labeler step of pair ``q`` in cycle ``c``, an
overflow of that pair reads 1 from cycle ``c+2``, and so does a framing error
for an input step in cycle ``c``. ``frames`` counts up, and
``LABELS`` is loaded, at the edge that ends the last ``RESOLVE`` cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - A ring write to a staged register, or a commit, in the cycle that
       starts a frame
     - Decided by the pending flag in that cycle: with a commit pending the
       copy is loaded and the write is refused (code 2); with none pending
       the write lands in staging and waits for a later commit.
   * - A ring access while the core is in reset or ``INIT``
     - Error response with code 1, nothing written.
   * - A ring write to ``STATUS`` in the cycle that a sticky bit is set
     - The bit stays set.
   * - A core reset while a ring request crosses
     - Error response with code 1 (the register is reset anyway). A reset
       that starts after the ring node has sampled the core's acknowledge
       comes too late for that: the node sends the finished access's
       response, with the value read, or a write response for a write that
       the reset then clears. The result registers have no reset for this
       reason.
   * - A ring reset while a ring request crosses
     - No response. The access is done once or not at all.
   * - Macro read and write of one address in one cycle
     - Never issued. Each memory wrapper holds an assertion that fails if
       it happens.
   * - Read and write of one single-port line memory in one cycle (derivative
       SP)
     - Never issued: reads come at odd-column steps and writes at
       even-column steps. The line-buffer unit asserts it on each macro's
       separate requests.
   * - Beats of the next frame during ``DRAIN`` or ``RESOLVE``
     - Not taken: ``tready`` is low until ``WAIT_SOF``.
   * - A stream that restarts in mid-frame after a core reset
     - Beats are dropped on each stream separately until its own ``tuser``.
       The start beats are then taken on both ports in one cycle.
   * - A start beat on one port in ``WAIT_SOF`` while the other port offers
       none, or a beat with ``tuser = 0``
     - Not taken: the port's ``tready`` stays low until the other port also
       offers its start beat. A core reset in the meantime loses no start
       beat, so the first frame after it joins the same frame on both
       streams.

Derivative SP
-------------

The derivative (``designs/tnr_sp.json``) has the same ports, pin order,
clocks, handshakes, step timing, latency, register map and reset behaviour
as release 1.1, cycle for cycle, so everything above applies to it
unchanged, and the same testbench and reference model judge both. Only its
eight line memories differ: they are single-port 512x64 macros, read ahead
at odd-column steps and written at even-column steps (the specification,
Derivative SP). Nothing of this is visible at the ports.

A core reset in mid-row leaves the line memories with the rows written
before it, and no write is made after it. No row reads them before they are
rewritten, since every frame starts at row 0 after ``INIT`` and each row reads
only rows of its own frame, the middle row from row 2 on and the top row from
row 4 on.
