psoct_engine integration notes
==============================

``psoct_engine`` is handed to chip integration as a hardened block: a
4,286.40 x 1,077.30 um strip in IHP SG13G2 (3,843.84 x 960.12 um for the
compact derivative of release 3.0, and 4,821.12 x 1,213.38 um for the
deep-range derivative ``psoct_engine_deep`` of release 4.0) that is placed between the FFT
block to the north and the scan converter to the south, with the AXI4-Lite
interconnect and the clocks arriving from the west. Its signals are
routed on Metal1 to Metal5, its supply pins are TopMetal1 straps over the
whole block, and TopMetal2 is left to the top. The ports and registers are
described in *psoct_engine interface*, and the clocking and floorplan in
*psoct_engine specification*. These notes cover what the top needs to place
the block, feed it, fill it and time against its views.

The figures below come from the views of release 4.1, written by ``make
views`` on the build of its clean ``make signoff`` (run R10 of the run record
*Release 4.1: the line start's CTRL sample and the clock pins' skew*), unless
another release is named. The density table comes from the views of the run
record *Sign-off of the frozen RTL* (commit fed94d9). Those of releases 1.1 to
2.0 differ by at most 0.5 point (Metal1 25.27% in release 2.0 against
25.00%, Metal5 6.34% against 6.40%), and no rule changes side.

Release 4.1
-----------

Release 4.1 rebuilds the three products with a repair of the line start's
``CTRL`` sample and a margin for skew between the two clock pins. For the
top it changes the following.

* A line now takes ``CTRL`` as it stands in the cycle after the port takes
  its start bin, however long the bin waits inside the block (*psoct_engine
  interface*, section Where requests meet). Software that writes ``CTRL``
  while the output is held no longer changes or drops a line that has
  started.
* The two clock pins may be up to 0.15 ns apart either way (section Clocks,
  with the skew that each layout takes). The top balances them as one pair,
  not each to its own row of the insertion-delay table.
* Every layout is new: the GDS, netlist and every view change, while the
  outlines, the pins and their shapes, the pin order files and the supply
  straps stay as they were (``make check-pins-release`` for each layout).

==========================================  =====================  =====================  =====================
Figure                                      Release 2.2's          Compact                Deep-range
==========================================  =====================  =====================  =====================
Power, sustained workload, typical          78.40 mW, 65.3 mA      78.11 mW, 65.1 mA      83.80 mW, 69.8 mA
Static drop, every strap fed at both ends   0.50% (6.0 mV)         0.43% (5.2 mV)         0.54% (6.5 mV)
``clk`` insertion delay, slow               0.568 to 2.428 ns      0.931 to 2.158 ns      0.822 to 2.516 ns
``clk`` insertion delay, fast               0.280 to 1.099 ns      0.428 to 0.948 ns      0.365 to 1.094 ns
``s_axil_aclk`` insertion delay, slow       2.436 to 2.497 ns      2.125 to 2.168 ns      2.591 to 2.655 ns
``s_axil_aclk`` insertion delay, fast       1.051 to 1.075 ns      0.864 to 0.899 ns      1.063 to 1.100 ns
SRAM clock lead, slow                       1.24 to 1.79 ns        0.96 to 1.10 ns        1.46 and 1.29 ns
Worst port setup through the models, slow   +0.747 ns (input)      +0.716 ns              +0.788 ns
                                                                   (``m_axis_tready``)    (``m_axis_tready``)
Worst port hold through the models, fast    +0.123 ns (AXI4)       +0.099 ns (AXI4)       +0.111 ns (AXI4)
Models against the block, every port path   within 15 ps           within 5 ps            within 11 ps
==========================================  =====================  =====================  =====================

The earliest ``clk`` arrival of each layout is an SRAM's clock pin, which
leads the registers on purpose. The deep-range derivative's 1024x64 SRAMs
stay on the plain tree, and only its two calibration rows lead.

Release 4.0: deep-range derivative
----------------------------------

Release 4.0 adds a third product of the 150 MHz grade, the deep-range
derivative (``psoct_engine_150_deep``), for A-lines of 2,048 bins. It is a
cell of its own, ``psoct_engine_deep``, with the same ports, clocks and port
budgets as ``psoct_engine``, so a chip can hold either block or both. What a
top sees of the line length is listed in *psoct_engine interface*, section
Deep-range derivative. The figures come from its views and sign-off run in
run R9 of the run record *Release 4.0: the deep-range derivative*.

