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

The top's clock tree is therefore not good enough to route. The next attempt
is a tree of the project's own for the slices: their clock pins taken off the
net before the tree is built, the top's registers built alone, and each slice
fed from the point of that tree whose arrival plus the slice's insertion meets
the top's mean, as the slice already does for its SRAMs. The register port
needs its place in the spine by another means than a region. The run used the
commit that adds this record, with the slice of ``slice-route-3``.
