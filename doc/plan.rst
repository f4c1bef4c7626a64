utena-sce stereo engine
=======================

The engine computes a dense disparity map from a rectified stereo pair by
zero-mean normalized cross-correlation (ZNCC) over 7x7 windows. It searches 64
disparities, refines the winner to 1/64 pixel with two Lucas-Kanade steps on the
correlation score, and sends one 24-bit result for every column that it accepts.
It is built in the ASAP7 PDK at 1.06 GHz (943 ps) as eight identical hardened
slices (``stereo_slice``, instances ``u_slice0`` to ``u_slice7``) under a top
level (``stereo_engine``). Each slice owns eight disparities and four
``fakeram_256x128`` macros, so the engine holds 32 macros.

The ports, the register map and the reset behaviour seen from outside are given
in the interface specification (``doc/interface.rst``). This document fixes the
arithmetic, the pipeline, the floorplan and the clocking. The reference model
(``model/``) follows it exactly, and the RTL must agree with the model bit for
bit on every result.

Data flow
---------

The rectifier sends a stripe 512 columns wide, one column per accepted
transfer. A column carries four 8-bit pixels: left and right of the new row
(``pix_left_new``, ``pix_right_new``) and left and right of the row that leaves
the 7-row window (``pix_left_old``, ``pix_right_old``).

The top registers the column at the west pins, checks the framing and
broadcasts the left pixels to all slices. The right pixels enter ``u_slice0``
on its hop input and travel east from slice to slice. Slice ``k`` owns the
disparities ``d = 8k + j`` for ``j`` from 0 to 7. When left column ``x`` is
broadcast, slice ``k`` holds right columns ``x - 8k`` to ``x - 8k - 7`` in an
8-entry history, so its hop output gives slice ``k + 1`` right column
``x - 8(k + 1)`` with the same left column. The hop is counted in accepted
columns, so stalls do not disturb it.

Each slice keeps 7-row column sums in its macros, forms 7-column window sums,
computes one score for each of its eight disparities and sends all eight with
its best of eight (the winner record). The top merges the eight winner records,
scales the winning score by the left variance to give the confidence, runs the
two subpixel steps and sends the result east.

Stripes, rows and windows
-------------------------

A stripe begins with a column that has both ``pix_row_start`` and
``pix_stripe_start`` set. Rows are exactly 512 columns, and the first column of
every row has ``pix_row_start`` set. The top counts the row index ``r`` within
the stripe, saturating at 7, and the column index ``x`` within the row.

Rows 0 to 6 of a stripe have no leaving row, so the top forces both leaving
pixels to zero while ``r < 7``. In row 0 the stored column sums are read as
zero. A window is complete when ``r >= 6`` and ``x >= 6``. Results of
incomplete windows carry a flag and no disparity (see Result format).

Column sums
-----------

For left column ``x`` and lane ``j`` of slice ``k`` (disparity ``d = 8k + j``),
the stored word holds the sums over the seven rows of the window. The new row
adds and the leaving row subtracts:

.. list-table::
   :header-rows: 1

   * - field
     - update per accepted column
     - bits
   * - ``C_LR[j]``
     - ``+ Ln(x) * Rn(x - d) - Lo(x) * Ro(x - d)``
     - 19 each, eight
   * - ``C_L``
     - ``+ Ln(x) - Lo(x)``
     - 11
   * - ``C_R``
     - ``+ Rn(x - 8k) - Ro(x - 8k)``
     - 11
   * - ``C_LL``
     - ``+ Ln(x)^2 - Lo(x)^2``
     - 19
   * - ``C_RR``
     - ``+ Rn(x - 8k)^2 - Ro(x - 8k)^2``
     - 19

``Ln`` and ``Lo`` are the new and leaving left pixels, ``Rn`` and ``Ro`` the
right ones. A right column outside the stripe (``x - d < 0``) reads as zero.
All fields are unsigned and never wrap, because a 7-row sum of 8-bit products is
at most ``7 * 255 * 255 = 455175``, below ``2^19``. This holds only when the
leaving pixels are those of the row seven rows up, as the rectifier must send
them. Other leaving pixels give undefined results.

The word is 212 bits used of 256. Bits are packed from bit 0 upwards in the
order ``C_LR[0]`` to ``C_LR[7]``, ``C_L``, ``C_R``, ``C_LL``, ``C_RR``, and bits
212 to 255 are written as zero. ``C_R`` and ``C_RR`` describe right column
``x - 8k``, the newest one in the slice's history, and are stored at the
address of left column ``x``.

Window sums
-----------

Window sums add the column sums of the last seven accepted columns of the
row, ``x - 6`` to ``x``:

.. list-table::
   :header-rows: 1

   * - sum
     - bits
     - maximum
   * - ``S_LR[j]``, ``S_LL``, ``S_RR``
     - 22
     - ``49 * 65025 = 3186225``
   * - ``S_L``, ``S_R``
     - 14
     - ``49 * 255 = 12495``

