Power of release 1.0 by class
=============================

``scripts/power_breakdown.py`` was run on the sign-off folder of
``release_10`` (commit ``1a0b79b``). It reads the command's
``power/instances.tsv`` and the typical extraction
``parasitics/typ_1p20V_25C.spef``, traces the clock nets from ``clk_core``
and ``clk_ring`` through buffers, inverters and clock gates, and sorts every
instance into a class. A cell's internal power is its own; the switching
power in the file is that of the net that the cell drives, so the table also
gives those nets' wire capacitance (from the SPEF) and pin capacitance (from
the typical Liberty). The classes add up to the run's ``power_mw`` within
0.1%, or the script fails.

The script was seen to fail on a bad input: ``tests/cases/power_breakdown/bad``
has a power table with an unreadable number, and the script stops with
``instances.tsv:3: '1e-0x' is not a number`` and exit code 1. The good case
beside it passes.

Release 1.0, workload at typical, mode ``func``
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Driven wire (pF)
     - Driven pins (pF)
   * - tree leaves, ``sg13g2_buf_8``
     - 1,002
     - 4.215
     - 3.009
     - 14.97
     - 17.42
   * - tree upper levels, ``sg13g2_buf_16``
     - 481
     - 1.783
     - 1.233
     - 25.69
     - 10.64
   * - tree upper levels, ``sg13g2_buf_8``
     - 583
     - 1.051
     - 1.342
     - 30.81
     - 16.51
   * - balance padding, ``sg13g2_buf_16``
     - 92
     - 1.398
     - 0.282
     - 0.33
     - 1.51
   * - balance padding, ``sg13g2_buf_2``
     - 540
     - 1.097
     - 0.553
     - 2.01
     - 1.62
   * - repair buffers on clock nets (``sg13g2_buf_16``, ``sg13g2_buf_8``)
     - 165
     - 0.753
     - 0.713
     - 8.27
     - 3.04
   * - trunk, ``sg13g2_buf_16``
     - 33
     - 0.505
     - 0.269
     - 1.13
     - 0.64
   * - macro branch
     - 23
     - 0.246
     - 0.138
     - 0.59
     - 0.32
   * - dummy loads
     - 410
     - 0.469
     - 0
     - 0
     - 0
   * - far-load and branch buffers
     - 364
     - 0.087
     - 0.061
     - 7.74
     - 1.80
   * - clock gates
     - 87
     - 0.143
     - 0.011
     - 1.13
     - 1.48
   * - registers
     - 7,586
     - 14.234
     - 0.533
     - 89.49
     - 58.63
   * - SRAMs
     - 14
     - 14.805
     - 0.022
     - 2.90
     - 1.21
   * - repair buffers on data nets
     - 6,950
     - 0.379
     - 1.657
     - 310.69
     - 133.36
   * - hold buffers
     - 2,381
     - 0.173
     - 0.037
     - 9.83
     - 7.96
   * - port buffers
     - 217
     - 0.020
     - 0.055
     - 3.43
     - 0.45
   * - other logic
     - 29,543
     - 0.592
     - 1.053
     - 114.28
     - 135.75

Leakage is 0.022 mW in all. The clock tree (every class above the clock
gates, with them) takes 19.36 mW, equal to the run's ``clock_power_mw``.
Registers and SRAMs take 29.6 mW, which no tree change moves.

Budget of release 1.1
---------------------

The target is 5.34 mW less (47.6 mW). Each class's share below is worked
from the kit's typical Liberty at 105 MHz, where one clock-rate transition
pair costs 15.3 uW of internal power in an ``sg13g2_buf_16``, 7.7 uW in an
``sg13g2_buf_8``, 3.9 uW in an ``sg13g2_buf_4``, 2.1 uW in an
``sg13g2_buf_2`` and 4.5 uW in an ``sg13g2_dlygate4sd3_1``, and one
picofarad switched at clock rate costs 0.15 mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Budget (mW)
   * - leaves
     - ``sg13g2_buf_4`` in place of ``sg13g2_buf_8``; 4.9 pF less input
       load on the level above
     - -2.5
   * - upper levels
     - ``sg13g2_buf_8`` where the builder placed ``sg13g2_buf_16``
     - -0.9
   * - balance padding
     - delay cells for most of each gap, ``sg13g2_buf_8`` and
       ``sg13g2_buf_2`` steps for the rest, fewer steps with a lower target
     - -2.0
   * - dummy loads
     - none
     - -0.47
   * - trunk
     - stages 1000 um apart, 13 buffers in place of 33
     - -0.45
   * - repair buffers on clock nets
     - cut only beyond 1000 um of wire
     - -0.9
   * - total
     -
     - -7.2

The budget holds 1.9 mW of margin over the target for what the estimates
leave out, chiefly wire that routing adds to the tree.
