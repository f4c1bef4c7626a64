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

Correction (found in ``top-route-2``): the cause named above was wrong. The
slice's views stage extracted the routed slice but never read the SPEF back, so
its Liberty views timed a slice without wires (44,747 unannotated drivers). The
top of this run was balanced against clock paths about 50 ps (FF) to 100 ps (SS)
short, and its sign-off slack at the slice boundary was read from those views.

top-route-2: slice views with wires, tree balanced to the slices' insertion
===========================================================================

Commits 9837e34 and 6eb2131, with the slice of ``slice-route-3`` and its views
written again (now from its extracted parasitics, one corner a session). The
views put the slice's registers 155.0 ps (early, FF) and 285.3 ps (late, SS)
on average behind its clock pin; the old views' midpoints were about 116 and
192 ps. The floorplan came out byte-identical, and the top was rebuilt from
global placement, since every timed stage now counts the views among its inputs.

Clock-tree stage: 431 delay cells on the register branches in two passes, the
slices within 9.8 ps of the registers' mean at FF and SS on placement
estimates, and no delay cell needed to match them. Hold repair inserted 6,076
buffers (about 10,000 before), and the stage ended at setup -2.1 ps and hold
-12.6 ps. Global route's second incremental repair round stopped with
GRT-0229 (edge usage 65535); with the second round routed afresh (6eb2131) it
ended without overflow at setup -14.3 ps and hold -21.0 ps, 38,793 cells.
Detailed routing took 46.7 minutes (12.2 GB at peak) and ended with no
violation.

On extraction the ECO stage read the slices 20 to 38 ps (FF) and 25 to 65 ps
(SS) after the top's registers' mean, and put 3 delay cells ahead of the
registers' root and 7 at the slices (14.2 ps apart at most, estimated). It
regrouped 56 port-register groups and split 6 leaves. It then inserted 1,187
hold buffers and routed the top again without violation. The flow's final
figures: setup +3.5 ps, hold -58.9 ps, 40,278 cells, SLVT 1.8%, ``clk_core``
517.9/664.4/825.2 ps at SS (min/mean/max) and 327.5/411.0/519.1 ps at FF.

The hold miss and the late maximum come from a fault in the regrouping: clock
gates whose enables come from the ports counted as port registers, so the gates
of ``u_framing`` and ``u_register_core`` moved 100 to 160 ps late with every
register below them. Fixed in 2847edd (``top-route-3``).

Sign-off (``signoff run signoff/stereo_engine.toml -j 8 --record``) of this
database: gate-level simulation now passes from all four starts. Slack fails
on hold (-58.9 ps at FF, -34.9 at SS, 84 endpoints at FF), setup is met
(+3.5 ps at SS). Clocks fail on port skew (143.7 ps at SS, 59 of 68 port
registers, from the gates above) and on one clock pin's slew (98.0 ps at TT,
``u_framing.column_index[6]``). Electrical fails on slew: 3 pins at SS (worst
344.3 ps) and 24 at FF (worst 360.3 ps) against 320 ps.

Static IR drop reads 4.02% on VDD (at a clock buffer of the merge spine) and
3.61% on VSS, against 2%, at 338.0 mW. The kit's DRC deck, LVS and routing pass.
The run's verdict::

    SIGNOFF FAIL stereo_engine (not signed off): 23 passed; failed: gatesim, slack; open: ir, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its gatesim failure is the pending row of the start-3 miss, under which nothing
failed any more; the row is gone (2847edd). Levels stays open while the slice
misses hold by 0.1 ps.

Flat timing of this database, with the sign-off SPEFs::

    ok   clk_core func slow: insertion at the slices 644.8 ps mean (42808 registers, 611.0 to 729.9), at the top 664.4 ps mean (4422 registers, 517.9 to 825.2), 19.6 ps apart (at most 47.2)
    FAIL setup func slow: WNS -3.4 ps, TNS -3.4 ps
    FAIL hold func slow: WNS -34.9 ps
    ok   clk_core func fast: insertion at the slices 402.3 ps mean (42808 registers, 373.6 to 460.5), at the top 411.0 ps mean (4422 registers, 327.5 to 519.1), 8.7 ps apart (at most 47.2)
    ok   setup func fast: WNS 98.9 ps, TNS 0.0 ps
    FAIL hold func fast: WNS -58.9 ps

The slices and the top's registers now lie within 19.6 ps of each other at SS
and 8.7 ps at FF (94.5 and 51.7 ps in ``top-route-1``), and the flat setup miss
fell from 85.3 to 3.4 ps. The hold misses are the gate fault's.

top-route-3: the ECO stage again, clock gates left in place
===========================================================

