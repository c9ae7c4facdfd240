Release run 1.2, fifth attempt: the reset synchronizer on a tap of its own
==========================================================================

Commit ``7d76616`` (the reset synchronizer's own clock tap,
``flow/clock_trunk.tcl`` and ``flow/macros_tnr_sp.tcl``), a clean clone with
no ``build/``, the locked limits beside the checkout, and the derivative's
command with ``--record``::

  make -j3 sp-signoff NUM_CORES=7 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1

Started at 00:50 of the machine's clock.

The tree stage before the run
-----------------------------

The change was first judged at the tree stage, in a scratch checkout with
the change applied (``make VARIANT=tnr_sp cts NUM_CORES=7``). Its placed
database was byte-equal to ``release_12h``'s, so only the tree differed:

.. code-block:: text

   tap south at (1371, 53) um, 299 sinks, trunk 2008 um in 3 stages
   tap band1 at (1212, 954) um, 257 sinks, trunk 1302 um in 3 stages
   tap band2 at (1402, 1676) um, 1370 sinks, trunk 2214 um in 3 stages
   tap west  at (448, 1271) um, 72 sinks, trunk 856 um in 3 stages
   tap reset at (44, 809) um, 2 sinks, trunk 75 um in 3 stages
   coarse padding: 122 delay cells, target 3.111 ns
   513 padding buffers in 89 groups, 0.093 ns a buffer at slow on average
   clock fanout 8, band 2 leaf fanout 6, macro clock lead 1.155 ns
   4_cts_func.txt: clk_core slow register latency min 2.839 mean 3.120 max 3.650 ns
                   slow group reset latency 3.163 ns, 2 registers

The port registers' clock arrival against the register mean at slow, on
placement estimates (``clock_arrival_at`` and ``mean_clock_arrival`` over
``port_registers`` and the two synchronizer flops, a scratch script):

.. code-block:: text

   release_12h 4_cts: mean 3.104; u_reset_core/stage_second +0.807, next u_stream_in/u_ref_buffer/second_data[32] +0.434
   this change 4_cts: mean 3.120; worst u_stream_in/u_ref_buffer/second_data[32] +0.530; the synchronizer +0.043

On estimates the stream registers read worse than on the extraction (in
``release_12h`` they were under 0.5 ns at sign-off), so the run was started.
Release 1.1 names no own tap; its ``4_cts`` stage was run again with the
change from its ``3_place.odb`` at 7 threads, and ``4_cts.odb`` is equal byte
for byte to ``release_11``'s (sha256 ``2bda2d85...``).

Flow
----

Floorplan 00:51, placement 00:58, tree 01:06, global route 01:21 (no
overflow), detailed route 02:05 (no violation), the repair rounds at 02:34,
02:51 and 03:01, the slew round at 03:13. The floorplan, placed, tree and
global-route databases are equal byte for byte to the scratch checkout's
above. On the sign-off command's extraction the rounds read:

.. code-block:: text

   6_1_eco  routed: setup WNS 0.350 ns (slow), hold WNS -0.016 ns (fast), -0.098 ns (slow)
            clock pins: 0 port registers moved (worst 0.427 ns off the mean 2.959 ns before)
            373 cells added, resized or moved; 786 nets rerouted
   6_2_eco  routed: setup WNS 0.375 ns (slow), hold WNS 0.046 ns (fast), 0.073 ns (slow)
            22 cells added, resized or moved; 42 nets rerouted
   6_3_eco  routed: setup WNS 0.083 ns (slow), hold WNS 0.050 ns (fast), 0.073 ns (slow)
            4 cells added, resized or moved; 7 nets rerouted
   6_final  routed: setup WNS -0.317 ns (slow), hold WNS 0.050 ns (fast), 0.075 ns (slow)

On the extraction of ``5_route.odb`` the synchronizer's flops lie within
0.28 ns of the mean at slow; the worst port register,
``u_stream_in/u_ref_buffer/head_data[15]``, is +0.427 ns (the same scratch
script).

A setup miss after the last repair round
----------------------------------------

The slew round read -0.317 ns at slow, and it repaired no setup, so the
routed database would have failed ``slack``. The path (``6_3_eco.odb`` on
its extraction, ``report_checks``) runs from
``u_stream_in/u_ref_buffer/occupancy[1]`` through the frame control into
``u_resolve/ghost_mask``'s ``A_MEN``:

.. code-block:: text

     3    0.200    0.326    0.352    6.078 ^ place17597/X (sg13g2_buf_4)
     2    0.191    0.315    0.478    6.555 ^ fanout25119/X (sg13g2_buf_4)
     2    0.236    0.384    0.507    7.063 ^ fanout25373/X (sg13g2_buf_4)
     8    0.236    0.752    0.746    7.808 ^ fanout25385/X (sg13g2_buf_2)
   ...
                                    -0.317   slack (VIOLATED)

