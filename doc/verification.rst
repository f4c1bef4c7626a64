Verification
============

The reference model (``model/stereo_model.py``) was written from the
specification before the RTL. ``tests/gen_cases.py`` drives it with seeded
scenes and writes the cases in ``tests/cases``. The top-level testbench
(``tb/stereo_engine_tb.sv``) was written from the specification by an engineer
who did not write the RTL. It sees only the ports of ``stereo_engine``, and the
slice is tested where it stands, in all eight places.

Testbench runs
--------------

Every run writes the configuration over the register port first, checks every
result against the case's expected results and its latency against ``D``, and
checks the transfer spacing, the handshake rules of the register port and that
``pix_ready``, ``res_valid`` and ``reg_ack`` are low while their reset is low.
A register acknowledge set at a ``cfg_clk`` edge where the core was in reset
fails in every run.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - sustained stripe of 7,168 columns, throughput and latency figures,
       centre-column latency (R3, R5)
   * - ``stalls``
     - random gaps and bursts of ``pix_valid``, counter read while it moves
   * - ``overrun``
     - random ``res_ready``, overrun count and sticky bit, write 1 to clear
   * - ``framing``
     - early row starts after odd and even counts, missing row start, stripe
       start without row start (R8)
   * - ``directed``
     - zero-padded lanes (R6), peaks at 19.4 and 23.4 (R7), ties, zero
       variance, all-0 and all-255 windows
   * - ``registers``
     - reset values, read-back, unused bits, unmapped and misaligned addresses,
       thresholds changed while results are in flight
   * - ``core_reset``
     - core reset in mid-row at a random offset in a cycle (R1), recovery to
       the next row start (S2), first cycle after release
   * - ``cfg_reset``
     - register-port resets during an access and during traffic (S3)
   * - ``reset_sweep``
     - core reset held with no traffic, then every status register (R4), and a
       core reset in each core cycle of reads and writes (R2)
   * - ``reset_random``
     - both resets at their minimum length, alone and together, from a random
       start state

Assertions in the RTL check that no macro is read and written in one cycle and
that the configuration holding register loads only while the crossing is idle.
The second was seen to fire in three runs on a copy of the design in which the
crossing ignored the acknowledge.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level and runs every run of the level's configuration on each. A slice
mutant is built into the slice module, so it is present in all eight slices of
the top. The last runs gave:

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - all modules
     - control logic
   * - ``stereo_engine``
     - all ten
     - 30 of 30
     - 15 of 20
   * - ``stereo_slice``
     - ``workload``, ``stalls``, ``directed``
     - 29 of 30
     - 14 of 20

At the top, sign-off proved three more mutants equivalent and set one aside as
a clock-gate term that only saves power. The five control survivors cannot be
shown by any stimulus that the interface allows, because every reset lasts at
least 40 ns (42 core cycles):

* the reset of the result line's valid bits (rtl/engine_result.v), whose
  inputs reset and empty the 29 stages within the reset,
* the reset term of a column-sum read register's clock gate, whose register
  is reloaded by every valid column before use,
* the reset term of a macro write enable, and the resets of two broadcast
  copies (slices 0 and 1, and slice 6). These allow at most the write of the
  column in flight and a stale hop valid bit. After a core reset the stripe
  restarts as row 0, whose stored sums read as zero, so that word is rewritten
  before it is read, and the hop bit is the case that the plan's section on
  framing shows to be harmless.

The slice needs ``stalls`` and ``directed`` as well as ``workload``. An
inverted enable of the side-sum history gate (rtl/slice_window.v) shifts the
history in idle cycles, which only gaps between columns show. A found bit held
at 1 (rtl/slice_best.v) lets a slice with no valid lane win on an invalid
score, which the directed case shows.

The six control survivors of the slice and the one other survivor cannot be
shown at the top's ports either. The top reads neither ``win_valid`` nor
``lsum_valid``, and it takes a winner record or left sums only for a kept,
complete column, in the cycle after the slice has loaded them for that column.
After a core reset the first column that reaches the slices is a row start.

