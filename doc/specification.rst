psoct_engine specification
==========================

``psoct_engine`` turns one A-line of Jones-matrix OCT data into 512 depth
pixels of local retardation, optic-axis angle and uniformity. It sits between
the FFT block (north) and the scan converter (south) of the catheter PS-OCT
processor, as one flat block in IHP SG13G2 with seven
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. The core clock is 150 MHz from
release 2.0 (120 MHz in releases 1.0 to 1.2) and the block delivers one depth
pixel every ``PIXEL_CYCLES`` = 4 cycles, which gives a 50 kHz A-line rate
(40 kHz at 120 MHz). The ports, registers and reset behaviour are in
*psoct_engine interface*. This document gives the data flow,
the arithmetic that the reference model (``model/``) computes bit for bit, the
clocking, the floorplan and the size.

Data flow
---------

An A-line is 1,024 depth bins on the input stream. Each bin carries the H and
V complex samples of one depth. Bins 0 to 511 belong to the first input
polarization state and bins 512 to 1,023 to the second, depth-multiplexed
state. The first state is written into the demux buffer at one bin per cycle.
Each second-state bin 512 + z is then paired with its first-state copy at
depth z, and the pair goes down the pipeline as pixel z. The units below each
take one pixel per ``PIXEL_CYCLES`` cycles and share their multipliers over
that interval.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Work at depth z
     - Memories
   * - Ingress
     - ``u_ingress``
     - input skid buffer, line framing, demux buffer, Jones matrix J(z),
       credits
     - ``u_demux_buf``
   * - Compensation
     - ``u_comp``
     - K = C J with the line's calibration matrix C, transpose
       symmetrization, narrowing to the 60-bit word S(z)
     - ``u_cal_row0``, ``u_cal_row1``
   * - Averaging network
     - ``u_avg``
     - sum over five A-lines by four depths, sample power, uniformity
     - ``u_hist0`` to ``u_hist3``
   * - Differential stage
     - ``u_diff``
     - local round-trip matrix between depths z-4 and z, its matrix log
       (retardation and axis)
     - none
   * - Depth recursion
     - ``u_recur``
     - overlying rotation as a unit quaternion, axis correction, axis angle
     - none
   * - Egress
     - ``u_egress``
     - output FIFO and skid buffer, packing, line framing
     - none
   * - Register file
     - ``u_regs``
     - AXI4-Lite slave on ``s_axil_aclk``, configuration, status,
       calibration window
     - none

Number formats
--------------

Every value is a two's-complement integer. A fixed-point value is written
with its scale, so "2^14 scale" means that 16384 stands for 1.0. Angles are
binary angles: a 16-bit binary angle counts one turn as 65,536, a 12-bit one
as 4,096. Every narrowing uses one operation, ``rne_sat(x, s, w)``: divide by
2^s, round to nearest with ties to even, then saturate to a signed w-bit range
(-2^(w-1) to 2^(w-1)-1). ``rne(x, s)`` is the same without saturation, used
where the range is proven. All intermediate sums are exact (no wrap), and the
widths below are large enough for that.

CORDIC
~~~~~~

Every CORDIC runs exactly 14 iterations (i = 0 to 13), on integers, with
arithmetic right shifts (floor) and the angle table
ATAN16[i] = round(atan(2^-i) x 65536 / 2 pi) = 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1. The gain K of 14 iterations is about
1.64676. Two constants follow from it: CORDIC_UNIT = round(2^14 / K) = 9949
and CORDIC_GAIN_INVERSE = round(2^15 / K) = 19898.

Vectoring mode takes (x, y) and an optional shadow vector (sx, sy). If x is
negative, x, y, sx and sy are negated and the angle starts at 32768 (half a
turn), else at 0. Each iteration then turns both vectors the same way:

* if y >= 0: x += y >> i, y -= x >> i, sx += sy >> i, sy -= sx >> i,
  angle += ATAN16[i]
* else: x -= y >> i, y += x >> i, sx -= sy >> i, sy += sx >> i,
  angle -= ATAN16[i]

(each line uses the values from before the iteration). The results are x (the
length times K), the angle modulo 65536 (atan2 of the input) and the shadow
vector, turned by minus that angle and scaled by K.

Rotation mode takes (x, y) and a signed 16-bit angle a. Each iteration: if
a >= 0, x -= y >> i, y += x >> i, a -= ATAN16[i]; else x += y >> i,
y -= x >> i, a += ATAN16[i]. The result is (x, y) turned by the angle and
scaled by K. ``model/fixedpoint.py`` is the reference for both modes.

Arithmetic by unit
------------------

Ingress
~~~~~~~

A bin's ``s_axis_tdata`` holds H.I (15:0), H.Q (31:16), V.I (47:32) and V.Q
(63:48), each a signed 16-bit integer. For pixel z, with bin z giving H1 and
V1 and bin 512 + z giving H2 and V2:

J(z) = [[H1, H2], [V1, V2]]

Ingress passes J(z) on unchanged. A pad pixel (see Line framing) carries
J = 0.

Compensation
~~~~~~~~~~~~

The calibration matrix C of the line's catheter angle has four complex
entries, each part a signed 16-bit value at 2^14 scale. Row 0 of the
calibration memory holds C00 and C01, row 1 holds C10 and C11, each entry as
I (low 16 bits) and Q (high 16 bits), C00 or C10 in the low half of the
64-bit word. The unit forms K = C J exactly:

* K00 = C00 H1 + C01 V1, K01 = C00 H2 + C01 V2
* K10 = C10 H1 + C11 V1, K11 = C10 H2 + C11 V2

A complex product (a + ib)(c + id) is (ac - bd) + i(ad + bc). Each product is
16 by 16 bits, and each K part fits 34 bits. Transpose symmetry replaces both
off-diagonal terms by their mean, and the gain shift g (``CTRL.GAIN_SHIFT``,
0 to 15, taken per line) sets the output scale. For each part (I and Q):

* S00 = rne_sat(K00, 14 + g, 10)
* Soff = rne_sat(K01 + K10, 15 + g, 10)
* S11 = rne_sat(K11, 14 + g, 10)

The 60-bit word S(z) holds S00.I (9:0), S00.Q (19:10), Soff.I (29:20),
Soff.Q (39:30), S11.I (49:40) and S11.Q (59:50). It is also the word that the
history memories store, with bits 63:60 zero.

Averaging network
~~~~~~~~~~~~~~~~~

The network keeps the S words of the previous four A-lines in ``u_hist0`` to
``u_hist3``, one line per memory, each with a valid bit. At pixel z it reads
all four memories at address z, and writes S(z) of the current line into the
write slot w, over the oldest line, after reading it. Let S_0 be the current
line and S_1 to S_4 the history lines, where a line whose valid bit was clear
at the current line's depth 0 counts as zero. For each of the six parts:

* line sum L(z) = S_0(z) + S_1(z) + S_2(z) + S_3(z) + S_4(z) (13 bits)
* averaged term A(z) = L(z) + L(z-1) + L(z-2) + L(z-3) (15 bits), where a
  depth below 0 contributes zero

A(z) cannot overflow 15 bits (20 samples of at most 512 in magnitude). For
uniformity, the squared norm of one symmetric sample counts the off-diagonal
term twice:

n(S) = S00.I^2 + S00.Q^2 + 2 (Soff.I^2 + Soff.Q^2) + S11.I^2 + S11.Q^2

* sample power P(z) = sum of n over the five samples at depth z (at most
  five squares of 22 bits, under 2^24)
* window power W(z) = P(z) + P(z-1) + P(z-2) + P(z-3) (under 2^26)
* coherent power F(z) = |A00|^2 + 2 |Aoff|^2 + |A11|^2 (under 2^32,
  unsigned), where |a|^2 = a.I^2 + a.Q^2
* uniformity U(z) = 0 if W(z) = 0, else min(255, floor(256 F / (20 W)))

Because F <= 20 W (Cauchy-Schwarz over the 20 samples), U is 255 for a
perfectly coherent window, and zero samples (missing lines or depths) lower
it. The divisor stays 20 whatever the number of valid samples.

History pointer and valid bits. After reset w = 3 and every valid bit is
clear. At each line's depth-0 pixel the network advances w to (w + 1) mod 4,
takes a snapshot of the valid bits for the line's reads and clears valid[w].
If the line carries the restart flag (see Line framing) the snapshot and all
four valid bits are cleared instead. When depth 511 of a line that was not
cut short is written, valid[w] is set. Pad pixels neither write the history
nor set a valid bit. So a history line is used only after a whole line has
been written into it since reset, and no output depends on an unwritten SRAM
word.

Output to the differential stage: A(z) as six 15-bit parts, in the same order
as S (A00.I in 14:0 up to A11.Q in 89:75), and U(z).

Differential stage
~~~~~~~~~~~~~~~~~~

The stage keeps A of the last four depths of the line. For z >= 4, with
A = A(z) = [[a, b], [b, d]] and B = A(z-4) = [[a', b'], [b', d']], it forms
the local round-trip matrix from the adjugate of B, which avoids a division
and only scales the result by det B:

M = A adj(B), adj(B) = [[d', -b'], [-b', a']]

The Pauli components of M, each doubled, are then:

* t0 = a d' + d a' - 2 b b'
* t3 = a d' - d a'
* t1 = b a' - a b' + b d' - d b'
* t2 = i (b a' - a b' - b d' + d b'), where i (x + iy) = -y + ix

These use seven distinct complex products (28 real products of 15 by 15
bits), and each part of t0 to t3 fits 33 bits. The eight parts are
block-normalized to 15 bits: s1 is the smallest shift for which the widest
part, shifted right by s1 before rounding, fits 15 signed bits, and every
part becomes rne_sat(part, s1, 15) (``block_normalize`` in the model). A part
that rounds out of range saturates. With the normalized parts:

* r0 = t0.I^2 + t0.Q^2
* v_k = t0.Q t_k.I - t0.I t_k.Q for k = 1, 2, 3

For a pure retarder M = c (cos(delta/2) I - i sin(delta/2) n . sigma), these
are r0 = |c|^2 cos^2(delta/2) and v = |c|^2 cos(delta/2) sin(delta/2) n, so
the phase of c drops out. (r0, v1, v2, v3) are block-normalized again in the same way, to 16
bits, giving r0', v1', v2', v3'. Three vectoring CORDICs follow, with inputs
shifted left by 2 bits:

1. V1 on (v1' << 2, v2' << 2), shadow (CORDIC_UNIT, 0): gives x1, and the
   shadow (ca, -sa), which is 2^14 (cos alpha, -sin alpha)
