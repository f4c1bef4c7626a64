top-cts-1: the top's clock tree against the routed slice
=========================================================

The top was placed again against the routed slice's views and taken through its
clock tree. The tree builder put the eight slices on a tree of their own and
balanced it against their insertion delay from the views (237 to 278 ps at SS),
so it delayed every register group of the top by chains of ``delaybuf``
buffers. The result is a deep tree with a wide spread:

================== ============ ============ ============ ============
clock, corner       registers    min (ps)     mean (ps)    max (ps)
================== ============ ============ ============ ============
clk_core, SS        4,422        660.9        738.7        890.3
clk_core, FF        4,422        407.5        461.6        596.4
cfg_clk, SS         118          233.0        248.1        339.7
================== ============ ============ ============ ============

Before repair the tree left -207.8 ps of hold. Of the 1,852 endpoints that a
trial tree left with hold misses at FF, 1,345 were the slices' winner records
into the merge registers: a slice's pin was clocked at 300 ps and its outputs
arrived at 452 ps, while the gated merge registers were clocked at 496 ps.
Another group was the register port and the core's side of its crossing,
which the placer had put at the north edge beside their pins, 270 um from the
clock trunk, where their ungated registers were clocked at 958 ps against 729
ps for the gated ones beside them.

Hold repair inserted 10,106 buffers (the buffer limit was raised for them) and
left -112.0 ps at ``u_framing.valid_pin``, a west pin register that the tree
clocks about 200 ps after the mean, against an input hold budget that counts
from the mean. Setup after repair was -0.5 ps. The stage ended at 38,576 cells,
against 27,537 after placement.

Three ways to keep the register port in the spine were tried first. An
exclusive region 100 um wide at the bottom of the spine left no room for the
buffers of the clock, test and scan pins below it (``DPL-0036``). Raised by
6 um, the placer diverged (``GPL-0305``), and at 200 um wide it had not
converged after 3,700 iterations. An inclusive region was ignored by the
placer. The floorplan has no region now.

Global routing followed on the same tree (``top-grt-1``): no overflow on any
layer (M2 10.1%, M4 9.6%, M6 4.7% used, 408,842 um of wire), setup +1.9 ps
and hold -107.3 ps on the routed estimate, and a clk_core spread of 235.6 ps
at SS. With that hold miss, detailed routing was not started.

The top's clock tree is therefore not good enough to route. The run used
commit f3c2183, with the slice of ``slice-route-3``.

top-cts-2: the slices hung on the register tree
-----------------------------------------------

``top-cts-2`` took the slices' clock pins off the net before the tree was built,
as the slice does for its SRAMs, and gave each slice a buffer below its clock
pin, fed from the net of the register tree whose arrival at FF came nearest
to, and not after, the registers' mean less the slice's insertion (141 ps).
The tree builder still put a chain of 16 delay buffers at the root, and the
registers' mean at FF came to about 425 ps, so the slices had to be fed at 284
to 332 ps. From the root itself a slice was clocked at 228 to 230 ps, and one
level below it already at 290 to 307 ps, so the choice was coarse::

    macro u_slice0 from net9728: 306.8 ps, flops 284.3 ps
    macro u_slice0 from clk_core: 230.3 ps, flops 284.3 ps

After the tree, before repair, setup read -187.1 ps and hold -385.3 ps, both
worse than in ``top-cts-1`` (-80.8 and -207.8 ps), so the run was stopped and
the change was not kept. It ran on f3c2183 with the change in
``flow/cts.tcl``.

Next: find what the 16 delay buffers at the root balance (the clock gates'
groups are the likely cause), build the top's register tree without them, and
place the register port in the spine by another means than a region.

top-cts-3: the top's own clock structure, first form
----------------------------------------------------

The stage was split from the slice's (``flow/engine_cts.tcl``). The slices' clock
pins came off the net, the tree builder ran with ``-no_insertion_delay
-balance_levels`` on the registers alone, and a new step
(``flow/clock_balance.tcl``) added ``BUFx2`` delay cells ahead of every branch
whose latest register came early at FF. Each slice got a ``BUFx12`` below its
pin, fed from the net on the way up from the nearest register leaf that brought
its registers nearest to, and not after, the target.

Without the macro tree the registers' tree alone spread over 153 ps at FF (247
to 400 ps), with the centre of the spine early and both ends and the register
port late. Two slices were fed from a net near the root (``net9728``), and the
long wires to them slowed that net's own registers by up to 75 ps, which the
balance cannot take back::

    u_slice0 clock from net9728 by slice_clock_buffer_0, 377.5 ps
    clk_core fast registers 4422 min 330.9 mean 397.4 max 473.5 ps