* The reset of the slice's stage valid line (rtl/stereo_slice.v). The
  broadcast valid bits are low from the first edge of a core reset, so the 16
  stages are empty long before release, and every register group that the
  line drives is also opened or cleared by the reset itself.
* The slice reset held off (rtl/stereo_slice.v). It also leaves the history
  and score valid bits and the winner record uncleared, and lets the columns
  in flight write their words. The row start clears those valid bits and
  restarts the stripe as row 0, whose stored sums read as zero, the record is
  reloaded before the top reads it, and the stale hop valid bit is the framing
  case above.
* The reset terms of the gates of a column-sum read register, the variance
  register and the products of lanes 4 to 7 (the last one inverted), in
  rtl/slice_colsum.v and rtl/slice_variance.v. These registers have no reset,
  and every column loads them before it reads them. Values loaded during a
  reset reach only windows that hold columns from before the row start, which
  are incomplete or have no valid lane. The inverted term also opens the
  product gate in idle cycles, after the column sums have taken the products.
* The score gate of lanes 0 to 3 held open (rtl/slice_lanes.v). Its extra
  loads come at or after the edge at which the winner record takes the scores.
* In the draw over all modules, lane 7 taking its leaving left pixel from the
  port register in stage 2 in place of the held copy (rtl/slice_colsum.v). The
  two differ only when a core reset has cleared the broadcast register, and
  the slice reset then stops that column before its write-back, while its
  result is lost with the reset.

Coverage
--------

Sign-off measures line and branch coverage over all runs of a level's
testbench, and CI runs the check at both levels with the bench::

    signoff run signoff/stereo_engine.toml --only lock,design,bench,coverage
    signoff run signoff/stereo_slice.toml --only lock,design,bench,coverage

Both levels must reach 90% of lines and of branches. The slice's own
configuration runs ``workload``, ``stalls`` and ``directed``, with the slice
tested where it stands in the top. The figures below are for the RTL with the
separate reset synchronizers of the ``pix_ready`` and ``res_valid`` gates, on
which every run passed.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - lines
     - branches
   * - ``stereo_engine``
     - all ten
     - 1,214 of 1,214 (100%)
     - 419 of 422 (99.3%)
   * - ``stereo_slice``
     - three
     - 796 of 796 (100%)
     - 225 of 225 (100%)

The three branches that no run takes are the two clamps of the sub-pixel
disparity (``rtl/engine_subpixel.v``) and the ``test_mode`` arm of the reset
synchronizer.

Gate-level simulation
---------------------

Sign-off repeats every run of a level's bench on its synthesized netlist and
on the netlist of its final database, from three random start states and from
all ones, with zero-delay cells built from the Liberty files::

    signoff run signoff/stereo_slice.toml --only gatesim

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - run
     - result
   * - ``stereo_slice``
     - synthesized
     - ``workload``, ``stalls``, ``directed``
     - each passes from all four starts
   * - ``stereo_slice``
     - final database, after the ECO stage
     - ``workload``, ``stalls``, ``directed``
     - each passes from all four starts
   * - ``stereo_engine``
     - synthesized, and final database (``top-route-1``)
     - all 10 runs of the bench
     - each passes from all ones and from random starts 1 and 2; from start 3
       every run stops at time 0 on the SRAM wrapper's one-port assertion in
       ``u_slice3`` (open, see Known weaknesses)

Own checks on the netlists
--------------------------

``flow/check_copies.py`` reads a top netlist and traces the nets on each
slice's ``bc_valid`` and ``rst_n`` pins back through buffers and inverters to
the cell that drives them. It fails unless slices ``2k`` and ``2k+1`` share one
flip-flop and the four pairs have four, so that synthesis or the flow cannot
fold the broadcast's per-pair copies into one register. It runs after the
top's synthesis (and so in CI) and on both tops' routed netlists
(``make check_copies_final``). It failed on the synthesized top before the
copies carried ``keep`` (every slice's ``bc_valid`` on one flop, every
``rst_n`` on another), and fails on the bad netlist of
``tests/cases/bad_metrics`` (``merge_copies.py``).

