ECO rounds: estimates and slew of the nets they change
======================================================

Cause
-----

``branch_full`` (``b438041``) failed sign-off only on ``electrical``: 1.044
ns of slew at slow, against 1.0 ns, on 5 pins. A probe on its ``6_final``
with the sign-off command's slow extraction listed every signal net whose
load pins see over 0.75 ns:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Pin span (um)
     - Wire (fF)
     - Slew, extracted (ns)
     - Slew, placement estimate (ns)
   * - ``net27523``
     - ``wire27534`` buf_2 (second round)
     - 1,036
     - 306
     - 1.044
     - 0.684
   * - ``u_frame_control/net27521``
     - ``wire27532`` buf_2 (second round)
     - 1,016
     - 295
     - 1.010
     - 0.660
   * - ``u_regfile/net19367``
     - ``place19367`` buf_4 (placement)
     - 874
     - 432
     - 1.001
     - 0.350
   * - ``u_motion/u_noise/net27011``
     - ``wire27022`` buf_4 (second round)
     - 947
     - 380
     - 0.856
     - 0.379

Two causes stand out in the rounds' logs and in the probe:

- Every round printed ``[WARNING EST-0027] no estimated parasitics. Using
  wire load models.``: a net that the repair changes loses its extracted
  parasitics and was then timed on wire-load models, which passed both new
  1 mm nets of the second round.
- The repair buffers a net by its own estimate of the wire. On
  ``6_1_eco``'s extraction ``u_regfile/net19367`` read 0.999 ns, and after
  the second round 1.001 ns: its estimate (0.350 ns) saw nothing to repair.
  A session that ran ``repair_design`` on ``6_final`` with the extraction
  loaded left it at 1.001 ns as well.

Over the 996 two-pin nets of 300 um and more in that extraction, the wire
capacitance per micron of pin span has a median of 0.192 fF/um, a 95th
percentile of 0.364 and a maximum of 0.662, against the platform's
estimate of 0.173; the resistance per micron has a median of 0.75 ohm/um
and a 99th percentile of 2.04, under the platform's 2.07. The long nets
that miss are those that the router takes round a congested region.

Fix (``860c353``, ``d54b45d``, ``10bf993``)
-----------------------------------------------

In each ECO round (``flow/eco.tcl``):

- after the clock pass, ``estimate_parasitics -placement`` with the wire
  capacitance set to 0.364 fF/um, and the extraction read again over it, so
  that only the nets that the repair changes are estimated, and no longer
  on wire-load models;
- after ``repair_design``, each net that the repair left alone and whose
  extracted slew at slow is over 0.8 ns gets its driver sized up one step
  (registers, macros and ports are listed, not sized);
- the clock nets, held from the repair, are released before antenna
  repair.

Runs
----

- ``eco_slew_t2``: the second round alone, with the fix, on ``branch_full``'s
  ``6_1_eco`` and its extraction (four threads, output ``6_final_t2``
  without fill), then ``signoff --only parasitics,slack,electrical``. The
  round found 85 slew misses (70 in ``branch_full``), inserted 78 buffers
  and resized 36 cells; the slew pass found no net left over 0.8 ns. 156
  cells were added, resized or moved (85 in ``branch_full``). Sign-off:
  ``electrical`` has no miss (it failed only on its pending row), ``slack``
  passes 39 of 39 items: setup +0.444 ns func slow, +0.804 shift slow; hold
  +0.070 slow, +0.057 typical, +0.028 fast in both modes.
- The first full try of the fix stopped in the first round with ``[ERROR
  EST-0104] inconsistent parasitics state`` at ``global_route
  -start_incremental``: the estimate was set up before the clock pass, whose
  edits were then left pending. The estimate now follows the clock pass.
- The second try stopped after the first round's detailed route, in
  antenna repair: ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch
  net`` on a rerouted tree net of the clock pass. The clock nets are now
  released after the repair.

Not checked here: the hold repair of the first round took 46 buffers for
354 endpoints (349 in ``branch_full``), since its buffers' nets are now
estimated with wire; its effect shows in the full run.
