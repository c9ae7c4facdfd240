Release run: both revisions
===========================

Commit ``09a329c``, from ``branch_full``'s placement and tree
(``runs/branch_full.rst``), built with ``make -j3 signoff NUM_CORES=7
SIGNOFF_JOBS=7 SIGNOFF_RECORD=1``. The stages up to detailed route and the
first ECO round had the same stamps as ``branch_full``'s and were not run
again: their databases are ``branch_full``'s, routed at seven threads. The
second ECO round ran again at seven threads and reported what it had in
``branch_full`` (85 cells, 179 nets rerouted); the new slew round
(``flow/eco_slew.tcl``, ``runs/eco_slew.rst``) then read its extraction.
Revision B was built on the resulting ``6_final`` by ``make eco-route``,
and both sets of hand-off views by ``make views views-revb``. The sign-off
command ran on both configurations side by side, seven jobs each, followed
by the project's own checks on each routed database.

Verdicts
--------

::

  SIGNOFF PASS tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL tnr_eco (not signed off): 24 passed; failed: design, bench, coverage, mutants, gatesim, rtl; not applicable: rebuilt, levels, faults, record

The base, revision A, is signed off: every check passed with
``signoff/pending`` empty. ``record`` wrote the 14 figures of ``tnr`` to
``runs/signoff.csv``.

Revision B fails in two ways, both in how its patched copy is handed to the
command, not in its layout:

- ``design``: ``bench/runs: 13 runs (at most 12)``. The command allows a
  bench at most twelve runs, and revision B runs revision A's twelve cases
  and ``mask_seed``.
- ``bench``, ``coverage``, ``mutants``, ``gatesim``: ``BENCH FAIL: cannot
  open tests/cases/mask_seed/core_in.hex``. The command runs the bench from
  the project's root, and the patched ``build/eco/src/design.json`` names
  its files and its case folder relative to its own folder, so the runs
  read the base's ``tests/cases``, which has no ``mask_seed``. The other
  twelve cases passed on every netlist.
- ``rtl``: 457 of 7,520 registers' next states and 14 macro inputs differ
  from the RTL. By the same path rule the check most likely read the base
  RTL in ``rtl/`` against revision B's netlist; this was not confirmed.

