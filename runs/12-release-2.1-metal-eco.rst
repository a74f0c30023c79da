Run 12: release 2.1, metal ECO for CTRL.AXIS_NEGATE
===================================================

Release 2.1 adds ``CTRL.AXIS_NEGATE`` (bit 24) to release 2.0's final layout
by rewiring spare cells and existing pins on Metal1 to Metal4 alone. The plan
is section Release 2.1 metal ECO of the specification, and its review is
entries 42 to 47 of the design review.

Plan in brief
-------------

The field and a phase register sit on two spare flip-flops of ``clk`` near the
register file. The phase register is low in the second ``clk`` cycle of the
register file's execute cycle alone, so the field loads on the
``s_axil_aclk`` edge with the rest of ``CTRL``. Ingress holds a copy at the
line start and a line copy at the depth-0 issue, as for ``UNIFORMITY_MIN``.
The line copy negates the recursion's next axis angle at its result
register, with the carry of ~d + 1 rippling through six groups between
x = 1,510 and 2,260 um. The negation first sat at the FIFO's angle inputs,
but those nets run on Metal5, which the ECO holds, so it moved to the result
register, whose angle nets lie on Metal1 to Metal3 (bit 0 aside, which only
gains pins).

Spare cells
-----------

60 of the 384 spare cells, in 11 groups: 4 of 32 flip-flops, 12 NAND2, 11
NOR2, 7 inverters, 7 AND2, 1 OR2, 9 MUX2, 5 AOI21 and 4 buffers.
``spare_0_south`` (phase register), ``spare_1_south`` (field and read-back),
``spare_1_north`` (held copy), ``spare_2_north`` (line copy), ``spare_4_north``
(buffer), and ``spare_5_south``, ``spare_6_north``, ``spare_7_north``,
``spare_8_south``, ``spare_7_south``, ``spare_6_south`` (negation). 324 spare
cells and all 32 groups' ties remain, 21 groups untouched.

.. image:: images/12-release-2.1.png

The picture shows the ECO's final layout with the registers of ingress, the
register file, the recursion and egress, the used spare cells and the new
nets (``make metal-eco-image``).

The stage
---------

The first routed attempt rerouted the touched nets in place and changed
Metal5 and Via4 on 36 nets. Restricting the router's top layer rerouted
every net with Metal5 wire (8,121 nets). The stage now holds every net that
the patch does not touch as special wire, routes the patch's nets alone on
Metal1 to Metal4, releases the 5 held nets that blocked a spare cell's pins
(none with wire from Via4 up), extends the 3 nets that gain pins and have
Metal5 wire from their driver pins, and joins the routed nets into the
release DEF. On run R1 it took 103 s of routing and about 3 minutes with the
join, the final report and the GDS, against about 36 minutes for release
2.0's flow and timing ECO.

Results
-------

Run R1: ``make signoff`` on a clean checkout of 5afe8ff (72 min 22 s)::

   SIGNOFF PASS psoct_engine_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   [INFO FLW-0996] 191 pins patched, 56 nets created, 3 nets extended, 115 nets to route
   [INFO FLW-0990] round 1 routed, 5 held nets in the way (98 s)
   join_eco_def: 120 nets routed, 3 extended, 56 new, 85743 in all
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL psoct_engine_150_eco1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
   changed: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4
   held layers unchanged: Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

Every check of ``psoct_engine_150_eco1`` passed (frozen, goals, equiv, rtl,
drc, lvs, routing, antenna, slack, electrical, power, ir, bench, coverage,
mutants, gatesim among them) but ``record``, because ``runs/signoff.csv`` had
no rows for the configuration yet. The own checks on the ECO's database
passed (four-state check on the patched RTL, floorplan, scan shift through
every chain with the broken chains failing, current density, averaging
network, pins against release 1.2 with the moved pin failing). The mirror and
threshold runs passed (design, bench, gatesim). The patch proofs passed on
the patched release netlist (free and register by register), the tie proofs
passed, and their failing cases ended NOT-EQUIVALENT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, slow
     - +0.038 ns
     - +0.037 ns
   * - Hold, fast and slow
     - +0.104, +0.312 ns
     - +0.104, +0.311 ns
   * - Power (flip-flops, other logic, SRAMs, buffers, tree, clock gates)
     - 81.01 mW (24.54, 20.83, 13.73, 12.36, 9.23, 0.34)
     - 81.06 mW (24.54, 20.86, 13.73, 12.36, 9.24, 0.34)
   * - Static drop
     - 0.48%
     - 0.48%
   * - Nets rerouted
     - none
     - 120 (56 new, 59 changed, 5 moved aside; at most 130)
   * - Wire length (sign-off ``routing``)
     - 3.4487 m
     - 3.4641 m (+15.3 mm: 9.2 mm on the new nets, the rest on the changed
       and moved nets, mostly Metal3 and Metal4)
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - Scan chains
     - 8 chains
     - unchanged in length and order