2. V2 on (rne(x1 CORDIC_GAIN_INVERSE, 15), v3' << 2), shadow
   (CORDIC_UNIT, 0): gives x2 and the shadow (cb, -sb)
3. V3 on (r0' << 2, rne(x2 CORDIC_GAIN_INVERSE, 15)): gives theta, a 16-bit
   binary angle, which is read as signed and clamped to 0 to 16384 (0 to 90
   degrees)

The clamp matters only for degenerate inputs. A CORDIC cannot converge when
x and y are both tiny, and it then ends up to about 10 degrees outside the
quadrant. With M = 0, for example, theta ends at 16384 and RET is 2048.

theta is half the local round-trip retardation. The unit axis vector, at
2^10 scale in 12 bits, is

* n1 = rne_sat(cb ca, 18, 12), n2 = rne_sat(cb sa, 18, 12),
  n3 = rne_sat(sb, 4, 12)

and the retardation code is RET = rne(theta, 3), 0 to 2048. RET is the local
round-trip retardation over the four-depth span as a 12-bit binary angle, and
read as a 16-bit binary angle it is also theta / 8, the half-angle of one
depth step's one-way rotation (see Depth recursion). For z < 4 the stage
gives RET = 0 and n = (0, 0, 0). U(z) passes through.

Depth recursion
~~~~~~~~~~~~~~~

The local matrix spans four depth steps of round trip, so one depth step's
one-way rotation is a quarter of half the round-trip retardation:
phi = theta / 4 about the measured axis n. Its quaternion is
q_step = (cos(phi/2), sin(phi/2) n), with phi/2 = theta / 8, the angle RET
read as a 16-bit binary angle. The rotation CORDIC turns (CORDIC_UNIT, 0) by
RET and gives (c, s) at 2^14 scale. Then, at 2^10 scale in 12 bits:

* q_step = (rne_sat(c, 4, 12), rne_sat(s n1, 14, 12), rne_sat(s n2, 14, 12),
  rne_sat(s n3, 14, 12))

The overlying rotation q(z) starts from the identity (1024, 0, 0, 0) before
depth 0 of every line. Each depth then forms the Hamilton product
r = q_step(z) (x) q(z-1), where for p = (pw, px, py, pz) and
q = (qw, qx, qy, qz):

* rw = pw qw - px qx - py qy - pz qz
* rx = pw qx + px qw + py qz - pz qy
* ry = pw qy - px qz + py qw + pz qx
* rz = pw qz + px qy - py qx + pz qw

and renormalizes it to first order, q = u (3 - |u|^2) / 2:

1. u_k = rne_sat(r_k, 10, 15) for each component
2. m = uw^2 + ux^2 + uy^2 + uz^2 (2^20 scale)
3. g = rne(3 x 2^20 - m, 11) (2^10 scale)
4. q(z)_k = rne_sat(u_k g, 10, 12)

This product and renormalization form the one loop of the design: q(z) needs
q(z-1), so the loop must close within one pixel interval.

The measured axis at depth z is turned by the overlying one-way rotation, so
the true local axis is the measured one turned back by q(z-1). With
u = (-q(z-1).x, -q(z-1).y, -q(z-1).z) and w = q(z-1).w (the conjugate):

* t = 2 (u x n), then t'_k = rne(t_k, 10)
* e1 = n1 2^10 + w t'_1 + (u_y t'_3 - u_z t'_2)
* e3 = n3 2^10 + w t'_3 + (u_x t'_2 - u_y t'_1)

Only the first and third components are needed, because the axis of a linear
retarder lies in the sigma1-sigma3 plane. The axis angle comes from a
vectoring CORDIC on (rne_sat(e3, 10, 12) << 2, rne_sat(e1, 10, 12) << 2),
which returns angle 0 when both inputs are zero, and AXIS = rne(angle, 4)
modulo 4096. AXIS is the axis angle on the Poincare sphere, twice the
physical orientation, so 4,096 codes span 180 degrees of orientation.

The recursion follows exact Jones calculus only as closely as its 12-bit
quaternions allow. The vector part of q_step holds 1024 sin(phi/2), which is
only 5 LSBs at 0.5 degrees a step, so the step's axis and the rounding of
q(z) at every depth are coarse against it, and the axis error builds up
within a weakly birefringent layer. Below 100 depths of 3.4 degrees a step,
the model run from input bins keeps the AXIS of a lower layer of 2 degrees a
step within 58 codes of exact (2.6 degrees of orientation) over 400 depths
and 60 orientations, and that of a lower layer of 0.5 degrees a step within
239 codes (10.5 degrees). RET stays within 1 code. These are the worst
measured values of ``scripts/axis_accuracy.py`` (run on dc7b42b), not
proven bounds.

The depth recursion uses the measured axis in q_step and multiplies on the
left, which composes layers in the order in which light crosses them. For
example, take an upper layer with axis 0 degrees and 120 degrees of one-way
retardation over a lower layer with axis 45 degrees. In the lower layer the
measured axis is the true one turned by 120 degrees about sigma3, q(z-1) is
that same rotation, and e is (1, 0, 0) again, so AXIS reads 1024 (45 degrees).
The model's own tests check this with physical Jones matrices.

Egress
~~~~~~

``m_axis_tdata`` holds U (31:24), AXIS (23:12) and RET (11:0). A pad pixel
sends zero data. ``m_axis_tuser`` holds the line start (bit 0) and the line's
catheter angle (bits 9:1) on depth 0 and zero elsewhere, and ``m_axis_tlast``
marks depth 511.

Line framing
------------

A bin with ``s_axis_tuser[0]`` set starts a line, and its bits 9:1 give the
catheter angle. The line takes ``CTRL`` (``ENABLE``, ``GAIN_SHIFT``,
``UNIFORMITY_MIN`` and ``AXIS_NEGATE``) as it stands in the cycle after the
input port takes that bin. Each entry of the input skid buffer keeps this
start tag beside its bin, so a register write never changes a line that has
started, even while its start bin waits behind earlier bins. An enabled
line is processed, and a disabled one is accepted and dropped in full, which
counts in ``DROPPED_LINES``. The first enabled line after one or more dropped
lines carries the restart flag, which clears the history, because the lines
that it holds are unrelated to the new ones.

Errors:

* A line start before bin 1,023 of the open line ends that line early and
  counts in ``EARLY_STARTS``. If pixels of it were already issued (the start
  came after bin 512), ingress issues the rest of its depths up to 511 as pad
  pixels, so egress completes the output line with zeros and a
  ``m_axis_tlast``. If none were issued the line gives no output. The
  history memory that was being written keeps its valid bit clear.
* A bin without a line start while no line is open (after reset, or after
  bin 1,023) is dropped and counts in ``DROPPED_BINS``.

Line state. Each line's state (catheter angle, gain shift, restart flag) is
held by ingress in a line register from its line start, and copied into the
issue register when the line's depth-0 pixel is issued. Units load what they
need from the issue register when the depth-0 pixel reaches them. Two depth-0
pixels are at least 512 cycles apart (a whole first state lies between them),
and every unit holds a pixel for far less, so each line keeps its own state
even when a line start cuts the previous line short. Compensation reads the
calibration matrix at the issue of depth 0 (``line_load``) and loads it into
its active matrix register when the read returns. Ingress issues
``line_load`` at least four cycles before the depth-0 pixel and, like a pixel,
no earlier than ``PIXEL_CYCLES`` - 2 cycles (``PIXEL_CYCLES`` - 3 in the
deep-range derivative) after the previous line's last
pixel, which has left the multipliers by then.

Back-pressure
-------------

No unit between ingress and egress ever stalls. Egress has a FIFO of
``EGRESS_DEPTH`` = 32 entries, and ingress holds one credit per entry. A pixel
(or pad pixel) is issued only against a credit, and the credit returns when
the pixel leaves egress on the output stream. With about 20 pixels in flight
at ``PIXEL_CYCLES`` = 4, the FIFO can take every pixel in flight when
``m_axis_tready`` falls, and the input stream then waits at
``s_axis_tready``.

Throughput
----------

The first state enters at one bin per cycle (512 cycles) and the second at
one bin per ``PIXEL_CYCLES`` cycles, about 512 + 512 x ``PIXEL_CYCLES``
cycles of input. Back to back, with the output always ready, a line takes
2,561 cycles in steady state at 4, 3,072 at 5 and 3,583 at 6, with the
hold-off of its bins 1 and 2 at the port (*psoct_engine interface*, Input
stream), and the first line from idle takes 2,556 at 4. At 4 this fits the
3,000-cycle line period (50 kHz at 150 MHz, 40 kHz at 120 MHz), with 439
cycles to spare. The design works at every interval from 4 to 6, and the
multiplier schedules below use four slots, so intervals of 5 or 6 leave the
extra slots idle.

Multiplier schedule at PIXEL_CYCLES = 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Products per pixel
     - Multipliers
     - Slots used of available
   * - Compensation
     - 24 real, 17 x 16 (three for each complex product)
     - 6
     - 24 of 24
   * - Averaging network
     - 30 squares 10 x 10, 6 squares 15 x 15
     - 8 and 2
     - 30 of 32, 6 of 8
   * - Differential stage
     - 28 real 15 x 15 for M, 8 real for r0 and v, 3 for the gain and the
       axis, 1 constant
     - 7, 2, 1 shared and 1 constant
     - 28 of 28, 8 of 8, 3 of 4
   * - Depth recursion
     - 3 for q_step, 16 for the product, 4 squares, 4 scale and 12 for the
       axis
     - 1 for q_step and 12 in four loop units
     - 3 of 4, 36 of 48

Each unit's own document under doc/units gives the slot of every product.

Clocking and resets
-------------------

``clk`` (6.666 ns, 8.333 ns before release 2.0) runs every unit but the
register file, which runs on ``s_axil_aclk`` (13.332 ns, 16.666 ns before). The top-level clock generator divides
``s_axil_aclk`` from ``clk`` with rising edges aligned at the block's pins,
so every ``s_axil_aclk`` edge is also a ``clk`` edge, and the two are timed
together as one synchronous pair. Transfers between them are ordinary
synchronous paths, all at the register file's boundary:

* configuration (``CTRL``) into the start tags of ingress's input buffer and
  its line framer
* status counters and flags from the core into the read mux
* the calibration request: a four-phase handshake (request from
  ``s_axil_aclk``, acknowledge from ``clk``) whose address and data are held
  by the requester until the acknowledge, so the core side samples stable
  values
* the core's reset state, so that the register file answers SLVERR while
  the core is in reset

The ``clk`` tree spans the whole strip, so the ``s_axil_aclk`` tree is built
to the ``clk`` tree's insertion delay at the register file, and only the
remaining skew is left to hold repair.

The top cannot align the two pins exactly. The two clocks leave its clock
generator on separate branches, one of them through the divider's
flip-flop. On-chip variation of 5% on two unshared branches of up to
1.5 ns, one taken early and the other late, puts the edges 0.15 ns apart. The constraints therefore give the
transfers between the two clocks an inter-clock uncertainty 0.15 ns above
each clock's own (0.40 ns setup, 0.20 ns hold), so the block holds with the
``s_axil_aclk`` pin up to 0.15 ns early or late against ``clk`` at both
corners. The hand-off models have no path between the two clocks, so the
integration notes give the skew that the transfers take, from the sign-off
figures.

Each clock has its own active-low reset. The raw reset reaches only a
three-flop synchronizer (``reset_sync``). Only the second stage reads the
first, which may go metastable. The second stage closes the domain's port
handshakes, and the third resets the rest one cycle later, so that a port
that showed ready still takes its beat and no port accepts a transfer while
the logic behind it is in reset. Registers that drive SRAM enables are reset
through their data inputs, and SRAM address, data and mask registers have no
reset, so every SRAM pin is covered by ordinary setup and hold checks. In
``test_mode`` both outputs follow the raw reset pin. Reset lengths and what
each reset clears are in *psoct_engine interface*, section Resets.

Clock gating
~~~~~~~~~~~~

Every clock gate is a ``clock_gate`` (an sg13g2_slgcp_1, a latch-based
integrated gate with a test enable). Gating is in two levels.

Unit gates are unchanged from release 1.0. Each turns off the datapath
registers of one unit (compensation, averaging, the differential stage and
the depth recursion) while it holds no pixel. Its enable is the unit's input
valid, which the unit ahead launches from a register, or any of the unit's
own phase or stage-valid bits. Those bits run on the plain clock, so a unit
gate opens at the edge at which a pixel arrives and stays open until its last
stage has loaded, and the phase counters never stop. At one pixel every four
cycles a pixel is almost always in flight, so a unit gate is open in about 78%
of the workload's cycles.

Group gates turn off one group of registers except in the cycles in which it
loads. A group is a set of registers that load under one condition. In
release 1.0 each such register loaded through an enable multiplexer and took
a clock edge in every cycle. A gated group takes its clock from its own gate,
whose enable is the old load condition, unchanged, and loads at every edge
that the gate passes. A group inside a gated unit hangs from the unit's gated
clock. The groups are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Group gates
     - Flip-flops behind them (synthesized)
     - Enables
   * - Register file
     - 2
     - 160
     - staging (a window write), read data (execute and handshake states)
   * - Ingress
     - 9 and one SRAM read gate
     - 389
     - skid entries, bin counter, held bin, line start and load, pad count,
       issue depth, demux read, status counters
   * - Compensation
     - 3 and two SRAM read gates
     - 278
     - pixel capture, slot 3, line matrix (on ``clk``), calibration reads
   * - Averaging
     - 7 and four SRAM read gates
     - 857
     - pixel capture, phases 4 to 8 and 11, history reads
   * - Differential stage
     - 15
     - 1,281
     - capture, each stage that loads (``stage[k]``)
   * - Depth recursion
     - 10
     - 456
     - capture, stage-valid and loop-phase bits
   * - Egress
     - 33
     - 1,079
     - the write of each of the 31 FIFO entries, the line's first angle,
       the line count

A group gets a gate when it has at least 8 flip-flops and its condition is
not true in every working cycle. A gate draws about as much as two flip-flops
clocked in every cycle (clock pin and latch), so a group of 8 that loads once
a pixel saves about four flip-flops' worth, and smaller groups keep their
multiplexers.

These registers have no group gate:

* the reset synchronizers, which must see every edge
* registers that load at every edge of their unit's clock (CORDIC
  iterations, multiplier pipelines, sums), and the phase and stage-valid
  counters, which stay on the plain clock
* registers whose load condition comes combinationally from an input port
  (the skid buffer's valid flags on ``s_axis_tvalid``, the output register on
  ``m_axis_tready``, the AXI4-Lite channel registers), because the gate's
  latch sees its clock earlier than the registers do and the port's input
  delay leaves the least time
* registers whose load condition needs a signal of the other clock: the
  memory address and row data registers in compensation (``sram_address``,
  ``row0_data``, ``row1_data``), because a calibration access starts in the
  cycle in which ``cal_request`` from ``s_axil_aclk`` is first seen
  (``cal_issue``)
* registers that work outside a pixel: compensation's calibration port and
  its line sequence (``line_step``), which run while no pixel is in flight,
  and every register that drives an SRAM's enable, address or write data,
  which is reset through its data input or has no reset

Registers at either end of a transfer between ``clk`` and ``s_axil_aclk``
are gated like any other group where their load condition allows it. These
are the staging register and ``s_axil_rdata`` in the register file, the
copies of ``CTRL`` taken at a line start (``held_gain_shift``,
``held_uniformity_min`` and ``held_axis_negate``, which join the held angle
under ``u_start_gate``), the three status counters in ingress and
``count_lines`` in egress. This is safe because the two clocks are one
synchronous pair, so a crossing is timed as an ordinary path with the skew
between its two registers' clock pins. A gate adds its delay to the branch,
and the tree builder balances the subtree below it against the ungated sinks
as for every other gate. The skew that remains is fixed by hold repair at the
fast corner and checked at sign-off.

A gate's enable still comes from its own clock. Where a load condition has a
term from the other clock, the gate opens without it and the term stays as an
enable inside the gate, as at ingress's held bin with ``cfg_enable``. The
dropped-line counter keeps ``cfg_enable`` this way, and a staging write keeps
the core's reset state, so no crossing ends at a gate's latch.

Asynchronously reset registers may be gated, since the reset acts without a
clock. Because each enable equals the old load condition, or covers it with
the rest kept inside, a register loads in exactly the cycles in which it
loaded before and holds its value in the others, so every port shows the
same values in every cycle. The equivalence
checker proves the RTL equal to that of release 1.0 register by register,
with the group gates read as enables (the unit gates are in both).

A gate's latch is transparent while its clock is low and passes the enable
that settles before the rising edge. Enables come from registers through at
most a decode (a phase bit, a stage-valid bit, a pointer compare), so the
setup check at the latch, 0.1 to 0.3 ns at the slow corner, has most of the
8.333 ns period. A gate's clock pin leads its registers by its own delay and
the subtree below it. For a unit gate the lead also covers the group gate and
its subtree below, about 0.5 to 1 ns, which leaves more than 5 ns for the
enable. The clock tree report gives the worst enable slack of each run.

Every gate's test enable is ``scan_en``, so every gate is open in scan shift
and the chains shift through every flip-flop. In capture (``scan_en`` low)
the gates follow their functional enables, which come from scan flip-flops.
The gates' latches are not on a chain. Note that an RTL simulation with
``scan_en`` high loads every gated register at every edge, where release 1.0
held it.

The placer places each gate among its registers. The tree builder takes each
gate's output as a clock net of its own, buffers the subtree below it and
balances the gate's clock pin against the ungated sinks, so that the
registers behind a gate see the same insertion delay as their ungated
neighbours. Port budgets count from that insertion delay, as in release 1.0.

Power budget
^^^^^^^^^^^^

Release 1.0 drew 78.6 mW on the sustained workload, of which 30.5 mW in
flip-flops and 12.3 mW in the clock tree. A flip-flop whose clock runs draws
about 4.5 uW at 120 MHz even when it holds, almost all of it at the clock
pin, so a gated flip-flop saves about that much in each cycle in which its
gate is closed. The group gates hold 4,263 flip-flops. Most load once a pixel
(one cycle in four while the unit works), the egress entries once in 32
pixels and the SRAM read registers once a pixel or once a line, so about 80%
of their clock edges go. That is about 14 mW of flip-flop power, and the leaf
buffers below the gates switch as rarely as the gates do, which takes a part
of the clock tree's 12.3 mW as well. Against this stand 82 gates at
roughly 10 uW each (under 1 mW). The budget therefore reaches about 60 mW,
with the clock tree's share as the main uncertainty.

Test
----

Two modes are timed: ``func`` and ``shift`` (scan shift at 25 MHz on both
clocks, ``scan_en`` and ``test_mode`` at 1). Every flip-flop is a scan
flip-flop on one of 8 chains. No chain mixes the two clocks or ends on a
synchronizer's first stage. The scan ports are declared in the RTL with
``scan_out`` tied low, and the chains are stitched after placement.

Memories
--------

Each SRAM stands behind ``sram_512x64``, which ties the BIST inputs off,
``A_DLY`` to 1 and the bit mask to all ones, and registers the read data at
once, in a flip-flop placed at the pins. An access presented at edge E gives
its read data after edge E + 1. The memories power up random and are never
reset.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Accesses per pixel
   * - ``u_demux_buf``
     - first-state bins of the current line, raw 64-bit words
     - one write per first-state bin, one read per pixel
   * - ``u_cal_row0``, ``u_cal_row1``
     - calibration rows 0 and 1 for 512 angles
     - one read per line, AXI4-Lite commits and reads
   * - ``u_hist0`` to ``u_hist3``
     - S words of the previous four lines
     - one read each per pixel, one write into slot w

Size
----

The first synthesis of the whole design, at the slow corner with every
register kept, gave about 82,000 cells (buffers and ties aside), against the
plan's 40,500 and the requirements' early estimate of 31,000. The units were
then reworked for area without a change of function (three real products per
complex product in compensation, narrower CORDIC tails and split
normalizations in the differential stage, fewer and wider-shared multipliers
in the depth recursion). The frozen RTL synthesizes to:

.. list-table::
   :header-rows: 1

   * - ``PIXEL_CYCLES``
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 4
     - 72,772
     - 6,448
     - 963,949
   * - 5
     - 72,525
     - 6,449
     - 965,089
   * - 6
     - 71,946
     - 6,449
     - 958,965

The count barely moves with the pixel interval, because every unit's
multiplier schedule uses four slots and leaves the extra slots idle. So
``PIXEL_CYCLES`` stays at 4, the only interval that also meets the 3,000-cycle
line period, and the planned size is corrected to about 73,000 cells rather
than cut. Synthesized alone, the units come to:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Main contents
   * - Ingress
     - 1,537
     - 418
     - skid buffer, framing, credits
   * - Compensation
     - 10,318
     - 796
     - six 17 x 16 multipliers, calibration port
   * - Averaging network
     - 8,926
     - 1,095
     - ten squarers, adders, divider
   * - Differential stage
     - 23,673
     - 2,066
     - eleven multipliers, three CORDICs with shadows, two normalizers
   * - Depth recursion
     - 15,088
     - 687
     - thirteen multipliers, two folded CORDICs
   * - Egress
     - 4,156
     - 1,139
     - 32-entry output FIFO
   * - Register file
     - 964
     - 241
     - AXI4-Lite slave, staging register

The plan underestimated the multipliers. In this kit a 15 x 15 multiplier
takes about 850 cells and a 12 x 12 about 550, because there is no full or
half adder cell, and several products are wider than planned (the depth
recursion's squares are 14 x 14 and its scale products 14 x 16). Flat
synthesis adds about 8,000 cells over the sum of the units, mostly to meet the
clock. The figures come from the trial synthesis runs
(run record *Trial synthesis at PIXEL_CYCLES 4, 5 and 6*).

RTL freeze
----------

The RTL is frozen at commit 0cc2efa. The outline that 46% starting
utilization gives for its netlist is fixed with it: core 4,278.72 x
1,069.74 um (4.00:1, 4.577 mm2), die 4,286.40 x 1,077.30 um (4.618 mm2), at
46.1% over 1,058,508 um2 of cells counted with scan flip-flops and 1,050,717
um2 of SRAM. From here on an RTL change needs a reason from a report, a review
or a failing test.

Release 1.1 changes only how registers load. Its RTL is frozen at commit
47630b6, for the power reason given in section Clock gating, and its trial
synthesis at ``PIXEL_CYCLES`` = 4 compares with release 1.0 as follows. The
outline, macro places, grid and pins stay as frozen above.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Release 1.0
     - Release 1.1
   * - Cells (buffers and ties aside)
     - 72,772
     - 63,414
   * - Flip-flops
     - 6,448
     - 6,448
   * - Standard cell area (um2)
     - 963,949
     - 873,025
   * - Clock gates
     - 4
     - 86 (4 unit gates, 82 group gates)
   * - Flip-flops behind a gate
     - 3,888
     - 5,775 (4,263 behind group gates)

The cell count falls by 9,358 because the gated flip-flops lose their enable
multiplexers.

150 MHz grade
-------------

Release 2.0 runs the block at 150 MHz (``clk`` 6.666 ns, ``s_axil_aclk``
13.332 ns, still divided by two and synchronous) for a 50 kHz A-line rate.
With ``PIXEL_CYCLES`` at 4 a line takes 2,561 cycles back to back, 439 under
the 3,000-cycle line period at this clock. Function, registers, ports, pin
positions and outline are those of release 1.2, so the grade drops into the
same place at the top. The port budgets stay in nanoseconds (input stream
3.75, output stream 3.3, AXI4-Lite 9.2), since the neighbours' delays do not
shrink with this block's clock, and they now take a larger share of the
period.

Trial
~~~~~

The release 1.2 RTL, folded into the sources, was synthesized at 6.666 ns and
placed on the release outline with scan flip-flops, clock gates, 5% OCV and
0.25 ns of setup uncertainty (slow corner, ideal clocks). It gave 69,340 cells
and 6,472 flip-flops, and 781 failing endpoints in these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ns)
     - Cause
   * - SRAM read, all seven SRAMs
     - 432
     - -0.68
     - access time of 6.42 to 6.73 ns from ``A_CLK`` to ``A_DOUT``, and the
       read register's setup, against one period
   * - Depth recursion
     - 183
     - -0.68
     - 1.6 ns of decode and fanout of ``stage_valid`` before the arithmetic,
       and the rotation update within one cycle
   * - Core reset recovery
     - 19
     - -0.64
     - one release register drives about 4,700 flip-flops over 4 mm, through
       33 cells
   * - Differential stage
     - 78
     - -0.50
     - decode of the ``stage`` selects ahead of the matrix sums
   * - Compensation
     - 43
     - -0.39
     - 17 x 16 products whose operand multiplexers sit in the same cycle
   * - ``m_axis_tready`` into egress
     - 8
     - -0.37
     - the line counter is read by the register file at the west end, 4.3 mm
       from the port
   * - Averaging network
     - 18
     - -0.25
     - decode of ``phase`` ahead of the squares and the divisor

The SRAM inputs keep at least 3.36 ns of setup slack (``A_DIN``), and the
address 3.59 ns. Placement already added repair buffers on the long nets, most
of them on the reset net and on the selects named above. Taken through the
whole flow unchanged but for the early SRAM clocks below, the trial netlist
met setup in the flow's own report (+0.03 ns) and missed by 0.012 ns in a
sign-off run of timing and power (7 endpoints in the recursion), and drew
81.99 mW against 81.25 mW. Of that, 11.35 mW was repair buffers, 10,417 of
them setup rebuffers (7.6 mW), against 6,136 (3.42 mW at 120 MHz) in release
1.1.

SRAM reads
~~~~~~~~~~

Each SRAM is clocked early, from a higher level of the ``clk`` tree, so that
its ``A_CLK`` leads the registers by about 1.2 ns at the slow corner. After
the tree is built, the flow gives each SRAM a buffer of its own beside its
pins and connects it to the lowest tree net that gives the lead and has room
under the kit's fanout limit of 8 (``flow/sram_clock.tcl``). Where the nets
above an SRAM's leaf are all at that limit before the lead is reached, which
happened on the release 2.2 RTL, the buffer takes the nearest net of the
plain tree with room whose latency gives the lead. The registers' mean
arrival is taken again before each SRAM, and a lead under 0.85 ns stops the
flow. The lead is measured on nominal delays, so the sign-off run's setup
on the read paths, with OCV and without the shared-path credit above the tap,
is the figure that counts. The read path gains the lead, which covers the
0.68 ns shortfall with 0.5 ns to spare. The address, data and enable
registers lose it and keep more than 2 ns. Hold at the SRAM inputs, where the
macro asks for up to 1.05 ns (``A_DIN``, slow corner) and 0.41 ns (fast),
gains the lead. Hold into the read registers loses it, against a shortest
access of 2.32 ns at the fast corner, where the lead is about half as large,
which leaves about 1.4 ns.

The read data is still registered at once, at the SRAM's pins, and no access
pattern changes, so no multicycle path is needed. A two-cycle read was the
other choice. It would leave every unit's schedule as is only if no SRAM saw
a new access in the cycle after a read, but each history SRAM is written in
the phase right after its read, and a calibration commit can follow a line's
calibration read in the next cycle. It would also add a cycle to the
calibration read at a line start and to each history read. The early clock
costs no cycle and moves its cost to the SRAM input paths, which have it to
spare.

Reset distribution
~~~~~~~~~~~~~~~~~~

The core reset's third stage is built once for each core unit (ingress,
compensation, averaging, differential stage, recursion, egress), each copy
with its own test bypass. Only the second stage still reads the first, and
it still closes the port handshakes. Each copy is placed among the flip-flops
that it resets, so the recovery path spans one unit, and the path from the
second stage to the copies is an ordinary one-cycle path across the strip.
Every copy releases at the same edge as the single register did, so the
reset sequence is unchanged cycle for cycle. The register file keeps one
copy on ``s_axil_aclk``.

