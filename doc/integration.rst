psoct_engine integration notes
==============================

``psoct_engine`` is handed to chip integration as a hardened block: a
4,286.40 x 1,077.30 um strip in IHP SG13G2 that is placed between the FFT
block to the north and the scan converter to the south. Its signals are routed
on Metal1 to Metal5, its supply pins are TopMetal1 straps over the whole block,
and TopMetal2 is left to the top. The ports and registers are described in
*psoct_engine interface* (interface.rst), and the clocking and floorplan in
*psoct_engine specification* (specification.rst). These notes cover what the
top needs to place the block, feed it and time against its views.

Views
-----

``make views`` writes every view into ``build/views/`` from the flow's final
database, which it copies first, so that all views come from one layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``psoct_engine.gds``
     - the flow's final GDS, with fill cells and without metal fill
   * - ``psoct_engine.lef``
     - abstract: pins on their layers, real shapes within 2 um of the edge,
       Metal1 to Metal5 closed inside, TopMetal1 closed between the straps
   * - ``psoct_engine_slow.lib``, ``psoct_engine_fast.lib``
     - timing models at 1.08 V, 125 C and 1.32 V, -40 C, from the routed
       layout with extracted parasitics
   * - ``psoct_engine.v``
     - final netlist, without fill and decap cells
   * - ``psoct_engine_slow.spef``, ``psoct_engine_fast.spef``
     - extracted parasitics, for flat timing with ``read_spef -path``
   * - ``psoct_engine.sdc``
     - the functional constraints that the block was closed against
   * - ``psoct_engine.pins``
     - our pin order of each edge, for the neighbours (see below)

The kit has one set of extraction rules. The slow SPEF states its
capacitance 12% high and the fast one 12% low, through its ``*C_UNIT`` line,
which is the spread that our sign-off timing takes for the two corners. Before
extraction the via resistances are set back to the technology LEF's values,
because the flow's wire settings leave a tenth of them in the database.

Outline and pins
----------------

Every signal pin is 0.2 um wide and 1.0 um deep, and lies on the die edge.
In the abstract, no obstruction comes within 0.6 um of a pin (the largest
spacing of Metal3 and Metal4), so the top's wires can land on the whole pin.
The pin's own wire inside the block is part of the obstruction beyond that.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch
     - Span along the edge
   * - north
     - input stream (``s_axis_*``), 76 pins
     - Metal4
     - 2.4 um
     - x = 24.0 to 204.0 um
   * - south
     - output stream (``m_axis_*``), 45 pins
     - Metal4
     - 2.4 um
     - x = 4,157.28 to 4,262.88 um
   * - west
     - clocks, resets, AXI4-Lite and test ports, 132 pins
     - Metal3
     - 2.1 um
     - y = 375.06 to 650.16 um
   * - east
     - none
     -
     -
     -

The pin centres stand on the block's own routing grid
(``flow/make_tracks.tcl``), 0.48 um in x and 0.42 um in y, counted from its
lower left corner. The top must use the same track pitches on Metal3 and Metal4 and place
the block on a point of that grid (for example at x = 96.0 um,
y = 151.2 um), so that every pin falls on a track.

The input stream sits at the west end of the north edge, above the demux
buffer's gap, and the output stream at the east end of the south edge, next to
egress. ``clk`` is at y = 551.88 um, the middle of the west edge's band, with
``s_axil_aclk`` 2.1 um below it.

Pin order file
~~~~~~~~~~~~~~

``psoct_engine.pins`` is plain text and is written by ``scripts/pin_order.py``
from the routed DEF. A line ``die W H`` gives the outline in um. Each edge
starts with a line ``edge EDGE ORDER``, and the north and south edges are
listed west to east, the west edge south to north. Every following line holds
one pin: its name, its group, its layer, the centre of the pin along the edge
in um (x on the north and south edges, y on the west edge, from the die's
south-west corner) and its width in um. The last section, ``straps``, lists
the supply straps west to east in the same columns. For example::

   edge north west_to_east
   s_axis_tready          input_stream   Metal4       24.000  0.200
   s_axis_tvalid          input_stream   Metal4       26.400  0.200
   s_axis_tuser[0]        input_stream   Metal4       28.800  0.200

The FFT block can order its stream pins along its south edge to match, and
the scan converter its pins along its north edge. The script fails, and
writes no file, when a pin lies on another edge than its group's, when a pin
lies among another group's pins, or when a stream group leaves its half of
the edge. ``make check-pins-case`` shows it rejecting a bad DEF
(``tests/cases/pins_bad.def``).

Supply and top layers
---------------------

The block's VDD and VSS pins are 28 and 29 TopMetal1 straps, 2.2 um wide and
running the full height of the block. VDD straps stand at
x = 117.24 + 151.2 n um (n = 0 to 27) and VSS straps at
x = 41.64 + 151.2 n um (n = 0 to 28). The top joins them from its TopMetal2 grid with a macro grid that
only adds vias (``add_pdn_connect`` between TopMetal2 and TopMetal1), and
feeds each strap at least at its north and south ends, as the block's grid was
sized in ``flow/pdn.tcl``. TopMetal2 is free over the whole block, and the
abstract obstructs TopMetal1 only between the straps, a spacing of 1.64 um
away from each.

The block was closed against a static drop of 3% of the supply on each rail,
counted from the strap ends (``ir_drop_pct`` in the sign-off limits). The
drops of the two levels add, so the chip's budget must hold the block's 3%
plus the top's own drop from the bumps to the strap ends. The grid sizing in
``flow/pdn.tcl`` expects about 0.4% inside the block, which leaves most of
the 3% unused, but only the 3% is promised.

