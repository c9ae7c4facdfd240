Release run 1.1.1 with the INIT mend
====================================

Release 1.1.1 rebuilt from the RTL of ``96ff9d5``, whose input ports take
a frame's two start beats in one cycle in the first cycle after ``INIT``
too, with the tree of ``770aae9`` (``runs/clock_deep.rst``). A clean clone
of ``770aae9`` with no ``build/``, the locked limits beside the checkout,
at ten threads::

  make -j3 eco-route NUM_CORES=10
  make -j3 signoff NUM_CORES=10 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1

The run went through three fixes, each made in ``main`` and pulled into
the same checkout, and ``make`` rebuilt the stages whose inputs changed.

Workload trace
--------------

The workload case was regenerated from its script with the same stimulus,
32,403 cycles, so ``workload_ns`` stays 308,476.56 ns. Against the trace of
``release_111`` (line numbers from 1), ``core_out.hex`` differs in line
1,071 only, the first cycle after ``INIT``: both ``tready`` are 0 instead
of 1 (``c000000000000000`` to ``0000000000000000``), since nothing was
offered in the last ``INIT`` cycle. ``core_in.hex``, ``ring_in.hex`` and
``ring_out.hex`` are unchanged.

First build
-----------

The base reached its final database in 44 minutes (placement 3, tree 2,
global route 4, detailed route 10, the three repair rounds 20, the slew
round 3). The tree stage moved the four deep stage gates and padded to
3.081 ns, as in the scratch checkout of ``runs/clock_deep.rst``.

Revision B's ECO chose spare group 4, 578.0 um of new wire by cell
distance, so no gate moved, and ``make eco-route`` stopped at its change
count::

  changed but not listed spare_4_and2_1
  changed but not listed spare_4_o21ai_1
  listed but not changed spare_0_and2_1
  listed but not changed spare_0_o21ai_1
  eco_count: FAIL, the changed cells differ from the except list of signoff/tnr_eco.toml

Commit ``085db24`` names group 4's gates in ``signoff/tnr_eco.toml``'s
except list, derived again from the run's ``eco_cells.txt.new``.

First sign-off
--------------

``make -j3 signoff`` at ``085db24`` gave ``SIGNOFF FAIL`` on both
configurations, with the same two checks failed::

  slack       hold/func/fast_1p32V_m40C -0.088105 ns, scan_in[5] to
              u_regfile/noise_table[1639]$_DFF_PN0_/SCD; 1 of 14007 endpoints miss
              (typical -0.028 ns; shift mode the same)
  electrical  capacitance/func/slow_1p08V_125C 1 pins over;
              u_labeler/label_row/u_macro/B_DOUT[28] 64.98 fF (at most 64)

Everything else passed; power read 45.347 mW, setup +0.203 ns, the register
mean 2.966 / 1.881 / 1.271 ns at slow / typical / fast, port-register skew
0.359 ns. ``signoff run signoff/tnr.toml -D final=6_3_eco --only
parasitics,slack,electrical`` failed the same two items on the last repair
round's database, so the slew round had not made them.

Both had been missed by the flow's own reading of the same extraction:

- Hold. The port budgets count from the register nearest the mean clock
  arrival (``at_mean_arrival``), chosen when the SDC is read. The ECO
  scripts read it before the SPEFs, on a netlist without wires, and chose
  ``u_regfile/g_channel[2].g_segment[1].u_stage_b/data_out[29]``, which on
  the extraction arrives at 1.373 ns (early) and 1.446 ns (mid) at fast
  against a mean of 1.270 ns. Sign-off, reading one corner at a time
  after its extraction, takes
  ``u_regfile/g_channel[3].g_segment[6].u_stage_a/data_out[7]`` at 1.207
  ns. The flow therefore read the scan input's path at +0.08 ns. With the
  SDC read after the SPEFs, the flow's session chooses
  ``u_regfile/noise_table[9]`` (1.205 ns) and reads +0.203 ns of setup and
  -0.090 ns of hold on ``6_3_eco``, against sign-off's +0.203 and -0.088.
- Capacitance. The slew round buffers a macro output over its limit, found
  with ``report_check_types -max_capacitance -violators``. In this OpenROAD
  that report lists no capacitance miss at all, while the verbose report
  shows ``B_DOUT[28]`` at -0.001 pF of slack, ``VIOLATED``.

Fixes: ``a4c51f4`` (the slew round reads the SDC after the SPEFs, reads
macro loads from the verbose report with 1 fF of margin, and repairs hold
under 0.03 ns) and ``eb8bc6e`` (the repair rounds read the SDC after the
SPEFs as well). The run was stopped in the slew round of ``a4c51f4`` once
the rounds' fix was made, and ``make -j3 signoff`` at ``eb8bc6e`` rebuilt
the base from the first repair round.

