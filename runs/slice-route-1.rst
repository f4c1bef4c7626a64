slice-route-1: the slice routed to GDS
======================================

The placed slice of ``slice-place-1`` was taken through the clock tree, global
and detailed routing, fill and GDS by ``flow/cts.tcl``, ``global_route.tcl``,
``detail_route.tcl`` and ``finish.tcl`` in their first form. Three of them were
changed after this run (tie-cell fan-out repair in the clock-tree stage, the
SDC read again once parasitics exist, no ``clock_tree_built`` in the detailed
routing stage), and the committed scripts were not rerun, so the figures below
belong to that first form. Sign-off was run with
``signoff run signoff/stereo_slice.toml --only timing,layout``.

The macros' clock pins were taken off ``clk_core`` before the tree was built
and each got a BUFx12 fed from the register tree, at the leaf whose arrival at
FF comes nearest the flops' mean without passing it. Hung straight on a leaf,
they were clocked 175 ps after the flops and hold repair stalled at -87 ps.

============================ ========== ========== ======== ==========
stage                         WNS (ps)   TNS (ps)   hold     run time
============================ ========== ========== ======== ==========
clock tree and repair         +8.2       0          +7.3     7 min
global route, two rounds      +5.1       0          +5.2     7 min
detailed route                                               34 min
============================ ========== ========== ======== ==========

Global routing ended with no overflow (M3 42.6% used, M2 22.5%, M5 16.6%, M4
5.5%). Detailed routing went from 7,710 violations to 814, 418, 16 and 2, and
stayed at 2 from the third iteration to the end: both are M4 spacing at
y = 183.86 um, where bank 0's lowest pin (``rd_out[0]``, 0.048 um above the
macro's edge) meets bank 1 abutted below it, so the pin has no legal access.
The floorplan now leaves 0.96 um (20 M4 tracks) between the banks.

Sign-off on the routed slice::

    slack       fail  hold/func/FF  -0.003829 ns, u_variance.u_rsqrt.normal[5]/QN to u_window.left_sum[2]/SI
                      hold/func/SS  -0.000656 ns, bc_left_old[0] to left_old[0]/D
    electrical  fail  slew/func/SS  6 pins over; worst u_colsum.square_right_new[1]/D 6.163 ns (at most 0.32)
    routing     fail  rules/Metal_Spacing/M4  2
    placement, macros, grid, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions: pass

============================ ============================
figure                        value
============================ ============================
setup slack, SS               +19.8 ps
hold slack, FF                -3.8 ps (6 endpoints)
clock latency at SS           289 ps, skew 67 ps
clock-pin slew                43 ps (limit 60)
port-register skew            43 ps
power (workload)              40.6 mW, 18.0 mW of it in macros
static IR drop                0.46%
wire length                   221,923 um, 393,100 vias
utilization                   58.4% (42,654 cells)
============================ ============================

The six slew misses are the D pins of constant bits (bit 1 of a square is
always 0) hung on one TIELO cell spread over the slice; the clock-tree stage
now repairs tie fan-out. The hold misses need a larger hold margin at global
routing or an ECO round on sign-off's parasitics.
