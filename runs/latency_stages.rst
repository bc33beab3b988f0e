Latency stages of run top-narrow-trunk
======================================

``checks/latency.tcl`` counts the register stages of the broadcast and the
stall on the final netlists of run ``top-narrow-trunk`` and run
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
     - +183.3
     - +186.1
     - +488.9
     - +98.8
   * - stall
     - stall register to tile enables
     - 16
     - +65.2
     - +281.3
     - +421.2
     - +127.7
   * - stall
     - stall register to spine enables
     - 1
     - +90.8
     - +114.0
     - +465.6
     - +53.1
   * - broadcast
     - issue register to repeater
     - 4
     - +571.5
     - +35.9
     - +750.3
     - +9.0
   * - broadcast
     - repeater to operand register
     - 16
     - +356.9
     - +127.1
     - +579.0
     - +47.9

Every slack is positive. The run itself is not signed off
(:doc:`top_narrow_trunk`), so this is not the release run's table.