``place17597`` drove twelve loads, over the fanout limit of eight, and
each repair round added one buffer to the chain that mends it:
``fanout25119`` in the first, ``fanout25373`` in the second and
``fanout25385``, an ``sg13g2_buf_2``, in the third. The router gave that
buffer 236 fF of wire, where the round had timed it on an estimate, and no
round was left to see it.

Fix, commit ``27c6585``: the slew round, where the extraction shows a setup
miss, runs ``repair_timing -setup`` with sizing and pin swaps only, which
keep every net's extracted wire. Run on this checkout's ``6_3_eco.odb`` and
extraction in a scratch session, it sized ``fanout25385`` to an
``sg13g2_buf_8`` and read +0.194 ns, hold unchanged. Release 1.1's slew
round reads +0.090 ns and ``release_12h``'s +0.252 ns, where the step does
not run; release 1.1's last round was run again with the fix from its
``6_3_eco.odb`` and extraction at 7 threads, and its ``6_final.odb`` is
equal byte for byte to ``release_11``'s (sha256 ``9a2ecc84...``).

The run's make was stopped during the first sign-off extraction, the
checkout was brought to ``27c6585`` (it changes ``flow/eco_slew.tcl``
only, which only the slew round reads), and the same command was started
again at 03:19. Its stamps rebuilt the slew round and everything after it;
the stages before it were kept, since their inputs are unchanged. The new
slew round:

.. code-block:: text

   6_final  routed: setup WNS -0.317 ns (slow), hold WNS 0.050 ns (fast), 0.075 ns (slow)
            setup on the extraction: -0.317 ns before, 0.194 ns after sizing
            slew on the extraction: 0 nets over 0.8 ns, 0 split, 0 drivers sized up, 0 left
            capacitance on the extraction: 1 macro outputs buffered
            2 cells added, resized or moved; 4 nets rerouted

Revision A
----------

The sign-off command (``--record``), started at 03:37 and ended at 05:30
(``drc`` alone took 1 h 55 min):

.. code-block:: text

   SIGNOFF OPEN tnr_sp (not signed off): 28 passed; open: ir; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=34049 die_area_um2=6.6827e+06 core_area_um2=6.5633e+06 cell_area_um2=8.8005e+05 wire_length_um=3.6829e+06 power_mw=43.291 period_ns=9.52 setup_slack_ns=0.214 hold_slack_ns=0.050372
   PASS  lock, design, size, bench 16 of 16, structure, equiv, coverage, antenna, placement,
         crossings, electrical 19 of 19, parasitics, slack 39 of 39, corners, grid, exceptions,
         clocks 16 of 16, constrained, sdc, gatesim 24 of 24, routing, power 4 of 4, macros,
         mutants 2 of 2 (the five survivors of release 1.1), rtl, lvs 13 of 13, drc 3 of 3, goals 5 of 5
   OPEN  ir           (the pending row: release 1.1's feed points lie off the derivative's die)

The items that failed in ``release_12h``:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk_core: 0.43708 ns (at most 0.5), u_stream_in/u_ref_buffer/head_data[15]$_DFFE_PP_/CLK at 3.395, mean 2.958; 0 of 366 port registers over
   port_skew/func/typ_1p20V_25C/clk_core:   0.26155 ns, the same register at 2.126, mean 1.865
   port_skew/func/fast_1p32V_m40C/clk_core: 0.1781 ns, the same register at 1.429, mean 1.251
   slew/func/typ_1p20V_25C: 97.775 ps (at most 150), u_resolve/result_bit[2]$_DFFE_PP_/CLK
   slew/func/slow_1p08V_125C: 0 pins over; worst u_lines/lb_ref_0/g_512x64.u_macro/A_DIN[1] 0.5387 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C: 0 pins over; worst u_lines/lb_ref_0/g_512x64.u_macro/A_DOUT[30] 53.07 fF (at most 64)
   setup/func/slow_1p08V_125C: 0.214 ns, u_stream_in/u_ref_buffer/occupancy[1]$_DFF_PN0_/Q to u_resolve/ghost_mask/g_512x32.u_macro/A_MEN
   hold/func/fast_1p32V_m40C: 0.050372 ns, u_regfile/noise_table[998]$_DFF_PN0_/Q to u_motion/u_noise/low_base[0][15]$_DFF_P_/SCD