``S_R`` and ``S_RR`` describe the right window that ends at right column
``x - 8k``. Lane ``j`` needs the right window that ends at ``x - 8k - j``, which
the slice formed ``j`` columns earlier, so an 8-entry delay line of right-window
values supplies each lane.

Numerators and variances
------------------------

For each lane, and for the left and the newest right window::

    n[j] = 49 * S_LR[j] - S_L * S_R(j)        29 bits, signed
    v_R  = 49 * S_RR - S_R * S_R              28 bits, unsigned
    v_L  = 49 * S_LL - S_L * S_L              28 bits, unsigned

``S_R(j)`` is the right window sum of lane ``j``. The variances are exact and
never negative. The Cauchy-Schwarz bound ``n^2 <= v_L * v_R`` holds exactly in
these integers.

Reciprocal square root
----------------------

One reciprocal square root is taken of ``v_R`` in each slice for every column,
and one of ``v_L`` in the top. For ``v > 0`` it is formed from a normalized
mantissa, a table of 192 entries and a linear step:

1. ``e = floor((27 - msb(v)) / 2)``, where ``msb(v)`` is the index of the
   highest set bit. ``e`` lies in 0 to 13.
2. ``m = v << (2 * e)``, so ``2^26 <= m < 2^28``.
3. ``t = m >> 20`` (64 to 255) and ``f = (m >> 10) & 1023``.
4. ``y = R[t] - ((D[t] * f) >> 10)``, where ``R[t]`` is ``2^18 / sqrt(t)``
   rounded to the nearest integer, ``R[256] = 16384`` and
   ``D[t] = R[t] - R[t + 1]``.

``R[t]`` is computed exactly in integers as
``(isqrt(floor(2^38 / t)) + 1) >> 1``. ``R[64] = 32768`` and the largest step is
``D[64] = 253``, so ``y`` has 16 bits and ``D`` has 8. The pair ``(y, e)`` stands for
``1 / sqrt(v) ~= y * 2^(e - 28)``. For ``v = 0``, ``y = 0`` and ``e = 0``.

The table is generated by ``model/rsqrt_table.py`` into
``rtl/rsqrt_table.v``, and both are committed.

Scores
------

The score of lane ``j`` is the numerator scaled by the right variance, with six
fraction bits::

    s[j] = (n[j] * y_R(j)) >>> (22 - e_R(j))      21 bits, signed

``>>>`` is an arithmetic shift, so the result is rounded toward minus infinity.
``(y_R(j), e_R(j))`` is the reciprocal square root of lane ``j``'s right
variance. By the bound above, ``|s| <= 64 * sqrt(v_L) * (1 + 2^-9)``, which is
below ``2^20``.

A lane takes part only when all seven right columns of its window are inside
the stripe, that is ``x >= d + 6``. Otherwise its score is marked invalid and
its value is not used. The history carries a valid bit for every right column,
which is cleared at each row start, and a lane is valid when the seven valid
bits of its window are all set.

Best of eight and merge
-----------------------

Each slice picks the valid lane with the largest score. On a tie the smaller
lane wins. The winner record holds the winner's lane, a found bit (some lane
valid) and all eight scores with their valid bits, which contains the five
scores around any winner and the two at each end of the slice.

The top merges the eight records in a pairwise tree, one level per cycle.
Where two candidates have equal scores, the smaller disparity wins, so the
global winner ``d0`` is the smallest disparity with the largest valid score.
As a record arrives, the top also registers the winner's own score, picked
from the record by the winner's lane, and the first level compares those
registers. The lane shift that gathers the five samples around each winner
then runs beside the compare rather than ahead of it.
For a complete window lane 0 of ``u_slice0`` is always valid, so a winner
always exists.

Samples ``c[i]`` for ``i`` from -2 to 2 are the scores at ``d0 + i``. A sample
is available when ``0 <= d0 + i <= 63`` and its lane is valid. Samples across a
slice boundary come from the neighbouring slice's record.

Subpixel refinement
-------------------

Both steps work on the scores ``c[i]`` directly, because the left variance
scales every score of a column alike and cancels in the ratios. Step one fits
a parabola through ``c[-1]``, ``c[0]`` and ``c[1]``::

    g0 = c[1] - c[-1]
    h0 = c[1] - 2 * c[0] + c[-1]
    t1 = sign(g0) * qdiv(|g0|, |h0|)        when h0 < 0, else 0

``qdiv(a, b) = min(32, floor(32 * a / b))`` for ``b > 0``. ``t1`` is in units of
1/64 pixel. Because ``c[0]`` is the largest valid score, ``|g0| <= |h0|`` and
``|t1| <= 32``.

Step two evaluates the gradient and curvature at ``t1 / 64`` by linear
interpolation toward the side that ``t1`` points to, using the far sample
there (``c[2]`` when ``t1 > 0``, ``c[-2]`` when ``t1 < 0``)::

    t1 > 0:  gn = c[2] - c[0]        hn = c[2] - 2 * c[1] + c[0]
    t1 < 0:  gn = c[0] - c[-2]       hn = c[0] - 2 * c[-1] + c[-2]
    a  = |t1|
    G  = 64 * g0 + a * (gn - g0)
    H  = 64 * h0 + a * (hn - h0)
    t2 = sign(G) * qdiv(|G|, |H|)           when H < 0, else 0

