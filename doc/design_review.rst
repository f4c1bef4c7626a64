Design review
=============

The plan was reviewed before design work by reading passes that had only the
requirements and the plan. Each finding below has a concrete failing case. The
plan was changed for every one of them, and no requirement was eased. The last
column names the test or run that covers the case. A second reading of the
plan added S1 to S3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_core_n`` falls just after an edge with ``pix_valid`` and
       ``pix_ready`` high. The scanned ready register clears only at the next
       edge, so the rectifier counts a transfer that the engine drops. The same
       window exists for ``res_valid`` and ``reg_ack``.
     - serious
     - ``pix_ready``, ``res_valid`` and ``reg_ack`` are gated after their
       register by the reset synchronizer output of their domain, which falls
       with the pin.
     - bench runs ``core_reset`` and ``cfg_reset`` (reset at a random offset
       inside a cycle, no transfer at or after the assertion edge)
   * - R2
     - A core-only reset lands while the core holds an acknowledge with read
       data, so the register port samples cleared or mixed data. After a core
       reset the core's copy of a threshold differs from the register.
     - serious
     - Held read data has no reset, and the interface specification states
       which outcome a read has. After a core reset the core fetches the whole
       configuration and holds ``pix_ready`` low until it has it.
     - bench run ``reset_sweep`` (core reset in every core cycle of a
       transfer, reads and writes)
   * - R3
     - ``pix_ready`` dropped only for reset and recovery, so at 4 lanes a
       rectifier with ``pix_valid`` high got a transfer every cycle.
     - serious
     - ``pix_ready`` comes from a free-running slot counter and is high in one
       cycle of every ``P``, on a fixed phase.
     - bench runs ``workload`` and ``stalls`` (transfer spacing assertion,
       results equal transfers, ``FIGURE mpx_per_s``)
   * - R4
     - A core reset is held while no column arrives. A register behind a clock
       gate that opens only on a column never sees its synchronous reset, and a
       status read after release returns the old count.
     - serious
     - Each gate's enable includes its group's reset. Data registers without
       reset are listed in the plan.
     - bench run ``reset_sweep`` (reset held with ``pix_valid`` low, every
       status register read right after release)
   * - R5
     - The latency plan left out the reciprocal square root, and at 2 lanes
       the window's centre column missed 52 cycles.
     - moderate
     - A 6-cycle variance and reciprocal square root stage, early left sums on
       their own port, and ``D <= 52 - 3P``.
     - bench run ``workload`` (``FIGURE latency_cycles``, assertion on the
       centre column)
   * - R6
     - At column 10 ``u_slice0`` could pick disparity 7, whose right window is
       mostly zero padding, over the true disparity 2.
     - moderate
     - The right stream carries a valid bit and a lane takes part only when
       its whole right window is inside the stripe.
     - case ``directed`` (columns 6 to 68)
   * - R7
     - With only three scores the second subpixel step always returned zero.
     - moderate
     - Each slice sends all eight scores, so the top has five samples around
       any winner, across slice boundaries too.
     - case ``directed`` (peaks at 19.4 and 23.4, second step nonzero)
   * - R8
     - An early row start left half a row out of the column sums for seven
       rows. Two consecutive columns could meet in one bank.
     - moderate
     - A framing error sets a sticky bit and restarts the stripe. Reads and
       writes use opposite cycle parities, so a bank never sees both in one
       cycle after any restart.
     - case ``framing``, assertion in ``sram_256x128``
   * - R9
     - With ``scan_en`` held at 1 the flow's hold repair skipped the chain
       hops behind clock gates.
     - moderate
     - The flow repairs with an SDC that leaves ``scan_en`` and ``test_mode``
       free. Only the sign-off modes hold them.
     - sign-off timing in mode ``shift`` at the fast corner on the routed
       slice
   * - R10
     - A base of 712 x 297 um put revision B at 2.25, all of the 6% change on
       one side of 2.4.
     - moderate
     - Base 712 x 288 um (2.47) and revision B 669 x 288 um (2.32).
     - floorplan check (width over height of both revisions)
   * - R11
     - The top's ``clk_core`` flops came to 2,100 to 3,000 against chains of
       at most about 1,500.
     - moderate
     - Two ``clk_core`` chains and one ``cfg_clk`` chain in the top, 35 in
       all.
     - floorplan check (flops a chain), scan shift simulation
   * - S1
     - Mode ``shift`` holds ``scan_en`` at 1, and OpenSTA passes no edge
       through an ``ICGx1`` with ``SE`` held, so the gated flops could lose
       their shift hold check on the final layout.
     - serious
     - Sign-off times the gated registers in mode ``shift``. Shift timing at
       both corners on the final parasitics, with ``scan_en`` free at the
       gates, is part of ``make signoff``.
     - not built yet (needs the routed layout)
   * - S2
     - A core reset at column 200 left ``pix_ready`` low through recovery,
       while the rectifier waited for ``pix_ready`` to reach the next row
       start. Both sides waited forever.
     - serious
     - ``pix_ready`` keeps its slot schedule during recovery. Columns are
       discarded with a flagged result until a row start, and the stripe
       restarts with that column.
     - case ``core_reset`` (reset in mid-row), case ``framing`` (missing row
       start)
   * - S3
     - ``rst_cfg_n`` during a configuration transfer reset the data while the
       core could still be capturing it, so the core could load a value that
       is neither the old nor the new one.
     - serious
     - The configuration is sent from a holding register without reset, loaded
       only when the request is low and the synchronized acknowledge is low.
     - bench run ``cfg_reset`` (reset during a transfer), assertion on the
       holding register
