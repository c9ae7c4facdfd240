Second mutant draw
==================

``signoff run signoff/tnr.toml --only mutants -j 4`` was run on commit
``e614611`` (``NOISE_SEGMENTS`` 8), once as committed and once with the
extended ``core_reset`` case described below. Both runs passed with the same
verdict for every mutant:

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Six of the seven survivors of the first draw (``mutants_first.rst``) are drawn
again. The seventh, a register of noise segment 8, no longer exists at 8
segments. The proofs of all six ran out of time, so the tool leaves them as
survivors.

Survivors
---------

No functional run can catch any of the six. The reasons below replace those
given in the first record, which were wrong for ``tnr_regfile.sv:272`` and
``tnr_resolve.sv:248``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output can differ
   * - 3, ``tnr_regfile.sv:272``, ``blend_weight`` active copy never reset
     - Like 8 and 102, the reset is redundant because of the open clock gate
       (see below). The staging registers are held at their reset values, so
       the active copy loads the reset table during every core reset. Blend
       results taken from the old table in the first edge of a reset never
       reach an output, because ``product_valid`` stays 0 until the pipeline
       has refilled.
   * - 8, ``tnr_filter.sv:103``, ``blend_valid`` never reset;
       102, ``tnr_motion.sv:124``, ``difference_valid`` never reset
     - The reset is redundant because of the open clock gate (see below).
       ``held_valid`` and ``position_valid`` hold 0 during the reset.
       ``blend_valid`` is read only by ``product_valid``, and
       ``difference_valid`` only by ``column_sum_valid``, and both of those
       flops have a reset of their own.
   * - 25, ``tnr_resolve.sv:248``, bit 4 of ``mark_entry`` inverted
     - The mark phase writes the entry back with the marked bit, but only
       bit 11 is read again, by the mask phase. The clear phase then resets
       every entry the mark phase wrote, since both phases run over labels 0
       to L-1, and it does so before the union engine reads the table again.
       A core reset in between clears the table in ``INIT``. So the parent
       field written by the mark phase is never read.
   * - 91, ``tnr_labeler.sv:310``, ``issue_label`` loaded in every cycle
     - ``issue_label`` is used by the statistics read, by the forwarding
       compare and, through ``wait_label`` and ``add_label``, by the later
       stages. Each use is qualified by ``issue_read`` or ``issue_valid``,
       or by the valid flags that follow them one stage per cycle. So a label
       is used only in the stage that a loop step filled, and both designs
       load the same label at that step. In other cycles the mutant moves
       only the read address of ``region_stats`` while its read port is
       disabled.
   * - 110, ``tnr_sram_1p.sv:18``, ghost mask read enabled during writes
     - The macro then writes through to ``A_DOUT``. But the ghost mask is
       written only in ``INIT`` and in the resolve pass, and it is read only
       at a frame start and at loop steps. ``ghost_capture`` is used only
       two cycles after such a read, so the data written through never
       reaches the filter.

The open clock gate makes the reset redundant as follows. Each of these flops
sits behind a ``tnr_clock_gate``, which stays open while its reset is low.
With ``scan_mode`` at 0, the internal core reset rises only at the second
``clk_core`` edge after the pin is released. So at least two gated edges pass
with the reset low, and the flop without its reset loads its reset value from
its data input. An output can differ only with ``scan_mode`` at 1 and a reset
pulse that holds no ``clk_core`` edge, that is, in test mode with the clock
stopped. The functional bench ties ``scan_mode`` low, and the minimum reset of
320 ns spans 33 core edges while the clock runs.

Change to the bench
-------------------

Until now no case ran a frame on the active tables that a core reset leaves
behind, and the first record gave that as the reason why mutant 3 survived.
``core_reset`` now continues after its completed frame, in three steps:

1. It commits a new blend table (weight ``100 + 9n`` for count ``n``) and
   noise segment 4, starts a frame on them, and cuts that frame with a core
   reset after 1,000 steps.
2. The next frame starts without a commit, so it runs at 1920 x 1280 on the
   reset tables.
3. After two output rows of that frame, a last core reset ends it.

The model checks that the new blend table would change 3,390 of the 3,840
pixels of those rows. As a test of the new check, a model that keeps the
blend table across a core reset was run against the RTL, and it disagreed
with the RTL at core cycle 21,875. Mutant 3 still passes the new run, which
confirms that the gate reloads the active copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants, all modules
     - 27 of 30
     - 27 of 30
   * - Mutants, control logic
     - 17 of 20, one proved equivalent
     - 17 of 20, one proved equivalent
   * - ``core_reset`` length
     - 16,718 core cycles
     - 24,926 core cycles
   * - ``signoff run ... --only lock,design,bench -j 4``
     - 21.3 s (bench 19.7 s)
     - 21.3 s (bench 20.0 s)

Not checked
-----------

The equivalence arguments come from reading the RTL, and no proof finished
for any of them. The only spec-legal way to show mutants 3, 8 and 102 is a
run in test mode that pulses ``rst_core_n`` with ``clk_core`` stopped. No
bench has such a run, and the functional model does not describe test mode.