Step one is skipped (``t1 = t2 = 0``) when ``c[-1]`` or ``c[1]`` is not
available. Step two is skipped (``t2 = 0``) when ``t1 = 0`` or the far sample is
not available. ``sign(0)`` is 0.

The disparity is ``64 * d0 + t1 + t2``, six integer and six fraction bits.
It needs no clamp, because step one is skipped at ``d0 = 0`` and ``d0 = 63``,
which keeps it within 0 to 4032. The widths are 21 bits for ``c``, 23 bits for ``g0`` and
``h0``, 24 bits for ``gn - g0`` and ``hn - h0``, and 31 bits for ``G`` and
``H``. ``qdiv`` is a restoring division of five quotient bits after a check of
``a >= b``, which gives 32.

Confidence and texture
----------------------

The confidence is the correlation coefficient of the winner in units of 1/256,
clamped to 0 to 255::

    conf = clamp((c[0] * y_L) >>> (26 - e_L), 0, 255)

``(y_L, e_L)`` is the reciprocal square root of ``v_L``, which the top forms
from the left window sums that ``u_slice0`` sends ahead of its winner record.
The window is flagged low-texture when ``v_L < (TEXTURE << 8)`` and
low-confidence when ``conf < CONFIDENCE``, with ``TEXTURE`` and ``CONFIDENCE``
the register fields of the interface specification. Both flags leave the
disparity and confidence as computed.

Result format
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - disparity, 6 integer and 6 fraction bits
   * - 19:12
     - confidence
   * - 20
     - incomplete window (also set on a discarded column)
   * - 21
     - low texture
   * - 22
     - low confidence
   * - 23
     - discarded column (framing recovery)

An incomplete window gives ``0x100000``: the flag alone, with disparity,
confidence and the other flags zero. A discarded column gives ``0x900000``.

Throughput and latency
----------------------

A slice computes ``LANES`` lanes in each cycle, so it needs
``P = ceil(8 / LANES)`` cycles a column. ``LANES`` is set to 4, which gives
``P = 2`` and 530 Mcolumns/s at 1.06 GHz. ``pix_ready`` is driven from a
free-running slot counter of period ``P`` and is high in exactly one cycle of
every ``P``, always on the same phase, so every accepted column finds the lanes
free and the macros on their slot schedule.

Latency is counted from the cycle in which a column is accepted
(``pix_valid`` and ``pix_ready`` high) to the cycle in which its result has
``res_valid`` high. It is a fixed number ``D`` of cycles, whatever the
rectifier does afterwards. A window's result is counted from its newest column
and must leave within 52 cycles. To keep the window's centre column, accepted
``3P`` cycles earlier at full rate, within 52 as well, ``D`` must not exceed
``52 - 3P`` (46 at 4 lanes). The pipeline gives ``D = 28 + 2P``: 32 at 4
lanes, 34 at 3 and 36 at 2, each within ``52 - 3P``.

.. list-table:: Pipeline at 4 lanes
   :header-rows: 1

   * - stage
     - cycles
   * - west pin registers, framing
     - 1
   * - broadcast to the slices
     - 2
   * - slice: port registers, history, macro read
     - 2
   * - slice: products, column-sum update, window sums
     - 3
   * - slice: right variance and reciprocal square root
     - 6
   * - slice: normalization (two-stage multiply)
     - 2
   * - slice: best of eight, output register
     - 3
   * - slice to spine, merge tree
     - 4
   * - confidence scaling and two subpixel steps
     - 8
   * - result format, east pin register
     - 1
   * - total ``D``
     - 32

The slice's own latency is fixed at its ports. When ``bc_valid`` is high in
cycle ``c``, the winner record has ``win_valid`` high in cycle
``c + 12 + 2P`` (16 at 4 lanes) and the left sums have ``lsum_valid`` high in
cycle ``c + 6``.

Size
----

``LANES`` sets the slice's size more than anything else. The first synthesis of
the slice (flat Yosys mapping to ASAP7 LVT cells at the SS corner, before scan
and repair) gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cycles a column
     - columns a second at 1.06 GHz
     - slice cells
   * - 2
     - 4
     - 265 M
     - 29,300
   * - 3
     - 3
     - 353 M
     - 34,134
   * - 4
     - 2
     - 530 M
     - 38,950

Two lanes come nearest the first estimate of 27,000 cells a slice, but only
four lanes reach the throughput target of 530 M columns a second, so ``LANES``
is 4. The planned size is corrected to about 39,000 cells a slice. The main
contributors are the lanes with their multipliers (about 16,800 cells), the
7-column window sums (8,600) and the column-sum update (6,900). The top's own
logic comes to about 24,700 cells against the first estimate of 15,000, most
of it in the merge with its spine registers (11,300) and the subpixel steps
with their dividers (9,800). The engine then holds about 336,000 cells, against
about 231,000 first estimated.

