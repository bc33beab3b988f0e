Latency stages of run top-slew-margin
=====================================

``checks/latency.tcl`` counts the register stages of the broadcast and the
stall on the final netlists of run ``top-slew-margin`` and run
``tile-eco-chain``, with every tile copy read by its path and its own SPEF,
once at SS and once at FF. Each row gives the worst slack over all copies.
The stage counts are 2 from the issue register to every operand register,
and 3 from a hazard check to the suppressed edge in all 16 tiles, against
the specification's limit of 3 cycles for both. The table rows are written
by ``python3 checks/latency_table.py`` from ``build/checks/latency_ss.csv``
and ``latency_ff.csv``.

.. list-table:: Worst slack per stage over all copies (ps)
   :header-rows: 1

   * - Path
     - Stage
     - Copies
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - stall
     - hazard check to overlap register
     - 16
     - +489.0
     - +89.5
     - +688.3
     - +43.3
   * - stall
     - overlap register to stall register
     - 16
     - +193.4
     - +190.0
     - +482.0
     - +96.7
   * - stall
     - stall register to tile enables
     - 16
     - +120.7
     - +274.0
     - +463.5
     - +119.2
   * - stall
     - stall register to spine enables
     - 1
     - +113.2
     - +60.8
     - +468.0
     - +25.3
   * - broadcast
     - issue register to repeater
     - 4
     - +561.3
     - +28.5
     - +704.1
     - +4.2
   * - broadcast
     - repeater to operand register
     - 16
     - +372.2
     - +132.6
     - +581.0
     - +49.4

Every slack is positive. The run is the one that the sign-off run of
:doc:`top_slew_margin` judged.
