clean-2: make signoff's steps from a clean checkout
===================================================

The build machine was replaced, and its build folder went with it, so every
level was built again from commit 456eed3's checkout into an empty build
folder, with the steps of ``make signoff`` run one at a time: the slice to
its views, both tops side by side, then the sign-off runs and the project's
own checks. An earlier such run (started at commit 47a439a) did not end.

Slice
-----

``make LEVEL=stereo_slice THREADS=14 final views`` took 75 minutes (detailed
routing 16 minutes). Every figure that the flow prints came out as in
``slice-route-4``::

    eco_hold.log: setup_wns_ps -15.1
    eco_hold.log: hold_wns_ps 1.4
    eco_hold.log: eco_hold: 48 cells new, resized or moved
    final.log:    setup_wns_ps 3.1
    final.log:    hold_wns_ps 6.5
    clk_core fast registers 5351 early_mean_ps 155.1 late_mean_ps 178.0
    clk_core slow registers 5351 early_mean_ps 247.0 late_mean_ps 285.5

``signoff run signoff/stereo_slice.toml -j 2 --record`` (33 minutes, beside
the tops' placement) gave::

    SIGNOFF PASS stereo_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and wrote the same 15 figures to ``runs/signoff.csv`` as ``slice-route-4``
had (setup +3.1 ps, hold +6.5 ps, 40.843 mW, 227,858 um of wire), so the file
did not change. The project's floorplan check at final, metrics check and
scan shift check pass on it::

    ok   4 chains on clk_core
    floorplan check: pass
    ok   utilization 54.4% at the floorplan, 10957 of 20150 um2 (53 to 56%)
    ok   SLVT 2.9% of 44196 cells at final (at most 25%)
    4 chains, 5351 flops, 1538 shift cycles, 129 s
    scan shift check: PASS

Tops
----

Both tops ran from synthesis at seven threads each
(``make -j2 THREADS=7 top_base top_revb``). The base read the same figures
as ``top-route-11`` at global route (setup +5.0 ps, hold -49.6 ps after
repair). Revision B read setup -20.8 ps and hold +15.0 ps there, against
-11.2 and +8.8 ps in ``revb-route-4``.

Detailed routing took 61 minutes on the base and 59 on revision B, each with
no violation left. The base's first ECO round fed 10 clock gates through 8
chains of repeaters, as ``top-route-15``'s did, and revision B's fed 13 gates
through 8 chains (``revb-route-7``: 7 through 5). Flow figures (ps, setup at
SS, hold at FF):

====================== ===================== =====================
stage                  base                  revision B
====================== ===================== =====================
before the first round setup +3.8, hold -61.9 setup -12.4, hold +5.0
before the second      setup -8.0, hold -75.2 setup -31.5, hold -18.3
before the third stage setup -14.9, hold -74.3 setup -16.8, hold +0.2
third stage, placed    setup +5.0, hold +3.4  setup -16.8, hold +6.0
second pass, before    setup -8.8, hold +1.8  setup -15.6, hold +6.5
second pass, placed    setup -0.1, hold +1.8  setup -15.6, hold +6.5
====================== ===================== =====================

Revision B was stopped by hand in its slew-only pass (setup -15.6 ps, hold
+6.4 ps before it), since the final stage swaps cell flavours only and could
not take back the path's 500 um of wire; it reached no GDS.

The base's third stage read what ``top-route-15``'s had (269 delay cells,
one endpoint left, ``u_framing.valid_pin``); its second pass, where
``top-route-15``'s crashed, ran with the setup repair that removes no buffer
and was still routing when the session ended. The final stage, whose
flavour swaps took ``top-route-15`` from the second pass to +5.3 ps, had not
run.

Revision B's -16.8 ps is the ``pix_ready`` output path, which the third
stage's setup repair could not mend (``RSZ-0075 makeBufferedNet failed`` on
its buffers). Global placement put the ``ready`` register of
``u_framing``, which drives the port through one AND gate, in the channel
between ``u_slice3`` and ``u_slice4`` at (345.9, 183.3) um, about 500 um of
wire from its pin at (0.0, 27.3) um, so that four long-wire buffers take
257 ps of the path's 302 ps (a diagnostic script on the ``eco_hold``
database)::

    u_framing.ready$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   69.3  667.7 v
    place4139/Y (BUFx10_ASAP7_75t_SL)                    31.8  699.8 v
    wire4410/Y (BUFx16f_ASAP7_75t_SL)                    28.7  740.6 v
    place4136/Y (BUFx12f_ASAP7_75t_SL)                   37.7  817.8 v
    rebuffer4430/Y (BUFx12f_ASAP7_75t_SL)                29.8  868.8 v
    _28085_/Y (AOI21x1_ASAP7_75t_SL)                     18.7  894.2 ^
    output4272/Y (BUFx12_ASAP7_75t_SL)                   29.0  923.5 ^
    pix_ready (out)                                             924.5
    slack (VIOLATED)                                           -16.8

