Release run 1.1: both revisions from an empty build
===================================================

Commit ``e6c5bc1``, a clean clone with no ``build/``, the locked limits
beside the checkout, and the README's command::

  make -j3 signoff NUM_CORES=7 SIGNOFF_JOBS=7

It synthesized, placed, built plan 1.1's tree, routed, ran the three repair
rounds and the slew round, streamed the GDS, made revision B by its metal
ECO, wrote both sets of hand-off views, and ran the sign-off command and the
project's own checks on both routed databases. ``runs/signoff.csv`` was not
renewed (no ``SIGNOFF_RECORD``), so the ``record`` check compared the run
with the committed file of ``clock11_c8``. After it, ``signoff run
--release`` ran on both configurations, each with its own ``--out`` in the
same checkout.

Times
-----

Synthesis took under a minute, and the base reached its final database in
1 h 42 min (tree 4 min, global route 11, detailed route 25, the four repair
rounds 56). Revision B's ECO, both sets of views and both GDS streams
followed within 18 minutes. The base's sign-off command took 86 minutes,
ending with ``drc`` and the kit's extra rules. ``make`` ended after 3 h 18
min (01:22 to 04:41 of the machine's clock), with the ``--release`` runs
beside it from 03:44 (see below).

A fault of the run's operation, not of the design
-------------------------------------------------

At 03:44, with both sign-off runs of ``make`` past their simulation checks,
the two ``--release`` runs were started beside them, three jobs each. The machine
(47 GB, no swap) ran out of memory, and the kernel's OOM killer ended
revision B's sign-off process of ``make`` (8 GB) at 1,740 s, after its
``rtl`` check. ``scripts/signoff.sh`` counted it as a failed check, so
``make`` reported::

  signoff: revb: 5 passed, 1 failed
  signoff: revb did not run (no build/signoff_own/revb.status)

The ``--release`` run of ``tnr_eco`` was stopped when the kill was found,
at 04:10. Revision B's step was then run again by the same recipe
(``SIGNOFF_JOBS=7 bash scripts/signoff.sh revb``, which ``make
signoff-revb`` runs) on the unchanged databases, followed by ``bash
scripts/signoff.sh summary``; and ``signoff run signoff/tnr_eco.toml
--release`` was started again once the base's run had ended. Two ``drc``
steps of the killed run (extra rules) had gone on without their parent and
wrote their marker files into the rerun's folder, which the rerun had
emptied; they were ended at 04:44, before the rerun's own ``drc`` began, and
the two files were deleted. No input of either layout changed. From now on, a ``--release`` run waits for the
release run's sign-off steps to end.

Verdicts
--------

``make signoff`` (base) and the rerun of revision B's step::

  SIGNOFF PASS tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tnr_eco: 31 passed; not applicable: rebuilt, levels, faults

  signoff: base: 5 passed, 0 failed
  signoff: revb: 6 passed, 0 failed

``signoff run --release``::

  SIGNOFF PASS tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tnr_eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` passed in each: the locked files are unchanged, and
every figure is within 2% of ``runs/signoff.csv``. ``--release`` left out the
kit's extra DRC rules ("this is a release of over 10,000 cells"), which the
plain runs checked and passed; the base's ``--release`` run took 59
minutes against 86.
``signoff/pending`` was empty.

Figures
-------

Each sign-off figure of the base equals ``clock11_c8``'s: power 45.358 mW
(clock network 11.876), setup +0.26859 ns, hold +0.005467 ns, port-register
skew 0.395 ns at slow, clock-pin slew 116.1 ps, register mean 3.076 /
1.939 / 1.301 ns at slow / typical / fast, IR drop 0.208%, utilization
52.61%. The flow's stage report of the routed base
(``build/flow/reports/6_final_func.txt``) is equal to ``clock11_c8``'s line
for line. The synthesized netlist differs from it only in the source paths
of its ``src`` attributes, the placed and tree databases are equal byte for
byte, and of the base's hand-off views the LEF, the Verilog, the Liberty
models and the constraints are equal byte for byte; the SPEF files differ
only in their ``*DATE`` line, and the GDS in 3,280 bytes, which were not
examined further (GDS records carry the time of writing).

``make clock-corners`` (commit ``397cdd7``, ``flow/clock_corners.tcl``) on
the run's routed base and the stage report's extraction::

  slow register latency min 2.612 mean 2.974 max 3.875 ns, spread 1.263 ns, 7474 registers; mean arrival 2.974 ns; latest macro clock pin 1.449 ns at u_resolve/label_map_0/g_1024x64.u_macro/A_CLK; macro clock lead 1.525 ns
  typical register latency min 1.708 mean 1.939 max 2.579 ns, spread 0.871 ns, 7474 registers; mean arrival 1.939 ns; latest macro clock pin 1.028 ns at u_resolve/label_map_0/g_1024x64.u_macro/A_CLK; macro clock lead 0.912 ns
  fast register latency min 1.198 mean 1.351 max 1.819 ns, spread 0.621 ns, 7474 registers; mean arrival 1.351 ns; latest macro clock pin 0.782 ns at u_resolve/label_map_0/g_1024x64.u_macro/A_CLK; macro clock lead 0.569 ns

At typical the two means agree (1.939 ns). At slow the sign-off command
reads 0.102 ns more and at fast 0.050 ns less: its note says that the kit's
extraction rules are nominal only and that it takes max and min RC as their
capacitance times 1.12 and 0.88, while the flow's report reads the nominal
extraction at every corner. A register mean under 3.0 ns by the sign-off
command's figure needs the flow's slow mean near 2.9 ns.

Clock tree, by the flow's report: 2,802 cells, 0.0510 mm2 (release 1.0:
3,780 cells, 0.0901 mm2).

Revision B
----------

``make eco-route`` on the new base::

  eco_count: 0 added, 0 moved, 0 resized, 0 removed
  eco_count: 3 cells with a changed connection
    rewired spare_0_and2_1
    rewired spare_0_o21ai_1
    rewired u_labeler/_6963_
  eco_count: the 3 changed cells are the except list of signoff/tnr_eco.toml

``make eco-timing`` on the extraction of revision B: the changed
``issue_seed`` cone has 1.677 ns of setup slack at slow and 0.361 ns of hold
slack at fast; the whole design reads setup +0.091 ns (slow) and hold +0.050
ns (fast) there, on the flow's extraction. By the sign-off command, revision B
reads setup +0.269 ns, hold +0.0057 ns at fast and 45.360 mW, its ``frozen``
check passes with the three listed exceptions and ``eco_cells`` 0, and
``equiv`` proves it equal to the resynthesized patched RTL; each figure
equals ``clock11_c8``'s. Its own checks: scan flush (2,629 bits over 9
chains), netlist export, four-state, floorplan (52.59%, aspect 1.400) and
the change count above. The summary of both revisions, after the rerun::

  signoff: base: 5 passed, 0 failed
  signoff: revb: 6 passed, 0 failed