Two more checks of the project's own cover what sign-off does not simulate. The
targets ``check_scan_shift`` (at either level) and ``check_xstate`` take the
routed netlists by default and the placed ones with
``NETLIST_STAGE=detail_place``.

``flow/check_scan_shift.py`` holds ``scan_en`` and ``test_mode`` high, shifts
a random stream into every ``scan_in`` port at 100 MHz and requires it back at
the matching ``scan_out`` exactly as many cycles later as the stitching
reported flops on that chain, so every chain is flushed end to end. It prints
the flops of each chain (review case R11). It also requires the chains to
hold every scan flop of the netlist, and it fails when the chain report is
newer than the netlist. At the top, each slice is simulated from the slice's
netlist and a chain through a slice is expected to have the length of the
slice chain that it reaches, plus that of the tail of top flops that follows
it (the chain report's ``tail`` lines). The tail's first flop must take its
``SI`` from the slice's ``scan_out`` pin that the report names.

``flow/check_xstate.py`` runs the top with the slices inside in Icarus
Verilog from an all-X start. Both resets are held for their minimum of
40 ns, and ``pix_ready``, ``res_valid`` and ``reg_ack`` must be known from
3 ns after assertion to the end. After release the testbench sets
``CONTROL.enable`` and sends eight columns, and ``pix_ready`` and ``res_valid``
must each rise at least once.

On the routed slice (the final database after its ECO stage) the scan shift
check passed::

    python3 flow/check_scan_shift.py stereo_slice --stage final

.. code-block:: text

    ok   chain 0 clk_core: 1337 flops, flushed in 1337 shifts
    ok   chain 1 clk_core: 1338 flops, flushed in 1338 shifts
    ok   chain 2 clk_core: 1338 flops, flushed in 1338 shifts
    ok   chain 3 clk_core: 1338 flops, flushed in 1338 shifts
    4 chains, 5351 flops, 1538 shift cycles, 180 s
    scan shift check: PASS

Before the top was routed, the scan shift check at the top ran on the placed
top with the routed slice netlist inside::

    python3 flow/check_scan_shift.py stereo_engine --stage detail_place \
        --slice-netlist build/stereo_slice/final.v

All 35 chains passed, with 47,332 flops in all. Each of the 32 chains through
the slices has 1,337 or 1,338 flops, the two ``clk_core`` chains of the top
have 2,207 flops each and the ``cfg_clk`` chain has 110. The two top chains
are still over the intended 1,500 flops (review case R11), which stays an open
item. The four-state check ran on the same netlists::

    python3 flow/check_xstate.py --netlist build/stereo_engine/detail_place.v \
        --slice-netlist build/stereo_slice/final.v

It passed with no unknown output. All eight columns were taken, and
``pix_ready`` was high in 75 cycles and ``res_valid`` in 8. Both checks
passed again on the routed top (``top-route-1``) with the same figures.

Each check was seen to fail on a faulty copy of these netlists:

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - result
   * - scan shift
     - one flop of slice chain 0 bypassed by its successor's ``SI``
     - chain 0 shifts through 1,336 flops, not 1,337
   * - scan shift
     - one scan flop added to the slice on no chain
     - 5,352 scan flops in the netlist, 5,351 on the chains
   * - scan shift
     - the routed slice netlist written before the last stitch
     - chain report newer than the netlist
   * - four-state
     - the reset term of the register port's acknowledge cut in the top
     - ``reg_ack`` unknown from 55 ns, 389 unknown samples
   * - floorplan (chains)
     - the slice's chain report with chain 0 at 1,450 flops
       (``tests/cases/bad_chains``), on the placed top of ``top-route-11``
     - eight chains of 1,507 flops, over 1,500
   * - scan shift
     - the top's chain report with the tail of chain 0 said to follow
       ``u_slice1`` (``tests/cases/bad_chains``), same netlist
     - the tail of chain 0 follows ``u_slice1/scan_out[0]``, not
       ``u_slice0/scan_out[0]``

Own drop check at the top
-------------------------

Sign-off's drop check loads a hardened block as one node, joined at 1 mOhm to
the centre and to both ends of each of its supply pin shapes. A slice's supply
pins are its full-height M5 straps, so its whole current (40.8 mW) enters the
top's grid at about 40 points a rail, each through one via pair. This reads
3.61% of VSS drop at the slices' nodes, against the top's 2% share. The
slice's own drop, 0.64% to 0.69%, is signed off separately at the slice.

``make ir_spread`` (``flow/check_ir_spread.tcl``) stands in for that part of
the check. In a session of its own it takes each slice's supply pins off the
nets and puts a load cell on every 5.4 um of each strap, whose pin is that
piece of the strap and whose current is an equal share of the slice's power
from its own sign-off run. A second session reads that database, takes every
other cell's power from the top's sign-off run, gives the layers the
platform's sheet resistance (M8 and M9 that of M7), feeds each rail over its
M9 pins and solves both rails with OpenROAD's ``analyze_power_grid``. It fails
when either rail drops more than the top's limit (``ir_drop_pct``, 2%), or
when a slice has fewer than 100 strap pieces, fewer than 1,000 cells
have a power figure, or a voltage file is empty.

On ``top-route-4`` it reads::

    FAIL ir_spread VDD: 3.76% (26.3 mV, at most 2.0%) at clkbuf_4_4__f_u_merge.spine\[5\].record_clk (469.7460, 28.8900)
    ok   ir_spread VSS: 0.99% (6.9 mV, at most 2.0%) at FILLER_270_3314 (179.0100, 73.4400)

The VDD failure is a fault of that layout's grid, seen by sign-off at the same
cells (4.11%): the top rail of the last row under ``u_slice5`` had no via to
M5 between two channels (``runs/top-route.rst``). It is also the check's
failure on a faulty input.

On ``top-route-6``, whose grid reaches that rail, it reads::

    ok   ir_spread VDD: 0.88% (6.2 mV, at most 2.0%) at FILLER_422_3314 (179.0100, 114.7500)
    ok   ir_spread VSS: 0.92% (6.5 mV, at most 2.0%) at FILLER_424_3314 (179.0100, 115.0200)

Sign-off reads 3.00% on VDD and 3.61% on VSS there, both at the node on which
it puts ``u_slice2``'s current. Both rails are pending with reason 'tool:',
and this check stands in for them.

Revision check
--------------

``make check_revisions`` (``flow/check_revisions.tcl``) reads the base and
revision B databases of one stage (``REVISION_STAGE``, ``final`` by default)
and fails unless:

* the outlines share their west, south and north edges, and revision B is
  6% (within 0.5%) of the base width narrower at the east;
* both have the same signal ports, every north, south and west pin has the
  same layer and shape, and every east pin has the same layer, depth and span
  against the new edge, so that the east pins keep their order and offsets;
* every supply pin shape of the base west of the strip is in place, and one
  that crosses into the strip is cut back to the new edge;
* both place the same slices, of the same master, at the same places and
  orientations, none of them in the strip, and the slice's abstract (size, pin
  shapes and obstructions) is the same in both databases.

