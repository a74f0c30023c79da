Verification plan
=================

The top-level testbench ``psoct_engine_tb`` (``tb/psoct_engine_tb.sv``) checks
``psoct_engine`` at its ports only. It was written from *psoct_engine
interface* and *psoct_engine specification*, and it takes its expected pixels
from the case files in ``tests/cases``, which ``tests/gen_cases.py`` writes
from the reference model. Every run prints ``BENCH PASS`` or ``BENCH FAIL`` as
its last line, and a watchdog ends a run that hangs.

How the bench works
-------------------

Three bench units sit around the design:

* ``stream_source`` (``tb/stream_source.sv``) sends the bins of a case on the
  input stream, as fast as ``s_axis_tready`` allows or with random gaps. Once
  it raises ``s_axis_tvalid`` it holds the beat until it is taken.
* ``stream_sink`` (``tb/stream_sink.sv``) drives ``m_axis_tready``, always
  high or random with long stalls, and compares all 43 bits of every pixel
  (data, user and last) with the case, in order. A lost, duplicated or
  reordered pixel shows up as a mismatch or a wrong count.
* ``axil_master`` (``tb/axil_master.sv``) runs AXI4-Lite accesses and checks
  the port on every ``s_axil_aclk`` edge. It can also run two accesses
  back to back, offering the second while the first is still in progress
  and holding both responses for a few cycles if asked, and it matches each
  response to its access by channel and order.

``clk`` takes its period from ``+period_ns``. ``s_axil_aclk`` toggles in the
same simulation step as every rising edge of ``clk``, so both domains sample
on the same edge, as the block sees them. The bench drives every input on the
falling edge of ``clk`` and samples outputs either there or at the rising
edge before any register updates, so a netlist without delays behaves like
the RTL. No check looks at an output before the resets have acted.

Each run follows the writing rule of the case files. Before the stream the
bench writes every version-0 calibration record (four writes per angle, offset
0xC last) and the CTRL value of line 0. When bin 64 of line k is taken, it
writes the records of version(k) if that is newer than version(k-1), and the
CTRL value of line k+1 if it differs from that of line k. The source holds
bin 512 of a line until these writes are done, so they always land before
the line's calibration read. In the present cases they finish well before
bin 512 and the hold never acts. A run prints how long it held, if it did.

The bench reads ``PIXEL_CYCLES`` (0x1C) and derives its expected figures from
it, so it follows the parameter the design was built with.

``scan_en`` and ``scan_in`` are held at 0. ``test_mode`` is 0 except in the
``test_mode`` run, which raises it between accesses while no reset is in
progress.

Cases
-----

Five cases model layered tissue through a random calibration (``workload``,
``layers``, ``config``, ``errors`` and ``short``). The sixth, ``corners``, is
directed at the first block normalization of the differential stage. Its
calibration is the identity and its gain shift is 0, so every bin sets one S
word directly. The depths come in groups of four, alternating between the two
words of a pair, so from line 4 on (when the history holds four equal lines)
every depth 8p + 7 sees A(z - 4) = 20 X and A(z) = 20 Y. Each of the eight
pairs in ``tests/gen_cases.py`` makes one of the eight Pauli parts lie just
under a power of two, for example t0.I = 134,216,800 next to 2^27, so that
rounding gives the largest 15-bit code and the result must saturate at 16,383.
We found the pairs with a random search over the model, and the generator
checks each one again. In the model, a wrap to -16,384 in any one part
changes between 896 and 1,010 of the case's 3,072 pixels.

Checks in every run
-------------------

* Every pixel matches the case bit for bit, with no pixel missing or extra
  after the stream has drained. Where a case has ``NAME.pixels_alt.hex``,
  either stream passes.
* A pixel that was offered and not taken stays offered, unchanged, until it
  is taken.
* From the second ``clk`` edge of a core reset, when the second
  synchronizer stage closes the ports, until the first edge after ``rst_n``
  rises, ``s_axis_tready`` and ``m_axis_tvalid`` are low. The same window on
  ``s_axil_aclk`` applies to the AXI4-Lite readies and valids during a
  register reset. With ``test_mode`` high the window opens as soon as the
  reset pin falls.
* An AXI4-Lite response stays unchanged until it is taken, and no response
  comes without an access.
* At the end of a case, ``LINES``, ``EARLY_STARTS``, ``DROPPED_BINS``,
  ``DROPPED_LINES`` and ``STATUS`` read exactly what the case implies. The
  bench derives the error counts from the bins and the CTRL value of each
  line (a line start in an open line is an early start, a bin outside a line
  is a dropped bin, a line that starts disabled is a dropped line), and takes
  the number of output lines from the case's meta file.

Runs
----

Design review entries are cited by their number in *Design review*.

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``+test=workload``
     - The ``workload`` case (10 back-to-back enabled lines), input at full
       rate, ``m_axis_tready`` always high.
     - Bit-exact output, counters, ``STATUS`` reads 3 inside line 3. Every
       pixel of a line comes exactly ``PIXEL_CYCLES`` cycles after the one
       before. The mean line period lies between 512 + 512 ``PIXEL_CYCLES``
       and that plus 32 cycles, and under 3,000 at ``PIXEL_CYCLES`` = 4.
       Prints ``FIGURE pixel_cycles`` and ``FIGURE line_cycles``.
     - Throughput; review 6, 7, 8. Activity for power.
   * - ``+test=stalls +seed=N``
     - The ``workload`` case with 10 to 50% random input gaps, random
       ``m_axis_tready`` (15 to 75% high) and four stalls of 100 to 1,000
       cycles inside lines. A commit to an unused angle at a random bin
       between 460 and 510 of every line.
     - Bit-exact output under back-pressure, the hold rule on the output,
       counters, the unused angles read back.
     - Back-pressure; review 13.
   * - ``+test=config``
     - The ``config`` case: gain shifts change between lines, calibration
       of the angle in use is rewritten while lines stream. A commit to an
       unused angle in each line, 5 bins later from line to line, so that
       commits meet the calibration read of bin 512.
     - Bit-exact output. Every calibration record and CTRL value is read
       back as soon as it is written, and every written angle again at the
       end.
     - Line state; review 2, 4.
   * - ``+test=errors``
     - The ``errors`` case (bins before the first line start, a line cut at
       bin 700, one at bin 300, one at bin 513, extra bins after a line,
       disabled lines, then enabled ones). Then 65,540 stray bins, 65,540
       enabled line starts and 65,540 disabled line starts.
     - Bit-exact output including the padded lines, exact counters after
       the case, then all three error counters saturated at 0xFFFF and no
       further pixel.
     - Line framing; review 5, 15, 16.
   * - ``+test=layers``
     - The ``layers`` case (upper layer axis 0 degrees, lower 45 degrees),
       with commits to unused angles as in ``config``, 6 bins apart.
     - Bit-exact output, counters, the unused angles read back.
     - Depth recursion; review 1, 11.
   * - ``+test=reset_core``
     - The ``short`` case. ``rst_n`` is held low for 200 cycles in the
       second state of line 0, while the source keeps offering bins. Inside
       the reset the bench reads and writes core registers and the
       calibration window. Then 34 passes from the start, each ending in a
       4-cycle reset, in each cycle of two beats of the second state and
       twice in the first state. In 32 of them a commit to an unused angle
       is offered at bin 496 to 511, in both phases of ``s_axil_aclk``, so
       that commits meet line 0's calibration read cycle by cycle. Then the case from its start with a 4-cycle
       reset at bin 20 of line 1, while line 0 drains. Then a line cut after
       its 512 first-state bins, and the case once more.
     - Ports closed during reset. Core resources answer SLVERR and the
       refused writes change nothing, while ``ID`` and ``CTRL`` answer OKAY.
       The bins offered after the reset (from its first cycle on) are taken
       once each and counted exactly in ``DROPPED_BINS``. ``CTRL`` and every
       calibration angle are kept. Each replay matches the case bit for bit,
       and the cut line gives no output and one early start.
     - Review 3, 12.
   * - ``+test=reset_axil``
     - The ``short`` case with a 4-cycle ``s_axil_aresetn`` pulse at bin 300
       of line 0. A read of ``CTRL`` is offered in the first cycle after the
       reset.
     - ``CTRL`` reads 0x600, a lone commit stores zeros from the cleared
       staging register, line 0 completes bit-exact, line 1 is dropped.
       After ``ENABLE`` is written again the case matches from a fresh start
       (restart flag), with ``LINES`` = 3 and ``DROPPED_LINES`` = 1.
     - Review 3, 15.
   * - ``+test=reset_both``
     - Both resets at their minimum length from the random start state,
       then the ``short`` case with both resets at minimum length at bin 700
       of line 1.
     - Reset values, bit-exact output before and after, remaining bins
       counted as dropped, calibration kept, ``CTRL`` back to 0x600.
     - Review 3, 12.
   * - ``+test=reset_sweep``
     - Every angle written. For each reset kind (core, register, both) at
       minimum length, a sweep over a commit to angle 300, one over a read
       of one of its words and one over a read of ``DROPPED_BINS`` (five
       stray bins before each pass), with the reset falling in each
       ``clk`` cycle from 8 before the access is offered to 23 after. Then
       a lone line start offered with ``ENABLE`` at 1, with the reset
       falling in each cycle from 10 before the offer to 7 after. The
       table below gives the windows.
     - The angle holds the whole old or the whole new matrix, and the new
       one if the commit answered OKAY. A read answers OKAY with the stored
       word or the count (or 0 once a core reset has cleared it), SLVERR
       with zero data, or, under a register reset only, not at all. A core
       reset never leaves an access without a response. Afterwards the word
       reads back, ``DROPPED_BINS`` reads 0 after a core reset and 5 after
       a register reset alone, and ``CTRL`` reads 0x600 after a register
       reset. A line start taken before the core port closed leaves no open
       line, one taken after opens it, as a dropped line where ``ENABLE``
       had been cleared. Along the register reset sweep ``ENABLE`` clears
       exactly once, and each sweep sees both outcomes. Each access is
       shorter than the window after it. Angles whose address bits are a
       subset of 300's are intact after each kind, and every angle at the
       end.
     - Review 3, 14.
   * - ``+test=regs``
     - Register accesses with no stream. Pairs of accesses (read and read,
       window read and window read, write and read, read and write, write
       and write, staging write and window read), the second offered 0 to 5
       cycles after the first was taken, with responses taken at once or
       held for 4 cycles.
     - Reset values, writes to read-only registers ignored with OKAY,
       ``CTRL`` fields and byte strobes, address and data on different
       cycles, slow response handshakes, DECERR outside the map, a write
       and a read offered together (register and window), staging indexed
       by row and half alone, byte strobes into staging, SLVERR for every
       core resource during a core reset with no effect. In each pair both
       accesses are answered OKAY exactly once, the first before the
       second, each read with the data of its own address, and a read
       after a write returns the new value.
     - *psoct_engine interface*, Registers.
   * - ``+test=test_mode``
     - The ``corners`` case. Then, with ``test_mode`` at 0 and again at 1,
       a register reset on an idle port and one with a read response
       waiting, a core reset at bin 40 of line 1 with ``m_axis_tready``
       held low since bin 1,016 of line 0, and the case from its start.
     - Bit-exact output and counters in both modes. With ``test_mode`` at
       1 the readies, ``s_axil_rvalid``, ``s_axis_tready`` and
       ``m_axis_tvalid`` are low right after the reset pin falls. At 0 they
       stay high through the first edge and are low after the second.
       Bins after the core reset are counted as dropped and no pixel
       follows.
     - Normalization saturation, reset bypass (*psoct_engine
       specification*, Clocking and resets).

