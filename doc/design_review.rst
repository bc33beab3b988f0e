Design review
=============

The plan was reviewed before any design work against the requirements alone.
Each finding below was shown with a failing case, and the plan was fixed
before the RTL was written. A second reading of the plan later gave three more
cases, which are listed after the first eight. A finding stays open until the
test or run in its last column has passed. :doc:`../runs/index` gives the
state of each run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Three single-column sprites on local column 0 share one pixel of tile
       (0, 0) and issue back to back. A stall count fixed at the check lets
       the third pass read the pixel a cycle before the second writes it.
       Columns 0, 1, 0, 1, 0, 1 and 0, 0, 1, 0 fail the same way.
     - High
     - Each tile registers two overlap bits per pass. The stall controller in
       the spine, which knows every earlier stall decision, suppresses exactly
       the edges that would move a pass into T6 while a pass it overlaps is in
       T6 or T7.
     - Bench run ``test=stalls``; the tile assertion on every run; mutants in
       ``pass_issue``. With two lanes, consecutive passes alternate row
       groups, so only ``overlap_2`` can be set, and the run covers the
       sequences with single-column sprites that share rows
   * - 2
     - The broadcast, conflict and stall paths were given 850 ps each, but a
       flop endpoint across the boundary has about 770 ps and a clock gate
       about 670 ps after derate, uncertainty, setup and skew.
     - High
     - Budgets of 550 + 150 ps (broadcast), 600 + 100 ps (overlap to stall)
       and 400 + 250 ps (stall to clock gates), a 50 ps skew share, front-end
       clock gates beside the ``stall`` pin, and a third broadcast stage as
       the fallback.
     - Placed timing of each level at SS, then flat timing across the
       hierarchy at SS and FF
   * - 3
     - Four dependent multiplies were planned in three stages. One 8x8
       multiply already takes most of a 943 ps stage at SS with SLVT held to
       25%.
     - Medium
     - Five front-end stages with one multiply a stage. The hazard window is
       unchanged.
     - Placed timing of the tile at SS with scan flops, clock gates, OCV and
       uncertainty
   * - 4
     - A drain read through the full tile pipeline and four chain registers
       takes 12 to 15 cycles to return its credit, so an 8-entry FIFO gives
       about 0.6 beats a cycle.
     - Medium
     - Drain reads take a short path from the operand register, each tile
       column's command is delayed to equalize the chain, and the FIFO and
       the two output registers hold as many beats as the 12-cycle credit
       loop has credits.
     - Bench run ``test=drain``, 128 beats in 128 cycles plus the loop
       latency
   * - 5
     - A table write that waits for a bin boundary never completes after
       reset with no traffic, and in mid-stream a bin is rendered with
       part-old, part-new tables.
     - High
     - Shadow registers answered at once, and a commit that applies every
       shadow at one bin boundary.
     - Bench run ``test=config``, commits idle and in mid-stream with every
       bin checked against one setting
   * - 6
     - Bins 0, 1 and 2 with no maxima in bin 1. The block drains two bins and
       the compositor places bin 2 at bin 1.
     - Medium
     - An empty flag in the candidate word, the bin index in each beat's spare
       bits, and an open bin closed by the next bin index with a sticky error
       bit.
     - Bench run ``test=framing``
   * - 7
     - With a two-flop reset synchronizer, a registered ``cand_ready`` stays
       high for a cycle in which the domain is already in reset.
     - Medium
     - Every valid and ready output is gated by its domain's synchronized
       reset, and "in reset" is defined from the synchronizer's output.
     - Bench runs ``test=reset_core``, ``test=reset_cfg`` and
       ``test=reset_both``
   * - 8
     - Three lanes give the throughput of two, since three cannot divide four
       rows.
     - Low
     - ``LANES`` is 2 or 4. The first synthesis set it to 2.
     - Cell count at the first synthesis (:doc:`../runs/lanes_sizing`)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 9
     - A commit arrives while bin n has two drain reads left, and bin n+1
       follows with one candidate. Its first passes would look up a profile
       table that is still being loaded over the 16-bit cfg bus.
     - High
     - A commit divides the candidate stream at the port. Words taken before
       it keep the old settings with their bins, and the port takes no word
       of a new bin while it waits. The core waits until every bin of the
       old settings has issued its last drain read, loads the profile into
       all tiles, and only then lets intake resume.
     - Bench run ``test=config``, commits at the end of a drain and to an idle
       block followed at once by a bin
   * - 10
     - The compositor holds ``drain_ready`` low until the host gives it a
       buffer, and the host first writes ``COMMIT``. A commit answered only
       once every unit has switched would hold the host's next store, and
       both sides would wait forever.
     - High
     - The commit is answered once the core has latched it and
       ``STATUS.commit_pending`` shows it. Reads keep working, and writes
       while it is pending are answered SLVERR.
     - Bench run ``test=config``, commit with ``drain_ready`` held low
   * - 11
     - Clock insertion delay is not in the output budgets. With about 400 ps
       of insertion at the drain registers, ``drain_data`` leaves about 510 ps
       after the edge at the pin, where 490 ps are allowed.
     - Medium
     - Port budgets count from the mean clock arrival of the registers
       (``at_mean_arrival``), and the output registers sit at their pins on
       an early branch of the tree within the skew limit.
     - Timing of the top after the clock tree; open until that run