Memories
--------

Two ``fakeram_256x128`` macros side by side form the 256-bit word and two such
banks hold 512 columns. Column ``x`` lives in bank ``x[0]`` at address
``x[8:1]``. Each accepted column is read in its broadcast cycle (the cycle in
which ``bc_valid`` is registered inside the slice) and written back ``P + 1``
cycles later (3 at 4 lanes), one cycle after a slot. Accepted columns are always
on the same slot phase, so reads fall on that phase and writes on the phase
after it at every lane count, and a macro never sees a read and a write in one
cycle, even where two consecutive columns fall in one bank after
a restart. No slot is skipped for that reason. The macro's only timing view is its
typical one (``tt_1.0_25.0``, 0.7 V, 25 C), with flat delays and flat setup and
hold. The flow and sign-off use it at SS and FF with a 10% cell-delay derate,
and its power feeds the power and drop figures. Every timing, power and drop
figure in this document is therefore an estimate: the SRAM paths and power rest on the macro's typical-only Liberty view, derated 10% at SS and FF. The read data is registered
beside the macro pins before it fans out to the lanes. A macro that has no
access in a cycle has its chip enable low. A column's write-back lands about
1,000 cycles before the next row reads it, so there is no read-after-write
hazard.

Framing
-------

The top checks each accepted column against its column count. A framing error
is any of:

* a row start before column 511 has been accepted (``pix_row_start`` with
  ``x != 0``),
* a missing row start (a column without ``pix_row_start`` after column 511),
* a stripe start without a row start.

An error sets the sticky framing bit of the status register and starts a
recovery. During a recovery ``pix_ready`` keeps its slot schedule. Each column
that is accepted without ``pix_row_start`` is discarded and returns the result
``0x900000``. The first column with ``pix_row_start`` ends the recovery and
restarts the stripe with that column as row 0: stored sums read as zero,
leaving pixels are masked for seven rows and windows are flagged incomplete
through row 6. An early row start restarts with its own column, so it is not
discarded.

A column that has ``pix_row_start`` and ``pix_stripe_start`` with ``x != 0``
is an early row start. While a recovery lasts, the column count is not
checked, but a stripe start without a row start is still an error and sets the
bit. After a core reset, and so after power-up, the engine is in recovery too,
but the framing bit is not set. The number of rows in a stripe is not known to the engine, so a missing
stripe start can't be detected; a stripe start in a row start always begins a
new stripe.

Discarded columns never reach the slices, so they leave the column sums, the
right-stream history and the hop untouched. Their results still leave at the
fixed latency ``D``, in order with the others.

The hop output of a slice is invalid after column 511, so the first column of
the next row finds every right column of slices 1 to 7 invalid. After an early
row start the hop into slices 1 to 7 can carry one right column of the
abandoned row marked valid. It only reaches windows at right columns
``-8k - 6`` to ``-8k + 6`` of the new row, which all contain columns left of
the stripe, so every lane that sees it is excluded and no result changes.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
through two-flop synchronizers in their domains. A third synchronizer carries
``rst_core_n`` into ``cfg_clk``, so that the register port takes the core's
acknowledge only while the core is out of reset. The synchronizer output falls
as soon as its pin does, and every scanned register resets synchronously to
it, because ASAP7 scan flops have no asynchronous reset. The slices get
``rst_n`` from a register in the top. Each clock-gated register group includes
its reset in the gate's enable, so the group is cleared while no column
arrives.

``pix_ready`` and ``res_valid`` leave the west and east ends of the outline,
about 350 um from the reset pin on either side, and each reset gate must drop
its output within one core cycle less the 613 ps output budget. Each gate
therefore has a ``clk_core`` reset synchronizer of its own, placed with the
gate beside its pin, and the shared synchronizer drives only the registers.
The copies release on the same edge as the shared one, or one cycle apart
after a metastable release, which the gates never show, because the ready
and valid registers are still low from the reset then.

Each reset's minimum length is 40 ns, four ``cfg_clk`` periods. That covers
two ``cfg_clk`` edges for the register port's synchronous resets, the
``clk_core`` pipeline (42 cycles at 943 ps against the 4 cycles that the reset
needs to reach every slice register), and the two-flop synchronizer that
carries the core's acknowledge to ``cfg_clk``, so that a transfer is either
seen as complete or still pending when the core leaves reset.

The data registers without reset are the datapath registers whose contents
are qualified by a valid bit that does reset: the slice's history pixels,
column-sum read registers, window, product, numerator, variance, reciprocal
square root and score registers, and the top's spine, merge, left-variance,
confidence and subpixel registers. The configuration holding register in
``cfg_clk`` and the held read data in ``clk_core`` have no reset either. The
west pin and broadcast registers do reset. After a reset, no output
depends on them before a valid bit that follows the reset sets.

Floorplan
---------

Data enters at the west, the right stream runs east through the slices and
results leave at the east, so the slices stand in one row with ``u_slice0`` at
the west, above a spine along the south edge that holds the top's own logic.

