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

The picture is the routed base design, built in `runs/release_full.rst` and
signed off in `runs/release_10.rst` (Metal2 to Metal4 only; the supply
straps above are left out).

Release 1.0
-----------

This is release 1.0. Both revisions are signed off in one run,
`release_10` on commit `1a0b79b` (`make -j3 signoff NUM_CORES=7
SIGNOFF_JOBS=7 SIGNOFF_RECORD=1`; `runs/release_10.rst`): SIGNOFF PASS for
`signoff/tnr.toml`, revision A, the base, and SIGNOFF PASS for
`signoff/tnr_eco.toml`, revision B, the seed-flag ECO in metal on that base.
The project's own checks pass on both routed databases, both sets of
hand-off views were written and checked, and `signoff/pending` is empty.

Targets and results
-------------------

The RTL and the netlist are frozen, and the outline with them (core
3,427.68 x 2,441.88 um, die 3,450.36 x 2,464.56 um). The table's figures
come from the release run, `release_10` on commit `1a0b79b`
(`runs/release_10.rst`), for the base, revision A; its verdict is SIGNOFF
PASS for `signoff/tnr.toml`. The base's layout in that run is the one built
in `release_full` on commit `09a329c`: the base's inputs have not changed
since the freeze, so its stages had the same content stamps and were not
rerun. Revision B's column is in the next table. Figures that
rest on the kit's SRAM views (abstract LEF, Liberty models, black boxes in
LVS) are estimates for the macros' insides.

