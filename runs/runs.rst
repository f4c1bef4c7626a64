Runs
====

Every figure in the project's documents comes from one of these runs. Timing
is at the SS corner with scan flops, clock gates, 5% OCV and 28 ps setup
uncertainty, with ideal clocks until a clock tree is built. Hold is at FF with
ideal clocks. Overflow and DRC counts need global and detailed routing. The routed runs
give sign-off's timing, with extracted parasitics and a built clock tree,
unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``bench-1``
     - 7fe08d8
     - stereo_engine
     - RTL bench, 14 items pass
     -
     -
     -
     -
     -
     -
   * - ``lanes-1``
     - 7fe08d8
     - stereo_slice
     - synthesis at 2, 3 and 4 lanes
     -
     -
     -
     -
     -
     - 9,560, 10,200, 10,760 (cells)
   * - ``slice-place-1``
     - e2ca1fc
     - stereo_slice
     - detailed placement
     - +1.0
     - 0
     - -4.1
     - not routed
     - not routed
     - 20,232 (75.384 x 268.38 die)
   * - ``top-place-1``
     - before e2ca1fc
     - stereo_engine
     - detailed placement
     - -292.5
     - -1,479
     - +9.3
     - not routed
     - not routed
     - 225,887 (746.982 x 302.40 die)
   * - ``top-place-2``
     - e2ca1fc
     - stereo_engine
     - detailed placement
     - -344.1
     - -815.5
     - +10.2
     - not routed
     - not routed
     - 225,887 (746.982 x 302.40 die)

   * - ``top-place-3``
     - b13da09 and a region (not kept)
     - stereo_engine
     - detailed placement
     - -965.0
     - -904,513
     - +6.2
     - not routed
     - not routed
     - 225,887 (746.982 x 302.40 die)

   * - ``slice-route-1``
     - b13da09 and the first back-end scripts
     - stereo_slice
     - GDS, sign-off timing and layout
     - +19.8
     - 0
     - -3.8
     - 0
     - 2
     - 20,232 (75.384 x 268.38 die)
   * - ``top-place-4``
     - 03a8655
     - stereo_engine
     - detailed placement
     - +1.5
     - 0
     - +10.2
     - not routed
     - not routed
     - 225,887 (746.982 x 302.40 die)
   * - ``slice-route-2``
     - the commit that adds its record
     - stereo_slice
     - GDS, full sign-off
     - +11.3
     - 0
     - +8.1
     - 0
     - 0
     - 20,232 (75.384 x 268.38 die)
   * - ``slice-route-3``
     - the commit that adds its record
     - stereo_slice
     - GDS, full sign-off
     - +3.5
     - 0
     - -0.1
     - 0
     - 0
     - 20,232 (75.384 x 268.38 die)
   * - ``top-cts-1``
     - the commit that adds its record
     - stereo_engine
     - clock tree and its repair
     - -0.5
     - -0.5
     - -112.0
     - not routed
     - not routed
     - 225,887 (746.982 x 302.40 die)
   * - ``top-grt-1``
     - f3c2183
     - stereo_engine
     - global route
     - +1.9
     - 0
     - -107.3
     - 0
     - not routed
     - 225,887 (746.982 x 302.40 die)
   * - ``top-cts-2``
     - f3c2183 and a change to the clock-tree stage (not kept)
     - stereo_engine
     - clock tree, stopped before repair
     - -187.1
     - -22,849
     - -385.3
     - not routed
     - not routed
     - 225,887 (746.982 x 302.40 die)
   * - ``top-cts-3``
     - the commit that adds its record
     - stereo_engine
     - clock tree of its own form, repaired
     - +2.9
     - 0
     - -24.3
     - not routed
     - not routed
     - 225,887 (746.982 x 302.40 die)
   * - ``top-cts-4``
     - the commit that adds its record
     - stereo_engine
     - clock tree, slices on their own tree, repaired
     - -5.6
     -
     - +4.1
     - not routed
     - not routed
     - 225,887
   * - ``top-grt-2``
     - the commit that adds its record
     - stereo_engine
     - global route
     - -19.4
     - -29.1
     - +5.8
     - 0
     - not routed
     - 225,887
   * - ``top-route-1``
     - the commit that adds its record
     - stereo_engine
     - detailed route, ECO, fill, GDS, sign-off
     - +4.0
     - 0
     - +6.6
     - 0
     - 0 (router)
     - 225,887
   * - ``top-cts-5``
     - trial on the same commit (not kept)
     - stereo_engine
     - clock tree, before repair
     - -62.3
     -
     - -169.9
     - not routed
     - not routed
     - 225,887
   * - ``revb-cts-1``
     - the commit that adds its record
     - stereo_engine revision B
     - clock tree, stopped in repair (RSZ-0025)
     -
     -
     -
     - not routed
     - not routed
     - 212,334 (702.162 x 302.40 die)
   * - ``top-route-2``
     - 9837e34, 6eb2131
     - stereo_engine
     - detailed route, ECO, fill, GDS, sign-off
     - +3.5
     - 0
     - -58.9
     - 0
     - 0 (router), kit deck clean
     - 225,887
   * - ``top-route-3``
     - 2847edd
     - stereo_engine
     - ECO again on the routed database of ``top-route-2``, fill, GDS, sign-off without DRC
     - +3.1 (flow)
     - 0
     - -27.0 (flow)
     - 0
     - 0 (router)
     - 225,887
   * - ``revb-cts-2``
     - 9837e34
     - stereo_engine revision B
     - clock tree, stopped in repair (RSZ-0025)
     -
     -
     -
     - not routed
     - not routed
     - 212,334 (702.162 x 302.40 die)
   * - ``slice-route-4``
     - 9eadecd
     - stereo_slice
     - second ECO round, GDS, full sign-off (PASS)
     - +3.1
     - 0
     - +6.5
     - 0
     - 0
     - 20,232 (75.384 x 268.38 die)

   * - ``top-route-4``
     - 9eadecd
     - stereo_engine
     - second ECO round on the ECO database of ``top-route-3``, fill, GDS, full sign-off
     - +3.0
     - 0
     - -7.7
     - 0
     - 0
     - 225,887
   * - ``top-route-5``
     - 49dc296
     - stereo_engine
     - second ECO round again with estimated wires on changed nets, GDS, sign-off timing group only
     - +3.2
     - 0
     - -6.6
     - 0
     - 0 (router)
     - 225,887
   * - ``top-grt-3``
     - 20ac0a8
     - stereo_engine
     - floorplan to global route with the grid and port-register changes; detailed route stopped
     - -62.2 (flow)
     - -1,023.7 (flow)
     - -15.1 (flow)
     - 0
     - not routed
     - 225,887
   * - ``top-grt-4``
     - ec45c68
     - stereo_engine
     - five trials of global route from the CTS database of ``top-grt-3``; trial e (resistance-aware, slack on the built tree, incremental second round) taken
     - +1.7 (flow)
     - 0.0 (flow)
     - +8.6 (flow)
     - 0
     - not routed
     - 225,887
   * - ``top-route-6``
     - ec45c68
     - stereo_engine
     - routed from ``top-grt-4`` e, both ECO rounds, GDS, full sign-off with ``--record``
     - -20.0
     - -424.4
     - -7.1
     - 0
     - 0 (router)
     - 225,887

   * - ``top-grt-5``
     - 9c5cb43
     - stereo_engine
     - synthesis to global route with the first merge level comparing registered winner scores; detailed route started and stopped
     - +3.4 (flow)
     - 0.0 (flow)
     - -1.9 (flow)
     - 0
     - not routed
     - 225,887
   * - ``top-route-7``
     - 8b70ffb (51c8eac's ECO scripts, e429176's flow SDC)
     - stereo_engine
     - routed from ``top-grt-5``, both ECO rounds, GDS; full sign-off with ``--record``
     - +3.9
     - 0.0
     - -3.7
     - 0
     - 0 (router)
     - 225,887
   * - ``revb-grt-1``
     - ba0b081
     - stereo_engine, revision B
     - synthesis to global route at 4 threads; detailed route started and stopped
     - -9.8 (flow)
     - -9.8 (flow)
     - +7.9 (flow)
     - 0
     - not routed
     - 212,334
   * - ``top-route-8``
     - 51c8eac
     - stereo_engine
     - floorplan to GDS with the fanout bound and crossing hold margin; sign-off stopped (failed run)
     - +3.6 (flow)
     - 0.0 (flow)
     - -46.6 (flow)
     - 0
     - 3 (router)
     - 225,887
   * - ``top-route-9``
     - b8dcff3
     - stereo_engine
     - ``top-route-7``'s second ECO round plus the third ECO stage (one pass), GDS; full sign-off with ``--record``
     - +4.0
     - 0.0
     - +5.8
     - 0
     - 0 (router)
     - 225,887
   * - ``revb-route-1``
     - c144ed9 (third stage of b8dcff3, c98e425, 6e26f01)
     - stereo_engine, revision B
     - floorplan to both ECO rounds; third stage stopped (DRT-1231) in three attempts; not signed off
     - +5.1 (flow, final from the second round)
     - 0.0 (flow)
     - -151.0 (flow)
     - 0
     - 0 (router, both rounds)
     - 212,334
   * - ``top-route-10``
     - c98e425
     - stereo_engine
     - ``top-route-9`` plus the third stage's second pass, GDS; full sign-off with ``--record``: SIGNOFF OPEN, only the 'tool:' drop rows open
     - +3.8
     - 0.0
     - +6.7
     - 0
     - 0 (router)
     - 225,887
   * - ``revb-route-2``
     - 2aff649
     - stereo_engine, revision B
     - ``revb-route-1``'s routed database through both ECO rounds, the third stage's two passes and GDS; full sign-off with ``--record``: SIGNOFF FAIL on two slew pins, the 'tool:' drop rows open
     - +10.5
     - 0.0
     - +3.3
     - 0
     - 0 (router)
     - 212,334
   * - ``revb-route-3``
     - c4afef9
     - stereo_engine, revision B
     - ``revb-route-2`` plus the slew-only pass, GDS; full sign-off with ``--record``: SIGNOFF OPEN, only the 'tool:' drop rows open
     - +10.9
     - 0.0
     - +7.7
     - 0
     - 0 (router)
     - 212,334
   * - ``top-route-11``
     - 0b2302c
     - stereo_engine
     - scan tails (chains of 1,394 flops); global placement to the third stage's first pass, stopped there (setup short at SS, input-register hold left); no GDS
     - -8.4 (flow, before the third stage)
     - -20.5 (flow)
     - -9.8 (flow)
     - 0
     - 0 (router, both rounds)
     - not measured
   * - ``revb-route-4``
     - 0b2302c
     - stereo_engine, revision B
     - scan tails; global placement to the third stage's first pass, stopped in its second attempt (DRT-1231 in the first; 34 input-register hold endpoints left); no GDS
     - +0.2 (flow, third stage placed)
     - 0.0 (flow)
     - -11.5 (flow, third stage placed)
     - 0
     - 0 (router, both rounds)
     - not measured
   * - ``top-route-12``
     - cdecc71
     - stereo_engine
     - ``top-route-11`` through the second round, then the third stage with setup repair, GDS; sign-off ``--only slack,clocks,electrical``: SIGNOFF FAIL (hold at 11 input registers, one slew pin)
     - +7.6
     - 0.0
     - -3.8
     - 0
     - 0 (router)
     - not measured
   * - ``top-cts-6``
     - dd124aa
     - stereo_engine
     - trial: clock-tree stage with tree wires capped at 60 um (LVT repeaters), from ``top-route-11``'s placement; not kept
     - -31.5 (flow, after the stage)
     - -32.7 (flow)
     - -10.9 (flow)
     -
     -
     - not measured
   * - ``top-cts-7``
     - 0ffbf0a
     - stereo_engine
     - trial: LVT repeaters on early branches' stages over 60 um only, from the same placement; not kept
     - -31.5 (flow, after the stage)
     - -31.5 (flow)
     - -11.2 (flow)
     -
     -
     - not measured
   * - ``top-route-13``
     - 75cb8e1
     - stereo_engine
     - ``top-route-11`` through the second round, then the third stage with SLVT delay cells and the final stage's hold swaps, GDS; full sign-off with ``--record``: SIGNOFF OPEN, only the 'tool:' drop rows open
     - +3.7
     - 0.0
     - +2.5
     - 0
     - 0 (router)
     - 225,887
   * - ``revb-route-5``
     - 0ffbf0a
     - stereo_engine, revision B
     - ``revb-route-4`` through the second round, third stage's first pass; stopped by hand in its second routing attempt (34 input-register hold endpoints left); no GDS
     - -2.1 (flow, third stage placed)
     - -2.1 (flow)
     - -10.5 (flow, third stage placed)
     - 0
     - not reached
     - not measured
   * - ``revb-cts-3``
     - b410575
     - stereo_engine, revision B
     - trials: clock-tree stage with LVT long-wire repair, with repeaters, and with spread delay cells, from ``revb-route-4``'s placement; not kept
     - -92.0 to -130.2 (flow, after the stage; -126.2 as it stands)
     - not compared
     - -6.1 to 0.0 (flow)
     -
     -
     - not measured
   * - ``top-route-14``
     - 6025fb6
     - stereo_engine
     - ``top-route-11``'s detailed routing, first ECO round with gate feeds planned on the estimate; stopped by hand in the second round (fed gates' registers 40 ps late at FF, 79 ps at SS); no GDS
     - +2.5 (flow, second round before repair)
     - not compared
     - -64.8 (flow, second round before repair)
     - not read
     - not reached
     - not measured
   * - ``revb-route-6``
     - 6025fb6
     - stereo_engine, revision B
     - ``revb-route-4``'s detailed routing, first ECO round with gate feeds planned on the estimate; stopped by hand in the second round (west input registers 44 ps late at FF, 79 ps at SS); no GDS
     - +15.5 (flow, second round before repair)
     - not compared
     - -75.2 (flow, second round before repair)
     - not read
     - not reached
     - not measured
   * - ``revb-route-7``
     - 3da3226
     - stereo_engine, revision B
     - ``revb-route-4``'s detailed routing, both ECO rounds with gate feeds at the extracted repeater figure, the third stage's three passes, GDS; full sign-off with ``--record``: SIGNOFF OPEN, only the 'tool:' drop rows open
     - +16.1
     - 0.0
     - +5.6
     - not read
     - 0 (router)
     - 212,334 (702.162 x 302.40 die)
   * - ``top-route-15``
     - 3da3226, then e9b8849
     - stereo_engine
     - ``top-route-11``'s detailed routing, both ECO rounds with gate feeds, third stage's first pass (3da3226); its second pass crashed in setup repair and ran again with e9b8849's flow, then the final stage and GDS
     - +5.3 (flow)
     - 0.0 (flow)
     - +2.6 (flow)
     - not read
     - not read
     - not measured
   * - ``clean-2`` (slice)
     - 456eed3
     - stereo_slice
     - make's steps from a clean checkout: synthesis to views, full sign-off (PASS); same figures as ``slice-route-4``
     - +3.1
     - 0
     - +6.5
     - 0
     - 0
     - 20,232 (75.384 x 268.38 die)
   * - ``clean-2`` (base)
     - 456eed3
     - stereo_engine
     - make's steps from a clean checkout, from synthesis, to GDS (the same flow figures as ``top-route-15``, final +5.3 ps and +2.6 ps); full sign-off with ``--record``: SIGNOFF FAIL, routing (2 M3 spacing violations at ``u_slice2``'s edge, left by the router since ``eco_hold``) and the 'tool:' drop rows
     - +4.6
     - 0.0
     - +1.9
     - not read
     - 2 (router and sign-off's routing check); sign-off's DRC deck passes
     - 225,887 (746.982 x 302.40 die)
   * - ``clean-2`` (revision B)
     - 456eed3
     - stereo_engine, revision B
     - make's steps from a clean checkout, from synthesis; stopped by hand in the third stage's slew-only pass: ``pix_ready`` register 500 um from its pin; no GDS
     - -15.6 (flow)
     - -15.6 (flow)
     - +6.4 (flow)
     - not read
     - 0 (router, detailed routing)
     - not measured
   * - ``top-route-16``
     - ad3f5a7
     - stereo_engine
     - ``clean-2``'s base from its ``eco_fix2`` database: ``eco_route`` (the spine net at ``u_slice2``'s edge routed again with a keep-out band), final stage, GDS; full sign-off with ``--record``: SIGNOFF OPEN, 28 passed, only the 'tool:' drop rows open
     - +4.8
     - 0.0
     - +3.3
     - not read
     - 0 (router and sign-off's routing check); sign-off's DRC deck passes
     - 225,887 (746.982 x 302.40 die)
   * - ``revb-route-8``
     - bb9c50f (flow; built before ad3f5a7, so without ``eco_route``)
     - stereo_engine, revision B
     - ``clean-2``'s revision B from global placement with the placement rule for failing output paths, to GDS; its sign-off run was stopped by the out-of-memory killer after the grid check, no verdict
     - +22.7 (flow)
     - 0.0 (flow)
     - +6.4 (flow)
     - not read
     - 0 (router, every pass)
     - 212,334 (702.162 x 302.40 die)
   * - ``clean-3`` (slice)
     - 289727f
     - stereo_slice
     - the slice from an empty build folder after the machine was replaced: synthesis to views, full sign-off (PASS, 27 passed); same figures as ``slice-route-4``
     - +3.1
     - 0
     - +6.5
     - 0
     - 0
     - 20,232 (75.384 x 268.38 die)
   * - ``top-route-17``
     - 47dfbd1 (flow to ``eco_hold``), 396b77f (third stage)
     - stereo_engine
     - the base from synthesis with the broadcast copies kept and placed under their pairs, to GDS; sign-off SIGNOFF FAIL (27 passed): electrical, slew at ``slice_clock_west/A`` 345.5 ps at SS (limit 320); drop rows open ('tool:')
     - +5.9
     - 0
     - +5.8
     - 0 (global route)
     - 0 (router, every pass)
     - 225,887 (746.982 x 302.40 die)
   * - ``top-route-18``
     - adaedd1 (``eco_trunk`` on)
     - stereo_engine
     - ``top-route-17`` from ``eco_fix`` on, with the slices' trunk split (``eco_trunk``), to GDS; sign-off SIGNOFF OPEN (28 passed), only the drop rows open ('tool:')
     - +6.5
     - 0
     - +6.1
     - 0 (global route)
     - 0 (router, every pass)
     - 225,887 (746.982 x 302.40 die)
   * - ``revb-route-9``
     - 47dfbd1 (flow to ``eco_hold``), 396b77f (``eco_clock`` on)
     - stereo_engine, revision B
     - revision B from synthesis with the broadcast copies kept and placed under their pairs, to GDS; sign-off SIGNOFF OPEN (28 passed), only the drop rows open ('tool:')
     - +5.6
     - 0
     - +2.7
     - 0 (global route)
     - 0 (router, every pass)
     - 212,334 (702.162 x 302.40 die)

Records: ``slice-place-1.rst``, ``slice-route-1.rst``, ``slice-route-2.rst``,
``slice-route-3.rst``, ``slice-route-4.rst``, ``top-place.rst`` (runs 1 to 4), ``top-cts.rst`` (cts-1 to cts-7, grt-1, grt-2, revb-cts-1 to revb-cts-3), ``clean-2.rst`` (clean-2, top-route-16, revb-route-8), ``copies.rst`` (clean-3, top-route-17, top-route-18, revb-route-9), ``top-route.rst`` (route-1 to route-10, grt-3 to grt-5, revb-grt-1, revb-route-1 to revb-route-3, top-route-11 to top-route-15, revb-route-4 to revb-route-7),
``lanes-1.rst``.
