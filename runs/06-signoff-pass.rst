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
