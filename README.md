Karakoram-TNR
=============

Karakoram-TNR is the raw-domain temporal noise reducer with ghost suppression
of an automotive camera ISP. It blends each Bayer frame with the filtered
previous frame from the frame buffer, finds motion with a same-colour 3 x 3
window against a piecewise-linear noise model, labels moving regions in one
pass, and resets the blend history in moving pixels and in blocks of last
frame's ghost regions. It takes two 12-bit pixels a cycle at 105 MHz and is
one flat block, `tnr`, in IHP SG13G2 with fourteen SRAM macros.

![placed layout](runs/layout_place.png)

The picture is the placed design of the run in `runs/place_first.rst`.

Targets and results
-------------------

Figures come from the commits that the run records name (`b9eceba` for the
placed design and the bench, `27adea2` for the mutant draw). Figures that rest on the kit's SRAM timing views are estimates
until the design is routed and extracted.

| Target | Specification | Result | Source |
|---|---|---|---|
| Line rate | 2 pixels per cycle | 2.00 (lowest line of the workload run) | `signoff --only bench` |
| Bench against model | cycle for cycle, every run | 11 of 11 runs pass | `signoff --only bench` |
| Coverage | 90% lines and branches | 99.4% lines, 97.7% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 (7 survivors listed) | `signoff --only mutants` |
| Logic cells | about 31,000 (`NOISE_SEGMENTS` 8 to 24) | 30,854 at 8 segments | `runs/synth_first.rst` |
| Core clock | 9.52 ns, slow corner, 5% OCV | +0.32 ns setup slack after placement, ideal clocks (estimate) | `runs/place_first.rst` |
| Utilization | 53% | 53.75% after placement | `runs/place_first.rst` |
| Aspect ratio | 1.4:1, long edge south | 1.400, die 3,376 x 2,412 um | `runs/place_first.rst` |
| Macro input hold | met after the clock tree | -0.60 ns slow, -0.24 ns fast with ideal clocks | `runs/place_first.rst` |
| Clock tree | slew 150 ps, macro lead 1.1 ns | first attempt: lead 1.40 ns, slew 692 ps, setup -0.068 ns, hold -0.030 ns fast (not converged) | `runs/cts_first.rst` |
| Routing, DRC, LVS, IR drop | clean, 3% per rail | not run yet | open |

Closed and open
---------------

Closed in this landing: the specification (`doc/plan.rst`, `doc/interface.rst`),
the review table (`doc/design_review.rst`), the Python model with eleven
generated cases, the full RTL, the self-checking bench, constraints for both
modes, and the flow through placement on the designed floorplan.

The four-state Icarus check (`scripts/four_state.sh`) passes on the
synthesized netlist: every control output is 0 or 1 after reset and after
`INIT`. It fails, as it should, on a copy of the netlist with `ring_in_ready`
cut from its driver.

The scan flush (`scripts/scan_flush.sh`) shifts a pseudo-random stream
through all nine chains of the placed netlist in Icarus, with both clocks at
40 ns, and compares every scan output: 2,629 bits, no error. With one flop's
scan input tied low in a copy of the netlist, it fails on that chain (101 bits
wrong).

Open: a converged clock tree (the first attempt is in `runs/cts_first.rst`),
routing and GDS (global route reached zero overflow but its hold repair was
stopped; `make route` has not run), a full sign-off run; the four-state check
and the scan flush on the final netlist; better tests for the survivors of
the mutant draw (`runs/mutants_first.rst`); the items in `signoff/pending`.
The design is not signed off.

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
| `make ci` | the test command: `signoff --only lock,design,bench,mutants`, the flow through placement with its constraint and floorplan checks, the four-state check, the scan flush and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement into `build/flow` |
| `scripts/sim.sh CASE...` | the top-level bench in Verilator outside sign-off |
| `make four-state` | the four-state Icarus check of the synthesized netlist |
| `make scan-flush` | the scan flush through every chain of the placed netlist |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the model |
| `python3 model/check_labeling.py` | the model's labeling against a flood fill |

`build/` is not part of the repository; every result is rebuilt from the
committed files.
