Clock plan 1.1 at the tree stage
================================

Release 1.0's tree takes 19.36 mW of the block's 52.94 mW (``power_10.rst``).
Plan 1.1 was built up in candidates, each judged at the tree stage before
any route. Every candidate started from release 1.0's placement
(``3_place.odb``) and ran ``flow/cts.tcl`` with ``CLOCK_PLAN=1.1`` at four
threads, about eight minutes each.

Power was judged with ``flow/tree_power.tcl`` (``make tree-power``), which
reads the tree stage's database at the typical corner with placement
parasitics and the activity of the workload from ``release_10``'s sign-off
run. Tree buffers that the activity file does not name take the activity of
the clock gate or port above them. The estimate reads 48.85 mW for release
1.0's own tree against 52.94 mW signed off, mostly because placement
parasitics give the tree's wires half the capacitance that extraction finds.
Differences between candidates are the figure of merit; the internal power
of tree cells, which carries most of the saving, matched the sign-off table
within 1%. Latency, lead and slew come from the stage report
(``4_cts_func.txt``).

.. list-table::
   :header-rows: 1

   * - Candidate
     - Change over the one before
     - Tree (mW)
     - Total (mW)
     - Register mean, spread at slow (ns)
     - Macro lead (ns)
     - Kept
   * - 1.0
     - release 1.0's tree
     - 15.25
     - 48.85
     - 3.567, 0.721
     - 1.292
     -
   * - a
     - ``sg13g2_buf_4`` leaves, no dummy loads, delay cells for most of each
       balance gap, trunk stages 600 um apart
     - 10.30
     - 43.90
     - 3.584, 1.025
     - 1.310
     - yes
   * - b
     - trunk stages and clock repair buffers 1000 um apart
     - 9.58
     - 43.21
     - 3.500, 1.096
     - 1.338
     - yes
   * - c1
     - builder's buffers 400 um apart, ``sg13g2_dlygate4sd1_1`` for the
       middle of each gap
     - 9.10
     - 42.70
     - stopped: a clock net of 16 loads
     -
     - yes, with c3's split
   * - c2
     - builder's ``-tree_buf sg13g2_buf_8``
     - 8.75
     - 42.35
     - stopped as c1; the option changed no buffer
     -
     - no
   * - c3
     - nets over eight loads split, taps' buffer steps ``sg13g2_buf_8``
     - 9.50
     - 43.11
     - 3.534, 0.884
     - 1.372
     - yes
   * - c4
     - builder's root buffer ``sg13g2_buf_8``, which it also takes for its
       upper levels
     - 7.93
     - 41.54
     - 3.508, 0.933
     - 1.346
     - yes
   * - c5
     - macro margin 1.0 ns at the tree stage in place of 1.25
     -
     -
     - 3.334, 1.086
     - 1.172
     - yes
   * - c8
     - a tap's delay cells ahead of its ``sg13g2_buf_8`` driver, not behind it
     - 8.10
     - 41.66
     - 3.235, 0.935
     - 1.073
     - yes: full run ``clock11_c8``
   * - c9, c10
     - clock gates more than 150 um from their registers' centre moved
       there (c9), or to the register nearest it (c10)
     - 8.14 (c10)
     - 41.72 (c10)
     - 3.398, 0.876 (c10)
     - 1.236 (c10)
     - no
   * - c11
     - c8, and a gate whose registers spread over more than 500 um hangs
       on the trunk like one of over 64 registers
     - 10.71
     - 44.29
     - 3.200; stopped: a trunk net of 9 loads
     - 1.038
     - no

Candidates c6 and c7 repeated c5 with a log of every balance step. They
showed why c5 and the ones before overshot: with a delay cell next to a
tap, the first buffer step behind it took over the tap's 17 fF and sped the
delay cell up, so the step read 0.04 ns for 0.13 ns. The next pass then
added six steps at once, and the taps ended 0.35 ns past the target.
Measuring steps on a group's own registers (c7) changed nothing, since the
whole tap had moved less than expected. Candidate c8 puts the delay cells
first and an ``sg13g2_buf_8`` between them and the tap. Its steps read
0.094 ns and no tap went more than 0.035 ns past the target.

What the candidates found
-------------------------

The leaves and the upper levels carry most of the saving, as budgeted. The
builder used its root buffer, ``sg13g2_buf_16``, for 480 to 580 buffers of
its upper levels; ``-tree_buf`` did not change that, ``-root_buf
sg13g2_buf_8`` did, for 1.5 mW at the tree stage. Clock pin slew at the
typical corner rose from 140 to 146 ps at this stage, under the 150 ps limit.

The register mean was set by two things. Up to c4 the latest macro pin plus
1.25 ns set the target (3.435 ns), as the review found. Release 1.0's lead
read 1.292 ns in its tree stage report and 1.696 ns signed off, since the
long macro branch routes on Metal4 and Metal5, whose resistance is a quarter
of the clock wire estimate's. A margin of 1.0 ns at this stage is therefore
expected to give about 1.4 ns signed off. From c5 on the deepest group sets
the target: the register file's stage gates at 3.14 to 3.23 ns. Their
registers sit in row 3's west end while placement put some of the gates in
band 1 beside their enable logic, so the tree runs 400 um out to a gate and
back.

Moving the register file's stage gates beside their registers (c9, c10)
did not shorten their trees: c9 found the centre of most of them inside a
macro's halo and left them, and c10 made the deepest one later (3.388 ns),
since its 28 registers spread over 600 um on both sides of a row 2 macro.
Hanging such gates on the trunk (c11) took the deepest group to 2.965 ns,
but the target then stayed at the latest macro pin plus the margin
(3.185 ns), and the 69 separate trees cost 2.6 mW more. Both were dropped.

Open
----

- The register mean at slow is 3.235 ns in c8's tree stage against the
  plan's aim of under 3.0 ns. Below the deepest group, the latest macro
  pin bounds it: 2.185 ns at this stage, which with the 1.0 ns margin
  holds the target at 3.185 ns. A faster macro branch is the next step;
  the pins lie up to 4,300 um of wire from the clock port.
- The spread of register latency at slow rose from 0.721 to 0.935 ns. The
  port-register skew is judged at sign-off.
