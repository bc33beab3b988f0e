Splat tile with the incremental ECO and threshold swaps
=======================================================

Run ``tile-eco-chain`` rebuilds the tile of run ``tile-58``
(:doc:`splat_tile_58`) from its floorplan with the ECO chain that
:doc:`eco_incremental` describes. Its RTL, outline and placement settings are
those of run ``tile-58``.

.. list-table:: Changes against run tile-58
   :header-rows: 1

   * - Change
     - Where
     - Aim
   * - 14 ps minimum input delay on ``bc_valid`` and ``bc_data`` in the shift mode too
     - ``flow/splat_tile.sdc``, ``signoff/splat_tile.toml``
     - Hold at ``bc_data`` in the shift mode, where the trial sign-off missed by 1.8 ps
   * - ECO that routes again only the nets that its repair changed
     - ``flow/eco.tcl``
     - Keep the routed wires that the repair did not touch
   * - Threshold swaps on the extracted wires after the ECO, with no routing
     - ``flow/eco_swap.tcl``, ``flow/eco_swap_apply.tcl``
     - Setup margin at SS

Cause and fix
-------------

Run ``tile-58`` missed by 1.3 ps of setup and 0.8 ps of hold. Its ECO
repaired to +1.2 ps and +5 ps, but it then stripped and routed every net
again, which moved wires that the repair had been judged on. The ECO of this
run copies the routed wires aside, extracts, repairs, and routes only the
nets whose pins changed::

   ECO 00:40: before slack at ss: setup -0.2 ps, hold 11.7 ps
   ECO 00:40: before slack at ff: setup 67.6 ps, hold -6.6 ps
   ECO 01:02: legalizing 55 new and 1 resized cells (0 removed), 39704 cells locked
   ECO 01:04: 111 nets changed, wires of 0 destroyed
   ECO 26:50: 111 nets rerouted, 0 routing violations

The swap stage then found 21 cells to swap to SLVT on the extracted wires
and replayed them on the routed database (``eco_swaps.txt``).

Results
-------

.. list-table:: Tile by stage, SS setup and FF hold, 5% derate
   :header-rows: 1

   * - Stage
     - ``tile-58`` WNS / hold (ps)
     - ``tile-eco-chain`` WNS / hold (ps)
   * - Global route and repair
     - -11.0 / -12.3
     - -11.0 / -12.3
   * - Routed, extracted, both corners in one session
     - -0.2 / -6.6
     - -0.2 / -6.6
   * - After the ECO
     - +1.2 / -0.8
     - +1.1 / +3.5
   * - After the threshold swaps
     - not run
     - +5.0 / +3.5
   * - Final, one corner a session (``final_ss``, ``final_ff``)
     - -1.3 / -0.8
     - +2.8 / +3.5

Detailed routing took 40 min on 10 threads with no violation. The ECO's
detailed routing took 26 min on 10 threads, since the router still passes
over the whole tile although only 111 nets are open. The routed cells hold
5,137.8 um2, and 865 of the 39,760 cells (2.2%) are SLVT.

Sign-off
--------

The first full run passed the ``slack`` check's timing items but failed on
the pending row that the tile still carried::

   fail pending/*: nothing fails under the pending row splat_tile:slack: remove the row
   figures: ... setup_slack_ns=0.002842 hold_slack_ns=0.003477 ...

With the row removed, the second full run (``signoff run
signoff/splat_tile.toml -j 8 --record``) gives the verdict below. Its figures
are in ``runs/signoff.csv``::

   SIGNOFF PASS splat_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A run with the release bars (``signoff run signoff/splat_tile.toml -j 4
--release``) on the same build, where an open item fails and the figures
must lie within 2% of ``runs/signoff.csv``, passes too::

   SIGNOFF PASS splat_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both runs were made in the working checkout on the build of this run, not
from a clean checkout.

What was not checked
--------------------

The ECO reads its own extraction with 9 to 12 warnings of the kind
``pin chain_out_data[87]:6 not found`` (STA-1652), on output ports whose
net reaches the port in more than one place. The ports' own load is then
read without those nodes in the ECO only. The sign-off reads its own
extraction.
