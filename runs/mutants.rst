Surviving mutants of the CI draw
================================

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the benches must catch 85% and 70% of them. The default
draw, the one that CI runs, left four survivors on the bench as it stood.
One of them could be reached by an input and now has a test. The other
three change no port of ``globeflower_hbs`` under any input with ``LANES`` =
2, and this record gives the argument for each.

Both runs below are ``signoff run signoff/globeflower_hbs.toml --only
lock,design,bench,mutants,coverage -j 2``. Run ``bench-base`` is the
committed bench on the RTL with the 11-credit ``drain_ctrl``. Run
``bench-stress`` adds the stress case, the rim section and the exact stall
count, on the RTL with the 12-credit ``drain_ctrl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bench-base``
     - ``bench-stress``
   * - Mutants, all modules
     - 27 of 30 caught (90.0%)
     - 28 of 30 caught (93.3%)
   * - Mutants, control logic
     - 19 of 20 caught (95.0%)
     - 19 of 20 caught (95.0%)
   * - Line coverage
     - 99.4%, 853 of 858
     - 99.4%, 867 of 872
   * - Branch coverage
     - 99.4%, 340 of 342
     - 99.4%, 344 of 346
   * - Bench runs passing
     - 11 of 11
     - 11 of 11, and ``test=stress``

The rewritten ``drain_ctrl`` moved one mutant of the draw (number 15) to
another expression of the same module. It was caught in both runs.

The 12-credit ``drain_ctrl`` needed no bench change. No case states the
credit loop's figures. The drain checks hold a bin's beats to one a cycle
while ``drain_ready`` is high and the first beat of an empty bin on an idle
block to 64 cycles after its closing word, and the specification keeps a
beat's latency and the 138 cycles of a bin as they were. The ``test=drain``
run reads the same in both runs:

.. code-block:: text

   drain from an idle block: first beat 33 to 33 cycles after the closing word (limit 64)
   back-to-back empty bins: 134 cycles from one first beat to the next (limit 152)

Its run is 10,727 cycles of ``clk_core`` in ``bench-base`` and 10,715 in
``bench-stress``, and ``test=workload`` takes 17,862 cycles in both.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Number
     - Place and change
     - Verdict in ``bench-stress``
   * - 31 (all)
     - ``splat_offset``, bit 4 of the constant in ``absolute <= 13'd511``
       inverted, eye disc x offset of tile (3, 1)
     - Caught by ``test=random,seed=1``
   * - 3 (all)
     - ``splat_hazard``, ``reset_n_q`` inverted in the reset of
       ``previous_column[0]``, tile (3, 3)
     - Survives, no input reaches it
   * - 26 (all)
     - ``splat_lane``, bit 5 of ``profile_t4 * opacity_t4`` stuck at 1,
       tile (1, 1), lane 1
     - Survives, no input reaches it
   * - 91 (control)
     - ``axi_cfg_slave``, ``acknowledge_seen`` inverted as the condition
       that loads ``response_slverr``
     - Survives, no input reaches it

Commit boundary at the port
---------------------------

The intake that judges the commit boundary at the port moved the draw onto
its new registers. Run ``bench-commit-port`` (``signoff run
signoff/globeflower_hbs.toml --only lock,design,bench,mutants,coverage -j
4`` on commit ``8cdc164``, with cases ``commit_backlog`` and ``commit_idle``)
left two new survivors in control logic, both on the mark of a word taken
after the commit while it sits in the intake's second slot:

.. code-block:: text

   note: survivor 106 (control): rtl/cand_intake.sv:117: the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_cand_intake.spare_fresh_q
   note: survivor 107 (control): rtl/cand_intake.sv:114: u_cand_intake.spare_fresh_q stuck at 0 in 'spare_load ? push_fresh : spare_fresh_q', in the logic of u_cand_intake.spare_fresh_next

No case had a framing rule 1 word taken while a commit waited. Case
``commit_rule1`` now loads a backlog with the drain held, latches a commit
with a bin open at the port, and offers a word of another bin. Over five
rounds the word lands in the second slot three times and in the first slot
twice, and the bench checks that the closed bin keeps the old settings and
its error flag, that the word's bin renders with the new settings, and that
the commit ends before any beat of that bin leaves. With
``spare_fresh_q`` held at 0 in a scratch copy of the RTL the case fails::

   ERROR bin 16 (bin_x 17, bin_y 112) drained with the settings of the other side of the commit

Run ``bench-rule1`` (``--only lock,design,bench,mutants``, commit
``3aadc20``) then read:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 684 s
     all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
     control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutants 106 and 107 are caught by the commit run, and the survivors are
