Run release_antenna: the strict antenna estimate at the SRAM inputs
===================================================================

The net left by run ``antenna_diodes``
--------------------------------------

The strict deck's two markers of ``antenna_diodes`` lie at (2360.84,
2092.38) and (2360.84, 2094.19), inside ``u_resolve/label_map_1``. A
klayout net trace from the gate at the first point, on the base GDS of
that run (GatPoly over Activ, contacts and Metal1 to Metal3, a clip of
1,000 x 470 um around it), found five gates (0.5155 um2: the two in the
SRAM and the input of ``u_resolve/label_map_0/place19206``, a
``sg13g2_buf_4`` 463 um to the west), no diffusion, and 93.06 um2 of
Metal3. The net is ``u_resolve/net19206``, the SRAM's ``A_ADDR[5]``, not
``A_BIST_ADDR[5]`` as the nearest-pin guess of ``scripts/antenna_strict.sh``
said. In the routed database its pin climbs to Metal3 and runs 458 um west
to that buffer, while its driver (``u_resolve/place19207``) and the pin's
diode join through Metal4.

``check_antennas -net u_resolve/net19206 -verbose`` read the Metal3
cumulative ratio at 181.1 with no diffusion joined, under 200. It does not
count the SRAM's own pin wire, which the SRAM LEF gives as 13.93 um2 of
Metal2 (``ANTENNAPARTIALMETALAREA``) over 0.20085 um2 of gate: 69.3 of the
ratio. 181.1 + 69.3 = 250.5, against the deck's 251.7. ``repair_antennas
-ratio_margin 30`` and ``40`` on the routed database added no diode.

Flow change
-----------

``flow/macro_antennas.tcl`` (commit ``f68543d``): after each detailed
route (``route.tcl``, the three repair rounds and the slew round), for
every net into a macro, it sums ``check_antennas``' partial ratio of each
metal layer that no diffusion joins (required cumulative ratio 200) and
adds the macro pin's own wire over its gate area from the LEF. At 180 or
more it puts a diode beside each standard-cell input of the net, legalizes
them alone, and reroutes the net, for up to two rounds. Revision B's ECO
only reports it. The estimate of every macro input pin of ``6_3_eco`` of
``antenna_diodes``: 250.5 on ``u_resolve/net19206``, then 112.8
(``ghost_mask`` ``A_ADDR[5]``), 111.4, and below; with one diode beside
``place19206`` and a reroute (389 s at four threads) the highest was
112.8. So the estimate fails on that bad input and names the net that
the deck marked.

The run
-------

A clean clone of ``f68543d`` under ``/var/cache``, with no ``build/`` and
the locked limits beside the checkout, at ten threads::

  make -j3 eco-route NUM_CORES=10
  make -j3 signoff NUM_CORES=10 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1
  signoff run signoff/tnr.toml --release -j 7 --out ...
  signoff run signoff/tnr_eco.toml --release -j 7 --out ...

Both revisions reached their final databases in 76 minutes, and the
sign-off step with views and the own checks took 58 minutes.

Global route placed 4,637 diodes at the macros' pins and sinks; the
repair rounds added 35, 27 and 26, the slew round none. The estimate::

  5_route   round 1: highest 250.5 at label_map_1 A_ADDR[5] (net u_resolve/net19206), 1 at or above 180
            1 diode added (beside u_resolve/label_map_0/place19206)
            round 2: highest 112.8 at ghost_mask A_ADDR[5], 0 at or above 180
  6_1_eco, 6_2_eco, 6_3_eco, 6_final, revision B: highest 112.8, 0 at or above 180

Repair rounds on the sign-off extraction::

  6_1_eco  setup WNS 0.073 ns (slow), hold WNS -0.095 ns (fast); 517 cells, 1,101 nets rerouted
  6_2_eco  setup WNS 0.349 ns, hold WNS 0.024 ns (fast); 70 cells, 146 nets
  6_3_eco  setup WNS 0.355 ns, hold WNS 0.039 ns (fast); 25 cells, 53 nets
  6_final  setup WNS 0.355 ns, hold WNS 0.048 ns (fast); no cell changed

Revision B's ECO chose spare group 0 (504.2 um of new wire by cell
distance, no move) and rewired the three listed cells; ``eco_count`` PASS
with 0 cells added, moved or resized.

The make step ``6_final.gds`` of revision B logged ``Error 16
(ignored)`` from its stream step; the GDS was written (78.7 MB) and the
sign-off command's DRC and LVS read it.

Verdicts
--------

::

  SIGNOFF PASS tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS tnr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks: base 6 of 6, revision B 7 of 7. The strict antenna deck
(``scripts/antenna_strict.sh``, in the sign-off step, about 15 minutes)::

  strict antenna deck: 0 markers
  ANTENNA PASS

on both revisions' GDS. Scan flush 2,629 bits over 9 chains; four-state
control outputs known; utilization 52.62% by the floorplan check, aspect
1.400.

Figures (sign-off command, base): power 45.429 mW (clock 12.046), setup
+0.355 ns at slow (func and shift), hold +0.048 ns at fast, +0.070 ns at
slow, +0.072 ns at typical, port-register skew 0.336 ns, clock-pin slew
136.4 ps, register mean (``clock_latency_ns``) 2.966 / 1.888 / 1.279 ns at
slow / typical / fast, utilization 52.94%, IR drop 0.2065%, DRC 0, router
violations 0, 30,750 logic cells. Revision B: 45.430 mW, ``eco_cells`` 0.
The flow's report: register mean 2.858 ns at slow (spread 1.032 ns).

``signoff run --release`` on each configuration with its own ``--out``,
side by side, 18 minutes for both::

  SIGNOFF PASS tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tnr_eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` passed in both; the rows of ``runs/signoff.csv``
are this run's. ``--release`` left out the kit's extra DRC rules, which
the plain runs checked and passed (862 rules).
