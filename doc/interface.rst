Globeflower-HBS interface
=========================

This page gives what you see at the ports and registers of
``globeflower_hbs`` and ``splat_tile``. The behaviour behind them is in
:doc:`specification`.

Top ports
---------

=====================  ====  =====  ==========  =================================
Port                   Dir   Width  Clock       Notes
=====================  ====  =====  ==========  =================================
``clk_core``           in    1                  943 ps
``rst_core_n``         in    1      clk_core    Active low, synchronized
``clk_cfg``            in    1                  1886 ps
``rst_cfg_n``          in    1      clk_cfg     Active low, synchronized
``cand_valid``         in    1      clk_core    Candidate stream
``cand_ready``         out   1      clk_core
``cand_data``          in    96     clk_core    Layout in :doc:`specification`
``drain_valid``        out   1      clk_core    Drain stream
``drain_ready``        in    1      clk_core
``drain_data``         out   256    clk_core    Four pixels a beat
``drain_last``         out   1      clk_core    Beat 127 of a bin
``axi_awvalid``        in    1      clk_cfg     AXI4-Lite write address
``axi_awready``        out   1      clk_cfg
``axi_awaddr``         in    12     clk_cfg
``axi_wvalid``         in    1      clk_cfg     Write data
``axi_wready``         out   1      clk_cfg
``axi_wdata``          in    32     clk_cfg
``axi_wstrb``          in    4      clk_cfg
``axi_bvalid``         out   1      clk_cfg     Write response
``axi_bready``         in    1      clk_cfg
``axi_bresp``          out   2      clk_cfg     0 OKAY, 2 SLVERR
``axi_arvalid``        in    1      clk_cfg     Read address
``axi_arready``        out   1      clk_cfg
``axi_araddr``         in    12     clk_cfg
``axi_rvalid``         out   1      clk_cfg     Read data
``axi_rready``         in    1      clk_cfg
``axi_rdata``          out   32     clk_cfg
``axi_rresp``          out   2      clk_cfg     0 OKAY, 2 SLVERR
``scan_en``            in    1      both        Shift enable
``scan_in``            in    16     both        Chain inputs
``scan_out``           out   16     both        Chain outputs
=====================  ====  =====  ==========  =================================

Both streams follow the usual valid/ready rule: a word moves on a rising edge
of ``clk_core`` at which valid and ready are both high, and a valid output
holds its data until it moves. ``cand_ready`` and ``drain_valid`` are low in
every cycle in which the core is in reset.

The AXI4-Lite slave handles one access at a time. An access is in progress
from the cycle in which it is taken until its crossing has returned to idle,
at most two ``clk_cfg`` cycles after its response is taken. The ready outputs
come from registers, because the 945 ps budgets on both sides leave no room
for a path from valid to ready. The slave raises ``axi_awready`` and
``axi_wready`` together, one cycle after a cycle in which a write is offered
and no access is in progress. A write counts as offered when ``axi_awvalid``
and ``axi_wvalid`` are both high. The slave raises ``axi_arready`` in the same
way after ``axi_arvalid``, but only when no write is offered, so a write and a
read offered in the same cycle are taken write first, and a read of the same
address returns the written value. A read offered one or more cycles before a
write is taken first. The response follows once the access has crossed to
``clk_core`` and back. No ready output is high in a cycle in which the
configuration domain is in reset or the slave sees the core domain in reset,
as the Resets section of :doc:`specification` gives it.

Register map
------------

Addresses are byte addresses. Every register is 32 bits wide, and bits that
the table does not name read 0. ``axi_wstrb`` selects the bytes that a write
changes. A misaligned address, an address that the table does not list, and
a write to a read-only register are answered SLVERR, with read data 0, and
change nothing.

==============  ==================  ======  ===========  ==========================
Address         Register            Access  Reset        Fields
==============  ==================  ======  ===========  ==========================
0x000           ``ID``              RO      0x48425331   Block identifier
0x004           ``STATUS``          RO/W1C  0            0 ``commit_pending`` (RO),
                                                         1 ``bin_error`` (W1C),
                                                         2 ``idle`` (RO)
