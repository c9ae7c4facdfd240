Revision B's bench in twelve runs
=================================

``release_full`` failed revision B's function checks for two reasons
(``release_full.rst``): its bench had thirteen runs where the sign-off command
allows twelve, and the patched copy's ``design.json`` named its sources and
cases from its own folder, while the command reads them from the project's
root. Commit ``1a0b79b`` answers both:

- ``eco/tb.patch`` lets one bench run take two cases in turn, ``+case=FIRST
  +then=SECOND``. The second starts two ring periods after the first ends,
  from a new power-up of both clock domains: both resets rise for 1 ns, then
  follow its traces, as at time 0. ``+traces=DIR`` names the folder of the
  case folders (default ``tests/cases``). ``BENCH PASS`` is printed only
  after the last case.
- The patched ``design.json`` runs ``merge_patterns`` and then ``mask_seed``
  in its fourth run, the shortest case in front of the new one (11,739 and
  15,576 core cycles). Every revision A case still runs, each on its own
  traces, so twelve runs in all.
- ``scripts/eco_bench.sh`` writes ``build/eco/design.json``, the copy's file
  with the copy's folder put in front of each of its paths and
  ``+traces=build/eco/src/tests/cases`` added to each run.
  ``signoff/tnr_eco.toml`` reads it. The script runs the same runs from the
  project's root, as the command does.

The runs below were made on the files of ``1a0b79b``, one thread each.

Patched RTL
-----------

``bash scripts/eco_bench.sh``: the twelve runs of ``build/eco/design.json``
pass.

``build/eco/obj_patched/tnr_tb`` was run with each of the thirteen cases first
and ``merge_patterns`` second, and again with ``mask_seed`` second: all 26
runs pass.

The watchdog of the second case was seen to fire: with
``+watchdog_ns=120000``, longer than ``merge_patterns`` (111.8 us) and
shorter than ``mask_seed`` (148.3 us), the run ``+case=merge_patterns
+then=mask_seed`` passes its first case and ends with ``BENCH FAIL: watchdog,
run not finished after 120000.00 ns`` in the second.

Base RTL
--------

``bash scripts/eco_bench.sh --base-rtl`` runs the patched bench and cases
with the base RTL as the design. It was given the eleven revision A cases
alone, ``merge_patterns:mask_seed``, ``mask_seed`` and ``merge_patterns``:

.. code-block:: text

   case=merge_patterns,then=mask_seed (base RTL): FAIL (BENCH FAIL: 10 errors, run stopped at 219449.36 ns,
       first ERROR core cycle 11299 (219411.28 ns): m_wb_tdata expected 3e903e9 actual 63e863e8)
   case=mask_seed (base RTL): FAIL (BENCH FAIL: 10 errors, run stopped at 107614.08 ns,
       first ERROR core cycle 11299 (107576.00 ns): m_wb_tdata expected 3e903e9 actual 63e863e8)
   eco-bench: 12 passed, 2 failed

So ``mask_seed`` fails on the base RTL, alone and as the second case of a
run. Both fail at the same cycle of ``mask_seed``, in frame 2 (from cycle
11,105), the frame whose mask revision B's seed rule changes. Every other run
passes.

A failed first version
----------------------

In the first version of ``eco/tb.patch`` (not committed), the ring side timed
its edges from the shared case start. When the core side moved the case
start while a ring cycle was still in flight, the ring side's next wait was
taken from the new start and slept past the whole second case. With the
patched RTL, ``mask_seed``, ``early_frame`` and ``core_reset`` each followed
by ``merge_patterns`` failed at core cycle 2326 of the second case
(``m_wb_tvalid expected 1 actual 0``), and the other ten pairs passed. A
waveform of the failing run against a passing one showed the ring clock
stopped in the second case. The ring side now keeps its own copy of the case
start, taken when the case begins. With that copy, the 26 runs above pass.

Sign-off command, function checks (``revb_function``)
-----------------------------------------------------

``signoff run signoff/tnr_eco.toml -j 7 --only
design,bench,coverage,mutants,gatesim,rtl --out build/signoff_fn_revb``, with
the six ``tnr_eco`` rows still in ``signoff/pending``. Each check passed
every item of its own and failed only on its pending row ("nothing fails
under the pending row: remove the row"), so the rows were removed before
the release run.

.. code-block:: text

   design    bench/runs: 12 runs (at most 12)
   bench     12 runs pass, among them case=merge_patterns,then=mask_seed,traces=cases;
             line rate 2.00; clk_core 9.52 ns and clk_ring 40.0 ns applied
   coverage  lines 99.596 % (987 of 991), branches 97.692 % (381 of 390)
   mutants   all 27 of 30, control 17 of 20 (1 more proved equivalent)
   gatesim   24 of 24: each run on files.synth and on the final netlist,
             from seed1, seed2, seed3 and ones
   rtl       7599 of 7599 registers, 98 of 98 outputs, 4204 of 4204 macro
             inputs proved equal to the patched RTL

The mutant survivors are the six of the base's draw, 3, 8, 25, 91, 102 and
110 (``mutants_second.rst``), at the same lines: the patch changes lines 313
and 314 of ``tnr_labeler.sv``, below survivor 91 at line 310, and the other
five lie in other files. Those reasons were written for
revision A. Only the seed term differs in revision B, and no reason rests
on that term. This was judged by reading the reasons; it was not proved.

The ``rtl`` figure answers the open question in ``release_full.rst``: there,
the command read the base's ``rtl/`` against revision B's netlist, and the
difference in ``issue_seed`` reached the region statistics, the ghost mask
and the filter's registers behind them.
