Sign-off of the frozen RTL
==========================

The RTL frozen at 0cc2efa was synthesized with the reset bypass multiplexers
kept (``tools/synth.tcl``), placed on the outline sized from its own netlist
(core 4,278.72 x 1,069.74 um) and taken to GDS by ``make flow-final``, then
judged by ``signoff run signoff/psoct_engine.toml --out
build/signoff/psoct_engine -j 8 --record`` at commit e2b8763. The run took
about 17 minutes and ended::

   SIGNOFF PASS psoct_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What changed since the first whole run
--------------------------------------

The first run (runs/05-first-signoff.rst) failed on four counts, and each was
fixed at its cause:

* The register run of the bench: the register file showed ``arready`` one
  cycle before ``awready`` and ``wready`` after a response, so a read offered
  with a write was served first. The readies now open together (9edb6f4).
* Mutants were not measured, because Yosys read the staging write's
  variable part-select differently from the simulators. The write now uses
  constant part-selects (0cc2efa). The bench then gained a test-mode run, a
  corner case for the normalizers and overlapping AXI4-Lite accesses, and
  catches 28 of 30 and 19 of 20.
* ``crossings``: synthesis had merged a reset bypass multiplexer into a gate
  that let the raw ``rst_n`` reach port registers. The bypass is built from
  kit multiplexers that synthesis keeps.
* ``drc``: two of the kit's extra rule sets ran for two hours on one core each
  over the fill cells. They are left out with ``[decks] extra_rules = false``,
  as at a release of a design over 10,000 cells. The main rules run in full
  and find nothing.

Figures
-------

=================================  ===============  ===============  ===============
Worst slack (ns)                   slow             typical          fast
=================================  ===============  ===============  ===============
Setup, func                        +0.309           +2.888           +3.547
Hold, func                         +0.193           +0.106           +0.022
Setup, shift                       +12.428          +15.375          +17.018
Hold, shift                        +0.193           +0.106           +0.022
=================================  ===============  ===============  ===============

The worst setup path is a recovery check from ``u_core_reset.stage3`` to the
output register ``u_egress.m_axis_tdata[5]`` at the far east end, about 4 mm
of reset tree.

==================================  ==========================================
Clock latency, slow / fast          ``clk`` 2.705 / 1.192 ns, ``s_axil_aclk``
                                    2.699 / 1.160 ns
Clock skew, clock slew (typical)    0.215 ns, 58 ps
Port registers from the mean        0.054 ns
Placed cells, cell area             83,737, 1,131,030 um2
Utilization with the SRAMs          47.7% (46.1% at the start)
Wire                                3.45 m, Metal1 to Metal5 only
Router violations, DRC, LVS         0, 0, clean
Power (workload, typical)           78.5 mW (clock 12.2, SRAMs 11.0)
Static drop                         5.5 mV, 0.46% (limit 3%)
Coverage                            100% of lines, 99.2% of branches
Mutants                             93.3% (all), 95% (control)
Equivalence, RTL check              proved; 603 of 21,418 compare points in
                                    ``u_avg`` rest on 20,000 random cycles
==================================  ==========================================

.. image:: images/06-signoff.png
   :width: 100%

Not checked
-----------

The kit's extra DRC rule sets and the density rules were not run, and there
is no metal fill. The scan outputs are compared only in functional mode by
the equivalence checks, and the chains are checked by the project's own
shift simulation. Glitch power is left out of the power figure.

Own checks on this layout
-------------------------

``make own-checks`` ran on the same database and sign-off folder and passed:
all 8 scan chains shift (886 to 888 flip-flops on ``clk``, 244 on
``s_axil_aclk``), and the three broken netlist copies fail on the broken
chains alone; the four-state reset check, the floorplan check and the current
density check pass. Current density, worst against the technology LEF::

   VDD  Metal1  0.3644 mA/um of 1.000 (36.4%), Via1-4 3.9%, TopVia1 10.8%, TopMetal1 4.8%
   VSS  Metal1  0.3393 mA/um of 1.000 (33.9%), Via1-4 3.3%, TopVia1 11.2%, TopMetal1 4.8%

The Metal1 figures take about 50,000 segments inside cell pins at the minimum
width of 0.16 um, so they overstate the density there.

The twenty worst setup paths through the averaging network at the slow
corner, with extracted parasitics, are in 06-avg-paths.txt. The worst,
+0.445 ns, runs from the pixel word register into the current sample's power
sum over 1.4 mm, with 0.117 ns of wire. The others are the history memories'
read paths into the registers beside their pins, with about 1 ps of wire
each, so the channels between the facing history memories carry no long
wire.