Output stream
~~~~~~~~~~~~~

Egress sets a register when the last beat of a line is taken, and the line
counter counts from that register. ``m_axis_tready`` then reaches only the
output stage, the FIFO read pointer and the credit return, all in egress at
the east end. ``LINES`` now counts a line at the second ``clk`` edge after the one that
takes its last beat, one edge later than before. A read that samples at the
edge right after the beat sees the old count, which *psoct_engine interface*
states under Where requests meet. The egress unit bench checks the count at
every edge.

Arithmetic
~~~~~~~~~~

The differential stage, the recursion and the averaging network start their
worst paths at a phase or stage register whose decode and fanout take up to
1.6 ns. We compute the decoded, one-hot multiplexer selects one cycle earlier
from the state one stage before and register them, copied where a select has
many loads, so the arithmetic starts from a register. The compensation
products get their operands from registered selects in the same way. This
changes no unit's latency, schedule or pixel count, so a line start, a line
cut short (pad pixels), a ``CTRL`` write at a line start and a full output
FIFO behave as in release 1.2. Where a path still misses after that, work
moves to a cycle of the four-slot schedule that has slack, or an adder is
restructured (the compensation's term sum becomes a carry-save step and a
carry-select adder). A new pipeline stage is the last resort. Any change of
schedule must keep these rules, and the line start, cut line, ``CTRL`` and
full-FIFO runs of the bench must pass on it:

* ``line_load`` at least four cycles before the depth-0 pixel, and no earlier
  than ``PIXEL_CYCLES`` - 2 cycles after the previous line's last pixel
  (five cycles and ``PIXEL_CYCLES`` - 3 in the deep-range derivative)
* the recursion's loop within one pixel interval
* at most 32 pixels in flight, the egress credits, at the full rate

The recursion's rotation update, the loop in the second cause above, keeps
its one-cycle step and is left to the registered selects and the flow's
repair.

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, pins and SRAM places stay as frozen for release 1.0. The units
follow the data flow from west to east: ingress behind the input stream pins
and the demux buffer, compensation by the calibration rows, the averaging
network between the two history columns, then the differential stage and the
recursion, and egress by the output pins. The SRAMs stay where they are,
because the early clock fixes their read paths in place, and moving a
history column would lengthen the averaging network's reads. The east
quarter stays thinly used, because the outline is fixed by the drop-in
requirement and the logic fills about three quarters of the strip at the
placement density.

The ``clk`` tree's insertion delay was about 3.0 ns at the slow corner in
release 1.2. Port budgets count from the mean clock arrival at the registers,
so the insertion delay itself costs the ports nothing, but the registers on
port paths must arrive within 3% of the period (200 ps) or 500 ps of that
mean at every corner, the sign-off rule for a block with macros: the output
stream registers at the east end as well as the input stream registers at
the west end. From ``m_axis_tready`` the paths into the output stage, the
read pointer, ``used`` and ``line_taken`` have 3.116 ns after the mean
arrival (6.666 - 3.3 - 0.25). The group gates' enables leave their registers
a full period before the gate, less the gate's lead over its leaves (about
0.3 ns).

