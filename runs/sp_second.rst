Derivative SP: second pass on the fixed outline
================================================

The derivative was built again from synthesis to GDS on the fixed outline
(``CORE_AREA`` 6.559 mm2) with the macro branch padded from a lead of 1.15
ns at the tree stage (commit ``f5cd182``, seven threads a stage, in a clean
clone). Its sign-off run found one electrical miss, so the last repair
round now buffers a macro output that is over its capacitance limit, and
that round alone was run again (commit ``c6be5ab``). Revision B was then
made on the result with ``make sp-eco-route``, and both revisions were
signed off with ``scripts/signoff.sh`` (``VARIANT=tnr_sp``, seven jobs).

Floorplan, tree and routes
--------------------------

.. code-block:: text

   die 3058.68 x 2184.84 um, core 3036.00 x 2162.16 um
   channel 170.6 um
   bands: south 147.42, band 1 430.92, band 2 181.44, north 64.22 um
   utilization 51.87%  (placed)
   tap south at (1376, 61) um, 286 sinks, trunk 2005 um in 3 stages
   tap band1 at (1145, 964) um, 294 sinks, trunk 1245 um in 3 stages
   tap band2 at (1374, 1677) um, 1371 sinks, trunk 2187 um in 3 stages
   tap west  at (448, 1314) um, 49 sinks, trunk 898 um in 3 stages
   latest macro clock pin 1.890 ns
   macro branch: lead 1.001 ns before padding, 0 buffers added
   clock fanout 8, band 2 leaf fanout 6, macro clock lead 1.033 ns

On this outline the lead came out at 1.001 ns before padding (1.268 ns in
the first pass), so the new bound added no buffer. The tree stage's power
estimate on the workload's activity (``make sp-tree-power`` with the
activity of the sign-off run below, placement parasitics) is 7.46 mW for the
tree and 39.41 mW in all; release 1.1's tree read 8.10 mW the same way.

Global route starts its repair at -0.172 ns (14 endpoints, against -0.882
ns and 359 endpoints in the first pass), ends at +0.052 ns, and has no
overflow (16.48% of the resources). The repair rounds read, on the sign-off
command's extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - ``6_1_eco``
     - +0.088
     - +0.003
   * - ``6_2_eco``
     - +0.197
     - +0.013
   * - ``6_3_eco``
     - +0.053
     - +0.050
   * - ``6_final`` (slew and capacitance)
     - +0.245
     - +0.050

The flow's report of ``6_final`` (its own nominal extraction):

.. code-block:: text

   slow setup WNS 0.656 ns, TNS 0.000 ns
   fast hold WNS -0.018 ns, TNS -0.018 ns
   clk_core slow register latency min 2.394 mean 2.678 max 3.135 ns, spread 0.741 ns, 7527 registers
   macro clock lead 1.432 ns (slow, latest macro clock pin against the register mean)
   typical clock pin slew 111 ps at u_resolve/result_bit[1]$_DFFE_PP_/CLK
   cells clock tree 2234, 0.0419 mm2
   cells hold buffers 556, 0.0103 mm2
   cells repair buffers 7137, 0.0625 mm2

The flow's nominal extraction reads 18 ps of hold miss at fast on
``u_regfile/noise_table[1356]`` (scan input), where the repair rounds and
the sign-off command, on the sign-off extraction, read +0.050 ns and pass.
The routed cells cover 0.8569 mm2 without fill, 52.69% of the core with the
macros.

Capacitance
-----------

The first sign-off run of this pass failed ``electrical`` on one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_resolve/label_map_0/g_1024x64.u_macro/A_DOUT[53] 72.27 fF (at most 64)

A macro cannot be sized and the repair rounds leave its output net alone,
so the last round (``flow/eco_slew.tcl``) now puts an ``sg13g2_buf_4`` a
halo and 5 um off the pin of any macro output over its limit on the sign-off
extraction. Only that round was run again:

.. code-block:: text

   pin u_resolve/label_map_0/g_1024x64.u_macro/A_DOUT[53] over its capacitance limit on the extraction, sg13g2_buf_4 beside it
   capacitance on the extraction: 1 macro outputs buffered

That run was stopped during its DRC, once the new layout existed; its
``lvs`` had passed. Release 1.1's last round reads no macro output over its
limit, and its rerun gives a ``6_final.odb`` equal byte for byte to
``release_11``'s (see below).

Sign-off of revision A
----------------------

``VARIANT=tnr_sp scripts/signoff.sh base`` on the database with the
capacitance buffer:

