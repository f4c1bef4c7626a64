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

The last mutant run caught 30 of 30 mutants and 15 of 20 control mutants.
Sign-off set one more aside as a clock-gate term that only saves power. The
five control survivors cannot be shown by any stimulus that the interface
allows, because every reset lasts at least 40 ns (42 core cycles):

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

Coverage of the RTL by all runs is 100% of lines and 99.3% of branches. The
uncovered branches include the ``test_mode`` arm of the reset synchronizer.

Not run yet
-----------

Gate-level simulation, the scan shift simulation through every chain and the
four-state Icarus simulation of the control outputs after reset need the routed
netlist and are not run yet. Neither is the shift-mode timing of the final
layout at both corners with extracted parasitics, which must show every scan
flop clocked through its clock gate and the chain hops free of hold misses at
the fast corner (review case S1, R9).