Spare cells
~~~~~~~~~~~

Release 2.0 is a new base layout, and a production base carries spare cells
so that a later fix can be made in the metal layers alone, as the release
1.2 change could have been. They serve no function until such a change
uses them. There are 32 groups on a grid of 16 columns by two rows, at 35%
and 65% of the core height (the band between the SRAM rows). Each group
holds two NAND2, two NOR2, two inverters, an AND2, an OR2, a multiplexer, an
AOI21, a buffer and a scan flip-flop with reset, 12 cells, with three
tie-low cells (eight inputs at most each, the kit's fanout limit) and a
tie-high cell for the flip-flop's reset pin. The flip-flops are clocked by
``clk``, built into the tree like any register and stitched into the scan
chains, so a later change that uses one finds its clock and its test in
place. The spares are created after global placement, before the chains are
stitched, the gates are kept by the repair steps, and all appear in the
final netlist (named ``spare_*``). The sign-off run's proof of the final
netlist passes with the spares in. The equivalence checker of CI pairs
registers by name and refuses a register without a partner, so the placed
netlist's copy for that proof has the spares taken out and their loads on the
next scan inputs tied low.

Power and size
~~~~~~~~~~~~~~

Release 1.2 drew 61.99 mW at 120 MHz. Almost all of it is dynamic, so the
same netlist would draw about 77.5 mW at 150 MHz. The trial layout drew
81.99 mW, over the 81.25 mW goal, with the setup rebuffers as the part that
grew most. The selects registered by this plan add flip-flops (about 300,
some 1.7 mW if their clocks ran in every cycle), and the spares add 32
flip-flops and the SRAM clock buffers seven cells. Against this stand the
rebuffers that the registered selects make unnecessary, and the flow's power
recovery, which downsizes cells on paths with slack after global routing.
The power goal is checked in every sign-off run, and what each step gained
is in the run record. Synthesized at 6.666 ns the block has 68,368 cells
(buffers and ties aside) and 6,478 flip-flops, so about 68,000 cells replaces
the 73,000 of release 1.0 as the planned size of this grade. The
averaging network's report of its 20 worst paths is redone on the routed
database at 6.666 ns by ``make signoff``.

Measured
~~~~~~~~

The fixes were judged on the routed block by the sign-off command's timing
and power, since placement alone showed neither the flow's repair nor the
clock tree's share. Each row is a whole flow from the same synthesis script.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Power (mW)
     - Flip-flops
   * - Trial RTL with the early SRAM clocks
     - -0.012
     - 81.99
     - 6,472
   * - With the reset copies, the line counter and the spares
     - -0.117
     - 83.15
     - 6,510
   * - Registered selects in all four arithmetic units as well
     - -0.092
     - 90.8
     - 7,204
   * - Reset copies, line counter, spares, and the clock tree below
     - +0.041
     - 81.01
     - 6,510

The registered selects did what they were meant to at placement (the
averaging network went from -0.25 to +0.29 ns, the recursion from -0.68 to
-0.62 ns), but the flow's repair had already closed those paths at sign-off,
except for the recursion's loop, and the 694 new flip-flops and their clock
branches cost 7.6 mW. They were taken out again, and the units are those of
release 1.2. The recursion's loop missed by 0.1 ns because of the clock tree:
with a buffer every 200 um the trunk ran through 35 levels along the strip,
3.1 ns of insertion delay at the slow corner, and the 5% OCV on the clock
branches that a path's two registers do not share cost about as much as the
miss. Left to place its own levels, the tree builder gave 2.3 ns and 9.2 mW
instead of 10.9 mW, and the block met setup with the power goal. Pricing
power in the optimization (``AREA_PER_POWER``) left the total unchanged
(83.27 against 83.15 mW) and is kept for the clock-aware placement. The
timing ECO stage on the routed database then starts from sign-off's own
parasitics and repairs what is left.

Release 1.2 ECO: uniformity threshold
-------------------------------------

Release 1.2 adds ``CTRL.UNIFORMITY_MIN`` (bits 23:16, reset 0). A pixel whose
uniformity U is below the threshold leaves with RET and AXIS at zero and U as
computed, so software can blank the retardation and axis of pixels whose
polarization state is too scrambled to trust. At 0 nothing is masked, so
after reset the block behaves as release 1.1. The change is made as an ECO on
the signed-off release 1.1 layout. The RTL, model and bench of release 1.1
stay as they are, the change is a set of patches in ``eco/``, and the ECO
is a scripted stage on release 1.1's routed database.

Registers
~~~~~~~~~

The threshold follows the same path as ``GAIN_SHIFT`` and the catheter angle,
and every new register joins a clock or gate that its neighbours already use.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Reset
     - Loads
   * - ``u_regs.cfg_uniformity_min``
     - 8
     - ``s_axil_aclk``, plain with enable
     - 0
     - a write to ``CTRL`` with strobe 2
   * - ``u_ingress.held_uniformity_min``
     - 8
     - ``clk``, plain with enable
     - 0
     - at the line start (``do_start``), beside ``held_gain_shift``
   * - ``u_ingress.line_uniformity_min``
     - 8
     - ``clk`` behind ``u_line_load_gate``
     - 0
     - at the issue of depth 0 (``do_load``), beside ``line_angle``

The held copy is on the plain clock because it samples a register of the
``s_axil_aclk`` domain, as every capture of that transfer does. All three
have a reset, unlike ``held_gain_shift``, so that the threshold is 0
everywhere after a reset and the ECO can be proved equal to release 1.1 with
the field held at 0. Release 2.2 moves the held copies behind
``u_start_gate`` with the held angle (section Clock gating).

Path to egress
~~~~~~~~~~~~~~

A line's threshold is taken from ``CTRL`` at its line start and moves into
the issue register when its depth-0 pixel is issued. Egress compares every
pixel of the line with the issue register's value. No copy is needed in
egress, unlike the catheter angle, which egress reads only when depth 0
leaves the FIFO, possibly much later. The issue register takes the next
line's threshold at that line's depth-0 issue, which comes at least 512
cycles after the last real pixel of the line before: that pixel is issued
before the next line start is taken, and the next line's first state takes
512 bins. A pixel reaches egress about 80 cycles after its issue (section
Back-pressure), so every real pixel is compared with its own line's
threshold. Only the pads of a cut line can still be in flight then, and they
are zero whatever the threshold.

Egress compares U with the threshold as each result arrives and clears bits
23:0 of the FIFO slot that it writes:

.. code-block:: text

   masked        = U < line_uniformity_min
   slot[31:24]   = pad ? 0 : U
   slot[23:0]    = (pad | masked) ? 0 : {AXIS, RET}

Pad pixels are zero already. The FIFO, the output stage and the credits are
unchanged, so a stalled output holds masked pixels like any others.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A ``CTRL`` write changes the field at an ``s_axil_aclk`` edge, which is
  also a ``clk`` edge. A line whose start bin the input port takes at that
  edge or later takes the new value, with every pixel of that line, and a
  line whose start the port took earlier keeps the old value (section Line
  framing).
* A line cut short keeps its own threshold for its real pixels and its pads,
  and the line that cut it uses its own, even when it starts before the cut
  line's depth 0 has reached egress (a cut at bin 513).
* A reset of the register domain alone sets the field to 0 at the edge at
  which its third synchronizer stage falls. A line whose start bin the port
  took before that edge keeps the value it sampled, and a line whose start
  the port takes at that edge or later samples 0.
* A reset of the core alone clears the two core copies with the pixels in
  flight. ``CTRL`` keeps its value, and the next line start samples it.

ECO plan
~~~~~~~~

*Size.* The patch adds 24 flip-flops. Synthesis of the patched RTL gives the
logic that feeds them, the wider ``CTRL`` read data (bits 23:16 of the read
data register) and the mask. The fan-in cones of the 32 new and changed
register-file and threshold flip-flops hold about 140 cells in the patched
netlist, most of them the read-data select that those bits share with the
others, and the FIFO slot inputs add about 50 (24 mask gates and the 8-bit
compare). We expect about 220 cells with the flip-flops, and a few dozen hold
and fanout buffers on top, against 75,016 placed cells. The old gates that
the patch replaces (24 slot-input gates and about 35 of the read-data
select) are removed.

*Timing.* On release 1.1's routed database the nearest existing paths have at
least 4.6 ns of setup slack at the slow corner (``res_pad`` into the slot
inputs 4.61 ns, read data bit 20 5.06 ns, the catheter angle from the issue
register to egress 5.79 ns over about 1.3 mm). We planned on the compare
adding under 1 ns. The routed ECO shows more: the compare and mask into the
FIFO leaves 1.50 ns at the slow corner, because the compare now sits ahead of
the slot inputs' buffer trees, which fan out to all 31 entries. Every other
new path keeps at least 4.16 ns, and every new hold path at least 0.17 ns at
the fast corner (``make eco-paths`` on the parasitics of the ECO's sign-off
run). The ECO is judged against release 1.1's setup and hold at both
corners.

*How it is brought in.* Synthesis of the patched RTL restructures the whole
netlist, so gate and net names do not match release 1.1, while register and
clock gate names do (every register is kept by name). The ECO therefore
copies the fan-in cones of the new and changed registers from the patched
netlist into the database, stopping at registers, ports, macros, clock
gates and the kit cells that the RTL places by name (the reset bypass
multiplexers), which it finds by name, and sweeps the gates that nothing reads any
more. The changed FIFO inputs feed 31 entries each through buffer trees built
by the flow. The copied gate of each bit drives the root net of that tree,
so the trees stay as placed and routed. A listed patch written by hand was
not chosen because the read data select would have to be traced by hand in a
netlist that synthesis may restructure at every run.

*Placement.* Fill cells are taken out only where the patch goes. Each new
flip-flop is put on free sites beside the clock leaf that it joins, and each
new gate beside its loads, so the issue register's copy sits in ingress and
its eight nets cross to egress like ``line_angle``, with buffers where the
repair asks for them. Only the new and resized cells may move while the
unchanged cells are locked.

*Clock tree.* Each new flip-flop takes the net that its register group uses:
the ``s_axil_aclk`` or ``clk`` leaf buffer nearest to it with fanout room
under the kit's limit of 8, or the output net of ``u_line_load_gate`` (or a
leaf buffer of it). A new leaf buffer is added
only where no such net has room.

*Scan.* The new flip-flops become scan flip-flops like every other. The 8 of
the register file join chain 7, the ``s_axil_aclk`` chain (244 to 252), and
the 16 ``clk`` flip-flops in ingress join the ``clk`` chain that passes
through ingress (886 or 888 to about 904). No chain mixes clocks or ends on a
synchronizer.

*Frozen layout.* The ECO's sign-off configuration compares the final layout
with release 1.1's routed DEF. It keeps the pins, the pin order, the outline,
the placement and the clock tree. Its exceptions are the fill cells taken out
and put back, the cells that the patch removes or resizes, and the tree's new
sinks and buffers, each with its reason. The ECO's own targets bound the
frozen figures from the patch, and stand in the ECO's configuration as goals,
not among the specification's limits:

.. list-table::
   :header-rows: 1

   * - Figure
     - At most
     - Derivation
   * - ``cells_added``
     - 282
     - 193 copied gates and 24 flip-flops, a new leaf on each of the clock,
       reset and scan enable trees for each of the three groups of eight
       flip-flops (9), and a repair buffer on each of the 56 nets that feed a
       changed endpoint
   * - ``cells_removed``
     - 135
     - the 103 cells of the old cones of the changed endpoints, and one
       buffer or hold cell on each of their 32 endpoint nets
   * - ``cells_moved``, ``cells_resized``
     - 0
     - every release cell is locked while the new ones are placed and held
       while the touched nets are repaired
   * - ``nets_rerouted``
     - 545
     - the 380 nets whose pins the patch changes, 56 that repair may add, and
       a quarter again for neighbours that the router moves aside

Release 2.1 metal ECO: axis mirror
----------------------------------

Release 2.1 adds ``CTRL.AXIS_NEGATE`` (bit 24, reset 0). A catheter whose
motor turns the other way, or an optical path with one more mirror, sees the
optic axis with the opposite handedness, and its scan converter expects the
angle mirrored. When the bit is set, every pixel of a line leaves with its
axis angle (``m_axis_tdata`` 23:12) replaced by (4096 - a) mod 4096, so 0 and
0x800 stay as they are. Retardation and uniformity are unchanged, and a pixel
masked by ``UNIFORMITY_MIN`` still has axis 0. The bit is taken per line, like
``GAIN_SHIFT`` and ``UNIFORMITY_MIN``. At 0 the block behaves as release 2.0.

The change is a metal-only ECO on release 2.0's final layout. Every cell
keeps its master and place, fill and taps included, and the logic is built by
rewiring the spare cells that release 2.0 placed for this. The release 2.0
RTL, model and bench stay as they are, the change is the set of patches in
``eco/`` and the listed layout patch ``eco/layout_patch.tsv``, and the ECO is
a scripted stage on release 2.0's final database.

Logic
~~~~~

The field lives on a spare flip-flop, and every spare flip-flop hangs on
``clk`` with ``RESET_B`` tied high, while ``CTRL`` lives on ``s_axil_aclk``.
The two clocks are synchronous, with every ``s_axil_aclk`` rising edge on a
``clk`` rising edge, and the register file's execute cycle spans two ``clk``
cycles. No execute cycle follows another. A second spare flip-flop, the phase
register, takes the complement of "in the execute cycle and phase high" on
``clk``, so it is low in the second ``clk`` cycle of the execute cycle alone
and high at every ``clk`` edge between two ``s_axil_aclk`` edges. The field loads when the
write of ``CTRL`` with byte strobe 3 meets a low phase register, which is the
``s_axil_aclk`` edge where the rest of ``CTRL`` loads. A write of ``CTRL`` in
the cycle of a line start therefore gives that line the old value, as for the
other fields. Both flip-flops take ``RESET_B`` from a leaf of the register
file's synchronized reset, so ``s_axil_aresetn`` clears the field with the
rest of ``CTRL``.