The base's register stands at (202.0, 28.4) um, along the south strip, and its
path was not among the misses. Global placement has no rule that holds a port
register near its pin, so such a register goes where its input cone pulls it
(the slot counter and ``run``); only timing-driven weights keep it near, and
they did not in this placement.

A placement rule was tried on revision B's scan database (four threads, a
separate build folder, not committed): after global placement, the registers
and gates up to two gates behind each output port that missed setup on the
placement estimate were moved to the pin. On that estimate ``pix_ready`` read
-256.3 ps and ``res_valid`` -27.8 ps; ``u_framing.ready`` was 501.8 um from its
pin and ``u_result.valid`` 329.8 um from its own. The walk back from the port
passed through buffers that timing-driven placement had already put on
shared nets (the ``rst_core_n`` broadcast ``wire484`` and ``wire485``, and a
chain of ten ``place`` buffers on ``res_valid``'s side, one of them 719.6 um
away), so it moved cells that serve other loads, and it stopped on a cell
that the floorplan had made FIRM::

    [ERROR ODB-0359] Attempt to change the origin of FIRM instance _47485_

The rule then took each failing path from ``find_timing_paths`` and skipped
paths that start at an input port. OpenROAD's ``remove_buffers`` given the
path's six buffers removed every buffer of the design (``RSZ-0026 Removed
6045 buffers``), so the rule now hands a buffer's loads over to its input
net itself. That version (the flow committed with this paragraph, four threads, on
clean-2's revision B scan database) moved only the ready register::

    pix_ready: u_framing.ready$_SDFF_PN0_ moved 501.8 um to its pin (-256.3 ps)
    port paths: 6 buffers taken out

=========================== ================== ==================
detailed placement          clean-2 rev. B     with the rule
=========================== ================== ==================
setup before repair (SS)    -258.8 ps          -61.5 ps
setup after repair (SS)     -173.1 ps          +1.0 ps
worst endpoint after repair ``pix_ready``      met
hold (FF, ideal clock)      not compared       -33.9 ps
=========================== ================== ==================

The rule was judged at placement only; neither top has been routed with it.

Both levels' global placement was run again with the rule (the base at four
threads, the slice at fourteen, in separate build folders) and gave
databases byte for byte equal to clean-2's (md5 2e0591006d40 for the base,
6a618bec16f1 for the slice): the base's failing output paths at global
placement all start at the ``rst_core_n`` input port, and the slice has no
setting. Their stage hashes were brought up to the new script, so make goes
on from their later stages. Revision B was built again from global placement
with the rule as ``revb-route-8`` (seven threads).

Base to GDS (third session)
---------------------------

The third session found the build folder in place and resumed both tops at
seven threads each from their saved databases. The base's second pass
(``eco_fix2``) routed in 63 minutes and ended, as its two passes before, with
two router violations; the final stage swapped two cells (setup) and none
(hold) and read what ``top-route-15``'s had::

    eco_fix2.log: [INFO DRT-0199]   Number of violations = 2.
    final.log:    flavour swaps: 2
    final.log:    setup_wns_ps 5.3
    final.log:    hold_wns_ps 2.6