The slice is sized from its first synthesis. Its cells and macros cover
10,874 um2 by their LEF areas, which at the planned 54% utilization needs a
core of 20,140 um2. The height is the smallest that lets the row of eight
slices, with channels of at most 12 um, a 6 um west margin, a 30 um spine and a
4 um north margin, keep the top at 2.47 to 1 and clear of the east 6% strip.
The core then has 990 rows (267.30 um) and is 75.384 um wide. The row count
keeps the core's north edge on the M4 pitch, so the macro pins sit on tracks.
An empty row at the south and north edges keeps the outer rails inside the
die, so the die is 75.384 x 268.38 um.

The macros stand in two stacks at the north. The west stack is mirrored (MY)
and the east stack is unrotated, so the pins of both face the channel between
them, where the lanes and the column-sum update are placed. The two halves of
a bank share a chip enable and stand side by side, with bank 0 at the north
edge and bank 1 0.96 um (20 M4 tracks) below it. Abutted, bank 0's lowest pin
lay 0.048 um above the shared edge and could not be reached by the router. A 2 um halo around each macro is a hard placement blockage. The window,
normalization and output logic fill the band south of the macros.

The ``bc_``, reset, scan and clock pins, then the ``lsum_`` and ``win_`` pins,
are spread along the south edge on M5, clear of the supply straps by at least
0.12 um. The hop pins are on M4 between 4 and 76 um from the south edge, at
equal heights on the west and east edges, so a hop crosses a channel straight.

The top is 746.982 x 302.40 um (2.47 to 1). Revision B drops the east 6% and is
702.162 x 302.40 um (2.32 to 1), so the two outlines lie about 3% either side
of 2.4. The slices stand at y = 30 um, ``u_slice0`` at x = 6 um, on a pitch of
87.36 um, which leaves channels of 11.976 um. The row ends at 692.90 um, 9.3 um
west of the revision B edge, and nothing fixed lies east of it. The rectifier
pins are on M6 at the west end of the spine and the result pins on M6 at its
east end. The register-port pins are on M7 at the north edge, centred over the
channel between ``u_slice3`` and ``u_slice4``. The clock, reset and test pins
are on M7 at the middle of the south edge, and each slice's scan pins lie
under the slice.

Every slice port has a register at its far end, in the spine or in the next
slice. Each side of a boundary keeps 40% of the cycle for its register and
local wire, and the wire across gets the remaining 20%, so the slice's port
budgets are 566 ps against the mean clock arrival in ``func`` and 6 ns in
``shift``.

Global placement puts a register where its input cone pulls it, so a top
output register can end up hundreds of microns from its pin. After global
placement the top takes each output port that misses setup on the placement
estimate, moves the register and gates of each such path that starts at a
register to the pin where they stand more than 40 um from it, and takes the
path's buffers out, so that the repair that follows buffers the new wires.
Paths from input ports, such as the reset's assertion path, run through
shared broadcast buffers and are left alone. The rectifier's ``pix_ready``
leaves 302 ps for its path, which 500 um of buffered wire does not fit. The
slice keeps its signed-off placement and has no such step.

The broadcast's final stage has one copy for each pair of slices, which
belongs under its pair. Global placement puts a copy anywhere between the
shared stage before it and its slices, so after global placement the top moves
each cell of a copy, with the inverters and buffers behind it, to the mean of
the slice pins that it drives, 2 um below them, and the copy's clock gate to
the mean of its registers; detailed placement then legalizes them.

Power
-----

The slice uses M1 to M5 alone: followpins on M1 and M2, and straps on M5
(0.12 um wide, one VDD and VSS pair every 5.4 um) across the macros' M4 rails.
The M5 straps are the slice's supply pins. The top adds straps on M5 and M6
(5.4 um pitch), M7 (0.544 um, 10.8 um pitch) and a mesh on M8 and M9 (1.6 um,
25 um pitch), whose M6 straps drop onto the slices' M5 straps. Vias from M6 to
M7 use a cut pitch of 0.078 um and from M8 to M9 0.114 um, to keep the
deck's via spacing. The 3% static drop of each rail is shared as 1% inside a
slice and 2% at the top.

Clocks and test
---------------

``clk_core`` runs at 943 ps in mode ``func`` and at 10 ns in mode ``shift``.
``cfg_clk`` runs at 10 ns and is asynchronous to ``clk_core``. The two meet
only in the register port's request/acknowledge crossing and the reset
synchronizers.

Every flop but the synchronizers is scanned. Each slice has four chains on
``clk_core``. The top has two chains on ``clk_core`` and one on ``cfg_clk``,
so the engine has 35 chains. Chains never mix clocks and never end on a
synchronizer's first stage. The flow stitches them by location: the flops of a
clock are cut into strips of equal count, and each chain runs south to north
through its strip in 5 um bands of alternating direction. A slice's chains
hold 1,337 or 1,338 flops.

