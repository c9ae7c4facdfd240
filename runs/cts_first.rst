First clock tree
================

``make cts`` (``flow/cts.tcl``) built the clk_core and clk_ring trees on the
placed database of ``runs/place_first.rst``, gave the macro clock pins their
early branch, sourced the SDC again with the tree built, and repaired setup
and hold with a 0.05 ns margin. Figures are from ``flow/stage_report.tcl``
(``build/flow/reports/4_cts_func.txt`` and ``4_cts_shift.txt``), placement
parasitics, 5% derates and the locked uncertainty. The tree stage finished
with the figures below; the global-route stage that followed was stopped (see
the end of this record).

::

  4_cts, mode func
  slow setup WNS -0.068 ns, TNS -0.068 ns
  slow hold WNS 0.024 ns, TNS 0.000 ns
  fast setup WNS 2.415 ns, TNS 0.000 ns
  fast hold WNS -0.030 ns, TNS -0.204 ns
  clk_core slow register latency min 3.276 mean 3.803 max 4.332 ns, spread 1.056 ns, 7474 registers
  macro clock lead 1.399 ns (slow, latest macro clock pin against the register mean)
  typical clock pin slew 692 ps at u_resolve/map_capture_0[2][2]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clocks
     - After the tree
     - Target
   * - func setup WNS, slow
     - +0.32 ns
     - -0.068 ns
     - 0
   * - func hold WNS, slow / fast
     - macro inputs -0.60 / -0.24 ns
     - +0.024 / -0.030 ns
     - 0
   * - shift setup / hold WNS (slow setup, fast hold)
     - met
     - +1.19 / -0.030 ns
     - 0
   * - macro clock lead, slow
     - none
     - 1.399 ns
     - 1.1 ns or more
   * - register latency spread, slow
     -
     - 1.056 ns
     - small against the 300 ps port skew bar
   * - clock pin slew, typical
     -
     - 692 ps
     - 150 ps

The macro lead is met, which is what the plan asked of the tree. The
register arrivals spread over a nanosecond and one leaf's clock pin slew is
692 ps, so the tree itself is not yet acceptable: the next run must bound
the leaf slew and balance the gated branches before timing repair is judged.
Hold repair added 2,666 buffers; signal slew misses of up to 1.54 ns remain
in the noise model and on the register file's clock-gate test-enable pins.
In the flow's own mode, the multicycle path on ``scan_en`` no longer appears
to apply once the tree is built (the setup requirement on those paths reads
one period); this is not confirmed.

Global route
------------

``make global-route`` (``flow/global_route.tcl``, adjustments 0.65 on Metal2,
0.5 on Metal3, 0.15 above) routed with no overflow::

  global route overflow 0

Layer use was Metal2 30.7%, Metal3 27.1%, Metal4 14.4% and Metal5 10.7%.
Setup repair on the global routes went from -2.335 ns to -0.333 ns, after
which hold repair saw 3,812 failing endpoints (WNS -1.764 ns, TNS -962 ns)
and made no progress for over three minutes, so the run was stopped after
about thirteen minutes and ``5_1_grt.odb`` was not written. Hold on
global-route parasitics is far worse than at the tree stage, and the cause
has to be found before the repair is run again. Detailed routing, antenna
repair, fill and the GDS step have not run.
