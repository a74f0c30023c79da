Register file
=============

``psoct_regs`` (instance ``u_regs``) is the AXI4-Lite slave of the block on
``s_axil_aclk``. It holds ``CTRL`` and the 128-bit calibration staging
register, reads the core's status and counters, and reaches the calibration
memories through the handshake with ``psoct_comp``. The register map and the
responses are in *psoct_engine interface*, section Registers.

Access sequence
---------------

The slave serves one access at a time. In the collect state the three
address and data readies are high, and each channel's beat is stored as it
arrives, so AW and W may come in either order and a read may be taken beside
them. A write goes ahead once both AW and W are stored. A read goes ahead only
when no part of a write is stored, so a write and a read offered together are
served write first. Each access is decoded in one cycle.

.. list-table::
   :header-rows: 1

   * - State
     - Work
     - Next
   * - Collect
     - readies high for the channels not yet stored
     - execute, once a write or a lone read is complete
   * - Execute
     - decode, ``CTRL`` and staging writes, register reads, DECERR and
       SLVERR
     - handshake for a window read or a commit, else respond
   * - Handshake
     - ``cal_request`` high once ``cal_acknowledge`` is low, word taken while
       the acknowledge is high
     - respond when the acknowledge is seen or the core is in reset
   * - Respond
     - ``bvalid`` or ``rvalid`` high until taken
     - execute a waiting read, else collect

A window write stores its strobed bytes into staging at row and half
(offset bits 3:2). At offset 0xC it also raises the request with the whole
staging register on ``cal_write_data``, so the commit carries the write's own
data. For window reads, ``cal_row`` is offset bit 3 and bit 2 selects the half
of ``cal_read_data``.

Core reset
----------

``core_port_rst_n`` is the second stage of the core's synchronizer, a ``clk``
register that is sampled directly at ``s_axil_aclk`` edges. While it is low,
every access to ``STATUS``, the four counters and the window answers SLVERR
and changes nothing, staging included. A request that is waiting when it falls
is dropped and answers SLVERR. The commit may still have been written, whole,
in both memories. The core reset lasts at least two ``s_axil_aclk`` edges at
the second stage, so the register file always sees it, and it drops the
request before the core leaves reset.

Register reset
--------------

The readies and valids reset on ``port_rst_n``, one cycle before ``rst_n``
clears the state, ``CTRL`` (to 0x600) and staging. A request in flight falls
with ``rst_n``, no response is given, and the core finishes or drops the
access by itself. No request is raised while ``port_rst_n`` is low. The
readies come up in the cycle in which ``rst_n`` is released, so an access
offered then is taken at once.

Clock crossings
---------------

The two clocks are a synchronous pair with aligned rising edges, so every
crossing is an ordinary timed path and none has a synchronizer.
``cfg_enable``, ``cfg_gain_shift``, ``cal_request`` and ``cal_write_data``
(staging) come from ``s_axil_aclk`` registers, and ``cal_write``,
``cal_address`` and ``cal_row`` are selected from the held address registers.
The status inputs, ``cal_acknowledge``, ``cal_read_data`` and
``core_port_rst_n`` come from ``clk`` registers.

Two group gates on ``s_axil_aclk`` take ``scan_en`` as their test enable.
``u_staging_gate`` opens on a window write in the execute state and clocks
the 128 staging flip-flops. The core's reset state, which comes from ``clk``,
stays as an enable inside the gate, so that a refused write still leaves
staging as it was. ``u_read_data_gate`` opens in the execute and handshake
states and clocks ``s_axil_rdata``. The address, write data and strobe
registers stay ungated, because they load on an AXI4-Lite handshake at the
ports.

Size
----

A synthesis of the register file alone at 16.67 ns on the slow corner gives
1,034 cells, 241 of them flip-flops, with the clock met with 4.4 ns to spare.

The unit test is ``tests/unit/regs_tb.sv``, which runs the real core side in
``psoct_comp`` with both clocks and both reset synchronizers. Its run commands
are in ``tools/``.
