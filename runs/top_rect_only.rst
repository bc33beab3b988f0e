Top: detailed-routing stall on Rect Only markers
================================================

Run ``top-trunk`` (:doc:`top_trunk`) reached global routing with no
overflow, but its detailed routing stopped improving at about 290 markers.
It was stopped after the tenth optimization pass, so no marker report was
written. The router's last table in ``route.log`` names the markers by type
and layer::

   [INFO DRT-0199]   Number of violations = 283.
   Viol/Layer          M2     M4     M5
   Metal Spacing        1     18      0
   Rect Only            0     69    195
   Short                3      0      0

Cause
-----

Every metal from M2 to M7 carries the kit's ``LEF58_RECTONLY`` rule, so the
merged shape of a net on a layer must be a rectangle. The designed clock
nets took the ``clock_trunk`` rule, at double width and double spacing on
M4 to M7. Where a 48 nm wire on M4 or M5 meets a via enclosure or a pin of
the regular width, the merged shape has a step that the router cannot
remove, and it cannot route such a junction in any other way.

To test this, ``runs/probes/clock_only_route.tcl`` takes the globally
routed database of run ``top-trunk``, keeps only the 440 nets that carry a
non-default rule, and routes them alone on two threads. Run ``clock-only-a``
keeps the rule as it was. Run ``clock-only-b`` gives M4 and M5 their own
width and keeps double spacing there.

.. list-table:: First routing pass of the clock nets alone, markers by layer
   :header-rows: 1

   * - Type
     - ``clock-only-a`` M4 / M5
     - ``clock-only-b`` M4 / M5
   * - Rect Only
     - 178 / 141
     - 0 / 0
   * - Metal Spacing
     - 204 / 63
     - 152 / 49
   * - Short
     - 47 / 8
     - 23 / 7
   * - All layers
     - 1,542
     - 1,086

Fix
---

``assign_trunk_rule`` in ``flow/top/clock_trunk.tcl`` now gives the
``clock_trunk`` rule double width only on M6 and M7, where the trunk's long
runs lie, and the layers' own width with double spacing on M4 and M5. The
last hop into each tile clock pin carries no rule since the change recorded
in :doc:`top_trunk`.

What was not checked
--------------------

The two probe runs were stopped after their first optimization passes, since
each pass of a clock-only route on two threads took over half an hour. The
probe does not show the full design's residual markers. The next full top
run shows them.