* The outline is 4,821.12 x 1,213.38 um (5.85 mm2), a 4:1 strip placed
  between the same neighbours. Its views (GDS, LEF, slow and fast Liberty,
  netlist, SPEF, SDC and pin-order files, all under the cell name
  ``psoct_engine_deep``) come from ``make views LAYOUT=deep`` in
  ``build/deep/views``.
* The pins keep release 1.2's sides and order: the input stream at x 24.0 to
  204.0 um on the north edge, the output stream at x 4,692.0 to 4,797.6 um on
  the south edge, and the west pins at y 443.1 to 718.2 um (``clk`` at
  606.9 um). There are 32 TopMetal1 straps of each supply
  (``tests/cases/pins_deep.tsv`` lists every shape).
* The block draws 85.36 mW on the sustained workload (typical corner),
  71.1 mA from the supply, and the static drop is 0.62% (7.4 mV) with every
  strap fed at both ends.
* The clock insertion delay, from which the port budgets count, is 2.339 ns
  at the slow corner (1.076 ns fast). The models' earliest ``clk`` arrival is
  0.708 ns (slow), at a sink clocked ahead of the registers' 2.116 ns, so
  the top's tree must treat the clock pin as a sink with that spread.
* Through its models the worst port slacks at the slow corner are +0.462 ns
  on ``m_axis_tready``, +0.857 ns on the input stream and +1.110 ns on the
  output stream. At the fast corner the worst hold is +0.113 ns on the
  AXI4-Lite inputs. The models stay within 10 ps of the block at every port
  path.

Release 3.0: compact derivative
-------------------------------

Release 3.0 adds a second product of the 150 MHz grade, the compact
derivative (``psoct_engine_150_compact``): release 2.2's netlist, function,
register map, clocks and port budgets in a smaller strip. Release 2.2's
layout stays a product of its own, now signed off at the grade's limits as
well. For a top that takes the derivative, the following changes. The
figures come from its views and sign-off run in run R6 of
the run record *Release 3.0: the compact derivative*.

* The outline is 3,843.84 x 960.12 um (3.69 mm2, 79.9% of release 2.2's
  die), a 4:1 strip placed between the same neighbours. Its views (GDS, LEF,
  slow and fast Liberty, netlist, SPEF, SDC and pin-order files) are its own,
  from ``make views LAYOUT=compact`` in ``build/compact/views``.
* The pins keep release 1.2's sides and order, so the neighbours' pin-order
  files list the same pins in the same order, but their positions follow the
  outline: the input stream stays at x 24.00 to 204.00 um on the north edge,
  the output stream moves 442.56 um west to x 3,714.72 to 3,820.32 um on the
  south edge, and the west pins move 58.8 um down to y 316.26 to 591.36 um
  (``clk`` at 480.06 um). The supply straps keep their pitch, 25 of VDD and
  26 of VSS (``tests/cases/pins_compact.tsv`` lists every
  shape).
* The block draws 78.23 mW on the sustained workload (typical corner), 65.2
  mA from the supply, and the static drop is 0.44% (5.3 mV) with every strap
  fed at both ends.
* The clock insertion delay is 2.52 ns at the slow corner (the budgets'
  reference), and the SRAMs' clock pins lead the registers by 1.28 to 1.79
  ns, so the models' earliest ``clk`` arrival is an SRAM's, 0.68 ns slow.
* Through its models the worst port slacks at the slow corner are +0.628 ns
  on ``m_axis_tready`` (+0.294 ns for release 2.2), +0.878 ns on the input
  stream and +0.963 ns on the output stream. At the fast corner the worst
  hold is +0.104 ns on the AXI4-Lite inputs. The models stay within 7 ps of
  the block at every port path.

Release 2.2
-----------

Release 2.2 has release 2.1's function and register map, in a new layout
with lower power. For the top it changes the following.

* ``CTRL.AXIS_NEGATE`` is a plain register on ``s_axil_aclk``, so the
  two-cycle exception of release 2.1 is gone, and so is the need to mask a
  spare flip-flop in at-speed scan capture.
* The layout is new: the GDS, netlist and every view change, while the
  outline, the pins and their shapes, the pin order files and the supply
  straps stay those of release 1.2 (``make check-pins-release``).
* The block draws 79.16 mW on the sustained workload (typical corner), 66.0
  mA from the supply, and the static drop is 0.49% (5.9 mV).