Resets against the clock-domain transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*psoct_engine specification*, section Clocking and resets, lists the
transfers between ``clk`` and ``s_axil_aclk``. Every one of them meets each
reset alone and both together at the minimum length of *psoct_engine
interface*, section Resets, with the reset falling in each ``clk`` cycle of
the window given here. Cycles count from the ``clk`` falling edge on which
the access is offered (for the line start, on which the bench hands the
beat to the source), so a window covers both phases of ``s_axil_aclk``.
The access lengths were measured in the same run without a reset, from the
offer to the response taken, and the run prints them. The outcomes are
those of the Verilator run at commit 5931dd2.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 44

   * - Transfer
     - Run
     - Window (cycles)
     - Access (cycles)
     - Outcomes over the window
   * - Calibration commit (request, acknowledge, both memories written)
     - ``reset_sweep``
     - -8 to 23
     - 14
     - Core reset: 20 OKAY, 12 SLVERR. Register reset and both: 12 OKAY,
       20 without response.
   * - Calibration window read (same handshake)
     - ``reset_sweep``
     - -8 to 23
     - 14
     - As for the commit.
   * - Status counter into the read multiplexer (``DROPPED_BINS``)
     - ``reset_sweep``
     - -8 to 23
     - 6
     - Core reset: 28 OKAY, 4 SLVERR. Register reset and both: 20 OKAY,
       12 without response.
   * - ``CTRL`` sampled at a line start
     - ``reset_sweep``
     - -10 to 7
     - 1 beat
     - Core reset: start taken after the reset (line open) up to -2,
       cleared with the core from -1. Register reset: dropped line up to
       -5, enabled line from -4. Both: dropped line up to -2, cleared from
       -1.

The core's reset state reaches the register file as the SLVERR answers of
the first three rows, which come with zero data and change neither the
memories nor the counters. Commits against a line's own calibration read
(bin 512) are swept in ``reset_core``, one commit a pass at bins 496 to 511
in both phases of ``s_axil_aclk``, under the core reset only.

Because the sweeps cover each kind on every transfer, the register reset
also meets the input stream at a line start. Inside a line it meets the
stream only in ``reset_axil`` (bin 300 of line 0).

Four-state reset check
----------------------

``tests/xcheck_tb.sv`` runs in the simulator's four-state mode. It drives
every input from time zero, holds both resets for 8 ``clk`` cycles, and from 4
cycles after their release checks on every falling edge, for 400 cycles, that
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and the AXI4-Lite
readies, valids and responses are neither X nor Z. Meanwhile it loads one
calibration angle, enables the engine and sends a line start and 39 bins.

