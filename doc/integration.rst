Karakoram-TNR integration
=========================

``tnr`` is the temporal noise reducer of the camera ISP, built as one flat
hard block in IHP SG13G2 with fourteen SRAM macros. Its die is 3,450.36 x
2,464.56 um with the long edge to the south. The pixel streams leave on the
south edge, the register ring and scan on the north edge, and the clocks and
resets on the west edge. The east edge carries no signal pin. Supply enters on
TopMetal2 straps that run the full width of the die.

Ports, registers and cycle timing are specified in ``doc/interface.rst`` and
the function in ``doc/plan.rst``. Figures from a layout come from the
release run ``release_111_init`` (``runs/release_111_init.rst``), release
1.1.1, which built both revisions from an empty build folder at commit
``770aae9`` and was completed at ``47caea9``, unless a table says
otherwise. Release 1.1.1 differs from release 1.1 (``release_11``, commit
``e6c5bc1``, ``runs/release_11.rst``) in the input ports' start-beat rule
(``doc/interface.rst``, Input buffers), in the clock tree's balance target
and in the ECO rounds; its outline, pins and macro placement are release
1.1's. Release 1.0 is ``release_10`` of
commit ``1a0b79b`` (``runs/release_10.rst``), with the layouts of
``release_full`` (``runs/release_full.rst``).
Figures that rest on the kit's SRAM views (abstract LEF, Liberty models,
black boxes in LVS) are estimates for the macros' insides and are marked so.

Pins
----

Pin order was derived from ``flow/pins.tcl`` and checked against the placed
pins of ``trunk_full``'s routed database (``build/flow/6_final.odb``), read
with OpenROAD and listed by position along each edge. Both give the same
order. The pin script has not changed since, and the floorplan check
(``scripts/check_floorplan.py``) held the routed databases of ``release_full``
and of ``release_111_init``'s base to the same sides and order. Positions are pin centres along the edge, from the die's lower left
corner.

Signal pins on the south and north edges are 0.24 x 0.96 um on Metal2 at a
pitch of 3.84 um. Those on the west edge are 0.96 x 0.24 um on Metal3. Every
pin touches the die edge.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Interface
     - Pins in order
     - Pins
     - First and last (um)
   * - ``s_pix``
     - current pixels from lens shading, AXI4-Stream slave on ``clk_core``
     - ``s_pix_tdata[0]`` to ``[23]``, ``s_pix_tvalid``, ``s_pix_tready``,
       ``s_pix_tlast``, ``s_pix_tuser``
     - 28
     - 28.32 to 132.00
   * - ``s_ref``
     - reference from the frame-buffer read DMA, AXI4-Stream slave on
       ``clk_core``
     - ``s_ref_tdata[0]`` to ``[31]``, ``s_ref_tvalid``, ``s_ref_tready``,
       ``s_ref_tlast``, ``s_ref_tuser``
     - 36
     - 835.68 to 970.08
   * - ``m_wb``
     - write-back to the frame-buffer DMA, AXI4-Stream master on
       ``clk_core``
     - ``m_wb_tdata[0]`` to ``[31]``, ``m_wb_tvalid``, ``m_wb_tready``,
       ``m_wb_tlast``, ``m_wb_tuser``
     - 36
     - 1,657.92 to 1,792.32
   * - ``m_dm``
     - filtered pixels to demosaic, AXI4-Stream master on ``clk_core``
     - ``m_dm_tdata[0]`` to ``[23]``, ``m_dm_tvalid``, ``m_dm_tready``,
       ``m_dm_tlast``, ``m_dm_tuser``
     - 28
     - 2,496.00 to 2,599.68