``signoff run signoff/stereo_engine.toml -j 7 --record`` on it (90 minutes,
beside revision B's routing)::

    FAIL  routing      5 of 6 items passed, 4970 s
            fail rules/Metal_Spacing/M3: 2 in .../routing/violations.txt: inst:u_slice2 and u_merge.spine[2].record_score[42] at 218.565 29.992 um, inst:u_slice2 and u_merge.spine[2].record_score[42] at 231.561 29.992 um
    OPEN  ir           0 of 2 items passed, 4468 s
            fail drop/VDD: 2.9997 % (at most 2), 21 mV at u_slice2 (218.389, 83.367) [open: tool: ...]
            fail drop/VSS: 3.6147 % (at most 2), 25.3 mV at u_slice2 (218.337, 83.483) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 5358 s
    SIGNOFF FAIL stereo_engine (not signed off): 27 passed; failed: routing; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup +4.6 ps, hold +1.9 ps, 338.3 mW and 381,967 um of wire in
``runs/signoff.csv``. The two violations are the router's own: ``eco_hold``
put a hold buffer (``hold14454``) under ``u_slice2``'s bottom edge, and the
slice output ``win_score[42]`` was routed from then on with an M2 jog on the
last track below the slice (y = 29.970 um) whose two via ends on M3 reached
29.984 um, 16 nm from the slice's M3 obstruction at 30.000 um (18 nm needed).
The two passes after ``eco_hold`` routed other nets and kept this one, each
ending on the same two violations.

A routing ECO stage (``eco_route``, commit ad3f5a7) now follows the last pass
at the top. Its first version removed the net's wires and routed it again
with every other wire kept; the router put the jog back (two violations,
at 218.52 and 234.07 um), and the run was stopped in its second round. The
committed version puts a keep-out band on M3 along the slice's bottom edge
while the net is routed again, from the edge down to one spacing below the
violating shape (29.966 to 30.000 um), and takes it away before the database
is written::

    eco_route: eco_fix2.drc.rpt lists 2 violations on 1 nets
    eco_route: keep-out band on M3: 180.72 29.966 256.104 30.0 um
    eco_route: routes again: u_merge.spine\[2\].record_score\[42\]
    [INFO DRT-0199]   Number of violations = 0.
    eco_route: the rule check along the bands finds 2 violations on eco_fix2
    eco_route: the rule check along the bands finds 0 violations on eco_route
    eco_route: 0 violations away from the bands and 0 along them

The router's check along the band found the two violations on the database
before the stage, so the stage's count fails on the bad input. Its routing
took 33 minutes: the router's first iteration reported 209 violations over
the die and its repairs moved other wires too, so the final stage then read
setup +3.8 ps and hold +3.1 ps (two setup swaps, one hold swap).

The project's checks on the base (own logs in ``build/signoff_own`` and the
make output)::

    floorplan check: pass   (final: 32 chains of 1,394 flops through the slices, 2 top chains of 1,391 on clk_core, 1 of 110 on cfg_clk)
    ok   utilization 73.8% at the floorplan, 166202 of 225081 um2 (70 to 85%)
    ok   SLVT 1.4% of 38358 cells at final (at most 25%)
    ok   8 slices in one row west to east, channels 11.976 to 11.976 um (at most 12.0)
    8 columns taken, pix_ready high in 75 cycles, res_valid in 8, unknown outputs seen 0 times
    x-state check: PASS

on the database with ``eco_route`` and again the same on the one before it.
Flat timing and the spread drop check read the sign-off run's outputs, and ran
on the first sign-off run (before ``eco_route``)::

    ok   setup func slow: WNS 5.3 ps, TNS 0.0 ps
    ok   hold func slow: WNS 1.6 ps
    FAIL hold func fast: WNS -1.5 ps
    ok   setup shift slow: WNS 5075.1 ps, TNS 0.0 ps
    ok   hold shift slow: WNS 1.6 ps
    FAIL hold shift fast: WNS -1.5 ps
    ok   ir_spread VDD: 0.96% (6.7 mV, at most 2.0%) at clkbuf_3_1_1_clk_core (179.1720, 136.3500)
    ok   ir_spread VSS: 0.89% (6.2 mV, at most 2.0%) at clkbuf_3_0_1_clk_core (179.1720, 136.0800)

The flat hold miss is the scan input ``scan_in[16]`` into ``u_slice4``'s first
chain flop ``first_row``, whose clock arrives at 495.2 ps at FF against the
slice's register mean of 418.7 ps; the ten delay cells inside the slice and
the top's input buffer bring the data to 506.6 ps against 508.1 ps required.
Sign-off, which times the slice by its Liberty view, read hold +1.9 ps on the
same database.

``top-route-16``: the base with ``eco_route``
----------------------------------------------

The base was taken on from clean-2's ``eco_fix2`` database with the
``eco_route`` stage (commit ad3f5a7's flow): ``eco_route``, the final stage
(flow setup +3.8 ps, hold +3.1 ps) and GDS. ``signoff run
signoff/stereo_engine.toml -j 7 --record`` (72 minutes, beside revision B's
routing)::

    PASS  routing      6 of 6 items passed, 3235 s
    PASS  drc          3 of 3 items passed, 3673 s
    OPEN  ir           0 of 2 items passed, 3122 s
            fail drop/VDD: 2.9997 % (at most 2), 21 mV at u_slice2 (218.389, 83.367) [open: tool: ...]
            fail drop/VSS: 3.6147 % (at most 2), 25.3 mV at u_slice2 (218.337, 83.483) [open: tool: ...]
    SIGNOFF OPEN stereo_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its report's figures: setup +4.8 ps at SS (``pix_right_old[1]`` to
``u_framing.right_old_pin[1]``), hold +3.3 ps at FF (``pix_valid`` to
``u_framing.valid_pin``), +7.7 ps at SS; ``clk_core`` port registers within
33.1 ps of the mean at SS (at most 47.2 ps), clock-pin slew at most 44.3 ps at
TT (at most 60 ps); 26,416 cells (buffers and ties aside); 338.3 mW; 381,987 um
of wire. The drop rows are the 'tool:' rows of ``signoff/pending``, tried
again with signoff 1.6d. Flat timing and the spread drop check on this run's
outputs::

    ok   setup func slow: WNS 5.3 ps, TNS 0.0 ps
    ok   hold func slow: WNS 1.9 ps
    FAIL hold func fast: WNS -2.1 ps
    ok   hold shift slow: WNS 1.9 ps
    FAIL hold shift fast: WNS -2.1 ps
    ok   ir_spread VDD: 0.96% (6.7 mV, at most 2.0%) at clkbuf_3_1_1_clk_core (179.1720, 136.3500)
    ok   ir_spread VSS: 0.89% (6.2 mV, at most 2.0%) at clkbuf_3_0_1_clk_core (179.1720, 136.0800)

