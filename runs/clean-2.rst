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
did not change.

Tops
----

Both tops ran from synthesis at seven threads each
(``make -j2 THREADS=7 top_base top_revb``). The base read the same figures
as ``top-route-11`` at global route (setup +5.0 ps, hold -49.6 ps after
repair). Revision B read setup -20.8 ps and hold +15.0 ps there, against
-11.2 and +8.8 ps in ``revb-route-4``.
