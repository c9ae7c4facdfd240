ECO repair with estimates for changed nets
==========================================

Each ECO round reads the sign-off command's extraction of its input, one
SPEF a corner, and repairs on it. In every round so far the repair printed

::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0098] No setup violations found

although the round's own first line, on the same parasitics, read

::

  routed: setup WNS -0.188 ns (slow), hold WNS -0.167 ns (fast), -0.405 ns (slow)

(first round of ``trunk_full``, commit ``7375c96``). A net that the repair
changes loses its extracted parasitics, and with no estimate set it falls
back to wire load models, which carry no wire. Every path through a
repaired net then looks shorter than it is, so setup repair found nothing
to do, hold repair judged its buffers without wire, and each reroute showed
what was left.

A probe on the same routed database and parasitics, with
``estimate_parasitics -placement`` ahead of ``read_spef``, followed the
worst path (ring node ``hold_header[0]`` to ``result_data[6]``, a crossing
bound of 9.52 ns) through ``repair_design``:

.. list-table::
   :header-rows: 1

   * - Step
     - Path delay (ns)
     - Changes on the path
   * - extracted, before repair
     - 9.384 (slack -0.188)
     -
   * - after ``repair_design``, changed nets estimated
     - 8.398 (slack +0.798)
     - ``_7840_`` nand2_1 to nand2_2 (0.115 to 0.080 pF), ``place18469``
       buf_2 to buf_4 (0.233 to 0.127 pF)

The count of drivers without extracted parasitics stayed at 1,040 before
and after the repair (``report_parasitic_annotation``; which nets these are
was not looked into).

The change was then tried in a whole run (commit ``3f6e2a5`` with the
change on top, six threads, ``make route`` from that commit's own tree,
which also balances the taps' own registers), with ``signoff --only parasitics,slack,clocks,electrical`` on its
``6_final``:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS slow (ns)
     - Hold WNS fast / slow (ns)
   * - first round, input (extracted)
     - +0.043
     - -0.084 / -0.172
   * - first round, after its repair (estimated)
     - +0.365
     - +0.050 / +0.050
   * - second round, input (extracted)
     - +0.221
     - +0.040 / +0.027
   * - second round, after its repair (estimated)
     - +0.276
     - +0.050 / +0.071
   * - sign-off of ``6_final``
     - -0.176 (``hold_header[0]`` to ``result_data[6]``)
     - +0.041

Each round's own estimate held within 0.15 ns against the next
extraction, and the first round needed 88 hold buffers where the stock
round took 329. But the last reroute left the ring node's crossing path
0.176 ns short, where the full run without the change (``trunk_full``)
ended at +0.569 ns on that path and +0.246 ns overall. With one run each,
from different trees, the change is not shown to be better, so ``eco.tcl``
keeps its stock handling and the change is not in the flow.
