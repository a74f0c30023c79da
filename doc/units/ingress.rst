Ingress (u_ingress)
===================

``psoct_ingress`` takes the input stream through a two-entry skid buffer, frames
it into lines, writes each line's first state into the demux buffer and pairs
every second-state bin with its first-state copy. The pair leaves on the pix
bus as J(z) = {V2, H2, V1, H1}, at most one pixel every ``PIXEL_CYCLES``
cycles and only against a credit for the egress FIFO.

Input and framing
-----------------

``s_axis_tready`` is a register of its own, high while the spare entry of the
skid buffer (``psoct_ingress_skid``) is empty. Entries load whenever they are
free, so ``s_axis_tvalid`` only reaches the two valid flags and the ready
register, and the clock gates of the two entries open on the head alone. The
head entry is the bin that the framer looks at. It is taken in the same cycle
when one of these holds:

.. list-table::
   :header-rows: 1

   * - Head bin
     - Taken when
     - Action
   * - line start
     - no second-state read is still in the issue pipeline
     - copies the entry's start tag and the angle into the line register,
       writes bin 0 if the tag's enable is set, counts an early start if a
       line was open
   * - no line open
     - always
     - dropped, counted in ``count_dropped_bins``
   * - disabled line
     - always
     - dropped, at one bin per cycle
   * - bins 1 to 511
     - no second-state read is still in the issue pipeline
     - written into ``u_demux_buf`` at address z
   * - bins 512 to 1,023
     - no pads are pending, the pacing counter is zero and a credit is left
     - read at address z and issued as pixel z

Each entry also holds a start tag, which is ``cfg_enable``,
``cfg_gain_shift``, ``cfg_uniformity_min`` and ``cfg_axis_negate`` as they
stand in the cycle after the port takes the beat. An entry that took a beat
at the last edge passes the cfg inputs straight through and holds them at the
next edge, so a line start keeps the configuration of its arrival however
long it waits at the head. For example, with the output held, the last bin of
a line can wait at the head for a credit while the next line's start sits in
the spare entry, and a ``CTRL`` write meanwhile does not reach that next
line. The tag registers sit behind two clock gates that open only for an
entry that holds a line start. The cfg inputs come from the register file,
whose clock is synchronous with ``clk``, so they are sampled directly.

Issue pipeline
--------------

The demux buffer has one port and a registered enable, address and write
data, so a read decided in cycle 0 reaches the macro at edge 1 and its data
lands in the wrapper's read register at edge 2. Two stages of flags (valid,
first, pad) follow it, and the pix flags are the third. ``pix_jones`` is the
wrapper's read register (H1, V1) beside the held second-state bin (H2, V2),
forced to zero for a pad.

The held bin register is also the write data register of the demux buffer.
A first-state write must therefore wait until the last read's pixel has gone
out, which costs two cycles only where a line follows bin 1,023 at once. So
``pix_jones`` is valid in the ``pix_valid`` cycle, and compensation registers
it there.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - bin taken at the port
     - head of the skid buffer
     - 1
   * - second-state bin at the head
     - ``pix_valid``
     - 3
   * - ``line_load``
     - ``pix_valid`` of depth 0
     - 4
   * - credit taken
     - ``pix_valid``
     - 3

The pacing counter is loaded with ``PIXEL_CYCLES`` - 1 at every issue, pads
included, so pixels are never closer than ``PIXEL_CYCLES`` cycles.

Line state
----------

When bin 512 reaches the head, the framer first strobes ``line_load`` and
copies the line register into the issue register (``line_angle``,
``line_gain_shift``, ``line_restart``), and takes the bin two cycles later.
Depth 0 thus leaves four cycles after ``line_load``, which gives compensation
time to read the line's calibration. The issue register then holds until the
next ``line_load``, which is at least 512 cycles later because a whole first
state lies between two depth-0 bins.

A line whose sampled enable is 0 sets a restart flag, counted in
``count_dropped_lines``. The flag is copied into ``line_restart`` at the next
``line_load`` and cleared there. A line that is cut before its first pixel
never loads, so it does not use up the flag, and the next line that gives
output clears the history. For example, a disabled line, then an enabled line
cut at bin 100, then an enabled full line gives ``line_restart`` = 1 on the
full line.

Credits
-------

The credit counter starts at ``EGRESS_DEPTH`` (32). It is decremented when a
pixel or a pad is issued and incremented by each ``credit_return`` strobe
from egress. Without a credit the second-state bin waits at the head, the
skid buffer fills and ``s_axis_tready`` falls. ``status_busy`` is high while
credits are below ``EGRESS_DEPTH``, which means pixels are in the pipeline or
in the egress FIFO.