0x008           ``COMMIT``          WO      0            0 ``go``; reads 0
0x010           ``FOCUS_DEPTH``     RW      0x8000       15:0, U16
0x014           ``COC_GAIN``        RW      0x0100       15:0, U16
0x018           ``RADIUS_LIMITS``   RW      0x01800020   8:0 ``RADIUS_MIN``,
                                                         24:16 ``RADIUS_MAX``, U5.4
0x01C           ``IMAGE_CENTRE``    RW      0x05E807E0   12:0 ``X``, 28:16 ``Y``,
                                                         whole pixels
0x020           ``CAT_EYE_GAIN``    RW      0            7:0, U0.8
0x024           ``OPACITY``         RW      0xFF         7:0, U0.8
0x040           ``PERF_ISSUED``     RO      0            31:0
0x044           ``PERF_STALLED``    RO      0            31:0
0x100 + 4i      ``GAIN[i]``         RW      0x100        11:0, U4.8, i = 0 to 31
0x200 + 4i      ``PROFILE[i]``      RW      0xFF         7:0, U0.8, i = 0 to 31
==============  ==================  ======  ===========  ==========================

A read of a setting or table returns its shadow, the value last written, even
before a commit. ``STATUS.idle`` is 1 when no bin is open or in flight. A bin
is in flight until its last beat has left on the drain stream.
``STATUS.idle`` is a registered copy of the block's idle state, so it falls
one ``clk_core`` cycle after the port takes a word and rises two cycles after
the last beat leaves.

Requests that meet
------------------

=============================================  ==================================
Case                                           Outcome
=============================================  ==================================
AXI write and read offered in the same cycle   Write first, then the read, which
                                               returns the written value
Two writes to one address                      In acceptance order; the last wins
A write racing a commit                        Whichever the slave accepted first
                                               crosses first. A write accepted
                                               before ``COMMIT`` is part of it;
                                               one accepted after is answered
                                               SLVERR while the commit is pending
A write to ``STATUS.bin_error`` during a       Clears the bit, answered OKAY
commit
A framing error while ``bin_error`` is being   The new error wins; the bit stays
cleared                                        set
A commit while the block is idle               Applied at once. Intake stays
                                               closed for 19 cycles, 16 of them
                                               for the profile load
A stall during a drain                         Cannot occur; ``stall`` is 0 while
                                               a bin drains, which the testbench
                                               asserts
Equal depths in the sorter                     Arrival order is kept
``drain_ready`` low during a drain             Beats wait in the FIFO; issue of
                                               drain reads stops when it is full,
                                               and the next bin waits
=============================================  ==================================

Tile ports
----------

=====================  ====  =====  ==============================================
Port                   Dir   Width  Notes
=====================  ====  =====  ==============================================
``clk_core``           in    1
``rst_n``              in    1      Registered reset from the spine, low
``tile_col``           in    2      Tied off by the top
``tile_row``           in    2      Tied off by the top
``bc_valid``           in    1      Pass valid
``bc_data``            in    126    Pass, layout in :doc:`specification`
``stall``              in    1      Freezes T0 to T5
``conflict``           out   2      ``{overlap_2, overlap_1}`` of the pass in T4
``cfg_valid``          in    1      Profile write
``cfg_addr``           in    4      Entry pair ``2a`` and ``2a + 1``
``cfg_data``           in    16     Entry ``2a`` in 7:0, ``2a + 1`` in 15:8
``chain_in_valid``     in    1      Drain chain from the west
``chain_in_data``      in    224    Four pixels, pixel ``i`` in ``56i + 55 : 56i``
``chain_out_valid``    out   1      Drain chain to the east
``chain_out_data``     out   224
``scan_en``            in    1
``scan_in``            in    4
``scan_out``           out   4
=====================  ====  =====  ==============================================

Inside the chain a pixel is 56 bits: ``C_red`` in 15:0, ``C_green`` in 31:16,
``C_blue`` in 47:32 and ``T`` in 55:48. A profile write takes effect from the
next cycle, and the top writes the profile only while no splat pass is in
flight.