To see the check fail, we ran a copy with ``rst_n`` left undriven (no initial
value, never released). It failed at the first checked cycle with
``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` unknown and exited
with status 1.

Reset runs from random start states
-----------------------------------

Every run starts with both reset pins low from time zero, so the design must
reach a known state through its resets alone, whatever its flip-flops and
memories power up with. We run the bench in the simulator with
``psoct_engine`` in two-state mode, started from random values that the seed
draws, while the bench itself stays four-state. A run passes when the
simulator exits with status 0, its last line is ``BENCH PASS`` and it printed
no ``ERROR`` line, which is where a failed RTL assertion shows.

``make tb-random-start`` runs all twelve runs over seeds 1 to 50 on four
processes and writes ``results.txt`` and ``summary.txt`` to
``build/tb/random_start``. It is not part of CI. ``make tb-random-ci`` runs
seeds 1 and 2 of ``reset_core``, ``reset_axil``, ``reset_both``,
``reset_sweep`` and ``test_mode`` in about 3 s, and ``ci-function`` includes
it. At commit 5931dd2 the 600 runs took about 7 minutes:

.. list-table::
   :header-rows: 1

   * - Runs
     - Seeds
     - Failed
   * - ``reset_core``, ``reset_axil``, ``reset_both``, ``reset_sweep``,
       ``test_mode``
     - 1 to 50 each
     - none
   * - ``workload``, ``stalls +seed=1``, ``stalls +seed=2``, ``config``,
       ``errors``, ``layers``, ``regs``
     - 1 to 50 each
     - none

Before commit ab6859b, 28 of the 50 seeds of ``reset_both`` failed (4 to
14, 17, 21 to 23, 25, 26, 30 to 32, 34, 37, 39, 41, 42, 44, 45 and 47).
The assertions of compensation, averaging and the depth recursion fired at
the first three ``clk`` edges. There the synchronized core reset can still
be high from the random start, before the pin's reset has passed the three
stages, and the core's state is random. The one in the depth recursion
already had ``disable iff`` on the synchronized reset and fired as well.
Each assertion is now disabled while the synchronized reset is low and
checks only where it was also high three edges before, which the simulator
takes as unknown, and so false, in the first three edges. To see the
assertions still act, we made each one cycle stricter in a copy of the RTL,
and all three fired throughout ``reset_both``. On the RTL before the change,
``make tb-random-start`` over seeds 3 to 5 of ``reset_both`` failed seeds 4
and 5 and exited with status 1.

With ``LAYOUT=deep`` both targets run the deep-range derivative instead. The
part in two-state mode is then ``psoct_engine_deep``, built from the
derivative's sources with ``PSOCT_DEEP`` and the 1024x64 memory model, under
the patched bench copy in ``build/deep/tb``, which ``make
deep-bench-source`` writes first. Results go to ``build/deep/sim``. CI runs
``make tb-random-ci LAYOUT=deep`` as ``ci-random-deep``; its ten runs passed
in the CI run on a clean clone of 80a18de.

Open: the 600 runs fail 73 times on main
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tb-random-start`` on main (commit 80a18de's RTL, 11 min 41 s) and
``make tb-random-start LAYOUT=deep`` (20 min 45 s) each failed 73 of their
600 runs, with the same seeds in both:

.. list-table::
   :header-rows: 1

   * - Runs
     - Seeds that failed
   * - ``reset_core``, ``reset_sweep``
     - none of 50
   * - ``workload``, ``stalls +seed=1``, ``stalls +seed=2``, ``config``,
       ``errors``, ``layers``, ``reset_axil``, ``reset_both``, ``test_mode``
     - 8, 16, 19, 27, 29, 35 and 44 of 50 each
   * - ``regs``
     - 6, 8, 16, 17, 18, 19, 27, 29, 35 and 44 of 50

Every failure is a register read that finds a power-up value where the reset
value was due: ``LINES``, ``EARLY_STARTS``, ``DROPPED_BINS`` and
``DROPPED_LINES``, and in ``regs`` the staged calibration words. These are
the registers that release 2.2 put behind group clock gates (the ingress
status counters, ``count_lines`` and the staging registers); the 600 runs
were last made before that, at 5931dd2, and a bisection over seeds 6 and 8
of ``workload`` and ``regs`` names the commit that added the gates as the
first failing one (19e93bd). Release 3.0's checkout (b27d42f), whose RTL
is release 2.2's, fails those four runs too.

The cause lies in how the simulation starts, as far as these runs show.
The reset synchronizer asserts its outputs on clock edges, and its third
stage is a plain flip-flop. In two-state mode it can power up at 0, and then
stays 0 while the pin is low, so it never falls. The flip-flops behind it
have an asynchronous reset written as ``negedge rst_n``, which acts only on
a falling edge or, with the reset low, at a clock edge. A flip-flop behind a
clock gate that stays shut during reset gets neither, and keeps its power-up
value. In the layout these resets are the cells' ``RESET_B`` pins, which act
on the level. In a copy of the RTL where the third stage starts at 1, so
that it falls at the first clock edge, seeds 8 of ``workload`` and 6 and 8
of ``regs`` passed, and the same three runs of the unchanged RTL failed with
the same command. All 600 runs of the deep-range derivative passed on that
copy (19 min 35 s), so no other cause shows in them. That copy is a probe,
not a test, and the 73 failures stay listed as open. The faithful form of
this check would start the synthesized netlist, whose flip-flop models reset
on the level, from random states. The simulator does not give that: with the
netlist's ``psoct_engine`` in two-state mode, seed 8 of ``workload`` (20
min) and seed 6 of ``regs`` passed, but a small probe bench read
``count_lines`` as 0 before the first clock edge under every seed tried (1,
2, 3 and 8), where the RTL reads random values, so the cells' flip-flops
start at 0 rather than at random. Those two runs therefore show nothing
about the random start.

Equivalence
-----------

CI proves the placed netlist equal to the RTL. This is the last netlist of CI's
flow, written from the placement database (``3_place.odb``) after detailed
placement, with the scan chains stitched. The proof takes two steps, and
``make ci-equiv`` runs both:

1. The synthesized netlist is proved against the RTL from a reset of both
   domains held for eight cycles. Registers may be merged or moved, and an
   unknown value of the RTL may take any value.
2. The placed netlist is proved against the synthesized netlist register by
   register, with ``scan_en`` and ``test_mode`` held at 0 and the scan outputs
   taken off both netlists. The layout flow swaps in the scan flip-flops, adds
   buffers and resizes cells, but it keeps every register and net name, so all
   6,452 flip-flops pair by name and this step is a combinational proof.

Step 2 holds in every state, so with step 1 the placed netlist behaves as the
RTL from reset in functional mode. Scan shift is left to the scan check of the
own checks. Glitches on clocks and resets are not looked for, because the
block has two clocks. Only a proof passes: an undecided or failed step fails
CI. As a bad input, CI also proves a copy of the placed netlist with its first
two-input NAND turned into a NOR, which must be found different.

.. list-table::
   :header-rows: 1

   * - Proof
     - Compare points
     - Result
     - Time (s)
   * - Synthesized netlist against the RTL
     - 2,094
     - equal
     - 33.8
   * - Placed netlist against the synthesized netlist
     - 21,430
     - equal
     - 1.0
   * - Placed netlist with one NAND turned into a NOR
     - 21,430
     - different, at ``u_recur.unit_x[0]``
     - 1.3

These are wall times on 4 threads, from ``make ci-equiv`` at commit ac54ccb on
the placement database of the layout signed off in run 06. The whole target
took 40 s after synthesis and placement. We also changed a NAND inside the
coherent-power squares of ``u_avg`` by hand, and the second step found the
difference at ``u_avg.coherent[15]`` to ``[29]`` in 1.3 s.

The whole CI run (``.ci/run`` from a clean checkout, with an empty home
folder) took 536 s at commit 97bd42e, 776 s at commit ffdf46d (release 1.1) and
766 s at commit f01b6b4 (release 1.2, with the patched model, cases and
bench of ``make ci-eco``), each beside other runs on the same machine, and
1,477 s at commit 80a18de (release 4.0, with the three layouts through
placement), beside the deep-range derivative's release run.

A direct proof of the placed netlist against the RTL does not end. With a
budget of 800 s it left 143 compare points undecided (792 s), all of them bits 9
to 24 of ``u_avg.coherent``, the sum of two squares of 15-bit terms and the
running sum, with cones of 1,728 to 8,260 gates. The netlist of global
placement alone left 208 undecided after 800 s. Giving the synthesized netlist
to that proof as one more guiding stage did not help (416 undecided when a
300 s budget ran out). The final netlist is compared with the RTL by the
sign-off run's own equivalence checks.

Proof against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes only how registers load (section Clock gating of
*psoct_engine specification*). ``make equiv-release`` proves its RTL equal to
the RTL of release 1.0 (commit df9d972, taken from the repository at run time)
register by register. Both texts are read by synthesis as generic gates
before any optimization, every register pairs by name, and each group clock
gate is read as the enable of the registers behind it. ``scan_en`` and
``test_mode`` are held at 0. No reset is held, so the registers are compared
from every state, which is stricter than from reset. As a bad input, ``make
equiv-release-case`` gates the SRAM wrapper's read register on the complement
of ``read_pending`` in a copy of the RTL, and that copy must be found
different. Both run in ``make signoff``. In the release 1.1 run the proof
ended EQUIVALENT and the copy NOT-EQUIVALENT, each in about two minutes with
the synthesis steps. A gate whose enable is wrong deep inside a unit (a phase
bit of the averaging network) was seen to end as undecided (exit 2) rather
than different, which still fails the target.

Commands and run times
----------------------

``tools/sim_tb.mk`` holds the simulator commands: ``tb-build`` builds the
bench, ``tb-runs`` runs the runs listed in ``TB_RUNS`` from the project root
with ``+period_ns=8.333`` last, and ``xcheck`` runs the four-state check. The
build takes about two minutes on 4 threads. On the integrated RTL the runs
gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (ms)
   * - ``+test=workload``
     - pass, ``pixel_cycles`` 4.000, ``line_cycles`` 2560.4
     - 121
   * - ``+test=stalls +seed=1``
     - pass
     - 147
   * - ``+test=stalls +seed=2``
     - pass
     - 164
   * - ``+test=config``
     - pass
     - 93
   * - ``+test=errors``
     - pass
     - 572
   * - ``+test=layers``
     - pass
     - 83
   * - ``+test=reset_core``
     - pass
     - 182
   * - ``+test=reset_axil``
     - pass
     - 58
   * - ``+test=reset_both``
     - pass
     - 62
   * - ``+test=reset_sweep``
     - pass
     - 198
   * - ``+test=regs``
     - pass
     - 27
   * - ``+test=test_mode``
     - pass
     - 231

All twelve take about 2 seconds together. The errors run is the longest
because of its three bursts of 65,540 bins. The register run used to fail
because a read offered with a write in the first cycle after a write response
was served first. The register file now opens all three readies in that
cycle, and the run passes.

Coverage and mutants
--------------------

The sign-off runs of the bench (``--only coverage`` and ``--only mutants``)
at commit 29e3e4b reach 100% of the RTL's lines (1,202) and 99.2% of its
branches (482 of 486). The counts fell from 1,215 and 496 when the
assertions left their ``always_ff`` blocks. With the group clock gates of
release 1.1 many enable branches became gated clocks, and the release 1.1
run (run record *Release 1.1: clock gating at the register groups*) covers 1,211 of 1,211 lines and 405 of 409
branches (99.0%). Its mutants reach 93.3% (28 of 30) and 95% (19 of 20), with
the same three survivors as release 1.0, discussed below.

The first sign-off run of the gated RTL drew other mutants, and one of them
survived the bench: the demux buffer's enable register stuck at 1, which
reads the SRAM in every idle cycle but changes no port. The ingress unit
bench now counts the demux buffer's reads and fails a read that no data
pixel takes (at most one read may be ahead of its pixel, and a reset clears
the count). A copy of the RTL with that enable stuck at 1 fails it at cycle
6. The same run's other new survivor, bit 14 of the CORDIC angle table
stuck at 0, is equivalent by construction, since every entry of the table is
below 2^14 (the largest is 8,192).
The mutant check draws 30 mutants over all modules and 20 more in control
logic:

.. list-table::
   :header-rows: 1

   * - Draw
     - Needed
     - Before the pair and test_mode checks
     - Now
   * - All modules
     - 26 of 30
     - 25
     - 28
   * - Control logic
     - 14 of 20
     - 19
     - 19

Three survivors of the earlier bench are now caught:

* ``s_axil_arready`` forced high in the register file took a second read
  address while a read was in progress, and that read was lost. The
  register run catches it.
* ``test_mode`` stuck at 0 on the port bypass of ``u_core_reset`` closed
  the core ports two edges late in test mode. The test_mode run catches it.
* Bit 9 of the shifted value stuck at 0 in the saturation compare of the
  first block normalization let a part that rounds up to 16,383 wrap to
  -16,384. The ``corners`` case reaches it in the test_mode run.

Two survive in the all-modules draw. One is proved equal to the RTL, and the
other is undefined by the language and reads as the original in the two-state
simulator that the sign-off bench uses:

* ``u_recur.loop_phase[2]`` stuck at 1 as the condition of the phase 2 arm
  of operand a1 in loop unit A. The arms for phases 0 and 1 come first, so
  only phase 3 and idle cycles change, where a1 takes ``rotation_y``
  instead of 0. In those cycles b1 is 0 and ``negate[1]`` (which is
  ``loop_phase[2]`` itself) is 0, so the product a1 b1 and its correction
  are both 0 and the sum does not change. The mutant is equivalent, and
  ``make formal-mutants`` proves it on ``psoct_recur`` (case
  ``recur_a1_phase2_stuck1``). We cut every register into an input shared
  by the RTL and the mutated copy and compare the outputs, next states and
  register clocks, so equality from any state follows. The proof took
  1.5 s in ABC and 12 s with the netlist build, with the multipliers left
  in, at commit 60786d1 on the frozen RTL. The same check finds a
  difference at once in a mutant that the bench kills (bit 1 of a1 in
  unit C stuck at 1). Release 2.2 builds operand a1 as AND-OR terms of
  single ``stage_valid`` bits, so this arm no longer exists, the case was
  taken out of ``make formal-mutants``, and the mutants of release 2.2's own
  draw are all caught.
* Bit 8 of the constant index in the part-select that gives ``d_now``
  (``word[15 * index +: 15]``). The index is 60 or 75, and the netlist
  holds it as a signed 9-bit value, so with bit 8 set it becomes -196 or
  -181 and the whole select lies outside the 90-bit word, where the
  language leaves it undefined. The mutant is therefore not equivalent.
  The same check on ``psoct_diff`` (case ``diff_d_now_index_bit8``, 21 s
  at commit 60786d1) takes the undefined bits as free values and finds a
  difference at once, while the unmutated copy proves equal. The mutant survives because the
  sign-off runs the bench in Verilator, which keeps only the index bits
  that a 90-bit word needs and so reads bits 60 to 74 or 75 to 89 as
  before. Icarus Verilog returns x for the same select in a small trial,
  so a four-state simulator would show x on ``d_now``. That the two-state
  bench cannot kill it stays an argument, not a proof.

In the control draw, ``read_pending`` of ``u_avg.u_hist3`` stuck at 1
survives (mutant 95 in the sign-off run of the bench at commit 29e3e4b).
It is equivalent with the kit's model of the memory, so no bench run can
kill it and none was added. The wrapper
loads its read register only in the cycle after a read, so that the
register holds through writes and idle cycles. The model changes
``A_DOUT`` only in a read, because ``A_REN`` is tied to the inverse of
``A_WEN``, so a write never passes its data through, and a cycle without
``A_MEN`` keeps the output too. Once the memory has been read, the register
therefore equals ``A_DOUT`` in every cycle without a read, and loading it
there as well changes nothing. The averaging network uses the history word
in phases 3 to 6 of the pixel that read it in phase 1, after the register
has taken it. Before the first read after power-up the two could differ
only if the register and the model's output started from different values,
and the mutant runs start both from all ones. We checked the argument with
a k-induction proof (SymbiYosys with Yices) of ``sram_512x64`` and the
kit's model from any start state: after the first read the register equals
``A_DOUT`` in every cycle without a read, and a register that loads
``A_DOUT`` at every edge equals it from the second edge after the first
read. Both properties failed at once with a copy of the model that passes
write data through. ``make formal-sram-hold`` repeats the proof
(``tests/formal/sram_hold.sv``) and the failing write-through copy, in about
two seconds, and CI runs it.

Release 1.2 ECO
---------------

Release 1.2 adds ``CTRL.UNIFORMITY_MIN`` (bits 23:16, reset 0). Every pixel
whose uniformity is below it is sent with retardation and axis 0, and every
line uses the value that ``CTRL`` held at its line start. The release 1.1
sources stay as they are. The RTL, the reference model with the case
generator and the testbench are changed by patches in ``eco/``, which ``make
eco-source`` applies to a copy in ``build/eco/src``.

The patched model masks each pixel with its own line's value, and
``tests/model/test_mask.py`` checks the edges of the comparison, that each
line keeps its own value, that the other ``CTRL`` bits change nothing and
that pads stay zero. In the lines file, bits 31:24 of a line's word carry the
field, above the calibration version (23:16) and ``CTRL`` bits 11:0. The
locked cases have 0 there, and the patched generator writes them byte for
byte as before. ``--cases`` points it at the repository's ``tests/cases``
from the copy.

The patched bench keeps every check of the locked one. Only the expected
``CTRL`` bits 23:16 change, which now read back what was written: the
register run expects 0x00FF0F01 after a write of all ones, and the writing
rule and every ``CTRL`` shadow carry the field.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-model-test``
     - the model tests of the patched copy
   * - ``make eco-cases``
     - writes every case with the patched generator into ``tests/cases``
   * - ``make eco-cases-check``
     - writes every case into a scratch folder and fails on any difference
       with ``tests/cases``, or on a committed case file that no case writes
   * - ``make eco-cases-check-case``
     - the same check on a copy of the cases with one pixel word changed,
       which must fail
   * - ``make eco-bench``
     - the sign-off's design and bench checks of the patched bench (see
       below)

Threshold case
~~~~~~~~~~~~~~

The ``threshold`` case is twelve lines of the layered tissue at one angle
with a vessel across depths 241 to 359. The flow in the vessel turns the
speckle phase from line to line, by up to 100 degrees at its centre and not
at all at its walls. Where the step is near 72 degrees five lines cancel and
the uniformity falls to 0, so the vessel gives every uniformity from 0 up to
that of the tissue around it. Lines 6 and 8 are cut by early line starts at
bins 513 and 520. The thresholds were picked from the uniformities of each
line. The generator prints the table below, and it fails if 0, 1 or 255 lose
their pixels at the threshold (and, for 1 and 255, one below it), if
uniformity 0 is not both masked and sent, or if two lines in a row share a
threshold.

.. list-table::
   :header-rows: 1

   * - Line
     - UNIFORMITY_MIN
     - Pixels with data
     - Masked (changed)
     - At the threshold
     - One below
     - At uniformity 0
   * - 0
     - 51
     - 512
     - 139 (136)
     - 373
     - 136
     - 0
   * - 1
     - 101
     - 512
     - 117 (114)
     - 116
     - 3
     - 0
   * - 2
     - 8
     - 512
     - 12 (12)
     - 7
     - 12
     - 0
   * - 3
     - 1
     - 512
     - 23 (23)
     - 13
     - 23
     - 23
   * - 4
     - 255
     - 512
     - 231 (228)
     - 281
     - 107
     - 10
   * - 5
     - 0
     - 512
     - 0
     - 10
     - none
     - 10
   * - 6 (cut at bin 513)
     - 64
     - 1
     - 1 (0)
     - 0
     - 1
     - 0
   * - 7
     - 26
     - 512
     - 47 (47)
     - 30
     - 4
     - 0
   * - 8 (cut at bin 520)
     - 205
     - 8
     - 8 (4)
     - 0
     - 5
     - 0
   * - 9
     - 0
     - 512
     - 0
     - 8
     - none
     - 8
   * - 10
     - 153
     - 512
     - 232 (229)
     - 280
     - 107
     - 0
   * - 11
     - 204
     - 512
     - 232 (229)
     - 280
     - 107
     - 0

"Changed" counts the masked pixels whose retardation or axis is not 0. The
other pixels of the cut lines are pads, which stay zero. Depths 0 to 3 never
carry a retardation or an axis, because the differential stage needs depth
z - 4, so the mask cannot show there, and the only pixel of line 6 is one of
them. The cut at bin 520 therefore keeps depths 4 to 7, which its threshold
of 205 masks and the next line's 0 would not.

Threshold run
~~~~~~~~~~~~~

``+test=threshold`` first checks the field in ``CTRL``: byte strobe 2 alone
writes it, byte 3 is ignored and bits 31:24 read 0. It then runs the case
four times. Each pass after the first starts with a core reset, so that the
history is empty as in the model, and every pass must match the case bit for
bit and end with the counters that the case implies.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Pass
     - Drives
     - Checks
   * - 1
     - The writing rule, which writes the next line's ``CTRL`` in mid-line
       (bin 64). ``m_axis_tready`` is held low for 600 cycles from depth 300
       of line 4 (threshold 255).
     - No bin is taken in the second half of the stall, and 32 pixels (a
       full FIFO) leave within 34 cycles after it. The line after the cut at
       bin 513 starts before the cut line's depth 0 leaves.
   * - 2
     - Every line start but the first is held and then offered against a
       ``CTRL`` write. At odd lines the line's own value is written in
       mid-line of the line before (bin 700, or bin 300 of a cut line), and a
       decoy (threshold 0 or 255) lands on the edge at which ingress samples
       the start, one edge after the input port takes it. At even lines the
       line's own value lands on the edge at which the port takes the start.
     - Odd lines keep their own value and even lines take the new one.
       ``CTRL`` takes a written value at the edge that raises
       ``s_axil_bvalid``, and the bench fails if that edge is not 1 or 0
       edges after the start, or if the case cannot tell the two values
       apart on that line.
   * - 3
     - ``s_axil_aresetn`` at its minimum length at bin 300 of line 4
       (threshold 255), with the writing rule off in that line. Then
       ``ENABLE`` and ``GAIN_SHIFT`` are written with strobes 0 and 1 only.
     - ``CTRL`` reads 0x600 after the reset and 0x301 after the write. Line
       4 keeps 255, and line 5 starts with 0.
   * - 4
     - ``rst_n`` at its minimum length at bin 700 of line 0, with ``CTRL`` at
       line 0's value. Then the case from its start with no ``CTRL`` write.
     - ``CTRL`` is kept, and line 0 uses its threshold of 51. The rest of
       line 0 counts as dropped bins.

The sign-off's bench check runs only the runs of the design file, and the
locked list already has the twelve that a design may have. The sign-off
configuration ``psoct_engine_eco1`` therefore names the threshold run as an
extra bench of the same top, which the sign-off accepted and counts for
coverage and mutants (not at a release), but its bench check left the run
out. ``make eco-bench`` runs the design and bench checks of
``psoct_engine_eco1`` and of ``psoct_engine_eco1_threshold``, whose design
file is ``eco/design.json`` with ``+test=threshold`` as its only run.

The results below come from ``make eco-bench`` and the coverage and mutant
run at commit 4834fa9, with the RTL patch after the design review, and from
the model and case targets at commit c389e36, whose model patch is the same.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-bench``, ``psoct_engine_eco1``
     - lock 2 of 2, design 14 of 14, bench 16 of 16 (the twelve locked
       runs)
   * - ``make eco-bench``, ``psoct_engine_eco1_threshold``
     - design 14 of 14, bench 5 of 5 (the threshold run). Line 7 started 80 cycles before depth 0 of line 6 left,
       and a ``CTRL`` write took effect 4 edges after it was offered.
   * - ``signoff run signoff/psoct_engine_eco1.toml --only
       coverage,mutants -j 4`` (8 min 35 s)
     - lines 1,222 of 1,222, branches 412 of 416 (99.0%, the four of release
       1.1), mutants 28 of 30 (93.3%) and 19 of 20 (95%) with the three
       survivors of release 1.1
   * - ``make eco-model-test``, ``make eco-cases-check``, ``make
       eco-cases-check-case``
     - 11 tests passed, the cases match, the changed copy failed as it must

Every new line and both arms of every new branch are reached, by the locked
runs alone too (the pads of the ``errors`` case reach the zero arm of the
mask). None of the 50 mutants that the sign-off drew lies in the new logic.
So we planted faults in a copy of the patched RTL, each switched on by a
plusarg, and ran the threshold run of the bench at commit b58613f on each in
Verilator. The copy was made for this run only and is not kept.

.. list-table::
   :header-rows: 1

   * - Fault
     - Threshold run
   * - compare with ``<=`` instead of ``<``
     - fails at line 0, depth 4
   * - ingress takes the threshold at ``line_load`` instead of the line start
     - fails at line 0
   * - ingress samples the line start one edge late
     - fails at line 1 (the decoy is taken)
   * - ingress samples ``CTRL`` as it was one edge earlier
     - fails at line 2 (the new value is missed)
   * - the field not cleared by the register reset
     - fails (``CTRL`` reads 0x00FF0600)
   * - the field written by byte strobe 1
     - fails (``CTRL`` byte 2)
   * - pads send their uniformity
     - fails at line 6, depth 1 (the ``errors`` run fails too)
   * - the held threshold or the issue register's threshold resets to 255
     - passes (one run each)

The faults that pass change nothing at the ports. Each of the two registers
is loaded before it is used after a reset (the held copy at the line start,
the issue register at depth 0 from the held copy), so its reset value never
reaches a pixel. The resets are there for the proof that the ECO with the
field at 0 equals release 1.1 (``make equiv-eco-tie``). A mutant that a
later draw puts there will survive any bench and needs an argument like this
one.

An earlier form of the patch kept a copy of the threshold in egress, taken
when depth 0 arrived, and compared depths 1 to 511 with it. Comparing every
depth with the issue register, or depth 0 with the copy of the line before,
passed the threshold run too, and the design review showed why: the next
line's threshold reaches the issue register at its depth-0 issue, at least
512 cycles after the last real pixel of the line before, which has reached
egress long before. The copy was removed (review entry 28).

150 MHz grade
-------------

Release 2.0 folds release 1.2's patches into the sources, so the RTL, model,
case generator and bench hold ``CTRL.UNIFORMITY_MIN``, the bench equals the
locked release 1.2 bench and ``tests/cases`` holds the threshold case beside
the others. ``make cases-check`` regenerates every case from the model, the
threshold case included, and compares byte for byte. The release 1.2 targets
that patched a copy (``make ci-eco``, ``eco-bench`` and the rest) stay in
commit b484568.

The bench runs at the grade's periods (``design_150.json``, 6.666 and 13.332
ns). Its twelve runs go through the sign-off command's ``bench`` and
``gatesim`` checks, and the threshold run is the only run of
``signoff/psoct_engine_150_threshold.toml`` (``make bench-threshold``), since
a design lists twelve runs at most. On a clean checkout of cc5a554 (run R1 of
the run record *Release 2.0: the 150 MHz grade*):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``, twelve runs
     - 16 of 16 items, every run ``BENCH PASS``
   * - ``gatesim``, synthesized and final netlists
     - 24 of 24 items, from three random start states and all ones
   * - threshold run, design, bench and gatesim
     - 3 checks passed
   * - ``coverage``
     - lines 1,225 of 1,225, branches 412 of 416 (99.0%), the four of
       release 1.1
   * - ``mutants``
     - 28 of 30 (93.3%) and 19 of 20 (95%), the same three survivors as in
       release 1.0

The new lines (the reset release copies and ``line_taken``) are covered by
the locked runs. None of the 50 mutants drawn lies in them.

Two unit benches failed on the folded sources and were brought up to the
field. The egress bench left ``line_uniformity_min`` unconnected, so every
beat carried X in bits 23:0. It now ties the field to 0, since the bench of
the block covers the mask. The register file's bench expected bits 23:16 of
``CTRL`` to read 0, and now expects the written byte and checks
``cfg_uniformity_min``. The egress bench also checks ``count_lines`` at
every edge against the rule of release 2.0 (a line counts at the second edge
after its last beat). With the counter of release 1.2 put back it fails at
the first line (``count_lines 1 at cycle 2093, expected 0``).

The pin check (``make check-pins-release``) compares the die and every pin
shape of a DEF with ``tests/cases/pins_release_1.2.tsv``, written by
``scripts/pin_list.py`` from release 1.2's routed DEF. It runs in CI on the
placed DEF and in ``make signoff`` on the final one, and a copy with
``m_axis_tlast`` moved by 0.48 um fails on that pin alone.

In CI the placed netlist is proved against the synthesized one as before,
with the spare cells taken out of its copy first (``tools/remove_spares.py``)
and their loads on the next scan inputs tied low. The spares have no partner
in the synthesized netlist, and the checker refuses such registers in a
paired job. The NAND-to-NOR case still ends NOT-EQUIVALENT. The sign-off
run's ``equiv`` check compares the final netlist, spares included, with the
synthesized one and passes (6,478 of 6,478 registers).

The registered selects that were tried in the arithmetic units (section 150
MHz grade of *psoct_engine specification*) passed their unit benches at
``PIXEL_CYCLES`` 4 and 6 (4 to 6 for two units), the twelve runs and the
threshold run before they were taken out for power. The recursion's rework
broke two cases of ``make formal-mutants``, which name structure of the
release 1.2 text, and these pass again with that text.

Release 2.1 ECO
---------------

Release 2.1 adds ``CTRL.AXIS_NEGATE`` (bit 24, reset 0). When it is set,
every pixel of a line leaves with its axis angle a replaced by (4096 - a) mod
4096, so 0 and 0x800 stay as they are. A masked pixel keeps axis 0, and each
line uses the value that ``CTRL`` held at its line start. As in release 1.2,
the release 2.0 sources stay as they are and ``make eco-source`` applies the
patches in ``eco/`` to a copy in ``build/eco1/src``. The field is a register
on ``clk`` that loads on the ``clk`` edge which is also the ``s_axil_aclk``
edge where the rest of ``CTRL`` loads, so the bench can time it against a
line start exactly as it times ``UNIFORMITY_MIN``.

The patched model negates the angle ahead of the mask. In the lines file,
bit 12 of a line's word carries the field, and every locked case has 0
there, so the patched generator writes the locked cases byte for byte as
before. ``tests/model/test_mirror.py`` checks the codes 0, 1, 0x7FF, 0x800
and 0xFFF, a masked pixel, that the negation changes bits 23:12 alone, that
each line keeps its own setting and that pads stay zero. The locked test of
the free ``CTRL`` bits set bits 31:24 and failed on the patched model, so the
patch narrows it to bits 31:25. The release's ``make cases-check`` runs on a
copy of ``tests/cases`` without the mirror case, because its generator counts
a case file that it does not write as a difference.

The patched bench keeps every check of the locked one. Only the expected
``CTRL`` bit 24 changes: the register run expects 0x01FF0F01 after a write of
all ones, and the threshold run expects bit 24 after its write of byte 3.

Mirror case
~~~~~~~~~~~

The phantom has layers whose axes lie half a degree off 0 and 90 degrees, so
noise spreads the angle over the codes on both sides of 0 and of 0x800. The
setting changes at every line start. Line 2 has the vessel of the threshold
case and a threshold of 128.

.. list-table::
   :header-rows: 1

   * - Line
     - ``AXIS_NEGATE``
     - ``UNIFORMITY_MIN``
     - Real depths
     - Pixels the negation changes
     - Codes of interest sent
   * - 0
     - 1
     - 0
     - 512
     - 507
     - 0x000 0x7FF
   * - 1
     - 0
     - 0
     - 512
     - 508
     - 0x7FF 0x801
   * - 2
     - 1
     - 128
     - 512
     - 403 (104 masked, each with an axis)
     - 0x000 0x001 0x7FF 0x801
   * - 3 (cut at bin 513)
     - 0
     - 0
     - 1
     - 0
     - none
   * - 4
     - 1
     - 0
     - 512
     - 506
     - 0x7FF 0x800
   * - 5
     - 0
     - 0
     - 512
     - 508
     - 0xFFF
   * - 6 (cut at bin 520)
     - 1
     - 0
     - 8
     - 4
     - none
   * - 7, 9, 11
     - 0
     - 0
     - 512
     - 505 to 508
     - 0x000 0x001 0x7FF 0x800 0xFFF
   * - 8, 10
     - 1
     - 0
     - 512
     - 507
     - 0x000 0x001 0x7FF 0x801 0xFFF

Counts start at depth 4, because depths 0 to 3 never carry an axis. The
generator fails unless the negated lines send every code of 0, 1, 0x7FF,
0x800, 0x801 and 0xFFF, a negated line masks pixels that would carry an
axis, depths 4 to 7 of the line cut at bin 520 show the negation, and the
setting changes at every line.

Mirror run
~~~~~~~~~~

``+test=mirror`` first checks the field alone, then runs the case four
times, each pass after the first from a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Pass
     - Drives
     - Checks
   * - 0
     - Byte strobe 3 alone, strobes 0 to 2 with bit 24 set and clear, a
       write of all ones, ``s_axil_aresetn``, a write and a read of
       ``CTRL`` offered together, and two writes in a row that set and
       clear the field, at gaps 0 to 5 with and without held responses.
     - ``CTRL`` reads 0x01000600, 0x01000000, 0x00000000, 0x01FF0F01 and
       0x00000600 in turn, so bits 31:25 read 0. The read offered with a
       write returns the new bit 24, and the second of two writes wins.
   * - 1
     - The writing rule, which writes the next line's ``CTRL`` at bin 64,
       with read-back. ``m_axis_tready`` is held low for 2,000 cycles from
       depth 496 of line 4.
     - No bin is taken in the second half of the stall and 32 pixels leave
       within 34 cycles after it, so the FIFO held depths 496 to 511 of line
       4 (set) and 0 to 15 of line 5 (clear). Line 4 starts 80 cycles before
       depth 0 of the cut line 3 leaves, and line 7 starts 69 cycles before
       depth 4 of the cut line 6 leaves.
   * - 2
     - Every line start but the first is timed against a ``CTRL`` write
       that flips the field. At lines 1, 5 and 9 the flip lands on the edge
       at which ingress samples the start, after the line's own value was
       written in mid-line. At lines 7 and 11 it is written with byte strobe
       3 low on the edge before. Even lines get their own value on the edge
       before. Line 3 carries no axis and only gets its own value.
     - Lines 1, 5, 9, 7 and 11 keep their own setting, even lines take the
       new one, and ``CTRL`` reads unchanged after the write with strobe 3
       low.
   * - 3
     - ``s_axil_aresetn`` at its minimum length at bin 300 of line 8 (set),
       between its start and its depth 0, with the writing rule off. Then
       ``ENABLE`` and ``GAIN_SHIFT`` are written with strobes 0 and 1.
     - ``CTRL`` reads 0x600, line 8 keeps the negation and line 9 starts with
       the field clear.
   * - 4
     - ``rst_n`` at its minimum length at bin 700 of line 0, then the case
       from its start with no ``CTRL`` write.
     - ``CTRL`` keeps bit 24 and line 0 is negated.

Every pass must match the case bit for bit and end with the counters that
the case implies. Before a pass the bench also fails if the case cannot show
what it drives: the two settings must differ and some pixel of the line must
carry an axis other than 0 and 0x800. On the release 2.0 RTL the run fails
in pass 0 (21 errors, ``CTRL byte 3 reads 0x00000600``).

Results
~~~~~~~

From ``make eco-bench``, ``make eco-model-test``, ``make eco-cases-check``
and ``make eco-cases-check-case`` on the patched copy:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``psoct_engine_150_eco1``, lock, design, bench, coverage, mutants
     - lock N/A outside the project's checkout, design 14 of 14, bench 16 of
       16 (the twelve locked runs), lines 1,246 of 1,246, branches 425 of 429
       (99.1%, the four of release 1.1), mutants 28 of 30 (93.3%) and 19 of
       20 (95%) with the three survivors of release 1.0
   * - ``psoct_engine_150_eco1_mirror``, design, bench
     - 14 of 14 and 5 of 5 (the mirror run, 1.4 s)
   * - ``psoct_engine_150_eco1_threshold``, design, bench
     - 14 of 14 and 5 of 5 (the threshold run)
   * - model tests, cases
     - 20 passed, the cases match, the copy with one mirror pixel turned back
       to its un-negated axis fails on ``mirror.pixels.hex``

Every new line is reached. The negated arm of the egress select is reached by
the mirror run alone (branches 98.8% without it). None of the 50 mutants
drawn lies in the new logic, so we planted faults in a copy of the patched
RTL, each switched on by a plusarg, and ran the mirror run on each in
Verilator. The copy was made for this run only and is not kept.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mirror run
   * - the field loads at the first ``clk`` edge of the write (no phase
       register)
     - fails at line 1, depth 4 (pass 2, the flip is taken)
   * - the field loads one ``clk`` edge after the rest of ``CTRL``
     - fails at line 2, depth 4 (pass 2, the new value is missed)
   * - byte strobe 3 ignored
     - fails (``CTRL bytes 0 to 2`` reads 0x00000000)
   * - the field not cleared by ``s_axil_aresetn``
     - fails (``CTRL`` reads 0x01000600 after the register reset)
   * - bit 24 not read back
     - fails (``CTRL byte 3`` reads 0x00000600)
   * - the held copy loads one edge after the line start
     - fails at line 1, depth 4 (pass 2)
   * - the held copy samples the field as it was one edge earlier
     - fails at line 2, depth 4 (pass 2)
   * - the line copy loads the field itself at depth 0
     - fails at line 0, depth 4 (pass 1, the rule's mid-line write is taken)
   * - egress uses a copy loaded at the line start
     - fails at line 0, depth 493 (pass 1, the next line's start)
   * - a masked pixel of a negated line keeps its data
     - fails at line 2, depth 250
   * - the angle inverted instead of negated
     - fails at line 0, depth 0 (0 leaves as 0xFFF)
   * - the core reset clears the field
     - fails (``CTRL after core reset`` reads 0x00000301)
   * - the negation applied as a pixel leaves the FIFO, with the flag of
       the line then loaded
     - fails at line 4, depth 497 (pass 1, the full FIFO)

The case checks of the bench fail on copies of the case in which line 5 takes
line 4's setting, no negated pixel leaves with 0x800, or line 2 has no
threshold. With the stall shortened to 300 cycles the two FIFO checks fail,
and with line 7 held back by 3,000 cycles the cut line check fails (-2,388
cycles).

The reset values of the held and line copies never reach a pixel, since each
is loaded before it is used after a reset, and neither does that of the
phase register, since no write to ``CTRL`` can execute at the release of the
register reset. A mutant that a later draw puts there will survive any bench
and needs an argument like this one.

Release 2.2
-----------

Release 2.2 carries release 2.1's function in its sources. The RTL, model,
bench and case generator took release 2.1's patches, so the bench is the
locked one and ``make cases-check`` checks every case, the mirror case
included, against the generator. ``CTRL.AXIS_NEGATE`` is now a register on
``s_axil_aclk`` beside the rest of ``CTRL``, and the mirror run checks it at
the same events as before (writes in mid-line and in the cycle of a line
start, either reset alone, a stalled output with two lines in the FIFO). The
unit testbenches of the register file and the recursion took the field, and
the recursion testbench fails when it reads no vectors.

The power measures keep every port and register value of release 2.1 in
every cycle, but not every register's next-state function: registers that
loaded in every cycle of a unit's clock now load only at the edge after
their source loads, the differential stage has six new select registers,
and the averaging network's operand isolation changes ``current_power`` and
``coherent`` in cycles where nothing reads them. So no register-by-register
proof against release 2.1's RTL was made. These stand instead:

* the unit testbenches at ``PIXEL_CYCLES`` 4 and 6 in both simulators, which
  compare every unit output in every cycle against the vector models,
* the locked bench, the mirror run and the threshold run on the RTL, the
  synthesized netlist and the final netlist (sign-off ``bench`` and
  ``gatesim``, ``make bench-runs``),
* sign-off ``equiv`` (final netlist against the synthesized one, every
  register) and ``rtl`` (final netlist against the RTL).

Coverage and mutants come from the sign-off run of ``psoct_engine_150_lp``,
whose extra bench holds the mirror and threshold runs: 100% of 1,118 lines,
429 of 431 branches (99.5%), mutants 30 of 30 caught and 19 of 20 of the
control set (one set aside). The mutants are drawn from the RTL, so these
are not the mutants of release 2.1.

Release 3.0
-----------

The compact derivative has release 2.2's RTL, bench and cases, so the
function is verified as for release 2.2, and its sign-off run repeats the
bench, coverage and mutants. What changes is the layout, and the runs that
look at a layout run on both:

* sign-off ``gatesim`` (the locked bench on the derivative's synthesized and
  final netlists) and ``make bench-runs LAYOUT=compact`` (the mirror and
  threshold runs on the RTL and both netlists),
* sign-off ``equiv`` and ``rtl`` on the derivative's final netlist, and in CI
  the proof of its placed netlist against the synthesized one, with a
  changed-gate case that must fail,
* the scan shift through every chain of its stitched netlist, with three
  broken copies that must fail on the broken chains alone (``make ci-scan``
  and the own checks of ``make signoff``),
* its floorplan check against its own outline and the 55 to 60% starting
  utilization that its die goals give, with the bad floorplan case, and its
  pin check against ``tests/cases/pins_compact.tsv``, with a copy whose
  ``m_axis_tlast`` moved one track that must fail.

Release 4.0
-----------

The deep-range derivative (``psoct_engine_deep``) shares the RTL of the
other products with ``LINE_DEPTHS`` at 1,024 and the macro ``PSOCT_DEEP``,
and has a bench and cases of its own. The locked bench and cases are left as
they are for the two 1,024-bin products.

* The model takes the line length (``Engine(depths)``), and
  ``tests/gen_cases.py`` writes the derivative's cases beside the others:
  ``deep_workload`` (6 lines of 2,048 bins), ``deep_short``,
  ``deep_corners``, ``deep_errors`` (cuts at bins 1,023, 1,025, 2,000 and
  2,047, stray bins, disabled lines), ``deep_config``, ``deep_layers``,
  ``deep_mirror`` and ``deep_threshold``. ``make cases-check`` covers them,
  and its failing case also turns back one ``deep_mirror`` pixel and removes
  a ``deep_workload`` file. ``tests/model/test_deep.py`` checks ``tlast`` at
  depth 1,023, the cut and pad rules at bins 1,023 to 2,047, dropped bins,
  the history across 1,024 depths, and that the first 512 depths of a deep
  line equal the 512-depth model's.
* The bench is the locked bench with ``tests/deep/bench.patch``, written from
  the interface alone and applied by ``make deep-bench-source`` to copies in
  ``build/deep/tb``; a patch that does not apply exactly leaves no copy. It
  reads the ``deep_`` cases, expects ``ID`` 0x50534F44, 1,024 pixels a line
  and the 6,000-cycle budget, and adds checks of its own: every workload
  line is 2,048 bins and gives 1,024 pixels, each line start is taken
  within 32 cycles of the previous line's bin 2,047 (4 measured), the errors
  case must cut at bins 1,023, 2,000 and 2,047, the core reset run cuts lines
  at bins 1,023 and 1,024, and the layers run replays five lines after 1, 1,
  2 and 1 dropped lines, which puts a restart at each of the four history
  slots (the pass fails at pixel 0 without the dropped lines).
* ``sram_1024x64`` asserts the two-cycle read in every simulation: no access
  in the cycle after a read, and read data that loads at the second edge
  after a read access and holds at every other edge. The capture checks look
  back at the access (``enable`` high, ``write`` low) rather than at
  ``read_due``. ``make sram-unit`` shows them failing on two back-to-back
  reads and on a copy of the wrapper whose ``read_due`` is loaded from the
  access, which captures at the first edge. An earlier form of the check,
  against ``read_due``, passed that copy, and only the unit bench failed it.
  Changing it left both synthesized netlists byte for byte as they were.
* The unit benches of ingress, the averaging network and egress also run at
  1,024 depths (``make unit``), with line starts at bins 1,023 and 2,000.
* ``make equiv-rtl-frozen`` proves the RTL at 512 depths equal to a frozen
  RTL, register by register, and a copy with a changed ``ID`` must fail it.
  Both run in CI. In release 4.0 the frozen RTL was release 2.2's
  (a6b4031). Release 4.1 changes ingress on purpose, so the target now
  takes release 4.1's RTL (7b0bf51) and guards it against later commits.

From sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` of
``psoct_engine_150_deep`` in run R9 (``make signoff`` on a clean checkout of
9bafb6c; ``make deep-bench`` runs the same four checks alone): every run ends
``BENCH PASS`` with ``bench_pixel_cycles`` 4.0 and ``bench_line_cycles``
5,120.8, lines 1,134 of 1,134 and branches 433 of 435 are reached (the
divider's zero divisor and one register-file branch are not), and the
mutants are caught 30 of 30 and 20 of 20. The mirror and threshold runs
pass as runs of their own (``make bench-runs LAYOUT=deep``, in run R9 on
the RTL and both netlists). A further draw
of mutants (``--seed 2``), beyond the one that sign-off takes, left one
survivor: ``!value[19]`` held at 0 in the recursion's ``saturate12`` on
``rotation_w_next``, which changes only a positive saturation of w. It lies
in logic shared with release 2.2. No input stream can reach it, because the
renormalization keeps every component of q at or below 1.0 whenever the
step quaternion is shorter than sqrt(3), and it is at most 1.615 long. The
recursion's unit bench now writes rotations far from unit length into the
unit's registers, and the mutant fails it (*Depth recursion (u_recur)*,
Verification). The locked bench and cases are unchanged, so a sign-off draw
of this mutant would still see it survive.

