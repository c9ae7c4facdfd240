Full run with the clock trunk
=============================

Commit ``7375c96`` was built from the frozen placement to GDS with
``make signoff`` at eight threads (``SIGNOFF_RECORD=1``): the clock trunk
with every clock gate balanced and the default routing rule, global and
detailed routing, both ECO rounds on the sign-off command's extraction,
fill and GDS, then the whole sign-off command and the project's own checks.
It is the first run on the frozen outline that went through every stage.

Verdict
-------

::

  SIGNOFF FAIL tnr (not signed off): 26 passed; failed: slack, electrical; open: clocks

``slack`` and ``electrical`` fail only on their pending rows, which found
nothing left to excuse ("nothing fails under the pending row tnr:slack:
remove the row"), so both rows have been removed. ``clocks`` is the one
open class:

::

  port_skew/func/slow_1p08V_125C/clk_core: 0.68576 ns (at most 0.5),
    u_regfile/g_channel[0].g_segment[3].u_stage_b/data_out[12]$_DFF_PN0_/CLK at 4.263, mean 3.578; 2 of 366 port registers over
  slew/func/typ_1p20V_25C: 299.5 ps (at most 150),
    u_regfile/g_channel[0].g_segment[4].u_stage_b/data_out[17]$_DFF_PN0_/CLK; 13 of 7586 pins over

DRC (862 rules), LVS, routing, antennas, IR drop, power, placement,
macros, grid, the bench, gate-level simulation, coverage, mutants,
equivalence and crossings pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.246
     - +0.060
   * - func
     - typical
     - +1.864
     - +0.075
   * - func
     - fast
     - +2.792
     - +0.047
   * - shift
     - slow
     - +0.569
     - +0.060
   * - shift
     - typical
     - +4.096
     - +0.075
   * - shift
     - fast
     - +6.025
     - +0.047

The worst setup path at slow is the ``s_ref_tvalid`` input into the
reference buffer's ``in_ready`` (+0.246 ns); the ring node's crossing into
``result_data`` has +0.569 ns. No slew, capacitance or fanout limit is
broken at any corner; the worst slew is 0.925 ns at slow, against 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - register mean clock arrival
     - 3.578 ns slow, 2.264 ns typical, 1.542 ns fast
   * - port-register skew
     - 0.686 ns slow (2 of 366 over 0.5), 0.419 typical, 0.259 fast
   * - clock-pin slew at typical
     - 299.5 ps on 13 of 7,586 pins over 150 ps, all but one of them
       register-file staging flops
   * - register latency at slow (flow's report on the final extraction)
     - 1.816 / 3.494 / 4.274 ns (min, mean, max); the 25 direct registers
       of the west tap at 1.82 ns, every other group's mean 3.21 to 3.97 ns
   * - macro clock lead at slow
     - 1.619 ns
   * - global route
     - no overflow, 14.21% of the resources used (Metal2 27.33%,
       Metal3 23.82%)
   * - utilization
     - 53.00% (sign-off's figure), core 3,427.2 x 2,441.88 um
   * - static IR drop
     - VDD 0.243%, VSS 0.242% (at most 3%) at 52.55 mW
   * - DRC, LVS
     - no violation; LVS matches, with the SRAMs as black boxes
   * - ECO rounds
     - first: 633 cells added, resized or moved, 1,337 nets rerouted;
       its input read setup -0.188 ns and hold -0.167 ns. Second: 39
       cells, 77 nets; its input read +0.497 and +0.033 ns

Routed cells by kind (flow's stage report of ``6_final``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (mm2)
   * - netlist
     - 37,142
     - 0.7317
   * - clock tree
     - 3,358
     - 0.0829
   * - hold buffers
     - 2,543
     - 0.0427
   * - repair buffers
     - 6,841
     - 0.0613
   * - spares
     - 216
     - 0.0021
   * - antenna diodes
     - 251
     - 0.0014

Causes of what is open
----------------------

The register-file staging flops of one clock gate lie on both sides of
macro ``lb_ref_0``, in the west column and in the west end of row 2. The
tree builder then drives a flop 500 um away across the macro (for the
worst pin, a ``sg13g2_buf_8`` at (369, 1043) um feeds a flop at (315,
1485) um), which placement parasitics do not show: the tree stage read
141 ps at typical. The same trees make some flops of a gate 0.3 to 0.5 ns
later than the gate's mean. Four of the eight core scan chains end on such
flops, and two of them are the port registers over the bound (chain 3
ends on ``g_channel[0].g_segment[3].u_stage_b/data_out[12]``).

Own checks and limits
---------------------

The project's own checks passed on the same routed design: the scan
flush (2,629 bits over 9 chains), the four-state check of the routed
netlist, and the floorplan check (utilization 52.99%, aspect 1.400, nine
chains intact). Nothing was left unrun. The macro clock lead of 1.619 ns lies 0.019 ns above the 1.6 ns that the plan
allows. The SRAM figures rest on the kit's abstract views.