Early starts
------------

A line start that arrives while a line is open counts in
``count_early_starts``, whether the cut line is enabled or not. If the cut
line had issued pixels (the start came after bin 512), ingress sets a pad
counter to the next depth and issues pads up to depth 511 at the pixel rate,
each against a credit, with ``pix_pad`` = 1 and J = 0. The new line's first
state is written meanwhile, because pads read nothing, but its bin 512 waits
at the head of the input buffer until the last pad has been issued, and the
port takes no bin after bin 513 until then. If no pixel had been issued the
cut line gives nothing.

.. list-table::
   :header-rows: 1

   * - Line start after bin
     - Pixels of the cut line
     - Pads
   * - 0 to 511
     - 0
     - 0
   * - 512 + k (k = 0 to 510)
     - k + 1
     - 511 - k

Resets
------

``s_axis_tready`` resets on ``port_rst_n``, one cycle before ``rst_n`` clears
the rest, so a beat that was shown ready is still taken and then cleared with
the line. Control registers reset asynchronously on ``rst_n``. The demux
buffer enable register has no reset pin: its input is zero whenever the skid
buffer head is empty, which it is throughout reset. The address, write and
data registers of the demux buffer have no reset.

Clock gating
------------

Ingress has no unit gate. Its group gates hang from ``clk``, and each one
opens in the cycles in which its registers load.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
     - Flip-flops
   * - ``u_skid.u_head_gate``
     - head empty or taken (``head_free``)
     - head entry
     - 74
   * - ``u_skid.u_spare_gate``
     - head kept and spare empty
     - spare entry
     - 74
   * - ``u_skid.u_head_tag_gate``
     - a start moves from the spare entry to the head, or a fresh head holds
       a start and stays
     - head start tag
     - 14
   * - ``u_skid.u_spare_tag_gate``
     - a fresh spare entry holds a start
     - spare start tag
     - 14
   * - ``u_bin_index_gate``
     - ``do_start`` or ``do_advance``
     - bin counter
     - 10
   * - ``u_start_gate``
     - ``do_start``
     - held angle, gain shift, uniformity threshold and axis negation
     - 22
   * - ``u_line_load_gate``
     - ``do_load``, the input of ``line_load``
     - issue register
     - 14
   * - ``u_pad_gate``
     - ``start_pads`` or ``do_pad``
     - pad flag and depth
     - 10
   * - ``u_held_data_gate``
     - ``do_start``, ``do_store`` or ``do_read``
     - held bin
     - 64
   * - ``u_pix_depth_gate``
     - ``stage2_valid``, the input of ``pix_valid``
     - ``pix_depth``
     - 9
   * - ``u_count_gate``
     - ``do_start`` or ``bin_outside``
     - the three status counters
     - 48
   * - ``u_read_gate`` in ``u_demux_buf``
     - a read one cycle earlier
     - wrapper read register
     - 64

The held bin loads at a line start only if the start tag's enable is set.
Because a fresh entry's tag comes straight from ``cfg_enable`` on
``s_axil_aclk``, it stays as an enable inside the gate and never reaches the
gate's latch. The dropped-line counter keeps it the same way inside
``u_count_gate``, as the counters keep their saturation. The start tags, the
framer's registers that read them, the copies of ``CTRL`` and the counters
are ends of transfers between the clocks, which are timed as ordinary paths
of the synchronous pair, gated or not. The ready register, the valid flags
and the two fresh flags follow ``s_axis_tvalid`` and stay ungated. The demux buffer's enable, write and address registers,
the issue flags and the credits load in every cycle.

Size
----

Synthesis of the unit alone at the slow corner, with registers kept one for
one, gives 1,533 cells without buffers and ties and 418 flip-flops, of which
65 are the demux buffer's read register. The worst path, the macro's read
data into that register, meets 8.33 ns with about 0.75 ns to spare by the
synthesis estimate.

Unit test
---------

``tests/unit/ingress_tb.sv`` keeps its own line-framing reference, fed with
every beat that the port takes, and checks every pixel (flags, depth and J),
the issue register at each depth 0, the ``line_load`` spacing, the pixel
spacing, the credit limit, the status flags and the counters. The cfg inputs
change at random edges, and directed scenarios hold a start behind a bin
without a credit and behind a cut line's pads while they change, and change
them at the port's edge of a start and one edge later. *Verification plan*,
section Ingress unit bench, lists the scenarios. The run commands are in
``tools/``.
