Latency stages of run top-group-align
=====================================

``checks/latency.tcl`` counts the register stages of the broadcast and the
stall on the final netlists of run ``top-group-align`` and run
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
     - +205.2
     - +206.0
     - +483.6
     - +109.5
   * - stall
     - stall register to tile enables
     - 16
     - +103.7
     - +290.4
     - +450.9
     - +128.1
   * - stall
     - stall register to spine enables
     - 1
     - +105.5
     - +66.3
     - +464.1
     - +28.4
   * - broadcast
     - issue register to repeater
     - 4
     - +562.5
     - +30.1
     - +731.4
     - +9.7
   * - broadcast
     - repeater to operand register
     - 16
     - +375.4
     - +121.5
     - +585.8
     - +41.3

Every slack is positive. The run itself is not signed off
(:doc:`top_group_align`), so this is not the release run's table.
