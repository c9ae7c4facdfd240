Noise model region
==================

The noise model's coefficient selection reads every active noise-table bit
through a one-hot AND-OR, and its setup has been the first to go in each
reroute (``route_stock``). On the frozen placement the active tables sit
with their staging registers beside the ring node, and the noise model
spreads from band 1 up into that area:

::

  u_motion/u_noise          6729 cells, mean (590, 1024) um, x 54-1462, y 531-1933
  u_regfile/noise_table c0   480 flops, mean (291, 1232) um
  u_regfile/noise_table c1   480 flops, mean (664, 1663) um
  macro u_lines/lb_ref_0     x 149-834, y 1074-1459 um

So the selection's nets run around or across macro row 1. Keeping the noise
model and its active tables together in the west end of band 1 was tried
on commit ``7375c96`` at global placement (six threads), in two forms:

.. list-table::
   :header-rows: 1

   * - Region
     - Result
   * - inclusive, band 1 from the core edge to x = 1100 um
     - ignored: the placement came out identical (HPWL 2592901550, as without
       the region)
   * - exclusive with a group, x 11-1100, y 600-980 um (193,246 um2 of cells,
       46.7% of the region)
     - stopped, see below

::

  [INFO GPL-0017] Fixed instances area:       918318.643 um^2
  [INFO GPL-0019] Utilization:                   -39.290 %
  [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer counts more fixed area inside the region than the region holds,
so its density target goes negative and the run diverges. The region was
taken out again and nothing of it is in the flow. In the full run of the
same commit (``trunk_full``) setup is met at every corner, and the worst
path at slow is the ``s_ref_tvalid`` input (+0.246 ns), not the
selection.