Run R2: ``make signoff`` on a clean checkout of d9e16c3, which carries the
configuration's record rows (78 min 3 s), then ``signoff run
signoff/psoct_engine_150_eco1.toml --release`` on its build (29 min 28 s)::

   SIGNOFF PASS psoct_engine_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   join_eco_def: 120 nets routed, 3 extended, 56 new, 85743 in all
   SIGNOFF PASS psoct_engine_150_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   changed: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4
   held layers unchanged: Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
   --release:
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS psoct_engine_150_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

``make signoff`` exited 0 with every own check, the mirror and threshold runs
(design, bench, gatesim on the patched RTL and both netlists), the patch and
tie proofs and their failing cases passing. R2 built the same layout as R1
and gave the same figures (setup +0.037097 ns, hold +0.1038 ns, 81.064 mW,
wire 3.4641 m, 120 nets rerouted). Its drc passed the main rule sets; the
kit's extra rule sets were left out, as the sign-off command does at a
release over 10,000 cells. A ``--release`` run on R1's build with the
checkout moved to d9e16c3 also ended ``SIGNOFF PASS`` (30 passed, 27 min 51
s).

The views of R2's build first gave the block, timed alone with their slow
SPEF, -0.024 ns of setup slack on ``u_recur.corrected1[7]`` where sign-off
gives +0.037 ns; release 2.0's views had given -0.023 ns against +0.038 ns.
Their SPEF carried about 8% more capacitance a net (median) than sign-off's
extraction of the same layout with the same rules. The views' parasitics are
now extracted by OpenROAD from the views' DEF, as sign-off extracts them
(``flow/views_extract.tcl``): both SPEF files then equal sign-off's but for
the date and program lines, the block alone gives +0.037 ns (slow setup) and
+0.104 ns (fast hold), and ``views-check`` holds those figures to sign-off's
report (``scripts/views_signoff_match.py``, with a failing case). ``make
views views-check`` on R2's build with those scripts (as committed in
812c2d9) passed at both corners, models within 8 ps of the block, worst
port slack +0.737 ns on ``m_axis_tready``.

Run R3: ``make signoff`` on a clean checkout of c0d6e54, which carries the
new view scripts (75 min 37 s), then ``make views views-check`` (3 min 10 s)
and ``--release`` (24 min 19 s) on its build::

   SIGNOFF PASS psoct_engine_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS psoct_engine_150_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS slow setup: views 0.037 ns, sign-off 0.037 ns, difference -0.000 ns
   PASS fast hold: views 0.104 ns, sign-off 0.104 ns, difference +0.000 ns
   FAIL slow setup: views -0.024 ns, sign-off 0.037 ns, difference -0.061 ns   (the case)
   --release:
   SIGNOFF PASS psoct_engine_150_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Every step exited 0, and the figures equal R1's and R2's. This is the run
that release 2.1 stands on.

New paths (sign-off parasitics of a build of the same layout): result
register bit 11 +0.152 ns at the slow corner (2.91 ns before the negation),
the phase register's hold +0.270 ns and read data bit 24's hold +0.83 ns at
the slow corner, every slew, capacitance and fanout within its limit. ``make
views views-check`` from the ECO's database passed at both corners, with the
models within 9 ps of the block (worst port slack +0.735 ns on
``m_axis_tready``), on the views whose SPEF came from the flow's own
extraction; see run R2 above for the views as delivered.

Not run
-------

* The kit's extra DRC rule sets, as at the earlier releases.
* At-speed scan capture through the used spare flip-flops (review entry 45).
* The lock. The release runs were made on clean checkouts with no lock
  beside them, so sign-off gave ``lock`` as not applicable there; the lock
  was compared only in the working checkout.