Commit 2847edd, on the detailed-route database of ``top-route-2`` (its ECO
stage's inputs changed only in ``flow/clock_balance.tcl``), built in a folder of
its own with the same make targets while ``top-route-2``'s sign-off ran. The
stage matched the slices as before (3 delay cells at the registers' root, 7 at
the slices), moved 50 port-register groups (registers only) onto new leaves,
split 6 leaves, inserted 813 hold buffers and stopped hold repair with
``RSZ-0064``, and routed the top again without violation. The flow's final
figures: setup +3.1 ps, hold -27.0 ps, 39,863 cells, SLVT 1.8%, ``clk_core``
517.3/655.1/705.0 ps at SS and 326.5/405.8/444.4 ps at FF.

Sign-off ran on it without the kit's DRC deck and without the checks that read
the RTL alone (bench, coverage, mutants, rtl), which ``top-route-2``'s run had
passed on the same RTL (``signoff run signoff/stereo_engine.toml --only
lock,size,design,structure,equiv,gatesim,crossings,lvs,grid,placement,macros,electrical,parasitics,slack,corners,power,routing,ir,clocks,sdc,constrained,exceptions,levels``),
so it is no sign-off. Slack, in ps, from its timing reports:

======= ======= ========= =======
mode    corner  setup     hold
======= ======= ========= =======
func    SS      +2.9      -27.0
func    TT      +85.3     -25.7
func    FF      +121.3    -26.9
shift   SS      +5,003    -27.0
shift   FF      +5,342    -26.9
======= ======= ========= =======

Port-register skew passes at SS, TT and FF, so its pending row goes. One clock
pin stays over the slew limit (``u_framing.column_index[6]``, 77.8 ps at TT, a
register at the end of a split leaf), the slew limit fails on 1 pin at SS
(320.6 ps) and 22 at FF (352.9 ps), and hold misses on 44 endpoints at FF.
LVS, routing, gate-level simulation from all four starts, power, sdc,
constrained, equivalence and crossings pass. Static IR drop reads 3.96% on VDD
(at a clock buffer of the merge spine) and 3.61% on VSS. The run's summary::

    SIGNOFF FAIL stereo_engine (not signed off): 17 passed; failed: slack, clocks; open: ir, electrical, levels; not applicable: lock; not run: bench, coverage, mutants, rtl, frozen, antenna, drc, rebuilt, goals, faults, record

Its clocks failure counts the port-skew pending row, under which nothing
failed; the row is gone with this record.

Flat timing with this run's SPEFs::

    ok   clk_core func slow: insertion at the slices 646.9 ps mean (42808 registers, 611.6 to 730.5), at the top 655.1 ps mean (4422 registers, 517.3 to 705.0), 8.2 ps apart (at most 47.2)
    ok   setup func slow: WNS 3.9 ps, TNS 0.0 ps
    FAIL hold func slow: WNS -27.0 ps
    ok   clk_core func fast: insertion at the slices 404.2 ps mean (42808 registers, 374.1 to 464.1), at the top 405.8 ps mean (4422 registers, 326.5 to 444.4), 1.6 ps apart (at most 47.2)
    ok   setup func fast: WNS 118.1 ps, TNS 0.0 ps
    FAIL hold func fast: WNS -26.9 ps

Mode ``shift`` gives the same hold figures, with setup at +5,342 ps (FF) and
the same balance. The scan shift and four-state checks were not run on this
database.

Next: a second hold round on the re-extracted database (the ECO stage repairs
hold once, before its own clock edits are extracted), the split leaf's feed
length, and the slew misses at FF.

top-route-4: a second ECO round
-------------------------------

Hold repair in the ECO stage runs after the stage's own clock edits (port
register leaves, split leaves) and its electrical repair. The nets that those
edits touch lose their extracted parasitics, and OpenROAD then times them with
no wires (``EST-0027``). The misses of ``top-route-3`` were all of that kind:
the capture clocks of the 44 endpoints ran through the new port leaves and
their delay cells, and the slew misses sat on nets that the repair had made.

``flow/eco_hold.tcl`` is a second round on the routed result of the first:
it extracts again, splits leaves still over 55 ps of clock slew, repairs slew,
setup and hold, and puts delay cells ahead of the endpoints that hold repair
leaves short. It ran on the ECO database of ``top-route-3`` (commit 9eadecd,
with the slice views of ``slice-route-3``; the final stage and sign-off took
the views of ``slice-route-4``)::

    stage eco_hold_before: setup_wns_ps -34.2, hold_wns_ps -27.0
    [INFO RSZ-0046] Found 77 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -26.997 | -479.708 | u_result.line_kept[27]$_SDFF_PN0_/SI
    final |       0 |      84 |            0 |    +0.0% |  -8.448 | -114.558 | u_framing.row_start_pin$_SDFF_PN0_/D
    eco_hold: 1 delay cells added; 35 endpoints left: {u_framing.left_new_pin[7]$_SDFF_PN0_/D} ...
    eco_hold: 915 cells new, resized or moved
    [INFO DRT-0199]   Number of violations = 0.

