Karakoram-TNR
=============

Karakoram-TNR is the raw-domain temporal noise reducer with ghost suppression
of an automotive camera ISP. It blends each Bayer frame with the filtered
previous frame from the frame buffer, finds motion with a same-colour 3 x 3
window against a piecewise-linear noise model, labels moving regions in one
pass, and resets the blend history in moving pixels and in blocks of last
frame's ghost regions. It takes two 12-bit pixels a cycle at 105 MHz and is
one flat block, `tnr`, in IHP SG13G2 with fourteen SRAM macros.

![routed layout by unit](runs/layout_units.png)

The picture is the routed base of run `release_antenna`, drawn
from its database by `scripts/layout_units_png.py`: SRAMs in grey with their
pin edge, standard cells coloured by unit (streams orange, line buffers blue,
motion and noise model green, filter violet, labeler red, resolve yellow,
register file teal, frame control and resets dark grey, clock tree black),
the clock trunk in red and the macro branch in blue.

SRAM antennas (run `release_antenna`)
------------------------------------

The layout has an `sg13g2_antennanp` beside each SRAM input pin and beside
each gate that an SRAM output drives (`flow/macro_diodes.tcl`, placed at
global route and again in the repair rounds for nets that their buffers
changed). After each detailed route, `flow/macro_antennas.tcl` estimates
the antenna ratio at every SRAM input as the kit's rule counts it on the
GDS: `check_antennas`' partial ratios of the metal layers that no driver or
diode joins, plus the SRAM's own pin wire over its gate area from the SRAM
LEF, which `check_antennas` leaves out. A net at 180 or more gets a diode
beside each of its standard-cell inputs and is rerouted. `make signoff`
runs a strict copy of the kit's antenna deck on both revisions' GDS
(`scripts/antenna_strict.sh`; `make antenna` alone), which counts a diode
or driver only from the metal that joins it; the sign-off command does not
run it, and the kit's own deck counts a diode that only a higher metal
joins.

