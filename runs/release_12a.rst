Release run 1.2, first attempt: a slew miss on a register output
==================================================================

Commit ``689a8a4``, a clean clone with no ``build/``, the locked limits
beside the checkout, and the README's command for the derivative::

  make -j3 sp-signoff NUM_CORES=7 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1

A first start at ``7072f27`` stopped at once: ``make sp-signoff`` runs a
second make with ``VARIANT=tnr_sp``, which inherited the exported
``VIEWS_PARASITICS`` of release 1.1's folder and found no rule for
``build/flow/parasitics_6_final/.../slow_1p08V_125C.spef``. Commit
``689a8a4`` stops exporting it; ``make -n sp-signoff`` then named the
derivative's own folder, and ``make -n views`` release 1.1's.

Flow
----

Synthesis to the routed database took 1 h 46 min (tree 4 min, global route
8, detailed route 31, the four repair rounds 56). Its floorplan and placed
databases equal ``sp_second``'s byte for byte, and the tree stage's log is
the same line for line, but ``4_cts.odb`` differs, and the routed design
with it; ``sp_second`` was built stage by stage in another clone, and which
of its inputs differed was not found. The repair rounds read, on the
sign-off command's extraction:

.. code-block:: text

   6_1_eco  routed: setup WNS 0.193 ns (slow), hold WNS 0.002 ns (fast), 0.001 ns (slow)
   6_2_eco  routed: setup WNS 0.189 ns (slow), hold WNS 0.006 ns (fast), 0.108 ns (slow)
   6_3_eco  routed: setup WNS 0.190 ns (slow), hold WNS 0.045 ns (fast), 0.118 ns (slow)
   6_final  routed: setup WNS 0.190 ns (slow), hold WNS 0.050 ns (fast), 0.118 ns (slow)

The last round, which mends slew on the extraction, left three nets because
a register drove them:

.. code-block:: text

   net labels_used\[6\]: 1.175 ns of slew at slow, driven by a port, macro or register, left
   net labels_used\[7\]: 1.035 ns of slew at slow, driven by a port, macro or register, left
   net u_lines/cur_pair_low\[11\]: 0.835 ns of slew at slow, driven by a port, macro or register, left
   slew on the extraction: 5 nets over 0.8 ns, 2 split, 0 drivers sized up, 3 left
   capacitance on the extraction: 2 macro outputs buffered

The flow's report of ``6_final`` and ``make sp-clock-corners``:

.. code-block:: text

   slow setup WNS 0.604 ns, fast hold WNS 0.013 ns
   slow register latency min 2.408 mean 2.673 max 3.065 ns, spread 0.657 ns, 7527 registers; macro clock lead 1.453 ns
   typical register latency min 1.544 mean 1.729 max 1.997 ns, spread 0.454 ns; macro clock lead 0.872 ns
   fast register latency min 1.065 mean 1.191 max 1.394 ns, spread 0.329 ns; macro clock lead 0.547 ns
   typical clock pin slew 112 ps
   cells clock tree 2234, 0.0419 mm2; hold buffers 562; repair buffers 7134

Revision B: ``make sp-eco-route`` changed the same three cells as in
``sp_second``, equal to the committed except list (``eco_count: PASS, 2
cells added, moved or resized, limit 250``). Both sets of views passed
their checks (``VIEWS PASS 12 files``).

Sign-off
--------

Both sign-off runs failed ``electrical`` on the two nets above:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 11 pins over; worst u_regfile/_5157_/A1 1.175 ns (at most 1), u_labeler/queue_count[0]$_DFF_PN0_/SCD 1.14 ns (at most 1)
         fail slew/shift/slow_1p08V_125C: 11 pins over; (the same pins)

In both, every other check that ended passed (lock, design, size,
structure, bench, crossings, antenna, placement, equiv, coverage,
parasitics, slack, corners, grid, exceptions, clocks, constrained, sdc,
gatesim, routing, power, macros, mutants, rtl, lvs; for revision B also
``frozen``, 8 of 8 with the three-cell list), and ``ir`` stood open on its
pending row. The runs were stopped during ``drc``, since the verdict could
no longer pass; ``record`` had not run, and no row was written.

Cause and fix
-------------

``flow/eco_slew.tcl`` split long nets and sized drivers, but left any net
whose driver is a register or a macro, since neither can be sized there.
In ``sp_second`` the one such net was under the limit (0.858 ns); here two
were over it. Commit ``53eb591`` splits such a net by an ``sg13g2_buf_8``
halfway between the driver and its loads' centre, at any length, as it did
already for long nets of other drivers. Release 1.1's last round leaves no
net (``2 nets over 0.8 ns, 2 split``), so its result does not change; its
rerun is in ``runs/release_12b.rst``.