A missing database fails it. On the placed databases of the base and of
revision B it passes, and it fails on revision B with a moved west pin and
reordered east pins, and with a moved slice (``tests/cases/bad_metrics``).

RTL freeze
----------

The RTL is frozen at commit 03a8655, which gave the reset gates on
``pix_ready`` and ``res_valid`` their own synchronizers. Later changes to
``rtl/`` need a reason from a report, a review or a failing test, and are
recorded with it:

* The one-port check on the SRAMs (no read and write in one cycle) moved from
  ``sram_256x128`` into ``slice_colsum``, where it holds from the slice's first
  reset on. Reason: sign-off's gate-level runs of the top from random start 3
  failed at time 0 on it (``top-route-1``), because the flops behind the enables
  hold any value before a reset. The check is simulation-only; the synthesized
  netlists of both levels were compared byte for byte before and after the
  change and are identical.
* The merge tree's first level compares each winner's own score from a
  register of its own at the spine (``best_q`` in ``engine_merge``), loaded
  from the record by the winner's lane in the cycle in which the record
  arrives, in place of the middle sample of the shifted candidate. The two are
  equal in every cycle, because both registers load together from one record.
  Reason: every setup miss of ``top-route-6`` in sign-off (-20.0 ps at SS, 53
  endpoints) ran from a spine's winner index, a net of 69 loads, through the
  lane shift and the compare into the first level. The bench passes on the
  changed RTL (14 of 14). The synthesized top has 28,294 cells by Yosys's count, against 26,483
  before. The change has been through the flow to global route only
  (``top-grt-5``).
