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
