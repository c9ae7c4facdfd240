Derivative SP: RTL, bench and first pass
========================================

The derivative's RTL (``rtl/tnr_line_buffers_sp.sv`` and the 512x64 branch of
``tnr_sram_1p``) was checked with the locked testbench, and its first full
pass was run on the first outline (``CORE_AREA`` 6.662 mm2, from release
1.1's routed cells). Commits ``1cb5474`` (RTL) and ``a11eebb`` (flow), seven
threads a stage.

Function
--------

``signoff run signoff/tnr_sp.toml --only lock,design,bench`` and then
``--only design,bench,coverage,mutants``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 23 s
   PASS  mutants      2 of 2 items passed, 170 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

All twelve bench runs pass on the derivative's RTL, with the unit's request
assertion on. The derivative's draw has five survivors, 3, 8, 25, 91 and 103,
at the same lines of unchanged units as five of the six survivors of release
1.1's draw (``runs/mutants_second.rst``; 103 is that draw's 102). The
reasons given there are for those lines and were not proved again here. The
new unit had three mutants drawn (7, 9, 92), and all three were caught.
Revision B's patches apply to the derivative's copy (``make sp-eco-source``),
and ``signoff/tnr_sp_eco.toml`` passes design, bench, coverage and mutants
on it with the same figures and survivors.

Deliberate breaks
-----------------

Each break was made in a scratch copy of the tree and run with
``--only design,bench``. Neither is left in the tree.

.. list-table::
   :header-rows: 1

   * - Break
     - Runs failed
     - First report
   * - D1: the pair write also gated by the current input step
       (``step && pair_ready && input_step``)
     - 8 of 12: ``workload``, ``stalls``, ``early_frame``, ``commit_sof``,
       ``core_reset``, ``ring_reset``, ``both_reset``, ``framing``
     - ``ERROR core cycle 5832 (55530.16 ns): m_wb_tdata expected 5639f66d
       actual d64af62f`` (``workload``), output row 63, pair 62
   * - D2: word 0 of the next row's buffers read at the row's first step,
       each buffer with its own address, assertion in place
     - 11 of 12, all but ``reset_sweep``
     - ``Assertion failed in tnr_tb.dut.u_lines.unnamedblk3:
       tnr_line_buffers: read and write request on buffer 0 in one cycle``
       at 15,865 ns, the first column 0 of row 1
   * - D2 with the assertion taken out
     - the same 11
     - ``ERROR core cycle 1738 (16555.28 ns): m_wb_tdata expected f31932ff
       actual 10001000``, the first output pair of the first frame

In D1 every failing run first differs at output row 63, pair 62, the first
pair of the last word of the frame's last row. ``label_overflow``,
``merge_overflow`` and ``merge_patterns`` pass under D1, because their row 63
repeats row 59's last word, which is what the buffer still holds, and
``reset_sweep`` outputs no frame. Under D2 the bench stops at its tenth
error, so it does not tell a shared address bus from separate ones.

Release 1.1 unchanged
---------------------

The flow scripts that the two designs share were changed to read each
design's rows, bands and pin anchors from files of its own. Release 1.1 was
then built again from synthesis to the tree stage and compared with the
release run ``release_11`` (commit ``e6c5bc1``):

.. list-table::
   :header-rows: 1

   * - File
     - Against ``release_11``
   * - ``1_2_yosys.v``
     - equal once the ``src`` attributes are taken out (they name the
       checkout's folder and the lines of ``tnr_sram_1p.sv``)
   * - ``2_floorplan.odb``, ``3_1_global_place.odb``, ``3_place.odb``,
       ``4_cts.odb``
     - equal byte for byte (sha256)

The stages after the tree read only scripts that did not change, so their
stamps hold and they were not run again.

First floorplan and placement
-----------------------------

.. code-block:: text

   cell area 698177 um2, macro area 2600933 um2, scan netlist utilization 49.52%
   die 3079.80 x 2199.96 um, core 3057.12 x 2177.28 um
   channel 175.9 um
   bands: south 151.20, band 1 442.26, band 2 185.22, north 60.44 um

After placement utilization is 51.15% (803,378 um2 of cells), and the band
densities are 10.4% (south), 36.7% (band 1), 34.9% (band 2) and 0.9%
(north). ``scripts/check_floorplan.py`` passes on the placed database, and
``signoff --early`` passes on it (lock, sdc, constrained, exceptions).

Tree and global route
---------------------

The tree stage builds four trunk branches (south 268, band 1 308, band 2
1,380 and west 44 direct sinks) and puts the latest macro clock pin at
1.908 ns at slow (2.185 ns in release 1.1). The deepest gated groups of the
register file set the padding target at 3.162 ns, so the macro branch leads
the register mean by 1.268 ns before its own padding, under the 1.35 ns at
which the stage pads it, and by 1.315 ns after the tree's repairs. Band 2's
leaves keep six loads or fewer and no net has more than eight.

Global route has no overflow (16.13% of the resources used). Its repair
starts at -0.882 ns (359 endpoints, ``u_labeler/queue_b``) and ends at
+0.059 ns; release 1.1 started its global route at -0.618 ns (5 endpoints).
The stage report then reads, at slow, setup -0.149 ns and hold -0.115 ns,
and a ``clk_core`` register mean of 3.040 ns.

Routed
------

Detailed route, its antenna rounds, the four repair rounds and the GDS
ended without error; the final database holds 214 antenna diodes. The flow's report of the routed database
(``6_final``, its own extraction):

.. code-block:: text

   slow setup WNS 0.405 ns, TNS 0.000 ns
   slow hold WNS 0.099 ns, TNS 0.000 ns
   fast hold WNS 0.043 ns, TNS 0.000 ns
   clk_core slow register latency min 2.627 mean 2.955 max 3.515 ns, spread 0.889 ns, 7527 registers
   macro clock lead 1.753 ns (slow, latest macro clock pin against the register mean)
   typical clock pin slew 91 ps
   cells clock tree 2427, 0.0440 mm2
   cells hold buffers 1355, 0.0233 mm2
   cells repair buffers 7102, 0.0623 mm2

The repair rounds read setup +0.174, +0.147, +0.214 and +0.219 ns and hold
-0.039, +0.013, +0.050 and +0.051 ns at fast on the sign-off command's
extraction.

Decisions
---------

Outline. The routed cells cover 0.8720 mm2 without fill and decap, 24.9%
over the scan netlist's 0.6982 mm2. ``CORE_AREA`` was set to 6.559 mm2
while this pass was still routing, from its 0.8673 mm2 after global route
and release 1.1's growth of 0.94% from there to its final database
(0.8755 mm2). The measured 0.8720 mm2 would give 6.553 mm2; at the chosen
core the same cells fill 52.9%, inside 53 +- 2%, so the outline stands:
die 3,058.68 x 2,184.84 um (6.683 mm2), core 3,036.00 x 2,162.16 um.

Macro clock lead. The lead is 1.315 ns at the tree stage and 1.759 ns on
the sign-off extraction of the detailed route (1.753 ns in the flow's final
report), over the plan's 1.6 ns. Release 1.1 gained 0.45 ns the same way
(1.073 to 1.525 ns). The tree stage now pads the macro branch once the lead
passes 1.15 ns, back to about 1.1 ns; release 1.1's tree is below that
bound and rebuilds byte for byte equal.

Not run on this pass: the sign-off command beyond ``power`` and ``ir``,
revision B and the views. The second pass (``sp_second``) runs on the fixed
outline.