3, 26 and 91, as below.

Mutant 31, the near window
--------------------------

The mutant narrows the near test of one disc in x from 511 to 495
sixteenths. It shows only where a pixel 496 to 507 sixteenths from the disc
centre is still inside the disc, which needs a radius of at least 497 and so
an inverse radius squared of 64 to 67. No bench case had such a pixel. The
random cases now end with a rim section (``rim_candidates`` in
``model/make_cases.py``). It sets every radius to 511, puts the cat-eye disc
on the main one, gives the outer rings a visible profile, and places sprites
so that a pixel of every tile and every lane lies 496, 500 or 504 sixteenths
from the centre in x or in y. The generator refuses to write the case unless
every tile lane has such a covered pixel for both discs and both axes:

.. code-block:: text

   main disc on the rim of the near window in x: 258 pixels in 32 of 32 tile lanes
   main disc on the rim of the near window in y: 600 pixels in 32 of 32 tile lanes
   eye disc on the rim of the near window in x: 258 pixels in 32 of 32 tile lanes
   eye disc on the rim of the near window in y: 600 pixels in 32 of 32 tile lanes

With mutant 31 on, both random runs fail (``ERROR drain beat 38 of bin 43
differs from the model``). The section also has pixels at 504, which a limit
lowered to 503 (bit 3) would lose, but that mutant was not run. Limits of 507
to 510 (bits 0 to 2 of the constant) cannot be seen, since the largest
offset that a radius of 511 covers is 507.

Mutant 3, the hazard history column
-----------------------------------

With the mutant, ``previous_column[0]`` is not cleared in reset, and out of
reset it is cleared at every ``clk_control`` edge at which T3 holds no splat
pass. The first part has no effect, because ``previous_mask`` resets to
zero and an overlap needs a common mask bit, and because T3 is empty at the
first edge after the tile reset, which clears the column. The second part
makes a wrong column only across a bubble in the pass sequence. Take passes
B, a bubble, C and D. C compares its ``overlap_1`` with column 0 in place of
B's, and D compares its ``overlap_2`` with column 0 in place of B's.

Neither wrong bit reaches ``stall``. With ``LANES`` = 2 consecutive splat
passes always belong to different row groups, so ``overlap_1`` is 0 whatever
the column. ``overlap_2`` of D is used only when ``arm_overlap_2`` holds,
that is with the passes in T5 and T6 both valid when D is in T4, and the
bubble between B and C keeps T6 empty at that moment. The ``conflict`` pins
are internal, so no port sees the difference.

With four lanes a pass can overlap the pass one ahead, ``arm_overlap_1``
accepts a pass one stage further on, and this mutant would be visible.

Mutant 26, the alpha product
----------------------------

Alpha is bits 15:8 of ``profile_t4 * opacity_t4 + 128``. Adding 128 changes
bits 15:8 only through bit 7, so bits 6:0 of the product never reach alpha,
and a stuck bit among them changes nothing. The same holds for the low seven
bits of every product in the tile that is rounded by ``+ 128`` and a shift
of 8, and for any input and any number of lanes.

Mutant 91, the SLVERR response
------------------------------

The core loads ``response_error`` at the same edge at which it raises
``acknowledge``, and holds it until the next access. The slave samples it
while it waits in ``REQUEST``. With the mutant it samples in every cycle in
which ``acknowledge_seen`` is still 0 and holds the value once it is 1, so
its last sample is taken at the edge at which the first synchronizer flop
takes ``acknowledge`` high. That edge already sees the new
``response_error``, so both versions answer with the same response. A core
reset in ``REQUEST`` takes the ``!core_running`` branch, which comes first in
both. No bench input changes this order, because it follows from the
handshake alone.

Logic that no input reaches
---------------------------

With two lanes the whole ``overlap_1`` path carries a constant 0: the
comparison with ``previous_column[0]`` and ``previous_mask[0]`` in
``splat_hazard``, bit 0 of ``conflict``, and ``overlap_in_stage5``,
``arm_overlap_1`` and ``keep_stall`` in ``pass_issue``. The reset of
``previous_column`` is redundant beside the reset of ``previous_mask``, the
low seven bits of each rounded product feed nothing, and the condition on
``acknowledge_seen`` in the slave's response capture can be dropped.
Removing any of this logic is an RTL change, with this record as its reason.
It has not been made, and neither the design nor the mutant draw was changed
to remove a mutant.

What was not checked
--------------------

The three arguments above were worked by hand against the RTL and were not
proved by a tool. The sign-off command's own proof did not decide them in
its time limit. Only the default draw was run here, not ``--seed 2``.