* The clock insertion delay is 2.21 ns at the slow corner (2.31 ns in
  release 2.1), and the SRAMs' clock pins lead the registers by 1.10 to
  1.21 ns, so the models' earliest clock arrival (``min_clock_tree_path`` of
  ``clk``) is an SRAM's, 0.84 ns slow and 0.43 ns fast. The registers on the
  port paths lie within 98 ps of the mean arrival.
* Through the new models the worst port slacks at the slow corner are
  +0.294 ns on ``m_axis_tready`` (+0.737 ns in release 2.1), into the output
  FIFO's fill count through the port's buffer tree, +1.011 ns on the input
  stream and +1.013 ns on the output stream. At the fast corner the worst
  hold is +0.112 ns on the AXI4-Lite inputs. The models stay within 9 ps of
  the block at every port path.

Release 2.1
-----------

Release 2.1 is a metal-only ECO on the release 2.0 layout that adds
``CTRL.AXIS_NEGATE`` (bit 24, see *psoct_engine interface*). For the top it
changes the following.

* Software gets the new field. At 0, its reset value, the block behaves as
  release 2.0, and in releases up to 2.0 the bit reads 0.
* Metal1 to Metal4 and Via1 to Via3 are new masks. Every base layer, Via4,
  Metal5, TopVia1 and TopMetal1 are release 2.0's, from a layer-by-layer XOR
  of the two GDS files (``make eco-masks``). The block draws nothing on
  TopVia2 or TopMetal2.
* The outline, the pins and their shapes, the pin order and the supply
  straps are unchanged (sign-off ``frozen`` and ``make check-pins-release``).
* The views are re-delivered from the ECO's database. Their port slacks
  match release 2.0's within a few picoseconds (worst +0.737 ns on
  ``m_axis_tready``, slow, setup), and the clock insertion delays are
  unchanged. Their SPEF files are now sign-off's own parasitics (see Views):
  the SPEF of release 2.0's views and of the first release 2.1 views carried
  about 8% more capacitance a net, and a flat timing run with them gave the
  block -0.023 ns (release 2.0) and -0.024 ns (release 2.1) of setup slack at
  the slow corner inside, on ``u_recur.corrected1[7]``, where sign-off gives
  +0.038 and +0.037 ns. Take the views of release 2.1 from this release's
  commit. The block's constraints gain ``constraints/axis_negate.sdc``: a
  two-cycle path from ``s_axil_aclk`` into ``spare_1_south_flop``, which holds
  the field. It holds only while ``s_axil_aclk`` runs at half of ``clk`` with
  aligned rising edges.
* The power on the sustained workload is 81.06 mW (81.01 mW before).
* In at-speed scan capture, ``spare_1_south_flop`` must be masked, or the two
  clocks pulsed in their functional ratio.

Release 2.0
-----------

Release 2.0 is the same block at 150 MHz, with the function and register map
of release 1.2. For the top it changes the following.

* ``clk`` runs at 150 MHz (6.666 ns) and ``s_axil_aclk`` at 75 MHz
  (13.332 ns), still divided from ``clk`` with aligned rising edges.
* The clock insertion delay falls from about 3.1 ns to 2.31 ns at the slow
  corner (1.03 ns fast), because the ``clk`` tree now has fewer levels. The
  SRAMs' clock pins are fed from higher in the tree and lead the registers by
  1.22 to 1.42 ns at the slow corner, so the models' earliest clock arrival
  (``min_clock_tree_path`` of ``clk``) is an SRAM's, 0.76 ns slow and 0.38 ns
  fast. The registers on the port paths lie within 85 ps of the mean arrival.
* The port budgets stay in nanoseconds, so the port slacks shrink with the
  period: through the new models the worst are +0.733 ns on ``m_axis_tready``,
  +0.774 ns on the output stream and +1.017 ns on the input stream (slow
  corner, setup).
* The block draws 81.0 mW on the sustained workload (typical corner), 67.5 mA
  from the supply. The busiest straps, near x = 2,840 to 3,070 um, carry about
  3.4 mA each, at most 1.8 mA at one end, and the east end's straps under
  0.5 mA. The static drop is 0.48% (5.8 mV) with every strap fed at both ends.
* The outline, the pins, their shapes and the supply straps are those of
  release 1.2, which ``make check-pins-release`` shows against a list written
  from release 1.2's routed DEF (``tests/cases/pins_release_1.2.tsv``). The
  pin order files are unchanged.

A top built on the release 1.2 views must be timed again with these, and its
clock tree built for the new insertion delay.

Release 1.2
-----------