Each south group is centred under one stream channel of the first macro row.
In the slave groups ``tready`` is the only output, and in the master groups it
is the only input.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Group
     - Interface
     - Pins in order
     - Pins
     - First and last (um)
   * - ``ring_in``
     - packets from the previous ring node, on ``clk_ring``
     - ``ring_in_valid`` (in), ``ring_in_data[0]`` to ``[31]`` (in),
       ``ring_in_ready`` (out)
     - 34
     - 349.44 to 476.16
   * - ``ring_out``
     - packets to the next ring node, on ``clk_ring``
     - ``ring_out_valid`` (out), ``ring_out_data[0]`` to ``[31]`` (out),
       ``ring_out_ready`` (in)
     - 34
     - 480.00 to 606.72
   * - ``scan``
     - test
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[8]`` (in),
       ``scan_out[0]`` to ``[8]`` (out)
     - 20
     - 610.56 to 683.52

The north pins sit over the west ends of macro rows 3 and 4, which hold logic.

.. list-table:: West edge, south to north
   :header-rows: 1

   * - Pin
     - Interface
     - Position (um)
   * - ``rst_core_n``
     - core reset
     - 780.36
   * - ``clk_core``
     - core clock
     - 787.92
   * - ``rst_ring_n``
     - ring reset
     - 2,411.64
   * - ``clk_ring``
     - ring clock
     - 2,419.20

``clk_core`` enters beside band 1, the logic band between macro rows 1 and 2,
where the clock trunk starts. ``clk_ring`` enters beside the north band.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
     - Ports timed on it
   * - ``clk_core``
     - 9.52 ns (105 MHz) in mode ``func``, 40 ns in mode ``shift``
     - 0.29
     - 0.05
     - the four streams, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to
       ``[7]``, ``scan_en``, ``scan_mode``
   * - ``clk_ring``
     - 40 ns (25 MHz)
     - 1.0
     - 0.05
     - the ring, ``scan_in[8]``, ``scan_out[8]``

The two clocks are asynchronous. Every path between them crosses through
synchronizers and is bounded to 9.52 ns inside the block, with no hold check.
Timing uses derates of 5% early and late on cells and nets.

The block's clock trees are built and balanced inside it. In
``release_111_init`` the mean ``clk_core`` arrival at the registers is
2.966 ns after the pin at the slow corner, 1.882 ns at typical and 1.271
ns at fast, and the mean ``clk_ring`` arrival 0.500, 0.314 and 0.205 ns.
The SRAM clock pins run 1.409 ns ahead of the register mean at slow, 0.859
ns at typical and 0.551 ns at fast (flow's extraction, ``make
clock-corners``). The registers on port paths arrive within 0.361, 0.228
and 0.150 ns of the mean at slow, typical and fast (366 registers, bound
0.5 ns), and clock-pin slew reaches 118.7 ps at typical (bound 150 ps). The Liberty views carry the
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Assertion
     - Release
     - Minimum length
   * - ``rst_core_n``
     - ``clk_core``
     - low, asynchronous
     - through a two-flop synchronizer of ``clk_core``
     - 320 ns
   * - ``rst_ring_n``
     - ``clk_ring``
     - low, asynchronous
     - through a two-flop synchronizer of ``clk_ring``
     - 320 ns

The minimum length holds for each reset alone and for both together. After
``rst_core_n`` is released the core clears its memories for 1,028 cycles and
takes its first stream beat 1,029 cycles after the first ``clk_core`` edge
that samples the pin high. Each reset reaches the other domain only through
synchronizers, so either can be applied while the other domain runs. The
wire from each reset pin is bounded to 9.52 ns inside the block.

Port budgets
------------

The specification's budgets (``signoff/tnr.limits.toml``, applied by
``flow/tnr.sdc``) give the time that the logic outside the block takes. For an
input it is the delay from the clock edge to the pin, and for an output the
delay from the pin to the capturing edge. The minimum delay of every port is
0 ns. Every input, the clocks included, is taken as driven by an
``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max (ns)
     - Load (fF)
   * - ``s_pix_*``
     - ``clk_core``
     - 3.33
     - 10
   * - ``s_ref_*``
     - ``clk_core``
     - 4.76
     - 30
   * - ``m_wb_*``
     - ``clk_core``
     - 4.76
     - 30
   * - ``m_dm_*``
     - ``clk_core``
     - 3.81
     - 10
   * - ``ring_*``
     - ``clk_ring``
     - 18.0
     - 20
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - the chain's clock (``scan_en`` and ``scan_mode`` on ``clk_core``)
     - half the clock's period
     - 20

