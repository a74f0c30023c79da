psoct_engine interface
======================

This is what a user of ``psoct_engine`` sees at its ports and registers. The
arithmetic behind the output values is in *psoct_engine specification*.

Ports
-----

Every input is sampled by a register and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 150 MHz (120 MHz in releases 1.0 to 1.2)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - 64
     - in
     - clk
     - one depth bin: H.I (15:0), H.Q (31:16), V.I (47:32), V.Q (63:48)
   * - ``s_axis_tuser``
     - 10
     - in
     - clk
     - line start (0), catheter angle (9:1) on a line start
   * - ``s_axis_tvalid``
     - 1
     - in
     - clk
     - bin valid
   * - ``s_axis_tready``
     - 1
     - out
     - clk
     - bin accepted when valid and ready are both high
   * - ``m_axis_tdata``
     - 32
     - out
     - clk
     - uniformity (31:24), axis angle (23:12), retardation (11:0)
   * - ``m_axis_tuser``
     - 10
     - out
     - clk
     - line start (0) and catheter angle (9:1) on depth 0, else zero
   * - ``m_axis_tlast``
     - 1
     - out
     - clk
     - depth 511
   * - ``m_axis_tvalid``
     - 1
     - out
     - clk
     - pixel valid
   * - ``m_axis_tready``
     - 1
     - in
     - clk
     - scan converter ready
   * - ``s_axil_aclk``
     - 1
     - in
     - 
     - register clock, 75 MHz (60 MHz in releases 1.0 to 1.2), divided from
       ``clk`` with aligned rising edges
   * - ``s_axil_aresetn``
     - 1
     - in
     - async
     - register file reset, active low
   * - ``s_axil_aw*``
     - 14 + 1 + 1
     - 
     - s_axil_aclk
     - write address (``awaddr``, ``awvalid`` in, ``awready`` out)
   * - ``s_axil_w*``
     - 32 + 4 + 1 + 1
     - 
     - s_axil_aclk
     - write data (``wdata``, ``wstrb``, ``wvalid`` in, ``wready`` out)
   * - ``s_axil_b*``
     - 2 + 1 + 1
     - 
     - s_axil_aclk
     - write response (``bresp``, ``bvalid`` out, ``bready`` in)
   * - ``s_axil_ar*``
     - 14 + 1 + 1
     - 
     - s_axil_aclk
     - read address (``araddr``, ``arvalid`` in, ``arready`` out)
   * - ``s_axil_r*``
     - 32 + 2 + 1 + 1
     - 
     - s_axil_aclk
     - read data (``rdata``, ``rresp``, ``rvalid`` out, ``rready`` in)
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - 1
     - in
     - 
     - bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - 8
     - in
     - 
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - 
     - scan chain outputs (driven once the chains are stitched)

Input stream
------------

A line is 1,024 bins. The first bin has ``s_axis_tuser[0]`` set and carries
the catheter angle in ``s_axis_tuser[9:1]``. The user bits of the other bins
are ignored except bit 0. Bins 0 to 511 are taken at one per cycle, except
that bins 1 and 2 of a line wait up to ``PIXEL_CYCLES`` + 1 cycles in all
(``PIXEL_CYCLES`` + 2 in ``psoct_engine_deep``) while its start bin waits
inside the block behind the last bin of the line before. Bins 512 to 1,023
are taken at one per ``PIXEL_CYCLES`` cycles (4), and the next line's start
bin follows the last of them at that interval too.

With the input always valid and the output always ready, back-to-back lines
take 2,561 cycles each in steady state at ``PIXEL_CYCLES`` 4 (3,072 at 5 and
3,583 at 6), and the first line from idle takes 2,556 (3,066 and 3,576).
These figures, and the port's stall in each line's first state, come from
the ingress unit bench (*Verification plan*, section Ingress unit bench).

``s_axis_tready`` falls when a second-state bin finds no credit for the
output FIFO, and the bin behind it waits too. First-state bins need no
credit. While a cut line is padded, the port takes the next line's first
state and its bins 512 and 513, which wait in the input buffer, and it takes
bin 514 once ingress has issued the last pad, one pass through the units
before that pad leaves the block. ``s_axis_tready`` is also low while the
core is in reset.

Output stream
-------------

Each enabled line gives 512 pixels, depth 0 first, one per ``PIXEL_CYCLES``
cycles while ``m_axis_tready`` is high. ``m_axis_tvalid`` stays high until
the pixel is taken, and the data does not change while it waits. The
scan converter may hold ``m_axis_tready`` low for any time. The block then
keeps up to 32 pixels and stops taking bins.

