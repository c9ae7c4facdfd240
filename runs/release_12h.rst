Release run 1.2, fourth attempt: a slew miss and a late reset synchronizer
============================================================================

Commit ``2531165`` (the line memories' write data gated per memory, and the
repair rounds' fix of ``runs/release_12g.rst``), a clean clone with no
``build/``, the locked limits beside the checkout, and the derivative's
command with ``--record``, since the gating changes the figures that the
committed rows of ``runs/signoff.csv`` hold::

  make -j3 sp-signoff NUM_CORES=7 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1

Started at 20:43 of the machine's clock.

Flow
----

Floorplan 20:44, placement 20:49, tree 20:53, global route 21:02 (no
overflow), detailed route 21:35 (no violation), the repair rounds at 21:56,
22:11 and 22:19, the slew round at 22:28, the views by 22:36: 1 h 45 min
from the start to the routed database. The floorplan, placed, tree, global
and detailed route databases and ``6_1_eco.odb`` are equal byte for byte to
those of ``release_12g`` (``runs/release_12g.rst``), which was built in
another clean clone from commit ``3bf748d``; the two commits differ in
``flow/eco.tcl`` only, in lines that the first round does not run. The
repair rounds read, on the sign-off command's extraction:

.. code-block:: text

   6_1_eco  routed: setup WNS 0.388 ns (slow), hold WNS -0.036 ns (fast), -0.125 ns (slow)
            clock pins: 20 port registers moved (worst 0.718 ns off the mean 2.926 ns before)
   6_2_eco  routed: setup WNS 0.147 ns (slow), hold WNS 0.043 ns (fast), 0.108 ns (slow)
            clock pins: 1 port registers moved (worst 0.718 ns off the mean 2.925 ns before)
   6_3_eco  routed: setup WNS 0.253 ns (slow), hold WNS 0.050 ns (fast), 0.108 ns (slow)
   6_final  routed: setup WNS 0.252 ns (slow), hold WNS 0.050 ns (fast), 0.108 ns (slow)
            net frame_width\[6\]: 0.888 ns of slew at slow, farthest load 498 um away, sg13g2_buf_8 at (986.6, 1300.6)
            net u_lines/_1389_: 1.471 ns of slew at slow, farthest load 460 um away, driver at its largest drive, left

The second round made the move that had stopped ``release_12g``. Global
route put the placed cells at 51.93% of the core (``release_12a``: 51.87%).

Revision A
----------

The sign-off command (``--record``), after 1 h 26 min:

.. code-block:: text

   SIGNOFF FAIL tnr_sp (not signed off): 26 passed; failed: clocks, electrical; open: ir; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=34049 die_area_um2=6.6827e+06 core_area_um2=6.5633e+06 cell_area_um2=8.795e+05 wire_length_um=3.6821e+06 power_mw=43.449 period_ns=9.52 setup_slack_ns=0.25236 hold_slack_ns=0.050161

``record`` wrote the run's figures to ``runs/signoff.csv`` in the run's
checkout; they were not taken into the project, since the run failed. The
two failures and the other checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_lines/place19607/A 1.471 ns (at most 1), u_lines/_3399_/Y 1.453 ns (at most 1)
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.7178 ns (at most 0.5), u_reset_core/stage_second$_DFF_PN0_/CLK at 3.643, mean 2.925; 1 of 366 port registers over
   PASS  lock, design, size, bench 16 of 16, structure, crossings, antenna, equiv, placement,
         parasitics, slack 39 of 39, corners, coverage, grid, exceptions, constrained, sdc,
         gatesim 24 of 24, macros, routing, power 4 of 4, mutants 2 of 2 (the five survivors
         of release 1.1), rtl, lvs 13 of 13, drc 3 of 3, goals 5 of 5
   OPEN  ir           (the pending row)

The line memories' power on this run's workload activity and extraction
(``RUN=build/signoff/tnr_sp openroad -no_init -exit -threads 1
scripts/line_memory_din.tcl``):

.. code-block:: text

   line memories: 8, DIN pins: 512
   measured mW 5.394
   din_quiet mW 4.707

5.394 mW is 0.661 of release 1.1's 8.163 mW by the same script, under the
plan's 0.70; the estimate of ``runs/sp_din.rst`` was 5.39 mW. The
write-data pins now take 0.687 mW, against 1.647 mW before the gating.

Own checks on the routed revision A (``scripts/signoff.sh base``):

.. code-block:: text

   SCAN PASS 2630 bits checked over 9 chains
   FOUR_STATE PASS control outputs known: 1100000010
   signoff/tnr_sp_ir.toml --only power,ir: drop/VSS 0.18975 % (at most 3), drop/VDD 0.195 % (at most 3)
   check_floorplan: utilization 53.02%, die aspect 1.400, 14 macros, 49156 placed cells; pass
   signoff: base: 5 passed, 1 failed   (the failed step is the sign-off run above)

The make then ended with an error at 00:13 of the machine's clock, since
revision B's change count had failed (below).

Slew: a gate at its largest drive
---------------------------------

``u_lines/_3399_`` is a ``sg13g2_nand2_2``, the kit's largest two-input
NAND, that drives one ``sg13g2_buf_4`` (``place19607``) 460 um away. The
slew round split long nets over 500 um and nets of registers and macros,
sized other drivers up, and left a driver that has no larger size.

Fix: the slew round splits such a net like a register's, with an
``sg13g2_buf_8`` halfway to its loads (``flow/eco_slew.tcl``). Run on this
checkout's ``6_3_eco.odb`` and extraction with the fixed script, into a
scratch folder (``6_slewtest``, not kept), it split both nets and left
none, and the sign-off command's ``electrical`` check on the result passed:

.. code-block:: text

   slew on the extraction: 2 nets over 0.8 ns, 2 split, 0 drivers sized up, 0 left
   signoff run signoff/tnr_sp.toml -j 2 -D final=6_slewtest --only parasitics,electrical
   PASS  electrical   19 of 19 items passed
         slew/func/slow_1p08V_125C: 0 pins over; worst u_lines/lb_ref_0/g_512x64.u_macro/A_DIN[1] 0.5382 ns (at most 0.5952)
         capacitance/func/slow_1p08V_125C: 0 pins over; worst u_lines/lb_cur_3/g_512x64.u_macro/A_DOUT[10] 62.47 fF (at most 64)

Release 1.1's slew round leaves no net and splits two nets by the rule for
long nets, so the change does not reach it; its last round was run again
on the fixed script (``make route NUM_CORES=4`` in release 1.1's build), with
the result below.

Port skew: the reset synchronizer's clock
-----------------------------------------

``u_reset_core``'s two flops stand at (24.0, 805.1) and (40.3, 808.9) um,
beside ``rst_core_n`` and ``clk_core`` on the west edge. The tree gave them
a far-load buffer, ``clkbuf_far_30``, beside them, fed by a repair buffer
(``u_reset_core/wire23585``, ``sg13g2_buf_16``) 580 um east; their clock
arrives at 3.643 ns at slow against a mean of 2.925 ns. The repair rounds
look for a leaf of the same (ungated) tree within 100 um with at most six
loads, and found none: the nearest ungated ``clk_core`` leaves are 784 to
822 um away (``clkbuf_trunk_west_3``'s, at 2.98 to 3.00 ns), and the leaves
nearer are those of the register file's clock gates, which would gate the
synchronizer. In ``release_12b`` (RTL before the gating) the same flops
stood on the west edge too, at (13.4, 979.0) and (26.4, 982.8) um, on a
leaf of ``clkbuf_trunk_band1_3`` (a ``sg13g2_buf_4`` beside them, fed by
``clkbuf_branch_11``), and the worst port register was 0.293 ns off the
mean. The gating moved the placement, and
the tree builder then grouped the synchronizer with loads more than 300 um
away. No fix was made in this run; it is open.

Tree and power
--------------

The block takes 43.449 mW in this run's power table (sum of
``power/instances.tsv``; ``release_12b``: 43.175 mW, which equals its
``power_mw``). By the cells' names, against ``release_12b``:

.. code-block:: text

   class                     release_12b            release_12h
                             cells  int.  switch.   cells  int.  switch.  (mW)
   clock tree and gates      2226   5.158  5.634    2461   5.949  5.940
   line memories                8   6.354  0.032       8   5.394  0.029
   line-buffer logic         3622   0.156  0.255    4167   0.183  0.663
   repair buffers            7147   0.565  2.282    6839   0.471  2.006
   hold buffers               530   0.044  0.008    1558   0.117  0.027
   registers                 7639  14.013  0.527    7639  14.009  0.497

(a quick grouping by instance name for this record, not
``scripts/power_breakdown.py``, which needs the run's ``report.json``.) The
tree's 235 more cells are balance padding: 525 ``clkbuf_pad`` cells
against 326. The tree stage's log gives the cause: the deepest group
before padding is the line buffers' step clock, 3.068 ns at slow (2.562 ns
in ``release_12b``), and every group is padded towards it (target 3.068 ns
against 2.890 ns). Its 57 registers are the input pair and the column
parity, which now drive the AND gates beside eight memories in three rows,
so the gating changed their placement as well as the pins' toggles. The
gating's gain in the memories (0.96 mW) is more than spent on the tree
(+1.10 mW) and the AND gates' nets (+0.41 mW). Where the 57 registers
stand in the tree stage's database (``4_cts.odb``):

.. code-block:: text

   release_12b  57 registers, x 440..1506 (median 964), y 102..703 (median 582)
   release_12h  57 registers, x 682..1574 (median 960), y 76..745 (median 94)

Before the gating the memories' pins held most of them up in band 1; now
the AND gates stand between, and most of the registers move down to the
south band beside the input pins, while some stay in band 1, so the group
spans 670 um across the south band and its tree is deeper. Not yet tried:
keeping the group in one band, or a copy of the pair registers for each
memory row.

Revision B
----------

``make sp-eco-route`` found the ``issue_seed`` hold mux and a spare group by
connectivity on the new base, and changed other cells than the committed
``[frozen]`` except list:

.. code-block:: text

   eco_count: 2 added, 0 moved, 1 resized, 0 removed
     added ANTENNA_167
     added FILLER_236_2857
     resized FILLER_236_2853
     rewired spare_20_and2_1
     rewired spare_20_o21ai_1
     rewired u_labeler/_4662_
   eco_count: FAIL, the changed cells differ from the except list of signoff/tnr_sp_eco.toml

The new netlist names the hold mux ``_4662_`` and the nearest free spare
group is 20. The check did what it is for, and the make stopped before
revision B's sign-off step, which therefore did not run. The except list of
``signoff/tnr_sp_eco.toml`` now names these three cells, and
``scripts/eco_count.py`` on this run's two routed databases with it reads
``the 3 changed cells are the except list`` and ``PASS, 3 cells added,
moved or resized, limit 250``.

Release 1.1 unchanged
---------------------

``make route NUM_CORES=7`` in release 1.1's build, on ``flow/eco.tcl`` of
``2531165``, ran the three repair rounds again (``eco_6_1_eco``,
``eco_6_2_eco``, ``eco_6_3_eco``: inputs changed). The second and third
moved no port register (``clock pins: 0 port registers moved``), and
``6_3_eco.odb`` came out equal to the one before in content: the last
round's stamp, which hashes it, did not change, so ``6_final.odb`` stayed
``release_11``'s (sha256 ``9a2ecc845ed7787a...``).

With the slew round's fix in the working copy, ``make route NUM_CORES=4``
there ran the last round again (``eco_6_final: inputs changed``). It split
the same two nets as before (``slew on the extraction: 2 nets over 0.8 ns,
2 split, 0 drivers sized up, 0 left``), and ``6_final.odb`` is again equal
to ``release_11``'s byte for byte (sha256 ``9a2ecc845ed7787a...``), so the
stage reports, which hash it, were not rerun.
