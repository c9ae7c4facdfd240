Third sign-off run
==================

The first run on the frozen outline. Commit ``46536ad`` built the design
from RTL to GDS with the spare cells on the supply nets, the register clock
tree cut at 250 um, and the core of 8.374 mm2 (3,448.80 x 2,457.00 um).
``scripts/signoff.sh`` (the recipe of ``make signoff``) with
``SIGNOFF_RECORD=1`` then ran every check with ``--record``, and the
project's own checks. The RTL is that of
``signoff_first``.

Flow
----

The tree met its own checks (fanout 8, band 2 leaves at 6) with a macro
clock lead of 1.842 ns on placement parasitics, against 1.198 ns in
``signoff_second``: the extra buffers of the 250 um cut made the register
tree later. A first attempt that also cut the macro branch at 250 um
stopped there with a lead of 0.725 ns. Global route had no overflow, and
detailed routing and both ECO rounds ended with no router violation::

  6_1_eco  routed: setup WNS -0.508 ns (slow), hold WNS -0.019 ns (fast), -0.112 ns (slow)
           1016 cells added, resized or moved; 2028 nets rerouted
  6_final  routed: setup WNS -0.800 ns (slow), hold WNS 0.010 ns (fast), 0.072 ns (slow)
           122 cells added, resized or moved; 255 nets rerouted

The second round repaired to +0.054 ns on its own estimate before
rerouting.

Sign-off
--------

The run printed SIGNOFF OPEN: 26 checks passed, and slack, clocks and
electrical failed only on items that stand in ``signoff/pending``. Figures
printed by the run: 32,654 synthesized cells, die 8.608 mm2, core 8.473 mm2,
cell area 0.929 mm2, signal wire length 3.894 m, power 52.00 mW, worst setup
-0.178 ns, worst hold +0.004 ns; they are recorded in ``runs/signoff.csv``.
The own checks passed: scan flush (2,629 bits over nine chains), four-state
on the routed netlist, and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup func slow -0.178 ns on 4 endpoints (TNS -0.547 ns), in the
       noise model's segment search (``search_above[1][7]`` to
       ``segment_offset[1][10]``); shift slow +0.093 ns; fast corner
       +2.784 ns. Hold met everywhere, worst +0.004 ns at fast
   * - clocks
     - clock-pin slew 223 ps at typical on 4 of 7,586 pins (722 ps on 26 in
       ``signoff_second``); port registers off the mean arrival by up to
       1.092 ns at slow (limit 0.5 ns), 99 of 365, worst
       ``u_stream_out/u_dm_buffer/out_data[12]`` at 5.404 ns against a mean
       of 4.312 ns
   * - electrical
     - 9 pins over the 1 ns slew limit at slow (worst 1.039 ns,
       ``u_regfile/u_gate_active/u_cell/SCE``), and ``lb_ref_0`` ``B_DOUT[21]``
       at 66.73 fF (limit 64)
   * - grid
     - pass (the spare cells are on the supply nets)
   * - power, ir
     - pass, 52.0 mW on the workload; static drop 0.23% on VDD and 0.24% on
       VSS with each TopMetal2 strap fed at its two ends
   * - drc
     - pass, no violation in any rule set of the kit's deck (7,156 s); the
       command notes that density was not checked
   * - lvs
     - pass (SRAMs as black boxes)
   * - every other check
     - pass (lock, design, size, bench, coverage, structure, placement,
       crossings, equiv, antenna, parasitics, corners, gatesim, macros,
       exceptions, constrained, sdc, mutants, routing, rtl, goals)

``scripts/check_floorplan.py`` on the routed database: utilization 52.41%
(placed 50.85%), aspect ratio 1.400, nine chains intact.

Worst paths per mode and corner (sign-off's reports)::

  setup  func  slow  -0.178 ns  u_motion/u_noise/search_above[1][7] -> u_motion/u_noise/segment_offset[1][10]
  setup  func  fast  +2.784 ns  s_ref_tvalid -> u_stream_in/u_ref_buffer/in_ready
  setup  shift slow  +0.093 ns  u_regfile/u_ring_node/hold_header[0] -> u_regfile/result_data[6]
  setup  shift fast  +5.969 ns  u_regfile/u_ring_node/hold_header[0] -> u_regfile/result_data[6]
  hold   func  slow  +0.073 ns  u_regfile/g_channel[0].g_segment[0].u_stage_a/data_out[21] -> u_regfile/g_channel[2].g_segment[6].u_stage_b/data_out[2]
  hold   func  fast  +0.004 ns  scan_in[4] -> u_regfile/g_channel[2].g_segment[0].u_stage_a/data_out[27] (scan input)
  hold   shift slow  +0.073 ns  as func slow
  hold   shift fast  +0.004 ns  as func fast

Clock arrival at the registers on the routed database (the flow's stage
report, ``6_final_func.txt``, nominal extraction)::

  clk_core slow    register latency min 3.432 mean 4.201 max 5.522 ns, spread 2.090 ns, 7474 registers
  clk_core typical register latency min 2.194 mean 2.690 max 3.564 ns, spread 1.370 ns, 7474 registers
  clk_core fast    register latency min 1.502 mean 1.845 max 2.448 ns, spread 0.947 ns, 7474 registers
  clk_ring slow    register latency min 0.785 mean 0.810 max 0.906 ns, spread 0.121 ns, 112 registers
  macro clock lead 2.338 ns (slow, latest macro clock pin against the register mean)

Global route, after its last iteration (``5_1_grt.log``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          456622        128234           28.08%             0 /  0 /  0
  Metal3          790324        187479           23.72%             0 /  0 /  0
  Metal4         1125697        119349           10.60%             0 /  0 /  0
  Metal5         1404817         94317            6.71%             0 /  0 /  0

Diagnosis
---------

Setup. The worst path runs from a comparison flop through the one-hot
segment select, whose 120 loads hang on ``sg13g2_buf_2`` fanout buffers
(256 fF, 0.85 ns on one of them), and five wire buffers (1.2 ns) between
cells of the noise model that placement spread apart. The second ECO round
repaired it to +0.054 ns on its estimate, and its reroute lost 0.23 ns.

Port skew. The tree builder balances the register tree before the 250 um
cut, and the cut then adds buffers only on long nets. The south band, below
macro row 1, gets the most: the clock of the ``m_dm`` output registers
passes seven such buffers (about 1.0 ns) after the last balanced level. With
the cut at 500 um (``signoff_second``), port skew was within its bound but
routed channel crossings reached 722 ps of clock slew.

Outline. The core came out at 8.474 mm2, 1.2% over the frozen 8.374 mm2,
because each band was rounded up to the row grid. On the placed database
that gave 50.85%, which the floorplan check in CI failed against 53 +- 2.
The north band now takes up the rounding: the frozen core is 3,427.68 x
2,441.88 um, and a placement of it (CI's flow) reads 51.47%. This run's
figures are on the larger core.

A scratch tree without the 250 um cut on this outline stopped at the band 2
check (a leaf of 7 loads), which the band 2 split should have prevented.
The next tree is to take the cut only on branches that cross a macro row, or
give the south band's port registers a branch of their own, and the split
is to be looked at first.

Figures that rest on the SRAM views (abstract LEF, black boxes in LVS) are
estimates for the macros' insides.