Second build
------------

From the first repair round, at ``eb8bc6e``, the rounds and the slew round
read on the sign-off command's extraction::

  6_1_eco  routed: setup WNS 0.114 ns (slow), hold WNS -0.080 ns (fast), -0.049 ns (slow)
           clock pins: 2 port registers moved (worst 0.356 ns off the mean 2.965 ns before)
           433 cells added, resized or moved; 947 nets rerouted
  6_2_eco  routed: setup WNS 0.204 ns (slow), hold WNS 0.008 ns (fast), 0.074 ns (slow)
           53 cells added, resized or moved; 105 nets rerouted
  6_3_eco  routed: setup WNS 0.204 ns (slow), hold WNS 0.048 ns (fast), 0.078 ns (slow)
           5 cells added, resized or moved; 10 nets rerouted
  6_final  routed: setup WNS 0.204 ns (slow), hold WNS 0.050 ns (fast), 0.078 ns (slow)
           1 net split for slew; label_row B_DOUT[28] buffered; no hold repair needed
           2 cells added, resized or moved; 4 nets rerouted

The rounds took 18 minutes and the slew round 4; the sign-off step of both
revisions with their views took 54 minutes. Revision B's ECO again chose
spare group 4 and changed the three listed cells.

At ``47caea9`` the final stage reports and ``make eco-timing`` were run
again (``make route eco-timing``), since those two scripts read the SDC
before their parasitics as well. Revision B's timing report went from
"whole design slow setup WNS -0.021 ns, slow hold WNS -0.074 ns" to
+0.227 and +0.078 ns, as the sign-off command reads; ``issue_seed`` is
unchanged at +0.495 ns of setup at slow and +0.376 ns of hold at fast.

Verdicts
--------

::

  SIGNOFF PASS tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS tnr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

  signoff: base: 5 passed, 0 failed
  signoff: revb: 6 passed, 0 failed

``lock`` passed in both, and ``record`` is not judged in a run that renews
the rows (``SIGNOFF_RECORD=1``); the renewed rows are committed in
``runs/signoff.csv``. ``signoff/pending`` holds no row of either
configuration. Then ``signoff run --release`` ran on each configuration
with its own ``--out``, side by side, 17 minutes each::

  SIGNOFF PASS tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tnr_eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` passed in both. ``--release`` left out the kit's
extra DRC rules ("this is a release of over 10,000 cells"), which the plain
runs checked and passed.

Figures
-------

Revision A, by the sign-off command unless named, against ``release_111``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_111``
     - ``release_111_init``
   * - power (clock network)
     - 45.532 mW (12.165)
     - 45.319 mW (11.966)
   * - setup, slow
     - +0.233 ns (func), +0.335 ns (shift)
     - +0.203 ns (func), +0.227 ns (shift)
   * - hold
     - +0.051 ns at fast, +0.067 ns at slow
     - +0.050 ns at fast, +0.078 ns at slow
   * - register mean, slow / typical / fast
     - 3.151 / 1.989 / 1.337 ns
     - 2.966 / 1.882 / 1.271 ns
   * - register mean at slow, flow's report
     - 3.053 ns
     - 2.858 ns
   * - macro lead, slow / typical / fast (flow's extraction)
     - 1.504 / 0.907 / 0.572 ns
     - 1.409 / 0.859 / 0.551 ns
   * - port-register skew, slow / typical / fast
     - 0.416 / 0.253 / 0.158 ns
     - 0.361 / 0.228 / 0.150 ns
   * - clock-pin slew, typical
     - 115.9 ps
     - 118.7 ps
   * - tree (flow's report)
     - 2,850 cells, 0.0519 mm2
     - 2,788 cells, 0.0513 mm2
   * - IR drop, VDD / VSS
     - 0.203 / 0.206%
     - 0.206 / 0.203%
   * - utilization
     - 52.60%
     - 52.62%
   * - cells counted by ``size``
     - 30,669
     - 30,750

Release 1.1 read 3.076 ns by the sign-off command and 2.974 ns in the
flow's report, so the register mean is 0.110 and 0.116 ns under release
1.1's and under the 3.0 ns aim. The worst setup path at slow runs from
``u_motion/loop_row[2]`` to ``u_labeler/issue_read``; the worst port
register is ``u_labeler/queue_a[9][5]``, 0.361 ns early. Power by class
(``scripts/power_breakdown.py``), internal + switching, mW: registers
14.15 + 0.55, tree 5.84 + 6.12 (2,788 cells), line memories 8.16 + 0.02,
other SRAMs 6.64 + 0.00, repair buffers 0.38 + 1.60, other logic 0.59 +
1.06, hold buffers 0.08 + 0.02, ports 0.02 + 0.06.

Not run: the derivative, whose figures stay those of ``release_12i``.