Ingress unit bench
------------------

``tests/unit/ingress_tb.sv`` runs with ``make -f tools/sim_ingress.mk
ingress-unit`` (``PIXEL_CYCLES`` 4 and 6, four-state simulator and
Verilator) and ``edge-deep`` (1,024 depths, 1024x64 buffer). Its reference
frames every beat that the port takes, and the bench checks every pixel
(flags, depth, J), the issue register at each depth 0 (angle,
``GAIN_SHIFT``, ``UNIFORMITY_MIN``, ``AXIS_NEGATE``, restart) and that it
moves only with ``line_load``, the ``line_load`` and pixel spacing, the
credit limit, the demux buffer's reads, the status flags and the counters.

A line takes the cfg inputs as they stand in the cycle after the edge at
which the port takes its start bin. The reference takes each beat one edge
later with the inputs it sees there, so a change at the port's edge reaches
the line and a change one edge later, or while the start waits inside
ingress, does not. The inputs change at random edges: 1 in 200, 1 in 8 more
while a start waits in the skid buffer, 1 in 25 in the random mix. A run
fails unless some random write met a waiting start and some met the port's
edge of a start.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Scenario
     - Drives
     - Checks besides the reference
   * - back-to-back lines
     - five whole lines at full rate, credits back at once, random writes
       leave ``ENABLE``
     - prints ``line period`` per line (below)
   * - start held behind a credit
     - credits stop so that bin 2L - 1 waits at the head with the next
       start in the spare entry; four writes over 40 cycles, every field,
       ``ENABLE`` 0 among them and last
     - at each write the start waits (spare entry, no credit left); the
       line runs with its own values
   * - timed writes (four)
     - a write at the port's edge of a start, and one an edge later, for a
       start after idle and for one behind a whole line's bin 2L - 1
     - at the port's edge the line takes the write (``ENABLE`` 0 drops the
       waiting line), an edge later it keeps its own; the framer took the
       idle start at the later edge, the other waited there and behind a
       read in the issue pipeline
   * - start held behind pads
     - a line cut at bin L + 2, the next at L + 1, so its bin L waits for
       the pads with the third start in the spare entry; three writes
     - at each write the pads run and the start waits; the third line runs
       with its own values
   * - the others
     - bins before the first start, random gaps, credit starvation, early
       starts with pads, slow credits, extra bins, disabled lines and
       restart, a restart kept over a cut line, random mix, resets in the
       first and second state, counters into saturation
     - saturation reached; at least three restart lines