Release 1.2 is a functional ECO on the release 1.1 layout. For the top, the
register map gains ``CTRL.UNIFORMITY_MIN`` (bits 23:16, reset 0, see
*psoct_engine interface*), which masks the retardation and axis of pixels
below the threshold. At 0 the block behaves as release 1.1, so software
that never writes the field sees no change. The pins, their shapes, the pin
order files, the outline and the supply straps are unchanged, which the
ECO's sign-off run checks against release 1.1's routed DEF (0 changes). The
views are delivered again from the ECO database because the netlist, the
parasitics and the timing models change. Against release 1.1 the port
slacks through the models move by up to 44 ps (the AXI4-Lite outputs at the
slow corner, +6.209 ns then), and the clock insertion range of
``s_axil_aclk`` widened by about 45 ps at the slow corner, so a top built on
the release 1.1 views had to be timed again with those of release 1.2.

Views
-----

``make views`` writes every view into ``build/views/`` from the flow's final
database, which it copies first, so that all views come from one layout.
The views of releases 2.0 and 2.1 are rebuilt from commit c0d6e54, and those
of release 1.2 from its commit, b484568, with ``make eco-views``.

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
   * - ``psoct_engine_north.pins``, ``psoct_engine_south.pins``,
       ``psoct_engine_west.pins``
     - our pin order along each edge, one file for each neighbour (see below)

The kit has one set of extraction rules. The slow SPEF states its
capacitance 12% high and the fast one 12% low, through its ``*C_UNIT`` line,
which is the spread that our sign-off timing takes for the two corners. The
parasitics are extracted by OpenROAD from the views' DEF in a fresh database
with the technology LEF's via resistances, as sign-off extracts them
(``flow/views_extract.tcl``). On the views of run R2 of release 2.1 both SPEF
files equal the sign-off run's, line for line but the date and program lines,
and the netlist timed with them gives sign-off's worst slacks: +0.037 ns
setup at the slow corner and +0.104 ns hold at the fast corner. Until then
the SPEF was extracted in the flow's own database, with the same rules, and
came out with about 8% more capacitance a net (median), 0.06 ns worse on the
block's worst path.

Outline and pins
----------------

Every signal pin is 0.2 um wide and 1.0 um deep, and lies on the die edge.
In the abstract, no obstruction comes within 0.6 um of a pin (the largest
spacing of Metal3 and Metal4), so the top's wires can land on the whole pin.
The pin's own wire inside the block is part of the obstruction beyond that.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Layer
     - Pitch
     - Span along the edge
   * - north
     - FFT block
     - input stream (``s_axis_*``), 76 pins
     - Metal4
     - 2.4 um
     - x = 24.00 to 204.00 um
   * - south
     - scan converter
     - output stream (``m_axis_*``), 45 pins
     - Metal4
     - 2.4 um
     - x = 4,157.28 to 4,262.88 um
   * - west
     - AXI4-Lite interconnect, clocks, resets, test
     - clocks, resets, AXI4-Lite and test ports, 132 pins
     - Metal3
     - 2.1 um
     - y = 375.06 to 650.16 um
   * - east
     - none
     - none
     -
     -
     -

The pin centres stand on the block's own routing grid
(``flow/make_tracks.tcl``), 0.48 um in x and 0.42 um in y, counted from its
lower left corner. The top must use the same track pitches on Metal3 and
Metal4 and place the block on a point of that grid (for example at
x = 96.0 um, y = 151.2 um), so that every pin falls on a track.

The input stream sits at the west end of the north edge, above the demux
buffer's gap, and the output stream at the east end of the south edge, next to
egress. On the west edge the clocks and resets are in the middle of the band,
with ``clk`` at y = 538.86 um, ``s_axil_aclk`` and ``s_axil_aresetn`` below
it and ``rst_n`` above it, each 2.1 um from the next. The AXI4-Lite write
channels lie below them, the read channels above, and the scan and test ports
at the south end of the band.

The neighbours need not keep a wide channel. In the views check the FFT and
scan converter stand-ins sit 10.08 um from the block, with a pin facing each
of ours, and every one of the 253 signal pins routes straight across.
Abutment with no channel was not tried.

Pin order files
~~~~~~~~~~~~~~~

