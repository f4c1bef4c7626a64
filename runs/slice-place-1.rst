slice-place-1: the slice through detailed placement
===================================================

The first full-size run of ``stereo_slice`` at 943 ps, made by
``make LEVEL=stereo_slice detail_place`` at commit e2ca1fc (the databases were
checked against that commit's inputs by their content hashes).

The core was sized from the first synthesis (10,874 um2 of cells and macros by
their LEF areas) at 54%: 75.384 x 268.38 um. The macros stand in two stacks at
the north, the west stack mirrored, pins facing the channel. Scan swapped all
5,351 flops to ``SDFHx1`` and stitched four chains of 1,337 and 1,338 flops.

============================= ========= ========= ========= ============
stage                          WNS (ps)  TNS (ps)  cells     utilization
============================= ========= ========= ========= ============
floorplan                      -30.5     -297      38,946    54.4%
global placement, legalized    -44.6     -134.6    39,232    56.6%
detailed placement, repaired   +1.0      0         39,234    56.6%
============================= ========= ========= ========= ============

After global placement the worst path ran from ``u_colsum.control_pipe[19]``
to ``u_colsum.side_sums[40]``. Repair met it, and the worst path is now the
cross-product lane of the column-sum update::

    Startpoint: u_slice stage_valid[1] ... Endpoint: u_colsum.lane_update[5].product_new[15]
       875.8   data arrival time
       876.8   data required time
         1.0   slack (MET)

SLVT is 0.0% of cells. Hold with ideal clocks is -4.1 ps on the macro data
inputs (the fakeram needs 50 ps of hold), which is left to repair after the
clock tree. The floorplan check passed (constraints match, ``check_setup``
clean, macros legal, supplies connected, pins, stacks, halos, layers and
chains as planned). The early sign-off run on the placed database passed its
lock, placement, sdc, constrained and exceptions checks.

Not run: clock tree, routing, extraction and every sign-off check after
placement.