* Every register of the broadcast's per-pair copies (``engine_broadcast``)
  carries ``keep``, which the synthesis script copies from the register's wire
  to its flops. Reason: the synthesized top had one flop on the ``bc_valid``
  pins of all eight slices and one on their ``rst_n`` pins, where the RTL has
  one copy for each pair. The change adds attributes only; the copies check
  below holds the netlist to it.

Known weaknesses
----------------

At the top, the gate-level runs of ``top-route-1`` from random start 3 stopped
at time 0 on the SRAMs' one-port assertion, which fired before any reset. The
assertion now holds from the first reset on (see RTL freeze); the gate-level
runs have to be repeated on the next routed top to close this.

Run ``reset_sweep`` fails without any mutant at seeds 21 and 23, which are not
in the run list. There ``rst_core_n`` falls exactly on a ``clk_core`` edge, and
the bench's core-side check reports ``pix_ready`` high while the reset is low.
The cfg-side check allows 50 ps around an edge and the core-side check allows
none, so this is a race in the bench's check rather than a fault seen at the
pins. It is listed here and the run list is unchanged. The slice's seven
mutant survivors are explained with the mutant figures above.

The routed slice (``slice-route-4``) keeps four clock buffers whose outputs
drive nothing (``clkbuf_leaf_6``, ``12``, ``14`` and ``16`` of
``clk_core_regs``): its ECO stage moved their registers to leaves of their own
and predates the removal of emptied leaves, which only the top's ECO rounds
run. They stay until the slice is built again.

The slice's timing views and flat timing disagree at the slices' pins, and the
cause was not found. On ``top-route-7`` flat timing read the path from
``u_result.line_kept[3]`` into ``u_slice7``'s ``bc_valid`` 45 ps worse at SS than
sign-off through the view (-16.2 against +29.3 ps), a path that only the
merge of the broadcast's register copies made possible, and the winner paths
from ``u_slice7`` to the spine 7.4 ps worse at FF. The top's third ECO stage
answers with a margin (14 ps of hold on paths from a slice), not with a better
model; a
path whose difference exceeds the margin can still fail in flat timing while
sign-off passes it (``top-route-9``: -1.6 ps at FF in flat timing, +5.8 ps at
sign-off; ``top-route-13``: -0.4 ps of hold at SS from ``u_slice2`` into the
spine, where sign-off reads at least +14.0 ps).