Hold repair inserted 8,235 buffers and left -24.3 ps on the west input
registers ``u_framing.right_old_pin``, which the tree clocks 78 ps after the
mean. Setup was +2.9 ps. Not routed.

top-cts-4: the slices on a tree of their own, balanced at both corners
----------------------------------------------------------------------

The slices now hang on their own tree from the port (a buffer at the port, one
for each half of the row, one below each slice), and the balance also stops
where a branch would pass the SS target by more than 25 ps. Delay cells: 338
and then 90 on ``clk_core``, 17 and 4 on ``cfg_clk``.

=============================== ============ ============ ============
clk_core at FF (ps)              min          mean         max
=============================== ============ ============ ============
registers' tree alone            247.2        336.0        399.8
registers, balanced              305.2        378.1        397.0
slices' registers, own tree      273.8                     311.5
slices' registers, balanced      375.8                     388.3
=============================== ============ ============ ============

At SS the registers came to 561 to 704 ps (mean 689) and the slices' registers
to 674 to 697 ps. Before repair, setup read -67.4 ps and hold -92.8 ps at 3,334
endpoints. The first run stopped with ``RSZ-0060`` after 9,954 hold buffers, so
the stage raises the buffer limit as the slice's does. The second inserted
10,118 hold buffers and ended at setup -5.6 ps, hold +4.1 ps, 38,900 cells, with
these arrivals (``reports/cts.clock.txt``)::

    clk_core slow registers 4422 insertion_min_ps 526.9 insertion_mean_ps 649.1 insertion_max_ps 669.5 skew_ps 142.7
    clk_core fast registers 4422 insertion_min_ps 323.8 insertion_mean_ps 404.4 insertion_max_ps 421.5 skew_ps 97.8

The hold buffers are the derates' price. A slice and the register it feeds
share no clock path below the port, so 5% early and late on about 400 ps of
insertion at FF count in full::

    355.6  355.6   clock network delay (propagated)
    152.1  507.7 v u_slice5/win_score[160] (stereo_slice)
    ...
    596.4  596.4   clock network delay (propagated)
          -102.0   slack (VIOLATED)

(from a trial of this structure with the platform's clock wire resistance, so
the figures are larger than in the run.)

top-grt-2: global route of top-cts-4
------------------------------------

No overflow on any layer, 402,470 um of wire. Before repair, setup read -75.2
ps and hold -20.0 ps. Two rounds of repair inserted 2,239 more hold buffers in
the first and ended at setup -19.4 ps (TNS -29.1 ps), hold +5.8 ps, 42,577 cells
and 74.5% utilization. The only setup misses are the two reset gates::

    Startpoint: rst_core_n (input port)
    Endpoint: res_valid (output port clocked by clk_core)
                                 -19.4   slack (VIOLATED)
    Startpoint: rst_core_n (input port)
    Endpoint: pix_ready (output port clocked by clk_core)
                                  -9.7   slack (VIOLATED)

The reset crosses half the outline from its pin to each gate through four
``BUFx16f`` long-wire buffers of 57 to 127 ps each at SS. Placed, these paths
met by 8.3 and 6.7 ps (``top-place-4``). Detailed routing was started with
them open, since nothing else missed.

top-cts-5: slices fed from the merge registers' branch (trial, not kept)
------------------------------------------------------------------------

To give a slice and the merge registers that its outputs reach a common clock
path, a trial fed each slice's buffer from the ungated nets above the clock
gate of those registers, placed at the feed's sink nearest the slice, and then
ran the same balance. Counted in the same session before repair:

================================= ============ ==============
before hold repair, FF             top-cts-4    trial
================================= ============ ==============
register inputs missing hold       1,966        1,010
missing by more than 20 ps         1,282        578
worst hold slack (ps)              -90.8        -169.9
worst setup slack (ps)             -63.7        -62.3
================================= ============ ==============

It halves the hold misses, but ``u_slice0`` at the west end found no feed that
kept its registers before the target (434 against 403 ps), and a few of the
top's own registers were left early by the SS bound. It was not routed. It is
the next change to the top's tree.

revb-cts-1
----------

Revision B, built alongside on the same scripts, stopped in the clock-tree
stage's repair with ``RSZ-0025`` (the 75% utilization limit) after its hold
buffers. Its spine is 6% shorter than the base's, and the 10,000 hold buffers
of this tree do not fit there. Fewer hold buffers (top-cts-5) come first.

revb-cts-2
----------

