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

First fix, not kept (``860c353``, ``d54b45d``, ``10bf993``)
-----------------------------------------------------------

In each ECO round (``flow/eco.tcl``):

- after the clock pass, ``estimate_parasitics -placement`` with the wire
  capacitance set to 0.364 fF/um, and the extraction read again over it, so
  that only the nets that the repair changes are estimated, and no longer
  on wire-load models;
- after ``repair_design``, each net that the repair left alone and whose
  extracted slew at slow is over 0.8 ns gets its driver sized up one step;
- the clock nets, held from the repair, are released before antenna
  repair.

Runs of the first fix:

- ``eco_slew_t2``: the second round alone, with the fix, on ``branch_full``'s
  ``6_1_eco`` and its extraction (four threads, output without fill), then
  ``signoff --only parasitics,slack,electrical``. The round found 85 slew
  misses (70 in ``branch_full``), inserted 78 buffers and resized 36 cells;
  the slew pass found no net left over 0.8 ns. 156 cells were added,
  resized or moved (85 in ``branch_full``). Sign-off: no ``electrical``
  miss, ``slack`` 39 of 39 items: setup +0.444 ns func slow, +0.804 shift
  slow; hold +0.070 slow, +0.057 typical, +0.028 fast in both modes.
- The first full try stopped in the first round with ``[ERROR EST-0104]
  inconsistent parasitics state`` at ``global_route -start_incremental``:
  the estimate was set up before the clock pass, whose edits were then left
  pending. The estimate was moved after the clock pass.
- The second try stopped after the first round's detailed route, in
  antenna repair: ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch
  net`` on a rerouted tree net that the clock pass had resized. The clock
  nets were then released after the repair.
- ``eco_est_full`` (``10bf993``, seven threads, both rounds from
  ``branch_full``'s ``5_route``): the first round inserted 417 buffers in
  261 nets and 46 hold buffers for 354 endpoints (182 and 349 in
  ``branch_full``), and its output read setup -0.302 ns and slew up to 1.81
  ns on the extraction. Several of its new wire buffers were buf_16 into a
  single load 770 to 1,000 um away, whose wire alone is too slow. The
  second round's repair changed those nets again on its estimates, so the
  slew pass skipped them. ``signoff --only parasitics,slack,electrical`` on
  its ``6_final``: slew over 1.0 ns on 19 pins at slow (worst
  ``u_regfile/_8037_/C`` 1.791 ns), hold -0.038 ns at slow and -0.021 ns at
  fast (5 endpoints), setup +0.484 ns. Not kept.

Fix kept (``128346e``)
----------------------

The two repair rounds are those of ``b438041`` again, byte for byte, so
their databases equal ``branch_full``'s (the first round's stamp matched
and was not rerun; the second round, rerun at seven threads, reported the
same 85 cells and 179 nets). A third round, ``flow/eco_slew.tcl``, reads
the sign-off command's extraction of the second and changes nothing but
the nets whose load pins see over 0.8 ns at slow, each by its measure:
where the farthest load lies over 500 um from the driver, an
``sg13g2_buf_8`` goes halfway between the driver and the loads' centre;
otherwise the driver is sized up one step. Then legalization of the new
cells only, reroute of their nets, antenna repair and fill.

``eco_slewtest``: that round on ``branch_full``'s ``6_final`` (fill
removed first; four threads), then ``signoff --only
parasitics,slack,electrical``:

::

  slew on the extraction: 4 nets over 0.8 ns, 4 split, 0 drivers sized up, 0 left
  4 cells added, resized or moved; 8 nets rerouted

.. list-table::
   :header-rows: 1

   * - Figure
     - ``branch_full``
     - ``eco_slewtest``
   * - slew at slow, worst data pin
     - 1.044 ns (5 pins over 1.0)
     - 0.528 ns against the macro pin's own 0.595 ns (none over)
   * - setup WNS
     - +0.145 ns
     - +0.144 ns
   * - hold WNS
     - +0.047 ns (fast)
     - +0.047 ns (fast)

Only those three checks ran on ``eco_slewtest``; the whole command ran in
``release_full`` (``runs/release_full.rst``).
