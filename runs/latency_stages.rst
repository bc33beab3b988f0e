Latency stages of run top-trim-leaves
=====================================

``checks/latency.tcl`` counts the register stages of the broadcast and the
stall on the final netlists of run ``top-trim-leaves`` and run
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
     - +688.4
     - +43.3
   * - stall
     - overlap register to stall register
     - 16
     - +191.5
     - +193.9
     - +480.6
     - +96.6
   * - stall
     - stall register to tile enables
     - 16
     - +126.8
     - +271.0
     - +467.4
     - +118.0
   * - stall
     - stall register to spine enables
     - 1
     - +114.4
     - +60.3
     - +467.5
     - +24.6
   * - broadcast
     - issue register to repeater
     - 4
     - +560.3
     - +28.2
     - +705.2
     - +3.3
   * - broadcast
     - repeater to operand register
     - 16
     - +351.9
     - +126.7
     - +572.5
     - +45.8

Every slack is positive. The run is the one that the sign-off run of
:doc:`top_trim_leaves` judged.