The delays count from the mean clock arrival at the block's registers, not
from the clock pin. The constraints name the register nearest that mean at
every corner as the reference of each port delay. The budgets therefore hold
when the chip clocks the registers at the far end of each stream at the
block's register mean. A chip clock tree balanced that way reaches the
block's clock pins earlier than its own registers by the block's insertion
delay.

The streams take two pixels a cycle within a line and need no horizontal
blanking, but between frames the block needs up to 36,524 cycles (348 us) at
1920 x 1280 from the last beat of a frame to the first beat of the next, plus
``4*D + 6`` cycles for each union request still queued (the specification,
Frame and line timing). At 60 frames a second the camera's lines must
therefore take at most 1,338 cycles (12.74 us) each, leaving 37,360 cycles of
vertical blanking, and the chip's sensor timing is to be checked against it.
Until the block is ready, the camera's beats wait at its source with
``s_pix_tready`` low.

Supply
------

``VDD`` and ``VSS`` are the block's supply pins, TopMetal2 straps 5.0 um wide
that run east to west across the whole die at a pitch of 75.6 um for each net.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centre of the southmost and northmost strap (um)
   * - ``VDD``
     - 32
     - 62.74 to 2,406.34
   * - ``VSS``
     - 33
     - 24.94 to 2,444.14

TopMetal1 straps 2.2 um wide run north to south below them at the same pitch,
and the abstract LEF also lists their ends at the north and south die edges
(2.2 x 1.64 um) as pins of the same nets. The SRAMs' array supply
``VDDARRAY!`` joins ``VDD`` inside the block.