A pixel whose uniformity (bits 31:24) is below ``CTRL.UNIFORMITY_MIN`` is
sent with retardation and axis at zero and its uniformity as computed. The
threshold applies per line, with the value that ``CTRL`` held at the line's
start, to the line's real pixels and to the zeros that complete a cut line.
At 0, the reset value, no pixel is masked. The field was added in release
1.2. In releases 1.0 and 1.1 bits 23:16 of ``CTRL`` read 0 and nothing is
masked.

When ``CTRL.AXIS_NEGATE`` is set, every pixel of a line is sent with its axis
angle (bits 23:12) replaced by (4096 - a) mod 4096, for a catheter or optical
path that sees the axis with the opposite handedness. An angle of 0 stays 0
and 0x800 stays 0x800, so 0x001 leaves as 0xFFF and 0x7FF as 0x801. The
retardation and uniformity are unchanged, and a pixel masked by
``UNIFORMITY_MIN`` still has axis 0. The field applies per line like the
threshold, with the value that ``CTRL`` held at the line's start, the zeros
that complete a cut line included. The field was added in release 2.1. In
releases 1.0 to 2.0 bit 24 of ``CTRL`` reads 0 and no angle is negated.

Registers
---------

The register file is an AXI4-Lite slave with a 14-bit byte address and
32-bit data. It takes one access at a time. When a write (address and data
both present) and a read are offered in the same cycle, the write is served
first. Write strobes select bytes, and address bits 1:0 are ignored. An address
outside the map answers DECERR, and a write to a read-only register is
ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50534F43
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x00000600
     - ENABLE (0), GAIN_SHIFT (11:8), UNIFORMITY_MIN (23:16, release
       1.2), AXIS_NEGATE (24, release 2.1); other bits read 0
   * - 0x0008
     - ``STATUS``
     - RO, core
     - 0
     - LINE_OPEN (0): a line, enabled or not, is open; BUSY (1): pixels
       are in flight
   * - 0x000C
     - ``LINES``
     - RO, core
     - 0
     - output lines completed (15:0), saturating
   * - 0x0010
     - ``EARLY_STARTS``
     - RO, core
     - 0
     - lines cut short by a line start (15:0), saturating
   * - 0x0014
     - ``DROPPED_BINS``
     - RO, core
     - 0
     - bins dropped outside a line (15:0), saturating
   * - 0x0018
     - ``DROPPED_LINES``
     - RO, core
     - 0
     - lines dropped while disabled (15:0), saturating
   * - 0x001C
     - ``PIXEL_CYCLES``
     - RO
     - 4
     - the pixel interval the block was built with
   * - 0x2000 to 0x3FFC
     - calibration window
     - RW, core
     - none
     - angle a, row r, half h at 0x2000 + 16a + 8r + 4h

"Core" marks a resource behind the core clock domain. While the core is in
reset, every access to such a resource answers SLVERR and has no effect.
``STATUS``, ``EARLY_STARTS``, ``DROPPED_BINS`` and ``DROPPED_LINES`` change
when ingress takes the bin from its two-entry input buffer, which is one
cycle after the port, or later while an earlier bin waits for a credit or for
pads.

Calibration window
~~~~~~~~~~~~~~~~~~

Each angle holds a 2 x 2 complex matrix C at 2^14 scale. Half 0 of row 0 is
C00 and half 1 is C01; half 0 of row 1 is C10 and half 1 is C11. Each half is
I (15:0) and Q (31:16). Writes go into a 128-bit staging register, indexed by
row and half alone. A write to half 1 of row 1 (offset 0xC of an angle)
stores its data into staging and then commits all 128 bits of staging into
both calibration memories at that angle in one core cycle. Its write response
comes after the commit. So software writes the four halves of an angle, the
one at offset 0xC last. A line that starts while an angle is being rewritten
uses either the whole old matrix or the whole new one, never a mix.

A read of the window returns that half of the stored row (the staging
register cannot be read). The calibration memories are not reset, so every
angle that the input stream will use must be written before ``ENABLE`` is
set.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* Calibration commit and a line's calibration read in the same core cycle:
  the line's read goes first and the commit waits one cycle, so that line
  uses the old matrix.
* Calibration read from AXI4-Lite and a line's read: the line's read goes
  first.
* ``CTRL`` and a line start: a line takes ``ENABLE``, ``GAIN_SHIFT``,
  ``UNIFORMITY_MIN`` and ``AXIS_NEGATE`` as ``CTRL`` holds them in the cycle
  after the ``clk`` edge at which the input port takes its start bin, however
  long the bin then waits inside the block. ``CTRL`` changes at the
  ``s_axil_aclk`` edge that raises ``s_axil_bvalid``, which is also a ``clk``
  edge. A write that changes ``CTRL`` at the edge at which the port takes the
  start, or earlier, therefore reaches the line, and a write that changes it
  at any later edge does not. A write with byte strobe 3 low leaves
  ``AXIS_NEGATE`` as it was.
