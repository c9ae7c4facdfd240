First clock tree
================

``make cts`` (``flow/cts.tcl``) built the clk_core and clk_ring trees on the
placed database of ``runs/place_first.rst``, gave the macro clock pins their
early branch, sourced the SDC again with the tree built, and repaired setup
and hold with a 0.05 ns margin. Figures are from ``flow/stage_report.tcl``
(``build/flow/reports/4_cts_func.txt`` and ``4_cts_shift.txt``), placement
parasitics, 5% derates and the locked uncertainty. The run did not converge
to the targets and was stopped at this stage; routing was not started.

::

  4_cts, mode func
  slow setup WNS -0.077 ns, TNS -0.077 ns
  slow hold WNS -0.252 ns, TNS -27.799 ns
  fast setup WNS 2.426 ns, TNS 0.000 ns
  fast hold WNS -0.229 ns, TNS -108.715 ns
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
     - -0.077 ns
     - 0
   * - func hold WNS, slow / fast
     - macro inputs -0.60 / -0.24 ns
     - -0.252 / -0.229 ns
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
The remaining hold misses follow from that spread.