The top has about 4,580 scanned ``clk_core`` flops, so its two ``clk_core``
chains alone would hold about 2,290 each, over the 1,500 that a chain may
hold. The 32 chains through the slices therefore go on at the top: each runs
from its slice's ``scan_out`` pin through a tail of top ``clk_core`` flops
before it reaches its ``scan_out`` port. Every ``clk_core`` chain comes to the
same length T, the ceiling of the mean of all 34: a slice chain of L flops
takes a tail of T - L, and the top's two own chains share the flops that are
left. A tail grows from its slice pin, one flop a round to the nearest free
flop of its end, the 32 tails taking turns, so that the tails take the spine's
flops under their own slice. With 1,338-flop slice chains and 4,582 top
flops, T is 1,394, the tails hold 56 or 57 flops and the top's own chains
about 1,391. The chain report lists the tails as ``tail`` lines beside the
own chains' ``chain`` lines, and the floorplan and scan shift checks count a
slice chain's flops into the chain that runs through it.

Clock gates are ``ICGx1`` cells behind the wrapper
``clock_gate``, with ``SE`` on ``scan_en``. ``test_mode`` bypasses the reset
synchronizers so that resets are controlled from their pins during test.

OpenSTA passes no clock edge through an ``ICGx1`` whose ``SE`` is held at 1, so
a shift-mode analysis that holds ``scan_en`` by case analysis alone could leave
every gated flop unclocked and its chain hops untimed. The flow repairs with
``scan_en`` free, and the final layout is timed in mode ``shift`` at both
corners with its extracted parasitics. No scan flop may be left unclocked in
that mode.

Clock trees
-----------

Inside a slice, the tree builder makes the register tree on M4 and M5 with
``BUFx8`` and ``BUFx12`` buffers. The SRAM clock pins are taken off the net
before the tree is built, and each gets a buffer of its own, fed from the net of
the register tree that clocks it nearest to the registers' mean arrival at FF.
Left to the tree builder, the macros get a tree of their own that clocks them
well ahead of the flops, and every SRAM input then needs hold buffers.

At the top, the tree builder puts the slices and the clock gates on one macro
tree and delays every register branch with chains of buffers against the
slices' insertion, which spread ``clk_core`` over 230 ps. The top's tree is
therefore built in three steps (``flow/engine_cts.tcl``):

#. The slices' clock pins come off the net, and the tree builder makes the
   registers' tree alone, with clock gates and free registers balanced by level
   and no insertion-delay handling.
#. The slices get a tree of their own from the port: a ``BUFx12`` at the
   port, one for each half of the row at the middle of its four pins, and one
   below each slice's pin. Their long wires load no net of the registers' tree.
#. Every branch, the slices' included, whose latest sink arrives early gets
   ``BUFx2`` delay cells ahead of it, top down, until it reaches the target at
   FF: the arrival that all but 0.5% of the top's registers reach. A slice's
   sink time is its pin's arrival plus the mean insertion of its registers
   behind that pin, early at FF and late at SS, which the slice's views stage
   measures on its extracted parasitics, one corner a session. A delay cell
   grows more from FF to SS than a wire does, so the cells also stop where a
   branch would come more than 25 ps after the target at SS.
#. The slices are then matched to the top's registers' mean: delay cells ahead
   of the registers' root move all the top's registers, and delay cells ahead of
   a slice's buffer move that slice, in the counts that leave the largest
   difference, at FF or SS and for any slice, smallest.

The placement estimates of the tree's wires differ from extraction by up to
100 ps at SS, so the ECO stage balances again on the extracted parasitics
(``flow/eco.tcl``): the slices against the registers' mean as above; port
registers more than 20 ps off their clock's mean at SS or at FF get a leaf buffer of
their own, fed from the net up their branch, with the delay cells, that brings
them closest to the mean at SS and FF. Such registers are grouped by leaf and
then by place, so that no group's registers lie more than 30 um from the rest of
it. A net driven by a clock gate feeds only a group within 20 um of the gate,
since a longer branch loads the gate's weak output and delays every register
below the gate, which the estimate does not see. Revision B's first build
(``revb-route-1``) had neither rule and hung registers 150 um apart on one
buffer fed from an ``ICGx1`` through 97 um of new wire: 200 ps of clock slew
at the registers and 151 ps of hold to repair. A leaf whose registers see more than
55 ps of clock slew at SS is split in two along its longer side. Every decision
is taken on the extracted timing before any edit.