L is ``LINE_DEPTHS``. A scenario that stalls fails, and a core reset clears
it for the next one. On the RTL before the repair (a2fbe88), at
``PIXEL_CYCLES`` 4, both simulators fail: from the back-to-back lines on,
lines run with a ``GAIN_SHIFT``, ``UNIFORMITY_MIN`` or ``AXIS_NEGATE``
written after their start, and the held starts are dropped or run with the
last write.

For each line of the back-to-back scenario the bench prints the cycles since
the previous line start taken at the port, and the first state's hold-off:
the edge at which the framer takes bin L - 1, less the port's edge of bin 0,
less L. Credits return one cycle after each pixel, not through egress as in
the engine.

.. list-table::
   :header-rows: 1

   * - ``PIXEL_CYCLES``, L
     - first line from idle
     - steady state
     - hold-off, steady (first line)
   * - 4, 512
     - 2,556
     - 2,561
     - 5 (0)
   * - 5, 512
     - 3,066
     - 3,072
     - 6 (0)
   * - 6, 512
     - 3,576
     - 3,583
     - 7 (0)
   * - 4, 1,024
     - 5,116
     - 5,122
     - 6 (0)
   * - 5, 1,024
     - 6,138
     - 6,145
     - 7 (0)
   * - 6, 1,024
     - 7,160
     - 7,168
     - 8 (0)