Revision B on commit 9837e34, with the slice's new views, from its floorplan.
Detailed placement already ended at 78.6% utilization, over the flow's 75%
limit, so the clock-tree stage's repair stopped with ``RSZ-0025`` before any
hold buffer (the base reads 74.0% at the same point). The 6% shorter spine does
not hold the top's present cell area. Next: take cell area out of the top
(hold buffers on the winner records and the broadcast, the merge registers)
before revision B's tree.

top-cts-6: tree wires capped at 60 um (trial, not kept)
-------------------------------------------------------

``top-route-11`` and ``top-route-12`` left the west input registers
``u_framing.*_pin`` behind a 135 um stage from an SLVT ``BUFx16f`` that the
tree builder's own long-wire repair had placed (its default limit is 151 um).
The stage is mostly wire, so it slows less than cells from FF to SS, and the
registers came 27 ps late at FF and 10 ps early at SS against the registers'
mean. A trial ran the clock-tree stage twice from ``top-route-11``'s detailed
placement in one session (commit dd124aa, four threads each): once as it
stands and once with the builder's long-wire repair replaced by
``repair_clock_nets -max_wire_length 60`` with the SLVT cells set aside, so
that every stage longer than 60 um gets LVT repeaters.

====================================== ============ ============
clock-tree stage, placement estimate    as it stands 60 um cap
====================================== ============ ============
long wires repaired (buffers)           7 (12)       19 (48)
clk_core latest register before balance 693.0 ps SS  845.1 ps SS
clk_core mean after balance, FF / SS    386 / 701 ps 435 / 834 ps
clk_core spread after balance, SS       516-718 ps   629-854 ps
hold buffers of the stage's repair      6,182        6,421
setup / hold after the stage (ps)       -31.5 / -9.4 -31.5 / -10.9
====================================== ============ ============

The repeaters on the long trunk stages made the latest branch 152 ps later at
SS, and the balance then brought every register up to it: the mean insertion
rose by 133 ps at SS and 49 ps at FF. A port path carries the 5% derate on the
whole insertion on both of its sides, so this costs every port register about
13 ps of setup at SS and 5 ps of hold at FF, which is more than it would return
to the west input registers. It was not routed. The third ECO stage was given
a cheaper delay cell for those registers instead (``top-route-13``).

top-cts-7: repeaters on early branches only (trial, not kept)
-------------------------------------------------------------

A second trial kept the tree builder's own long-wire repair and gave LVT
``BUFx8`` repeaters only to tree stages longer than 60 um whose branch, with a
repeater counted at 20 ps at FF, stays before the balance's FF target, so that
the latest branch keeps its wire. It ran from the same placement beside a
run of the stage as it stands (one thread each, a scratch copy of the scripts
at commit 0ffbf0a). Figures on the placement estimate after the stage:

====================================== ============ ============
clock-tree stage, placement estimate    as it stands repeaters
====================================== ============ ============
repeaters (tree stages)                 none         45 (43)
clk_core mean after balance, FF / SS    386 / 701 ps 383 / 709 ps
west input registers against the mean   +11 / -29 ps +3 / -29 ps
(FF / SS)
====================================== ============ ============

The mean insertion stays, and the west input registers come 8 ps closer to the
mean at FF, but they stay 29 ps early at SS, and on ``top-route-12``'s routed
clock they were 27 ps late at FF and 10 ps early at SS, so the estimate here
does not carry over to the routed tree by more than the gain. It was not routed
and not kept.

revb-cts-3: revision B's tree, three trials (not kept)
------------------------------------------------------

Revision B's west input registers came 42 ps late at FF and 7 ps early at SS
against the registers' mean once routed (``revb-route-5``). Three changes to
the clock-tree stage ran from ``revb-route-4``'s detailed placement beside
the stage as it stands (one thread each, scratch copies of the scripts at
commit b410575): the tree builder's long-wire repair with the SLVT cells set
aside (LVT repeaters), the same with the repeaters of ``top-cts-7``, and the
balance's delay cells spread along a feed wire longer than 40 um instead of
standing at its end. Figures on the placement estimate after the stage:

=============================== ========= ========= ========== ==========
clock-tree stage, revision B    as it is  LVT       LVT and    delay cells
                                          repair    repeaters  spread
=============================== ========= ========= ========== ==========
clk_core mean, FF / SS (ps)     389 / 712 404 / 743 406 / 756  409 / 778
west input registers, FF / SS   +10 / -12 +16 / 0   +4 / -20   0 / -25
hold buffers of the repair      6,555     7,549     6,819      9,104
=============================== ========= ========= ========== ==========

None narrows the gap between the registers' FF and SS offsets (22 ps as it
stands, 16 to 25 ps in the trials), and each raises the mean insertion. The
estimate also reads the gap about half of what the routed clock shows, so the
next change must be judged on extracted parasitics, in the ECO rounds.
