lanes-1: slice size against LANES
=================================

The slice was synthesized by ``flow/synth.tcl`` at the three settings of
``STEREO_LANES`` that the architecture allows, from copies of ``rtl/`` that
differ only in ``rtl/stereo_defines.vh``. Counts are Yosys's cells after ABC
mapping at SS, before scan, buffering and repair.

======= ========= =================== ======== ===========
LANES   cycles    M columns/s         cells    area (um2)
======= ========= =================== ======== ===========
2       4         265                 29,300   9,560
3       3         353                 34,134   10,200
4       2         530                 38,950   10,760
======= ========= =================== ======== ===========

Two lanes are nearest the first estimate of 27,000 cells, but the throughput
target is 530 M columns a second, which only four lanes reach, so ``LANES``
stays at 4 and the planned size in the plan is corrected. Area includes the
four macros (5,504 um2).
