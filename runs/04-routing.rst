Routing and finishing
=====================

The clock tree database of runs/03-clock-trees.rst (commit c323052) was
routed and finished by ``make flow-grt``, ``make flow-route`` and
``make flow-final``. Signals use Metal1 to Metal5; the grid stays on Metal1,
Metal5 over the SRAMs and TopMetal1, and nothing is drawn on TopMetal2.

Global routing
--------------

Placement saw no overflow before the tree, but the trees and the hold cells
add about 3,000 cells, and the first global route with the placement's layer
derating (Metal2 0.65, Metal4 and Metal5 0.15) ended with a few gcells one
vertical track short, all in one spot of the compensation unit's
multipliers near (560, 612) um::

   [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

The whole die uses only about 15% of the routing resources, so the spot is
local, and the cells there fill 65% of their area. We gave the router a
little more of the vertical layers than the placer planned with, in
``flow/before_global_route.tcl`` (Metal2 0.60, Metal4 and Metal5 0.10), and
let it take up to 100 rounds of congestion repair. The first route then ends
clean, and the placement is unchanged:

====================================  =====================  =====================
                                      Placement's derating   Router's own derating
====================================  =====================  =====================
Overflow after the first route        5 edges                0
Overflow after repair's reroute       3 edges (1 track       1 edge (1 track each,
                                      each, free tracks)     free tracks)
Global route wire (m)                 5.15                   4.60
WNS at global routing (ns)            +0.19                  +0.47
====================================  =====================  =====================

The first column is the netlist synthesized before the units' latest area
changes (about 84,000 cells), the second that of c323052, so wire and slack
compare only roughly. On the earlier netlist the router's derating alone
already brought the first route to 0 overflow. The one edge after repair lies over the derated capacity only, with
free tracks under it.

Detailed routing and finishing
------------------------------

Detailed routing converged in its first repair pass, and the antenna repair
inserted diodes for 82 nets, after which the router and the antenna check
found nothing::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO ANT-0002] Found 0 net violations.

==============================  ====================================
Router violations               0
Antenna violations              0 (82 nets repaired)
Detailed route wire             3.38 m (Metal2 0.85, Metal3 1.20,
                                Metal4 0.70, Metal5 0.52 m)
Vias                            584,747
Cells, fill aside               84,006, of which 1,184 hold cells
Cell area, fill aside           1,138,647 um2
Utilization with the SRAMs      46%
==============================  ====================================

Fill uses the plain cells ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only. The
GDS comes from the flow's merge. On this kit the merge writes every pin shape
on its pin datatype (2) and on the drawing datatype (0) as well, so that all
pin metal is seen by the DRC deck and no copy between datatypes is needed.
``build/flow/final`` holds the DEF (written from the final database by
``write_def``), the GDS and the netlist that sign-off reads.

.. image:: images/04-routing.png
   :width: 100%

Open
----

* Metal fill of the routing layers (density rules) was not run. The sign-off
  DRC does not read the density rules unless asked.
* The stricter antenna deck for the SRAMs' edges was not needed: the kit's
  SRAM views carry antenna values, so the flow's antenna check covers nets
  that cross their edges.
* The flow's own static drop analysis after routing shows a collapse to
  0.58 V along single Metal1 rails between two straps of a column at
  x = 3,290 to 3,440 um, although the rails and their via stacks are in the
  DEF. Sign-off's drop analysis is the one taken (runs/05-first-signoff.rst).