Run `release_antenna` (`runs/release_antenna.rst`): a clean clone of
`f68543d` with an empty `build/` and the locked limits beside it, ten
threads, `make -j3 eco-route NUM_CORES=10`, then `make -j3 signoff
NUM_CORES=10 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1`, then `signoff run --release`
on each configuration. `SIGNOFF PASS tnr: 29 passed` and `SIGNOFF PASS
tnr_eco: 30 passed`; own checks 6 of 6 and 7 of 7; the strict deck finds 0
markers on both revisions' GDS. The estimate read 250.5 after detailed
routing on `u_resolve/net19206` (`label_map_1` `A_ADDR[5]`, whose Metal3
run reaches a buffer in `label_map_0` before its driver and diode join
through Metal4), the net that the strict deck had marked at 251.7 on run
`antenna_diodes`; one diode beside that buffer took it below 112.8, the
highest left at every later stage. Power 45.43 mW, setup +0.355 ns, hold
+0.048 ns at fast, port-register skew 0.336 ns, utilization 52.94%, IR drop
0.207%, DRC 0, revision B `eco_cells` 0; the rows in `runs/signoff.csv` are
this run's. `signoff run --release` (18 minutes, both side by side): `SIGNOFF PASS
tnr: 30 passed` and `SIGNOFF PASS tnr_eco: 31 passed`, `lock` and `record`
among them; `--release` leaves out the kit's extra DRC rules on a block of
this size, which the plain runs checked (862 rules, no violation).

The stalls case now ends with a still frame on a ramp over the whole
12-bit range, so blended outputs reach 2048 and above (none did in any
case before): the filter with `rounded[lane][18:8]` for `[19:8]` fails it
and passed every case before. The bench has at most 12 runs, so the frame
went into an existing case.

The figures of the Release 1.1.1 section below are those of
`release_111_init` (commit `47caea9`), the layout before the diodes; the
targets table gives `release_antenna`'s beside release 1.1's.

Release 1.1.1
-------------

Release 1.1.1 is release 1.1 with the input ports' start-beat rule mended.
In `WAIT_SOF` each port used to take beats on its own, and later still
opened in the first cycle after `INIT` whatever was offered, so one
stream's start beat could be taken without the other's, and a core reset
then left the two streams joined one frame apart for good. The ports now
take the start beats of a frame only together, in one cycle, the first
cycle after `INIT` included (`doc/interface.rst`, Input buffers). The bench
case `core_reset` ends with a core reset in `WAIT_SOF` while `s_pix` offers
its start beat alone, and a second one five cycles after the `INIT` that
follows. The outline, pins and macro placement are release 1.1's. The
clock tree moves a clock gate that lies far from its tap onto the trunk
and asks for a macro lead of 0.9 ns at the tree stage
(`runs/clock_deep.rst`), and the ECO rounds read the constraints after the
sign-off extraction, as the sign-off command does.

Its release run, `release_111_init` (`runs/release_111_init.rst`), built
both revisions from an empty `build/` in a clean checkout of commit
`770aae9` (`make -j3 eco-route NUM_CORES=10`, then `make -j3 signoff
NUM_CORES=10 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1`). Four commits were pulled
into the same checkout during the run, and `make` rebuilt what they
changed, so the layout rebuilds from `47caea9` as it stands. `085db24` names
spare group 4 in revision B's except list, which the ECO chose on the new
base. `a4c51f4` and `eb8bc6e` make the slew round and the repair rounds read
the SDC after the extraction, and let the slew round read macro loads from
the verbose report and repair missed hold. Before them the first sign-off
failed `slack` (hold at `scan_in[5]`, -0.088 ns at fast) and `electrical`
(`label_row`'s `B_DOUT[28]` at 64.98 fF, limit 64). The base was then
rebuilt from its first repair round. `47caea9` does the same for the stage
reports and revision B's timing report, which only report, and the final
stage reports and `make eco-timing` were run again at it.

- `SIGNOFF PASS tnr: 29 passed` (not applicable: `frozen`, `rebuilt`,
  `levels`, `faults`, `record`) and `SIGNOFF PASS tnr_eco: 30 passed` (not
  applicable: `rebuilt`, `levels`, `faults`, `record`), `lock` among the
  passes, with no row of `signoff/pending` for either configuration.
  `record` is not judged in a run that renews the rows
  (`SIGNOFF_RECORD=1`); the renewed rows are in `runs/signoff.csv`.
- `signoff run --release`, with the locked limits beside the checkout:
  `SIGNOFF PASS tnr: 30 passed` and `SIGNOFF PASS tnr_eco: 31 passed`,
  `lock` and `record` among the passes (it leaves out the kit's extra DRC
  rules at this size; the plain runs checked them).
- The project's own checks passed on both routed databases (base 5 of 5,
  revision B 6 of 6).
- Power 45.32 mW (limit 47.6), setup +0.203 ns, hold +0.050 ns at fast,
  port-register skew 0.361 ns, register mean 2.966 ns at slow (aim 3 ns),
  IR drop 0.206%, DRC and LVS clean. Revision B rewires three cells and
  adds, moves or resizes none (`eco_cells` 0, limit 250).

The commits after `47caea9` change documents and run records only. The
earlier build of release 1.1.1, `release_111` (`runs/release_111.rst`,
commit `30462ad`, revision B at `e6fe5a1`), has the RTL before the mend of
the first cycle after `INIT`.

Release 1.1 is commit `e6c5bc1`, signed off in `release_11`
(`runs/release_11.rst`) at 45.36 mW, and release 1.0 is commit `05c39b8`,
signed off in `release_10` (`runs/release_10.rst`); each rebuilds from its
own commit.

Derivative SP (release 1.2, in progress)
----------------------------------------

The derivative is the same block with single-port 512x64 line memories in
about a fifth less area (`doc/plan.rst`, Derivative SP). It is built from
`designs/tnr_sp.json` and judged by `signoff/tnr_sp.toml` (revision A) and
`signoff/tnr_sp_eco.toml` (revision B) against the locked
`signoff/tnr_sp.limits.toml`; `make sp-TARGET` builds any target for it in
`build/tnr_sp`, and `make -j3 sp-signoff NUM_CORES=7 SIGNOFF_JOBS=7` builds
and judges both revisions with their hand-off views. Release 1.1.1 is the
default.

The derivative's layout and every figure below are of commits `7d76616`
and `27c6585`, whose RTL is that before both mends of the input ports
(`1b850fc` and `96ff9d5`) and whose tree and ECO scripts are those before
`770aae9`, `a4c51f4`, `eb8bc6e` and `47caea9`; the derivative shares all of
them. It has not been built again since. Its function checks on the
current RTL (bench, coverage and mutants of `signoff/tnr_sp.toml`) and its
flow through placement pass in CI.

![derivative routed layout by unit](runs/layout_sp_units.png)

The picture is the derivative's routed revision A (run `release_12i`),
drawn as the one above: five macro rows, the line memories in rows 1 to 3.

It is not released yet. The figures below are those of `release_12i`
(`runs/release_12i.rst`), built from an empty `build/` in a clean checkout
of commit `7d76616` with `make -j3 sp-signoff NUM_CORES=7 SIGNOFF_JOBS=7
SIGNOFF_RECORD=1`; its slew round and everything after it were rebuilt in
the same checkout at commit `27c6585`, which changes only the slew round's
script. Revision A: `SIGNOFF OPEN tnr_sp (not signed off): 28 passed; open:
ir`, with `clocks`, `electrical`, `slack`, `drc` and `lvs` among the
passes, and its `--record` rows are in `runs/signoff.csv`. Revision B: `SIGNOFF OPEN
tnr_sp_eco (not signed off): 29 passed; open: ir`, with `frozen` and
`equiv` among the passes, and its rows are there too. The project's own
checks passed on both routed databases (revision B's were run by hand with
`scripts/signoff.sh`'s commands, since the make was stopped after revision
B's verdict; see the record).

The run records, newest first:

- `release_12i` (commits `7d76616` and `27c6585`): the reset synchronizer
  has a clock tap of its own (`doc/plan.rst`, Derivative SP, Clocking and
  power), and port-register skew is 0.437 ns at slow (limit 0.5), worst at a
  stream input register; the synchronizer is not the worst at any corner.
  The third repair round left a setup miss of -0.317 ns (a fanout buffer
  that the router gave 236 fF of wire); the slew round now sizes cells on
  the paths of a setup miss on the extraction, and the routed database
  reads +0.214 ns at sign-off. Release 1.1's tree stage and last round
  were run again with both changes and their databases are byte-equal to
  `release_11`'s.
- `release_12h` (commit `2531165`, `runs/release_12h.rst`): `SIGNOFF FAIL
  tnr_sp: 26 passed; failed: clocks, electrical; open: ir`. `electrical`:
  a `sg13g2_nand2_2` left at 1.471 ns of slew by the slew round (fixed in
  `f4ba5bd`); `clocks`: the reset synchronizer's flops 0.718 ns after the
  register mean at slow (fixed in `7d76616`). Revision B stopped at its
  change count, whose except list was derived again.
- `release_12g` (commit `3bf748d`, `runs/release_12g.rst`): stopped in the
  second repair round (`ODB-0372`); fixed in `2531165`.
- `release_12b` and `release_12a` (commits `53eb591` and `689a8a4`, the RTL
  before the line memories' write data was gated): `release_12b` gave
  `SIGNOFF OPEN` on both revisions with only `ir` open, but the line
  memories took 0.78 of release 1.1's share against a budget of 0.70.

`ir` stands in `signoff/pending`: the locked `signoff/tnr.power.toml` holds
release 1.1's feed points, most of which lie off the derivative's die, so
the check cannot run; the same sign-off command with the derivative's own
feed points (`signoff/tnr_sp_ir.toml`) stands in, and passed on `release_12i`'s revision A: 0.198% on `VDD` and 0.189% on `VSS`.
`--release` therefore fails on that row; it has not been run on
`release_12i`.

| Target | Specification | Release 1.1 (`release_11`) | Derivative (`release_12i`, revision A) |
|---|---|---|---|
| Die area | 7,000,000 um2 at most (derivative) | 8.504 mm2, 3,450.36 x 2,464.56 um | 6.683 mm2, 3,058.68 x 2,184.84 um |
| Core area | reported | 8.369 mm2 | 6.563 mm2 |
| Utilization | 53 +- 2% | 52.61% | 53.04% |
| Macro area | reported | 3.513 mm2 | 2.601 mm2 |
| Power, workload | 47.6 mW at most | 45.358 mW | 43.291 mW |
| Setup | met, both modes, slow | +0.269 ns | +0.214 ns (func), +1.485 ns (shift) |
| Hold | met at every corner | +0.005 ns at fast | +0.050 ns at fast, +0.075 ns at slow |
| Register clock mean | under 3 ns at slow (aim) | 3.076 ns by the sign-off command (aim not met) | 2.958 / 1.865 / 1.251 ns at slow / typical / fast by the sign-off command; 2.883 / 1.865 / 1.287 ns in the flow's report |
| Register latency spread | reported | 1.263 / 0.871 / 0.621 ns | 0.833 / 0.510 / 0.330 ns (flow's report) |
| Macro clock lead | 1.1 to 1.6 ns at slow | 1.525 ns (0.912 / 0.569 at typical / fast) | 1.554 ns (0.929 / 0.582 at typical / fast; flow's extraction, `flow/clock_corners.tcl`) |
| Port-register skew | 0.5 ns | 0.395 / 0.210 / 0.121 ns | 0.437 / 0.262 / 0.178 ns |
| Clock-pin slew | 150 ps at typical | 116.1 ps | 97.8 ps |
| Clock tree | reported | 2,802 cells, 0.0510 mm2 | 2,448 cells, 0.0448 mm2 |
| Electrical | Liberty and SDC limits | no miss | no miss; worst data slew 0.539 ns (limit 0.595), worst macro load 53.07 fF (limit 64) |
| Static IR drop | 3% per rail | 0.197% VDD, 0.208% VSS | 0.198% VDD, 0.189% VSS on the derivative's own feed points (stand-in; the locked points cannot be used) |
| DRC, LVS | clean | no violation (862 rules), match | no violation (3 of 3 items), match (13 of 13) |
| Revision B | 250 cells added or moved | 0 added; 3 cells rewired | 0 by the sign-off command's goals (`eco_cells=0`; `eco_count.py`: 2 antenna diodes and a fill cell added, a fill cell resized and two removed, 3 cells rewired, equal to the committed except list); `frozen` 8 of 8; equivalence with the resynthesized patched netlist (6 of 6); setup +0.211 ns, hold +0.050 ns, 43.292 mW; `issue_seed` setup +2.503 ns at slow, hold +0.270 ns at fast |

Power by class (`scripts/power_breakdown.py`, internal + switching, mW):

| Class | Release 1.1 | Derivative (`release_12i`) |
|---|---|---|
| registers | 14.15 + 0.53 | 14.01 + 0.50 |
| clock tree | 5.73 + 6.14 | 6.03 + 5.97 |
| line memories | 8.16 + 0.02 | 5.39 + 0.03 |
| other SRAMs | 6.64 + 0.00 | 6.64 + 0.00 |
| repair buffers on data nets | 0.38 + 1.67 | 0.36 + 1.88 |
| hold buffers | 0.15 + 0.03 | 0.12 + 0.03 |
| other logic and port buffers | 0.61 + 1.11 | 0.75 + 1.56 |

The line memories take 5.394 mW, 0.661 of release 1.1's 8.163 mW, under the
plan's 0.70 (`runs/sp_din.rst`, `runs/release_12h.rst`): each line memory's
write data is the pair gated by its own pending write (commit `3bf748d`),
which cuts the workload's write-data toggles from 3.09 to 1.29 million
(`scripts/line_memory_toggles.sh`). The tree costs more than in
`release_12b` (12.00 against 11.07 mW): its balance target is set by the
line buffers' step-clock group, whose 57 registers spread over 670 um
since the gating, and every group is padded towards it.

Closed: the RTL and its bench runs, coverage and mutants, the two breaks
of findings D1 and D2 (8 and 11 of the 12 runs fail), the five-row
floorplan and the outline fixed from the first pass, the tree with its lead
inside 1.1 to 1.6 ns and its mean under 3 ns, the reset synchronizer's
port skew, closure of both revisions apart from the `ir` row (`release_12i`),
revision B's metal change and `[frozen]` list, the hand-off views of both
revisions, CI for the derivative, the line memories' power budget.

Open:

- `signoff run --release` on `tnr_sp` and `tnr_sp_eco` after `release_12i`;
  it fails on the pending `ir` row unless a power table for the
  derivative's die is locked.
- The tree's padding: the line buffers' step-clock group is the deepest
  (3.111 ns at slow at the tree stage of `release_12i`), so the tree has
  about 190 more padding buffers than in `release_12b` (513 against 326),
  about 1 mW. Ideas
  not tried: keeping the group in one band by a placement region, or a
  copy of the pair registers beside each memory row.
- The worst port register, `u_stream_in/u_ref_buffer/head_data[15]`, is
  0.437 ns after the mean at slow, 0.063 ns inside the limit; the repair
  rounds leave it, since it is alone on its clock net.
- The mutants' five survivors on the derivative are those of release 1.1 at
  the same lines of unchanged units (`runs/mutants_second.rst` gives why no
  output can differ, from reading the RTL); no case was added for them.
- A layout and sign-off of the derivative with the mended input ports and
  the current tree and ECO scripts. Its first flow run with the first mend
  (`sp_mend`, `runs/sp_mend.rst`, commit `c413664`, fourteen threads, only
  the timing and clock checks) meets setup (+0.437 ns) and hold (+0.050 ns)
  but fails port-register skew: 0.520 ns at slow at
  `u_stream_in/u_pix_buffer/second_data[25]` (limit 0.5), 2 of 365 port
  registers over. No derivative flow has run at `96ff9d5` or later.

Targets and results
-------------------

The outline is frozen (core 3,427.68 x 2,441.88 um, die 3,450.36 x
2,464.56 um). Release 1.1.1's RTL differs from release 1.1's only in the
input ports' start-beat rule. Figures are the sign-off command's unless
the source says otherwise. Figures that rest on the kit's SRAM views
(abstract LEF, Liberty models, black boxes in LVS) are estimates for the
macros' insides.

| Target | Specification | Release 1.1 (`release_11`, revision A) | Release 1.1.1 with SRAM diodes (`release_antenna`, revision A) | Source |
|---|---|---|---|---|
| Power on the workload | 47.6 mW or less (10% under release 1.0's 52.94), at typical, mode `func`, whole workload (estimate) | 45.36 mW, clock network 11.88 | 45.43 mW, clock network 12.05 | `signoff` power, goals |
| Workload length | 308,476.56 ns | 308,476.56 ns | 308,476.56 ns | `signoff` power, goals |
| Line rate | 2 pixels per cycle | 2.00 | 2.00 | `signoff` bench |
| Bench against model | cycle for cycle, every run | 12 of 12 runs on RTL and both netlists | 12 of 12 | `signoff` bench, gatesim |
| Coverage | 90% lines and branches | 99.6% lines, 97.7% branches | 99.6% lines, 97.7% branches | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 (6 survivors argued in `runs/mutants_second.rst`) | 90% and 85%, the same six survivors | `signoff` mutants |
| Logic cells | about 31,000 | 32,654 synthesized (30,833 counted by `size`) | 32,562 synthesized (30,750 counted by `size`), 7,586 registers | `signoff` size |
| Equivalence, crossings, structure | proved, listed, clean | pass | pass (7,586 registers, 98 outputs, 4,204 macro inputs) | `signoff` equiv, rtl, crossings, structure |
| Core clock, setup | 9.52 ns, slow corner, 5% OCV | worst +0.269 ns (func and shift, slow); TNS 0 | worst +0.355 ns (func and shift, slow); TNS 0 | `signoff` slack |
| Hold | met at every corner | worst +0.005 ns at fast (func and shift) | worst +0.048 ns at fast, +0.070 ns at slow, +0.072 ns at typical | `signoff` slack |
| Clock-pin slew | 150 ps at typical | 116.1 ps, no pin over | 136.4 ps, no pin over | `signoff` clocks |
| Port registers | within 0.5 ns of the mean arrival | 0.395 / 0.210 / 0.121 ns at slow / typical / fast | 0.336 / 0.210 / 0.149 ns (366 registers) | `signoff` clocks |
| Register clock mean | under 3 ns at slow (aim) | 3.076 ns (aim not met); 2.974 ns in the flow's report | 2.966 / 1.888 / 1.279 ns at slow / typical / fast; 2.858 ns at slow in the flow's report | `signoff` clocks; `build/flow/reports/6_final_func.txt` |
| Register latency spread | reported | 1.263 / 0.871 / 0.621 ns | 1.032 / 0.694 / 0.521 ns | `build/flow/reports/6_final_func.txt` |
| Macro clock lead | 1.1 to 1.6 ns at slow (plan) | 1.525 ns (0.912 / 0.569 at typical / fast) | 1.249 ns at slow (`make clock-corners` not run) | `build/flow/reports/6_final_func.txt`; `make clock-corners` for typical and fast |
| Clock tree cells | reported | 2,802 cells, 0.0510 mm2 | 2,788 cells, 0.0513 mm2 | `build/flow/reports/6_final_func.txt` |
| Electrical | Liberty and SDC limits | no miss; worst data slew 0.542 ns at slow | no miss; worst data slew 0.548 ns at slow (`label_map_0` `A_DIN[39]`, limit 0.595), worst load 55.18 fF (`lb_ref_0` `B_DOUT[31]`, limit 64) | `signoff` electrical |
| Utilization | 53 +- 2% | 52.61% (sign-off), 52.59% (`check_floorplan.py`) | 52.94% (sign-off), 52.62% (`check_floorplan.py`, at placement) | `signoff` placement |
| Aspect ratio | 1.4:1, long edge south | 1.400 | 1.400 | `signoff` placement |
| Routing, antennas | clean | no violation, no global-route overflow | no violation, no global-route overflow; strict antenna deck 0 markers on both revisions | `signoff` routing, antenna |
| Static IR drop | 3% per rail | 0.197% VDD, 0.208% VSS | 0.207% VDD, 0.203% VSS | `signoff` ir, power |
| DRC, LVS | clean, no waiver | no violation (862 rules); LVS match (SRAMs as black boxes) | no violation (862 rules); LVS match (SRAMs as black boxes) | `signoff` drc, lvs |
| Scan flush, four-state, floorplan | every chain, no unknown control output; 53 +- 2%, 1.4:1, pin sides | 2,629 bits over 9 chains; pass; pass | 2,629 bits over 9 chains; pass; pass | `scripts/scan_flush.sh`, `scripts/four_state.sh`, `scripts/check_floorplan.py` |

Power by class, from `scripts/power_breakdown.py` on each run's sign-off
folder (`runs/clock11_c8.rst`, whose table `release_11` repeats to the last
digit, and `runs/release_111_init.rst`; release 1.0's is in
`runs/power_10.rst`). Internal power is the cells' own; switching is that
of the nets that they drive.

| Class | 1.1 cells | 1.1 internal (mW) | 1.1 switching (mW) | 1.1.1 cells | 1.1.1 internal (mW) | 1.1.1 switching (mW) |
|---|---|---|---|---|---|---|
| tree leaves | 1,002 | 2.12 | 2.89 | 990 | 2.11 | 2.90 |
| tree upper levels | 852 | 1.66 | 1.93 | 862 | 1.75 | 2.02 |
| balance padding | 379 | 1.04 | 0.46 | 363 | 1.09 | 0.39 |
| trunk and clock-net repair buffers | 28 | 0.41 | 0.52 | 29 | 0.42 | 0.52 |
| macro branch | 23 | 0.25 | 0.25 | 23 | 0.25 | 0.23 |
| far-load and branch buffers | 431 | 0.10 | 0.09 | 434 | 0.09 | 0.07 |
| clock gates | 87 | 0.14 | 0.01 | 87 | 0.14 | 0.01 |
| registers | 7,586 | 14.15 | 0.53 | 7,586 | 14.15 | 0.55 |
| SRAMs | 14 | 14.80 | 0.02 | 14 | 14.81 | 0.02 |
| repair buffers on data nets | 6,929 | 0.38 | 1.67 | 6,939 | 0.38 | 1.60 |
| hold buffers | 2,384 | 0.15 | 0.03 | 2,456 | 0.08 | 0.02 |
| port buffers | 217 | 0.02 | 0.06 | 215 | 0.02 | 0.06 |
| other logic | 29,541 | 0.59 | 1.05 | 29,458 | 0.59 | 1.06 |

The clock tree, the first seven rows, takes 11.87 mW in release 1.1 and
11.97 mW in release 1.1.1 (19.36 mW in release 1.0).

Revision B in the same runs (`build/flow_revb`, `signoff/tnr_eco.toml`):

| Target | Specification | Release 1.1 (`release_11`) | Release 1.1.1 with SRAM diodes (`release_antenna`) | Source |
|---|---|---|---|---|
| Change budget | at most 250 cells added or moved | 0 added, 0 moved, 0 resized: two spare gates and one mux input rewired, equal to the committed except list | 0 added, 0 moved, 0 resized (`eco_cells` 0): spare group 0's two gates and one mux input rewired, equal to the committed except list | `signoff` goals, frozen; `scripts/eco_count.py` |
| Frozen base | clock tree, ports, pins, pin order, outline kept | 0 changes outside the three listed cells | 0 changes outside the three listed cells (`frozen` 8 of 8) | `signoff` frozen |
| Equivalence | with the resynthesized patched RTL | 7,586 registers, 98 outputs, 4,204 macro inputs proved equal | 7,586 registers, 98 outputs, 4,204 macro inputs proved equal | `signoff` equiv |
| Timing | as the base | setup +0.269 ns, hold +0.006 ns | setup +0.355 ns, hold +0.048 ns; `issue_seed` +1.008 ns of setup at slow and +0.360 ns of hold at fast | `signoff` slack; `make eco-timing` |
| Power | 47.6 mW or less | 45.36 mW | 45.43 mW | `signoff` power, goals |
| Electrical | Liberty and SDC limits | no miss; worst data slew 0.542 ns at slow (`lb_cur_2` `A_DIN[10]`) | no miss; worst data slew 0.548 ns at slow (`label_map_0` `A_DIN[39]`) | `signoff` electrical |
| DRC, LVS, IR drop | clean; 3% | no violation; match; 0.197% VDD | no violation (862 rules); match; 0.207% VDD, 0.203% VSS; strict antenna deck 0 markers | `signoff` drc, lvs, ir |
| Scan flush, four-state, floorplan | as the base | 2,629 bits over 9 chains; control outputs known; pass | 2,629 bits over 9 chains; control outputs known; 52.62%, aspect 1.400 | own scripts on `build/flow_revb/6_final.odb` |
| Bench against the patched model | every revision A case plus `mask_seed` | 12 of 12 runs on RTL and both netlists | 12 of 12 runs on RTL and both netlists | `signoff` bench, gatesim |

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
global and detailed routing with antenna repair, ECO repair rounds and a
slew round on the sign-off command's extraction, fill and GDS. The
closure of every violation class on the frozen outline: `release_full`
gives SIGNOFF PASS for the base with `signoff/pending` empty. Revision B,
the seed-flag ECO: its rule in the specification beside revision A's, its
patches to the RTL, model, cases, bench and documents in `eco/`, the new
case `mask_seed` (fails on the base RTL, passes on the patched one), the
metal ECO on the routed base from two spare gates, its hand-off views, and
SIGNOFF PASS for `signoff/tnr_eco.toml` in `release_10`. Release 1.0.
Release 1.1: the power breakdown by class (`scripts/power_breakdown.py`,
which fails on an unreadable power table, `tests/cases/power_breakdown`),
the tree stage's power estimate (`make tree-power`), clock plan 1.1 with its
derivation and the candidates that led to it, a third repair round, and the
check that revision B's changed cells, antenna diodes included, are the
committed `[frozen]` except list (`make eco-route`; it fails on
`tests/cases/eco_count/wrong_except.toml`). Revision B on the new base
rewired the same three cells as on release 1.0's, so the list stands.
The release run `release_11` from an empty `build/`, and `signoff run
--release` on both configurations. Release 1.1. Release 1.1.1: the input
ports take a frame's two start beats only together, in the specification,
the model, the RTL and every case, with the core reset in `WAIT_SOF` as
the last phase of `core_reset` (its check fails on the previous model); the
ECO's spare gates moved beside the seed register when their group lies far
from it; the release run `release_111`. Then the first cycle after `INIT`
under the same rule, with a second core reset five cycles after `INIT` as
the last phase of `core_reset` (its check fails on the previous model and
RTL); clock gates far from their tap moved onto the trunk and a macro
margin of 0.9 ns, for a register mean under 3 ns at slow; the ECO scripts
reading the constraints after the extraction, and the slew round buffering
macro outputs from the verbose report and repairing missed hold; the
release run `release_111_init`. Then a still frame on a full-range ramp in
the stalls case, which the filter's rounding mutant at
`rtl/tnr_filter.sv` line 150 fails; SRAM antenna diodes at global route,
the strict antenna deck beside the sign-off command, and the strict
antenna estimate at the SRAM inputs after each detailed route; the release
run `release_antenna`.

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

- Antennas: the flow's estimate at the SRAM inputs (`flow/macro_antennas.tcl`)
  rests on `check_antennas` and the SRAM LEF's pin areas, and was compared
  with the strict deck on one net only (250.5 against 251.7). Revision B's
  ECO reports it and does not repair it. `scripts/antenna_strict.sh` names,
  for a marker inside a macro, the nearest input pin, which can be the
  wrong net (it named `A_BIST_ADDR[5]` for the `A_ADDR[5]` net). The
  derivative has no SRAM diodes and no estimate run.
- The register mean at slow meets the 3 ns aim by 0.034 ns by the sign-off
  command (2.966 ns) and by 0.142 ns in the flow's report (2.858 ns). The
  sign-off command's note says that the kit's extraction rules are nominal
  only and that it takes max and min RC as their capacitance times 1.12 and
  0.88, while the flow's report reads the nominal extraction at every
  corner; that fits the differences at slow (+0.108 ns) and fast
  (-0.054 ns). The tree stage pads every group to the latest macro clock
  pin plus 0.9 ns (`runs/clock_deep.rst`), so the pin, up to 4,300 um of
  wire from the clock port, bounds the mean.
- `signoff run --release` does not run the kit's extra DRC rules on a
  block of this size; the plain sign-off runs of `release_111_init` ran
  them (862 rules) and found no violation.
- The ECO repair rounds judge port paths with the budgets that sign-off
  uses only since `eb8bc6e`; `flow/clock_corners.tcl` still reads the SDC
  before its extraction, which changes none of its figures (latency and
  lead), and the stage reports read the nominal extraction at every
  corner.
- Repair buffers on data nets (6,939 cells, 1.98 mW in `release_111_init`, of
  which 0.38 mW is their own internal power) were read by class and by the
  nets they drive in release 1.1 (`runs/clock11_c8.rst`); no placement
  change was made to take them back.
  The 82 `sg13g2_buf_16` of release 1.0 outside the tree builder's names
  were repair buffers on clock nets (79 of them), which plan 1.1 cuts to 15.
- Two ideas tried and not kept: a placement region for the noise model
  (`runs/noise_fence.rst`), and placement estimates for the nets that the
  ECO rounds change (`runs/eco_estimate.rst`, `runs/eco_slew.rst`). For
  plan 1.1, moving clock gates beside their registers and hanging widely
  spread gates on the trunk (`runs/clock_11.rst`).
- The reasons given for the six mutant survivors (`runs/mutants_second.rst`)
  were written for revision A. Revision B draws the same six at the same
  lines; that the reasons still hold there rests on reading them, not on a
  proof (`runs/revb_bench.rst`).

`doc/integration.rst` holds the integration notes with the figures of
`release_111_init`.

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
| `make ci` | the test command: `signoff --only lock,design,bench,coverage,mutants`, the same function checks on revision B's patched copy (`signoff/tnr_eco.toml`), the flow through placement with its constraint and floorplan checks, the four-state check, the scan flush and `signoff --early` on the placed database; for the derivative, its function checks (`signoff/tnr_sp.toml`), flow through placement and `--early` run, in a second half beside the first (`CI_JOBS` threads each, default 7) |
| `make sp-TARGET` | any target below for the derivative SP (`VARIANT=tnr_sp`), in `build/tnr_sp`: for example `make sp-place`, `make sp-route`, `make sp-eco-source` |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement into `build/flow` |
| `make cts`, `make global-route`, `make route` | clock tree (`CLOCK_PLAN=1.1`, the default, or `1.0`); global route; detailed route, three ECO repair rounds and a slew round, fill and GDS |
| `make tree-power` | the tree stage's power estimate at typical on the workload's activity from a sign-off run (`TREE_POWER_ACTIVITY=`, default `build/signoff/tnr/activity/activity.tcl`) |
| `make clock-corners` | `clk_core`'s register latency (min, mean, max, spread), the latest macro clock pin and the macro clock lead at slow, typical and fast on the routed base, from the stage report's extraction (`flow/clock_corners.tcl`, written to `build/flow/reports/6_final_func_clock_corners.txt`); the stage report gives the lead at slow only |
| `make power-breakdown` | power by class from a sign-off run's power table and extraction (`POWER_RUN=`, default `build/signoff/tnr`) |
| `make views`, `make views-revb` | the hand-off views of the base in `build/views` and of revision B in `build/views_revb` (`doc/integration.rst`, Hand-off views), checked and listed with their checksums; `VIEWS_PARASITICS=DIR` takes the base's SPEF from another extraction of the same layout |
| `make power-sources` | regenerates `signoff/tnr.power.toml`, the IR-drop feed points at the ends of the TopMetal2 straps |
| `scripts/sim.sh CASE...` | the top-level bench in Verilator outside sign-off |
| `scripts/line_memory_toggles.sh [OUTDIR]` | the derivative's workload case in Verilator with `scripts/din_count.sv` bound into `tnr_sram_1p`: each single-port memory's write-data toggles and writes (a measurement, `runs/sp_din.rst`); fails unless the case passes and all eight line memories report |
| `make eco-bench` | builds revision B in `build/eco/src` from the sources and `eco/*.patch`, regenerates its cases with the patched generator, writes `build/eco/design.json` (the copy's paths named from the project's root, which `signoff/tnr_eco.toml` reads) and runs its twelve bench runs on the patched RTL. `scripts/eco_bench.sh --base-rtl CASE...` runs the patched bench with the base RTL on the named cases; `FIRST:SECOND` runs two cases in turn in one run |
| `make eco-synth` | synthesizes the patched copy (`make eco-source` builds it alone) into `build/eco/orfs`, the netlist that revision B's equivalence proof compares with |
| `make antenna` | the strict antenna deck (`scripts/antenna_strict.sh`) on both revisions' GDS, about 15 to 25 minutes; `make signoff` runs it beside the sign-off command |
| `make eco-route` | revision B in metal on the routed base `build/flow/6_final.odb` (`ECO_BASE=` names another): `flow/eco_revb.tcl` wires spare gates into the `issue_seed` cone and reroutes the touched nets, `scripts/eco_count.py` fails above 250 cells added, moved or resized, and again unless the changed cells, antenna diodes included, are the `[frozen]` except list of `signoff/tnr_eco.toml` (written to `build/flow_revb/eco_cells.txt`), and the result and its GDS go to `build/flow_revb`. `make eco-timing` times the changed cone on the sign-off extraction; `signoff run signoff/tnr_eco.toml` judges the result |
| `make four-state` | the four-state Icarus check of the synthesized netlist |
| `make scan-flush` | the scan flush through every chain of the placed netlist |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the model |
| `python3 model/check_labeling.py` | the model's labeling against a flood fill |

`build/` is not part of the repository; every result is rebuilt from the
committed files.
