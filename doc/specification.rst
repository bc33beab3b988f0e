Globeflower-HBS specification
=============================

Globeflower-HBS renders the bokeh highlight layer of a portrait-mode camera
pipeline. It takes the local maxima that the statistics block found in each
32x16-pixel bin, boosts their clipped radiance, sorts them front to back and
splats one disc-shaped sprite for each into sixteen tiles of flop-based
accumulators. Each finished bin leaves on a 256-bit stream to the compositor.

This page is the behavioural contract that the RTL, the reference model
(``model/``) and the testbench share. Port-level timing of every interface and
the register map are in :doc:`interface`. The floorplan, clocking and budgets
are in :doc:`plan`.

Levels and names
----------------

=====================  ============================================================
Item                   Name
=====================  ============================================================
Top level              ``globeflower_hbs``
Hardened tile, x16     ``splat_tile``
Core clock             ``clk_core``, 943 ps (1.06 GHz)
Configuration clock    ``clk_cfg``, 1886 ps (530 MHz), asynchronous to ``clk_core``
Resets                 ``rst_core_n``, ``rst_cfg_n``, active low, asynchronous at the pin
Timing modes           ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` = 1)
Lanes per tile         ``LANES`` = 2 in ``globeflower_pkg``
=====================  ============================================================

Number formats
--------------

All arithmetic is unsigned fixed point unless a field is marked S (two's
complement). ``Um.n`` and ``Sm.n`` give integer and fraction bits. Positions
inside the bin are in bin pixels, where pixel ``(x, y)`` covers
``[x, x+1) x [y, y+1)`` and its centre is at ``(x + 0.5, y + 0.5)``.
Values written ``q4`` are integers in units of 1/16 pixel.

Every multiplier output is rounded half up: a product ``p`` that is shifted
right by ``k`` bits becomes ``(p + 2^(k-1)) >> k``, with ``>>`` an arithmetic
(floor) shift for signed values. Accumulators saturate where this page says so.
Elsewhere the widths given cannot overflow.

Candidate word
--------------

``cand_data`` carries one candidate per transfer on ``cand_valid`` and
``cand_ready``.

=========  ===============  ======  ============================================
Bits       Field            Format  Meaning
=========  ===============  ======  ============================================
8:0        ``pos_x``        S7.2    Centre x in bin pixels, -8.0 to 39.75 in use
17:9       ``pos_y``        S7.2    Centre y in bin pixels, -8.0 to 23.75 in use
33:18      ``depth``        U16     Larger is further from the camera
43:34      ``red``          U10     Clipped sensor value
53:44      ``green``        U10
63:54      ``blue``         U10
68:64      ``clipped``      U5      Clipped-pixel count, 0 to 31
76:69      ``bin_x``        U8      Bin column in the image
84:77      ``bin_y``        U8      Bin row in the image
85         ``last``                 Last candidate of the bin
86         ``empty``                The bin has no candidate; the word carries none
95:87      reserved                 Ignored
=========  ===============  ======  ============================================

The bin index is ``{bin_y, bin_x}``. A bin opens with its first word and
closes with a word that has ``last`` or ``empty`` set. Framing follows these
rules, in this order:

1. A word whose bin index differs from that of the open bin first closes the
   open bin as if its last word had carried ``last``, and sets the sticky
   ``bin_error`` status bit and the error flag of the closed bin's beats.
   ``bin_error`` is set when the block frames the word, which can be long
   after ``cand_ready`` took it while the block is backed up, and before the
   first beat of the bin that the word closed.
2. A word with ``empty`` set carries no candidate. It closes the bin of its
   index, which is rendered with the candidates it already has (none, for a
   bin that was not open). The ``last`` bit of such a word is ignored.
3. Any other word adds one candidate to the bin of its index, and closes it if
   ``last`` is set.

Every closed bin leaves on the drain stream exactly once, in arrival order.
An index that appears again after its bin closed opens a new bin.

Radiance boost
--------------

The gain is the U4.8 entry ``GAIN[clipped]`` of the 32-entry gain table. Each
channel becomes a 16-bit boosted colour::

    colour_c = (value_c * GAIN[clipped] + 32) >> 6          (U10 x U4.8, 16 bits)

Depth sorter
------------

A bin's candidates are taken in arrival order in groups of at most 16, the
sorter passes. Each group is sorted by ``depth``, smallest first. Equal depths
keep arrival order. The groups of a bin are rendered one after another, so a
later group is composited behind an earlier one.

Sprite setup
------------

All quantities are integers in the units stated. ``cx`` and ``cy`` are the
candidate centre in q4 (``pos_x * 4``, ``pos_y * 4``).

Radius (U5.4, q4)::

    distance = |depth - FOCUS_DEPTH|                       (U16)
    raw      = (distance * COC_GAIN + 2^15) >> 16          (U16 x U16)
    low      = max(RADIUS_MIN, 16)
    high     = max(RADIUS_MAX, low)
    r        = min(max(raw, low), high)                    (16 to 511)

Inverse radius squared (U16)::

    r2     = r * r                                         (256 to 261121)
    inv_r2 = min(65535, floor(2^24 / r2))

Cat-eye disc. The field offset is taken from the candidate's absolute position
to the image centre, which ``IMAGE_CENTRE`` gives in whole pixels::

    field_x = IMAGE_CENTRE_X * 16 - (bin_x * 512 + cx)     (signed, q4)
    field_y = IMAGE_CENTRE_Y * 16 - (bin_y * 256 + cy)
    ex      = clamp(cx + ((field_x * CAT_EYE_GAIN + 128) >> 8), -2048, 2047)
    ey      = clamp(cy + ((field_y * CAT_EYE_GAIN + 128) >> 8), -2048, 2047)

``CAT_EYE_GAIN`` is U0.8, and ``ex`` and ``ey`` are S7.4.

Bounding box, in bin pixels, with ``>>>`` an arithmetic shift::

    x0 = max(0,  (cx - r) >>> 4)      x1 = min(31, (cx + r) >>> 4)
    y0 = max(0,  (cy - r) >>> 4)      y1 = min(15, (cy + r) >>> 4)

The box contains every pixel that the disc can cover. A sprite with
``x0 > x1`` or ``y0 > y1`` lies outside the bin and issues no pass.

Passes
------

A pass names one tile-local column (0 to 7) and one row group. Every tile
evaluates that column of its own 8x4 region, one row per lane, in the
``LANES`` rows of the group. With ``LANES`` = 2 there are two row groups, rows
0 and 1 (group 0) and rows 2 and 3 (group 1), so one pass makes up to 32 pixel
updates and a sprite that covers the whole bin takes 16 passes. A sprite
issues one pass for each local column in its box and each row group::

    n       = min(8, x1 - x0 + 1)
    columns = { (x0 + j) mod 8 : j = 0 .. n-1 }

The passes of a sprite go out on consecutive issue slots. Columns are taken in
ascending order of ``(column - L - 1) mod 8``, where ``L`` is the column of the
last pass issued in the current bin (7 at the start of each bin), and each
column's row groups follow each other in ascending order. This starts every sprite at the
first covered column after the previous sprite's last one, wrapping round, so
that consecutive sprites seldom revisit a column still in the tile pipeline. A
sprite without passes leaves ``L`` as it is.

Broadcast pass format
---------------------

The issue register drives a 126-bit pass, ``bc_data``, with ``bc_valid``.

=========  ===============  ======  ============================================
Bits       Field            Format  Meaning
=========  ===============  ======  ============================================
1:0        ``opcode``               0 no-op, 1 splat, 2 drain read, 3 no-op
4:2        ``column``       U3      Tile-local column of a splat pass
16:5       ``cx``           S7.4    Disc centre, bin coordinates, q4
28:17      ``cy``           S7.4
40:29      ``ex``           S7.4    Cat-eye disc centre
52:41      ``ey``           S7.4
68:53      ``inv_r2``       U16
84:69      ``red``          U16     Boosted colour
100:85     ``green``        U16
116:101    ``blue``         U16
124:117    ``opacity``      U8      ``OPACITY`` of the bin's settings
125        ``row_group``            Row group of a splat pass
=========  ===============  ======  ============================================

A drain-read pass (opcode 2) reuses bits 28:5 as four commands, one for each
tile column ``c``, at bits ``5 + 6c + 5 : 5 + 6c``:

========  ===============  =====================================================
Bit       Field            Meaning
========  ===============  =====================================================
5         ``read``         Tile column ``c`` of the named tile row reads
4:3       ``tile_row``     Tile row that reads
2:1       ``local_row``    Row inside the tile, 0 to 3
0         ``half``         Pixels 0 to 3 (0) or 4 to 7 (1) of that row
========  ===============  =====================================================

The other bits of a drain-read or no-op pass are zero.

Tile arithmetic
---------------

A tile at ``(tile_col, tile_row)`` evaluates, for a splat pass of column
``col`` and row group ``g``, the pixels ``X = tile_col * 8 + col`` and
``Y = tile_row * 4 + g * LANES + k`` for lane ``k`` = 0 to ``LANES - 1``. For each disc ``(ux, uy)``, the main one ``(cx, cy)`` and
the cat-eye one ``(ex, ey)``::

    dx   = X * 16 + 8 - ux             dy = Y * 16 + 8 - uy        (signed, q4)
    near = |dx| <= 511 and |dy| <= 511
    d2   = dx*dx + dy*dy                                            (19 bits)
    ring = (d2 * inv_r2 + 2^18) >> 19
    in   = near and ring < 32

A pixel is covered when it is inside both discs. Its ring index is the main
disc's ``ring``, which selects the U0.8 entry ``PROFILE[ring]``::

    alpha          = (PROFILE[ring] * opacity + 128) >> 8           (U8)
    contribution_c = (alpha * colour_c + 128) >> 8                  (U16)

The pixel's stored colour ``C_c`` (U16) and transmittance ``T`` (U8) are read,
as 0 and 255 when the pixel has not been written since reset or since its last
drain read. A covered pixel is then written back as::

    C_c' = min(65535, C_c + ((T * contribution_c + 128) >> 8))
    T'   = T - ((T * alpha + 128) >> 8)

Pixels that a pass does not cover are left unchanged. Transmittance of 255
stands for a fully visible background.

Tile pipeline
-------------

=======  =====================================================================
Stage    Work
=======  =====================================================================
T0       Operand register, the first flop behind the tile's input pins;
         offsets of both discs and the near test, per lane
T1       Squares and distance squared of both discs, per lane
T2       Ring products of both discs
T3       Ring index, coverage and row mask, hazard check, profile lookup
T4       alpha
T5       contribution
T6       Bank read of ``C`` and ``T``
T7       Products with ``T``
T8       Sum, saturation, difference; the bank is written at the end of T8
=======  =====================================================================

The issue register, the broadcast repeater and T0 to T5 form the front end.
The registered ``stall`` signal freezes all of it. T6 to T8 form the back end,
which always moves, and takes a bubble into T6 while the front end is frozen.
A pass that reads in T6 sees a write only once that write has finished, so two
passes that touch the same pixel must be at least three stages apart when the
younger one enters T6.

Hazard check and stall
----------------------

Each tile keeps the column and row mask of the two splat passes that left T3
before the one in T3, whether or not they covered anything in this tile. For
the pass in T3 it computes::

    overlap_1 = column == previous_1.column and (mask & previous_1.mask) != 0
    overlap_2 = column == previous_2.column and (mask & previous_2.mask) != 0

where a row mask has one bit for each of the tile's four rows, set where the
pass covers that row's pixel of the column. The tile registers both bits with
the pass into T4. The tile's ``conflict[1:0]``
output is ``{overlap_2, overlap_1}`` of the pass in T4, and zero when T4 holds
no splat pass. Only splat passes count in the sequence.

The stall controller in ``pass_issue`` keeps the valid bit of every front-end
and back-end stage, and the overlap bits of the pass in T5. In each cycle ``t``,
with ``S(t)`` the stall register and ``C(t)`` the OR of the sixteen tiles'
``conflict`` outputs, it computes the next value of the stall register:

1. Take the pass ``P`` that will sit in T5 during cycle ``t+1``. With
   ``S(t) = 0`` it is the pass now in T4, whose bits are ``C(t)``. With
   ``S(t) = 1`` it is the pass now in T5, with its stored bits.
2. Take the back end as it will be during ``t+1``. T6 holds the pass now in T5
   when ``S(t) = 0``, and a bubble otherwise. T7 and T8 hold what T6 and T7
   hold now.
3. The first and second valid passes of T6, T7 and T8 in that order are the
   passes one and two ahead of ``P``.
4. ``S(t+1)`` is 1 when ``P`` is a splat pass and either ``overlap_1`` is set
   with the pass one ahead in T6 or T7, or ``overlap_2`` is set with the pass
   two ahead in T6 or T7.

The stall register so suppresses exactly the edges that would move a pass into
T6 while a pass it overlaps is still in T6 or T7. For one conflict checked in
cycle ``h``, the overlap bits are registered at edge ``h+1``, ``stall`` at edge
``h+2``, and edge ``h+3`` is the first edge that can be suppressed. A conflict
costs one or two cycles. The back end drains while the front end waits, so a
stall always ends.

A drain-read pass never raises a conflict, and no splat pass is in flight while
a bin drains, so ``stall`` is 0 throughout a drain.

Banks and drain reads
---------------------

Each tile holds 32 pixels in four banks, bank ``k`` being local row ``k``. A
pixel holds ``C_red``, ``C_green``, ``C_blue`` (U16 each), ``T`` (U8) and a
written bit. Reset clears every written bit, and the bank contents themselves
have no reset. A drain read returns ``C`` = 0 and ``T`` = 255 for a pixel
that has not been written since reset or since its last drain read.

A drain-read pass whose command for the tile's column names the tile's row
takes the short path. At the edge that ends its T0 cycle the tile loads four
pixels of bank ``local_row``, pixels ``4*half`` to ``4*half + 3``, into its
drain chain register and clears their written bits. At every other edge the
chain register loads ``chain_in``. The chain of each tile row runs west to east
through its four tiles, one register a tile. The top ties the west tile's
``chain_in`` to zero.

``drain_ctrl`` commits one beat a cycle, in raster order, while its output FIFO
has room for that beat. It delays the command of tile column ``c`` by ``c``
cycles before the pass register, which cancels the ``3 - c`` chain registers
east of that tile. Every beat so reaches the east end of the spine a fixed
number of cycles after it was committed, one beat a cycle, with no two beats on
one chain register at once. One drain-read pass can carry commands for up to
four tile columns.

Beat ``k`` (0 to 127) of a bin holds pixels ``x = (k mod 8) * 4 + i`` of row
``y = k / 8``, for ``i`` = 0 to 3. Pixel ``i`` takes ``drain_data`` bits
``64i + 63 : 64i``:

=========  ==============================================================
Bits       Field
=========  ==============================================================
15:0       ``C_red``
31:16      ``C_green``
47:32      ``C_blue``
55:48      ``T``
63:56      Pixel 0: ``bin_x``. Pixel 1: ``bin_y``. Pixel 2: beat index in
           bits 6:0 and the bin's error flag in bit 7. Pixel 3: the number
           of candidates in the bin, saturated at 255
=========  ==============================================================

The credit loop is 12 cycles. A beat committed in cycle ``t`` reaches the
command register in cycle ``t+1+c``, the issue register in ``t+2+c``, the
quadrant repeater in ``t+3+c``, tile T0 in ``t+4+c`` and the tile's chain
register in ``t+5+c``. It reaches the east chain register in ``t+8``, the
collection register in ``t+9`` and an output register in ``t+10``, and leaves
at the end of that cycle with ``drain_ready`` high. The credit return
register holds its credit in ``t+11``, and the credit counter frees it for a
commit in ``t+12``. ``drain_ctrl`` therefore holds 12 credits, 10 FIFO entries
and two output registers, and a bin's 128 beats leave in 138 cycles from its
first commit.

The two output registers are used in turn. ``drain_data`` and ``drain_last``
come from the register that a select flop names, through one multiplexer, and
hold while ``drain_valid`` waits. A register loads a beat only when its full
flag was clear at the start of the cycle, from the FIFO head or, with the FIFO
empty, straight from the collection register. ``drain_ready`` moves only the
select, the two full flags and the credit return register, and reaches no
counter, pointer, FIFO entry, data select or clock-gate enable. The credit
return register adds a cycle to the credit loop but none to a beat's latency.
While ``drain_ready`` is low, up to 12 beats wait in ``drain_ctrl``, two in
the output registers and 10 in the FIFO.

``drain_last`` is set on beat 127. A bin drains once its last pass has left
T8, and the next bin's first pass may issue in the cycle after the bin's last
drain command leaves ``drain_ctrl``.

Configuration and commit
------------------------

Software writes settings and tables into shadow registers over AXI4-Lite. The
register map is in :doc:`interface`. Writing 1 to ``COMMIT.go`` asks the core
to apply every shadow. The write is answered once the core has latched the
request, which sets ``STATUS.commit_pending``.

The commit divides the candidate stream at the port, on the words in the
order that ``cand_ready`` takes them. Every word that the port took before
``COMMIT`` was latched belongs to the old settings, together with its whole
bin. Because ``cand_ready`` is registered, one word can still move at the
first rising edge of ``clk_core`` after ``commit_pending`` rises. That word
also counts as taken before the commit, so its bin renders with the old
settings. While ``commit_pending`` is set, the port takes the rest of a bin
that is open at the port and no word of a new bin. A bin is open at the port
from the first of its words that the port takes until the port takes a word
with ``last`` or ``empty`` set or a word of another index.

After that first edge, the one exception is a word whose index differs from
that of the bin open at the port (framing rule 1), since the port sees the
index only once it has taken the word. That word closes the open bin, which
keeps the old settings, and is marked as taken after the commit. It waits in
the intake until the commit is done, and its own bin renders with the new
settings. The port takes no further word until the commit is done.

The core waits until every bin of the old settings has issued its last drain
read. It then copies every shadow to the live settings, loads the profile
table into all sixteen tiles over the cfg bus (16 writes of two entries) and
clears ``commit_pending``. ``cand_ready`` rises again one cycle later.

No bin is therefore rendered with a mix of old and new settings, and no bin
can issue before the new profile has reached every tile.

While ``commit_pending`` is set, reads work as usual, and writes to any
setting, table or ``COMMIT`` are answered SLVERR and change nothing.

Performance counters
--------------------

``PERF_ISSUED`` counts the cycles in which a splat pass leaves the issue
register into the broadcast, which equals the number of splat passes.
``PERF_STALLED`` counts the cycles in which ``stall`` is 1. Both are 32 bits,
cleared by the core reset, and wrap. The figure ``stall_pct`` is
``100 * PERF_STALLED / PERF_ISSUED`` over the sustained portrait workload, and
its limit is 15%.

The sustained portrait workload is the testbench's run ``test=workload``. It
loads these settings and then sends 48 bins at random indices (``bin_x`` 0 to
125, ``bin_y`` 0 to 188), back to back, with no gap on the candidate stream
and ``drain_ready`` held high.

=================  ===========================================================
Setting            Value
=================  ===========================================================
``FOCUS_DEPTH``    0x2000
``COC_GAIN``       0x0200
``RADIUS_LIMITS``  ``RADIUS_MIN`` 32 and ``RADIUS_MAX`` 384 (2 and 24 pixels)
``IMAGE_CENTRE``   ``X`` 2016, ``Y`` 1512
``CAT_EYE_GAIN``   2
``OPACITY``        0xE0
``GAIN[i]``        0x100 + 24i
``PROFILE[i]``     150 + 3i, plus 24 where i mod 6 is 2 or 3, except
                   ``PROFILE[30]`` = 200 and ``PROFILE[31]`` = 96
=================  ===========================================================

Every bin has 16 candidates, one sorter pass, and closes with ``last``. Each
candidate is centred over the bin and an 8-pixel margin, with ``pos_x`` from
-8.0 to 39.75 and ``pos_y`` from -8.0 to 23.75. Nine in ten lie behind
``FOCUS_DEPTH`` at a depth chosen for a radius of 2 to 24 pixels, skewed
towards small radii, and the rest lie in front of it with radii of 2 to 4
pixels. Each colour channel is 1023 in half the cases and otherwise 500 to
1023, and ``clipped`` is 0 to 31.

Resets
------

Each domain has a two-flop synchronizer on its reset pin. A domain is in reset
from the first cycle in which its synchronizer output is asserted until the
first cycle in which it is released. Every valid and ready output is gated by
that synchronized reset, so no port completes a transfer in a cycle in which
its domain is in reset. The synchronizer delays assertion as well as release,
so a port can still complete a transfer at the first two edges of its clock
after the pin falls. The tiles take the core reset through one register in
the spine and one in the tile.

The AXI4-Lite slave sees the core reset through a synchronizer of its own on
``clk_cfg``, and its ready outputs are also gated by that view. It can
therefore still take an access at up to three rising edges of ``clk_cfg``
after ``rst_core_n`` falls, and it answers every such access with SLVERR.

========================  =====================================================
Event                     Effect
========================  =====================================================
``rst_core_n`` alone      Core state, live settings, shadows, tables, tiles and
                          counters return to their reset values. Candidates and
                          drain beats in flight are lost. ``cand_ready`` and
                          ``drain_valid`` are low. The AXI side accepts no new
                          access while it sees the core in reset, and answers
                          an access whose acknowledge had not returned with
                          SLVERR (read data 0).
``rst_cfg_n`` alone       The AXI side returns to idle and drops any access in
                          flight without a response. The core half of the
                          crossing returns to idle, and a write that had
                          already reached the core stays done. Rendering and
                          every core register are unaffected.
Both                      Both of the above.
========================  =====================================================

Each reset must be held low for at least 16 cycles of ``clk_core`` and 8
cycles of ``clk_cfg``, with both clocks running. That covers the two-flop
synchronizers of both domains, the two reset registers on the way into the
tiles, and the return of the four-phase handshake to idle.

Reset values of the settings are in :doc:`interface`.