The IR-drop figure assumes the chip's grid meets the block at its west and
east edges only. Each TopMetal2 strap is fed at its two ends, 2.5 um inside
the die (x = 2.5 and x = 3,447.86 um, at the strap's centre line), which is the
least favourable feed that integration can give. These 64 ``VDD`` and 66
``VSS`` feed points are listed in ``signoff/tnr.power.toml``. The largest drop
lies at the middle of a strap, 1.69 mm from either feed.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static IR drop (estimate)
     - Limit
   * - ``VDD``
     - 0.206% of the supply
     - 3%
   * - ``VSS``
     - 0.203% of the supply
     - 3%

The drop is that of ``release_111_init``'s base at 45.32 mW (see Power). The chip's own
drop up to the strap ends adds to these figures.

Keep-outs and halos
-------------------

The block uses every layer from Metal1 to TopMetal2 inside its die. Signals
route on Metal2 to Metal5, the cell rails lie on Metal1, Metal5 straps cross
the SRAMs, and TopMetal1 and TopMetal2 carry the grid. The abstract LEF
obstructs each of these layers over the whole die, so the chip routes nothing
across the block and meets its signal pins at the die edges. The block's
timing counts no chip wire over it. The block's documents set no keep-out
outside its die.

The standard-cell rows start 11.34 um inside the south and north edges, 11.52
um inside the west edge and 11.64 um inside the east edge (``trunk_full``).
Each SRAM carries a halo of 20 um in which no standard cell is placed.
Channels narrower than 300 um between the SRAMs of a row are kept for
routing, though clock and repair buffers may still be placed there.

.. list-table:: SRAM rows, south to north (``trunk_full``)
   :header-rows: 1

   * - Row
     - Instances, west to east
     - Master
     - Orientation
     - y (um)
   * - 1
     - ``lb_cur_0`` to ``lb_cur_3``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - MX
     - 117.18 to 502.55
   * - 2
     - ``lb_ref_0`` to ``lb_ref_3``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - R0
     - 1,073.52 to 1,458.89
   * - 3
     - ``label_row``, ``merge_table``, ``region_stats``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - MX
     - 1,481.76 to 1,867.13
   * - 4
     - ``label_map_0``, ``label_map_1``, ``ghost_mask``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (two),
       ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - R0
     - 2,048.76 to 2,385.22 (``ghost_mask`` to 2,240.10)

Rows 1 and 2 fill the width of the core in four columns. Row 3 leaves the
first column free and row 4 is packed to the east, so the north-west corner
holds logic under the north pins.

Scan
----

Scan uses mux-D flops in nine chains. Each chain holds registers of one clock
and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
     - Registers
   * - 0, 1, 2
     - ``clk_core``
     - ``scan_in[0]`` to ``[2]``
     - ``scan_out[0]`` to ``[2]``
     - 934 each
   * - 3
     - ``clk_core``
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 935
   * - 4, 5, 6
     - ``clk_core``
     - ``scan_in[4]`` to ``[6]``
     - ``scan_out[4]`` to ``[6]``
     - 934 each
   * - 7
     - ``clk_core``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 935
   * - 8
     - ``clk_ring``
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 112

The lengths were read from ``trunk_full``'s routed database by tracing each
chain from its input to its output through the hold delay cells on the scan
path, 7,586 registers in all. They follow from the flow's rule of cutting
each clock's registers into equal chains (``flow/scan.tcl``), so a later run
keeps them while the register count stays. The chain order is written to
``build/flow/scan_chains.def`` by the placement stage.

In shift, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 40 ns.
``scan_en`` selects the scan inputs and holds every clock gate open.
``scan_mode`` takes the internal resets straight from the reset pins,
bypassing their synchronizers. Both are 0 in functional use. In test they
may change only while ``clk_core`` is stopped, or at least four ``clk_core``
periods (38.08 ns) before its next active edge. The scan flush of
``release_111_init``'s routed base netlist shifted 2,629 bits through all nine
chains and compared every scan output.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power on the workload (estimate)
     - 45.32 mW (internal 35.87, switching 9.43, leakage
       0.02; clock network 11.97, SRAMs 14.84)
     - ``release_111_init``, base
   * - Power on the workload, release 1.1 (estimate)
     - 45.36 mW (clock network 11.88)
     - ``clock11_c8`` and ``release_11``, base
   * - Power on the workload, release 1.0 (estimate)
     - 52.94 mW (clock network 19.36)
     - ``release_full``, base

The figure is the sign-off command's power check on the routed netlist with
its extracted parasitics, in mode ``func`` at the typical corner (1.20 V,
25 C) and with ``clk_core`` at 9.52 ns. Activity comes from simulating the
bench case ``workload`` (``tests/cases/workload``) on that netlist, clock pins
included. The case resets both domains at power-up, writes ``FRAME_SIZE``
(128 x 64), ``MIN_REGION`` and part of the noise tables over the ring,
commits them, and then runs six frames of 128 x 64 pixels, 32,403 core cycles
in all. The SRAMs' share comes from the kit's Liberty models, so the figure is
an estimate.

Known functional limits
-----------------------

Two cases were accepted in the design review (rows R13 and R14 of
``doc/design_review.rst``), and the labeling and overflow rules of
``doc/plan.rst`` give their behaviour.

.. list-table::
   :header-rows: 1

   * - Case
     - Effect
     - Seen at the ports
   * - A row that joins many staggered bars (960 of them in the review's
       case) makes union requests faster than the union engine retires them,
       and its 16-entry queue fills.
     - The pair that finds the queue full overflows. From that pair to the
       end of the frame nothing is labeled and every pixel counts as moving,
       so the rest of that frame loses noise reduction. The streams never
       stall.
     - ``STATUS`` bit 2, ``merge_overflow`` (sticky)
   * - A region carries several provisional labels inside one 16 x 16 block.
     - The block's majority vote counts provisional labels, so the region's
       pixels split their votes and another label can win. The block then
       stays out of the ghost mask of the next frame although its region is a
       ghost region.
     - none

A frame also overflows when it needs more than its 1,024 labels, with the
same effect and ``STATUS`` bit 1, ``label_overflow``. The bench cases
``merge_overflow`` and ``merge_patterns`` exercise the queue overflow and the
block vote.

Hand-off views
--------------

``make views`` writes the views of revision A, the base, from its routed
database and GDS into ``build/views``, and ``make views-revb`` those of
revision B from ``build/flow_revb`` into ``build/views_revb``, with the same
file names and the same rules; ``make signoff`` makes both. Each view comes
from the final layout and none by hand. It reruns when
the content of the database, the GDS, the SPEF or the constraints changes,
and its OpenROAD sessions run on two threads. The target fails on a missing,
empty or malformed view, on a Liberty model whose nominal voltage is not its
corner's, and on any warning in a view's session. It ends by listing every
view's SHA-256 checksum in ``SHA256SUMS`` beside the views.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - How it is made
     - What it leaves out
   * - ``tnr.gds``
     - copy of ``build/flow/6_final.gds`` (revision B:
       ``build/flow_revb/6_final.gds``), streamed by KLayout from the final
       DEF with the kit's standard-cell and SRAM GDS
     - Density fill and a seal ring are left out. The fill cells are in it,
       but no shape on a filler layer.
   * - ``tnr.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``, with
       every signal pin, the ``VDD`` and ``VSS`` pins (``USE POWER`` and
       ``USE GROUND``, TopMetal2 straps and TopMetal1 strap ends) and an
       obstruction of the whole die on each layer from Metal1 to TopMetal2
     - Antenna figures of the pins, and any opening in the obstructions,
       which cover the pins as well.
   * - ``tnr.v``
     - ``write_verilog`` without the physical cells ``sg13g2_fill_1``,
       ``_2``, ``_4``, ``_8`` and ``sg13g2_antennanp``. Tie cells, spare
       gates, clock tree, hold buffers and scan stitching stay.
     - Supply connections, fill and antenna diodes.
   * - ``tnr_physical.v``
     - ``write_verilog -include_pwr_gnd``, every instance with its ``VDD``
       and ``VSS`` connections
     - The SRAMs' insides, since they are instances of the kit's masters.
   * - ``tnr_slow_1p08V_125C.lib``, ``tnr_typ_1p20V_25C.lib``,
       ``tnr_fast_1p32V_m40C.lib``
     - ``write_timing_model`` in an OpenROAD session of its own for each
       corner, with that corner's standard-cell and SRAM Liberty files and
       SPEF, the clocks propagated through the routed tree, and mode ``func``
       from a copy of ``flow/tnr.sdc`` without ``set_driving_cell``. It gives
       setup and hold of each input, clock to output as a table over the
       output load, and the clock insertion delay as ``min_clock_tree_path``
       and ``max_clock_tree_path``.
     - Derates are left out, since the chip applies its own. Clock to
       output is given for the latest path only, so hold on the block's
       outputs at the chip is optimistic by the spread between its early and
       late paths. The checks and delays do not follow the input and clock
       slew at the pins. Mode ``shift``, hold on the reset pins and power
       are not modelled.
   * - ``tnr_slow_1p08V_125C.spef``, ``tnr_typ_1p20V_25C.spef``,
       ``tnr_fast_1p32V_m40C.spef``
     - copies of the sign-off command's extraction of ``6_final``
       (``signoff run signoff/tnr.toml --only parasitics``; for revision B
       ``signoff/tnr_eco.toml``), or, for the base, of the folder that
       ``VIEWS_PARASITICS`` names. Net and instance names are those of
       the netlists.
     - Nothing of the block's nets. The slow and fast files hold the
       typical extraction's values under a capacitance unit of 1.12 and
       0.88 pF, with the same resistance.
   * - ``tnr_func.sdc``, ``tnr_shift.sdc``
     - ``write_sdc`` after reading ``flow/tnr.sdc`` with ``TNR_MODE`` set to
       the mode, with the clocks propagated and all three corners' Liberty
       and SPEF loaded, so that each port delay carries its reference
       register
     - The flow's own mode (``TNR_MODE`` unset) is left out. The reference
       registers exist only in the netlists, so the files do not apply to the
       Liberty view.

The SDC views are written by the tool rather than copied, because
``flow/tnr.sdc`` finds the reference register with the sign-off command's
helper script, which only OpenROAD and OpenSTA read. The Liberty models are
written from constraints without ``set_driving_cell`` because
``write_timing_model`` counts the clock port's driving cell into every arc.
A session with several corners loaded gives the fast model the slow
corner's clock to output, which hides hold misses at the chip, so each corner
has a session of its own.

Since ``tnr.lef`` has no antenna figures, a chip-level router and its
antenna check see no gate behind the block's input pins and no diffusion
behind its outputs, and a long chip net into an input can break the
antenna rule in the chip's GDS while the check on the abstract passes.
At the chip, put an ``sg13g2_antennanp`` beside each of the block's
input pins and beside each gate that the block's outputs drive before
global routing, and check the chip's GDS with a deck that sees the joined
nets and counts a diode or driver only from the metal that joins it: the
kit's ``antenna.drc`` counts a diode that only a higher metal joins, and
``scripts/antenna_strict.sh`` generates the strict copy from it. Neither
was done here, since the block has no chip around it. Inside the block the
same holds at the SRAMs, whose LEFs carry a pin's gate area but whose
own pin wire, up to 85 of the ratio limit of 200, ``check_antennas`` does
not count: ``flow/macro_diodes.tcl`` puts a diode beside each SRAM input
and each gate an SRAM output drives; after each detailed route
``flow/macro_antennas.tcl`` adds that pin wire to ``check_antennas``'
ratios of the layers that no diffusion joins, and at 180 or more puts
diodes beside the net's standard-cell inputs and reroutes it; and ``make
signoff`` runs the strict deck on both revisions' GDS (0 markers in run
``release_antenna``).