``scripts/pin_order.py`` writes one plain text file for each neighbour from
the routed DEF. Each begins with a line ``die W H``, giving the outline in um,
and a line ``edge EDGE AXIS POSITION ORDER``, giving the edge's coordinate.
The north and south edges are listed west to east, the west edge south to
north. Every following line holds one pin: its name, its interface, its
direction as seen from the block, its layer, its centre along the edge in um
(x on the north and south edges, y on the west edge, from the block's
south-west corner) and its width in um. For example, from
``psoct_engine_north.pins``::

   die 4286.400 1077.300
   edge north y 1077.300 west_to_east
   s_axis_tready          input_stream   output    Metal4       24.000  0.200
   s_axis_tvalid          input_stream   input     Metal4       26.400  0.200
   s_axis_tuser[0]        input_stream   input     Metal4       28.800  0.200

The FFT block can order its stream pins along its south edge to match, the
scan converter its pins along its north edge, and the interconnect its
channel's wires along the west edge. The script fails, and writes no file,
when a pin lies on another edge than its group's, when a pin lies among
another group's pins, when a stream group leaves its half of the edge, or when
a pin has no direction. ``make check-pins-case`` shows it rejecting a bad DEF
(``tests/cases/pins_bad.def``) for those faults.

Supply and top layers
---------------------

The block's VDD and VSS pins are 28 and 29 TopMetal1 straps, 2.2 um wide and
running the full height of the block. VDD straps stand at
x = 117.24 + 151.2 n um (n = 0 to 27) and VSS straps at
x = 41.64 + 151.2 n um (n = 0 to 28), so a strap of one net lies every
75.6 um. TopMetal2 is free over the whole block, and the abstract obstructs
TopMetal1 only between the straps, a spacing of 1.64 um away from each.

The top joins the straps from its TopMetal2 grid with a macro grid that only
adds vias (``add_pdn_connect`` between TopMetal2 and TopMetal1). In the views
check a TopMetal2 grid of 4 um stripes every 60 um lands 504 vias on the VDD
straps and 522 on the VSS straps.

The block was closed against a static drop of 3% of the supply on each rail,
counted from the strap ends (``ir_drop_pct`` in the sign-off limits). The
sign-off run of release 2.0 fed every strap at its north and south ends and
measured 0.48% (5.8 mV) on the worse rail, at 81.0 mW on the sustained
workload (typical corner). Release 1.2 measured 0.39% at 62.0 mW. The top must feed every strap at least at both
ends, or more often along it, and its own drop from the bumps to the straps
comes on top of the block's. The chip's budget must therefore hold the
block's 3% plus the top's share. Only the 3% is promised, not the 0.48%.

Clocks
------

``clk`` runs at 150 MHz (6.666 ns) and ``s_axil_aclk`` at 75 MHz
(13.332 ns), 120 and 60 MHz in releases 1.0 to 1.2. The top's clock
generator divides ``s_axil_aclk`` from ``clk``. The two clocks are timed as
one synchronous pair with no clock groups, and the register file's transfers
are single-cycle paths, so the rising edges must reach the block's two clock
pins together. Inside the block, the ``s_axil_aclk`` tree is delayed at its
root to match the ``clk`` tree at the registers that trade data between
them, so aligned edges at the pins give aligned edges at those registers.

From release 4.1 the two pins may be up to 0.15 ns apart, either way, at
every corner. The constraints give the transfers between the two clocks an
inter-clock uncertainty 0.15 ns above each clock's own, and sign-off closed
them with it (section Clocking and resets of *psoct_engine specification*
derives the figure). The hand-off models have no path between the two
clocks, so the top cannot check these transfers. ``make views-check``
reports the skew that they take in each layout, the 0.15 ns plus the slack
that sign-off left, from the block's timing through its views (run R10). A
later ``s_axil_aclk`` pin takes from the hold of the transfers into the
register file (``s_axil_rdata``) and from the setup of those out of it, and
an earlier one the reverse.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``s_axil_aclk`` later than ``clk``, slow / fast
     - ``s_axil_aclk`` earlier than ``clk``, slow / fast
   * - release 2.2's (``psoct_engine_150``)
     - 0.686 / 0.288 ns
     - 1.189 / 0.393 ns
   * - compact derivative
     - 0.435 / 0.288 ns
     - 1.316 / 0.457 ns
   * - deep-range derivative
     - 0.452 / 0.311 ns
     - 1.347 / 0.452 ns

