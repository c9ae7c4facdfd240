Clock fixes after the full trunk run
====================================

The full run of ``7375c96`` (``trunk_full``) left one class open, the
clocks: clock-pin slew of 299.5 ps at typical on 13 pins, and two port
registers 0.686 ns after the register mean at slow. Three changes follow
from its causes. Each was judged at the stage that shows it; none has been
through a full run yet.

Taps' own registers (``tree_direct``, ``3f6e2a5``)
--------------------------------------------------

Where a tap's tree also holds clock gates, the tree builder hangs the
tap's own registers on a buffer of their own (``clkbuf_regs_*``). The
balance padded the tap for its latest gate, so the 25 registers of the
west tap stayed at 1.82 ns at slow in the routed design, 1.7 ns before
the mean. That buffer is now a group inside the tap's tree and is padded
like a gate. ``make cts`` on the frozen placement (six threads):

::

  before:  slow west register latency min 1.887 mean 1.897 max 1.904 ns, 25 registers
  after:   slow west_regs register latency min 3.695 mean 3.706 max 3.713 ns, 25 registers

Every register then lies within 3.316 to 3.878 ns (a spread of 0.56 ns),
and the tree stage takes 1,214 hold buffers against 1,285.

Far clock loads (``far_loads``, ``c3c7013``)
--------------------------------------------

The slow clock pins are register-file staging flops whose clock gate has
registers on both sides of macro ``lb_ref_0``. The builder drives some of
them from 500 um away across the macro. On placement parasitics the tree
stage read at most 141 ps of clock-pin slew, the routed design 299.5 ps. Every register
or gate more than 300 um from its tree buffer now gets a
``sg13g2_buf_4`` beside it, shared by up to six such loads within 60 um,
before the balance. A first try at 200 um, counting buffer loads too,
added 942 buffers, raised the balance target from 3.58 to 4.61 ns and
took 2,344 hold buffers, and was dropped. At 300 um, registers and gates
only:

::

  232 buffers for far clock loads
  pass 1: target 3.577 ns
  [INFO RSZ-0032] Inserted 1338 hold buffers.

The detailed route before antenna repair (``5_2_route``, four threads),
read by ``signoff run -D final=5_2_route --only parasitics,clocks``:

::

  fail slew/func/typ_1p20V_25C: 156.87 ps (at most 150),
       u_regfile/g_channel[0].g_segment[6].u_stage_b/data_out[3]$_DFF_PN0_/CLK; 2 of 7586 pins over
  fail port_skew/func/slow_1p08V_125C/clk_core: 0.70233 ns (at most 0.5),
       u_regfile/g_channel[0].g_segment[3].u_stage_b/data_out[12]$_DFF_PN0_/CLK at 4.317, mean 3.615; 1 of 366 port registers over

So the slew fell from 299.5 ps on 13 pins to 156.9 ps on 2. Two pins
remain just over the limit; a lower distance was not tried.

Chain ends (``chain_ends``, ``87f3459``)
----------------------------------------

The port register over the bound in both runs is the last register of
scan chain 3, a staging flop late in its gate's tree. Chains were cut
from a serpentine over the placement, so four of the eight core chains
ended inside the register file. Each chain now ends on a register clocked
straight from the port wherever it holds one. With the three changes
(``make cts``, six threads), the chain ends' clock arrival against the
register mean at slow, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Chain
     - ``7375c96``
     - ``87f3459``
   * - 2
     - staging flop, +0.144 ns
     - ``u_stream_in`` register, +0.180 ns
   * - 3
     - staging flop, +0.366 ns
     - ``u_labeler`` register, +0.086 ns
   * - 4
     - staging flop, +0.280 ns
     - the same staging flop, +0.233 ns (no ungated register in the chain)
   * - 5
     - staging flop, +0.275 ns
     - ``u_regfile/frames[14]``, +0.321 ns

The other chain ends lie at +0.147 to +0.228 ns. In ``trunk_full`` the
worst chain end grew from +0.366 ns at the tree stage to +0.686 ns after
routing, so the tree stage's figures understate the routed ones; whether
chain 5's end stays under 0.5 ns after routing is not known. The scan
flush of the placed netlist passes (2,629 bits over 9 chains).
