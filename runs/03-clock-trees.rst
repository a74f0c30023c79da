Clock trees and their repair
============================

The netlist of commit c323052 (72,781 cells without buffers and ties, 6,448
flip-flops) was placed as before and taken through the clock tree stage by
``make flow-cts``, then reported by ``make flow-clock-report``. Latencies are
the mean of early and late arrival at the register clock pins, macros and
clock gates left out, with placement parasitics.

Trees
-----

``clk`` enters at the middle of the west edge and reaches 6,211 sinks over
the whole strip: 7 SRAMs, 4 clock gates and the flip-flops. The tree is built
in clusters of 8 sinks, the kit's fanout limit, with at most 200 um between
tree cells and a skew bound of 0.15 ns. It comes out 38 levels deep, because
the trunk has to cross 4.4 mm::

   [INFO CTS-0010]  Clock net "clk" has 6211 sinks.
   [INFO CTS-0901]  Latency 2768.4 - 2865.4 ps, skew 97.0 ps, largest slew at a register 102.2 ps, wire 143190 um
   [INFO CTS-0901]  Latency 932.1 - 939.9 ps, skew 7.8 ps, largest slew at a register 52.5 ps, wire 6375 um

The SRAM clock pins are ordinary sinks of this tree, and the tree balances
them with the flip-flops: they are clocked 0.035 ns (slow) and 0.032 ns (fast)
ahead of the flip-flops' mean. The read paths keep 0.52 ns of slack at the
slow corner, so we left them on the tree rather than hang them on a branch
of their own.

The ``s_axil_aclk`` tree serves the 244 flip-flops of the register file and
its reset synchronizer at the west edge, and a plain tree there is about
1.9 ns shorter than ``clk`` at the registers that trade data with it. The
hook ``flow/after_clock_tree.tcl`` therefore measures both clocks at those
registers once the trees are built, and puts delay cells at the
``s_axil_aclk`` root until the two agree to within 0.06 ns at the slow corner.
The delay cells scale with the corners as the buffer tree does (2.3 between
slow and fast), so the fast corner follows::

   [INFO FLW-0941] s_axil_aclk arrives 1.899 ns before clk at the crossings (slow)
   [INFO FLW-0942] 4 delay cells at the s_axil_aclk root, -0.039 ns left (slow), 0.020 ns (fast)

The hook then reads the constraints again with propagated clocks, so that the
port budgets count from the mean arrival, buffers every port that meets logic
directly, repairs setup and hold under the functional constraints, and
repairs hold once more under the shift constraints, where the paths from
``scan_in`` are timed.

Before and after the root delay
-------------------------------

Both columns are the same placement and tree, with the same repair. The first
has no delay at the ``s_axil_aclk`` root.

==========================================  ================  ================
                                            No root delay     Root delay
==========================================  ================  ================
``clk`` latency, slow / fast (ns)           2.824 / 1.282     2.824 / 1.282
``clk`` skew, slow / fast (ns)              0.067 / 0.070     0.067 / 0.071
``s_axil_aclk`` latency, slow / fast (ns)   0.936 / 0.419     2.898 / 1.263
``s_axil_aclk`` skew, slow / fast (ns)      0.008 / 0.013     0.008 / 0.014
Crossing registers, clk less s_axil_aclk    1.899 / 0.855     -0.062 / 0.012
(slow / fast, ns)
Hold cells in all                           1,264             732
Hold cells on the crossings                 574               1
==========================================  ================  ================

Port registers lie within 0.040 ns (``clk``) and 0.006 ns (``s_axil_aclk``) of
their clock's mean arrival at both corners. The remaining hold cells sit at the
SRAM inputs (a hold time of 0.39 ns at the fast corner against a 0.1 ns
margin) and behind the input ports, whose minimum delay is 0 against the mean
arrival.

After routing, with global-route parasitics, the ``clk`` skew grows to
0.26 ns at the slow corner, and the crossing registers see ``s_axil_aclk``
0.14 ns (slow) and 0.03 ns (fast) later than ``clk``. Repair at global routing
added 452 hold cells, 60 of them on the crossings.

.. image:: images/03-clock-trees.png
   :width: 100%

The picture shows the routed clock nets alone.

Open
----

* The tree was judged with placement and global-route parasitics. The
  extracted figures at each corner come from the sign-off run
  (runs/05-first-signoff.rst).
* The skew bound of 0.15 ns is fully taken by the router's reserve for
  routing; a looser bound was not tried.
