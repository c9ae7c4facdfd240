Release run 1.0: both revisions signed off
==========================================

Commit ``1a0b79b``, ``make -j3 signoff NUM_CORES=7 SIGNOFF_JOBS=7
SIGNOFF_RECORD=1`` in a clean checkout of that commit, whose ``build/``
held the stages of ``release_full`` (``release_full.rst``). Between the two
runs only revision B's bench, its cases' location and its sign-off
configuration changed (``revb_bench.rst``). So ``make`` found every stage of
the base, revision B's synthesis, metal ECO, GDS and timing, and both sets
of hand-off views with unchanged content stamps and did not run them again.
It remade revision B's patched copy (``eco-source``) and then ran the
sign-off command on both configurations side by side, seven jobs each,
followed by the project's own checks on each routed database. The run took
two hours, most of it in ``drc`` (6,504 s for the base, 6,378 s for
revision B).

Verdicts
--------

::

  SIGNOFF PASS tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS tnr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

  signoff: base: 5 passed, 0 failed
  signoff: revb: 6 passed, 0 failed

``signoff/pending`` was empty. ``record`` wrote 14 figures of ``tnr`` and 15
of ``tnr_eco`` to ``runs/signoff.csv``, each equal to the committed file, so
the file did not change.

The own checks on each routed database were the sign-off command, the scan
flush (``SCAN PASS 2629 bits checked over 9 chains``), the routed netlist's
export, the four-state check (``FOUR_STATE PASS control outputs known``) and
the floorplan check, and for revision B the change count (``eco_count: 0
added, 0 moved, 0 resized, 0 removed``).

Figures
-------

Every figure of both configurations equals ``release_full``'s, since both
layouts are the same databases. For the base: setup +0.144 ns (func and
shift, slow), hold +0.047 ns (fast), port-register skew 0.288 ns at slow,
clock-pin slew 115.9 ps, worst data slew 0.528 ns, IR drop 0.249% (VDD) and
0.247% (VSS) at 52.94 mW, DRC 0 markers on 862 rules, LVS match.

Revision B's function checks, which failed in ``release_full``, now pass:

.. code-block:: text

   design    bench/runs: 12 runs (at most 12)
   bench     12 runs pass (case=merge_patterns,then=mask_seed among them)
   coverage  lines 99.6 %, branches 97.7 %
   mutants   all 27 of 30, control 17 of 20
   gatesim   24 of 24, each run on files.synth and on the final netlist from four starts
   rtl       7599 of 7599 registers, 98 outputs, 4204 macro inputs equal to the patched RTL

Its layout checks repeat ``release_full``'s: ``frozen`` passes with no
exception left unused, ``goals`` gives ``cells_added`` 0, ``cells_moved`` 0
and ``eco_cells`` 0, ``equiv`` proves 7,586 registers equal to the
resynthesized patched RTL, the slack equals the base's, and the worst slew
at slow is 0.943 ns on ``spare_0_and2_1/A`` (limit 1.0).

What this run did not do
------------------------

It did not build either revision from an empty ``build/``. The base's
stages were built in earlier runs from the same committed inputs: up to
detailed route and the first ECO round in ``branch_full``, the second ECO
round, the slew round, revision B and the views in ``release_full``. Each
stage's stamp is a hash of its input database, scripts and settings, and
every one matched. ``signoff run --release`` was not run.