The 35 endpoints left are port input registers. Their paths already carry
hold buffers, and delay cells go in only at pins with 25 ps of setup slack:
``pix_row_start`` to ``u_framing.row_start_pin`` had 52.1 ps of setup slack at
SS and -17.7 ps of hold at FF. The register's clock comes at the mean at SS
but about 40 ps after it at FF, behind a long clock wire, and the 5% derates
count on the whole insertion of both the reference pin and the register. A
``BUFx2`` costs 21 ps at SS for 9.5 ps at FF, so delay cells alone cannot meet
both.

The final stage stopped at its limit of 40 flavour swaps with setup at
-16.3 ps, on paths slowed by the round's own repair. With the limit at 400 it
made 68 swaps and left setup at +3.0 ps.

Full sign-off (``signoff run signoff/stereo_engine.toml``, commit 9eadecd)::

    SIGNOFF FAIL stereo_engine (not signed off): 24 passed; failed: levels, record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

``levels`` failed only on its pending row, which is no longer needed since
the slice signs off (``slice-route-4``), and ``record`` on the changed hold
figure. With the row removed and the pending rows brought up to date (commit
49dc296), ``signoff run signoff/stereo_engine.toml --record`` gave::

    SIGNOFF OPEN stereo_engine (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every failure is on a pending row, and ``levels`` passes now that the slice's
own run says PASS on the same GDS.

============================== ================= =================
item (sign-off)                 top-route-3       top-route-4
============================== ================= =================
setup, SS                       +2.9 ps           +3.0 ps
hold, FF                        -26.9 ps (44)     -7.7 ps (31)
port-register skew, SS / FF     passes            28.0 / 28.3 ps
clock-pin slew, TT              77.8 ps           75.9 ps
pins over the slew limit, SS    1                 62
pins over the slew limit, FF    22                90
IR drop VDD / VSS               3.96% / 3.61%     4.11% / 3.61%
DRC deck, LVS, routing          not run, pass     pass
gate-level simulation           passes            passes (20 of 20)
power                           338.0 mW          337.9 mW
============================== ================= =================

The slew misses all lie on one net: the round's electrical repair put
``load_slew20720`` (``BUFx24``) on 112 loads along the merge spine while that
net, being new, had no parasitics. The same fault, one round later. A probe on
this database with placement as the estimator's source and the SPEF read over
it gave the new net estimated wires, and ``repair_design`` took the worst pin
from 426 ps to 85 ps. A full ``estimate_parasitics`` in its place stopped the
repairs with ``EST-0104`` once the clock edits had run. Both ECO rounds now set
that source (commit 49dc296); no full run has used it yet.

The VDD drop sits in the last row of cells under ``u_slice5``. That row's top
rail (y = 28.89 um) has no via to M5 between two channels, because the core's
M5 straps stop at the slices' grid halo of 1 um, 1.1 um below the slice; the
rail runs 37 um on M1 and M2 alone. The halo is 0.3 um since commit 20ac0a8,
and a power grid built with it reaches that rail with a via stack at every
strap. The top has not been rebuilt with it.

Flat timing (``make flat_timing``) with this run's SPEFs::

    ok   clk_core func slow: insertion at the slices 652.6 ps mean (42808 registers, 612.4 to 733.1), at the top 652.1 ps mean (4422 registers, 517.4 to 698.7), 0.5 ps apart (at most 47.2)
    ok   setup func slow: WNS 3.0 ps, TNS 0.0 ps
    ok   hold func slow: WNS 5.4 ps
    ok   clk_core func fast: insertion at the slices 408.8 ps mean (42808 registers, 374.6 to 473.6), at the top 404.8 ps mean (4422 registers, 326.4 to 433.1), 4.0 ps apart (at most 47.2)
    FAIL hold func fast: WNS -4.5 ps

The flat hold miss runs from ``u_slice4/u_best.win_score[35]`` to
``u_merge.spine[4].score_q[35]``. In sign-off, which times the slice by its
Liberty view, the same path is the worst hold path at TT, with +10.9 ps. Mode ``shift`` gives the
same figures. The four-state check passed on the routed netlists of this run.
The scan shift check was not run on it.

A full run from the floorplan with commit 20ac0a8's grid and port-register
changes (``top-grt-3``) reached global route with no overflow and setup at
-62.2 ps at SS, against -14.3 ps in ``top-route-2``. The worst paths cross the
merge tree on long wires (131 ps on one ``OR2x2`` input). Detailed routing had
started and was stopped, since timing was far from met.

top-route-5: the second round with placement as the estimator's source
----------------------------------------------------------------------

The second ECO round of commit 49dc296, with placement as the estimator's
source under the SPEF, ran again on the ECO database of ``top-route-3`` with
the slice views of ``slice-route-4``, in a copy of the build folder. It routed
with no violation, and the final stage made 54 flavour swaps (setup +3.2 ps,
hold -6.2 ps in the flow's own timing). Sign-off ran its timing group alone
(``--only timing``), so this is no sign-off::

    SIGNOFF FAIL stereo_engine (not signed off): 5 passed; failed: clocks; open: slack, electrical; not run: ...

``clocks`` failed only because its pending row has nothing under it any more:
the clock pin of ``u_framing.column_index[6]`` is now under 60 ps at TT (55.1
ps at SS in the flow's report).

============================== ================= =================
item (sign-off timing)          top-route-4       top-route-5
============================== ================= =================
setup, SS                       +3.0 ps           +3.2 ps
hold, FF                        -7.7 ps (31)      -6.6 ps (31)
clock-pin slew, TT              75.9 ps           passes
pins over the slew limit        62 SS, 90 FF      34 SS, 68 FF
worst slew, SS / FF             383.7 / 429.6 ps  330.5 / 379.4 ps
============================== ================= =================

The slew misses shrank but stayed, on the same long high-fanout nets. The
repair left them under 256 ps by its own estimate (a 20% margin), so the
placement estimate of these nets lies further under their extraction than
that margin; the estimate was not compared with the extraction net by net. The hold misses are the port input registers, as
before. DRC, LVS, IR drop and the simulations were not run on this database.

top-grt-4: layer assignment and the second round at global route
-----------------------------------------------------------------

The placement of ``top-grt-3`` (commit 20ac0a8, slice views of
``slice-route-4``) is what the committed scripts give up to the clock tree, so
global route was tried again from its CTS database, in copies of the build
folder. In ``top-grt-3`` the repair of each round reached -5 ps on the estimate,
and the reroute after it put the spine nets back on the lower layers: one net
from ``u_merge.tree2[0].best[45]`` to the comparator 130 um away cost 78 ps of
wire on M2 and M3, where ``top-route-3`` had 23 ps on the same span. The clock
derates add about 25 ps on these paths after the reconvergence credit.

Five trials, each changing one thing against the one before, all without
overflow (usage 4.4%, M7 at 0.2%):

======= =================================================== ================= ================= =================
trial   change                                              unrepaired        round 1           global route
======= =================================================== ================= ================= =================
grt-3   default layers, full reroute in round 2             -66.1 / -10.7     -54.2 / -18.3     -62.2 / -15.1
a       ``-resistance_aware``, slack on ideal clocks        -69.3 / +3.6      -10.2 / +7.9      -41.7 / +5.8
b       as a, no hold repair in round 2                     -69.3 / +3.6      -10.2 / +7.9      -38.0 / +6.4
c       as a, slack read on the built tree                  -34.3 / +3.6      -9.9 / +7.4       -50.8 / +5.0
d       as c, one round                                     -34.3 / +3.6      -9.9 / +7.4       -9.9 / +7.4
e       as c, incremental second round                      -34.3 / +3.6      -9.9 / +7.4       +1.7 / +8.6
======= =================================================== ================= ================= =================

Figures are setup at SS / hold at FF in ps, from the flow's stage reports on
global-route parasitics. The full reroute of the second round, which the top
had used since the incremental router stopped there with GRT-0229, lost 30 to
41 ps each time, because it assigned the layers afresh. The incremental second
round ran without that error here. Trial e runs the commands of
``flow/global_route.tcl`` at commit ec45c68, and its database went on to detailed routing
(``top-route-6``). Trials a to d were stopped at global route.

top-route-6: the full run of commit ec45c68
-------------------------------------------

Trial e of ``top-grt-4`` went on through detailed routing, both ECO rounds and
the final stage, with the slice of ``slice-route-4``. Every stage ran from the
committed scripts of ec45c68 in a copy of the build folder, which then became
``build/stereo_engine``. The flow's own reports:

================== ============ ============ ===========
stage              setup, SS    TNS          hold, FF
================== ============ ============ ===========
global route       +1.7 ps      0            +8.6 ps
detailed route     -55.5 ps     -2,889.6 ps  -8.8 ps
ECO round 1        -39.2 ps     -2,124.6 ps  -23.8 ps
ECO round 2        -20.0 ps     -426.5 ps    -4.6 ps
final              -20.0 ps     -424.4 ps    -7.4 ps
================== ============ ============ ===========

Extraction after detailed routing took 57 ps from the global-route estimate,
against 28 ps in ``top-route-3``. Each ECO round repaired setup to its new
30 ps margin on the extraction (the first round reached +30.0 ps), and the full
reroute that follows took it back to -39.2 ps. The worst path is the same at
every stage, from ``u_merge.spine[6].index_q[2]`` to ``u_merge.tree1[3].best``:
the winner index drives the lane shift through a net of 69 loads (one
``BUFx24`` that the repair put there), and the first level's compare and
select follow the shift. The final stage found only 27 flavour swaps before
the worst path had no LVT stage left.

The full sign-off run (``--record``) ends in::

    SIGNOFF OPEN stereo_engine (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.019967 ns (at least 0), u_merge.spine[6].index_q[2]$_DFF_P_/QN to u_merge.tree1[3].best[106]$_DFF_P_/D; 53 of 9521 endpoints miss, by 0.4244 ns in all
    fail hold/func/FF: -0.007086 ns (at least 0), pix_left_new[2] to u_framing.left_new_pin[2]$_SDFF_PN0_/D; 16 of 9516 endpoints miss, by 0.0303 ns in all
    fail slew/func/FF: 36 pins over; worst _42141_/A2 0.3528 ns (at most 0.32), _42338_/A1 0.3528 ns (at most 0.32)
    fail drop/VDD: 2.999 % (at most 2), 21 mV at u_slice2 (218.389, 83.367)
    fail drop/VSS: 3.6136 % (at most 2), 25.3 mV at u_slice2 (218.337, 83.483)

============================== ================= =================
item (sign-off)                 top-route-4       top-route-6
============================== ================= =================
setup, SS                       +3.0 ps           -20.0 ps (53)
hold, FF                        -7.7 ps (31)      -7.1 ps (16)
clocks (skew, clock-pin slew)   open              passes
pins over the slew limit        62 SS, 90 FF      0 SS, 6 TT, 36 FF
static drop VDD / VSS           4.11% / 3.61%     3.00% / 3.61%
power                           337.9 mW          337.7 mW
DRC, LVS, routing               pass              pass
============================== ================= =================

The VDD drop is no longer in the top's grid. Its worst node is the point at
u_slice2 on which sign-off puts the slice's whole current, the same point as on
VSS, so VDD joins VSS as a pending row with reason 'tool:'. The slew misses sit
on the index net of the worst setup path; the estimate with M2's resistance did
not keep the repair from driving 69 loads with one buffer. The hold misses are
the port input registers again: the first ECO round moved 37 groups of port
registers to new leaves, and the framing pins ended about 13 ps late at FF,
where no pin on their paths has the 25 ps of setup slack that a delay cell
needs.

The project's own checks on this run: the four-state check passes; the drop
check with the slices' current spread along their straps reads 0.88% VDD and
0.92% VSS (``make ir_spread``); flat timing puts the slices 0.3 ps (SS) and
2.0 ps (FF) from the top's registers, fails setup as sign-off does and fails
hold by 9.5 ps at FF, on the same port input registers and on one path from
``u_slice4``; the floorplan check passes but for the two ``clk_core`` chains
of 2,207 flops; utilization (73.7% at the floorplan), SLVT share (2.0%) and
channels (11.976 um) pass. The scan shift check passes on the routed
netlists (``make LEVEL=stereo_engine check_scan_shift``)::

    ok   chain 32 clk_core: 2207 flops, flushed in 2207 shifts
    ok   chain 33 clk_core: 2207 flops, flushed in 2207 shifts
    ok   chain 34 cfg_clk: 110 flops, flushed in 110 shifts
    35 chains, 47332 flops, 2407 shift cycles, 1619 s
    scan shift check: PASS

top-grt-5: registered winner scores in the merge tree
------------------------------------------------------

The first merge level now compares each winner's own score from a register at
the spine, loaded from the record by the winner's lane as the record arrives
(``rtl/engine_merge.v``; the change and its reason are listed under RTL freeze
in ``doc/verification.rst``). With the scripts of ec45c68 the top went from
synthesis to global route in a copy of the build folder:

====================== ============ ============
stage                  setup, SS    hold, FF
====================== ============ ============
after the clock tree   -31.5 ps     -7.7 ps
global route           +3.4 ps      -1.9 ps
====================== ============ ============

No merge path is among the worst at global route any more. The worst are the
port input registers (+3.4 ps), the subpixel and confidence stages (+5.1 and
+5.4 ps) and, in the clock-tree stage, the reset path to ``pix_ready`` (-31.5
ps, a 330 ps budget over 270 um from the reset pin), which the repair at global
route closed. Routing usage is 4.8%, with no overflow. Detailed routing was
started and then stopped, to free memory for the scan shift check of
``top-route-6``.

top-route-7: top-grt-5 routed, with the second ECO round regrouping port registers
----------------------------------------------------------------------------------

``top-grt-5`` (the registered winner scores) went on from its global route
through detailed routing, both ECO rounds and the final stage, in a copy of
the build folder. The ECO rounds are those of commit 51c8eac (the second round
groups port registers again on its extraction, and leaves that lose every
register are removed); the flow constraints are still those of e429176, so
this run has neither the fanout bound nor the crossing hold margin. The flow's
own reports:

================== ============ ============
stage              setup, SS    hold, FF
================== ============ ============
global route       +3.4 ps      -1.9 ps
detailed route     +2.9 ps      -27.5 ps
ECO round 1        -6.3 ps      -14.4 ps
final              +3.5 ps      -3.7 ps
================== ============ ============

Extraction after detailed routing cost 0.5 ps against the global-route
estimate (57 ps in ``top-route-6``): no merge path is among the worst. The
first round moved 55 groups of port registers and removed 37 clock buffers and
delay cells that then drove nothing; the second moved 18 groups and removed 46.
The final stage needed one flavour swap.

Sign-off ran on the final database with ``--only slack,electrical,clocks``
(its own output folder)::

    fail hold/func/FF: -0.003717 ns (at least 0), u_slice7/win_score[154] to u_merge.spine[7].score_q[154]$_DFF_P_/D; 25 of 9854 endpoints miss, by 0.0351 ns in all
    fail slew/func/SS: 1 pins over; worst _28038_/Y 0.325 ns (at most 0.32)
    fail slew/func/TT: 78.229 ps (at most 60), u_confidence.u_rsqrt.normal[0]$_DFF_P_/CLK; 1 of 4708 pins over
    pass setup/func/SS: 0.003907 ns (at least 0), pix_right_new[6] to u_framing.right_new_pin[6]$_SDFF_PN0_/D
    pass port_skew/func/SS/clk_core: 0.017709 ns (at most 0.04715), u_framing.valid_pin$_SDFF_PN0_/CLK at 0.6359, mean 0.6536

Setup is met at sign-off for the first time since ``top-route-4``, and port
registers lie within 17.7 ps of the mean (39.4 ps in ``top-route-6``). The
worst setup path is now a west input register (pix_right_new[6]), whose input
has 330 ps outside the top and whose hold needs delay cells, so the two checks
leave a window of a few ps on those paths. Hold misses by 3.7 ps on 25 paths
from ``u_slice7`` to the spine registers, which the crossing hold margin of
51c8eac covers. Slew: one pin, the output of an ``INVx1`` that drives
``bc_column[26]`` to ``u_slice4`` and ``u_slice5``. The clock-pin slew of
``u_confidence.u_rsqrt.normal[0]`` (78.2 ps at TT) is new: the register hangs
on a trunk net of five sinks over 124 um behind a ``BUFx16f`` that the tree's
wire repair placed. The second round did not split that net; why the round's
extraction kept it under the split's 55 ps bound was not examined.

After ``top-route-8`` failed, the flow constraints went back to those of this
run (commit 8b70ffb), so that the repository builds it, and the full sign-off
run with ``--record`` ran on it in ``build/stereo_engine``::

    SIGNOFF FAIL stereo_engine (not signed off): 24 passed; failed: slack, clocks, levels; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/setup/*: nothing fails under the pending row stereo_engine:slack:setup/*: remove the row
    fail levels stereo_slice: build/signoff/stereo_slice/report.json says PASS, but changed since: rtl/engine_merge.v
    fail drop/VDD: 2.9991 % (at most 2), 21 mV at u_slice2 (218.389, 83.367)
    fail drop/VSS: 3.6141 % (at most 2), 25.3 mV at u_slice2 (218.337, 83.483)

The slack, electrical and clock items are those of the partial run above. DRC
(the kit's deck), LVS, routing, grid, power (337.9 mW), placement,
gate-level simulation, crossings and sdc pass. The setup row and the slice's
stale report fail on their own: the row was written for ``top-route-6``, and
the slice's sign-off report predates the merge change in ``rtl/``, which the
slice does not use. The drop rows with reason 'tool:' read the same figures as
in ``top-route-6`` on signoff 1.6d. The slice's sign-off then ran again on
``slice-route-4`` at commit b978aa4 (SIGNOFF PASS, 28 checks), and the top's
``--only levels`` run in its own folder passes.

============================== ================= =================
item (sign-off)                 top-route-6       top-route-7
============================== ================= =================
setup, SS                       -20.0 ps (53)     +3.9 ps
hold, FF                        -7.1 ps (16)      -3.7 ps (25)
port-register skew, SS          39.4 ps           17.7 ps
clock-pin slew, TT              passes            78.2 ps (1 pin)
pins over the slew limit        0 SS, 6 TT, 36 FF 1 SS
static drop VDD / VSS           3.00% / 3.61%     3.00% / 3.61%
power                           337.7 mW          337.9 mW
DRC, LVS, routing               pass              pass
============================== ================= =================

The project's own checks on this run: the four-state check passes; the drop
check with the slices' current spread along their straps reads 0.85% VDD and
0.89% VSS; utilization (73.8% at the floorplan), SLVT share (1.4%) and
channels (11.976 um) pass; the floorplan check passes but for the two
``clk_core`` chains, now of 2,291 flops. Flat timing puts the slices 15.5 ps
(SS) and 8.3 ps (FF) from the top's registers and fails setup at SS by
16.2 ps on three paths from ``u_result.line_kept[3]`` into ``u_slice7``'s
reset, through ten hold buffers at the top and a 175 ps stage inside the
slice (``u_slice7/hold6607``), which sign-off passes through the slice's
view, and hold by 11.1 ps at FF on the winner paths from ``u_slice7``. The
scan shift check passes on the routed netlists::

    ok   chain 32 clk_core: 2291 flops, flushed in 2291 shifts
    ok   chain 33 clk_core: 2291 flops, flushed in 2291 shifts
    ok   chain 34 cfg_clk: 110 flops, flushed in 110 shifts
    35 chains, 47500 flops, 2491 shift cycles, 755 s
    scan shift check: PASS

revb-grt-1: revision B fits with the higher repair cap
------------------------------------------------------

Revision B on the scripts of ba0b081, from synthesis to global route, at four
threads beside the base's runs. Its slices alone cover 76.5% of its core, and
placement ended at 78.7% (``revb-cts-2`` stopped there on the 75% cap). With
its cap at 85% the clock-tree stage repaired setup to -25.4 ps and hold to
-12.2 ps, and global route reached:

====================== ============ ============ ============
stage                  setup, SS    hold, FF     utilization
====================== ============ ============ ============
after the clock tree   -25.4 ps     -12.2 ps     79.1%
global route           -9.8 ps      +7.9 ps      79.1%
====================== ============ ============ ============

No overflow, with 5.8% of the routing resources used. The one endpoint under
zero is the west input register ``u_framing.valid_pin``, whose clock arrives
213 ps before the port delays' reference at SS, which the ECO stage's
port-register grouping moves
(it did so in ``top-route-7``). The revision check passes on the placed
databases of this run and of the base's ``top-route-8``. Detailed routing was
started and then stopped to leave the cores to the base's last ECO round.

top-route-8: fanout bound and crossing hold margin (failed)
-----------------------------------------------------------

Commit 51c8eac added two repair rules to the top's flow constraints: nets kept
to 32 loads (after ``top-route-6``'s slew misses on nets of 53 to 83 loads), and
16 ps of hold uncertainty, not 8, at the slices' clock pins and at the spine
registers that take slice outputs (flat timing had read those paths up to 8 ps
worse than the slice views). The top was built from its floorplan on that
commit in a copy of the build folder:

================== ============ ============ ========
stage              setup, SS    hold, FF     cells
================== ============ ============ ========
global route       -32.9 ps     +14.2 ps     38,934
detailed route     -24.9 ps     +3.1 ps      38,934
ECO round 1        +10.8 ps     -78.7 ps     40,151
final              +3.6 ps      -46.6 ps     42,672
================== ============ ============ ========

The top had 1,928 more cells at global route than ``top-grt-5`` (37,006), on
the same RTL. After the first round's
reroute, 1,155 endpoints missed hold (worst ``u_framing.next_column[4]`` to
``u_framing.column_index[4]``, -78.7 ps); the second round inserted 828 hold
buffers and stopped short of its margin (RSZ-0064). After its reroute the final
stage read -46.6 ps, on ``u_framing.column_right_new[3]`` and on paths from
``scan_in`` to the slices that carry no hold buffer at all (``scan_in[5]`` to
``u_slice1``, -44.8 ps). Detailed routing of the second round ended after 64
iterations with three spacing markers on M3 against ``u_slice0``'s edge. The
cause of the lost hold buffers was not established. The full sign-off run was
started and stopped once the flow's figures were read; the constraints went
back to e429176's (commit 8b70ffb), which built ``top-route-7``.

top-route-9: a third ECO stage on the routed database
-----------------------------------------------------

``top-route-7``'s second-round database (``eco_hold.odb``) went through the new
third ECO stage (``flow/eco_fix.tcl``, one pass, as commit b8dcff3 has it) and
the final stage, both at six threads beside revision B's runs. The stage repairs on
the extraction of the second round's routed result, locks every cell that it
does not add or resize, and routes again only the nets whose pins change::

    eco_fix: clk_core: 1 registers on trunk net net7071 (84.1 ps of slew at SS) on a buffer of their own
    [INFO RSZ-0039] Resized 1 instances.
    eco_fix: 1 surplus hold buffers removed: hold7335
    eco_fix: 660 delay cells added; 0 endpoints left:
    eco_fix: 662 cells new, resized or moved; 1224 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing of the 1,224 nets among the kept wires took 36.6 minutes
(2,622 markers after the first iteration, none after the last). A first try
of the stage, with 6 ps of hold margin on every path, routed 354 nets and was
stopped after two iterations to take the wider margin on slice outputs.

================== ============ ============
stage (flow)       setup, SS    hold, FF
================== ============ ============
second round       +3.0 ps      -3.7 ps
third stage, placed +2.7 ps     +6.4 ps
final              +4.8 ps      +5.8 ps
================== ============ ============

The full sign-off run (``signoff run signoff/stereo_engine.toml -j 7
--record``)::

    SIGNOFF FAIL stereo_engine (not signed off): 25 passed; failed: slack, clocks, electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/hold/*: nothing fails under the pending row stereo_engine:slack:hold/*: remove the row
    fail pending/slew/*: nothing fails under the pending row stereo_engine:clocks:slew/*: remove the row
    fail pending/slew/*: nothing fails under the pending row stereo_engine:electrical:slew/*: remove the row
    pass setup/func/SS: 0.003957 ns (at least 0), pix_left_new[7] to u_framing.left_new_pin[7]$_SDFF_PN0_/D
    pass hold/func/FF: 0.005803 ns (at least 0), u_slice7/win_score[126] to u_merge.spine[7].score_q[126]$_DFF_P_/D
    pass slew/func/TT: 37.122 ps (at most 60), u_confidence.square_low[1]$_DFF_P_/CLK; 0 of 4708 pins over
    pass slew/func/SS: 0 pins over; worst _28040_/Y 0.3179 ns (at most 0.32)
    pass port_skew/func/SS/clk_core: 0.016213 ns (at most 0.04715), u_framing.valid_pin$_SDFF_PN0_/CLK at 0.6379, mean 0.6541
    fail drop/VDD: 2.9991 % (at most 2), 21 mV at u_slice2 (218.389, 83.367) [open: tool: ...]
    fail drop/VSS: 3.6141 % (at most 2), 25.3 mV at u_slice2 (218.337, 83.483) [open: tool: ...]

Every item of slack, clocks and electrical passes; those three checks fail
only on the pending rows of ``top-route-7``'s misses, which nothing fails
under any more and which were then taken out of ``signoff/pending``. The
checks were not run again without them. DRC (the kit's deck, 258 rules), LVS,
routing, grid, power (338.0 mW), placement, gate-level simulation, crossings,
sdc, levels and the function checks pass. The drop rows with reason 'tool:'
read as before (tried again on signoff 1.6d). Hold at TT is +10.0 ps and at SS
+8.1 ps.

The project's own checks on this run: the four-state check passes; the
floorplan check passes but for the two 2,291-flop ``clk_core`` chains. Flat
timing (both netlists and SPEFs) passes setup (+1.8 ps at SS, the slices 16.3 ps
from the top's registers at SS and 9.0 ps at FF) and hold at SS (+8.1 ps), and
fails hold at FF by 1.6 ps on three paths from ``u_slice7``'s winner outputs to
the spine (worst ``u_slice7/u_best.win_score[126]`` to
``u_merge.spine[7].score_q[126]``), which sign-off reads at +5.8 ps through the
slice's view. The pass had left that path at 14 ps of hold slack or more on its
estimated wires; routed, it came out at 5.8 ps. The scan shift check, the drop
spread and the metrics were not run on this run.

revb-route-1: revision B routed
-------------------------------

Revision B was built again from its floorplan on commit c144ed9's flow (with
the flow constraints of e429176 that 8b70ffb restored, which ``revb-grt-1``
predates), at eight threads,
in a copy of the build folder, with ``top-route-7``'s synthesized netlist (the
synthesis stage does not depend on the revision). The flow's own reports:

====================== ============ ============ ============
stage                  setup, SS    hold, FF     utilization
====================== ============ ============ ============
global route           -14.9 ps     +15.1 ps     79.1%
ECO round 1 (before)   -20.6 ps     -31.4 ps     79.1%
ECO round 2 (before)   +18.7 ps     -60.8 ps     79.1%
====================== ============ ============ ============

Global route had no overflow; detailed routing took 33.7 minutes and ended
with no violation, as did both ECO rounds' reroutes (the first round changed
1,346 cells). The third ECO stage's first pass (b8dcff3) added 585 delay cells and
stopped in detailed routing at the start of its third iteration::

    [ERROR DRT-1231] Pin u_subpixel.curvature_up_1\[16\]$_DFF_P_/D does not have access point

A second attempt (c98e425), with that pin's net routed again too, stopped before routing
because the retry looked the instance up by its unescaped name (fixed in the
commit after this record's). A final stage run straight from the second round's
database, outside the Makefile's chain, read setup +5.1 ps and hold -151.0 ps
(``u_framing.next_column[2]`` to ``u_framing.column_index[2]``, where the
second round had moved port registers onto new leaves with five and six delay
cells and then left 15 endpoints short of its margin), so revision B needs the
third stage and was not signed off.
