Register copies: clean-3, top-route-17, top-route-18, revb-route-9
==================================================================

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

Both tops to GDS and sign-off: top-route-17, top-route-18, revb-route-9
-----------------------------------------------------------------------

Revision B
~~~~~~~~~~

Both ECO rounds of ``revb-route-9`` route every wire again, and they left
every slice early: on the second round's extraction the registers' mean stood
at 396.0 ps at FF and 743.3 ps at SS, and the slices 31 to 56 ps early at FF
and 65 to 125 ps at SS, so the paths from the slices' outputs into the merge
spine missed hold by up to 42.8 ps. The stage ``eco_clock`` (commit 4233f05)
was written for that and run from ``eco_hold``: it added 6, 6, 6, 6, 4, 4, 3
and 4 delay cells ahead of the buffers of ``u_slice0`` to ``u_slice7``, which
left the slices within 15 ps (SS) and 7.3 ps (FF) of the mean on the placement
estimate. Its first attempt stopped after 22 minutes on ``[ERROR DRT-1231] Pin
u_subpixel.h_4\[13\]$_DFF_P_/SI does not have access point``, 40 um from the
nearest new cell; commit 396b77f then gave the stage the second attempt that
routes every signal net again and keeps the clock wires that it did not
change. That attempt was started by hand with the Makefile's command, after
the stage's hash had been written by ``make``; the first attempt repeats at
six threads, so this is the recipe's course. It ended with no router
violation. The rest ran from ``make LEVEL=stereo_engine VARIANT=revb
THREADS=6 final`` at commit 396b77f. Flow figures (ps, the worst of both
corners):

================ =========================== ================================
stage            before its edits            after them, on estimated wires
================ =========================== ================================
``eco_clock``    setup -14.3, hold -42.8     setup -14.3, hold -9.2
``eco_fix``      setup +2.8, hold -10.0      setup +7.6, hold +3.3
``eco_fix2``     setup +1.3, hold -0.1       setup +8.9, hold -0.1
``eco_slew``     setup -5.7, hold +0.7       no change
``final``        setup +7.7, hold +0.7       setup +5.3, hold +2.8
                 (after 2 flavour swaps)     (after 2 swaps for hold)
================ =========================== ================================

``eco_fix`` added 147 delay cells and routed 300 nets again, ``eco_fix2`` one
delay cell on 4 nets, each on its first attempt with no router violation left;
both left ``u_framing.valid_pin`` short, with no pin of 21 ps of setup slack
on its path. ``eco_slew`` changed nothing, and ``eco_route`` found no violation
to route (its band checks 0 before and after). GDS was written at 11:45.

``signoff run signoff/stereo_engine.toml -D variant=revb -D suffix=-revb -j 8
--record`` (alone on the machine for its first half, then beside the base's
``eco_trunk``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.9997 % (at most 2), 21 mV at u_slice2 (218.389, 83.367) [open: tool: ...]
        fail drop/VSS: 3.6261 % (at most 2), 25.4 mV at u_slice7 (655.137, 83.483) [open: tool: ...]
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 4228 s
    SIGNOFF OPEN stereo_engine-revb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +5.6 ps at SS and hold +2.7 ps at FF, both at ``u_framing.valid_pin``
from ``pix_valid``; hold +7.9 ps at TT and +7.6 ps at SS; 338.7 mW; 393,120 um
of wire. The project's own scripts on it (``make VARIANT=revb ...``, four
threads)::

    copies check: PASS
    floorplan check: pass            (utilization 79.2%, SLVT 1.8%, 702.162 x 302.400 um, 35 chains)
    x-state check: PASS
    ok   utilization 78.6% at the floorplan; SLVT 1.8% of 39971 cells; channels 11.976 um
    flat timing, func and shift: setup +6.2 ps at SS, hold +7.6 ps at SS and +4.0 ps at FF;
        slices and top 0.5 ps apart at SS, 1.9 ps at FF (at most 47.2)
    ok   ir_spread VDD: 1.00% (7.0 mV, at most 2.0%) at gate_feed_19
    ok   ir_spread VSS: 1.03% (7.2 mV, at most 2.0%) at clkbuf_3_0_1_clk_core

Base
~~~~

``top-route-17``'s third stage ran at commit 396b77f's flow (eight threads).
``eco_fix``'s first attempt stopped on DRT-1231 at
``u_subpixel.curvature_step_3[14]``'s D pin, and its second attempt, every
signal net routed again, ended with no violation. ``eco_fix2``: before setup
+4.9, hold +3.9; no surplus hold buffer, 33 delay cells on 66 nets; placed
+4.9 and +6.2; routed with no violation. ``eco_route`` had nothing to route,
and ``final`` made no swap: setup +5.2 ps, hold +5.8 ps. Sign-off
(``signoff run signoff/stereo_engine.toml -j 8 --record``)::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 2 pins over; worst slice_clock_west/A 0.3455 ns (at most 0.32), clock_delay_310/A 0.3215 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst slice_clock_west/A 0.3301 ns (at most 0.32)
        fail slew/func/FF: 1 pins over; worst slice_clock_west/A 0.3225 ns (at most 0.32)
        (and the same three in mode shift)
    OPEN  ir           0 of 2 items passed   (drop/VDD 2.999%, drop/VSS 3.6139%, 'tool:')
    SIGNOFF FAIL stereo_engine (not signed off): 27 passed; failed: electrical; open: ir

with setup +5.9 ps and hold +5.8 ps, 338.7 mW and 389,010 um of wire.