The read-back ORs the field, gated by the register file's read select of
``CTRL`` in the execute cycle, into the next state of read data bit 24, which
is 0 in the execute cycle in release 2.0. Ingress holds a copy at the line
start and loads the line copy at the line's depth-0 issue, on the plain clock
with enables, exactly where ``held_uniformity_min`` and
``line_uniformity_min`` are loaded, and both copies take ``RESET_B`` from the
ingress copy of the core reset.

The line copy negates the recursion's next axis angle at its result register.
At the result register the angle nets are short and, but for bit 0, lie on
Metal1 to Metal3, while the FIFO's angle inputs run on Metal5, which the ECO
must not touch.
The line copy stands while the line's results pass, as the threshold does at
egress. Bit i of the negated angle is d[i] xor c[i], with
c[i] = negate & (d[0] | ... | d[i-1]), the carry of ~d + 1. The carry ripples
through one AOI21 and one NAND2 pair in each group, in alternating polarity.
An odd bit takes its exclusive OR as an AND2 and two NOR2s, an even bit as an
inverter and a MUX2 steered by the complemented carry.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* ``AXIS_NEGATE`` written in mid-line: the line keeps the value that it took
  at its start, and the next line start takes the new one.
* Written in the cycle of a line start: the field loads at the
  ``s_axil_aclk`` edge, so a line start at that edge takes the old value, as
  for the other fields. A write with byte strobe 3 low leaves it as it was.
* A line cut at bin 513 whose next line has the other setting: each line's
  results, the cut line's pads included, pass the result register under
  their own line copy, since the next line's copy is loaded at its depth-0
  issue.
* The output held off with pixels of two lines in the FIFO: the angles were
  negated before they entered the FIFO, so each pixel keeps its line's
  setting while it waits and drains.
* ``s_axil_aresetn`` alone in mid-line: the field clears at once with the
  rest of ``CTRL``. The open line keeps its copies and completes as it
  started, and the next line start takes 0.
* ``rst_n`` alone: both copies clear with the core, and ``CTRL`` keeps the
  field, so the first line after the reset takes it again at its start.

Spare cells and groups
~~~~~~~~~~~~~~~~~~~~~~

The patch takes 60 of the 384 spare cells in 11 of the 32 groups, chosen by
their distance to the nets that they join in release 2.0's DEF (the register
file and ingress at the west end between x = 30 and 500 um, the recursion's
result register at x = 1850 to 1940 um, y = 320 to 355 um).

.. list-table::
   :header-rows: 1

   * - Group (x, y in um)
     - Cells
     - Function
   * - ``spare_0_south`` (140, 382)
     - flip-flop, inverter, two NAND2, NOR2
     - phase register and load of the field
   * - ``spare_1_south`` (400, 378)
     - flip-flop, MUX2, AND2, OR2
     - the field and its read-back
   * - ``spare_1_north`` (405, 700)
     - flip-flop, MUX2
     - copy held at the line start
   * - ``spare_2_north`` (670, 700)
     - flip-flop, MUX2, buffer
     - line copy
   * - ``spare_4_north`` (1220, 700)
     - buffer
     - line copy along the strip
   * - ``spare_5_south``, ``spare_6_north``, ``spare_7_north``,
       ``spare_8_south``, ``spare_7_south``, ``spare_6_south``
     - 43 gates and 2 buffers
     - negation, two angle bits a group in that order

By type the patch uses 4 of 32 flip-flops, 12 of 64 NAND2, 11 of 64 NOR2, 7
of 64 inverters, 7 of 32 AND2, 1 of 32 OR2, 9 of 32 MUX2, 5 of 32 AOI21 and
4 of 32 buffers. The cells whose outputs the patch leaves unused, such as the
tie-high cells of the four flip-flops, stay in place.

Paths and timing
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Length and stages
     - Budget at 6.666 ns
   * - write of ``CTRL`` (``s_axil_aclk``) to the field
     - about 300 um, NAND2, NOR2, MUX2
     - two ``clk`` cycles, by the exception below
   * - execute state to the phase register
     - about 200 um, inverter, NAND2
     - one ``clk`` cycle from ``s_axil_aclk``
   * - field to read data bit 24 (``s_axil_aclk``)
     - about 90 um, AND2, OR2
     - one ``clk`` cycle
   * - field to the held copy, held copy to the line copy
     - about 330 um and 280 um, one MUX2 each
     - one cycle each
   * - line copy to the negation
     - 2.6 mm in four buffered segments (group buffers at x = 670, 1220, 1510
       and 1750 um)
     - one cycle, with the carry chain behind it
   * - next angle through the carry chain to the result register
     - about 2.0 mm of carry wire through six groups, 12 gates
     - release 2.0 leaves 2.91 ns on bit 11 and 4.76 ns on bit 0

The write path leaves the register file's decode about 5.7 ns after the
``s_axil_aclk`` edge, too late for the ``clk`` edge in the middle of the
execute cycle. At that edge the phase register is high and holds the load
off, so the only capture that counts is the next one, and
``constraints/axis_negate.sdc`` gives the paths from ``s_axil_aclk`` into the
field two ``clk`` cycles for setup, with hold at the launching edge. The
assertion ``axis_negate_on_axil_edge`` in the register file checks in every
bench run that a load never falls where ``s_axil_aclk`` is high. The other new
paths are timed as they stand. Slew and capacitance on the long nets are held
by the group buffers, and the drivers of the angle nets are the release's
own gates, which each take one more group of loads over at most 500 um.

Masks
~~~~~

The patch's nets are routed on Metal1 to Metal4. Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are held, which keeps the power grid and
every Metal5 wire of release 2.0, so the masks from Via4 up and all base
layers are reused. Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 are
remade. A net that loses a pin is routed again, so the patch only takes pins
off nets with no wire from Via4 up, and the ECO stage stops if one has. Three
nets that gain pins have wire on Metal5 (the next angle bit 0, the read select
of ``CTRL`` and ``write_data[24]``). They keep their wire, and the new pins
join them through an extension from their driver pins.

Nets and power
~~~~~~~~~~~~~~

The patch creates 56 nets and changes the pins of 59 existing ones. The
router may have to move a few neighbours that cover a spare cell's pins,
which it may only do for nets without wire on a held layer. We allow a
quarter of the changed existing nets for them, so at most
56 + 59 + 15 = 130 nets are rerouted.

The new logic switches only with the angle bits and on ``CTRL`` writes. Its
gates are drive-2 spares and its flip-flops drive-1, and the new wire is about 9 mm against 3.46 m in the
block. We expect well under 0.1 mW, against the 0.24 mW that release 2.0
leaves under the 81.25 mW goal.

Frozen layout and goals
~~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration compares the final layout with release
2.0's final DEF. It keeps ``base_layers``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` with no exception, and holds the layers above.
Its goals are ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at most 130.

Release 2.2 power plan
----------------------

Release 2.2 is the 150 MHz grade with release 2.1's function in the sources
(``CTRL.AXIS_NEGATE`` is an ordinary ``CTRL`` bit on ``s_axil_aclk``, held and
issued with ``UNIFORMITY_MIN``) and its power on the sustained workload cut
from 81.06 mW to at most 74.0 mW. Clocks, ports, outline, macro places, grid
and pins stay as in release 1.2, and setup and hold keep at least release
2.1's margins (+0.037 ns setup at the slow corner, +0.104 ns hold at the fast
one), so the power is not bought with slack. The figures below come from
release 2.1's sign-off power table (run R3, typical corner).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

==========================  =====  =========  ==========================================
Part                        mW     Cells      Notes
==========================  =====  =========  ==========================================
Flip-flops                  24.54  6,510      5,783 behind gates, 475 on free ``clk``
                                              leaves (3.41 mW), 252 on ``s_axil_aclk``
Other logic                 20.83  53,305     synthesized gates
SRAMs                       13.73  7          see below
Hold and repair cells       12.36  24,106     see below
Clock tree                  9.23   1,425      leaves 5.66 mW, roots and trunks 3.22 mW
Clock gates                 0.34   86
==========================  =====  =========  ==========================================

The 12.36 mW of hold and repair cells are almost all the router's setup
repair. Hold cells are a small part.

==================================================  ======  =====
Kind                                                Cells   mW
==================================================  ======  =====
Setup rebuffers (6,930 inverters, 4,182 buffers)    11,112  7.55
Logic rebuilt by setup repair                       11,469  4.32
Fanout, slew and capacitance repair                 530     0.36
Hold cells                                          777     0.09
Port buffers                                        218     0.04
==================================================  ======  =====

We count each repair cell against the unit of the registers that its output
cone reaches first (shared by bits where it reaches several).

=================  ==========  =======  ============  =========  ==========
Unit               Rebuffers   Rebuilt  Repair total  Own logic  Flip-flops
=================  ==========  =======  ============  =========  ==========
Depth recursion    2.71        3.01     5.77          4.48       2.88
Differential       2.81        0.96     3.96          9.11       9.65
Compensation       0.99        0.24     1.32          4.08       4.67
Averaging network  0.81        0.12     0.98          2.93       3.81
Rest               0.23        0.01     0.33          0.14       3.54
=================  ==========  =======  ============  =========  ==========

The rebuffers sit on the arithmetic stages that load every working cycle.
The fifteen endpoint groups that carry the most (4,646 rebuffers, 3.68 mW)
are the differential stage's product sums (``sum_lower``, ``sum_upper``,
``sum_t0``, ``sum_t3``, ``power_terms``: two or three 15 x 15 products and
an adder), the compensation products (``product_common``, ``product_real``,
``product_imag``: 16-bit pre-adds, two 16 x 17 products and an adder) and
the recursion's dot-product stages (``unit_*``, ``rotation_*``,
``corrected1``, ``corrected3``: four products of 11 to 16 bits, an addend,
rounding and 12-bit saturation). In the synthesized netlist, with ideal
clocks and no wires, each of these stages takes 4.5 to 5.1 ns through 35 to
46 cells. After placement and the clock tree they missed 6.666 ns by up to
0.93 ns (589 ends), because wires, the 0.25 ns uncertainty and the 5% late
derate add about 2.5 ns. The worst path into each group starts at an operand
select, a decode of the unit's stage register (``u_diff.stage``,
``u_recur.stage_valid``) that drives the multiplexers of every operand bit,
and 37 to 44% of each repaired cone in these two units starts there.

The seven SRAMs draw 13.73 mW in sign-off's table. Each pixel (0.193 a cycle
on the workload) writes and reads the demux buffer once and reads each of
the four history memories once, and one history memory is written per pixel
of a line that is not a pad. The calibration rows are read once a line. All
these accesses are used by the data flow, so none can be taken out. Counted
by access at the kit's typical energies (68.9 pJ a read, 80.0 pJ a write),
the memories draw about 14.6 mW (5 reads and 2 writes, 504.5 pJ, a pixel).
Sign-off's figure is lower because its
power tool reads the macro's read and write conditions as independent,
although the wrapper drives ``A_REN`` as the inverse of ``A_WEN``. The goal
is judged on sign-off's figure, so we note the difference and leave it.

Measures
~~~~~~~~

Each measure is judged on a layout through sign-off's power and timing on
the routed block, since placement alone shows neither the repair nor the
clock tree's share.

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected gain
     - Setup and hold
   * - Clock gates on idle registers. Registers that load on an enable from
       the free ``clk`` or ``s_axil_aclk`` go behind a gate whose enable is
       their load condition, where that condition comes from registers of the
       gate's own clock: the staging and read-data registers of the register
       file, the ingress and egress counters, and the held line fields (on the
       existing start gate). Registers behind a unit's busy gate that copy a
       source once a pixel (``u_diff.loc_*``, ``u_recur.negative_*``,
       ``u_avg.current_late``) go behind the gate of the cycle after their
       source loads.
     - about 1.3 mW (237 bits from the free clocks at 6.5 uW a flip-flop on
       ``clk`` and 3.2 uW on ``s_axil_aclk``, 106 bits from the busy gates),
       less about 5 uW for each new gate
     - Enables come from registers of the gate's clock. The gated registers'
       clock latency grows by a gate delay, which the tree balances. Hold on
       the direct copies between gated branches is repaired at the fast corner
       as elsewhere.
   * - Differential stage: operand selects decoded one cycle ahead into six
       flip-flops, and the CORDIC steps turned into fixed shifts with both
       turn directions of the second iteration computed at once
     - 0.5 to 1 mW of its 3.96 mW repair, against about 1,100 more cells
     - Shorter paths into the product sums and CORDIC registers. The six
       select flip-flops load every cycle (about 40 uW).
   * - Depth recursion: shallower operand selects and the loop's arithmetic
       spread over its four cycles without adding a cycle
     - up to 2.5 mW of its 5.77 mW repair
     - Shorter paths into ``unit_*``, ``rotation_*`` and ``corrected*``. The
       loop still closes in one pixel interval.
   * - Synthesis at high effort
     - fewer and faster cells (about 1,300 fewer), so less repair: 1 to 2 mW
     - Synthesis estimate of the miss 0.39 ns instead of 0.66 ns
   * - The flow's power recovery after global routing (``RECOVER_POWER``) and
       the workload's activity priced in the repairs
     - 1 to 2 mW of sizing on paths with slack
     - Spends slack only on paths that keep it. Repair on extracted wires
       follows and restores the margins.
   * - Tighter global placement of each unit's arithmetic (placement density)
     - shorter wires on the arithmetic stages, fewer rebuffers
     - Judged at global route by congestion and repair counts before it is
       kept
   * - SRAM accesses
     - none: every access is used
     - none
   * - Clock tree
     - follows from the clock gates above (leaves behind gates)
     - the tree's skew and latency stay within release 2.1's

