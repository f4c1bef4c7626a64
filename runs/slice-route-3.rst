slice-route-3: port-register leaves and flavour swaps
======================================================

``slice-eco-2`` repeated the ECO stage of ``slice-route-2`` with the walk from
the pins passing buffers. It found all 288 port registers, as sign-off counts
them, and put 50 of them on 13 new leaves fed from the second level of the
tree::

    port registers on clknet_leaf_6_clk_core_regs: 10 at 329.8 ps, now from
        clknet_1_0_0_clk_core_regs at about 290.0 ps (mean 284.6)
    eco: 288 port registers, 50 on 13 new leaves

Routing again along the new guides ended with no violation. Sign-off then
passed the port-register skew (44.1 ps against 47.2 ps) and missed setup at
SS by 2.8 ps on two endpoints, because the stage had repaired timing before
its own clock edits were extracted.

The final stage now swaps LVT cells to SLVT cells of the same footprint on the
worst setup path until none is within 3 ps, which needs no new routing. It
times the sign-off's functional mode from a SPEF written in a session of its
own. A first form extracted in the final session itself, which drops the
router's patches from the database before it is written, and sign-off's DRC
found 13,372 V1 enclosure markers and 4 missing M2 wires in that GDS. The
second form made 8 swaps and left a clean GDS.

=========================== ================ ================ ================
item (sign-off)              slice-route-2    slice-eco-2      slice-route-3
=========================== ================ ================ ================
setup, SS                    +11.3 ps         -2.8 ps          +3.5 ps
hold, FF                     +8.1 ps          -0.1 ps          -0.1 ps
port-register skew, SS       61.2 ps          44.1 ps          44.1 ps
clock latency / skew, SS     288.8 / 87.9 ps  not kept         288.7 / 101.2 ps
DRC, LVS, routing            pass             first form fail  pass
IR drop, power               0.69%, 40.8 mW   not kept         0.69%, 40.8 mW
=========================== ================ ================ ================

One hold miss of 0.1 ps remains at FF, on the scan hop from
``u_window.left_square_sum[3]`` to ``u_variance.u_rsqrt.fraction[9]/SI``,
through two LVT hold buffers. Flavour swaps cannot slow it, and it is listed in
``signoff/pending``. Every other check of ``signoff run
signoff/stereo_slice.toml`` passes, mutants, gate-level simulation, DRC, LVS
and IR drop among them.

The slice's clock-tree stage ran before the hold repair there was given its
raised buffer limit for the top. The slice's repair stayed far below either
limit, so the change does not affect this run.
