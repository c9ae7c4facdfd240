Second sign-off run
===================

The flow of commit ``d60fbc6`` (spare gates in band 2, repair margins of 20%
at global route, and the ECO repair in two rounds, each on the sign-off
command's own extraction) took the design from RTL to GDS, and
``signoff run signoff/tnr.toml --record`` judged the result. The RTL was
that of ``signoff_first``. This run sets the frozen outline and led to three
flow changes.

Flow
----

Global route had no overflow, and detailed routing and both ECO rounds ended
with no router violation. The ECO rounds read sign-off's extraction of the
database before them::

  6_1_eco  routed: setup WNS -0.445 ns (slow), hold WNS -0.192 ns (fast), -0.149 ns (slow)
           982 cells added, resized or moved; 1879 nets rerouted
  6_final  routed: setup WNS -0.365 ns (slow), hold WNS 0.047 ns (fast), 0.151 ns (slow)
           86 cells added, resized or moved; 157 nets rerouted

Sign-off
--------

The run printed SIGNOFF FAIL: 24 checks passed, grid, ir and record failed,
and slack, clocks and electrical stayed open on their pending rows. Figures
printed by the run: 32,654 synthesized cells, die 8.143 mm2, core 8.011 mm2,
cell area 0.926 mm2, signal wire length 4.021 m, power 51.33 mW, worst setup
+0.165 ns, worst hold -0.009 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup met: func slow +0.165 ns (``hold_header[3]`` into the clock gate
       of ``g_blend[15]``, under the crossing bound), shift slow +0.165 ns;
       fast corner +2.93 ns. Hold func and shift fast -0.009 ns on one
       endpoint, ``scan_in[5]`` into the scan input of a register-file
       staging flop whose clock arrives late (below)
   * - clocks
     - clock-pin slew 722 ps at typical on 26 of 7,586 pins, all register-file
       staging flops (limit 150 ps)
   * - electrical
     - 12 pins over the 1 ns slew limit at slow (worst 1.357 ns,
       ``u_regfile/place22320/A`` and the antenna diode beside it); no SRAM
       output over its capacitance limit
   * - grid
     - fail: 432 supply pins of the 216 spare and tie cells on no net
   * - ir
     - error: the spare cells' current cannot be counted without supply nets
   * - lvs
     - pass (SRAMs as black boxes); the spare cells touch the rails in the layout
   * - drc
     - pass, no violation in any rule set of the kit's deck (5,199 s); the
       command notes that density was not checked
   * - record
     - figures written to ``runs/signoff.csv``; failed only on the stale
       pending row that asked for the file
   * - every other check
     - pass (lock, design, size, bench, coverage, structure, placement,
       antenna, crossings, equiv, parasitics, corners, gatesim, macros,
       exceptions, constrained, sdc, power, mutants, rtl, routing, goals)

``scripts/check_floorplan.py`` on the routed database: utilization 55.40%
(placed 53.77%), aspect ratio 1.400, nine chains intact.

Diagnosis
---------

Spare cells. ``global_connect`` leaves dont_touch instances alone, so the
spare gates and their tie cells, created in ``flow/spares.tcl`` and marked
dont_touch there, never joined ``VDD`` and ``VSS`` in the database. They
now get their supply pins connected when they are created.

Clock-pin slew. Every pin over the limit is on a gated register-file branch
whose sinks lie on both sides of macro row 2. The worst, a two-pin net from a
``sg13g2_buf_8`` at (891, 1083) to a flop at (894, 1540), carries 448 fF of
wire: it was routed east on Metal5 to the channel at x 1700 um, north
through it and back west, about 2.7 mm for a 457 um span, because its own
channel was full on the global router's derated capacity. The extraction of
the database before the ECO showed the same 772 ps, so the detour comes from
the main route. The register tree is now cut at 250 um (the macro branch
keeps 500 um), and the frozen outline widens the channels from 122 to 141 um.

A lighter routing adjustment in the channels alone was tried and dropped.
``set_global_routing_region_adjustment`` can only reduce capacity, and with
0.3 on Metal2 and Metal3 over the sixteen channels the global router's
resource table went wrong instead::

  Metal2     Vertical      1382888      14711670          -963.84%
  Metal3     Horizontal    1652467      52376845          -3069.62%

against 414,416 and 715,303 without it. The run was stopped there.

Hold. The one hold miss is a port path into a flop on one of those clock
branches. The second ECO round repaired it on the extraction before it, and
its reroute moved the branch again.

Outline. Routed cells covered 0.9246 mm2 (55.40% with the macros over the
8.011 mm2 core), 34% more than the scan netlist's 0.6882 mm2. The frozen core
of 8.374 mm2 puts that at 53%.

Figures that rest on the SRAM views (abstract LEF, black boxes in LVS) are
estimates for the macros' insides.