Before the port registers are grouped, a clock gate whose registers are all
port registers is fed again through a chain of repeaters
(``flow/gate_feeds.tcl``) when a stage of its branch is longer than 90 um, or
when no count of delay cells ahead of it would bring its registers within 20 ps
of the mean at both corners. The chain is of ``BUFx8`` (LVT) repeaters at most
45 um apart along an L that keeps off the slices, from the feed up the gate's
branch that, with up to eight delay cells, brings the registers within 10 ps of
the mean at FF and SS and leaves the fewest long stages above it. A repeater
stage is counted at 19.0 ps at FF and 35.0 ps at SS, the mean of the first
chains' stages on extracted parasitics (``top-route-14``, ``revb-route-6``), or
at the median of the tree's chain stages on the extraction where it has some;
the placement estimate reads 12.6 and 24.1 ps, since it sees no coupling, and
chains planned on it came out 40 ps late at FF and 80 ps late at SS. The stage
slows from FF to SS by 1.83 times, as the tree's mean does (1.88). Gates with
the same feed and delay within 30 um of one another share a chain, and the port
register groups of the same round leave the fed gates' registers alone, since
they see the new nets only on their estimates. The reason is revision
B's west input registers: their gate hung 221 um of wire behind two SLVT
``BUFx16f`` stages of the tree builder's long-wire repair. Such stages are
mostly wire, barely slow from FF to SS, and moved by up to 14 ps at FF with
each reroute, so the registers went from 2 ps early at FF and 30 ps early at SS
against the mean after detailed routing to 26 ps late at FF after the second
round (``revb-route-4``), and missed hold by up to 20 ps. A delay cell slows
twice as much at SS as at FF and can't correct both. The second round feeds a
gate again only where no delay cells would do, so that the first round's chains
stay.

The nets that these edits touch, and those of the buffers that the repairs add,
lose their extracted parasitics, so the first round repairs hold and slew on
them with no wires. At both levels a second ECO round (``flow/eco_hold.tcl``)
extracts the first round's routed result and repairs again. At the top, port
registers that the first round's reroute left more than 20 ps off the mean
are grouped again as above, and leaves still over 55 ps of slew are split.
Electrical, setup and hold repair follow, with the same margins. A leaf whose
registers have all moved to a new leaf is removed, with the buffers and delay
cells above it that then drive nothing. Endpoints that hold repair leaves short of its 8 ps margin
get delay cells (``BUFx2``) ahead of the pin nearest the endpoint that has
25 ps of setup slack. On a port register that is the port's input to the
synchronous reset gate, since the gate's reset input has little setup slack.

Since the second round also routes every wire again, its own repairs land on
wires that it has not seen: ``top-route-7`` came out of it 3.7 ps short of hold
at FF on 25 paths that the round had repaired to its 8 ps margin. At the top, a
third stage (``flow/eco_fix.tcl``) therefore works on the routed database and the
extraction of the second round's result, and moves and routes again only what it
changes. Every cell that it does not add, resize or move is locked through
legalization, and only the nets whose pins it changes lose their wires; the
router then routes them among the kept wires. In that order it:

#. gives registers whose clock pins see more than 55 ps of slew at SS a buffer
   of their own: a leaf is split as above, and the registers on a trunk net,
   which also drives buffers, get a ``BUFx4f`` at their centre, fed from that
   net;
#. repairs slew, capacitance and fanout on the extracted wires with a 10% slew
   margin;
#. repairs setup paths short of 5 ps with the rounds' setup repair, on the
   extracted wires (``top-route-11`` came to this stage at -8.4 ps on a
   merge-tree select net of 84 loads that the second round had repaired on
   estimated wires); the delay cells of the hold repairs are kept out of it,
   since their hold would have to be repaired again;
#. adds ``BUFx2`` delay cells ahead of the pin nearest the endpoint that has
   25 ps of setup slack on hold paths short of 6 ps, or of 14 ps on paths from
   a slice's outputs, which flat timing of ``top-route-7`` read 7.4 ps worse at
   FF than the slice's view. Where no pin has 25 ps but one has 21 ps, an SLVT
   ``BUFx2`` goes there: by the kit's tables it costs about 19 ps at SS against
   the LVT cell's 22 ps, for about 10 ps of hold at FF either way. The west
   input registers of ``top-route-12`` had only 22 to 26 ps between their
   setup slack at SS and their hold slack at FF, since their clock comes off
   a 135 um tree stage that is mostly wire.

The stage runs twice (``eco_fix``, then ``eco_fix2`` on the extraction of the
first pass's result), since the nets that a pass changes are estimated, not
extracted, while it repairs: in ``top-route-9``, which had one pass, a path from
``u_slice7`` to the spine that the pass left at 14 ps of hold slack or more
came out at 5.8 ps once routed. The router can stop on a pin without an access
point (DRT-1231) on a net that the pass kept. On revision B (``revb-route-1``)
it did so in three attempts, on a new pin each time, although each attempt also
routed again the nets of the pins that had failed before. The Makefile
therefore runs a failed pass once more with every signal net routed again, as
in the two ECO rounds, and that pass's figures rest on the new wires' estimates
until the second pass or sign-off extracts them. On revision B both passes end
that way (``revb-route-2``), so its flow adds a third pass (``eco_slew``) on the
second pass's extraction that repairs clock slew and drivers only, since two
broadcast inverters came out of the second pass's reroute over the slew limit.

On revision B a stage between the second round and the third stage
(``eco_clock``, ``flow/eco_clock.tcl``) matches the slices' clock to the
registers' mean once more, on the extraction of the second round's routed
result. Both rounds route every wire again, and in ``revb-route-9`` that left
every slice early: the registers' mean came out 146 ps later at SS for the first
round's six delay cells ahead of their root (117 ps by the chains' step), and the
trunk wire from ``slice_clock_root`` to ``slice_clock_west`` went from 183 to
113 ps at SS over the two rounds. The slices then stood 65 to 125 ps early at
SS and 31 to 56 ps early at FF, and the paths from their outputs into the merge
spine missed hold by 43 ps at SS and 41 ps at FF. Each slice's clock buffer is
fed through delay cells beside it; the stage adds cells there, or takes the
chain's last cells away, by the count that leaves the larger difference at FF
or SS smallest, and only the short nets between the chain and the buffer are
routed again, so the trunk keeps its extracted wires. The base's rounds left
its slices within 35 ps at SS and 43 ps at FF in the same run
(``top-route-17``), so the stage is revision B's only.

