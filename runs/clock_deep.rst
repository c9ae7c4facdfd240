Tree stage with the INIT mend: deep clock gates and the macro margin
=================================================================

The input ports' INIT mend (``96ff9d5``) changes the netlist slightly, and
with it the placement. Three candidates of the tree were built from that
placement in scratch checkouts at four threads (``make cts``, then ``make
global-route``), and ``release_111``'s own tree and global-route databases
were reported again with ``flow/stage_report.tcl`` for comparison. No
candidate was routed in detail; the release run ``release_111_init`` is the
first routed layout of the chosen one.

The cause
---------

With the tree of ``release_111`` (``flow/cts.tcl`` at ``30462ad``) the new
placement padded every group to 3.490 ns at slow, against 3.361 ns in
``release_111``. A listing of every group before padding (a scratch line in
``flow/cts.tcl``, not committed) gave the reason::

  u_regfile/g_channel[1].g_segment[1].u_stage_b  mean 3.490  clk 2.208  tap input 1.065  515 um from the west tap
  u_regfile/g_channel[1].g_segment[0].u_stage_b  mean 3.481  clk 2.208  tap input 1.065  515 um
  u_regfile/g_channel[3].g_segment[0].u_stage_b  mean 3.426  clk 2.077  tap input 1.065  517 um
  u_regfile/g_channel[3].g_segment[1].u_stage_b  mean 3.421  clk 2.077  tap input 1.065  507 um
  u_regfile/g_channel[2].g_segment[3].u_stage_b  mean 3.066  clk 2.214  tap input 1.065  716 um
  u_regfile/u_gate_active                        mean 2.899  (on the trunk, 2,110 registers)

Four stage gates placed beside their enable logic in band 1 took their
clock 1.1 ns behind the west tap's input, and their registers lay 0.35 to
0.42 ns behind every other group's.

The fix
-------

``flow/cts.tcl`` (``770aae9``) moves a gate inside a tap's tree onto its
tap's input when its group lies over the macro floor (latest macro clock
pin plus the margin), as a gate of over 64 registers hangs there, and
removes tree buffers left without a load. The same four gates moved. The
margin goes from 1.0 to 0.9 ns, since the routed layout reads the lead 0.39
to 0.45 ns above this stage (release 1.1: 1.073 and 1.525 ns,
``release_111``: 1.119 and 1.504 ns).

.. list-table::
   :header-rows: 1

   * - Candidate
     - Target (ns)
     - Tree mean, slow (ns)
     - Lead (ns)
     - Hold buffers
     - Global route mean (ns)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``release_111``
     - 3.361
     - 3.380
     - 1.119
     -
     - 3.163
     - -0.114
     - -0.189
   * - previous tree
     - 3.490
     - 3.508
     - 1.150
     - 1,853
     -
     -
     -
   * - deep gates, margin 1.0
     - 3.181
     - 3.195
     - 1.036
     - 1,779
     - 3.074
     - +0.028
     - -0.167
   * - deep gates, margin 0.9
     - 3.081
     - 3.075
     - 0.917
     - 1,663
     - 2.974
     - -0.188
     - -0.120

Global route had no overflow in either candidate. ``release_111`` went
from 3.163 ns at global route to 3.053 ns in the flow's final report and
3.151 ns by the sign-off command, so margin 1.0 would have left the
sign-off figure near 3.06 ns, over the 3.0 ns aim. Margin 0.9 was kept. Its
worst setup path at global route is ``s_ref_tvalid`` into
``u_stream_in/u_ref_buffer/in_ready`` (-0.19 ns, two endpoints, TNS -0.277
ns), which the repair rounds on the extracted layout take on.

Not checked here: the candidates' power, and the routed lead, which only
the release run gives.
