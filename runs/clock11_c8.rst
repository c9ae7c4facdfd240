Full run of clock plan 1.1
==========================

Candidate c8 of ``clock_11.rst`` was taken through routing, the repair
rounds, GDS, both revisions, the hand-off views and the whole sign-off
command in a clean checkout with ``make -k -j3 signoff CLOCK_PLAN=1.1
NUM_CORES=7 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1``. Its ``build/`` held release
1.0's synthesis, floorplan and placement and revision B's synthesis, whose
inputs are unchanged, so ``make`` took them by their content stamps and
started at global routing from c8's tree. The run went through three
commits of the flow, each restarted from the stage that changed.

First attempt, commit ``e4826f9``
---------------------------------

Global routing had no overflow, and detailed routing with three antenna
rounds took 30 minutes. On the sign-off command's extraction the routed
layout read::

  routed: setup WNS -0.062 ns (slow), hold WNS -0.051 ns (fast), -0.192 ns (slow)
  clock pins: 1 port registers moved (worst 0.407 ns off the mean 3.084 ns before)

The first repair round met that, but left five nets over eight loads and
slew up to 1.21 ns, and the second round's ``repair_design`` mended them with
``sg13g2_buf_2`` fanout buffers. Those nets had no parasitics while the round
ran (``EST-0027``), so its timing repair did not see what they cost. The slew
round then read::

  routed: setup WNS -0.609 ns (slow), hold WNS 0.033 ns (fast), 0.068 ns (slow)

The path is the ring crossing into ``u_regfile/result_data[6]`` (bound 9.52
ns), through ``fanout27364`` (0.268 pF, 0.855 ns of slew) and
``fanout27363``. The slew round does not repair setup, so the run was stopped
before sign-off.

Fix, commit ``10dc8a2``: a third repair round on the extraction of the
second. It changed 15 cells and rerouted 30 nets, and the slew round then
read ``setup WNS 0.090 ns (slow), hold WNS 0.050 ns (fast), 0.070 ns
(slow)``.

Second attempt, commit ``10dc8a2``
----------------------------------

The stage reports of both modes ran side by side and wrote the same
``6_final.spef``; one read it while the other wrote it::

  [ERROR STA-1670] .../build/flow/6_final.spef line 1694928, syntax error

Fix, commit ``6395dfd``: each mode's report writes its own extraction. The
fault was there in release 1.0's flow too and had not been hit.

Sign-off power of the second round's layout
--------------------------------------------

While the third round ran, ``signoff run signoff/tnr.toml --only
power,clocks`` on the layout of the first attempt read 45.36 mW, clock
network 11.88 mW, register mean 3.076 ns at slow, port-register skew 0.397
ns at slow, and clock-pin slew 116.1 ps at typical. Both checks passed.

Third attempt, commit ``6395dfd``
---------------------------------

``make`` reran the stage reports and went on. Revision B's metal ECO on the
new base rewired the same three cells as on release 1.0's::

  eco_count: 0 added, 0 moved, 0 resized, 0 removed
  eco_count: 3 cells with a changed connection
  eco_count: the 3 changed cells are the except list of signoff/tnr_eco.toml

Both sets of views passed (``VIEWS PASS 12 files``), and the sign-off
command gave::

  SIGNOFF PASS tnr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS tnr_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` was not applicable because the run's checkout had no locked limits
beside it; CI compares them. ``record`` wrote the run's figures to
``runs/signoff.csv``, which the release commit carries. The goals
``power_mw`` (45.358 and 45.360 mW, at most 47.6) and ``workload_ns``
(308,476.56 ns) passed in both.

The project's own checks::

  signoff: base: 4 passed, 1 failed
  signoff: failed floorplan_base
  signoff: revb: 5 passed, 1 failed
  signoff: failed floorplan_revb

The floorplan check reported every register behind the balance padding as
"clocked by None": it traced clocks through buffers, inverters and gates but
not through delay cells. Commit ``7813db5`` traces them, and the check then
passes on both databases of this run (utilization 52.59%, aspect 1.400, 9
chains on the right clocks). ``make signoff`` was not run again.

.. list-table:: Release 1.0 (``release_10``) and 1.1 (this run), revision A
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - power on the workload (mW)
     - 52.94
     - 45.36
   * - clock network (mW)
     - 19.36
     - 11.88
   * - clock tree cells (flow's report)
     - 3,780
     - 2,802
   * - setup, slow (ns)
     - +0.144
     - +0.269
   * - hold, fast (ns)
     - +0.047
     - +0.005
   * - register mean, slow (ns, sign-off; flow's report)
     - 3.651; 3.569
     - 3.076; 2.974
   * - macro clock lead, slow (ns, flow's report)
     - 1.696
     - 1.525
   * - port-register skew, slow / typical / fast (ns)
     - 0.288 / 0.189 / 0.134
     - 0.395 / 0.210 / 0.121
   * - clock-pin slew, typical (ps)
     - 115.9
     - 116.1
   * - IR drop, VDD / VSS (%)
     - 0.249 / 0.247
     - 0.197 / 0.208
   * - utilization (%)
     - 53.08
     - 52.61

Hold at fast is met by 5 ps, against 47 ps in release 1.0. The sign-off
command's worst hold path (``timing/func/fast_1p32V_m40C/hold.rpt``) runs
from ``s_pix_tdata[21]`` into ``u_stream_in/u_pix_buffer/third_data[21]``:
the port's reference register ``u_regfile/noise_table[411]`` is clocked at
1.236 ns and the capturing register at 1.450 ns, through
``clkbuf_branch_89`` and ``clkbuf_far_332``. Power by class is in the README
and in ``runs/power_10.rst`` for release 1.0.

Repair buffers on data nets
---------------------------

Read by class on release 1.0's routed database: 6,950 buffers and inverters
from placement (``place*``, 4,978, mean fanout 3 to 6, driving nets of 110
to 620 um), fanout repair (1,383), long-wire repair (512, nets of 300 to 760
um) and load-slew repair (68). Their own internal power is 0.38 mW; the 1.66
mW of switching is that of the nets that they drive, which would switch
without them. Of the 82 ``sg13g2_buf_16`` outside the tree builder's names,
79 were repair buffers on clock nets (``wire*`` and ``max_length*``, cut
every 500 um), and 3 drive data nets of 680 to 1,120 um. Plan 1.1 leaves 15
on clock nets. No placement change was made for the data nets.
