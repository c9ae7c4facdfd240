Release run 1.1.1: both revisions with the mended input ports
==============================================================

Commit ``30462ad``, a clean clone with no ``build/``, the locked limits
beside the checkout::

  make -j3 eco-route NUM_CORES=10
  make -j3 signoff NUM_CORES=10 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1

The RTL differs from release 1.1's in the input ports only: in ``WAIT_SOF``
a port takes a start beat only together with the other port's
(``1b850fc``). The first command built the base to its final database and
revision B's metal change on it, so that revision B's changed cells could be
held to the committed except list before any sign-off started. The second
made the GDS, both sets of views and revision B's patched netlist, and ran
the sign-off command and the project's own checks.

Workload trace
--------------

The workload case was regenerated from its script with the same stimulus,
32,403 cycles, so ``workload_ns`` stays 308,476.56 ns. Against the trace
before ``1b850fc`` (line numbers from 1):

- ``core_in.hex``: line 1,601, the start beats of frame 0, is repeated,
  since the ports take a start beat in the cycle after it is first offered,
  and one idle line (31,266, after the sources' last beat) is gone.
- ``core_out.hex``: both ``tready`` are 0 instead of 1 in lines 1,072 to
  1,600 (``WAIT_SOF`` after ``INIT``, before the sources offer) and in the
  last 137 lines (``WAIT_SOF`` after frame 5, nothing offered); every line
  between is the previous trace's line one cycle later.

The message of ``1b850fc`` gives these differences less exactly (it names
line 1,600, the end of ``core_in.hex`` and cycles 1,071 to 1,598).

Times
-----

Synthesis took 2 minutes, and the base reached its final database in 65
minutes at ten threads (placement 5, tree 4, global route 6, detailed route
17, the three repair rounds 26, the slew round and fill 5). The base's
sign-off step took 50 minutes.

Revision B's timing stopped the run
-----------------------------------

``make eco-timing`` failed on revision B's extraction::

  issue_seed slow setup slack -3.839 ns
  whole design slow setup WNS -3.839 ns
  Error: eco_revb_timing.tcl, 51 issue_seed misses slow setup by 3.839 ns

The placer had put the seed register ``u_labeler/issue_seed`` and its hold
mux ``u_labeler/_6963_`` in band 1, at (1,488, 639) um, while every spare
group lies in band 2 near y 1,930 um. The ECO chose group 0, the nearest,
at 4,409 um of new wire by cell distance (release 1.1: 576 um; the
derivative: 458 um). The worst path ran out of band 1 and back::

  2.785   13.600 v u_labeler/_6961_/Y (sg13g2_a22oi_1)     0.251 pF
  1.598   15.198 v spare_0_and2_1/X (sg13g2_and2_1)         0.271 pF
  0.579   15.777 ^ u_labeler/_6963_/Y (sg13g2_o21ai_1)

The fix (``e6fe5a1``): where the chosen group lies over 1,000 um of new wire
away, ``flow/eco_revb.tcl`` moves both gates beside the hold mux before it
rewires them. Fill goes, the two gates are legalized with every other cell
locked, and the rows are filled again, as for an antenna diode.
``signoff/tnr_eco.toml`` lets the two gates move (``cells_moved`` at most
2; the specification allows 250 cells added or moved). On this run's base
database the gates landed at (1,481.3, 638.8) and (1,483.7, 638.8) um and
``issue_seed`` read +1.017 ns of setup at slow and +0.332 ns of hold at fast
on the sign-off extraction.

The checkout was moved to ``e6fe5a1``, which changes only
``flow/eco_revb.tcl`` and ``signoff/tnr_eco.toml``, and revision B was
built again with its sign-off (``make -j3 signoff-revb views-revb
NUM_CORES=10 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1``, then ``bash
scripts/signoff.sh summary``). The base was not rebuilt.

Verdicts
--------

The base's sign-off step of ``make signoff``, and revision B's in the
rebuild at ``e6fe5a1``::

  SIGNOFF PASS tnr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS tnr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

  signoff: base: 5 passed, 0 failed
  signoff: revb: 6 passed, 0 failed

``record`` is not judged in a run that renews the rows (``SIGNOFF_RECORD=1``);
the renewed rows are committed in ``runs/signoff.csv``. ``lock`` was not
judged in the base's step because the locked limits were not yet beside
the checkout; they were put there before revision B's step. Then ``signoff
run --release`` ran on each configuration with its own ``--out``, the base's
beside revision B's sign-off step and revision B's after it::

  SIGNOFF PASS tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tnr_eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` passed in both: the locked files are unchanged, and
every figure is within the record's bounds of the renewed rows.
``--release`` left out the kit's extra DRC rules ("this is a release of over
10,000 cells"), which the plain runs checked and passed; each took 16 to 17
minutes. ``signoff/pending`` holds no row of either configuration.

Figures
-------

Revision A, by the sign-off command, against ``release_11``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_11``
     - ``release_111``
   * - power (clock network)
     - 45.358 mW (11.876)
     - 45.532 mW (12.165)
   * - setup, slow
     - +0.269 ns (func and shift)
     - +0.233 ns (func), +0.335 ns (shift)
   * - hold, fast
     - +0.005 ns
     - +0.051 ns (+0.067 ns at slow)
   * - port-register skew, slow / typical / fast
     - 0.395 / 0.210 / 0.121 ns
     - 0.416 / 0.253 / 0.158 ns
   * - register mean, slow / typical / fast
     - 3.076 / 1.939 / 1.301 ns
     - 3.151 / 1.989 / 1.337 ns
   * - clock-pin slew, typical
     - 116.1 ps
     - 115.9 ps
   * - IR drop, VDD / VSS
     - 0.197 / 0.208%
     - 0.203 / 0.206%
   * - utilization
     - 52.61%
     - 52.60%
   * - cells counted by ``size``
     - 30,833
     - 30,669

The worst setup path at slow runs inside the noise model
(``search_above[1][7]`` to ``segment_offset[1][11]``); at typical it is the
new one, ``s_ref_tvalid`` into ``u_ref_buffer/in_ready`` (+1.904 ns). The
worst port register is ``u_resolve/ghost_capture[31]``, 0.416 ns early.

The flow's stage report and ``make clock-corners`` on the routed base::

  slow register latency min 2.584 mean 3.053 max 3.745 ns, spread 1.161 ns, 7474 registers; mean arrival 3.053 ns; latest macro clock pin 1.550 ns at u_resolve/label_map_0/g_1024x64.u_macro/A_CLK; macro clock lead 1.504 ns
  typical register latency min 1.701 mean 1.989 max 2.435 ns, spread 0.734 ns, 7474 registers; mean arrival 1.989 ns; latest macro clock pin 1.082 ns at u_resolve/label_map_0/g_1024x64.u_macro/A_CLK; macro clock lead 0.907 ns
  fast register latency min 1.169 mean 1.384 max 1.723 ns, spread 0.554 ns, 7474 registers; mean arrival 1.384 ns; latest macro clock pin 0.812 ns at u_resolve/label_map_0/g_1024x64.u_macro/A_CLK; macro clock lead 0.572 ns
  cells clock tree 2850, 0.0519 mm2

The register mean misses the plan's aim of 3 ns at slow by both figures
(3.053 ns in the flow's report, 3.151 ns by the sign-off command; release
1.1: 2.974 and 3.076 ns). The macro lead is inside 1.1 to 1.6 ns.

Power by class (``scripts/power_breakdown.py`` on the base's sign-off
folder), internal + switching:

.. code-block:: text

  registers       7586  14.150 + 0.563 mW
  clock tree      2850   5.957 + 6.207 mW
  line memories      8   8.163 + 0.024 mW
  other SRAMs        6   6.642 + 0.001 mW
  repair buffers  6914   0.381 + 1.575 mW
  other logic    29376   0.592 + 1.020 mW
  hold buffers    2353   0.131 + 0.027 mW
  port buffers     215   0.021 + 0.058 mW
  total                 45.532 mW

The tree takes 0.29 mW more than release 1.1's (415 padding buffers against
379); the repair buffers 0.09 mW less.

Revision B
----------

``make eco-route`` at ``e6fe5a1``::

  spare group 0 is 4409.4 um of new wire away, its gates moved beside u_labeler/_6963_
  spare group 0, new wires 4409.4 um by cell distance, loop_masked copy u_labeler/net21956 1058.4 um away
  eco_count: 2 added, 2 moved, 3 resized, 6 removed
  eco_count: 3 cells with a changed connection
  eco_count: the 3 changed cells are the except list of signoff/tnr_eco.toml
  eco_count: PASS, 7 cells added, moved or resized, limit 250

The added, resized and removed cells are fill beside the two gates and at
their old sites. ``make eco-timing``::

  issue_seed slow setup slack 1.017 ns
  issue_seed fast hold slack 0.332 ns
  whole design slow setup WNS 0.233 ns
  whole design fast hold WNS 0.051 ns

By the sign-off command revision B reads setup +0.233 ns, hold +0.051 ns at
fast and 45.533 mW. ``frozen`` passes 8 of 8 (``cells_moved=2``,
``nets_rerouted=8``, the except list allowing 2 placement and 3 netlist
changes), ``eco_cells`` is 2, and ``equiv`` proves 7,586 registers, 98
outputs and 4,204 macro inputs equal to the resynthesized patched RTL. The
bench ran every case of revision A and ``mask_seed`` against the patched
model on RTL and both netlists. Its own checks: scan flush (2,629 bits over
9 chains), netlist export, four-state, floorplan (52.58%, aspect 1.400) and
the change count above.

Not checked
-----------

The derivative was not built again with the mended RTL; its figures in the
README are of ``7d76616`` and ``27c6585``. A start beat that one source
offers in the first cycle after ``INIT`` while the other offers none is
still taken alone, since the locked bench requires both ``tready`` high in
that cycle; no case covers a second core reset in that window.
