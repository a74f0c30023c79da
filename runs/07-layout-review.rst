Review of the signed-off layout
===============================

We looked again at the placement picture and the worst paths of
runs/06-signoff-pass.rst, and at three points decided what the next layout
changes. Only the hold margin led to a change of the flow. The trials below
were judged with ``signoff run ... --only slack,electrical`` on each routed
layout, from the synthesized netlist of the frozen RTL.

Hold at the fast corner
-----------------------

Run 06 met hold by +0.022 ns at the fast corner, with the flow's own repair
aiming at +0.100 ns. The worst ends were the data pins of the history
memories, whose hold time is 0.38 ns::

   u_avg.pixel_word[24] -> u_avg.u_hist1.u_macro/A_DIN[24]   0.0223 slack (MET)
   u_avg.pixel_word[22] -> u_avg.u_hist1.u_macro/A_DIN[22]   0.0224 slack (MET)

Raising ``HOLD_SLACK_MARGIN`` to 0.15 ns did not help: the same ends fell to
+0.007 ns. We then timed one of them in the flow's own session, once on the
global-route estimate and once on sign-off's extracted parasitics:

=============================  ===========  ==========
u_hist1 A_DIN[52], fast        Estimate     Extracted
=============================  ===========  ==========
SRAM clock arrival (ns)        1.17         1.24
Data arrival (ns)              1.73         1.64
Hold slack (ns)                +0.17        +0.01
=============================  ===========  ==========

Two causes add up. The platform's wire settings give each via a tenth of the
technology LEF's resistance, and the SRAMs' clock pins sit about thirty
buffers down the strip's tree, so the flow saw their clocks 70 ps early. The
estimate also overstates the load of long data nets, so it saw the data 90 ps
late. The flow now takes the LEF's via resistances in every estimate
(``flow/layer_parasitics.tcl``), and after detailed routing repairs setup and
hold again on the kit's extraction rules (``flow/after_detailed_route.tcl``).
Sign-off takes 12% less capacitance at the fast corner than the nominal
extraction, which was worth about 45 ps on these ends, so the hold margin of
that repair is 0.11 ns.

=================================  ==============  ==============
Layout                             Setup, slow     Hold, fast
=================================  ==============  ==============
Run 06 (margin 0.10)               +0.309          +0.022
Margin 0.15                        +0.116          +0.007
LEF vias, repair after routing     +0.233          +0.026
at 0.06 ns
LEF vias, repair after routing     +0.233          +0.072
at 0.11 ns (kept)
=================================  ==============  ==============

The kept setting added 51 hold buffers after routing, in two rounds, and the
flow's extraction then read +0.111 ns. The release run confirms it on a clean
build (runs/08-release-1.0.rst).

Reset recovery across the strip
-------------------------------

The worst setup path of run 06 was the recovery check from
``u_core_reset.stage3`` to ``u_egress.m_axis_tdata[5]`` at the east end,
+0.309 ns. The core reset reaches about 5,000 registers through a chain of
some 40 buffers that repair built along the strip, 7.35 ns of the 8.33 ns
period. On the kept layout the same path has +0.538 ns and is no longer the
worst (that is ``u_recur.stage_valid[8]`` to ``u_recur.rotation_x[2]``,
+0.233 ns). It stays as it is. A reset that is met at every corner needs no
tree of its own, and the next layout would plan one (the synchronizer's last
stage near the middle of the strip, with a buffered trunk each way) only if
this margin shrank below that of the data paths.

Cell density and the empty east quarter
---------------------------------------

The placer packs the cells at its target density of 0.70 near the memories
and ports that they serve, and the frozen outline leaves 46% of the core to
them, so a third of the core stays empty, mostly at the east end, which
holds only the egress and the output stream pins. This also stays. The
layout routes with no overflow and no router marker, the static drop is
0.46% and the worst current density 36% of the LEF's limit, so nothing asks
for spreading, and a lower density would lengthen the averaging network's
wires, which carry the worst data paths. The outline is frozen and is now a
locked goal, so a smaller die would need new limits. The empty area is where
the top's metal fill has most room (doc/integration.rst, section Metal fill).
