top-place-1 and top-place-2: the top through detailed placement
===============================================================

The top was placed with the eight slices as hard macros from the placed
slice's abstract and its Liberty views, each corner written in a session of
its own. The outline is 746.982 x 302.40 um (2.47 to 1). The slices stand at
y = 30 um, ``u_slice0`` at x = 6 um, on a pitch of 87.36 um, which leaves
channels of 11.976 um. The row ends 9.3 um west of the revision B edge at
702.16 um (2.32 to 1).

In ``top-place-1`` every bad path started at ``rst_core_n``. The flow SDC
bounded all paths from the reset to one core cycle, so the reset assertion
into the broadcast registers failed by up to 36 ps, and the two reset gates on
``pix_ready`` and ``res_valid`` failed by 292 and 251 ps. The reset assertion
into the registers needs only to land within the 40 ns minimum reset, so
``top-place-2`` gives it four core cycles and keeps one core cycle, output
delays included, for the two gates. The merge tree's comparison function was
also replaced by wires, because Yosys reported conflicting drivers on it.

===================== ========= ========= ========= =========
run                    WNS (ps)  TNS (ps)  hold (ps) cells
===================== ========= ========= ========= =========
top-place-1            -292.5    -1,479    +9.3      27,621
top-place-2            -344.1    -815.5    +10.2     27,233
===================== ========= ========= ========= =========

In ``top-place-2`` only the two gates fail. The worst register path is from
``scan_en`` into a slice at +4.1 ps, so the top's own logic meets 943 ps at
placement. The gate path to ``pix_ready`` runs from the reset pin in the middle
of the south edge through the test bypass of the reset synchronizer and five
repeaters over about 350 um to the west edge::

    rst_core_n (in)                      39.8
    _44354_/Y (AND2x4_ASAP7_75t_SL)     201.0
    place9705/Y (BUFx12f_ASAP7_75t_SL)  442.3
    _46398_/Y (NOR2x2_ASAP7_75t_SL)     540.2
    pix_ready (out)                     622.5   (top-place-1)
    data required time                  330.0

The 330 ps that the 613 ps output budget leaves is not enough for 350 um of
wire to each end of the row. This is listed in ``signoff/pending``.

The top's two ``clk_core`` chains hold 2,207 flops each (4,414 scanned flops in
the top against the plan's 2,100 to 3,000), over the plan's 1,500. The
``cfg_clk`` chain holds 110. The floorplan check fails on the chain length
alone. The port list fixes 35 chains, so this is listed too.

top-place-3: the core reset synchronizer beside its pin
-------------------------------------------------------

In ``top-place-2`` the placer had put ``u_reset_sync_core`` at the north edge
(y = 293 um), next to the register port, so the reset went north from its pin
and back south before it reached either gate. ``top-place-3`` kept the
synchronizer in a 20 x 8 um region beside the pin (it landed at y = 7.6 um).
The gates got worse, not better:

===================== ========================= ==========================
path                   top-place-2 (ps)          top-place-3 (ps)
===================== ========================= ==========================
rst_core_n to pix_ready -344.1                   -556.4
scan_en to register port (max delay) +4.1        -965.0
===================== ========================= ==========================

The pin's input buffer still fed the register port's copy of the core reset
synchronizer at the north edge (y = 240 um), so the pin net kept its long
branch, and the ``NOR2`` gate of ``pix_ready`` was placed beside the
synchronizer, leaving 300 ps of repeaters to the west pin. The scan enable's
tree also grew into a chain of 16 repeaters toward the register port, where the
flow SDC bounds it to one core cycle. The region was taken out again, and the
next attempt must place the two output gates at their pins and give the reset
net a layer above M5, which only global routing can judge. ``top-place-3`` was
run on the commit after b13da09 with the region added to
``flow/engine_floorplan.tcl``, and that change was not kept.

top-place-4: own synchronizers for the reset gates
---------------------------------------------------

Reading ``top-place-2`` again showed that its failing paths ran through the
test bypass of the shared core reset synchronizer. The functional path, through
the synchronizer's asynchronous set, was not timed at all, because OpenSTA
follows preset and clear arcs only when ``sta_preset_clear_arcs_enabled`` is
set. With that set, and the old netlist, the functional path to ``pix_ready``
read -187.5 ps and the one to ``res_valid`` -26.3 ps (``res_valid`` has the
result link's 425 ps output budget, so 518 ps from the reset).

Three changes went into ``top-place-4``:

* The RTL gives each of the two gates a ``clk_core`` reset synchronizer of its
  own (``u_reset_sync_ready``, ``u_reset_sync_result``), and the floorplan fixes
  each gate's cells and its synchronizer beside the pin. The shared
  synchronizer now drives only the registers.
* The core reset pin moved from the middle of the south edge to the channel
  west of ``u_slice3``, so that the path with the smaller budget is the shorter.
* The three SDCs set ``sta_preset_clear_arcs_enabled``, and the flow SDC keeps
  the one-cycle bound on the way through the gates' own synchronizers. Through
  the test bypass, which both copies share, the reset keeps the four-cycle bound
  of the other reset paths.

The flow SDC also bounds ``scan_en`` like ``test_mode`` (10 ns, no hold
relation). Timed against ``clk_core`` with zero input delay it had cost -224 ps
into the slices' ``scan_en`` pins in an intermediate placement, although both
sign-off modes hold it by case analysis.

===================================== ============ ============
path (SS, placement parasitics)        top-place-2  top-place-4
===================================== ============ ============
rst_core_n to pix_ready (330 ps)       not timed    +8.3
rst_core_n to res_valid (518 ps)       not timed    +6.7
worst setup, every path                -344.1       +1.5
worst hold (FF)                        +10.2        +10.2
===================================== ============ ============

The path to ``pix_ready`` after the change::

    rst_core_n (in)                                   12.3
    wire468/Y (BUFx16f_ASAP7_75t_L)                   68.4
    wire7244/Y (BUFx16f_ASAP7_75t_SL)                153.0
    u_reset_sync_ready.u_stage1/QN (DFFASRHQNx1)     258.0
    _46943_/Y (AOI21x1_ASAP7_75t_SL)                 294.0
    pix_ready (out)                                  321.7
    data required time                               330.0

The run used the placed slice's views, whose clock has no tree, so paths into
and out of the slices are estimates until the routed slice's views are in.