Everything that judges revision B's layout passed: ``frozen`` (clock tree,
ports, pins, pin order, outline, placement and netlist: 0 changes outside
the listed exceptions, and no exception without a change), ``goals``
(``cells_added`` 0, ``cells_moved`` 0, ``eco_cells`` 0: the two spare
gates were rewired in metal and no antenna diode was needed on this base),
``equiv`` (7,586 registers, 98 outputs and 4,204 macro inputs proved equal
to the resynthesized patched RTL), slack (the same as the base to 1 ps),
``electrical`` (worst slew at slow 0.943 ns on ``spare_0_and2_1/A``,
against 1.0), clocks, DRC, LVS, IR drop and antennas.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Input, on its extraction
     - Changes
   * - first (``eco.tcl``)
     - setup -0.279 ns slow, hold -0.070 ns fast, -0.220 ns slow
     - 667 cells added, resized or moved, 1,381 nets rerouted
   * - second (``eco.tcl``)
     - setup -0.034 ns slow, hold +0.027 ns fast, +0.045 ns slow
     - 85 cells, 179 nets; 40 hold buffers
   * - slew (``eco_slew.tcl``)
     - setup +0.058 ns slow, hold +0.047 ns fast, +0.071 ns slow (the
       round's own session); 4 nets over 0.8 ns of slew
     - 4 nets split by an ``sg13g2_buf_8`` halfway, 8 nets rerouted, no
       antenna violation

The slew round's own lines:

::

  net u_regfile/net19367: 1.001 ns of slew at slow, farthest load 852 um away, sg13g2_buf_8 at (590.8, 1432.0)
  net u_motion/u_noise/net27011: 0.856 ns of slew at slow, farthest load 947 um away, sg13g2_buf_8 at (604.7, 1262.5)
  net u_frame_control/net27521: 1.010 ns of slew at slow, farthest load 1016 um away, sg13g2_buf_8 at (1217.5, 1394.0)
  net net27523: 1.044 ns of slew at slow, farthest load 1035 um away, sg13g2_buf_8 at (1211.4, 1379.5)
  slew on the extraction: 4 nets over 0.8 ns, 4 split, 0 drivers sized up, 0 left

Slack of the base
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.144
     - +0.069
   * - func
     - typical
     - +2.015
     - +0.066
   * - func
     - fast
     - +2.887
     - +0.047
   * - shift
     - slow
     - +0.144
     - +0.069
   * - shift
     - typical
     - +3.824
     - +0.066
   * - shift
     - fast
     - +5.844
     - +0.047

TNS is 0 in every mode and corner. The worst setup path is the ring node's
crossing from ``hold_header[0]`` into ``result_data[6]``, as in
``branch_full``; the worst hold path at fast is a noise-table bit into a
staging flop's scan input.

Clocks of the base
------------------

.. list-table::
   :header-rows: 1

   * - Item (sign-off, mode func)
     - Slow
     - Typical
     - Fast
   * - ``clk_core`` register mean
     - 3.651 ns
     - 2.306 ns
     - 1.567 ns
   * - port-register skew, ``clk_core`` (bound 0.5 ns)
     - 0.288 ns (``u_resolve/ghost_capture[29]``)
     - 0.189 ns
     - 0.134 ns
   * - port-register skew, ``clk_ring`` (bound 1.2 ns)
     - 0.011 ns
     - 0.008 ns
     - 0.009 ns
   * - clock-pin slew (bound 150 ps at typical)
     -
     - 115.9 ps, none over of 7,586
     -

364 registers on ``clk_core`` port paths and 105 on ``clk_ring`` are
judged; none is over its bound at any corner, in either mode. Sign-off's
clock skew figure is 1.381 ns.

Latency by the flow's own report (``build/flow/reports/6_final_func.txt``),
whose measure differs from sign-off's register mean:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min / mean / max (ns)
     - Spread (ns)
     - ``clk_ring`` min / mean / max (ns)
   * - slow
     - 3.217 / 3.569 / 4.501
     - 1.284
     - 0.500 / 0.511 / 0.520
   * - typical
     - 2.064 / 2.306 / 2.929
     - 0.866
     - 0.330 / 0.338 / 0.346
   * - fast
     - 1.419 / 1.603 / 2.037
     - 0.618
     - 0.231 / 0.240 / 0.247

By group at slow: band 2 (1,402 registers) 3.274 / 3.317 / 3.375 ns, band 1
(271) 3.272 / 3.476 / 3.798, the west column (25) 3.759 / 3.766 / 3.777,
the register file's gated tree (2,110) 3.333 / 3.578 / 4.047. The macro
clock lead is 1.696 ns at slow, the typical clock-pin slew 116 ps.

Layout of the base
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - global route (``branch_full``'s, not rerun)
     - no overflow, 14.38% used (Metal2 27.56%, Metal3 24.09%)
   * - utilization, aspect
     - 53.08% (cells 0.9286 mm2 and macros 3.5135 mm2 over a core of
       8.3688 mm2), die 3,450.36 x 2,464.56 um, 1.400
   * - wire
     - 3.901 m, 344,795 vias; router violations 0
   * - electrical
     - no slew, capacitance or fanout miss; worst data slew at slow 0.528
       ns on an SRAM input with its own limit of 0.595 ns; worst
       capacitance 60.43 fF against 64 on an SRAM output
   * - power on the workload (estimate, SRAM Liberty models)
     - 52.94 mW at typical: internal 41.95, switching 10.97, leakage 0.02;
       clock 19.36, macros 14.84
   * - IR drop (estimate)
     - VDD 0.249% (2.99 mV), VSS 0.247% (2.97 mV), limit 3%
   * - DRC
     - 862 KLayout rules, no marker
   * - LVS
     - 307,294 instances, 51,436 nets and 222 ports compared, no open,
       short or port fault (SRAMs as black boxes)
   * - routing, antennas
     - no violation, no open net, no antenna violation
   * - cells by kind (flow's report)
     - netlist 37,137 (0.7318 mm2), clock tree 3,780 (0.0901), hold
       buffers 2,445 (0.0411), repair buffers 6,879 (0.0620), spares 216
       (0.0021), antenna diodes 264 (0.0014)

The function checks passed on this run too: bench 12 of 12 cases, the
gate-level simulation of the synthesized and routed netlists from four
start states each, coverage 99.6% of lines and 97.7% of branches, mutants
27 of 30 and 17 of 20 control, equivalence, crossings and structure.

Revision B
----------

``make eco-route`` on this ``6_final`` (``flow/eco_revb.tcl``, seven
threads) chose spare group 0 (575.9 um of new wire by cell distance) and
rewired ``spare_0_o21ai_1`` and ``spare_0_and2_1`` into the seed term ahead
of ``u_labeler/_6963_``, rerouting 7 nets with no antenna violation, so no
diode was added. ``scripts/eco_count.py``: 0 cells added, moved, resized or
removed. ``make eco-timing`` on the command's extraction of revision B:

::

  issue_seed slow setup slack 1.239 ns
  issue_seed from loop_masked slow setup slack 6.212 ns
  issue_seed fast hold slack 0.333 ns
  issue_seed from loop_masked fast hold slack 0.693 ns

The project's own checks on revision B's routed database passed: scan
flush (2,629 bits over 9 chains), four-state, floorplan, and the change
count. ``scripts/signoff.sh summary`` then failed the run, as it should
with one revision failed:

::

  signoff: base: 5 passed, 0 failed
  signoff: revb: 5 passed, 1 failed
  signoff: failed signoff_revb

Both sets of hand-off views were written and checked (``VIEWS PASS 12
files`` each, ``build/views`` and ``build/views_revb``).

The routed layout of the base is ``runs/layout_route.png``.