The third ECO stage repairs on estimated wires for the nets that it changes
(placement, with M2's resistance at every corner), which reads those nets
slower than routed at FF, so its hold margins shrink once routed; its second
pass repairs on the first pass's extraction, but the second pass's own nets
are estimated in turn.

The stages that edit the clock with their own database calls and run no
repair after the edit (``eco_clock``, ``eco_trunk``) report their placed
figures with no wire on the nets that they changed: in a probe session on
``top-route-17``'s extraction, a net whose pin was taken off and put back
timed with the driver's own slew at its far load, and
``est::estimate_parasitic_net`` did not change that. ``top-route-18``'s
``eco_trunk`` read hold -65.3 ps after placement, where the extraction of its
routed result reads +4.0 ps. Their decisions are taken on the extraction
before any edit (``eco_trunk`` on the old wire divided at the branch point),
but their placed figures are no guide. ``eco_trunk`` puts its buffer at the
corner of the L from the driver to the load, where the tree builder's wire
turns, not at a point read from the routed wire; the root net's new route
came out shorter than the old wire on the east half, so the east slices'
clock moved 10 ps from the prediction (``runs/copies.rst``).

With the scan tails, the last flop of each chain through a slice drives a
``scan_out`` port, which mode ``func`` constrains like the other ports, so 32
more registers are port registers (100 in ``top-route-12``, all within
21.0 ps of their mean). They enter the ECO rounds' port register groups, and
``top-route-11``'s first round made 63 groups against 55 in ``top-route-10``;
whether these groups moved the clock branches of the west input registers
was not established.

The west input registers ``u_framing.*_pin`` hung behind a 135 um tree stage
that is mostly wire, so their clock came late at FF and early at SS against
the registers' mean (27 ps and 10 ps in ``top-route-12``). Their paths had only
19 to 26 ps between the setup slack at SS and the hold slack at FF, and the
base closed them with SLVT delay cells and the final stage's swaps back to LVT
(``top-route-13``: setup +3.7 ps, hold +2.5 ps at sign-off). Five trials at the
clock-tree stage (``top-cts-6``, ``top-cts-7``, ``revb-cts-3``) did not narrow
the gap on the placement estimate, and revision B's registers, 10 ps further
off, were not closed (``revb-route-5``). Since commit 3da3226 the ECO rounds
feed their gate through a chain of repeaters, whose delay slows from FF to SS
as the tree's mean does; ``revb-route-7``'s third stage left none of them short
of hold and its sign-off reads setup +16.1 ps and hold +5.6 ps. The registers
still come 14 to 18 ps late at FF and 20 to 30 ps late at SS against the mean
(second round's extraction), which the delay cells on their data paths pay for,
and the gate feeds touched ten gates on the base, seven on revision B, of which
only the west input registers' had failed before. In ``revb-route-5`` a pass
that had found no setup violation ended its placement at -2.1 ps of setup
after adding its delay cells; which cell took the slack was not established.

The ECO rounds' gate feeds (``flow/gate_feeds.tcl``) plan every chain at one
figure a repeater stage (19.0 ps at FF, 35.0 ps at SS in the first round, the
median of the tree's chain stages on the extraction in the second). The stages
differ by place: on ``revb-route-7``'s first-round extraction the west input
registers' chain along the congested south strip took 22 to 28 ps at FF and 41
to 48 ps at SS a stage, and the feed's own net gave 3.7 ps more to the chain's
first repeater, which the plan leaves out. Those registers came out 25.5 ps
late at FF and 34.6 ps late at SS, where the plan had said 6 ps, and the second
round, planning on the median, built the same chain again. On the base the same
gate came out 19.0 ps late at FF and 33.4 ps at SS. Both rounds' figures for
the nets that they add rest on the placement estimate until the next round's
extraction. In a round, a later clock's call measures the chains of an earlier
clock's call in the same round on their estimates; ``cfg_clk`` had no gate to
feed in these runs, so no chain was planned on such a figure.

On revision B the third stage's incremental routing stops on DRT-1231 (a kept
pin without an access point in the router's worker) in both passes, on
``u_subpixel.curvature_step_3[22]``'s scan input in ``revb-route-2``, and the
pass then routes every signal net again. That run's figures are therefore not
repaired on the wires that it ends with: the final stage read hold +3.3 ps on
its extraction, where the second pass had repaired to 6 ps on the first pass's.
No new cell stood within 2 um of the pins that stopped ``revb-route-1``, and the
cause was not found. The same pin stopped ``revb-route-4``'s first pass, with
the flop at the same place, (403.542, 15.660) um, in ``revb-route-3`` and
``revb-route-4``; ``top-route-11``'s first pass stopped on the scan input of
``u_subpixel.gradient_step_2[5]``, which also stopped both passes of
``top-route-12`` and ``top-route-13`` with the flop at the same place,
(475.362, 16.740) um. Every pin that has stopped the router so
far is an input of an ``SDFHx1`` scan flop: ``SI`` of
``u_subpixel.curvature_step_3[22]`` (``revb-route-2`` to ``revb-route-4``) and of
``u_subpixel.gradient_step_2[5]``, ``D`` of ``u_subpixel.curvature_up_1[16]``
(``revb-route-1`` and ``revb-route-3``) and ``SE`` of ``u_status.column_count[28]``.
None of the five third-stage passes of ``top-route-15`` and ``revb-route-7``,
whose ECO rounds placed the gate feeds' repeaters and other delay cells, stopped
on it; the cause is still not known.

Not run yet
-----------

Sign-off timed the routed slice in mode ``shift`` at SS, TT and FF with
extracted parasitics (run ``slice-route-3``), which is the check named for R9:
sign-off times the registers behind the clock gates there, setup has 3.6 ns
to spare, and
one chain hop misses hold at FF by 0.1 ps. On the routed top (``top-route-1``)
sign-off timed mode ``shift`` at SS, TT and FF: setup has 5.0 ns to spare and
hold 6.6 ps at the least. The four-state check and the scan shift check
passed on the routed top: 35 chains and 47,332 flops, each chain flushed, the
two top ``clk_core`` chains at 2,207 flops (review case R11, still over the
intended 1,500). Flat timing of the two
routed levels ran and failed in mode ``func`` on the balance between the slices'
and the top's clock trees (``runs/top-route.rst``). On ``top-route-2``, built
against slice views that now carry the slice's wires, the balance passes (19.6
ps at SS, 8.7 ps at FF) and flat timing fails on hold (-58.9 ps at FF) and on
setup (-3.4 ps at SS); sign-off's gate-level runs pass there from all four
start states. On ``top-route-4`` flat timing puts the slices within 0.5 ps
(SS) and 4.0 ps (FF) of the top's registers, meets setup (+3.0 ps) and misses
hold by 4.5 ps at FF, and the four-state check passes on its routed
netlists. On ``top-route-6`` flat timing puts the slices within 0.3 ps (SS) and
2.0 ps (FF) of the top's registers, finds sign-off's setup miss (-20.0 ps at
SS) and misses hold by 9.5 ps at FF, mostly on the port input registers, in
both modes. The four-state check and the scan shift check pass on its routed
netlists: 35 chains and 47,332 flops, each chain flushed. On ``top-route-7`` flat timing puts the slices within 15.5 ps (SS) and
8.3 ps (FF) of the top's registers, misses setup by 16.2 ps at SS on three
paths into ``u_slice7``'s reset that sign-off passes, and misses hold by 11.1 ps
at FF on the winner paths from ``u_slice7`` that sign-off reads at -3.7 ps. The
four-state check and the scan shift check pass on its routed netlists: 35
chains and 47,500 flops, each flushed. On ``top-route-9`` (the third ECO
stage, one pass) flat timing puts the slices within 16.3 ps (SS) and 9.0 ps (FF)
of the top's registers, meets setup (+1.8 ps at SS) and hold at SS (+8.1 ps),
and misses hold by 1.6 ps at FF on three winner paths from ``u_slice7`` that
sign-off reads at +5.8 ps; the four-state check passes on it, and the scan
shift check was not run on it. On ``top-route-10`` (the stage's second pass)
flat timing puts the slices within 16.2 ps (SS) and 9.0 ps (FF), meets setup
(+5.9 ps at SS) and hold at SS (+7.7 ps), and misses hold by 0.8 ps at FF on
two port input paths, where it applies the input delay 7.6 ps earlier than
sign-off, which reads +6.8 ps there; the four-state check and the scan shift
check (35 chains, 47,500 flops, each flushed) pass on it. The scan shift check was not run on
``top-route-2`` to ``top-route-5``: at the top it needs about 28 GB, and it was
not run beside the other jobs of those sessions.