The synchronizer is no longer the worst port register at any corner. The
path that the slew round sized is the worst setup path, at +0.214 ns
(+0.194 ns in the round's own reading).

The flow's report of the routed base (``6_final_func.txt``): register
latency at slow min 2.586, mean 2.883, max 3.419 ns (spread 0.833), at
typical mean 1.865 (spread 0.510), at fast mean 1.287 (spread 0.330); macro
clock lead 1.554 ns at slow; clock tree 2,448 cells, 0.0448 mm2.
``flow/clock_corners.tcl`` on the same extraction (run by hand with the
make's settings, since the make was still running in the checkout) gives
the lead at the other corners:

.. code-block:: text

   slow     mean arrival 2.883 ns; latest macro clock pin 1.329 ns at u_lines/lb_cur_0/g_512x64.u_macro/A_CLK; macro clock lead 1.554 ns
   typical  mean arrival 1.865 ns; latest macro clock pin 0.936 ns; macro clock lead 0.929 ns
   fast     mean arrival 1.287 ns; latest macro clock pin 0.705 ns; macro clock lead 0.582 ns

Power by class (``python3 scripts/power_breakdown.py build/signoff/tnr_sp``,
internal + switching, mW):

.. code-block:: text

   registers                      14.010 + 0.498
   clock tree (2,448 cells)        6.034 + 5.970
   line memories                   5.394 + 0.029
   other SRAMs                     6.642 + 0.001
   repair buffers on data nets     0.356 + 1.875
   hold buffers                    0.122 + 0.027
   other logic and port buffers    0.751 + 1.564
   total (power table)            43.291

Against ``release_12h`` (43.449 mW): 0.16 mW less. The tree has 13 fewer
cells (2,448 against 2,461), and the balance target is 3.111 ns at the tree
stage against 3.068 ns, still set by the line buffers' step-clock group
(``runs/release_12h.rst``).

``record`` wrote revision A's figures to ``runs/signoff.csv`` in the run's
checkout; they are committed with this record.

Own checks on the routed revision A (``scripts/signoff.sh base``):

.. code-block:: text

   SCAN PASS 2630 bits checked over 9 chains
   FOUR_STATE PASS control outputs known: 1100000010
   signoff/tnr_sp_ir.toml --only power,ir: drop/VSS 0.18917 % (at most 3), drop/VDD 0.19767 % (at most 3)
   check_floorplan: utilization 53.03%, die aspect 1.400, 14 macros, 49182 placed cells; pass
   signoff: base: 6 passed, 0 failed

Revision B
----------

``make sp-eco-route`` on this run's routed base (``eco_count.py``):

.. code-block:: text

   eco_count: 3 added, 0 moved, 1 resized, 2 removed
     added ANTENNA_147, ANTENNA_148, FILLER_236_2857; resized FILLER_236_2853; removed FILLER_435_2777, FILLER_435_2779
     rewired spare_20_and2_1, spare_20_o21ai_1, u_labeler/_4662_
   eco_count: the 3 changed cells are the except list of signoff/tnr_sp_eco.toml
   eco_count: PASS, 4 cells added, moved or resized, limit 250

The changed cone on the sign-off extraction (``make sp-eco-timing``):
``issue_seed`` setup +2.503 ns at slow, hold +0.270 ns at fast; the whole
design setup +0.211 ns at slow, hold +0.050 ns at fast.

The sign-off command (``--record``), started at about 04:12 and ended at
06:07:

.. code-block:: text

   SIGNOFF OPEN tnr_sp_eco (not signed off): 29 passed; open: ir; not applicable: rebuilt, levels, faults, record
   figures: ... synth_cells=34545 die_area_um2=6.6827e+06 core_area_um2=6.5633e+06 cell_area_um2=8.8006e+05 wire_length_um=3.6837e+06 power_mw=43.292 period_ns=9.52 setup_slack_ns=0.2113 hold_slack_ns=0.050372 ... eco_cells=0
   PASS  frozen 8 of 8 (frozen.except allows 3 changes), equiv 6 of 6, slack 39 of 39, clocks 16 of 16,
         electrical 19 of 19, drc 3 of 3, lvs 13 of 13, mutants 2 of 2, and the rest
   OPEN  ir           (the pending row)

The make was stopped after this verdict, as ``scripts/signoff.sh revb``
went on to its own checks, so that no run was left going.
The same commands as in ``scripts/signoff.sh`` were run by hand on
revision B's routed database, into scratch folders outside the build's
own (the IR stand-in into ``build/tnr_sp/signoff_ir_revb_hand``):

.. code-block:: text

   SCAN PASS 2630 bits checked over 9 chains
   FOUR_STATE PASS control outputs known: 1100000010
   signoff/tnr_sp_ir.toml --only power,ir -D flow=flow_revb: drop/VSS 0.18917 %, drop/VDD 0.19767 % (at most 3)
   check_floorplan: utilization 53.03%, die aspect 1.400, 14 macros, 49182 placed cells; pass
   eco_count: PASS, 4 cells added, moved or resized, limit 250

``build/tnr_sp/signoff_own/revb.status`` was therefore not written, and
``make sp-signoff``'s summary line did not run in this run.

Both configurations' ``--record`` rows are committed in
``runs/signoff.csv``. ``signoff run --release`` has not been run on them.
