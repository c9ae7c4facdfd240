Run antenna_diodes: SRAM antenna diodes and the strict antenna deck
===================================================================

Commits ``b23e011`` (diodes), ``83030f6`` (repair round frees the clock
nets after its repair) and the except list of revision B (spare group 0),
built in the working checkout at ten threads from the tree stage of the
same RTL as ``release_111_init``::

  make -j3 route eco-route NUM_CORES=10
  make -j3 signoff NUM_CORES=10 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1

This is not a clean-clone release run: ``build/`` held the stages of
``85c5269`` rebuilt in the same checkout, and ``make`` rebuilt from global
route, since ``flow/macro_diodes.tcl`` is one of that stage's inputs.

The previous layout
-------------------

``85c5269`` rebuilt here (ten threads); the strict deck
(``scripts/antenna_strict.sh``) on revision B's GDS, 14 minutes at four
threads::

  strict antenna deck: 46 markers
    Ant.b_Metal2 2, Ant.b_Metal3 4, Ant.b_Metal4 10, Ant.b_Metal5 10,
    Ant.b_TopMetal1 10, Ant.b_TopMetal2 10
  10 gates (two per net) of 5 SRAM address nets: highest ratios 256.5
  (lb_ref_2, first over on Metal2), 243.7 (lb_ref_1), 239.3 and 227.9
  (lb_ref_0), 219.0 (lb_ref_1, first over on Metal3), limit 200
  ANTENNA FAIL

The check fails on this bad input. The net named for each marker is the
macro input pin nearest the marked gate, a guess, since the database does
not hold the macro's wiring; the 256.5 marker is the net that the kit's
figures name (``u_lines/lb_ref_2/u_macro/A_ADDR[5]``, ``net26311``). The
base GDS of ``85c5269`` was not built here (``make eco-route`` does not
write it) and was not checked.

Diodes
------

Global route placed 4,637 diodes (4,204 macro inputs, 433 gates driven by
macro outputs). The repair rounds added 35, 27 and 26 for pins whose net
their buffers changed; the slew round none. ``check_antennas`` after global
route found 189 violations before ``repair_antennas`` and 0 after; after
detailed routing 25, repaired to 0. The first run of the first repair round
stopped in ``repair_antennas`` on a clock net held from change (ODB-0373);
``83030f6`` frees the clock nets after the repair and before the antenna
repair.

Repair rounds on the sign-off extraction::

  6_1_eco  setup WNS 0.073 ns (slow), hold WNS -0.095 ns (fast); 519 cells, 1,105 nets rerouted
  6_2_eco  setup WNS 0.354 ns, hold WNS 0.026 ns (fast); 71 cells, 148 nets
  6_3_eco  setup WNS 0.351 ns, hold WNS 0.039 ns (fast); 27 cells, 50 nets
  6_final  setup WNS 0.351 ns, hold WNS 0.052 ns (fast); 1 cell, 2 nets

Revision B's ECO chose spare group 0 (504.2 um of new wire by cell
distance, no move) and changed three cells; the except list of
``signoff/tnr_eco.toml`` was derived again from ``eco_cells.txt.new``.

Verdicts
--------

::

  SIGNOFF PASS tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS tnr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Power 45.424 mW (clock 12.046), setup +0.351 ns at slow (func and shift),
hold +0.052 ns at fast, +0.096 ns at slow, +0.093 ns at typical,
port-register skew 0.337 ns, clock-pin slew 138.9 ps, utilization 52.94%,
IR drop 0.2065%, DRC 0, revision B ``eco_cells`` 0. The flow's report
gives the register mean 2.859 ns at slow (spread 1.026 ns) and the macro
lead 1.253 ns. ``--release`` was not run.

The project's own checks: base 5 of 6, revision B 6 of 7. The antenna
check failed on both because ``scripts/antenna_strict.sh`` passed klayout a
relative report path, which klayout resolves from the GDS's folder
(``Unable to open file``); the script now passes absolute paths and fails
when klayout logs an error or writes no report. The strict deck was then
run by hand on copies of both GDS and databases (see below).

Strict deck on this layout
--------------------------

``scripts/antenna_strict.sh`` at ``d3b3508`` on copies of both revisions'
GDS and databases, four threads each, side by side, about 25 minutes::

  strict antenna deck: 10 markers
    Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2,
    Ant.b_TopMetal2 2
  2 gates marked, both inside u_resolve/label_map_1/g_1024x64.u_macro,
  nearest input pin A_BIST_ADDR[5] (net2811, a guess), highest ratio
  251.7, first over on Metal3
  ANTENNA FAIL

The same on revision B. All five nets of the previous layout are clean;
one other net is over the limit. It was not
examined further in this run: whether its diode joins above Metal3, or
the marked gate belongs to another pin than the nearest one, is open.
