First full sign-off run
=======================

``make signoff`` on commit ``7df70bd`` built the design from RTL to GDS with
tree C of ``runs/cts_second.rst`` and ran ``signoff run signoff/tnr.toml``
(every check, modes ``func`` and ``shift``, slow, typical and fast corners)
followed by the project's own checks (``scripts/signoff.sh``). The run
printed SIGNOFF FAIL: 15 checks passed, and eleven more (placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics) passed
every item but one, which said that ``signoff/pending`` still held a row for
a check that no longer fails. Those rows are now removed. The checks that
fail on their own figures are slack, clocks, electrical and record, and each
has a row in ``signoff/pending``.

Figures printed by the run: 32,654 synthesized cells, die 8.143 mm2, core
8.011 mm2, cell area 0.921 mm2, signal wire length 4.018 m, power 51.27 mW at
9.52 ns, worst setup -0.891 ns, worst hold +0.038 ns.

Flow
----

Global route had no overflow. Antenna repair on the global routes left no
violation, and detailed routing ended with no router violation after one
further antenna round. The ECO stage (``flow/eco.tcl``) then read the
sign-off command's own extraction of ``5_route.odb`` for the slow and fast
corners::

  routed: setup WNS -0.519 ns (slow), hold WNS -0.108 ns (fast), -0.043 ns (slow)
  711 cells added, resized or moved; 1439 nets rerouted

It repaired slew, setup and hold on those parasitics, rerouted the touched
nets, repaired one more antenna, and placed fill (no decap). The figures below
are sign-off's on the result.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim, goals
     - pass (11 bench runs on RTL, on the
       synthesized and on the routed netlist)
   * - equiv, rtl, structure, crossings
     - pass
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
   * - placement, macros, grid, routing, antenna
     - pass
   * - power, ir
     - pass, 51.3 mW on the workload; static drop 0.27% on VDD and 0.30% on
       VSS with each TopMetal2 strap fed at its two ends
   * - lvs
     - pass (SRAMs as black boxes)
   * - drc
     - pass, no violation in any rule set of the kit's deck (6,172 s); the command notes that density was not checked
   * - slack
     - setup func slow -0.891 ns on 21 endpoints (TNS -9.26 ns), shift slow
       -0.684 ns on 16 endpoints (TNS -7.02 ns); hold met in every mode and
       corner
   * - clocks
     - clock-pin slew 453 ps at typical on 25 of 7,586 pins (limit 150 ps);
       port registers within their bound of the mean arrival
   * - electrical
     - 147 pins over the 1 ns slew limit at slow (worst 1.834 ns), SRAM
       output pins over 64 fF (``label_row`` ``B_DOUT[31]`` 84.4 fF)
   * - record
     - no ``runs/signoff.csv`` yet

Worst paths::

  setup func slow   -0.891 ns  u_motion/u_noise/search_odd -> u_motion/u_noise/segment_offset[1][11]
  setup shift slow  -0.684 ns  u_regfile/u_ring_node/hold_header[1] -> u_regfile/g_blend[0].u_stage/u_gate/u_cell GATE
  hold func fast    +0.291 ns  u_reset_ring/stage_second -> u_regfile/u_ring_node/ring_out_data[24]

The flow's own stage report on the final database (nominal extraction, no
capacitance scaling) reads setup -0.232 ns at slow and hold +0.031 ns at
fast, a macro clock lead of 1.439 ns, and register arrivals from 2.996 to
4.330 ns at slow (mean 3.437 ns).

Causes
------

The setup misses sit on nets that the ECO round rerouted. Its repair used
global-route estimates for the nets it touched, and the routed wires came out
longer: one fanout buffer of the kind it inserted, a ``sg13g2_buf_1``, drove
250 fF at a 1.6 ns slew in a trial of the same stage. The noise model's
segment search also spreads between the register file and motion, so its
paths carry several long wires each. The shift-mode misses are the ring
node's held header into the register file's clock-gate enables, under the
one-period bound that the crossings keep in every mode.

The next run adds a second ECO round on a fresh extraction, keeps new buffers
at ``sg13g2_buf_2`` or stronger, and gives repair a 20% slew and capacitance
margin at global route and in the ECO.

Own checks
----------

The project's checks ran on the routed database and its netlist, first on
their own while the DRC deck ran, then in ``scripts/signoff.sh`` after it,
with the same results (``signoff: 2 passed, 3 failed``: the sign-off run,
the scan flush and the floorplan check failed):

* four-state Icarus check of the routed netlist: pass (``FOUR_STATE PASS
  control outputs known``).
* floorplan check (``scripts/check_floorplan.py``): aspect 1.400, 14 macros,
  pins, rows, halos, layers and all nine chains as planned (934 or 935 flops
  on each ``clk_core`` chain, 112 on ``clk_ring``); utilization 55.34%
  against 53 +- 2, a miss. Its first run also reported every ``clk_core``
  chain broken, because it traced chains only through buffers; the hold
  repair had put delay cells (``sg13g2_dlygate4sd3_1``) on scan paths. The
  check now passes through them.
* scan flush: failed in that run, 824 of 2,629 bits wrong from the first
  bit that left each ``clk_core`` chain, though it had passed on the placed
  netlist. The kit's cell models give every path, clock to Q included, a
  zero delay, so behind a clock tree a flop clocked a delta cycle later took
  its neighbour's new value. ``scripts/scan_flush.sh`` now simulates with a
  copy of the models that gives clock to Q 0.3 ns, and passes on the same
  routed database (``SCAN PASS 2629 bits checked over 9 chains``). With
  one flop's scan input tied low in a copy of that netlist, the same
  simulation fails on chain 0 (``SCAN FAIL 100 of 2629 bits wrong``).
