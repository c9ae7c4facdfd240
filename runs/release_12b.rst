Release run 1.2, second attempt: the same checkout from its last repair round
=============================================================================

The checkout of ``release_12a`` (``runs/release_12a.rst``) was moved to
commit ``53eb591``, whose slew round splits long nets of registers and
macros too, and the same command was run again in it::

  make -j3 sp-signoff NUM_CORES=7 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1

Since every stage reruns only when the content of its inputs changes, it
started from the last repair round (``eco_6_final: inputs changed``); the
databases up to ``6_3_eco`` are ``release_12a``'s. This is therefore not a
build from an empty ``build/``. It ran the last round, the GDS, revision B's
ECO, both sets of views, the sign-off command on both revisions with
``--record``, and the own checks.

Last repair round
-----------------

.. code-block:: text

   routed: setup WNS 0.190 ns (slow), hold WNS 0.050 ns (fast), 0.118 ns (slow)
   net labels_used\[6\]: 1.175 ns of slew at slow, farthest load 487 um away, sg13g2_buf_8 at (1016.0, 1580.5)
   net labels_used\[7\]: 1.035 ns of slew at slow, farthest load 533 um away, sg13g2_buf_8 at (995.3, 1597.0)
   net u_lines/cur_pair_low\[11\]: 0.835 ns of slew at slow, farthest load 610 um away, sg13g2_buf_8 at (1412.1, 535.7)
   net net25219: 1.194 ns of slew at slow, farthest load 1046 um away, sg13g2_buf_8 at (1605.5, 372.8)
   net net25220: 1.217 ns of slew at slow, farthest load 1006 um away, sg13g2_buf_8 at (1624.9, 363.5)
   slew on the extraction: 5 nets over 0.8 ns, 5 split, 0 drivers sized up, 0 left
   capacitance on the extraction: 2 macro outputs buffered
   7 cells added, resized or moved; 14 nets rerouted

``labels_used[6]`` has its farthest load 487 um away, so a rule that split
only nets over 500 um would have left it.

Release 1.1 unchanged
---------------------

In the release 1.1 build of the working copy, ``make route NUM_CORES=7``
reran only the last round (``eco_6_final: inputs changed``). It splits the
same two nets as before (``2 nets over 0.8 ns, 2 split, 0 drivers sized
up, 0 left``), ``6_final.odb`` is equal to ``release_11``'s byte for byte
(sha256 ``9a2ecc845ed7787a...``), and the stage report
``6_final_func.txt`` is equal line for line. Release 1.1's synthesized
netlist at commit ``c3998c0`` (``make synth`` in a clean clone) equals
``release_11``'s apart from its ``src`` attributes (231,322 lines each).

Revision A
----------

.. code-block:: text

   SIGNOFF OPEN tnr_sp (not signed off): 28 passed; open: ir; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=6.6827e+06 core_area_um2=6.5633e+06 cell_area_um2=8.5743e+05 ... power_mw=43.175 period_ns=9.52 setup_slack_ns=0.23607 hold_slack_ns=0.050011

``record`` wrote 14 figures to ``runs/signoff.csv`` and compared none, so it
is not applicable in this run. Every other check passed, among them:

- slack: setup +0.236 ns at slow (``s_ref_tvalid`` into
  ``u_stream_in/u_ref_buffer/in_ready``), +1.381 ns in mode ``shift``;
  hold +0.050 ns at fast, +0.065 ns at typical, +0.118 ns at slow;
- clocks: register mean 2.746 / 1.729 / 1.157 ns at slow / typical / fast,
  port-register skew 0.293 / 0.186 / 0.112 ns (366 registers), ``clk_ring``
  0.385 / 0.239 / 0.155 ns (limit 1.2), clock-pin slew 111.5 ps at typical;
- electrical: no pin over; worst data slew 0.525 ns at slow on
  ``lb_ref_1`` ``A_DIN[28]`` (limit 0.595), worst load 63.95 fF on
  ``lb_ref_0`` ``A_DOUT[38]`` (limit 64);
