Runs
====

One row per run that decided something. Figures are from the run named in the
row; slack at the slow corner (1.08 V, 125 C) with 5% derates and the locked
uncertainty, unless the row says otherwise. Cell counts exclude the fourteen
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``synth_s16``
     - ``27adea2``
     - synthesis, ``NOISE_SEGMENTS`` 16
     -
     -
     -
     -
     -
     - 45,661 cells (43,311 without buffers and ties)
   * - ``synth_s8``
     - ``9b5ee3f``
     - synthesis, ``NOISE_SEGMENTS`` 8
     -
     -
     -
     -
     -
     - 32,674 cells (30,854 without buffers and ties)
   * - ``bench``
     - ``b9eceba``
     - ``signoff --only lock,design,bench``
     -
     -
     -
     -
     -
     - 11 of 11 runs pass; line rate 2.00
   * - ``mutants``
     - ``27adea2``
     - ``signoff --only mutants,coverage``
     -
     -
     -
     -
     -
     - lines 99.4%, branches 97.7%, mutants 26 of 30 and 17 of 20
   * - ``place_first``
     - ``b9eceba``
     - placement, ideal clocks
     - +0.32 (func)
     - 0
     - macro inputs -0.60 slow, -0.24 fast
     - not routed
     - not run
     - 792,118 um2 of cells, 53.75%
   * - ``cts_first``
     - ``e614611``
     - clock tree; global route stopped in hold repair
     - -0.068 (func)
     - -0.068
     - +0.024 slow, -0.030 fast
     - 0 (global route)
     - not run
     - macro lead 1.40 ns; leaf slew 692 ps
   * - ``mutants_second``
     - ``e614611``
     - ``signoff --only mutants``, before and after the ``core_reset`` change
     -
     -
     -
     -
     -
     - mutants 27 of 30 and 17 of 20; six survivors, none catchable in
       functional use
   * - ``cts_second`` (tree C)
     - ``7df70bd``
     - clock tree
     - +0.148 (func)
     - 0
     - +0.092 slow, +0.042 fast
     - 0 (global route of tree A)
     - not run
     - clock-pin slew 153 ps; macro lead 1.162 ns
   * - ``signoff_first``
     - ``7df70bd``
     - GDS, full ``signoff run`` (OPEN)
     - -0.891 (func), -0.684 (shift)
     - -9.26 (func), -7.02 (shift)
     - met at every corner
     - 0
     - 0
     - 0.921 mm2 of cells, 55.34%; IR drop 0.30%; clock-pin slew 453 ps
   * - ``signoff_second``
     - ``d60fbc6``
     - GDS, full ``signoff run --record`` (FAIL: grid, ir)
     - +0.165 (func and shift)
     - 0
     - -0.009 fast, one port path
     - 0
     - 0
     - 0.926 mm2 of cells, 55.40%; clock-pin slew 722 ps; spare cells off
       the supply nets
   * - ``signoff_third``
     - ``46536ad``
     - GDS on the frozen outline, full ``signoff run --record`` (OPEN)
     - -0.178 (func), +0.093 (shift)
     - -0.547 (func)
     - +0.004 fast
     - 0
     - 0
     - 52.41% routed; clock-pin slew 223 ps; port skew 1.092 ns
   * - ``place_frozen``
     - ``7e0db6f``
     - placement on the frozen core (CI's ``make flow-ci``)
     -
     -
     -
     - not routed
     - not run
     - 51.47% placed; floorplan check passes
   * - ``cts_trunk``
     - ``634cc1a``
     - clock tree with the trunk, on the frozen placement
     - +0.066 (func, after repair)
     - 0
     - +0.050 (repair margin)
     - 0 (global route)
     - not run
     - register mean 3.55 ns at slow (4.15 stock); macro lead 1.271 ns;
       1,672 hold buffers
   * - ``route_stock``
     - ``fad96fa``
     - GDS on the frozen outline, stock tree; ``signoff --only
       parasitics,slack,clocks,electrical``
     - -0.413 (func and shift)
     - -0.413
     - +0.009
     - 0
     - not run
     - port skew 0.997 ns; clock-pin slew 289 ps; 38 slew misses
   * - ``trunk_first``
     - ``634cc1a``
     - detailed route (ECO left 24 trunk nets open); sign-off as above on
       ``5_route``
     - -0.284 (func and shift)
     - -0.284
     - -0.115 slow, -0.067 fast (before ECO)
     - 0
     - not run
     - register mean 3.58 ns; port skew 0.754 ns; clock-pin slew 254 ps
   * - ``route_nested``
     - ``4f13e9a``
     - detailed route, no ECO; sign-off as above on ``5_route``
     - -0.075 (func), -0.075 (shift)
     - -0.101 (func)
     - -0.351 slow, -0.087 fast (before ECO)
     - 0
     - not run
     - register mean 3.625 ns; port skew 0.632 ns; clock-pin slew 252 ps
   * - ``trunk_full``
     - ``7375c96``
     - GDS on the frozen outline, the whole sign-off command and own checks
       (``make signoff``)
     - +0.246 (func), +0.569 (shift)
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - utilization 53.00%; port skew 0.686 ns (2 of 366); clock-pin slew
       299.5 ps (13 pins); SIGNOFF FAIL with ``clocks`` the one open class
   * - ``noise_fence``
     - ``7375c96`` with a placement region
     - global placement, stopped (GPL-0305)
     -
     -
     -
     -
     -
     - inclusive region ignored, exclusive region diverged
   * - ``tree_direct``
     - ``3f6e2a5``
     - clock tree (``make cts``)
     -
     -
     -
     -
     -
     - registers 3.316 to 3.878 ns at slow; 1,214 hold buffers (1,285)
   * - ``eco_estimate``
     - ``3f6e2a5`` with placement estimates in the ECO
     - GDS; ``signoff --only parasitics,slack,clocks,electrical``
     - -0.176 (func and shift)
     - -0.176
     - +0.041
     - 0
     - not run
     - port skew 0.670 ns; clock-pin slew 276 ps (8 pins); no electrical
       miss; change not kept
   * - ``far_loads``
     - ``c3c7013``
     - detailed route before antenna repair; ``signoff --only
       parasitics,clocks`` on ``5_2_route``
     -
     -
     -
     - 0
     - not run
     - clock-pin slew 156.9 ps (2 pins; 299.5 ps on 13 at ``trunk_full``);
       port skew 0.702 ns (1 of 366)
   * - ``chain_ends``
     - ``87f3459``
     - clock tree (``make cts``)
     -
     -
     -
     -
     -
     - latest chain end +0.321 ns after the register mean at placement
       parasitics (+0.366 at ``7375c96``)
   * - ``ends_route``
     - ``d5ab17c``
     - detailed route before antenna repair; ``signoff --only
       parasitics,clocks`` on ``5_2_route``
     -
     -
     -
     - 0
     - not run
     - port skew passes (no port register over 0.5 ns); clock-pin slew
       152.7 ps on 2 pins
   * - ``branch_route``
     - ``b438041``
     - detailed route before antenna repair; ``signoff --only
       parasitics,clocks`` on ``5_2_route``
     -
     -
     -
     - 0
     - not run
     - no clock-pin slew miss; port skew 0.533 ns on 1 of 364
       (``noise_table[1121]``), which the first ECO round moves
   * - ``ends_full``
     - ``d5ab17c``
     - GDS and the whole sign-off command (``make signoff``, eight threads)
     - +0.291 (func and shift)
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - SIGNOFF OPEN, ``clocks`` the one open class: port skew 0.503 ns (1
       of 364), clock-pin slew 154.5 ps (2 pins)
   * - ``branch_full``
     - ``b438041``
     - GDS and the whole sign-off command (seven threads)
     - +0.145 (func and shift)
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - clocks pass (port skew 0.288 ns, clock-pin slew 115.9 ps);
       SIGNOFF FAIL on slew 1.044 ns at slow on 5 pins (``electrical``)
   * - ``eco_slew_t2``
     - ``860c353``
     - second ECO round alone on ``branch_full``'s ``6_1_eco``, placement
       estimates at 0.364 fF/um (four threads); ``signoff --only
       parasitics,slack,electrical``
     - +0.444 (func)
     - 0
     - +0.028 (fast)
     - 0
     - not run
     - no slew miss; 156 cells changed (``runs/eco_slew.rst``)
   * - ``eco_est_full``
     - ``10bf993``
     - both ECO rounds with placement estimates from ``branch_full``'s
       ``5_route`` (seven threads); ``signoff --only
       parasitics,slack,electrical``
     - +0.484
     - 0
     - -0.038 (slow), 5 endpoints
     - 0
     - not run
     - slew over 1.0 ns on 19 pins, worst 1.791 ns; not kept
       (``runs/eco_slew.rst``)
   * - ``eco_slewtest``
     - ``128346e``
     - slew round (``flow/eco_slew.tcl``) on ``branch_full``'s ``6_final``
       (four threads); ``signoff --only parasitics,slack,electrical``
     - +0.144
     - 0
     - +0.047 (fast)
     - 0
     - not run
     - 4 nets split, no slew miss (worst data pin 0.528 ns at slow)
   * - ``release_full``
     - ``09a329c``
     - GDS of both revisions, hand-off views and the whole sign-off
       command on both configurations (``make -j3 signoff``, seven
       threads)
     - +0.144 (func and shift)
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - base SIGNOFF PASS (29 checks, pending empty); revision B SIGNOFF
       FAIL on how its bench and RTL are handed to the command (13 runs,
       paths), its layout checks pass with 0 cells added or moved
   * - ``revb_function``
     - ``1a0b79b``
     - revision B's patched copy; ``signoff --only
       design,bench,coverage,mutants,gatesim,rtl`` on
       ``signoff/tnr_eco.toml``
     -
     -
     -
     -
     -
     - 12 bench runs (``mask_seed`` after ``merge_patterns``) pass on RTL
       and both netlists, lines 99.6%, branches 97.7%, mutants 27 of 30 and
       17 of 20, rtl proved; the base RTL fails ``mask_seed``
       (``runs/revb_bench.rst``)
   * - ``release_10``
     - ``1a0b79b``
     - both revisions' layouts and views of ``release_full`` (unchanged
       stamps), the whole sign-off command on both configurations and the
       own checks (``make -j3 signoff``, seven threads)
     - +0.144 (func and shift)
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - base and revision B SIGNOFF PASS, pending empty; release 1.0
       (``runs/release_10.rst``)
   * - ``power_10``
     - ``1a0b79b``
     - ``scripts/power_breakdown.py`` on ``release_10``'s sign-off folder
     -
     -
     -
     -
     -
     - clock tree 19.36 of 52.94 mW, leaves 7.23, padding 3.33
       (``runs/power_10.rst``)
   * - ``clock11_tree``
     - ``ac1b47e`` to ``e4826f9``
     - clock tree stage of plan 1.1 candidates a to c11 on release 1.0's
       placement, four threads each, and ``flow/tree_power.tcl``
     - -0.324 (c8, placement estimate)
     -
     - -0.102 (c8, fast, before repair)
     -
     -
     - c8: tree 8.10 mW against 15.25 for release 1.0 (estimate), 2,802
       clock tree cells against 3,623 (``runs/clock_11.rst``)
   * - ``clock11_c8``, first attempt
     - ``e4826f9``
     - c8's tree through routing and two repair rounds; stopped before
       sign-off
     - -0.609 (ring crossing, after the second round)
     -
     - +0.033 (fast)
     - 0
     -
     - layout of the second round: 45.36 mW, port skew 0.397 ns
       (``signoff --only power,clocks``; ``runs/clock11_c8.rst``)
   * - ``clock11_c8``
     - ``6395dfd``
     - both revisions to GDS with a third repair round, views, the whole
       sign-off command on both configurations and the own checks
       (``make -k -j3 signoff CLOCK_PLAN=1.1``, seven threads)
     - worst +0.269 ns (func and shift, slow); TNS 0
     - 0
     - worst +0.005 ns at fast (func and shift)
     - 0
     - 0
     - base and revision B SIGNOFF PASS, pending empty; 45.36 mW; release 1.1 (``runs/clock11_c8.rst``)
   * - ``release_11``
     - ``e6c5bc1``
     - both revisions from an empty ``build/`` in a clean checkout, views,
       the whole sign-off command and the own checks (``make -j3 signoff``,
       seven threads), then ``signoff run --release`` on both
       configurations; revision B's sign-off step run again after the OOM
       killer ended it
     - worst +0.269 ns (func and shift, slow); TNS 0
     - 0
     - worst +0.005 ns at fast (func and shift)
     - 0
     - 0
     - base and revision B SIGNOFF PASS, plain and ``--release``, lock and
       record passed; figures equal to ``clock11_c8``'s
       (``runs/release_11.rst``)
   * - ``sp_first``
     - ``a11eebb``
     - derivative SP, first outline (6.662 mm2 of core): synthesis to GDS;
       ``signoff --only power,ir``
     - +0.405 (flow's report); +0.219 on the sign-off extraction
     -
     - +0.043 at fast (flow's report)
     - 0
     -
     - 0.8720 mm2 of routed cells, 24.9% over the scan netlist; 43.84 mW;
       ``ir`` cannot run on the locked feed points; lead 1.759 ns
       (``runs/sp_first.rst``)
   * - ``sp_second``
     - ``f5cd182``, last round ``c6be5ab``
     - derivative SP on the fixed outline (6.559 mm2): synthesis to GDS,
       the last repair round again after a capacitance miss, revision B,
       the sign-off command on both revisions and the own checks
     - +0.245 on the sign-off extraction; +0.656 (flow's report)
     - 0
     - +0.050 at fast on the sign-off extraction
     - 0
     -
     - die 6.683 mm2, 52.69%; lead 1.432 ns, register mean 2.678 ns
       (flow); revision B 2 cells added or resized (``runs/sp_second.rst``)
   * - ``release_12a``
     - ``689a8a4``
     - derivative SP, both revisions from an empty ``build/`` in a clean
       checkout (``make -j3 sp-signoff``, seven threads, ``SIGNOFF_RECORD=1``);
       stopped during ``drc``
     - +0.190 on the sign-off extraction; +0.604 (flow's report)
     - 0
     - +0.050 at fast on the sign-off extraction
     - 0
     - not ended
     - both revisions failed ``electrical``: two register outputs left at
       1.175 and 1.035 ns of slew (limit 1.0); lead 1.453 ns, register mean
       2.673 ns (flow) (``runs/release_12a.rst``)
   * - ``release_12b``
     - ``53eb591``
     - the same checkout again from the last repair round, whose slew step
       now splits register and macro nets; both revisions, views, sign-off
       with ``--record`` and the own checks
     - +0.236 (func, slow); TNS 0
     - 0
     - +0.050 at fast
     - 0
     - 0
     - ``SIGNOFF OPEN`` on both (only the pending ``ir`` row; stand-in
       0.193% VDD, 0.211% VSS); 43.175 mW, 52.69%; register mean 2.746 ns;
       revision B 2 cells added or resized; release 1.1's last round
       byte-equal (``runs/release_12b.rst``)
   * - ``release_12g``
     - ``3bf748d``
     - derivative SP with the line memories' write data gated, both
       revisions from an empty ``build/`` in a clean checkout; stopped in
       the second repair round
     - +0.388 after the first round (sign-off extraction)
     - 0
     - -0.036 at fast before the second round's repair
     - 0
     - not ended
     - ``ODB-0372``: a round after the first moved a port register's clock
       pin onto a held net; fixed in ``2531165`` (``runs/release_12g.rst``)
   * - ``release_12h``
     - ``2531165``
     - the same from an empty ``build/`` in a clean checkout, with
       ``SIGNOFF_RECORD=1``; revision A's sign-off, revision B stopped at
       its change count
     - +0.252 (flow's last round, sign-off extraction)
     - 0
     - +0.050 at fast
     - 0
     - see the record
     - revision A failed ``electrical`` (1.471 ns on a ``nand2_2`` net;
       fixed in the slew round and seen to pass on this run's database) and
       ``clocks`` (reset synchronizer 0.718 ns off the mean, open); line
       memories 5.394 mW, 0.661 of release 1.1's; 43.449 mW in all; tree
       2,461 cells; revision B's except list derived again
       (``runs/release_12h.rst``)
   * - ``release_12i``
     - ``7d76616``, slew round on ``27c6585``
     - the same from an empty ``build/`` in a clean checkout, with
       ``SIGNOFF_RECORD=1``, the reset synchronizer on a tap of its own;
       the slew round and after rebuilt in the same checkout once it
       repaired a setup miss
     - +0.214 (sign-off)
     - 0
     - +0.050 at fast
     - 0
     - 0 (3 of 3 items)
     - both revisions ``SIGNOFF OPEN``, only ``ir`` open (28 and 29
       passed); revision A: port skew 0.437 ns
       at a stream register (synchronizer no longer worst), 43.291 mW,
       tree 2,448 cells; the third repair round had left -0.317 ns, which
       the slew round now sizes away (``runs/release_12i.rst``)
   * - ``release_111``
     - ``30462ad``, revision B on ``e6fe5a1``
     - release 1.1.1 (input ports take both start beats together): both
       revisions from an empty ``build/`` in a clean checkout at ten
       threads, with ``SIGNOFF_RECORD=1``, views, the sign-off command and
       the own checks, then ``signoff run --release`` on both; revision B
       built again once its spare gates moved beside the seed register
     - +0.233 (sign-off, func, slow)
     - 0
     - +0.051 at fast
     - 0
     - 0 (862 rules)
     - both revisions SIGNOFF PASS (28 and 30 passed), ``--release`` PASS on both (30 and 31 passed);
       45.532 mW, hold +0.051 ns, port skew 0.416 ns, IR 0.206%; revision B
       first stopped at ``issue_seed`` -3.839 ns (spare group 1.3 mm away),
       then +1.017 ns with its two gates moved (``runs/release_111.rst``)
   * - ``sp_mend``
     - ``c413664``
     - derivative SP with the mended input ports: synthesis to the routed,
       filled database at fourteen threads;
       ``signoff --only parasitics,corners,slack,clocks,electrical``
     - +0.437 (sign-off)
     - 0
     - +0.050 at fast
     - 0
     -
     - ``clocks`` failed: port-register skew 0.520 ns at slow at
       ``u_pix_buffer/second_data[25]`` (limit 0.5, 2 of 365 over);
       register mean 2.856 ns (``runs/sp_mend.rst``)
   * - ``clock_deep``
     - ``96ff9d5`` RTL, scratch ``flow/cts.tcl``; kept as ``770aae9``
     - tree stage and global route of three trees on the INIT mend's
       placement, at four threads
     - -0.188 (global route, margin 0.9)
     - -0.277
     - -0.120 at fast
     - 0
     -
     - target 3.490 ns with the previous tree, 3.081 ns with deep gates on
       the trunk and margin 0.9; register mean 2.974 ns at global route
       against ``release_111``'s 3.163 (``runs/clock_deep.rst``)
   * - ``release_111_init``
     - ``770aae9``; completed at ``085db24``, ``a4c51f4``, ``eb8bc6e`` and
       ``47caea9``
     - release 1.1.1 with the INIT mend and the tree of ``770aae9``: both
       revisions from an empty ``build/`` in a clean checkout at ten
       threads, with ``SIGNOFF_RECORD=1``, views, the sign-off command and
       the own checks, then ``signoff run --release`` on both
     - +0.203 (sign-off, func, slow)
     - 0
     - +0.050 at fast
     - 0
     - 0 (862 rules)
     - both revisions SIGNOFF PASS (29 and 30 passed) after the first
       sign-off failed hold at ``scan_in[5]`` (-0.088 ns) and a macro load
       (64.98 fF), which the ECO scripts had misread; 45.319 mW, register
       mean 2.966 ns at slow, port skew 0.361 ns (``runs/release_111_init.rst``)
   * - ``antenna_diodes``
     - ``83030f6``
     - both revisions routed and signed off in the working checkout at ten
       threads, rebuilt from global route with the SRAM antenna diodes,
       ``SIGNOFF_RECORD=1``; not a clean-clone run, no ``--release``
     - +0.351 (sign-off, func and shift, slow)
     - 0
     - +0.052 at fast
     - 0
     - 0
     - both revisions SIGNOFF PASS (29 and 30 passed), 45.424 mW, port skew
       0.337 ns; the strict antenna deck failed the previous layout's
       revision B (5 SRAM address nets, up to 256.5 against 200); the own
       antenna check failed on a relative report path and was rerun by hand
       (``runs/antenna_diodes.rst``)
   * - ``release_antenna``
     - ``f68543d``
     - both revisions from an empty ``build/`` in a clean checkout at ten
       threads, with the strict antenna estimate at the SRAM inputs after
       each detailed route, ``SIGNOFF_RECORD=1``, views, the sign-off
       command and the own checks, then ``signoff run --release`` on both
     - +0.355 (sign-off, func and shift, slow)
     - 0
     - +0.048 at fast
     - 0
     - 0 (862 rules)
     - both revisions SIGNOFF PASS (29 and 30 passed); the estimate found
       ``u_resolve/net19206`` at 250.5 after detailed routing and one diode
       took it under 112.8; strict antenna deck 0 markers on both GDS;
       45.429 mW, port skew 0.336 ns. ``--release``: 30 and 31 passed, ``lock`` and ``record`` among them. (``runs/release_antenna.rst``)
