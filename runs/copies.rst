Register copies: clean-3, top-route-17, revb-route-9
====================================================

The build machine was replaced again, with its build folder, so the slice was
built again from the committed files (``clean-3``), and both tops were laid
out from synthesis on the RTL whose broadcast copies are kept (commits
067a121 and 47dfbd1): the base as ``top-route-17`` and revision B as
``revb-route-9``.

Slice (clean-3)
---------------

``make LEVEL=stereo_slice THREADS=12 views`` (commit 289727f's checkout, the
slice's RTL and scripts as in ``clean-2``) took 87 minutes and gave the
figures of ``slice-route-4`` again::

    final.log: setup_wns_ps 3.1
    final.log: hold_wns_ps 6.5

Its global placement, run again after ``flow/place.tcl`` gained the top's
copy placement (which the slice has no setting for), gave the same database
(md5 6a618bec16f1, as in ``clean-2``) and the same chain report (md5
5a8fc02d5c7b). That run rewrote the chain report after the routed netlist,
so the scan shift check stopped on their dates; the report's date was set
back to that of the placed database, and the check then ran in full.

``signoff run signoff/stereo_slice.toml -j 1 --record`` (beside both tops'
routing) gave::

    SIGNOFF PASS stereo_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... power_mw=40.843 ... setup_slack_ns=0.003133 hold_slack_ns=0.006501 ...

and left ``runs/signoff.csv`` unchanged. The floorplan check at final, the
metrics check and the scan shift check pass::

    ok   4 chains on clk_core
    floorplan check: pass
    ok   utilization 54.4% at the floorplan, 10957 of 20150 um2 (53 to 56%)
    ok   SLVT 2.9% of 44196 cells at final (at most 25%)
    4 chains, 5351 flops, 1538 shift cycles, 411 s
    scan shift check: PASS

Synthesis of the top
--------------------

``flow/check_copies.py`` on the top synthesized at df2b632 (the RTL without
``keep``)::

         u_slice0.bc_valid <- _28343_ <- u_result.line_kept[3]$_SDFF_PN0_
         ... (u_slice1 to u_slice7 the same)
    FAIL bc_valid: slices 0 and 2 of different pairs share the driver u_result.line_kept[3]$_SDFF_PN0_
         u_slice0.rst_n <- _28330_ <- u_broadcast.copy[0].reset_n$_DFF_P_
         ... (u_slice1 to u_slice7 the same)
    FAIL rst_n: slices 0 and 2 of different pairs share the driver u_broadcast.copy[0].reset_n$_DFF_P_
    copies check: FAIL

(12 FAIL lines in all, one for each two pairs and pin). With ``keep`` on the
copies' registers (067a121)::

         u_slice0.bc_valid <- _28758_ <- u_broadcast.copy[0].valid$_DFF_P_
         u_slice2.bc_valid <- _28766_ <- u_broadcast.copy[1].valid$_DFF_P_
         u_slice4.bc_valid <- _28773_ <- u_broadcast.copy[2].valid$_DFF_P_
         u_slice6.bc_valid <- _28783_ <- u_broadcast.copy[3].valid$_DFF_P_
    ok   bc_valid: four pairs, four registers
    ok   rst_n: four pairs, four registers
    copies check: PASS

The synthesized top has 28,664 cells by Yosys's count against 28,294 and
4,715 flops against 4,708 (three more ``valid``, three more ``reset_n`` and
``u_result.line_kept[3]`` of its own); the rest of the difference is ABC's
mapping of the changed netlist. The slice's synthesized netlist is byte for
byte the same.

Placement of the copies
-----------------------

In a first placement of the kept copies (base and revision B at commit
067a121's flow, stopped at global route), global placement put each copy
between the shared stage and its slices, not under its pair: revision B's
copy 3 (slices 6 and 7, ``bc_valid`` pins at x 538.7 and 626.0 um) at x 432
to 461 um, under ``u_slice5``, and the base's copy 0 (pins at x 14.5 and
101.9 um) at x 171 to 180 um, east of ``u_slice1``. From commit 47dfbd1 the
top's placement moves each copy under its pair after global placement::

    pair copies: u_broadcast.copy[0], 30 cells under x 53.6 um
    pair copies: u_broadcast.copy[1], 30 cells under x 228.9 um
    pair copies: u_broadcast.copy[2], 30 cells under x 403.7 um
    pair copies: u_broadcast.copy[3], 30 cells under x 578.4 um
    pair copies: 257 cells moved          (revision B: 263)

After detailed placement the copies' ``valid`` and ``reset_n`` flops stand at
x 40.8 and 58.4 um (copy 0, slices at 6.0 to 168.7 um), 232.9 and 233.2 um
(copy 1, 180.7 to 343.5 um), 407.6 and 407.9 um (copy 2, 355.4 to 518.2 um)
and 582.3 and 582.6 um (copy 3, 530.2 to 692.9 um), 1.5 to 2 um below the
slices, in both revisions.

Tops
----

Both tops ran from synthesis at commit 47dfbd1's flow, the base at eight
threads and revision B at six, side by side (``make LEVEL=stereo_engine
THREADS=8 final`` and ``VARIANT=revb THREADS=6``). Global placement's rule
for failing output paths moved the ``pix_ready`` register to its pin in both
(base 275.2 um at -25.6 ps, revision B 272.2 um at -12.3 ps). Flow figures
(ps, the worst of both corners: setup binds at SS, hold at FF or SS):

================ ======================= =======================
stage            base (top-route-17)     revision B (revb-route-9)
================ ======================= =======================
detailed place   setup +1.9, hold -33.6  setup +3.1, hold -33.7
clock tree       setup -85.8, hold -1.9  setup -82.7, hold -12.2
global route     setup -44.1, hold +12.8 setup +5.8, hold -5.5
first ECO round  setup -44.0, hold -37.4 setup -24.9, hold -76.6
second round     setup +3.5, hold -37.2  setup -42.4, hold -45.8
================ ======================= =======================

(The ECO rows are the rounds' figures before their repairs, on the routed
and extracted database.)

The base's one setup endpoint at global route is the west input register
``u_framing.valid_pin`` (-44.1 ps, TNS -44.1 ps): at SS its clock arrives at
432.9 ps against the 682.2 ps from which its input's external delay counts.
The west input registers' clock gate is the one that the ECO rounds' gate
feeds serve (``runs/top-route.rst``).

On the placed netlists (``detail_place``) of both tops, with the slice's
placed netlist inside, the copies check passes (four pairs, four registers,
for ``bc_valid`` and ``rst_n``), and the four-state check passes::

    make NETLIST_STAGE=detail_place check_xstate                 (and VARIANT=revb)
    8 columns taken, pix_ready high in 75 cycles, res_valid in 8, unknown outputs seen 0 times
    x-state check: PASS

Detailed routing took 57 minutes on the base (eight threads) and 63 minutes
on revision B (six threads), each ending with no router violation. The base's
first ECO round fed 12 clock gates through 11 chains of repeaters, among them
the four copies' gates, whose 27 registers each drive slice pins and so count
as port registers.

Revision B's first round fed 10 gates through 9 chains. Both first rounds
routed every wire again with no router violation left (base 53 minutes).
Before revision B's second round its setup misses (20 endpoints, TNS
-343.9 ps) run from ``u_merge.spine[5].best_q[1]`` through the merge tree's
select net (93 loads behind one ``BUFx10``) into ``u_merge.tree1[2].best``,
where one ``OA211x2`` after the select net takes 212 ps; the later ECO stages
repair setup on the routed database.

Second rounds: the base routed every wire again in 61 minutes with no router
violation; revision B's ended with 2 (the third stage routes again). Neither round added a delay cell at the
end (one endpoint left in each, ``u_framing.valid_pin``). The third stage's
first pass (``eco_fix``), on the second rounds' extraction (ps, the worst of
both corners; revision B's hold figure before the pass is at SS):

================ ======================= =======================
                 base                    revision B
================ ======================= =======================
before           setup +17.0, hold -24.7 setup -14.3, hold -42.8
repaired, placed setup -7.6, hold +6.0   setup -38.2, hold -18.0
================ ======================= =======================

Neither pass removed a surplus hold buffer on a path into a slice. The base's
pass added 255 delay cells and left no endpoint short; revision B's added
1,000, the most that its loop allows, and left none listed. The base's
incremental routing stopped on ``[ERROR DRT-1231] Pin
u_subpixel.curvature_step_3\[14\]$_DFF_P_/D does not have access point``
(first attempt at 612 violations), the known stop on a scan flop's input
(``doc/verification.rst``, Known weaknesses), so the pass was routing every
signal net again when the session ended (its first attempt had 496 nets to
route again); revision B's pass was routing its 1,846 changed nets. Neither top has reached GDS.
