top-route-1: the top to GDS
===========================

The top of ``top-cts-4`` and ``top-grt-2`` was routed, repaired in the ECO stage and
filled, and its GDS was streamed with the routed slice inside. It ran on the
commit that adds this record, with the slice of ``slice-route-3``.

Detailed routing took 41 minutes on eight threads (19.2 GB at peak) and ended
with no violation and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

On the extracted parasitics the ECO stage found setup at -45.5 ps (TNS -3,645
ps), all of it in the merge tree, where the spine registers of ``u_slice3``
launch about 100 ps after the ``tree1`` registers capture at SS, and hold at
-1.3 ps. The two reset gates, which missed at global route, met by 23.5 ps
(``pix_ready``) and 104.6 ps (``res_valid``), since the extracted delays of the
long reset wires came out well below the global-route estimate. The stage moved 66 port
registers onto 7 new leaves nearer the mean arrival, repaired 39 slew misses
with 24 buffers, setup to +5.2 ps, and hold with 25 buffers, and routed the
whole top again (39 minutes, no violation). The final stage swapped 29 cells
from LVT to SLVT on the worst paths.

============================== ================== ==================
figure                          global route        final (flow)
============================== ================== ==================
setup at SS (ps)                -19.4               +4.0
hold at FF (ps)                 +5.8                +7.9
cells                           42,577              42,635
SLVT share                      1.3%                1.6%
clk_core at FF, min/mean/max    329.6/417.4/439.9   287.5/367.6/388.8
clk_core at SS, min/mean/max    538.0/671.0/705.3   465.5/590.5/626.1
============================== ================== ==================

Sign-off
--------

``signoff run signoff/stereo_engine.toml`` ran on this database. A first
attempt was stopped by the kernel's memory limit while the project's scan shift
build ran beside it. Its structure and crossings checks had failed for want of
configuration, and both pass with the entries that the commit adds: the
register port's 20 unread write-data bits, and its crossings (the handshake
flags through synchronizers, the held data qualified by them, and the two
resets). In the second run, these checks passed: lock, size, design,
equivalence, structure, bench, coverage, mutants, rtl, crossings, placement,
grid, macros, LVS, parasitics, corners, slack, power, sdc and constrained.

Slack, from the run's timing tables, in ps:

======= ======= ========= ======= =========
mode    corner  setup     hold    recovery
======= ======= ========= ======= =========
func    SS      +4.0      +6.6    +3,518.7
func    TT      +88.5     +8.0    +3,546.5
func    FF      +125.2    +7.9    +3,561.9
shift   SS      +5,015    +6.6    +9,746.7
shift   FF      +5,380    +7.9    +9,789.9
======= ======= ========= ======= =========

Among the checks that failed::

    FAIL  gatesim      0 of 20 items passed, 247 s
    FAIL  electrical   9 of 13 items passed, 3140 s
            fail slew/func/SS: 1 pins over; worst place8507/A 0.3422 ns (at most 0.32)
    FAIL  clocks       12 of 16 items passed, 4178 s
            fail port_skew/func/SS/clk_core: 0.091769 ns (at most 0.04715), u_reset_sync_ready.u_stage1/CLK at 0.4987, mean 0.5905; 3 of 68 port registers over
            fail slew/func/TT: 82.591 ps (at most 60), u_framing.column_left_old[3]$_SDFF_PN0_/CLK; 41 of 4540 pins over

Every gate-level run passes from all ones and from random starts 1 and 2.
From start 3 the SRAM wrapper's assertion that no macro is read and written in
one cycle fires at time 0 in ``u_slice3``, before either reset: both enables
come from flops that no reset has cleared yet. The assertion needs the
slice's reset, which is an RTL change. The slew miss is one buffer input;
an ECO round that upsizes its driver is next. The clock misses come from the
tree: 41 leaf pins have slow edges, and the tree was balanced on placement
estimates, while the extracted top tree came out about 80 ps faster at SS
than at global route (mean 671.0 ps there, 590.5 ps at sign-off). All are in
``signoff/pending``.

The rest of the run::

    PASS  routing      6 of 6 items passed, 4342 s
    FAIL  ir           0 of 2 items passed, 4756 s
            fail drop/VDD: 3.0499 % (at most 2), 21.3 mV at hold13872 (480.087, 28.89)
            fail drop/VSS: 3.6129 % (at most 2), 25.3 mV at u_slice2 (218.337, 83.483)
    PASS  drc          3 of 3 items passed, 4798 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL stereo_engine (not signed off): 24 passed; failed: gatesim, ir, clocks, electrical, levels

The static drop, at 337.9 mW, is 1.5 to 1.8 times the top's 2% share, and
``levels`` fails because the slice has not passed a whole run. The run's
figures are in ``runs/signoff.csv``.

Own checks
----------

The four-state check passed on the routed top with the routed slices inside::

    8 columns taken, pix_ready high in 75 cycles, res_valid in 8, unknown outputs seen 0 times
    x-state check: PASS

Utilization and SLVT share passed (``make LEVEL=stereo_engine check_metrics``):
73.7% at the floorplan, 1.6% SLVT of 42,635 cells, channels of 11.976 um.
The floorplan and scan check on the final database (``CHECK_STAGE=final``)
passes every item but the two ``clk_core`` chains of 2,207 flops, which are
listed already. It first also failed on utilization, 97.4% against 70 to 85%,
because it counted the filler cells; it now leaves them out and reads 74.5%
(the slice's final database: 59.2%).
The scan shift check on the routed top passed once sign-off had finished. Its
Verilator build of the flat netlist takes 28 GB in one compiler process, and a
first attempt beside sign-off was stopped by the memory limit::

    ok   chain 32 clk_core: 2207 flops, flushed in 2207 shifts
    ok   chain 33 clk_core: 2207 flops, flushed in 2207 shifts
    ok   chain 34 cfg_clk: 110 flops, flushed in 110 shifts
    35 chains, 47332 flops, 2407 shift cycles, 3523 s
    scan shift check: PASS

Flat timing (``make flat_timing``, both netlists and the sign-off SPEFs in one
timer) fails, from the same cause as the clock misses::

    FAIL clk_core func slow: insertion at the slices 685.0 ps mean (42808 registers, 635.9 to 774.4), at the top 590.5 ps mean (4422 registers, 465.5 to 626.1), 94.5 ps apart (at most 47.2)
    FAIL setup func slow: WNS -85.3 ps, TNS -2718.2 ps
    FAIL hold func slow: WNS -64.6 ps
    FAIL clk_core func fast: insertion at the slices 419.3 ps mean (42808 registers, 397.4 to 475.1), at the top 367.6 ps mean (4422 registers, 287.5 to 388.8), 51.7 ps apart (at most 47.2)
    FAIL hold func fast: WNS -25.4 ps

Flat, the port budgets count from the mean of all 47,230 registers, which the
slices' late trees pull 130 ps past the top's own, so the west input registers
miss setup by 85 ps. Sign-off, which takes the slices by their views and the
mean over the top's registers alone, meets. In mode ``shift`` the flat setup
has 5.0 ns to spare and hold 7.0 ps at SS.

Next: balance the slices' tree against the top's once more on the extracted
database, as an ECO step that removes or adds delay cells ahead of the slice
buffers, and bound the leaves' slew in the clock-tree stage.