Revision B
----------

Revision B is the ECO of the labeler. It differs from the base design only in
the labeler's seed rule, under which a pixel above the low threshold inside
last frame's ghost mask also sets its region's seed flag. The ghost-mask bit
already reaches the labeler at the step where the seed flag is formed, so the
change needs two of the 192 spare gates in band 2 and no alignment flops.
Pins, clocks, resets, budgets, supply pins and the set of views are those of
the base design. In ``release_full`` it was built in metal on the base's
routed database: two spare gates of group 0 (``spare_0_o21ai_1``,
``spare_0_and2_1``) were rewired into the seed term, 7 nets rerouted, and no
cell was added, moved or resized. Its timing equals the base's to 1 ps
(setup +0.144 ns, hold +0.047 ns), the new path into ``issue_seed`` has
1.239 ns of setup slack at slow and 0.333 ns of hold slack at fast, and its
DRC, LVS, IR drop, clocks and electrical checks pass. Its sign-off verdict
there was SIGNOFF FAIL, on how its patched bench and RTL were handed to the
sign-off command (``runs/release_full.rst``). With that mended (commit
``1a0b79b``, ``runs/revb_bench.rst``), ``release_10`` gives SIGNOFF PASS for
``signoff/tnr_eco.toml`` on the same layout (``runs/release_10.rst``): its
bench runs every case of revision A and the new case ``mask_seed`` against
the patched model, on RTL and on both netlists, and its netlist is proved
equal to the patched RTL.