In the base, a stage between the third stage's two passes (``eco_trunk``,
``flow/eco_trunk.tcl``) holds the slices' trunk to the slew limit. The net of
the ``BUFx12`` at the port runs about 200 um west and 150 um east along the
spine; the repairs leave clock nets alone, and the rounds route it again. In
``top-route-17`` it came out with 27 um of M3 up from the root and 45 um of M2
on its east half, and ``slice_clock_west``'s input saw 345 ps of slew at SS
against the kit's 320 ps, where sign-off's electrical check failed. A net of
the slices' tree whose load sees more than 288 ps (the limit less 10%) at SS
gets a ``BUFx12`` for that load at the corner of the L from the driver to it,
where the wire turns, and the load's part of the wire moves to it. The split
is timed on the extraction with the old wire divided at the branch point
(``flow/split_spef.py``) before any edit: in ``top-route-17`` the west input
came to 175 ps and the east branch's to 213 ps, the west slices moved by
-7 ps at FF and -0.5 ps at SS and the east ones, which lost half their net's
load, by -30 and -43 ps. Each branch then gets delay cells ahead of it by the
count that keeps the worst hold slack of its slices' paths in and out highest
at FF and SS (a later clock at a slice takes slack from the paths into it and
gives it to those out of it), and the second pass repairs what routing leaves.
Only the split net and the new cells' nets are routed again. Revision B's trunk
came out at 174 ps in ``revb-route-9``, so its chain of stages stays as it ran.

At the top a routing ECO stage (``eco_route``) follows the last pass. The
router reports every violation on the die in each pass but routes again only
the nets that it is given, so a violation that its search and repair cannot
mend stays through every later pass. In clean-2's base a spine net below
``u_slice2`` kept an M2 jog on the last track under the slice, whose two via
ends on M3 lay 16 nm from the slice's M3 obstruction (18 nm needed), from
``eco_hold`` through ``eco_fix2``, and sign-off's routing check failed on
them. The stage takes the nets of the latest routing report, removes their
wires and routes them again, with a keep-out band on the violation's layer
along the block's edge, from the edge to one minimum spacing beyond the
violating shape, taken away again before the database is written. The
router's own rule check along each band, in sessions of its own on the
database before the stage and on its result, counts what the band might
hide. Routed again without the band, the net came out the same way (a trial
run of the stage); with it the router ended with no violation and the check
along the band found two violations before and none after. The slice's
routing has ended clean in every run, so the stage is at the top only.

The final stage changes no wire. Setup paths short of 3 ps in mode ``func``
get their slowest LVT cell swapped to SLVT of the same footprint, and then hold
paths short of 2 ps get SLVT cells on their data path swapped back to LVT, one
at a time, while the cell keeps 3 ps of setup slack and the endpoint gains.
Such a swap moves a path by 1 to 2 ps at FF, which no delay cell can, and the
west input registers need that step: in ``top-route-13`` their window between
setup slack at SS and hold slack at FF was 19 to 23 ps, and the swaps took the
flow's hold from -1.8 ps to +2.4 ps.

At the top, the nets that an ECO round changes are estimated from their
placement with the resistance of M2, the highest of the signal layers, since
the platform's average left spine nets whose far pins read at least a third
more slew at sign-off than the repair's bound. Each round routes every signal
wire again, which moved the worst setup slack by up to 30 ps, so the top's ECO
rounds repair setup to a 30 ps margin. Global routing at the top takes the nets
with the least setup slack to the upper layers (resistance-aware layer
assignment), with the slack read on the built tree.

Until run ``top-route-2``, the slice's timing views were written without its
parasitics: the extraction never reached the timer, and the views' clock paths
were those of a slice without wires (FF 116 ps midway, against 166 ps of mean
register insertion with wires). The top of ``top-route-1`` was balanced and
signed off against those views; flat timing showed the slices' registers
51.7 ps (FF) and 94.5 ps (SS) after the top's.

In run ``top-cts-4`` this left the top's registers between 305 and 397 ps at FF
(mean 378 ps), and the slices' registers within 15 ps of that mean at FF and SS. The
slices and the top's registers share no clock path below the port, so the 5%
derates count in full on every path across a slice boundary, and hold repair
inserts about 10,000 buffers, most of them on the winner records and the
broadcast.

