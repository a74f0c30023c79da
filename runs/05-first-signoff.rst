First whole sign-off run
========================

The layout of runs/04-routing.rst (netlist of commit c323052) was judged by
``signoff run signoff/psoct_engine.toml --out build/signoff/full -j 8
--record``. Sign-off reads the synthesized netlist that the flow started from
(``1_2_yosys.v`` in the flow's results), the DEF that the router wrote from the
final database and the merged GDS, and extracts the parasitics itself.

Layout and timing
-----------------

Every layout and timing check passed: placement, macros, grid, routing,
antennas, power and drop, the SDC checks, and setup and hold in both modes
at all three corners. The run took 130 minutes.

==========================  ==============  ==============  ==============
Worst slack (ns)            slow            typical         fast
==========================  ==============  ==============  ==============
Setup, func                 +0.392          +2.533          +3.265
Hold, func                  +0.213          +0.127          +0.070
Setup, shift                +14.110         +16.389         +17.619
Hold, shift                 +0.213          +0.127          +0.070
==========================  ==============  ==============  ==============

The worst setup path is still the depth recursion's loop
(``u_recur.stage_valid[8]`` to ``u_recur.rotation_x[5]``), and the worst hold
path at the fast corner runs into the demux buffer's ``A_REN``.

=================================  ==========================================
Clock latency, slow (ns)           ``clk`` 2.845, ``s_axil_aclk`` 2.877
Clock latency, fast (ns)           ``clk`` 1.240, ``s_axil_aclk`` 1.237
Clock skew (ns)                    0.218
Port registers from the mean       0.080 ns (``clk``), 0.008 ns
                                   (``s_axil_aclk``), limit 0.5 ns
Clock slew, typical                64 ps (limit 150)
Router violations, antennas        0, 0
LVS                                clean, SRAMs as black boxes
Placed cells, cell area            83,999, 1,138,647 um2
Utilization with the SRAMs         45.5%
=================================  ==========================================

Two partial runs on earlier layouts found what the configuration and the flow
then took up::

   fail port_buffers: 10 ports meet logic with no buffer or pad between: m_axis_tready, scan_in[0], ...
   fail hold/shift/slow_1p08V_125C: -0.16811 ns (at least 0), scan_in[4] to u_ingress.held_gain_shift[3]$_DFFE_PP_/SCD
   fail output_delay/func: scan_out[0], ...: no [[timing.port]] gives output_ns

The chains' first flip-flops are timed from ``scan_in`` in shift alone, and
repair in the flow had seen only the functional constraints. The clock tree
hook now repairs hold under the shift constraints too, and gives every port a
buffer of its own that repair keeps. The configuration gives the scan ports
their functional budget of a quarter of the core period, as the functional
constraints now set it.

==================================  ==================  ==================
                                    First partial run   Whole run
==================================  ==================  ==================
Hold, shift, slow corner (ns)       -0.168              +0.213
Ports without a buffer              10                  0
Worst setup slack (ns)              +0.107              +0.392
==================================  ==================  ==================

Power and drop
--------------

Power is taken from the testbench's sustained workload on the final netlist
with extracted parasitics, at the typical corner. The drop is static, with
each TopMetal1 strap fed at its north and south ends only, as the grid was
sized in ``flow/pdn.tcl``.

==============================  ==================
Power                           78.5 mW
Internal, switching, leakage    52.6, 25.9, 0.02 mW
Clock tree                      12.2 mW
SRAMs                           10.9 mW
Static drop, VDD                5.64 mV (0.47%)
Static drop, VSS                5.39 mV (0.45%)
Limit                           3%
==============================  ==================

The worst drop lies mid-strip near (2,143, 643) um, where the straps are
longest from their fed ends.

.. image:: images/04-routing.png
   :width: 100%

The picture is the judged layout, as in runs/04-routing.rst.

What failed
-----------

* ``bench``: the register run fails on the RTL ("commit and read
  together" reads 0x00000000), and ``gatesim`` fails the same run on both
  netlists.
* ``coverage`` and ``mutants`` could not be measured: coverage stops on the
  failing register run, and the workload run fails on the RTL as Yosys
  reads it while it passes in the simulator.
* ``crossings``: ``rst_n`` reaches the resets of the port registers
  (``u_egress.m_axis_tvalid``, ``u_ingress.u_skid.in_ready`` and five of
  ``u_regs``) in functional mode. Timing shows the same path as recovery from
  ``rst_n`` to ``u_egress.m_axis_tvalid``.
* ``structure``: the two low address bits of each AXI4-Lite channel are
  unread.
* ``drc``: the main rules and four of the six extra rule sets found no marker.
  The other two extra sets (n-well and front end, latch-up) run flat on one
  core each, and after two hours over 700,000 fill cells we stopped them.

Each is listed in ``signoff/pending`` with its figure and cause. None of them
comes from the routed layout: the register run of the testbench fails on the
RTL as well, coverage and mutants stop on failing runs, and the reset crossing
comes from synthesis, which built the port reset bypass from gates, one of
which combines ``u_core_reset.stage2`` with the raw ``rst_n``. The fix belongs
in synthesis, which must keep the kit multiplexers of ``reset_sync``.

The unread byte address bits of the AXI4-Lite channels were listed under
``[[allow]]`` after the run, and a run of ``structure`` alone then passed.

Unchecked
---------

* The two extra DRC rule sets named above.
* The density rules of the decks (no metal fill was drawn).
* The SRAM internals, which both decks take as black boxes.