Clocks
------

``clk`` runs at 120 MHz (8.333 ns) and ``s_axil_aclk`` at 60 MHz
(16.666 ns). The top's clock generator divides ``s_axil_aclk`` from ``clk``,
and both must reach the block's pins with their rising edges aligned, because
the two clocks are timed as one synchronous pair with no clock groups and the
register file's transfers are single-cycle paths. Inside the block, the
``s_axil_aclk`` tree is delayed at its root to match the ``clk`` tree at the
registers that trade data between them, so aligned edges at the pins give
aligned edges at those registers.

The ``clk`` tree spans the whole strip, so both clocks reach the block's
registers long after the pins. The timing models carry this insertion delay
in two ways. Every arc to or from a register already contains it, and each
clock pin has ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs that
give the earliest and latest register. On the signed-off layout of
runs/06-signoff-pass.rst, at the smallest input transition, these are:

==================  ================  ================
Clock pin           Slow (ns)         Fast (ns)
==================  ================  ================
``clk``             2.592 to 2.821    1.128 to 1.223
``s_axil_aclk``     2.671 to 2.696    1.147 to 1.163
==================  ================  ================

The top's clock tree must treat the block's clock pins as sinks with this
insertion delay and reach them that much earlier than its own registers.
OpenSTA takes the insertion delay off the arcs while clocks are ideal, which
gives the same picture as a balanced tree. With propagated clocks and a tree
that ignores it, hold at the block's inputs misses by up to 2.0 ns at the
slow corner and 0.9 ns at the fast corner (``make views-check``).

The models are written one corner at a time, from the functional constraints
without their ``set_driving_cell`` lines, so that the fast model has its own
clock-to-output delays and no arc counts the port driver twice. They carry no
on-chip variation derates, so the top applies its own to them as to any cell.

Port budgets
------------

The block was closed against these budgets. Each counts from the mean clock
arrival at the block's registers, which ``psoct_engine.sdc`` names as the
``-reference_pin`` of every port delay. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside the block (max)
   * - Input stream, from the FFT block
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid`` in,
       ``s_axis_tready`` out
     - ``clk``
     - 3.75 ns
   * - Output stream, to the scan converter
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid`` out, ``m_axis_tready`` in
     - ``clk``
     - 3.3 ns
   * - AXI4-Lite
     - ``s_axil_*`` channels
     - ``s_axil_aclk``
     - 9.2 ns
   * - Scan, chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2.0 ns
   * - Scan, chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``s_axil_aclk``
     - 2.0 ns

For example, a bin of the input stream may arrive at the north pins up to
3.75 ns after the clock edge at the block's registers, and the FFT block's
register that launches it sees the same edge if the top balances the trees.
Every input was driven by an ``sg13g2_buf_4``, and every output loaded with
10 fF, except the AXI4-Lite outputs, which were loaded with 20 fF for the
longer route to the interconnect.

``psoct_engine.sdc`` is the project's ``constraints/func.sdc`` with the
registers that count as the mean arrival written out as pin names, and with
the clocks propagated. It reads in any timer without our helper scripts, and
timing the netlist with it and the SPEF alone gives the layout's own slack.

Resets
------

``rst_n`` resets the ``clk`` domain and ``s_axil_aresetn`` the register file.
Both are active low and asynchronous at the pins, and each is synchronized
inside by three flip-flops of its own clock, so the top need not time their
release. Inside, each raw reset reaches only the first stage of its
synchronizer, within 8.0 ns of the pin. The minimum lengths (4 ``clk``
cycles for ``rst_n``, 4 ``s_axil_aclk`` cycles for ``s_axil_aresetn``) and
what each reset clears are in *psoct_engine interface*, section Resets.

Test ports
----------

``scan_en`` and ``test_mode`` must be held at 0 in functional use, and the
views are written with both at 0. In scan shift both are 1 and both clocks
run in phase at 25 MHz. ``scan_in[i]`` to ``scan_out[i]`` is chain i, for
8 chains. Chains 0 to 6 hold the ``clk`` registers and chain 7 the register
file's ``s_axil_aclk`` registers. ``test_mode`` bypasses the reset
synchronizers, so in shift each raw reset reaches every register of its
domain.

Checks of the views
-------------------

``make views-check`` places the abstract in a small top in OpenROAD, joins
its straps from a TopMetal2 grid and routes a pin on each edge. On the layout
of runs/06-signoff-pass.rst the grid lands 504 vias on the VDD straps and 522 on
the VSS straps, and the five nets route with no router marker. It then reads
the LEF and each Liberty model, one corner a session, in a small top with
registers on both clocks, and times every path through six of the block's
ports. Last, it times the netlist, SPEF and ``psoct_engine.sdc`` alone in
OpenSTA.

==========================================  =========  =========
Check                                       Slow (ns)  Fast (ns)
==========================================  =========  =========
Block alone, worst setup slack              +0.265     +3.528
Block alone, worst hold slack               +0.200     +0.027
Small top, ideal clocks, worst setup slack  +4.465     +6.680
Small top, ideal clocks, worst hold slack   +0.518     +0.187
==========================================  =========  =========

The small top's registers launch straight into the pins, so its setup slack
shows the room left for the top's wires and the neighbours' logic.

Rebuilding the views
--------------------

``make views`` rebuilds every file above from the committed scripts, once the
flow's final database exists, and ``make views-check`` runs the checks. The
targets are in ``flow/views.mk``, and the router's own abstract options in
``tools/views.mk``. Metal fill, a typical-corner model and views for scan
shift are not part of the hand-off yet.