.. code-block:: text

   SIGNOFF FAIL tnr_sp (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tnr_sp: run once with --record, and commit it
   figures: ... die_area_um2=6.6827e+06 ... cell_area_um2=8.5696e+05 ... power_mw=43.192 period_ns=9.52 setup_slack_ns=0.28592 hold_slack_ns=0.050117

Every other check passed: slack (setup +0.286 ns at slow, hold +0.050 ns
at fast), clocks (register mean 2.751 / 1.733 / 1.161 ns, port skew 0.297
/ 0.189 / 0.115 ns, clock-pin slew 110.6 ps), electrical, routing,
antenna, drc (862 rules, no marker), lvs, equiv, rtl, gatesim, power and
goals. The ``ir`` items stand in ``signoff/pending``: the locked power
table's feed points lie off this die. ``signoff/tnr_sp_ir.toml``, the same
command with the derivative's own feed points, gave 0.2185% on ``VDD`` and
0.2145% on ``VSS``; its first run failed only because the pending row then
read ``tnr_sp*``, which also covered it. With the row naming the two
configurations, ``signoff run signoff/tnr_sp_ir.toml --only power,ir``
gave ``PASS  ir  2 of 2 items passed``.

The own checks: ``check_floorplan.py`` passes (52.67%, aspect 1.400, nine
chains of 940 or 941 and 112 flops). The scan flush and the four-state
simulation failed to elaborate, since their model lists lacked the 512x64
SRAM; with it added, both pass on the routed netlist (``SCAN PASS 2630
bits checked over 9 chains``; ``FOUR_STATE PASS control outputs known``),
and release 1.1's placed netlist still gives ``SCAN PASS 2629 bits`` and
``FOUR_STATE PASS``.

Power by class against ``release_11`` (``scripts/power_breakdown.py``,
internal + switching in mW): registers 14.01 + 0.53 (14.15 + 0.53), clock
tree 5.28 + 5.81 (5.73 + 6.14), line memories 6.35 + 0.03 (8.16 + 0.02),
other SRAMs 6.64 + 0.00 (the same), repair buffers 0.45 + 2.16 (0.38 +
1.67), hold buffers 0.05 + 0.01 (0.15 + 0.03). The line memories fall to
0.78 of release 1.1's, not the 0.70 of the plan's budget.

Revision B
----------

``make sp-eco-route`` found the ``issue_seed`` hold mux and a spare group
by connectivity, as on release 1.1:

.. code-block:: text

   spare_22_o21ai_1 (sg13g2_o21ai_1): B1=u_labeler/net21817, Y=u_labeler/issue_seed_masked_n, A1=u_labeler/net17493, A2=u_labeler/_1897_
   spare_22_and2_1 (sg13g2_and2_1): A=u_labeler/_3473_, B=u_labeler/issue_seed_masked_n, X=u_labeler/issue_seed_next_n
   u_labeler/_3776_ (sg13g2_o21ai_1): B1=u_labeler/_3474_, Y=u_labeler/_0765_, A1=u_labeler/net17865, A2=u_labeler/issue_seed_next_n
   spare group 22, new wires 457.7 um by cell distance, loop_masked copy u_labeler/net21817 515.0 um away
   eco_count: 1 added, 0 moved, 1 resized, 1 removed
   eco_count: PASS, 2 cells added, moved or resized, limit 250

The first ``make sp-eco-route`` stopped, as it should, because the changed
cells (the two spares, the mux, ``ANTENNA_166`` and the fill beside it)
were not yet the ``[frozen]`` except list. With all six committed, the
sign-off command's ``frozen`` check failed:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 422 s
           fail listed: 3 frozen.except names that match no change: ANTENNA_166, FILLER_235_3062, FILLER_235_3066

The command counts neither fill nor an antenna diode as a change, so
``scripts/eco_count.py`` now leaves both out of the list that it derives and
compares. The list is the three cells, and ``signoff run
signoff/tnr_sp_eco.toml --only frozen`` passes on it (8 of 8). Release 1.1's
pair still gives its three cells, and the wrong list in
``tests/cases/eco_count`` still fails. The changed cone, on the sign-off
extraction (``make sp-eco-timing``): ``issue_seed`` setup +2.167 ns at slow,
hold +0.312 ns at fast.

Revision B's sign-off run (``VARIANT=tnr_sp scripts/signoff.sh revb``),
started before the except list was cut to three cells:

.. code-block:: text

   SIGNOFF FAIL tnr_sp_eco (not signed off): 28 passed; failed: frozen, record; open: ir; not applicable: rebuilt, levels, faults
   frozen fail listed 3 frozen.except names that match no change: ANTENNA_166, FILLER_235_3062, FILLER_235_3066
   equiv pass registers 7639 of 7639 registers' next states proved equal to the synthesised netlist
   rtl pass registers 7636 of 7636 registers' next states proved equal to the RTL
   goals pass eco_cells 0 (at most 250)

Every keep item of ``frozen`` passed with no change; the run read the list
of six names, and the committed list of three passes ``--only frozen`` on
the same databases. Setup is +0.286 ns at slow, hold +0.050 ns at fast, and
power 43.195 mW. Revision B's own checks had not ended when this record was
written.

Release 1.1 unchanged
---------------------

The edits to shared scripts in this pass, the macro pad bound in
``flow/cts.tcl`` and the capacitance step in ``flow/eco_slew.tcl``, were
run on release 1.1's build: ``4_cts.odb`` and ``6_final.odb`` equal
``release_11``'s byte for byte (sha256).