* A line start before the previous line's depth 0 has left the block (a line
  cut at bin 513): each line is masked with its own threshold and its angles
  negated by its own ``AXIS_NEGATE``, the cut line's pads included.
* Output held off with pixels of two lines in the FIFO: each pixel keeps the
  angle that its own line's setting gave it, also when the two lines differ.
* A write and a read offered together: the write is served first, so a read
  of the same register returns the new value.
* ``LINES`` read as a line's last beat is taken: from release 2.0 a line
  counts at the second ``clk`` edge after the edge that takes its last beat
  (the first in releases 1.0 to 1.2). A read that samples at the edge right
  after the beat returns the old count.

Resets
------

The two resets are independent, and each is synchronized to its own clock
by three flip-flops. Assertion and release both take effect on clock edges.
The minimum length is 4 cycles of the reset's own clock for ``rst_n``
(4 ``clk`` cycles) and for ``s_axil_aresetn`` (4 ``s_axil_aclk`` cycles, 8
``clk`` cycles). This covers the three synchronizer stages and lets the
register file see a core reset at one of its own edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - every core unit, the pixels in flight, the open input line and output
       line, the history valid bits and pointer, the credits, the status
       counters; ``s_axis_tready`` and ``m_axis_tvalid`` fall one cycle
       before the rest is cleared
     - ``CTRL``, the calibration memories' contents, the AXI4-Lite port
   * - ``s_axil_aresetn`` alone
     - ``CTRL``, the staging register, a calibration request in progress;
       the AXI4-Lite readies and valids fall one cycle before the rest is
       cleared
     - the core, every line whose start bin the port took before ``CTRL``
       cleared (it completes with its own values, also while its start bin
       still waits in the input buffer), the calibration memories
   * - both
     - all of the above
     - the calibration memories' contents

A core reset in the middle of a calibration commit either completes the
commit in both memories or drops it, and the access answers SLVERR. A
register reset in the middle of a commit leaves the core to finish or drop
it on its own, and no response is given to the access. In the first cycle
after a reset ends, an access is taken as soon as the port shows ready.
After ``rst_n`` rises, an access to a core resource answers OKAY if its
address (for a write, the later of AW and W) is taken at or after the first
``clk`` edge that sees ``rst_n`` high, and SLVERR if earlier. ``CTRL``
clears like a write of 0x00000600 at the edge at which the third
synchronizer stage of ``s_axil_aresetn`` falls, so a line whose start bin the
port takes at that edge or later runs with ``ENABLE`` at 0 and is dropped.

Test ports
----------

In functional use ``scan_en`` and ``test_mode`` are held at 0. In scan shift
both are 1, both clocks run at 25 MHz, and ``scan_in[i]`` to ``scan_out[i]``
is chain i.

Deep-range derivative
---------------------

``psoct_engine_deep`` (release 4.0) has the ports, clocks, stream formats and
register map above, with lines of twice the length for twice the imaging
depth. The two blocks differ only where the line length enters, as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ``psoct_engine``
     - ``psoct_engine_deep``
   * - Bins per input line
     - 1,024 (0 to 511 the first polarization state)
     - 2,048 (0 to 1,023 the first polarization state)
   * - Bins at one per cycle, then one per ``PIXEL_CYCLES``
     - 512, then 512
     - 1,024, then 1,024
   * - Line back to back at ``PIXEL_CYCLES`` = 4, steady state
     - 2,561 cycles
     - 5,122 cycles (bins 1 and 2 wait 6 cycles in all)
   * - Line period at 150 MHz, A-line rate
     - 3,000 cycles, 50 kHz
     - 6,000 cycles, 25 kHz
   * - Pixels per output line, ``m_axis_tlast``
     - 512, on depth 511
     - 1,024, on depth 1,023
   * - Line cut by a line start
     - before bin 1,023; pads to depth 511 when the start came after bin 512
     - before bin 2,047; pads to depth 1,023 when the start came after bin
       1,024
   * - Bin dropped (``DROPPED_BINS``)
     - no line open, or after bin 1,023
     - no line open, or after bin 2,047
   * - ``ID``
     - 0x50534F43 ("PSOC")
     - 0x50534F44 ("PSOD")
   * - Calibration window
     - 512 angles
     - 512 angles (unchanged)
   * - ``LINES``, ``EARLY_STARTS``, ``DROPPED_LINES``, ``PIXEL_CYCLES``
     - as above
     - as above (a line counts once, whatever its length)

Software tells the two blocks apart by ``ID``. Two depth-0 pixels are at
least 1,024 cycles apart, since a whole first state lies between them, so
each line keeps its own ``CTRL`` values as described above. The output FIFO
keeps 32 pixels in both blocks, so the input stream waits after the same
number of held pixels.