Both pins are loads of ``slice_clock_root_net``, the net of the slices'
tree's ``BUFx12`` at the port, which runs to ``slice_clock_west`` 200 um west
and to the east branch's delay chain 150 um east. Probe sessions on the
extracted databases (scripts not kept in the repository) read 343.2 ps at
``slice_clock_west/A`` on ``eco_hold``'s extraction and 345.5 ps on
``eco_fix``'s, so the net came out of the rounds' reroutes that way, not out
of ``eco_fix``'s second attempt. Its extracted wire has 27 um of M3 up from
the root (884 ohm, which carries all 77 fF of the net) and 45 um of M2 on the
east half (1,344 ohm); the delay from the root's output to
``slice_clock_west``'s input was 115 ps at SS and 97 ps at FF, mostly wire,
while a delay cell adds about twice as much at SS as at FF. Repeaters or a
wider wire that mend the slew therefore move the slices' clock by tens of ps,
which delay cells can bring back at one corner only. Timed on the old wire
divided at the branch point (``flow/split_spef.py``), a ``BUFx12`` for the
west branch where the wire turns left the west input at 175 ps and the east
branch's at 213 ps, and moved the west slices by -7 ps at FF and -0.5 ps at
SS, since the new buffer's delay takes the place of the wire's; the east
slices, whose net loses half its load, moved by -30 ps at FF and -43 ps at
SS. With every wire estimated from placement instead
(``estimate_parasitics -placement``), the same split read both branches about
13 ps earlier, since those wires are not the routed ones.

``top-route-18`` is ``top-route-17`` from its ``eco_fix`` database on,
through the new stage ``eco_trunk`` (commit adaedd1, ``make
LEVEL=stereo_engine THREADS=8 final``). The stage found
``slice_clock_west/A`` at 345.5 ps (bound 288) and put 3 delay cells ahead
of the east branch's chain and 1 ahead of the new
``slice_clock_west_feed``, the counts that keep the worst predicted hold
slack of the slices' boundary paths highest (about 11.1 ps east, 13.6 ps
west, against 7.8 ps before at ``u_slice6``'s outputs at SS). It routed 6
nets again in 42 minutes with no violation on the first attempt. Its figure on
estimated wires after placement reads hold -65.3 ps, which the extraction
does not bear out (+4.0 ps below): the stage's estimated figure for the
nets that it changes is no guide. On its extraction the west input reads
187.8 ps and the east chain's first input 190.1 ps at SS; the west branch's
buffer output moved +19.4 ps at SS and +0.7 ps at FF (+19.0 and +2.2
predicted), the east buffer's input +4.5 ps and -9.2 ps (+15.4 and -1.0
predicted), the difference being the root net's new route.

================ =========================== ================================
stage            before its edits            after them, on estimated wires
================ =========================== ================================
``eco_trunk``    setup +4.9, hold +3.9       setup +4.9, hold -65.3
``eco_fix2``     setup +5.5, hold +4.0       setup +5.5, hold +6.2
``final``        setup +5.6, hold +6.1       no swap
================ =========================== ================================

``eco_fix2`` added 23 delay cells and routed 46 nets again on its first
attempt, with no violation; ``eco_route`` found none, and GDS was written at
17:23, 90 minutes after the stage started. Neither pass of either top removed
a surplus hold buffer, and that step is retired (commit e9b7bac; it runs at
commit adaedd1).

Its sign-off (``signoff run signoff/stereo_engine.toml -j 8 --record``,
alone on the machine but for the project's lighter checks)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.999 % (at most 2), 21 mV at u_slice2 (218.389, 83.367) [open: tool: ...]
        fail drop/VSS: 3.6139 % (at most 2), 25.3 mV at u_slice2 (218.337, 83.483) [open: tool: ...]
    PASS  routing      6 of 6 items passed
    SIGNOFF OPEN stereo_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.5 ps at SS (``pix_valid`` to ``u_framing.valid_pin``); hold +6.1 ps
at FF, +6.5 ps at TT and +6.3 ps at SS, on scan inputs of the merge spine;
338.7 mW; 388,995 um of wire. The project's own scripts on it::

    copies check: PASS               (bc_valid and rst_n: four pairs, four registers)
    floorplan check: pass            (utilization 74.5%, SLVT 1.7%, 746.982 x 302.400 um, 35 chains)
    x-state check: PASS
    ok   utilization 73.9% at the floorplan; SLVT 1.7% of 40140 cells; channels 11.976 um
    flat timing, func and shift: setup +0.7 ps at SS, hold +6.1 ps at FF;
    FAIL hold at SS: -0.2 ps, u_slice6/u_best.win_score[136] to u_merge.spine[6].score_q[136]
        (four hold buffers and one delay cell on it; sign-off, with the slice's view, +6.3 ps or more);
        slices and top 4.9 ps apart at SS, 15.9 ps at FF (at most 47.2)
    ok   ir_spread VDD: 1.06% (7.4 mV, at most 2.0%) at gate_feed_19
    ok   ir_spread VSS: 1.14% (7.9 mV, at most 2.0%) at clkbuf_3_0_1_clk_core

The flat hold miss is the known difference between the slice's timing view and
its netlist with wires at the slice's outputs (``doc/verification.rst``, Known
weaknesses), and stays open in ``signoff/pending``. The revision comparison of
``revb-route-9`` against ``top-route-18`` passes (same west, south and north
edges, east strip 6.00% of the base width, 213 signal ports, pins unchanged,
the same slice abstract and places).

The scan shift check passes on both (twelve threads, one at a time): 35
chains, 47,507 flops, 1,595 shift cycles, every chain flushed (687 s on
``top-route-18``, 629 s on ``revb-route-9``); the chains through the slices
hold 1,395 flops and the top's own 1,378, 1,379 and 110, in both tops.