For release 1.1 revision B was built again by ``make eco-route`` on the new
base in ``clock11_c8``. It rewired the same three cells, added, moved or
resized none, and ``scripts/eco_count.py`` found the changed cells equal to
the ``[frozen]`` except list. Its verdict there is SIGNOFF PASS, with setup
+0.269 ns and hold +0.006 ns, and 45.36 mW on the workload.

On release 1.1.1's first base (``release_111``) the seed register and its
hold mux lay in band 1, about 1.3 mm from every spare group, and spare group
0 came to 4,409 um of new wire. ``flow/eco_revb.tcl`` then moves both spare
gates beside the hold mux before it rewires them. On the base of
``release_111_init`` the ECO chose spare group 4, 578.0 um of new wire away,
under the 1,000 um bound, so no gate moved: it rewired the group's two
gates and one mux input, 9 nets have new wires, and the verdict is SIGNOFF
PASS with ``eco_cells`` 0, setup +0.227 ns and hold +0.050 ns, 45.32 mW on
the workload, and ``issue_seed`` at +0.495 ns of setup at slow and +0.376
ns of hold at fast.

Derivative SP
-------------

The derivative (``designs/tnr_sp.json``, release 1.2) is the same block with
single-port line memories in a smaller outline. Its ports, interfaces, pin
sides and pin order, clocks, resets, port budgets and scan are those above;
this section gives what differs. Figures come from the derivative's runs
named with them.

