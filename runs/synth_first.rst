First synthesis and the choice of NOISE_SEGMENTS
================================================

The whole design was synthesized with the flow's settings (hierarchical,
``ABC_AREA = 1``, slow library) at ``NOISE_SEGMENTS`` 16 and then at 8. Counts
are Yosys's ``synth_stat.txt`` hierarchy counts, with submodules, standard
cells only.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 16
     - Cells at 8
   * - ``u_regfile`` (ring node 591, staging, active copies)
     - 14,136
     - 6,522
   * - ``u_motion.u_noise`` (noise model)
     - 8,642
     - 6,045
   * - ``u_motion`` without the noise model
     - 2,293
     - 2,269
   * - ``u_labeler`` (union engine 322)
     - 4,388
     - 4,365
   * - ``u_resolve``
     - 2,823
     - 2,814
   * - ``u_filter``
     - 2,832
     - 2,832
   * - ``u_lines``
     - 1,037
     - 1,037
   * - ``u_frame_control``
     - 638
     - 638
   * - buffers, input and output buffers, reset synchronizers and top
     - remainder
     - remainder
   * - whole design
     - 45,661
     - 32,674
   * - without buffers and tie cells
     - 43,311
     - 30,854

The register file holds every noise-model segment twice, as staging and as
the active copy, and the noise model selects among all segments of two
channels per lane, so these two units scale with the segment count. At 16
segments the design is 40% above the planned 31,000 logic cells; at 8 it is
0.5% below. Each segment between 8 and 16 costs about 1,560 cells, so 8 is
the value in the accepted range that comes nearest, and the RTL default and
the model are set to it. The register map keeps its channel stride of 64
words; segment addresses at 8 and above answer with error code 3.

At 8 segments the flip-flop count is 7,586, and the eleven bench runs were
regenerated from the model and pass cycle for cycle.
