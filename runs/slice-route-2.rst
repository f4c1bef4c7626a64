slice-route-2: the slice back end with an ECO stage
====================================================

The slice was taken again from detailed placement to GDS with the committed
scripts: the 0.96 um gap between the SRAM banks, tie fan-out repair in the
clock-tree stage, a hold margin of 15 ps at the tree and at global routing,
and a new ECO stage between detailed routing and fill. The ECO stage extracts
the routed database, gives badly clocked port registers leaves of their own,
repairs slew, setup and hold on the extracted parasitics and routes every net
again along the new guides.

Two attempts at the ECO failed first. Routing only the touched nets among the
old wires gave a million markers and a crash, so every signal wire is now
removed and routed again, which took 20 minutes and ended with no violation.
Changing the clock pins of registers before ``global_route
-start_incremental`` left stale guides (``DRT-0222``), so the edits now come
after it.

Sign-off (``signoff run signoff/stereo_slice.toml --record``) passes every
check but one:

=========================== ================= =================
item                         slice-route-1     slice-route-2
=========================== ================= =================
setup, SS                    +19.8 ps          +11.3 ps
hold, FF                     -3.8 ps           +8.1 ps
slew                         6 tie pins over   clean
routing markers              2 (M4 spacing)    0
DRC, LVS, gatesim, mutants   not all run       pass
port-register skew, SS       not run           61.2 ps (47.2)
IR drop                      0.46%             0.69%
power                        40.6 mW           40.8 mW
=========================== ================= =================

The port-register skew fails because the ``bc_`` input registers stand in the
middle of the slice, where the register tree's leaves come about 60 ps after
the mean of all registers (288.8 ps)::

    fail port_skew/func/SS/clk_core: 0.06122 ns (at most 0.04715),
         left_old[3]$_DFF_P_/CLK at 0.3501, mean 0.2888; 19 of 288 port registers over

The ECO stage had moved 31 of them onto eight new leaves fed from the
second level of the tree, which brought those to within 20 ps of the mean.
It found only 269 of the 288 port registers, because its walk from the pins
counted hold buffers as logic levels and stopped after six. The walk now
passes buffers, and ``slice-eco-2`` repeats the ECO with it.

The flow's own final report read no parasitics until now: the extraction's
process corner was named apart from the timer's corners. ``flow/finish.tcl``
now writes the extraction as SPEF and reads it into both corners, as the ECO
stage does. The run used the scripts of the commit that adds this record,
except the ECO's walk from the pins and the final report's extraction, which
were changed after it.