- power 43.175 mW on the workload (clock network 11.07, macros 13.04);
- placement 52.69% utilization; routing and antenna clean; drc no marker
  on 862 rules; lvs match with the SRAMs as black boxes; bench 16 of 16,
  coverage 99.6% lines and 97.8% branches, mutants 27 of 30 and 18 of 20;
- ``ir``: open on its pending row, as in ``release_12a``.

The flow's report of ``6_final`` and ``make sp-clock-corners`` on this
database: slow setup WNS 0.604 ns, fast hold WNS 0.013 ns on the flow's
nominal extraction; register latency mean 2.673 / 1.729 / 1.191 ns, spread
0.657 / 0.454 / 0.329 ns, macro clock lead 1.453 / 0.872 / 0.547 ns at slow
/ typical / fast; clock tree 2,234 cells (0.0419 mm2), hold buffers 562,
repair buffers 7,134.

Power by class (``scripts/power_breakdown.py``, internal + switching, mW):
registers 14.01 + 0.53, clock tree 5.28 + 5.79, line memories 6.35 + 0.03,
other SRAMs 6.64 + 0.00, repair buffers 0.46 + 2.16, hold buffers 0.04 +
0.01, other logic and port buffers 0.72 + 1.13.

Own checks on the routed revision A:

.. code-block:: text

   SCAN PASS 2630 bits checked over 9 chains
   FOUR_STATE PASS control outputs known: 1100000010
   check_floorplan: utilization 52.68%, die aspect 1.400, 14 macros, 47631 placed cells; nine chains (940 or 941, and 112); pass
   signoff/tnr_sp_ir.toml --only power,ir: drop/VSS 0.21092 % (at most 3), drop/VDD 0.19325 % (at most 3)
   signoff: base: 6 passed, 0 failed

Revision B
----------

``make sp-eco-route`` on the new routed base found the ``issue_seed`` hold
mux and spare group 22 by connectivity, as in ``sp_second``:

.. code-block:: text

   eco_count: 1 added, 0 moved, 1 resized, 1 removed
     added ANTENNA_205
     resized FILLER_235_3062
     removed FILLER_235_3066
     rewired spare_22_and2_1
     rewired spare_22_o21ai_1
     rewired u_labeler/_3776_
   eco_count: the 3 changed cells are the except list of signoff/tnr_sp_eco.toml
   eco_count: PASS, 2 cells added, moved or resized, limit 250
   issue_seed slow setup slack 2.333 ns
   issue_seed fast hold slack 0.308 ns

   SIGNOFF OPEN tnr_sp_eco (not signed off): 29 passed; open: ir; not applicable: rebuilt, levels, faults, record

``frozen`` passed 8 of 8 with 0 changes outside the three listed cells;
``equiv`` proved 7,639 registers, 98 outputs and 3,948 macro inputs equal to
the resynthesized patched netlist; the goals read 0 ECO cells, setup +0.236
ns, hold +0.050 ns and 43.176 mW. ``ir`` stands open on its pending row.

Own checks on the routed revision B:

.. code-block:: text

   SCAN PASS 2630 bits checked over 9 chains
   FOUR_STATE PASS control outputs known: 1100000010
   signoff/tnr_sp_ir.toml --only power,ir: drop/VSS 0.21092 %, drop/VDD 0.19325 % (at most 3)
   check_floorplan: utilization 52.68%, die aspect 1.400; pass
   eco_count: PASS, 2 cells added, moved or resized, limit 250
   signoff: revb: 7 passed, 0 failed

``scripts/signoff.sh summary`` then read ``base: 6 passed, 0 failed`` and
``revb: 7 passed, 0 failed``, and ``make`` ended without error at 18:08 of
the machine's clock, 2 h 26 min after the restart. Its step counts take a
sign-off run that ends in SIGNOFF OPEN (exit status 0) as passed; the
verdicts are those above, and neither revision is signed off.

Views
-----

Both sets of views were written and checked (``VIEWS PASS 12 files`` each)
into ``build/tnr_sp/views`` and ``build/tnr_sp/views_revb``, each Liberty
model in an OpenROAD session of its own corner.