The gains are not additive. The differential and recursion reworks,
synthesis effort, power recovery and placement density all draw on the same
repair cells of two units (3.96 and 5.77 mW), and the rework of the
differential stage adds about 1,100 cells that switch with the unit's clock,
which costs about as much as it is expected to save. Each measure is
therefore judged on a routed layout, on top of the ones kept before it, and
kept only for a net gain. The realistic total may fall short of the 7.06 mW
needed, so the three further attempts below are planned from the start. The
registered one-hot selects of release 2.0 (694 flip-flops, 7.6 mW) are not
tried again.

Some registers stay on their plain clocks. The output data, pointers and
the AXI4-Lite channel registers load on conditions that come from input
ports (``m_axis_tready``, the ``s_axil_*valid`` inputs), and a gate there
would end the port's path at its latch, whose clock runs early, and take
the port register out of the 200 ps skew window. The calibration address
and row data registers load on ``cal_request`` and ``cal_write`` from the
``s_axil_aclk`` domain, and ``demux_address`` loads in every cycle.

Rules for the RTL changes:

* A gated register loads at every edge at which its source can have changed,
  so it holds the same value in every cycle as before. Where its old load
  condition comes from its own clock's registers, the gate's enable is that
  condition. Where the register used to load at every edge of the unit's
  clock, the gate passes the edge after its source loads.
* A register with a reset value other than zero stays on a free clock. Its
  reset comes from the asynchronous input, and in a simulation where the
  reset is low from time zero a closed gate would give it no edge at all, so
  it would start at X (four-state) or 0 (two-state) instead of its reset
  value.
* Moved arithmetic keeps each unit's outputs cycle for cycle, so the unit
  testbenches and the locked bench compare them unchanged.
* The recursion's product and renormalization stay inside one pixel
  interval (see Depth recursion). ``rotation_*`` is written no later than
  the ``stage_valid[10]`` edge, and the identity written at a line's depth 0
  keeps priority over a write in the same cycle. At a line cut at bin 513 the
  next line's depth 0 comes at least 6 cycles after the last pad, 2 cycles
  more than the loop needs.
* Spare cells stay at release 2.0's groups and types. The flip-flops of the
  two groups nearest the register file hang on ``s_axil_aclk``, so that a
  later metal change of a ``CTRL`` field needs no phase register.

If 74 mW is missed, up to three further attempts follow, each aimed at the
largest part that remains in the power report: the repair cells through the
flow (power priced on the workload's activity in the repairs, power recovery
after global routing, synthesis effort, placement density), the clock tree
(smaller drivers of the leaf clusters), and the flip-flops and logic of the
units through the RTL measures above. After that the goal stays as an open
item with the best figure, and the release goes on.

RTL freeze of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.2 is frozen at commit a6b4031. Its trial synthesis at
``PIXEL_CYCLES`` = 4 gives 69,351 cells (buffers and ties aside), 6,487
flip-flops and 92 clock gates (release 2.1's sources: 67,900, 6,481 and 86),
and the layout adds the 384 spare cells and 128 ties of release 2.0 in their
32 groups. The six new flip-flops are the differential stage's operand
selects. The outline, macro places, grid and pins stay as frozen above.

Measured
~~~~~~~~

Each row is a whole flow from synthesis to the timing ECO, judged by the
sign-off command's ``power`` and ``slack`` on the routed block. The flow runs
on six threads, at which its results repeat, and two runs of one RTL with
different flow settings differ by a few tenths of a milliwatt where the
setting does not matter, so only larger steps count.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
   * - Release 2.1 (run R3 of run record 12)
     - +0.037
     - +0.104
     - 81.06
   * - Release 2.1's function folded into the sources
     - +0.034
     - +0.101
     - 81.07
   * - The same, synthesis at high effort
     - +0.033
     - +0.107
     - 82.70
   * - The same, the workload's activity priced in the repairs
     - +0.043
     - +0.103
     - 81.21
   * - The same, power recovery after global routing
     - -0.026
     - +0.108
     - 81.39
   * - The same, placement density 0.85
     - -0.163
     - +0.109
     - 81.18
   * - The same, leaf clusters driven by drive-4 buffers
     - +0.025
     - +0.107
     - 81.48
   * - Clock gates on idle registers
     - +0.035
     - +0.103
     - 79.37
   * - Clock gates and the recursion's selects
     - +0.072
     - +0.107
     - 79.75
   * - Clock gates, the differential stage's and recursion's reworks, and
       the averaging network's operand isolation (release 2.2)
     - +0.058
     - +0.108
     - 79.16

The flow measures moved the power by less than the spread between runs, or
cost setup, and none is kept. The clock gates gave the only large step (1.7
mW, most of it flip-flop clock pins). The reworks of the differential stage
and the recursion shortened their stages in synthesis (the estimated miss
went from 0.66 to 0.27 ns) and gave back setup margin, but the router's
repair moved with them: in the released layout the units' own logic is 2.1
mW lower and the repair cells 2.6 mW higher than with the clock gates alone.
The operand isolation saves about 0.1 mW by the toggle count. The goal of 74
mW is missed by 5.2 mW, and what remains is set out in run record 13.

Compact derivative
------------------

Release 3.0 adds a cost-down product of the 150 MHz grade: the same design
(top module ``psoct_engine``, release 2.2's RTL as frozen at a6b4031, its
ports, clocks, modes, seven 512 x 64 SRAMs and 384 spare cells) in a 4:1
strip of at most 80% of the grade's die, with the grade's limits (power at
most 81.25 mW) and the die goals of its own limits file: area at most
3,694,191 um2, width at most 3,844.0 um and height at most 961.0 um. Both
layouts come from one synthesis (``build/synth``); release 2.2's layout is
built in ``build/`` and the derivative's in ``build/compact/``
(``LAYOUT=compact``). The plan below is drawn from release 2.2's reports (run
R4 of run record 13) and from trial placements and global routes of the
derivative's floorplan, which are listed at the end.

Why a smaller outline
~~~~~~~~~~~~~~~~~~~~~

In release 2.2's outline the standard cells fill about a third of the area
that the SRAMs and their halos leave (1,175,049 um2 of placed cells in
3,456,146 um2), the registers of the differential stage and of the recursion
each spread over more than a millimetre, egress sits about 2 mm west of its
output pins, and the router buys the arithmetic stages' 2.5 ns of growth
after placement back with 13.67 mW of repair cells. A smaller strip shortens
the average net and the strip's long trunks; it does not shorten a stage's
logic depth, which stays as synthesized.

Outline
~~~~~~~

The outline is the largest die on the row and site grid within the three die
goals, with release 2.2's margins (eight sites east and west, one row north
and south), written into ``flow/floorplan_compact.mk`` by
``scripts/floorplan.py --limits`` from the limits file:

=====================================  ======================  ======================
Figure                                 Release 2.2             Compact derivative
=====================================  ======================  ======================
Die (um)                               4,286.40 x 1,077.30     3,843.84 x 960.12
Die area (um2)                         4,617,739               3,690,548 (79.9%)
Core (um)                              4,278.72 x 1,069.74     3,836.16 x 952.56
Core aspect                            4.00                    4.03
Utilization, section RTL freeze        45.7%                   57.3%
Area left by SRAMs and halos (um2)     3,456,146               2,534,277
Cell density there, synthesized        30.2%                   41.1%
Cell density there, placed at 2.2      34.0%                   46.4%
=====================================  ======================  ======================

The utilization counts the synthesized netlist's cells with scan flip-flops
(1,042,426 um2 for release 2.2's netlist) and the SRAMs (1,050,717 um2) over
the core, as section RTL freeze does. The last row applies release 2.2's
placed cell area (1,175,049 um2 with repair, clock tree, spares and hold
cells) to each layout; a density under half leaves the router and the
repair steps the room that the release 2.0 plan measured (taps, repair and
the tree add 7 to 10 points). The die is 0.2% under the area goal, 0.16 um
under the width goal and 0.88 um under the height goal; one more site or one
more row would break a goal.

The requirements start a layout at 46% utilization. The derivative's die
goals fix its core at 3.654 mm2, and 46% would need 4.55 mm2, so the
derivative starts at 57.3%, and the floorplan check holds this layout to 55
to 60% where it holds release 2.2's to 44 to 48%. What the 46% rule protects
is room for repair and routing, and the density in the free area (46% placed)
is what we judge that by.

Macro places
~~~~~~~~~~~~

The release 1.2 topology stays: a north row with the demux buffer at the
input pin gap and ``u_hist0`` and ``u_hist1``, a south row with the
calibration rows and ``u_hist2`` and ``u_hist3``, each history SRAM over its
partner so that each pair faces across the band, 10 um between SRAMs and
10 um halos as hard blockages. ``flow/floorplan.tcl`` computes every place
from the core, so the same script serves both outlines. The topology is kept
because its reasons hold in the strip: the early SRAM clocks and the read
registers under each SRAM's pins fix the read paths in place, a facing pair
puts a pair's two reads 570 um apart across the band (a row of four history
SRAMs would put them up to 2.4 mm apart), and the calibration rows and the
demux buffer sit at the west end where compensation and ingress start. Moving
a history pair east would leave the averaging network's write bus and reads
on the same lengths and shift free area from east to west, against the data
flow.

=====================================  ======================  ======================
Place (um, lower left)                 Release 2.2             Compact derivative
=====================================  ======================  ======================
``u_demux_buf``                        (226.56, 882.18)        (226.56, 765.00)
``u_hist0``, ``u_hist1``               x 1,593.60, 2,388.48    x 1,593.60, 2,388.48
``u_cal_row0``, ``u_cal_row1``         x 3.84, 798.72          x 3.84, 798.72
``u_hist2``, ``u_hist3``               x 1,593.60, 2,388.48    x 1,593.60, 2,388.48
Band between the rows, edge to edge    687.06                  569.88
Band, placeable (halos out)            667.06                  549.88
Free area east of the rows             1,099.6 x 1,069.7       657.0 x 952.6
North gap, ``u_demux_buf`` to          562.6 x 181.3           562.6 x 181.3
``u_hist0`` (placeable)
=====================================  ======================  ======================

The west ends of both rows are unchanged, so the strip loses its width at
the east end, in the free area where the recursion and egress stand, and its
height in the band.

Pin plan
~~~~~~~~

The sides and orders are release 1.2's, so the neighbours' pin-order files
keep their order: the input stream on the north edge from 24.00 um east at
2.4 um pitch (Metal4), the output stream on the south edge ending 20 um
inside the core's east end at 2.4 um pitch (Metal4), and the AXI4-Lite,
clock, reset, scan and test pins on the west edge at 2.1 um pitch (Metal3),
spread both ways from the band's middle with ``clk`` there, and the supply
pins on the TopMetal1 straps at the north and south edges. The positions that
the outline gives:

=====================================  ======================  ======================
Pins (um, centre line)                 Release 2.2             Compact derivative
=====================================  ======================  ======================
Input stream, north edge, 76 pins      x 24.00 to 204.00       x 24.00 to 204.00
Output stream, south edge, 45 pins     x 4,157.28 to 4,262.88  x 3,714.72 to 3,820.32
West edge, 132 pins                    y 375.06 to 650.16      y 316.26 to 591.36
``clk`` (``s_axil_aclk`` 2.1 below,    y 538.86                y 480.06
``rst_n`` 2.1 above)
Band between the SRAM halos            y 205.12 to 872.18      y 205.12 to 755.00
=====================================  ======================  ======================

The west pins take 275.1 um of the band's 549.9 um, with 111.1 um to spare
below and 163.6 um above; ``flow/floorplan.tcl`` stops the flow if they
leave the band. The output pins stand 541.8 um east of ``u_hist3``'s east
edge. The pin check of the derivative holds its DEF to
``tests/cases/pins_compact.tsv``, the list of these positions written by
``scripts/pin_list.py`` from its floorplan DEF and frozen with this plan,
and fails a copy with ``m_axis_tlast`` moved by one track.

Unit placement
~~~~~~~~~~~~~~

The units follow the data flow from west to east: ingress behind the input
pins and the demux buffer, the register file by the AXI4-Lite pins,
compensation by the calibration rows, the averaging network between the
history pairs, then the differential stage, the recursion and egress in the
eastern part. Synthesis is flat, so only registers, SRAMs and clock gates
keep their unit's name, and the placer sees the units only through their
nets.

Three ways to keep each unit's arithmetic together were weighed:

- Placement regions by unit (``flow/unit_regions.tcl``). Every cell is given
  the unit of the nearest register or SRAM that its output reaches, and the
  unit's cells are held in a box along the strip during global placement;
  the regions are removed after it, so repair, the tree and legalization are
  free. The layout tool closes a region to all other cells, so the boxes
  must tile the strip with a ring for the port buffers.
- Placement density: release 2.2's attempt at 0.85 lost 0.22 ns of setup
  (run record 13) because the repair cells then had no room beside the
  stages they mend; 0.70 stays.
- The timing-driven weights of global placement, which already pull the
  critical nets of each stage together; they stay at the flow's values.

The regions were tried at placement and global route on this floorplan (table
below). A tiling of all seven units cut the averaging network from the
eastern history pair and the reset copies from their loads, and forced the
placer's timing buffers into the ring: wire grew 73% and the worst placed
path fell to -1.87 ns. Regions for the recursion and egress alone, and for
egress alone, each left the recursion's worst stage 0.2 to 0.3 ns worse than
free placement and the routed wire longer, because they pulled egress's
1,140 FIFO flip-flops away from the recursion that fills them. Taken to the
routed block, egress alone in its region gave +0.039 ns of setup and 79.45 mW
against +0.071 ns and 78.23 mW for free placement. Free placement in the
smaller strip gave the best figures, so the derivative's flow sets no region
(``UNIT_REGION_UNITS`` unset) and keeps the script for such trials. A region
for egress's port registers and read side alone, which would leave the FIFO
by the recursion, was not tried.

