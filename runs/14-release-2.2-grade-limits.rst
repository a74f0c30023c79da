Release 2.2 at the 150 MHz grade's limits
=========================================

Release 2.2 meets every limit of the 150 MHz grade (power at most 81.25 mW)
and misses only its own goal of 74.0 mW. The grade's configuration,
``signoff/psoct_engine_150.toml``, left main when release 2.2 folded release
2.1 into the sources, so nothing signed the layout off at the grade's limits.
It is back, with the locked ``psoct_engine_150.limits.toml`` unchanged and the
same design, bench, extra bench and files as ``psoct_engine_150_lp``, and
``make signoff`` now judges release 2.2's layout under both configurations
side by side.

Record rows
-----------

The record rows of ``psoct_engine_150`` were release 2.0's (81.01 mW, 3.449
m of wire), which release 2.2's 79.16 mW misses by more than the check's 2%.
They were written anew with ``--record`` on the build of run R4 (a clean
checkout of 4956cca, whose layout main still builds), which ended SIGNOFF
PASS with 29 checks passed. Release 2.0's rows stand at c0d6e54.

========================  =====================  =====================
Figure                    Release 2.0 rows       Release 2.2 rows
========================  =====================  =====================
power_mw                  81.0123                79.162
setup_slack_ns            0.038468               0.057512
hold_slack_ns             0.103627               0.108192
wire_length_um            3.44872e+06            3.56725e+06
cell_area_um2             1.16479e+06            1.17505e+06
synth_cells               69,086                 70,034
========================  =====================  =====================

Run R5
------

``make signoff`` (54 min 21 s, exit 0) on a clean checkout of 6051156 placed beside the lock, with an
empty build folder, rebuilt the layout (the same as run R4's, figure for
figure) and judged it under both configurations:

.. code-block:: text

   SIGNOFF PASS psoct_engine_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN psoct_engine_150_lp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=79.162 period_ns=6.666 setup_slack_ns=0.057512 hold_slack_ns=0.10819 ...

Both runs judged the lock (3 of 3) and the record (17 of 17). The open item of
``psoct_engine_150_lp`` is its power goal alone (79.16 against 74.0 mW,
pending row in ``signoff/pending``). The own checks, the power report by part
and the mirror and threshold runs on the RTL and both netlists ran in the
same call.

On that build ``signoff run signoff/psoct_engine_150.toml --release`` (20 min
52 s, exit 0) ended:

.. code-block:: text

   SIGNOFF PASS psoct_engine_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the lock, the goals (6 of 6, power 79.162 against at most 81.25 mW) and
the record (17 of 17) among the passed checks. Release 2.2 is signed off at
the 150 MHz grade's limits, and stays open against its own 74 mW goal.

Not run
-------

``make views views-check`` was not repeated on run R5's build: the layout is
run R4's, whose views passed (run record 13). The kit's extra DRC rule sets
were not run, as in every release since 2.0.