The hold miss is the same path, ``scan_in[16]`` into ``u_slice4/first_row``
(data at 506.0 ps against 508.1 ps required).

``revb-route-8``: revision B with the placement rule
----------------------------------------------------

Revision B was built again from clean-2's scan database with the placement
rule for failing output paths (commit bb9c50f's flow, seven threads), and
resumed in the third session from its global route. Its make had started
before commit ad3f5a7, so its final stage ran from the slew-only pass
(``eco_slew``) without ``eco_route``; every routing pass from detailed routing
on ended with no violation (latest report ``eco_fix2.drc.rpt``, empty), and
``eco_slew`` changed nothing (``0 cells new, resized or moved; 0 nets to
route again``). Flow figures (ps; setup at SS, hold at FF)::

    detail_place        setup   1.0  hold -33.9   (ideal clock)
    cts                 setup -13.7  hold   2.3
    global_route        setup  -8.9  hold  14.6
    eco_before          setup  -6.3  hold -22.0   (detailed routing 62 minutes, 0 violations)
    eco_hold_before     setup -10.6  hold -47.7
    eco_fix_before      setup  16.6  hold  -6.1
    eco_fix2_before     setup  18.0  hold   1.6
    eco_fix2_placed     setup  18.0  hold   6.2
    final               setup  22.7  hold   6.4   (no flavour swaps; 37,936 cells, SLVT 1.5%, utilization 79.1%)

Its first ECO round fed 12 clock gates of port registers through chains of
repeaters, among them ``u_framing.u_gate_pin.u_icg`` (34 registers at
-52.7 ps at SS from the mean, now about 3.5 ps off).

Its full sign-off run (``signoff run signoff/stereo_engine.toml -D
variant=revb -D suffix=-revb -j 8 --record``) was started beside the base's
scan shift check, which takes about 29 GB; the kernel's out-of-memory killer
stopped the sign-off process (12.8 GB resident) 509 s in, after its grid
check, and the run wrote no verdict and no figures. It was not started again,
since the session had less time left than the run takes. So
``revb-route-8`` has no sign-off result, and its flat timing and spread drop
checks, which read the sign-off run's outputs, have not run.

The project's checks on its final database::

    floorplan check: pass   (final: 32 chains of 1,394 flops through the slices, 2 top chains of 1,391 on clk_core, 1 of 110 on cfg_clk)
    ok   utilization 78.5% at the floorplan, 166171 of 211575 um2 (70 to 85%)
    ok   SLVT 1.5% of 37936 cells at final (at most 25%)
    ok   8 slices in one row west to east, channels 11.976 to 11.976 um (at most 12.0)
    8 columns taken, pix_ready high in 75 cycles, res_valid in 8, unknown outputs seen 0 times
    x-state check: PASS

its scan shift check (twelve threads, alone on the machine)::

    ok   chain 33 clk_core: 1391 flops, flushed in 1391 shifts
    ok   chain 34 cfg_clk: 110 flops, flushed in 110 shifts
    35 chains, 47500 flops, 1594 shift cycles, 515 s
    scan shift check: PASS

and the revision comparison against ``top-route-16``'s final database passes
(same west, south and north edges, east strip 6.00% of the base width, 213
signal ports, pins unchanged, the same slice abstract and places).

The base's scan shift check on ``top-route-16``'s final netlist (six threads)::

    ok   chain 33 clk_core: 1391 flops, flushed in 1391 shifts
    ok   chain 34 cfg_clk: 110 flops, flushed in 110 shifts
    35 chains, 47500 flops, 1594 shift cycles, 733 s
    scan shift check: PASS
