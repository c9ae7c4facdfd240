Karakoram-TNR
=============

Karakoram-TNR is the raw-domain temporal noise reducer with ghost suppression
of an automotive camera ISP. It blends each Bayer frame with the filtered
previous frame from the frame buffer, finds motion with a same-colour 3 x 3
window against a piecewise-linear noise model, labels moving regions in one
pass, and resets the blend history in moving pixels and in blocks of last
frame's ghost regions. It takes two 12-bit pixels a cycle at 105 MHz and is
one flat block, `tnr`, in IHP SG13G2 with fourteen SRAM macros.

![routed layout](runs/layout_route.png)

The picture is the routed design of `runs/signoff_first.rst` (Metal2 to
Metal4 only; the supply straps above are left out).

Targets and results
-------------------

Layout and timing figures come from the first full sign-off run on commit
`7df70bd` (`make signoff`, `runs/signoff_first.rst`). Figures that rest on
the kit's SRAM views (abstract LEF, black boxes in LVS) are estimates for the
macros' insides. The design is not signed off.

| Target | Specification | Result | Source |
|---|---|---|---|
| Line rate | 2 pixels per cycle | 2.00 (lowest line of the workload run) | `signoff` bench |
| Bench against model | cycle for cycle, every run | 11 of 11 runs pass, on RTL and on both netlists (gatesim) | `signoff` bench, gatesim |
| Coverage | 90% lines and branches | pass | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 (6 survivors argued in `runs/mutants_second.rst`) | `signoff` mutants |
| Logic cells | about 31,000 | 32,654 synthesized (30,833 counted against the plan by `size`) | `signoff` size |
| Equivalence, crossings, structure | proved, listed, clean | pass | `signoff` equiv, rtl, crossings, structure |
| Core clock, setup | 9.52 ns, slow corner, 5% OCV | func -0.891 ns (21 endpoints), shift -0.684 ns (16 endpoints) | `signoff` slack |
| Hold | met at every corner | met in both modes at slow, typical and fast | `signoff` slack |
| Clock-pin slew | 150 ps at typical | 453 ps on 25 of 7,586 pins | `signoff` clocks |
| Macro clock lead | 1.1 ns at slow | 1.44 ns | `build/flow/reports/6_final_func.txt` |
| Electrical | Liberty and SDC limits | 147 slew and 3 SRAM output capacitance misses at slow | `signoff` electrical |
| Utilization | 53% | 53.77% placed, 55.34% routed (miss; outline refit at freeze) | `scripts/check_floorplan.py` |
| Aspect ratio | 1.4:1, long edge south | 1.400, die 3,376.4 x 2,411.6 um | `signoff` placement |
| Routing, antennas | clean | no violation | `signoff` routing, antenna |
| Static IR drop | 3% per rail | 0.27% VDD, 0.30% VSS at 51.3 mW | `signoff` ir, power |
| DRC, LVS | clean, no waiver | DRC no violation; LVS match (SRAMs as black boxes) | `signoff` drc, lvs |

Closed and open
---------------

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the Python model with eleven generated cases,
the full RTL, the self-checking bench, constraints for both modes, and the
flow from RTL to GDS: synthesis, floorplan and grid, scan stitching,
placement, clock tree with an early macro branch, global and detailed
routing with antenna repair, an ECO repair round on the sign-off command's
extraction, fill and GDS. `make signoff` runs the sign-off command and the
project's own checks on the result.

The project's own checks: the four-state Icarus check (`scripts/four_state.sh`)
finds every control output at 0 or 1 after reset and after `INIT`, and fails
on a netlist with `ring_in_ready` cut from its driver. The scan flush
(`scripts/scan_flush.sh`) shifts a pseudo-random stream through all nine
chains and compares every scan output (2,629 bits), and fails when one
flop's scan input is tied low. `scripts/check_floorplan.py` holds the
database to utilization, aspect ratio, pin sides and order, macro rows and
orientation, halos, routing layers and chains. On the routed design the four-state
check passes and the floorplan check traces all nine chains intact but finds
utilization at 55.34%. The scan flush first failed on the routed netlist
(824 of 2,629 bits wrong): the kit's models have no clock-to-output delay,
so flops behind the clock tree raced in simulation. With 0.3 ns given to
clock to Q in a run-time copy of the models, it passes on the routed
netlist (`runs/signoff_first.rst`).

Open: the setup, clock-slew and electrical misses above, utilization, each listed in
`signoff/pending` with its figure; the ghost-mask bit carried past the labeler for the ECO; RTL freeze and the
outline fixed from the measured growth. The design is not signed off.

Since the run of `7df70bd`, the flow places 192 spare gates in band 2 for
the ECO, repairs with a 20% slew and capacitance margin at global route, and
runs the ECO repair in two rounds, each on a fresh extraction, with no new
buffer weaker than `sg13g2_buf_2`. These changes have been run through
placement, where the floorplan check, the early sign-off run and the
structure, equivalence and crossing checks pass; no routed run of them has
been signed off yet.

Tools
-----

The project needs the machine's EDA tools on `PATH`: `signoff` (the sign-off
command; only SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator and
Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.

Use
---

| Command | What it does |
|---|---|
| `make signoff` | rebuilds the design to GDS where inputs changed, then runs `signoff run signoff/tnr.toml`, the scan flush and four-state check on the routed netlist, and the floorplan check on the routed database |
| `make ci` | the test command: `signoff --only lock,design,bench,mutants`, the flow through placement with its constraint and floorplan checks, the four-state check, the scan flush and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement into `build/flow` |
| `make cts`, `make global-route`, `make route` | clock tree; global route; detailed route, ECO repair, fill and GDS |
| `make power-sources` | regenerates `signoff/tnr.power.toml`, the IR-drop feed points at the ends of the TopMetal2 straps |
| `scripts/sim.sh CASE...` | the top-level bench in Verilator outside sign-off |
| `make four-state` | the four-state Icarus check of the synthesized netlist |
| `make scan-flush` | the scan flush through every chain of the placed netlist |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the model |
| `python3 model/check_labeling.py` | the model's labeling against a flood fill |

`build/` is not part of the repository; every result is rebuilt from the
committed files.