The ``clk`` tree spans the whole strip, so both clocks reach the block's
registers long after the pins. The timing models carry this insertion delay
in two ways. Every arc to or from a register already contains it, and each
clock pin has ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs that
give the earliest and latest register, at the smallest input transition
(release 2.2's layout in release 4.1):

==================  ================  ================
Clock pin           Slow (ns)         Fast (ns)
==================  ================  ================
``clk``             0.568 to 2.428    0.280 to 1.099
``s_axil_aclk``     2.436 to 2.497    1.051 to 1.075
==================  ================  ================

The earliest ``clk`` sink is an SRAM's clock pin, which leads the registers
on purpose (see *psoct_engine specification*, section 150 MHz grade). The
registers themselves lie within the tree's skew of 0.23 ns below the latest
arrival.

The top's clock tree must treat the block's two clock pins as one pair of
sinks with the insertion delay of ``clk``, drive them with aligned edges
within the skew above, and reach them that much earlier than the
neighbours' registers. It must not balance each pin to its own row of the
table. The latest ``s_axil_aclk`` register is 69 ps later than the latest
``clk`` register at the slow corner and 24 ps earlier at the fast corner, so
a tree that followed the table pin by pin would put that much skew between
the pins and spend the allowance above for nothing. The block's own timing
already contains the difference. A top that feeds
the block's clock pins together with the neighbours' registers launches into
the block an insertion delay early. Hold at the inputs would then miss by
about that delay less the hold slack in the table of the views check, about
1.8 ns at the slow corner and 0.8 ns at the fast corner. The clock gates of
release 1.1 put every gated register one gate and a subtree further from the
pin (about 0.4 ns more at the slow corner than release 1.0), and release
2.0's tree with fewer levels took about 0.8 ns off again.

The models are written one corner at a time, from the functional constraints
without their ``set_driving_cell`` lines, so that the fast model has its own
clock-to-output delays and no arc counts the port driver twice. They carry no
on-chip variation derates on their delay arcs. The top must apply the block's
5% derates (0.95 early, 1.05 late) to the model as to any cell, as the views
check does. Without them its setup slack on the outputs comes out too good by
5% of the clock-to-output delay, about 0.24 ns on the output stream at the
slow corner.

Port budgets
------------

The block was closed against these budgets. Each counts from the clock edge
at the block's register nearest the mean clock arrival, which
``psoct_engine.sdc`` names as the ``-reference_pin`` of every port delay
(``u_avg.current_power[12]`` for ``clk``, ``u_regs.write_data[14]`` for
``s_axil_aclk`` in release 2.0). Every minimum delay is 0.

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

The edge that the budgets count from reaches the reference register after the
block's clock pin by these delays (early in hold checks and late in setup
checks, with the 5% derates, from the block's own timing in ``sta``):

==================  ================  ================
Reference           Slow (ns)         Fast (ns)
==================  ================  ================
``clk``             2.171 to 2.399    0.972 to 1.074
``s_axil_aclk``     2.202 to 2.434    0.908 to 1.002
==================  ================  ================

For example, a bin of the input stream may arrive at the north pins up to
3.75 ns after the clock edge at the block's registers. If the top balances
its tree so that the FFT block's launching register sees the same edge as
ours, its clock-to-pin delay may be 3.75 ns. Measured from a clock pin that
the top feeds at the same time as the block's, the FFT block may take
2.399 + 3.75 = 6.149 ns at the slow corner, which is how the stand-ins of the
views check are drawn. Every input was driven by an ``sg13g2_buf_4``, and
every output loaded with 10 fF, except the AXI4-Lite outputs, which were
loaded with 20 fF for the longer route to the interconnect.

``psoct_engine.sdc`` is the project's ``constraints/func.sdc`` with the
reference registers written out as pin names, and with the clocks
propagated. It reads in any timer without our helper scripts, and timing the
netlist with it and the SPEF alone gives the layout's own slack.

Resets
------

``rst_n`` resets the ``clk`` domain and ``s_axil_aresetn`` the register file.
Both are active low and asynchronous at the pins, and each is synchronized
inside by three flip-flops of its own clock, so the top need not time their
release. Inside, each raw reset reaches only the first stage of its
synchronizer, within 8.0 ns of the pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every core unit, the pixels in flight, the open input and output
       lines, the history valid bits and pointer, the credits and the status
       counters
     - ``CTRL``, the calibration memories, the AXI4-Lite port
   * - ``s_axil_aresetn``
     - 4 ``s_axil_aclk`` cycles (8 ``clk`` cycles)
     - ``CTRL``, the staging register and a calibration request in progress
     - the core, the line in progress, the calibration memories

No reset clears the calibration memories, so the top's software must load
them after power-up. *psoct_engine interface*, section Resets, gives the
order in which each reset closes the ports.

Test ports
----------

``scan_en`` and ``test_mode`` must be held at 0 in functional use, and the
views are written with both at 0. In scan shift both are 1 and both clocks
run in phase at 25 MHz. ``scan_in[i]`` to ``scan_out[i]`` is chain i, for
8 chains. Chains 0 to 6 hold the ``clk`` registers (886 to 903 flip-flops
each, chain 3 the longest since the ECO) and chain 7 the register file's 252
``s_axil_aclk`` registers, as the project's own shift check found on the ECO
layout. ``test_mode``
bypasses the reset synchronizers, so in shift each raw reset reaches every
register of its domain. Shift was timed by the sign-off run (setup
+12.428 ns, hold +0.022 ns), and there are no views for the test modes.

Metal fill and density
----------------------

The block's GDS holds fill cells but no metal fill, and the kit's density
rules were not run at sign-off. ``scripts/layer_density.py`` measures every
layer of the GDS with KLayout, over the whole block and in every 800 x 800 um
window inside it, slid in 50 um steps from both the lower left and the upper
right corner (840 windows). It reads the rule values from the kit's KLayout
rule deck, and fails if a layer is over a maximum, which fill cannot mend
(a GDS of solid Metal1 is rejected).
Its global figures equal those of the kit's own density deck
(``run_drc.py --density_only``, run once on the same GDS), and its least
windows equal the deck's worst markers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global (%)
     - Windows (%)
     - Kit's rules
   * - Activ
     - 29.35
     - 24.20 to 33.28
     - AFil.g and AFil.g1: 35 to 55 global; AFil.g2 and AFil.g3: 25 to 65 in a window
   * - GatPoly
     - 20.12
     - 18.53 to 22.18
     - GFil.g: at least 15 global
   * - Metal1
     - 25.00
     - 15.61 to 30.11
     - M1.j and M1.k: 35 to 60 global; M1Fil.h and M1Fil.k: 25 to 75 in a window
   * - Metal2
     - 12.82
     - 2.20 to 16.09
     - M2.j, M2.k, M2Fil.h, M2Fil.k: as Metal1
   * - Metal3
     - 14.91
     - 2.62 to 18.77
     - M3.j, M3.k, M3Fil.h, M3Fil.k: as Metal1
   * - Metal4
     - 14.06
     - 1.64 to 17.54
     - M4.j, M4.k, M4Fil.h, M4Fil.k: as Metal1
   * - Metal5
     - 6.40
     - 0.96 to 8.84
     - M5.j, M5.k, M5Fil.h, M5Fil.k: as Metal1
   * - TopMetal1
     - 2.93
     - 2.75 to 3.02
     - TM1.c and TM1.d: 25 to 70 global

The rules are those of the kit's design rules, sections 5.6 (Activ fill),
5.9 (GatPoly fill), 5.16 to 5.18 (Metal1 to Metal5 and their fill) and 5.22
(TopMetal1), with the values of ihp-sg13g2 0.3.0. The least dense windows of
every metal and of Activ lie at the east end (x = 3,486 um and beyond).

No layer is over a maximum, and every metal layer is under its minimum,
both over the block and in each of its windows. The block is taller than a
window, so windows lie wholly over it, and fill around the block cannot
raise them. The top's fill must therefore be drawn inside the block's
outline, on the merged GDS, since the abstract closes Metal1 to Metal5 over
the whole block. It must bring:

* every 800 um window over the block to at least 25% on each of Metal1 to
  Metal5 (M1Fil.h to M5Fil.h), which is up to 24 points more on Metal5,
  22 to 23 on Metal2 to Metal4 and 9.4 on Metal1, all at the east end;
* the chip to 35% on Metal1 to Metal5 (M1.j to M5.j), to which the block
  brings 6.4% to 25%;
* the chip to 25% on TopMetal1 (TM1.c), for which the 73.4 um gaps between
  the straps can take fill at the kit's 3 um from the straps (TM1Fil.c);
* the chip to 35% on Activ (AFil.g), and the block's east windows from 24.2%
  to 25% (AFil.g2);
* the chip to 25% on TopMetal2 (TM2.c), which the block leaves empty, by the
  top's own grid and fill.

GatPoly needs no fill. Metal fill adds capacitance that the block's SPEF does
not hold, so the top must extract the filled block for its final timing. The
block's own margin at the slow corner is +0.254 ns setup in ``sta`` (release 1.2).

Checks of the views
-------------------

``make views`` checks the abstract as it writes it
(``scripts/abstract_lef.py``). Metal1 to Metal5 must be closed more than
2 um inside the edge, TopMetal1 open over every strap, each strap must run
the full height, and nothing above TopMetal1 may be obstructed. A copy whose
Metal1 obstruction was removed is rejected. ``make views-check`` then runs
five checks on the views in ``build/views/``. On the views of release 2.1
(run R2) all of them passed; the first four passed on those of releases 1.1,
1.2 and 2.0 as well. The fifth is new in release 2.1 and was not run on
release 2.0's views, whose logs give -0.023 ns at the slow corner against
sign-off's +0.038 ns, more than it allows.

* The abstract is placed in a small top between stand-ins of the FFT block
  (north) and the scan converter (south), each 10.08 um away with a pin facing
  every pin of ours on that edge. A TopMetal2 grid is joined to the straps
  (504 vias on VDD, 522 on VSS), and all 253 signal pins are routed, 76 to the
  FFT stand-in, 45 to the scan converter stand-in and 132 to the top's west
  ports, with no router marker.
* The netlist, the SPEF and ``psoct_engine.sdc`` are timed alone in ``sta``,
  one corner a session, which gives the block's own slack on every port path
  and the clock arrival at the reference registers.
* Each model is timed in ``sta`` between stand-ins of the FFT block, the scan
  converter and the AXI4-Lite interconnect, with the block's clock
  uncertainty and derates, and a driving cell on the top's clock ports as in
  the block's own run. Each stand-in is a cell whose outputs launch at the
  block's reference arrival plus the budget, drive like an ``sg13g2_buf_4``,
  and whose inputs capture at the reference arrival less the budget, with the
  block's output loads. The check fails if a port path's slack through the
  models differs from the block's own by more than 50 ps. A fast model timed
  against the slow corner's figures fails it.
* The GDS's density is measured as above.
* The block's worst setup and hold slack of the functional mode, timed alone
  with the views at each corner, must equal the sign-off run's within 2 ps
  (``scripts/views_signoff_match.py``, after ``make signoff``). Its case, the
  slow log of the earlier views (-0.024 ns against +0.037 ns), fails.

Worst slack of the port paths, through the models and in the block's own
timing, on the views of release 2.1 (run R2, ns):

================================  =======  =======  =======  =======
Port paths                        Slow,    Slow,    Fast,    Fast,
                                  models   block    models   block
================================  =======  =======  =======  =======
Input stream in, setup            1.023    1.015    1.992    1.988
Input stream in, hold             0.360    0.363    0.113    0.115
``s_axis_tready`` out, setup      1.691    1.696    2.320    2.323
``s_axis_tready`` out, hold       0.792    0.788    0.248    0.247
Output stream out, setup          0.781    0.785    2.297    2.300
Output stream out, hold           0.750    0.747    0.292    0.290
``m_axis_tready`` in, setup       0.745    0.737    2.124    2.120
``m_axis_tready`` in, hold        0.781    0.783    0.297    0.298
AXI4-Lite in, setup               1.990    1.988    3.117    3.116
AXI4-Lite in, hold                0.329    0.337    0.105    0.105
AXI4-Lite out, setup              2.962    2.962    3.535    3.536
AXI4-Lite out, hold               0.501    0.501    0.173    0.174
================================  =======  =======  =======  =======

The largest difference is 8 ps, so the models stand for the block at its
ports within the 50 ps that the check allows. On the views of releases 1.0
and 1.2 it was 10 ps, on those of releases 1.1 and 2.0 9 ps, and on the
layout of run 06 it was 24 ps, on the hold path of ``m_axis_tready`` at the
slow corner. The block's own worst slack inside, timed with the views alone,
is +0.037 ns setup (slow) and +0.104 ns hold (fast), sign-off's figures.
At 120 MHz (release 1.2) the worst port slacks were +1.298 ns on
``m_axis_tready`` and +2.425 ns on the output stream, at the slow corner.

Rebuilding the views
--------------------

``make views`` rebuilds every file above from the committed scripts, once
``make metal-eco`` has written the ECO's final database, and
``make views-check`` runs the checks. The targets are in
``flow/views.mk``, and the router's own abstract options in
``tools/views.mk``. Together they take about 2.5 minutes on 4 threads
(``VIEWS_THREADS``). A typical-corner model and views for scan shift are not
part of the hand-off.
