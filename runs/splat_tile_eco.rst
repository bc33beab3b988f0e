Splat tile: new stall split and the ECO stage
=============================================

Run ``tile-l2-eco`` took the two-lane tile from RTL to GDS again after two
changes. The ``stall`` budget moved 90 ps from the top to the tile (the tile
now keeps 340 ps, see :doc:`../doc/plan`), and a scripted ECO stage
(``flow/eco.tcl``) now runs on the routed database before fill. The RTL of
the tile did not change.

Cause and fix
-------------

The routed tile of ``tile-l2-route`` missed setup by 52 ps from ``stall`` to
the T5 clock gate, whose clock leads its flops by about 145 ps. The placed
top reached the farthest ``stall`` pin 413 ps after its clock edge, which left
it about 250 ps of its 665 ps budget. With the new split the stall paths meet
setup at every stage, and the worst setup path is now inside the lanes.

Global routing after repair first stopped with an error from the incremental
router::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (70, 124) usage=65535 limit=2500

Repair had removed six buffers, and an edge's usage wrapped below zero. The
stage now routes the repaired placement afresh instead.

The ECO stage extracts the routed wires, times both corners and repairs what
misses. Its first form rerouted only the nets that the repair touched. The
detailed router then stopped with a broken connection and a crash::

   Error: checkConnectivity break, net rst_n
   Segmentation fault

The stage now strips every signal wire and routes the repaired placement
again, which took 31 minutes on 8 threads.

Results
-------

.. list-table:: Tile by stage, SS setup and FF hold, 5% derate
   :header-rows: 1

   * - Stage
     - ``tile-l2-route`` WNS / hold (ps)
     - ``tile-l2-eco`` WNS / hold (ps)
   * - Placement, estimated wires
     - -29.6 / not timed
     - -40.1 / not timed
   * - Clock tree and repair
     - -58.2 / -3.9
     - +9.0 / -3.9
   * - Global route and repair
     - -64.5 / -12.2
     - -0.4 / -4.9
   * - Routed, extracted, both corners in one session
     - not run
     - +9.2 / -7.9
   * - After the ECO, both corners in one session
     - not run
     - -0.3 / -9.6
   * - Final, one corner a session (``final_ss``, ``final_ff``)
     - -52.0 / -10.8
     - -1.6 / -7.8

The ECO found 142 hold endpoints and inserted 30 hold buffers before it
stopped::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 30 hold buffers.

Every remaining hold miss is on a path from a ``bc_data`` pin to the operand
register, between -2 and -10 ps. The register's clock arrives about 17 ps
after the mean arrival from which the input budget counts, and setup leaves
too little room for a delay cell on those paths, as in ``tile-l2-route``.
Rerouting every net moved setup from +9.2 to -0.3 ps, so one ECO round is not
enough to close both.

The final tile holds 39,742 cells and 5,129 um2 of standard cells at 51%
utilization of its 102.06 um square outline, with 556 SLVT cells (1.4%).
Detailed routing and the ECO's routing both ended with no violation.

Open
----

The hold misses at the ``bc_data`` pins are listed in ``signoff/pending``. A
minimum input delay on ``bc_valid`` and ``bc_data`` that counts the top
repeater's clock-to-output would remove them, but changes the tile's SDC and
so reruns the tile from its floorplan. That has not been done. Flat timing,
which includes the top's repeater, judges these paths at the top.

Slew repair in the ECO (run ``tile-l2-repair``)
-----------------------------------------------

The full sign-off of ``tile-l2-eco`` found 36 pins over the 320 ps slew limit
at SS, worst 354 ps. The detailed router had lengthened those nets past what
the estimate met, and the ECO repaired only timing. Run ``tile-l2-repair``
adds ``repair_design`` on the extracted wires ahead of timing repair, so the
ECO stage now runs whenever a slew or capacitance limit is missed. Nothing
before the ECO changed, and the routed database was the same as in
``tile-l2-eco``.

On the extracted routed tile the ECO counted 38 slew misses, which one
buffer cleared. Timing repair then added 30 hold buffers, and every net was
routed again with no violation.

.. list-table:: Tile after the ECO, SS setup and FF hold, 5% derate
   :header-rows: 1

   * - Stage
     - ``tile-l2-eco`` WNS / hold (ps)
     - ``tile-l2-repair`` WNS / hold (ps)
   * - Routed, extracted, both corners in one session
     - +9.2 / -7.9
     - +9.2 / -7.9, 38 slew misses
   * - After the ECO, both corners in one session
     - -0.3 / -9.6
     - -3.3 / -10.1
   * - Final, one corner a session
     - -1.6 / -7.8
     - -4.9 / -7.6
   * - Sign-off ``electrical``
     - fail, 36 pins over 320 ps
     - pass

The full sign-off of ``tile-l2-repair`` passed every check except
``slack``: setup -4.9 ps at SS on 6 of 7,365 endpoints (``bc_data[51]`` to
``operand_data[51]``), and hold -7.6 ps at FF, -4.2 ps at SS and -3.8 ps at
TT (``bc_data[125]`` to ``operand_data[125]``, 13 endpoints at FF). All of
them are still at the ``bc_data`` pins. The tile holds 39,743 cells and
5,129 um2 of standard cells, with 556 SLVT cells (1.4%).

