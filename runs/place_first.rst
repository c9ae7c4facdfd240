First placement of the full design
==================================

The whole design at ``NOISE_SEGMENTS`` 8 was taken through synthesis,
floorplan, power grid, scan replacement, global and detailed placement with
``make place`` (eight threads), from the RTL of commit ``b9eceba``; the flow
scripts are those of this landing. Timing is OpenSTA on the placed database
with placement parasitics and ideal clocks, at the slow corner with 5% derates
and the locked uncertainty, as ``flow/report.tcl`` writes it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 3,376.4 x 2,411.6 um, 3,353.3 x 2,389.0 um (aspect 1.400)
   * - Utilization (cells without fill, plus macros, over the core)
     - 53.75% (792,118 um2 of cells, 3,513,452 um2 of macros)
   * - Placed cells
     - 43,848, with 7,586 scan flops in 9 chains (8 x 934 or 935 on clk_core, 112 on clk_ring)
   * - Band densities
     - south 9.7%, band 1 20.8%, band 2 41.6%, north 0.5%
   * - func, clk_core setup WNS
     - +0.32 ns (TNS 0)
   * - func, crossings (set_max_delay 9.52 ns)
     - +1.27 ns
   * - func, reset recovery
     - +3.71 ns
   * - shift, worst setup
     - +1.27 ns (crossing); clk_core +17.71 ns
   * - macro data-in hold, ideal clocks
     - -0.60 ns slow, -0.24 ns fast (before the macro clock lead)

The worst clk_core path runs from ``s_pix_tvalid`` (3.33 ns outside share)
through the input buffer's per-frame beat count into its ``tready`` flop::

  3.349 ^ s_pix_tvalid (in)
  3.924 ^ input22700/X (sg13g2_buf_1)
  ...
  8.555 v u_stream_in/u_pix_buffer/in_ready$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
  0.316   slack (MET)

An earlier placement of the same design (before commit ``b9eceba``) showed a
shift-mode miss of -10.07 ns on a path from ``rst_ring_n`` to
``ring_in_ready``: with ``scan_mode`` at 1 the reset pin reached the port
through an AND gate. ``ring_in_ready`` is now a flop cleared by reset, the
specification says it rises one cycle after release, and the path is gone.

Macro hold is negative as expected with ideal clocks. The clock tree must give
the macro clock pins the lead of at least 1.1 ns that the plan states; that
stage is not run yet. Band 1 and band 2 hold their logic mostly in the west
half, next to the line-buffer and label-memory pins there, as the layout
picture shows.

Not checked in this run: clock tree, routing, congestion, IR drop and every
sign-off check that needs a routed database.