.. list-table:: Outline
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Die
     - 3,058.68
     - 2,184.84
     - 6.683
   * - Core
     - 3,036.00
     - 2,162.16
     - 6.564

The pins keep their sizes, layers and the 3.84 um pitch. Their positions
follow the derivative's channels and bands:

.. list-table:: Pin positions, first and last pin centre along the edge (um)
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Release 1.1
     - Derivative
   * - south
     - ``s_pix``
     - 28
     - 28.32 to 132.00
     - 45.12 to 148.80
   * - south
     - ``s_ref``
     - 36
     - 835.68 to 970.08
     - 984.48 to 1,118.88
   * - south
     - ``m_wb``
     - 36
     - 1,657.92 to 1,792.32
     - 1,939.68 to 2,074.08
   * - south
     - ``m_dm``
     - 28
     - 2,496.00 to 2,599.68
     - 2,910.24 to 3,013.92
   * - north
     - ring
     - 68
     - 349.44 to 606.72
     - 103.68 to 360.96
   * - north
     - scan
     - 20
     - 610.56 to 683.52
     - 364.80 to 437.76
   * - west
     - ``rst_core_n``, ``clk_core``
     - 2
     - 780.36, 787.92
     - 769.44, 777.42
   * - west
     - ``rst_ring_n``, ``clk_ring``
     - 2
     - 2,411.64, 2,419.20
     - 2,133.60, 2,141.58

``VDD`` and ``VSS`` are TopMetal2 straps as above, 28 of ``VDD`` (centres
62.74 to 2,103.94 um) and 29 of ``VSS`` (24.94 to 2,141.74 um). The
derivative's IR drop is judged with each strap fed 2.5 um inside the west and
east edges (x = 2.5 and x = 3,056.18 um), the feed points of
``signoff/tnr_sp.power.toml``.

In the derivative's run ``release_12i``, the mean ``clk_core`` arrival at
the registers was 2.958 ns after the pin at the slow corner, 1.865 ns at
typical and 1.251 ns at fast, and the mean ``clk_ring`` arrival 0.666,
0.418 and 0.275 ns (sign-off command). The SRAM clock pins ran 1.554 ns
ahead of the register mean at slow, 0.929 ns at typical and 0.582 ns at
fast (flow's extraction, ``flow/clock_corners.tcl``). Port registers arrived
within 0.437, 0.262 and 0.178 ns of the mean (366 registers), and clock-pin
slew reached 97.8 ps at typical. The static drop on the feed points above
was 0.198% of the supply on ``VDD`` and 0.189% on ``VSS`` at 43.29 mW.

The derivative's hand-off views (``make sp-views``, ``make sp-views-revb``,
into ``build/tnr_sp/views`` and ``build/tnr_sp/views_revb``) come from the
same scripts and have the same file names as release 1.1's; ``make
sp-signoff`` builds both sets. In ``release_12i`` both were written and
passed their checks (12 files each). Each Liberty model is written in an
OpenROAD session of its own corner.
