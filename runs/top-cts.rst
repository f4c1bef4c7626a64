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