| Target | Specification | Result (revision A) | Source |
|---|---|---|---|
| Line rate | 2 pixels per cycle | 2.00 (lowest line of the workload run) | `signoff` bench |
| Bench against model | cycle for cycle, every run | 12 of 12 runs pass on RTL, and on the synthesized and routed netlists from four start states each (gatesim) | `signoff` bench, gatesim |
| Coverage | 90% lines and branches | 99.6% lines, 97.7% branches | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 (6 survivors argued in `runs/mutants_second.rst`) | `signoff` mutants |
| Logic cells | about 31,000 | 32,654 synthesized (30,833 counted against the plan by `size`) | `signoff` size |
| Equivalence, crossings, structure | proved, listed, clean | pass | `signoff` equiv, rtl, crossings, structure |
| Core clock, setup | 9.52 ns, slow corner, 5% OCV | met in every mode and corner, worst +0.144 ns (func and shift, slow, the ring node's crossing into `result_data`); TNS 0 | `signoff` slack |
| Hold | met at every corner | met in both modes, worst +0.047 ns at fast | `signoff` slack |
| Clock-pin slew | 150 ps at typical | 115.9 ps, no pin over | `signoff` clocks |
| Port registers | within 0.5 ns of the mean arrival | 0.288 ns at slow, 0.189 ns typical, 0.134 ns fast (364 registers) | `signoff` clocks |
| Register clock mean | under 3 ns at slow (aim) | 3.651 ns at slow (aim not met) | `signoff` clocks |
| Macro clock lead | 1.1 to 1.6 ns at slow (plan) | 1.696 ns (plan not met) | `build/flow/reports/6_final_func.txt` |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss; worst data slew 0.528 ns at slow | `signoff` electrical |
| Utilization | 53 +- 2% | 53.08% (sign-off), 53.06% (`check_floorplan.py`) | `signoff` placement, own check |
| Aspect ratio | 1.4:1, long edge south | 1.400, die 3,450.36 x 2,464.56 um | `signoff` placement |
| Routing, antennas | clean | no violation, no global-route overflow | `signoff` routing, antenna |
| Static IR drop | 3% per rail | 0.249% VDD, 0.247% VSS at 52.94 mW | `signoff` ir, power |
| DRC, LVS | clean, no waiver | DRC no violation (862 rules); LVS match (SRAMs as black boxes) | `signoff` drc, lvs |
| Scan flush, four-state | every chain, no unknown control output | 2,629 bits over 9 chains; control outputs known (four-state pass) | `scripts/scan_flush.sh`, `scripts/four_state.sh` |

Revision B in the same run (`build/flow_revb`, `signoff/tnr_eco.toml`;
SIGNOFF PASS). Its layout is the one built on the base in `release_full`;
its patched bench, cases and sign-off configuration are those of `1a0b79b`:

| Target | Specification | Result (revision B) | Source |
|---|---|---|---|
| Change budget | at most 250 cells added or moved | 0 added, 0 moved, 0 resized: two spare gates rewired in metal | `signoff` goals, frozen; `scripts/eco_count.py` |
| Frozen base | clock tree, ports, pins, pin order, outline kept | 0 changes outside the three listed cells | `signoff` frozen |
| Equivalence | with the resynthesized patched RTL | 7,586 registers, 98 outputs, 4,204 macro inputs proved equal | `signoff` equiv |
| Timing | as the base | setup +0.144 ns, hold +0.047 ns; `issue_seed` setup +1.239 ns at slow, hold +0.333 ns at fast (`release_full`) | `signoff` slack, `make eco-timing` |
| Electrical | Liberty and SDC limits | no miss; worst slew 0.943 ns at slow on `spare_0_and2_1/A` | `signoff` electrical |
| DRC, LVS, IR drop | clean; 3% | no violation; match; 0.249% VDD | `signoff` drc, lvs, ir |
| Scan flush, four-state, floorplan | as the base | 2,629 bits over 9 chains; control outputs known; floorplan check passes | own scripts on `build/flow_revb/6_final.odb` |
| Bench against the patched model | every revision A case plus `mask_seed`, cycle for cycle | 12 of 12 runs pass (`mask_seed` after `merge_patterns` in one run), on RTL and on the synthesized and routed netlists from four start states each; the base RTL fails `mask_seed` (`runs/revb_bench.rst`) | `signoff` bench, gatesim; `scripts/eco_bench.sh` |
| Coverage, mutants | as the base | 99.6% lines, 97.7% branches; 27 of 30, 17 of 20 (the base's six survivors) | `signoff` coverage, mutants |
| RTL proof | against the patched sources | 7,599 registers, 98 outputs, 4,204 macro inputs proved equal | `signoff` rtl |

Closed and open
---------------

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the Python model with twelve generated
cases (a reset sweep over every cycle of a register write and read across
the crossing among them), the full RTL, the self-checking bench,
constraints for both modes, RTL and netlist freeze with the frozen
outline, and the flow from RTL to GDS: synthesis, floorplan and grid, scan
stitching, placement with 192 spare gates in band 2, a clock trunk to each
logic region with balanced taps and clock gates, an early macro branch,
global and detailed routing with antenna repair, two ECO repair rounds and
a slew round on the sign-off command's extraction, fill and GDS. The
closure of every violation class on the frozen outline: `release_full`
gives SIGNOFF PASS for the base with `signoff/pending` empty. Revision B,
the seed-flag ECO: its rule in the specification beside revision A's, its
patches to the RTL, model, cases, bench and documents in `eco/`, the new
case `mask_seed` (fails on the base RTL, passes on the patched one), the
metal ECO on the routed base from two spare gates, its hand-off views, and
SIGNOFF PASS for `signoff/tnr_eco.toml` in `release_10`. Release 1.0.

The project's own checks: the four-state Icarus check
(`scripts/four_state.sh`) finds every control output at 0 or 1 after reset
and after `INIT`, and fails on a netlist with `ring_in_ready` cut from its
driver. The scan flush (`scripts/scan_flush.sh`) shifts a pseudo-random
stream through all nine chains and compares every scan output (2,629
bits), and fails when one flop's scan input is tied low; it gives the kit's
models 0.3 ns of clock to output in a run-time copy, since with none the
flops behind the clock tree race in Icarus. `scripts/check_floorplan.py`
holds the database to utilization, aspect ratio, pin sides and order,
macro rows and orientation, halos, routing layers and chains.
`scripts/signoff.sh summary` fails unless both revisions ran and passed,
and was seen to fail with a revision missing and with one failed check.

Open:

- Not met, and recorded as reached: the macro clock lead (1.696 ns at
  slow, over the plan's 1.1 to 1.6 ns) and the register mean at slow
  (3.651 ns, above the 3 ns aimed at). Neither is a sign-off limit, and the
  base is frozen.
- Two ideas tried and not kept: a placement region for the noise model
  (`runs/noise_fence.rst`), and placement estimates for the nets that the
  ECO rounds change (`runs/eco_estimate.rst`, `runs/eco_slew.rst`).
- The reasons given for the six mutant survivors (`runs/mutants_second.rst`)
  were written for revision A. Revision B draws the same six at the same
  lines; that the reasons still hold there rests on reading them, not on a
  proof (`runs/revb_bench.rst`).
- `signoff run --release` was not run; release 1.0 rests on the full
  sign-off run of both configurations in `release_10`.
- `make signoff` rebuilds a stage only where its inputs' content changed. In
  `release_10` the base's stages and revision B's layout were taken from
  `release_full` by their content stamps; only revision B's patched copy was
  made again. No single run has yet built both revisions from an empty
  `build/` folder.

`doc/integration.rst` holds the integration notes with the figures of
`release_full` and `release_10`.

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
| `make signoff` | rebuilds both revisions to GDS where inputs changed (the base; revision B from `eco/` on it), writes both sets of hand-off views, runs `signoff run` on `signoff/tnr.toml` and `signoff/tnr_eco.toml`, and on each routed database the scan flush, the four-state check of its netlist and the floorplan check, and for revision B the change count; `make -j3 signoff` runs the base's sign-off while revision B and the views are built. With `SIGNOFF_RECORD=1` each run renews its rows of `runs/signoff.csv`. The last line is the summary of both revisions (`scripts/signoff.sh summary`) |
| `make ci` | the test command: `signoff --only lock,design,bench,coverage,mutants`, the same function checks on revision B's patched copy (`signoff/tnr_eco.toml`), the flow through placement with its constraint and floorplan checks, the four-state check, the scan flush and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement into `build/flow` |
| `make cts`, `make global-route`, `make route` | clock tree; global route; detailed route, ECO repair, fill and GDS |
| `make views`, `make views-revb` | the hand-off views of the base in `build/views` and of revision B in `build/views_revb` (`doc/integration.rst`, Hand-off views), checked and listed with their checksums; `VIEWS_PARASITICS=DIR` takes the base's SPEF from another extraction of the same layout |
| `make power-sources` | regenerates `signoff/tnr.power.toml`, the IR-drop feed points at the ends of the TopMetal2 straps |
| `scripts/sim.sh CASE...` | the top-level bench in Verilator outside sign-off |
| `make eco-bench` | builds revision B in `build/eco/src` from the sources and `eco/*.patch`, regenerates its cases with the patched generator, writes `build/eco/design.json` (the copy's paths named from the project's root, which `signoff/tnr_eco.toml` reads) and runs its twelve bench runs on the patched RTL. `scripts/eco_bench.sh --base-rtl CASE...` runs the patched bench with the base RTL on the named cases; `FIRST:SECOND` runs two cases in turn in one run |
| `make eco-synth` | synthesizes the patched copy (`make eco-source` builds it alone) into `build/eco/orfs`, the netlist that revision B's equivalence proof compares with |
| `make eco-route` | revision B in metal on the routed base `build/flow/6_final.odb` (`ECO_BASE=` names another): `flow/eco_revb.tcl` wires spare gates into the `issue_seed` cone and reroutes the touched nets, `scripts/eco_count.py` fails above 250 cells added, moved or resized, and the result and its GDS go to `build/flow_revb`. `make eco-timing` times the changed cone on the sign-off extraction; `signoff run signoff/tnr_eco.toml` judges the result |
| `make four-state` | the four-state Icarus check of the synthesized netlist |
| `make scan-flush` | the scan flush through every chain of the placed netlist |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the model |
| `python3 model/check_labeling.py` | the model's labeling against a flood fill |

`build/` is not part of the repository; every result is rebuilt from the
committed files.
