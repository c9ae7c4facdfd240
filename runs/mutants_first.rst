First mutant draw and coverage
==============================

``signoff run signoff/tnr.toml --only mutants,coverage`` on commit ``27adea2``
(``NOISE_SEGMENTS`` 16 at that commit) passed both checks: 99.4% of lines and
97.7% of branches covered, 26 of 30 mutants caught over all modules and 17 of
20 in control logic, with one mutant in each draw proved equivalent and
replaced. CI repeats the draw at every landing.

The seven survivors are listed here as weaknesses of the bench. None has a
better test yet. The reasons below come from reading the code and the cases;
none was proved or simulated.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``tnr_regfile.sv:272`` ``blend_weight`` active copy never reset
     - Every case commits tables before its first frame, so the active reset
       values are only seen by a frame that runs without a commit, which is a
       1920 x 1280 frame (1.2 million cycles) after reset.
   * - ``tnr_filter.sv:103`` ``blend_valid`` never reset
     - The stage is loaded by the first step before its value is used.
   * - ``tnr_stage_register.sv:23`` bit 7 of a noise segment 8 register stuck at 1
     - Segment 8 exists only at 16 segments; the cases program and use
       segments 1 to 5 only.
   * - ``tnr_resolve.sv:248`` bit 4 of ``mark_entry`` inverted
     - The bit is carried through the mark phase but no case makes a label
       whose root differs only there.
   * - ``tnr_labeler.sv:310`` ``loop_step`` stuck at 1 in ``issue_label``
     - ``issue_label`` is read only in the cycle after it loads, by
       ``wait_label``, so loading it in other cycles changes nothing; the
       mutant looks equivalent, but the proof did not finish on this design.
   * - ``tnr_motion.sv:124`` ``difference_valid`` never reset
     - As for ``blend_valid``.
   * - ``tnr_sram_1p.sv:18`` ``~write`` stuck at 1 in the ghost-mask read enable
     - An extra read during a write cycle of the ghost mask changes no output.
