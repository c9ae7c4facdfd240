Derivative flow with the mended input ports
===========================================

Commit ``c413664``, a clean clone with no ``build/``, the derivative built
to its routed and filled database at fourteen threads::

  make -j3 sp-route NUM_CORES=14

and judged on part of the sign-off command only::

  signoff run signoff/tnr_sp.toml -j 14 --only parasitics,corners,slack,clocks,electrical

This is the first layout of the derivative with the input ports' start-beat
rule (``1b850fc``). It is not a release run: the bench, power, IR drop, DRC,
LVS, revision B and the own checks were not run.

Result
------

The flow reached its final database in 38 minutes with no global-route
overflow. Its last round read::

  routed: setup WNS 0.437 ns (slow), hold WNS 0.050 ns (fast), 0.141 ns (slow)
  slew on the extraction: 0 nets over 0.8 ns, 0 split, 0 drivers sized up, 0 left

The sign-off command's checks::

  PASS  slack        setup +0.437 ns (func, slow), hold +0.050 ns (fast)
  PASS  electrical   worst data slew 0.488 ns at slow (limit 0.595), worst load 60.32 fF (limit 64)
  FAIL  clocks       15 of 16 items passed
          fail port_skew/func/slow_1p08V_125C/clk_core: 0.52016 ns (at most 0.5), u_stream_in/u_pix_buffer/second_data[25]$_DFFE_PP_/CLK at 3.377, mean 2.856; 2 of 365 port registers over

The register mean is 2.856 ns at slow by the sign-off command (2.784 ns in
the flow's report; ``release_12i``: 2.958 and 2.883), so it meets the plan's
aim, but the ``s_pix`` buffer's second place now reaches its clock 0.520 ns
after the mean, where ``release_12i``'s worst port register was 0.437 ns
late. At typical and fast the same register reads 0.324 and 0.224 ns.
Clock-pin slew is 116.4 ps at typical.

Not done
--------

The late register was not traced through its tree. ``release_12i`` was built
at seven threads and this run at fourteen, so the two placements differ in
more than the RTL. The derivative stays unreleased, with this miss open.
