Derivative SP: the line memories' write-data power
==================================================

The derivative's line memories take 6.39 mW on the workload in
``sp_second`` (internal + switching, ``scripts/power_breakdown.py``),
0.78 of release 1.1's 8.18 mW, where the plan budgets 0.70 (finding D5).
D5's figure counts only the accesses: 1.5 a step against 3, at 68.9 pJ a
read and 80.0 pJ a write against 48.3 and 58.9 pJ. This record finds the
rest in the memories' write-data pins.

Cause
-----

The kit's Liberty models charge every toggle of an ``A_DIN`` pin, whether
the memory is enabled or not: 0.226 pJ rising and 0.103 pJ falling on the
512x64 memory, 0.118 and 0.050 pJ on the two-port 1024x32 one. In
``rtl/tnr_line_buffers_sp.sv`` the four memories of a set share one write
word, ``{cur_bottom, cur_pair_low}`` (``ref`` alike), and ``cur_bottom``
changes at every step, so the newer half of each memory's ``A_DIN`` toggles
at every step and the older half at every pair, on all four memories,
while only one of them is written once a pair. In the sign-off run's
activity, the newer half's bits toggle about 40 million times a second and
the older half's about 20 million.

Measurement
-----------

``scripts/line_memory_din.tcl`` reads a sign-off run's routed layout,
typical extraction and workload activity, and gives the eight line
memories' power with the activity as measured and with the ``A_DIN`` pins'
toggle density changed. It was run on the sign-off folders of
``sp_second`` and ``release_11``, one thread each:

.. code-block:: text

   RUN=build/signoff/tnr_sp openroad -no_init -exit -threads 1 scripts/line_memory_din.tcl
   line memories: 8, DIN pins: 512
   measured mW 6.354
   din_quiet mW 4.707
   pair_rate mW 5.797
   own_writes mW 4.979

   RUN=build/signoff/tnr openroad -no_init -exit -threads 1 scripts/line_memory_din.tcl   (release_11)
   line memories: 8, DIN pins: 512
   measured mW 8.163
   din_quiet mW 7.600

(The script's sum is internal power plus the switching of the memories'
own outputs; ``power_breakdown.py`` gives 6.39 and 8.18 mW for the same
memories.) The write-data pins take 1.647 mW in the derivative and 0.563 mW
in release 1.1. Without them the line memories would stand at 4.707 mW
against 7.600, a ratio of 0.62, under the budget: the access energy alone
falls as D5 expected and more. The pin energy per toggle is about twice
release 1.1's, and the pins toggle more: in the two runs' activity the
``A_DIN`` pins of one ``cur`` memory toggle 1.02 and 0.69 thousand million
times a second, and of one ``ref`` memory 1.48 and 1.00 thousand million
(sum over the pins). That takes the ratio to 0.78.

Run with ``RUN`` naming a folder without a layout, the script stops with
``ORD-0007 ... final.odb does not exist`` and exit status 1.

What would meet the budget
--------------------------

Two write schemes were estimated by changing only the pins' toggle density
(the logic that would drive them is not in the estimate):

.. list-table::
   :header-rows: 1

   * - Scheme
     - Line memories (mW)
     - Against release 1.1 (8.163 mW)
   * - as built
     - 6.354
     - 0.78
   * - ``pair_rate``: the newer pixel of the pair registered at the odd
       step beside ``cur_pair_low``, so the shared word changes once a pair
       (24 + 32 more flops on the odd-step clock)
     - 5.797
     - 0.71
   * - ``own_writes``: as ``pair_rate``, and each memory's ``A_DIN`` held
       between its own writes (gated per memory)
     - 4.979
     - 0.61
   * - no toggle at all (floor)
     - 4.707
     - 0.58

Neither scheme was in the RTL of ``sp_second``, ``release_12a`` or
``release_12b``. The derivative's power, 43.19 mW in ``sp_second``, is
within the limit of 47.6 mW either way.

The scheme taken: write data gated per memory
---------------------------------------------

``rtl/tnr_line_buffers_sp.sv`` now gives each memory the pair ANDed with its
own write gate (``pair_ready`` and the row's phase), open from the odd step
that completes a pair to the even step that writes it, and zero otherwise.
It needs no register: the gate and the pair are registers already, and
between a pair's two steps neither changes. A written memory's pins go from
zero to the pair and back, so the scheme toggles about twice as many bits as
``own_writes`` would, with 448 AND gates instead of 448 more flops.

``scripts/line_memory_toggles.sh`` counts the write-data toggles of every
single-port memory in the locked bench's workload case (``scripts/din_count.sv``
bound into ``tnr_sram_1p``). Run on the RTL before and after the change:

.. code-block:: text

   memory     as built (2da0251)          gated
              rises    falls              rises   falls
   lb_cur_0   156,791  156,767            68,240  68,240
   lb_ref_0   228,912  228,878            92,512  92,512
   (lb_cur_1..3 and lb_ref_1..3 alike)
   line memories: 3,085,392 toggles       1,286,082 toggles (0.417)

The as-built count of one ``cur`` memory, 313,558 toggles in the
workload's 308.5 us, is the 1.02 thousand million a second of the sign-off
run's activity above. Scaling the write-data pins' 1.647 mW by 0.417 gives
0.69 mW, and the line memories about 4.707 + 0.69 = 5.39 mW, 0.66 of
release 1.1's 8.163 mW. That is an estimate from RTL toggles and the
typical Liberty energies, without the AND gates' own power.

Measured in ``release_12h`` (commit ``2531165``, ``runs/release_12h.rst``)
with the same script on that run's sign-off folder:

.. code-block:: text

   line memories: 8, DIN pins: 512
   measured mW 5.394
   din_quiet mW 4.707

5.394 mW is 0.661 of release 1.1's 8.163 mW, under the budget of 0.70; the
write-data pins take 0.687 mW. The nets from the AND gates to the pins
switch 0.41 mW more than the shared nets did (the unit's logic: 0.66 mW of
switching against 0.26 mW in ``release_12b``), which the AND gates' scheme
costs outside the memories.

The script fails when the bench does not build, when the workload case does
not pass, or when fewer than eight line memories report; with the pair's
even half replaced by the odd one in ``lb_cur_0``'s write data it stopped
with ``m_wb_tdata expected f31932ff actual f31c3309`` and
``line_memory_toggles: FAIL, the workload case did not pass``, exit status 1.
With the gate taken off ``ref_write_data`` the unit's assertion stopped the
bench at 15,265 ns: ``buffer 0 write data toggles with no write pending``.