Free placement does not follow the data flow in order. Measured on the
trial's registers after the tree (median x), the differential stage stands
at 3,115 um, east over the eastern pair and in the free area, the recursion
at 1,519 um over the western pair and partly in the north gap, and egress at
1,847 um in the band under the western pair, about 1.9 mm from its output
pins (release 2.2: about 2.0 mm). The path from the differential stage to
the recursion and on to egress thus crosses the western pair's band twice,
on register-to-register paths that have the whole period. The output
stream's port paths carry the long wires: after the tree,
``m_axis_tdata[22]`` had +0.69 ns over 2.2 mm and ``m_axis_tready`` into
``u_egress.used`` +0.32 ns over 2.5 mm (release 2.2 at the same stage: +0.50
and +0.25 ns). They are judged against the locked 3.3 ns budget by
sign-off's ``slack`` and through the views (``make views-check``).
``m_axis_tready`` reaches the FIFO's read-side counter without a register
at the port, in the RTL as frozen for release 2.2.

History buses
~~~~~~~~~~~~~

Each SRAM has its 64 read-data, 64 write-data and mask pins on Metal2 along
its whole inner edge (10.6 to 773.6 um), so a facing pair's buses cross the
band upright. Per pair the band carries two 60-bit read buses from the read
registers under each SRAM to the pair's adders, the pair sum (about 62 bits)
to the averaging network's squarers, and the 60-bit write bus, which runs
along the band to all four history SRAMs.

=====================================  ======================  ======================
Band, per history pair                 Release 2.2             Compact derivative
=====================================  ======================  ======================
Upright tracks over a pair's width     3,268 (Metal2, Metal4)  3,268 (Metal2, Metal4)
Upright nets crossing the band         about 250               about 250
Length of an upright net               up to 667 um            up to 550 um
Level tracks in the band               3,176 (Metal3, Metal5)  2,618 (Metal3, Metal5)
Level nets along the band              write bus, control      write bus, control
=====================================  ======================  ======================

The global router derates Metal2 by 60 to 65% and Metal3 by 50%
(``flow/fastroute.tcl``), which leaves about 1,960 upright tracks over a
pair, so the history nets take about 13% of them, and the shorter band
shortens these nets by 18%. The level tracks fall by 18% with the band's
height, and the band also carries the traffic of the units that stand in it.
Counted from the free-placement trial's global routes across upright cuts in
the band, about 600 to 870 routes run on Metal3 and 265 to 313 on Metal5, against
1,309 tracks a layer (655 on Metal3 after derating). The trial's global route
uses 15 to 28% of each layer over the whole die with no overflow, and its
tightest area lies in the east free area among the recursion's cells (93% of
what detailed routing can fill), not in the band or at a macro corner.

Power grid, drop and current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 2.2's (``flow/pdn.tcl``): Metal1 rails under TopMetal1
straps 2.2 um wide every 151.2 um a net, Metal5 straps over the SRAMs, and the
top level feeding each TopMetal1 strap at its north and south ends
(``signoff/psoct_engine_compact.power.toml``, written by
``scripts/power_sources.py``). The strip has 25 straps a net over 3,836 um
(28 in release 2.2). About 66 mA over 25 straps is 2.6 mA a strap (2.4 in
release 2.2), each 958 um long instead of 1,075 um, so a strap's own drop
(I x R / 8) stays within 1% of release 2.2's; the drop of 0.49% at sign-off
should stay near 0.5%. The current density grows with the local cell
density: release 2.2's worst was 46.9% of the limit on Metal1 rails, and a
third more cells a row (46% density against 34%) gives about 63%, under the
limit. Sign-off's ``ir`` check and the project's current-density check judge
both.

Clock tree, SRAM leads and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree settings stay (clusters of eight, the builder's own levels, skew
bound 0.15 ns). A shorter strip would suggest a shorter trunk, but the
trial's tree came out longer: 2.14 to 2.31 ns of ``clk`` latency at the slow
corner against 2.01 to 2.16 ns in release 2.2, 176 ps of skew against 157 ps,
and 192 mm of clock wire against 187 mm, with 11 to 13 levels. The tree
builder kept to the drive-1 buffer's family along the ways to the registers,
so that every way is built alike, which it counts as 18% of the latency. The
denser rows put more sinks under each leaf region, and we have not traced the
longer tree further. It costs the OCV on unshared branches and some clock
power, and both are judged by sign-off's ``slack``, ``clocks`` and ``power``.

Each SRAM's early clock taps a higher tree level through its own buffer
(``flow/sram_clock.tcl``), aimed at a 1.2 ns lead; a lead under 0.85 ns stops
the flow, and there is no upper bound. The trial's leads were 1.30 to 1.42 ns
at the history SRAMs, 1.28 and 1.65 ns at the calibration rows and 1.79 ns at
the demux buffer (release 2.2: 1.10 to 1.21 ns), because the nets with room
one level up lead by more. A larger lead only moves margin from the SRAM
inputs to the reads: after the tree the worst setup into an SRAM pin was
+2.10 ns and the worst read hold at the fast corner +1.31 ns, so the leads
stand. The port registers' arrivals must stay within the sign-off rule
around the mean arrival at both ends of the strip (the trial: within 0.06
ns at both corners).

Hold follows skew, not wire length. The trial's hold repair after the tree
found 548 ends (451 buffers) against release 2.2's 415 (403), and after
global routing 94 (238) against 398 (463). The flow's hold repair margin of
0.1 ns stays, and the fast-corner hold at sign-off is set by it.

The 32 spare groups stand on the same grid of 16 columns at 35% and 65% of
the core height, both inside the band (337.2 and 622.9 um against the band's
205.1 to 755.0 um), and the two groups nearest the register file's
flip-flops take ``s_axil_aclk``, as in release 2.2.

Expected figures
~~~~~~~~~~~~~~~~

