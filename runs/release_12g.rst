Release run 1.2, third attempt: a repair round stops on a held clock net
=========================================================================

Commit ``3bf748d`` (the line memories' write data gated per memory,
``runs/sp_din.rst``), a clean clone with no ``build/``, the locked limits
beside the checkout, and the derivative's command::

  make -j3 sp-signoff NUM_CORES=7 SIGNOFF_JOBS=7

The run was started at 18:52 of the machine's clock. A run of the same
command on commit ``2da0251`` (the RTL before the gating), started at 18:44
in another clean clone, was stopped in its first repair round at 19:47
without a verdict, since the gating had replaced its RTL; it decided
nothing and has no figures here.

Flow
----

Synthesis took about a minute, the tree stage ended at 19:03, global route
at 19:12 (no overflow, 51.93% utilization against ``release_12a``'s 51.87%
at the same stage, 4,100 um2 more cells) and detailed route at 19:46 with
no violation. The first repair round read, on the sign-off command's
extraction:

.. code-block:: text

   routed: setup WNS 0.388 ns (slow), hold WNS -0.036 ns (fast), -0.125 ns (slow)
   clock pins: 20 port registers moved (worst 0.718 ns off the mean 2.926 ns before), 0 tree buffers sized up

The second round stopped at 20:11:

.. code-block:: text

   port register u_stream_in/u_ref_buffer/third_data\[21\]$_DFFE_PP_ ...
   [ERROR ODB-0372] Attempt to disconnect iterm u_stream_in/u_ref_buffer/third_data\[21\]$_DFFE_PP_/CLK of dont_touch net clknet_leaf_48_clkbuf_trunk_south_3_clk
   Error: eco.tcl, 100 ODB-0372

Cause
-----

Each repair round moves the clock pin of a port register that lies more
than 0.3 ns from the register mean to a leaf nearer the mean, and then holds
every clock net (``setDoNotTouch``) before its repair. The hold is stored in
the round's database, so the second and third rounds start with every clock
net held, and the first move that they make is refused. No earlier run had
made a move after the first round, so the path had never run.

Fix
---

Commit ``2531165``: before a move, ``flow/eco.tcl`` lifts the hold of the two
nets that change; every clock net is held again before the repair. The
second round was run again by hand on this checkout's ``6_1_eco.odb`` with
the fixed script (output ``6_2_test``, not kept) and made the move that had
stopped it:

.. code-block:: text

   port register u_stream_in/u_ref_buffer/third_data\[21\]$_DFFE_PP_ -0.355 ns off the mean moves to clknet_leaf_46_clkbuf_trunk_south_3_clk (2.651 ns at its buffer)
   clock pins: 1 port registers moved (worst 0.718 ns off the mean 2.926 ns before), 0 tree buffers sized up

It was stopped in its detailed route to free the cores for the next
release run, so this record has no figures of that round.

The changed lines run only when a round moves a pin while the nets are
held, which in release 1.1 would have stopped its flow in the same way; its
rounds after the first move none. The base's repair rounds were run again
on the fixed script to show that its routed database is unchanged
(``runs/release_12h.rst``).
