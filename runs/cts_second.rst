Second clock tree
=================

Three tree runs on the same placed database (``make cts``, the flow mode of
``flow/tnr.sdc``) took the worst typical clock-pin slew from 602 ps to
153 ps. Figures come from ``flow/stage_report.tcl`` on ``4_cts.odb``
(placement parasitics, slow and fast corners, 5% derates, locked
uncertainty).

Before the tree ran at all, two faults of the first attempt were mended.

* In the flow mode, ``scan_en`` was bounded by the one-period maximum delay
  between the clocks wherever it reaches a ``clk_ring`` flop, since that
  exception outranks the multicycle path. Repair stalled on 164 ring-node
  test-enable pins at -4.165 ns. The multicycle path is now a maximum delay
  of four core periods from ``scan_en`` and ``scan_mode``, which outranks
  the clock-to-clock bound, and hold keeps its normal check. The bound rests
  on the test rule added to the interface specification (both pins static
  while the clocks run, or changed at least four core periods ahead).
* Legalization stopped on a repair buffer of the register tree
  (``DPL-0036``, ``wire24414``) that lay in the 23 um gap between macro rows 2
  and 3. The channel blockages were hard, so no site lay within 100 rows.
  They are now soft: global placement still keeps logic out of the channels,
  and tree and repair buffers can be legalized there.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree A
     - Tree B
     - Tree C
     - Target
   * - change
     - west-channel macro branch, soft channels
     - buffers over a macro moved to the nearest side of its halo
     - moved to the side nearest their loads; macro branch wires cut at 500 um
     -
   * - buffers moved off macros
     - none
     - 432
     - 554
     -
   * - largest move in legalization
     - 363.1 um
     - 54.4 um
     - 59.4 um
     -
   * - worst clock-pin slew, typical
     - 602 ps
     - 602 ps
     - 153 ps
     - 150 ps
   * - func setup WNS, slow
     - +0.165 ns
     - +0.165 ns
     - +0.148 ns
     - 0
   * - func hold WNS, slow / fast
     - +0.049 / -0.013 ns
     - +0.051 / -0.007 ns
     - +0.092 / +0.042 ns
     - 0
   * - register latency spread, slow
     - 1.027 ns
     - 1.030 ns
     - 1.337 ns
     -
   * - macro clock lead, slow
     - 1.251 ns
     - 1.253 ns
     - 1.162 ns
     - 1.1 ns

In tree A, 174 of 2,627 clock nets had a sink slew over 150 ps at the
typical corner. The worst were H-tree nets whose buffer the legalizer had
moved off a macro to the far side of it, such as ``clknet_6_0_0`` (driver
north of ``lb_cur_0``, leaves in the south band, 625 ps), and the subtrees of
the register file's staging registers. A staging register's 32 flops lie on
both sides of macro row 2, near the noise model that reads them, and its
leaf buffers had been put south of ``lb_ref_0`` while their flops lay 600 to
800 um north of it. Tree B moved those buffers before legalization but to
the nearest side, which was the same side. Tree C moves each one to the side
nearest the centre of its loads, which cured both kinds.

The spread of register arrivals grew in tree C. The latest registers are the
output skid buffers in the south band (``u_stream_out/u_dm_buffer``,
4.37 ns against a mean of 3.53 ns), which the H-tree reaches only around
macro row 1. Sign-off holds port registers to 500 ps of the mean, so this is
expected to fail there and is the next fault of the tree.

Global route of tree A
----------------------

Global route of tree A (``make global-route``) had no overflow (Metal2
30.4%, Metal3 26.5%, Metal4 11.8%, Metal5 9.6%). Before repair, setup read
-1.98 ns from slew on long nets, and hold -0.98 ns on 618 endpoints. The
worst hold path ends at a staging-register flop whose clock wire from its
leaf buffer took 0.987 ns at the fast corner, the fault that tree C mends.
After repair, setup was -0.26 ns and hold -0.54 ns. That database was routed
outside the Makefile as a preview of detailed-route time (about 25 minutes
on seven threads); it is not a result of the committed scripts.