The rows at 5 come from ``ingress-verilator`` with ``EDGE_CYCLES=5`` (and
``EDGE_DEPTHS=1024`` for L = 1,024). The hold-off is the start bin's wait in
the input buffer behind the last bin of the line before (the pacing counter)
and its read in the issue pipeline, one cycle longer at L = 1,024, whose
buffer read takes two cycles. The port's stalls in the first state, which
the bench prints too, equal it at every row: the port takes the start bin at
the second state's interval and holds off the bins behind it, and the first
state then runs at one bin per cycle.

Known limits
------------

* The expected data come from the case files only. A fault shared by the
  model and the RTL passes.
* The bench never overrides ``PIXEL_CYCLES``, so one build checks one
  interval. The expected figures follow the register.
* Counter saturation is checked for the three error counters only, because
  65,535 output lines would take far too long.
* The register reset meets the input stream at a line start and at one
  position inside a line. Commits against a line's calibration read are
  swept under the core reset only.
* The RTL assertions skip the first three ``clk`` edges after power-up and
  after each core reset. Verilator runs them too, but the sign-off runs
  start it from zeros, so only the simulator's runs above start them from
  a random state.
* The random start covers the design alone. The bench starts from its
  declared values.
* ``STATUS.BUSY`` is checked inside a line and at the end of a case, not at
  the exact cycle it falls.
* ``scan_en`` and ``scan_in`` are held at 0 and ``scan_out`` is not
  checked. ``test_mode`` is raised only for the reset checks and the
  ``corners`` case of the test_mode run.
