Floorplan and placement of the first full netlist
=================================================

The netlist of ``make synth`` at commit e4d71b9 (83,974 cells, 6,626
flip-flops) was taken through the floorplan, scan insertion and placement by
``make flow-place flow-timing flow-image check-floorplan``. Timing is at the
slow corner with ideal clocks, placement parasitics, scan flip-flops, 5% OCV
and the constraints' uncertainty.

Outline
-------

``make flow-outline`` sizes the core from the netlist, with every flip-flop
counted as its scan twin, at 46% utilization over cells and SRAMs and a 4:1
aspect ratio.

==========================  ==========================
Standard cells with scan    1,158,387 um2
Seven SRAMs                 1,050,717 um2
Core                        4,384.80 x 1,096.20 um
Die                         4,392.48 x 1,103.76 um
Starting utilization        46.0%
==========================  ==========================

The SRAM rows stand flush with the north and south core edges, 10 um apart.
``u_demux_buf`` starts at x = 226.56 um, behind the 76 input stream pins, and
the history columns start at x = 1,593.60 and 2,388.48 um in both rows. The
output stream pins end 20 um from the east edge, and the west pins are
centred on the band between the rows with ``clk`` in the middle.

Decisions
---------

Left to the placer, the SRAM read registers were pulled toward their loads,
up to 1,030 um from their A_DOUT pins. They are now placed in the two rows
outside each SRAM's halo, under their pins, and held there through global
placement (``flow/sram_registers.tcl``).

A density of 0.55 spread the arithmetic units thinly. Three densities were
placed on a netlist of the working RTL from shortly before (85,042 cells), and
each placement was routed globally without a clock tree to see the overflow:

=======  ===========  ===========  ===============  ====================
Density  Placed WNS   Placed TNS   Global route     Overflow (gcell
         (ns)         (ns)         wire (m)         edges)
=======  ===========  ===========  ===============  ====================
0.55     -0.574       -23.2        5.41             0
0.65     -0.119       -0.27        5.22             13
0.70     +0.104       0            5.13             1
=======  ===========  ===========  ===============  ====================

The overflow at 0.65 and 0.70 sits in single gcells of the compensation unit
and changes from draw to draw, while wire and slack improve steadily, so the
flow now places at 0.70.

Results
-------

=============================  ========================================
Placed WNS / TNS (slow)        -0.096 ns / -0.895 ns, 11 endpoints
Target WNS                     -0.42 ns
Cells after placement          90,353 (6,642 tie-high and 1,018 tie-low),
                               1,203,069 um2
Utilization after placement    47.1%
Global route before the tree   0 overflow, 4.97 m, Metal2 27.7%
Scan chains                    7 of 911 to 913 on clk, 1 of 244 on s_axil_aclk
Floorplan check                pass
=============================  ========================================

Every failing path is in the depth recursion's loop, logic-bound rather than
wire-bound::

   -0.096 ns  53 cells  813 um  0.036 ns wire
   u_recur.stage_valid[7]$_DFF_PP0_/Q -> u_recur.rotation_w[1]$_DFFE_PP_/D

The SRAM read paths have 0.68 ns of slack, and the longest wire on a path
within 0.3 ns of failing is 1,004 um. The core reset from ``u_core_reset`` to
the depth recursion and egress spans about 4 mm. Here it meets by 0.94 ns,
but it failed by 1.04 ns in one placement at 0.55, so it depends on where the
placer puts the synchronizer.

A static drop estimate on the placed grid (typical corner, activity 0.2,
97.7 mW, fed over all TopMetal1 pins) gave at most 7.5 mV (0.6%) away from the
clock gates. Next to each clock gate it gave up to 86 mV, because before the
tree is built one gate drives its whole gated clock net.

Open
----

* ``signoff run --early`` on the placed DEF fails ``constrained`` on the eight
  ``scan_in`` ports, which have no input delay in the functional constraints,
  so the first scan flip-flop of each chain is an unconstrained endpoint. The
  flow's own check after global placement fails on the same eight.
* It also fails ``sdc``: no ``[[timing.port]]`` gives ``scan_out`` an output
  budget in ``func``, and the configuration has no ``shift`` mode yet.
* The SRAM views limit A_DOUT to 6.4e-14 pF, which the flow reads as 0.064 pF.
  Sign-off reads the kit's views and will need the pins under
  ``[[timing.macro_pin]]``.
* The reset distribution should not rest on the synchronizer's place: a
  register stage per unit would bound it.
* Not run: clock tree, routing and the fast corner.