The trials' global routes give 4.56 m of global-route wire against release
2.2's 4.72 m (3.4% less) and +0.15 ns of estimated setup after repair at
global route against +0.10 ns, with no overflow. We therefore expect the
routed wire about 3 to 4% under release 2.2's 3.567 m, repair cells about as
many as in release 2.2 (the stages' depth sets most of them), and power at
or a little under release 2.2's 79.16 mW, inside the grade's 81.25 mW.

Trials
~~~~~~

Placement trials (``make LAYOUT=compact flow-place flow-timing``, regions by
``UNIT_REGION_UNITS``) and global routes, against release 2.2's placed
database timed with the same script. The SRAM read paths (-0.68 to -0.69 ns
in every row) are mended by the early SRAM clocks after the tree and are
left out of the worst non-SRAM column.

========================================  ===========  ==============  ============  =============
Trial                                     Placed wire  Worst placed    Global-route  Setup after
                                          (HPWL, m)    path, non-SRAM  wire (m)      repair at GRT
========================================  ===========  ==============  ============  =============
Release 2.2 (R4 build)                    2.910        -0.957 recur.   4.717         +0.10
Derivative, free placement                2.823        -0.639 recur.   4.557         +0.15
Derivative, all seven units in regions    4.891        -1.869 comp.    not run       not run
Derivative, recursion and egress          2.875        -0.932 recur.   not run       not run
Derivative, egress alone                  2.930        -0.856 recur.   4.716         +0.13
========================================  ===========  ==============  ============  =============

Both global-routed trials were also taken through detailed routing and
judged by sign-off's ``power`` and ``slack``: free placement +0.071 ns setup,
+0.104 ns hold, 78.23 mW; egress in its region +0.039 ns, +0.104 ns, 79.45
mW.

The placed wire is the global placer's final half-perimeter figure
(detailed placement reads about 4% more in every row). The placement trials
ran on six threads and the global routes on four, the derivative's pinned
count.

Measured
~~~~~~~~

The derivative's layout, signed off in run R6 of run record 15, has 3.369 m
of wire (5.6% under release 2.2's 3.567 m), 22,383 repair and hold buffers
(10.92 mW) against 27,622 (13.67 mW), and draws 78.23 mW against 79.16 mW.
Setup is +0.071 ns at the slow corner and hold +0.104 ns at the fast corner,
the static drop 0.44%. Both layouts repeat exactly from a clean checkout:
run R6 wrote the same final DEF for each as the working builds before it.

Deep-range derivative
---------------------

Release 4.0 adds a product for twice the imaging depth,
``psoct_engine_150_deep``: the top module ``psoct_engine_deep`` takes A-lines
of 2,048 bins, 1,024 for each input polarization state, and gives 1,024 depth
pixels per line, one every four cycles. A line needs 1,024 cycles to buffer
the first state and 4,096 pixel cycles, 5,122 back to back in steady state
with the hold-off of bins 1 and 2, against a line budget of 6,000 cycles
(25 kHz at 150 MHz), so the pixel rate stays at about 29 M pixels a second. The demux buffer and the four history SRAMs become
RM_IHPSG13_1P_1024x64_c2_bm_bist macros (784.48 x 336.46 um, against
191.34 um for the 512x64), and the calibration rows stay 512x64 with 512
angles. Everything else of the function is release 2.2's. The derivative has
the 150 MHz grade's limits with its own goals: power at most 85.5 mW on the
workload, die at most 5,850,000 um2, 4,830.0 um wide and 1,215.0 um high.
It has its own synthesis (``make synth-deep``, ``build/deep/synth``), layout
(``LAYOUT=deep``, ``build/deep/``), netlist and views under the cell name
``psoct_engine_deep``, so that a chip can hold either block.

Line length in the RTL
~~~~~~~~~~~~~~~~~~~~~~

The line length is the parameter ``LINE_DEPTHS`` of every unit. The two tops
share their port list and body (``rtl/psoct_engine_ports.svh`` and
``rtl/psoct_engine_core.svh``) and each sets ``LINE_DEPTHS`` and the ``ID``
value: 512 and 0x50534F43 in ``psoct_engine``, 1,024 and 0x50534F44 in
``psoct_engine_deep``. The depth counters and addresses are 10 bits and the
bin index 11 bits in the derivative. Which SRAM wrapper ingress and the
averaging network instantiate is chosen by the macro ``PSOCT_DEEP``
(``design_150_deep.json`` defines it), not by the parameter, because a
generate branch would put a scope into the instance paths that the layout
scripts name. As a result the RTL of both blocks cannot be compiled into one
simulation; a chip takes the blocks as netlists, where the names differ.

At 512 depths the RTL synthesizes to release 2.2's netlist byte for byte
(compared with ``cmp`` against the netlist of run R6), so release 2.2's layout
and the compact derivative kept their layouts and record rows in release
4.0. Its CI proved the parameterized RTL at 512 depths equal to the RTL frozen
at a6b4031, register by register (``make equiv-rtl-frozen``), and a copy with
a changed ``ID`` failed that proof. Release 4.1's repair of the line start
changes both tops, and the same target now holds the RTL to release 4.1's
(7b0bf51).

What the line length changes for a user is listed in *psoct_engine
interface*, section Deep-range derivative: bins per line, the two states,
the line period, ``m_axis_tlast`` on depth 1,023, the cut and dropped-bin
rules at bin 2,047 and ``ID``. The status counters, ``CTRL``, the
calibration window and the stream formats are unchanged.

Two-cycle read
~~~~~~~~~~~~~~

At the slow corner the 1024x64 takes 7.27 to 7.58 ns from ``A_CLK`` to
``A_DOUT``, more than the 6.666 ns period and 0.86 ns more than the 512x64,
whose read release 2.2 closes with early SRAM clocks. The 1024x64 would need
a lead of about 2.1 ns with its 5% late derate, but the history SRAMs' clock
pins lie 2.0 to 2.8 mm from the west clock pin while the registers' mean
arrival is only 2.1 to 2.3 ns, and release 3.0's history leads were 1.30 to
1.42 ns. So the five 1024x64 macros take a two-cycle read, and the early clock
stays on the two calibration rows.

``sram_1024x64`` registers the read data at the macro pins, as
``sram_512x64`` does, but opens the register's clock gate only at the second
edge after a read (``read_pending`` and then ``read_due``). The constraints
(``constraints/deep_read.sdc``, read by the flow and by sign-off's functional
mode) give the path from each macro's ``A_CLK`` to its ``read_data``
flip-flops two cycles for setup and keep the hold check at the launch edge.
The exception holds only if the register loads at the second edge alone and
the macro sees no access at the first, since a new access would change
``A_DOUT`` before the capture. Two assertions in the wrapper check both in
every simulation of the derivative (the locked bench's runs through the
derivative's patch, and the unit benches), and ``make sram-unit`` shows them
failing on back-to-back accesses and on a copy that captures at the first
edge. Taking the extra stage out of ingress's write guard, or reading the
history on the old phase, also set them off.

Each SRAM's accesses at ``PIXEL_CYCLES`` = 4:

=========================  ==================================================
SRAM                       Accesses
=========================  ==================================================
History (each of four)     Phase 0 read at the pixel's depth, phase 1 idle,
                           phase 2 write of the current word into slot w
                           (the read's capture edge), phase 3 idle; intervals
                           of 5 and 6 add idle cycles
Demux buffer               First state: one write a cycle. Second state: a
                           read, two cycles with no access, the capture, and
                           the pixel a cycle later. A write (the next line's
                           first bin, or a line start that cuts the line)
                           waits until the read's pixel has left, four
                           cycles after the read decision
Calibration rows           Unchanged: one read at each line's ``line_load``,
                           AXI4-Lite commits and reads, single-cycle read
                           with the early clock
=========================  ==================================================

The history SRAMs read a cycle earlier than in release 2.2 rather than
delivering a cycle later. Compensation gives ``sym_early`` a cycle ahead of
``sym_valid``, when ``sym_depth`` already holds the pixel's depth, and the
averaging network registers that depth in ``memory_address``. The read data
therefore still arrives in phase 3, no consumer moves, and the network keeps
its 12 cycles. Ingress adds one cycle between the read decision and
``pix_valid``, so ``line_load`` comes at least five cycles before depth 0
(four in release 2.2) and no earlier than ``PIXEL_CYCLES`` - 3 cycles after
the previous line's last pixel, which compensation's assertions check. At
that earliest point, which the cut lines of the errors, mirror and threshold
runs reach, the matrix loads at the same edge at which the last slot's
product takes the old matrix. That is correct but leaves no cycle to spare,
so a later change of either schedule must keep it. The guard also covers a line start right after bin 2,047, whose first write
follows the last read of the line by at least four cycles.

Trial synthesis
~~~~~~~~~~~~~~~

==================================  ==================  ======================
Synthesis, ``PIXEL_CYCLES`` = 4     ``psoct_engine``    ``psoct_engine_deep``
==================================  ==================  ======================
Cells (buffers and ties aside)      69,351              69,709
Flip-flops                          6,487               6,529
Standard cell area (um2)            946,024             956,200
Cell area with scan flip-flops      1,042,426           1,053,111
(um2)
SRAM area (um2)                     1,050,717           1,619,936
==================================  ==================  ======================

The derivative's 42 extra flip-flops are the wider depth, pad, address and
bin registers of each unit, the history read address and the ingress stage
that waits for the demux read. Its cell area with scan flip-flops is 1.0%
over release 2.2's, against the 0.6% that the limits allowed for.

Outline
~~~~~~~

The requirements start a layout at 46% utilization. By the formula of
section RTL freeze, the derivative's cells with scan flip-flops and its
SRAMs need a core of about 5.80 mm2, which in a 4:1 strip is the die that
the limits hold as goals. ``scripts/floorplan.py --limits`` writes the
largest die on the row and site grid within them into
``flow/floorplan_deep.mk``, with release 2.2's margins:

=====================================  ======================  ======================  ======================
Figure                                 Release 2.2             Compact derivative      Deep-range derivative
=====================================  ======================  ======================  ======================
Die (um)                               4,286.40 x 1,077.30     3,843.84 x 960.12       4,821.12 x 1,213.38
Die area (um2)                         4,617,739               3,690,548               5,849,851
Core (um)                              4,278.72 x 1,069.74     3,836.16 x 952.56       4,813.44 x 1,205.82
Core aspect                            4.00                    4.03                    3.99
Utilization, section RTL freeze        45.7%                   57.3%                   46.1%
Area left by SRAMs and halos (um2)     3,456,146               2,534,277               4,099,125
Cell density there, synthesized        30.2%                   41.1%                   25.7%
=====================================  ======================  ======================  ======================

The die is 149 um2 under the area goal, 8.9 um under the width goal and
1.6 um under the height goal. The height is set by the SRAMs: two rows of
336.46 um macros leave a band of 532.9 um between the history pairs. The
derivative is the sparsest of the three layouts, and its free area is
mostly east of the SRAM rows, where the differential stage, the recursion
and egress stand. A smaller strip is the way to less wire and clock power if
the power goal needs it (section Expected power).

Macro places
~~~~~~~~~~~~

Release 1.2's topology fits and stays: the north row holds the demux buffer
at the input pin gap and ``u_hist0`` and ``u_hist1`` (2,353 um of macros),
the south row the calibration rows and ``u_hist2`` and ``u_hist3`` (3,138 um),
each history SRAM facing its partner across the band, with 10 um between
SRAMs and 10 um halos. ``flow/floorplan.tcl`` places each SRAM by its own
master's height, so the same places in x as in the other layouts serve.

=====================================  ======================  ======================
Place (um, lower left)                 Compact derivative      Deep-range derivative
=====================================  ======================  ======================
``u_demux_buf``                        (226.56, 765.00)        (226.56, 873.14)
``u_hist0``, ``u_hist1``               x 1,593.60, 2,388.48    x 1,593.60, 2,388.48
``u_cal_row0``, ``u_cal_row1``         x 3.84, 798.72          x 3.84, 798.72
``u_hist2``, ``u_hist3``               x 1,593.60, 2,388.48    x 1,593.60, 2,388.48
Band between the history pairs         569.88                  532.90
Band, placeable (halos out)            549.88                  512.90
Free area east of the rows             657.0 x 952.6           1,634.3 x 1,205.8
North gap, demux buffer to             562.6 x 181.3           562.6 x 326.5
``u_hist0`` (placeable)
=====================================  ======================  ======================

The calibration rows keep their 191.34 um height, so the band widens to
about 670 um west of the history pairs, where compensation stands.

Pin plan
~~~~~~~~

The sides and orders are release 1.2's, at the positions that the outline
gives: the input stream on the north edge from x 24.0 to 204.0 um, the output
stream on the south edge from x 4,692.0 to 4,797.6 um (20 um inside the
core's east end), the 132 west pins from y 443.1 to 718.2 um with ``clk`` at
606.9 um, and the supply pins on the TopMetal1 straps. The west pins lie
within the band (92.9 um to spare below, 144.9 um above). The pin check holds
the derivative's DEF to ``tests/cases/pins_deep.tsv``, written by
``scripts/pin_list.py`` from its floorplan DEF and frozen with this plan.

Unit placement
~~~~~~~~~~~~~~

Placement is free, as in the compact derivative, whose trials showed regions
costing wire and setup. Measured on the routed trial's registers (median x),
ingress stands at 361 um by the input pins and the demux buffer, the
register file at 410 um by its pins, compensation at 709 um by the
calibration rows, the averaging network at 2,520 um in the band between the
history pairs, the recursion at 2,802 um in the band under the eastern pair
and the differential stage at 3,582 um east of the pairs. Egress stands at
1,709 um in the band under the western pair, fed by the recursion, so its
output pins lie about 3 mm east of it. The placer leaves the east end of the
strip, about 700 um, and the north gap almost empty. The output stream's
port paths are judged against the locked 3.3 ns budget by sign-off's
``slack`` and through the views. Although the strip is sparse on average,
the cells gather: in 250 um columns the local density reaches 65 to 66% of
the placeable area (x 500 to 750 and 2,750 to 3,000 um), as high as the
compact derivative's 57 to 64%.

History buses
~~~~~~~~~~~~~

Each history SRAM has its data pins on Metal2 along its inner edge, so a
pair's read buses, the pair sum and the write bus cross the band upright, as
in the other layouts. Over a pair's 784 um width there are 3,268 upright
tracks on Metal2 and Metal4 for about 250 nets, and the band's 512.9
placeable microns give 2,442 level tracks on Metal3 and Metal5. A 1024x64
SRAM is 145 um taller than a 512x64, which adds nothing to the band's nets;
the nets turning at the SRAMs' inner corners meet halos 336 um long instead
of 191 um. The trial's global route (below) leaves 25.3% of Metal2 and 30.6%
of Metal3 free in the band and 18.0% and 22.7% at the 1024x64 corners, with
no overflowed gcell in either.

Power grid, drop and current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 2.2's (``flow/pdn.tcl``): TopMetal1 straps 2.2 um wide
every 151.2 um a net, fed at their north and south ends
(``signoff/psoct_engine_deep.power.toml``), Metal5 straps over every SRAM.
The strip has 32 straps a net over 4,813 um, each 1,206 um long (release
2.2: 28 straps, 1,075 um). About 71 mA (85 mW at 1.2 V) over 32 straps is
2.2 mA a strap, and the longer strap adds 12% to its resistance, so the drop
should stay near release 2.2's 0.49%. The current density follows the local
cell density, which reaches the compact derivative's in the busiest columns
(section Unit placement); release 2.2's worst was 46.9% of the limit and the
compact derivative's 37.6%. Sign-off's ``ir`` and the project's
current-density check judge both.

Clock tree, SRAM leads and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree settings stay. The early SRAM clock is given only to the
calibration rows (``SRAM_CLOCK_MASTERS``), whose single-cycle read needs it
as in release 2.2; the five 1024x64 macros hang on the ordinary tree, where
the trial put them 0.02 to 0.13 ns ahead of the registers' mean arrival,
which the flow does not aim for. The trial's ``clk`` latency was 2.12 to
2.40 ns at the slow corner with 281 ps of skew (compact 2.14 to 2.31 ns,
176 ps), because the strip is 0.98 mm longer. The calibration leads were
1.43 and 1.29 ns (nominal delays, as the flow measures them). The 32 spare groups stand on the
same grid of 16 columns at 35% and 65% of the core height, both inside the
band, and the two nearest the register file take ``s_axil_aclk``.

Read path at both corners
~~~~~~~~~~~~~~~~~~~~~~~~~

Timed on the trial's routed layout with sign-off's parasitics, the five
two-cycle reads have +5.01 to +5.18 ns of setup at the slow corner and +2.46
to +2.51 ns of hold at the fast corner, whose check stays at the launch edge.
The calibration rows' single-cycle reads have +0.51 and +0.73 ns (slow) and
+1.56 and +1.65 ns (fast). A one-cycle read of the 1024x64 would have missed
by about 1.4 ns in synthesis.

The 1024x64 macros lost the early clock's lead, so the hold checks at their
inputs, which the lead used to pad, are now the block's worst: at sign-off
on the trial, +0.095 ns at the fast corner from ``u_avg.memory_address[6]``
to ``u_hist2``'s ``A_ADDR[6]`` and +0.306 ns at the slow corner from
``u_ingress.held_data[14]`` to the demux buffer's ``A_DIN[14]``. The flow's
hold repair pads to 0.1 ns with the flow's own delays, which sign-off reads
5 ps lower on these pins. The other limiting hold class is the
``s_axil_aclk`` to ``clk`` crossing of the calibration write data into
``u_comp``: ``clk`` arrives 0.167 ns after ``s_axil_aclk`` at the fast corner
and 0.090 ns before it at the slow corner, and the flow puts 438 of its
1,444 hold cells on those crossings (the compact derivative has 726 hold
cells in all). A small lead for the 1024x64 macros would move hold margin
to their inputs at the cost of input setup, which has 3.4 to 4.9 ns to
spare; it was not needed for sign-off and was not tried.

Expected power
~~~~~~~~~~~~~~

From release 2.2's sign-off power (79.16 mW, run R4) by part, with the
derivative's changes, against sign-off's power of the first routed layout
(section Trials):

==============================  ==========  ==========  ==========  ====================================
Part                            2.2 (mW)    Expected    Trial       Reason
==============================  ==========  ==========  ==========  ====================================
Flip-flops                      23.27       23.4        23.59       42 more, a faster workload
Other logic                     19.69       19.9        20.26       wider counters, 2,005 more cells
SRAMs                           13.73       17.8        18.02       five 1024x64 at their enable rates
Repair and hold buffers         13.67       about 14    13.88       1,444 hold cells, longer nets
Clock tree                      8.45        about 9     9.25        a longer trunk, 1,698 cells
Clock gates                     0.35        0.35        0.36
Total                           79.16       about 84.5  85.36       goal 85.5
==============================  ==========  ==========  ==========  ====================================

The SRAM row follows the limits' derivation: with each SRAM's enables at
the workload's rates, as sign-off takes them, the typical Liberty gives
about 4.1 mW more for the five 1024x64 than for release 2.2's 512x64s. On
the derivative's own workload sign-off measured higher rates than the limits
assumed: demux enable 0.3905 and write 0.1953 a cycle (against 0.386 and
0.193), and history enables 0.2604 for ``u_hist0`` and ``u_hist1`` and
0.2278 for ``u_hist2`` and ``u_hist3`` (against 0.241), since the
workload's six lines fall unevenly on the four slots. The SRAMs draw
18.02 mW, 4.29 mW over release 2.2. The trial meets the goal by 0.14 mW, a margin smaller
than the estimate's error, and sign-off's ``power`` and ``goals`` decide.
The strip's empty east end (section Unit placement) is the room for a
smaller outline, the first step if a later change needs power back.

Trials
~~~~~~

One layout was built before sign-off (``make LAYOUT=deep flow-final`` on the
derivative's synthesis, four threads) and judged at placement, after the
tree and at global route, then taken to the routed block because nothing
called for a change. Worst setup by unit at the slow corner:

==========================  ==================  ===========  ==================
Unit                        Placed, ideal       After the    After global
                            clocks              tree         route
==========================  ==================  ===========  ==================
Recursion                   -1.004 ns           +0.102 ns    +0.111 ns
Compensation                -0.977 ns           +0.110 ns    +0.302 ns
Differential stage          -0.415 ns           +0.196 ns    +0.182 ns
Averaging network           -0.309 ns           +0.022 ns    +0.170 ns
==========================  ==================  ===========  ==================

Global routing used 12.7% of the die's resources and ended with one Metal2
gcell edge over its derated capacity, east of the eastern history pair
(94% of what detailed routing can fill there), with none in the band or at
an SRAM corner; detailed routing finished with no violation. The routed
trial passed every sign-off check (run record of release 4.0), so it is the
layout of the release.

Measured
~~~~~~~~

The derivative's layout, signed off in run R9 of the run record of release
4.0 (the layout of the trial, repeated from a clean checkout with the same figures and picture),
has 3.624 m of wire, 87,707 placed cells and draws
85.36 mW against its 85.5 mW goal, 18.02 mW of it in the SRAMs. Setup is
+0.072 ns at the slow corner (the recursion's axis correction) and hold
+0.095 ns at the fast corner (a history SRAM's address), the static drop
0.62%, and the worst current density 44.4% of the limit on Metal1.
