Latency stages of run top-early-lead
====================================

``checks/latency.tcl`` counts the register stages of the broadcast and the
stall on the final netlists of run ``top-early-lead`` and run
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
     - +197.4
     - +199.1
     - +479.9
     - +103.7
   * - stall
     - stall register to tile enables
     - 16
     - +119.6
     - +271.6
     - +457.0
     - +117.1
   * - stall
     - stall register to spine enables
     - 1
     - +115.1
     - +62.1
     - +471.3
     - +26.2
   * - broadcast
     - issue register to repeater
     - 4
     - +565.8
     - +30.3
     - +725.0
     - +7.3
   * - broadcast
     - repeater to operand register
     - 16
     - +361.5
     - +133.2
     - +583.8
     - +52.6

Every slack is positive. The run is the one that the sign-off run of
:doc:`top_early_lead` judged.
