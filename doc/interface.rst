Interface
=========

``stereo_engine`` has three links: the rectifier link on the west edge, the
result link on the east edge and the register port on the north edge. Every
port is registered at the pin. Clock, reset and scan pins are on the south and
north edges.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, asserted low, asynchronous assertion
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     -
     - register port reset, asserted low, asynchronous assertion
   * - ``pix_valid``
     - in
     - 1
     - ``clk_core``
     - a column is offered
   * - ``pix_row_start``
     - in
     - 1
     - ``clk_core``
     - the column is column 0 of a row
   * - ``pix_stripe_start``
     - in
     - 1
     - ``clk_core``
     - the row is row 0 of a stripe
   * - ``pix_left_new``, ``pix_right_new``
     - in
     - 8 each
     - ``clk_core``
     - left and right pixel of the new row
   * - ``pix_left_old``, ``pix_right_old``
     - in
     - 8 each
     - ``clk_core``
     - left and right pixel of the row leaving the window
   * - ``pix_ready``
     - out
     - 1
     - ``clk_core``
     - the engine takes a column in this cycle
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - a result is sent in this cycle
   * - ``res_data``
     - out
     - 24
     - ``clk_core``
     - result (see Results)
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - the receiver can take a result
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``cfg_clk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35 each
     -
     - scan chains, 4 a slice and 3 in the top

Rectifier link
--------------

A column is transferred in a cycle in which ``pix_valid`` and ``pix_ready``
are both high. ``pix_ready`` comes straight from a register, so the rectifier
can gate its line-buffer reads with it. It is high in exactly one cycle of
every ``P = ceil(8 / LANES)`` cycles (2 at the default ``LANES = 4``), always on
the same phase of a free-running slot counter, while the engine is enabled, has
its configuration and is out of reset. The counter restarts when the core
leaves reset, so the phase can change across a core reset. A slot in which ``pix_valid`` is low is lost, and the next transfer can
take place ``P`` cycles later. ``pix_valid`` may be raised or dropped in any
cycle, and the pixels and start bits are only read in a transfer cycle. Row and
stripe boundaries cost no cycles.

The rectifier sends rows of exactly 512 columns. The first column of every row
has ``pix_row_start`` set, and the first column of a stripe has
``pix_stripe_start`` set as well. A column that breaks this framing is handled
as the plan's section on framing describes: the sticky framing bit is set,
columns are discarded with the result ``0x900000`` until the next column with
``pix_row_start``, and the stripe restarts there.

``pix_ready`` is low while ``CONTROL.enable`` is 0, while the core is in reset,
and after a core reset until the core has loaded its configuration. It stays on
its slot schedule through a framing recovery.

Result link
-----------

Every accepted column gives exactly one result, in order, a fixed number of
cycles ``D = 28 + 2P`` (32 at four lanes) after its transfer cycle. ``res_valid`` is high for one cycle
with ``res_data``. The receiver pairs each result with a pixel in a fixed delay
line, so the link has no back-pressure. A result sent while ``res_ready`` is
low is still sent, and the engine counts it in ``OVERRUN_COUNT`` and sets the
sticky overrun bit.

Results
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - disparity, 6 integer and 6 fraction bits (pixels)
   * - 19:12
     - confidence, correlation coefficient in units of 1/256, clamped to 0..255
   * - 20
     - incomplete window (row or column of the window below 6), or discarded
   * - 21
     - low texture (left variance below ``TEXTURE << 8``)
   * - 22
     - low confidence (confidence below ``CONFIDENCE``)
   * - 23
     - discarded column

An incomplete window gives exactly ``0x100000`` and a discarded column
``0x900000``. The arithmetic of the other results is in the plan.

Register port
-------------

The register port is a four-phase handshake in the ``cfg_clk`` domain. The
host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until ``reg_ack`` rises. The engine then holds
``reg_ack`` (and ``reg_rdata`` after a read) until the host drops ``reg_req``,
and drops ``reg_ack`` one or more cycles later. The host may raise the next
request once ``reg_ack`` is low. Addresses are byte addresses of 32-bit
registers. ``reg_addr[1:0]`` must be zero. An access to any other address is
acknowledged, a read returns 0 and a write changes nothing. A write to a
read-only register is acknowledged and changes nothing.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 ``enable``
   * - 0x04
     - ``TEXTURE``
     - read, write
     - 0x020
     - bits 11:0, texture threshold
   * - 0x08
     - ``CONFIDENCE``
     - read, write
     - 0x40
     - bits 7:0, confidence threshold
   * - 0x10
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bit 0 overrun, bit 1 framing error (both sticky), bit 2 core
       configuration loaded (read only, cleared only by a core reset)
   * - 0x14
     - ``COLUMN_COUNT``
     - read
     - 0
     - accepted columns, wrapping at ``2^32``
   * - 0x18
     - ``RESULT_COUNT``
     - read
     - 0
     - results sent, wrapping
   * - 0x1C
     - ``OVERRUN_COUNT``
     - read
     - 0
     - results sent while ``res_ready`` was low, wrapping

Unused bits read as 0. ``CONTROL``, ``TEXTURE`` and ``CONFIDENCE`` are held in
``cfg_clk``, with a copy in ``clk_core`` that the datapath uses. ``STATUS`` and
the counters are held in ``clk_core``.

Accesses
~~~~~~~~

A read of ``CONTROL``, ``TEXTURE`` or ``CONFIDENCE`` is answered in the
``cfg_clk`` domain within three cycles of the request, or of the second
``cfg_clk`` edge after ``rst_cfg_n`` is released if that is later.

A write to one of them updates the register and then sends all three to the
core over the request/acknowledge crossing. ``reg_ack`` rises once the core has
loaded the new values, so a result that the core formats after the acknowledge
uses them. Which results in flight before that see the old or the new
thresholds is free.

A read of ``STATUS`` or a counter, and a write to ``STATUS``, go to the core
over the same crossing. The core takes a snapshot of all 32 bits in one
``clk_core`` cycle, so a counter that moves during a read is never torn. The
value is the one at the cycle in which the core serves the request. A write of
1 to a sticky bit clears it in that cycle, and an event in the same cycle is
lost.

An access that needs the core is not acknowledged while the core is in reset,
except at the first ``cfg_clk`` edge after ``rst_core_n`` falls when the port
took the core's acknowledge at the edge before. Otherwise it completes once the
core has left reset.

With both resets released, every access is acknowledged within 20 ``cfg_clk``
cycles of its request, and ``reg_ack`` falls at the second ``cfg_clk`` edge
after ``reg_req`` falls.

The crossing carries one transfer at a time. The configuration is held in a
holding register without reset, which is loaded only when the request is low
and the acknowledge, as seen through its synchronizer, is low too. The core
loads it when it sees the request rise, so the data is stable for the whole
time that the core can sample it, even when ``rst_cfg_n`` is asserted.

Resets
------

Each reset must be held low for at least 40 ns. Either can be asserted at any
time, alone or with the other.

.. list-table::
   :header-rows: 1

   * - event
     - what is seen
   * - ``rst_core_n`` low
     - ``pix_ready`` and ``res_valid`` fall at once, with no clock edge. No
       column is taken at or after the edge where the reset is seen. Results in
       flight are lost. ``STATUS`` and the counters clear. The core's copy of
       the configuration returns to the reset values.
   * - ``rst_core_n`` released
     - the core asks the register port for the whole configuration. Once it
       has it, ``pix_ready`` resumes if ``enable`` is 1. The engine is in
       recovery, so it discards columns (``0x900000``) until a row start and
       restarts the stripe there. The framing bit stays clear.
   * - ``rst_cfg_n`` low
     - ``reg_ack`` falls at once. ``CONTROL``, ``TEXTURE`` and ``CONFIDENCE``
       return to their reset values. A request in progress is abandoned and
       must be repeated by the host after the reset.
   * - ``rst_cfg_n`` released
     - the register port sends the reset values to the core, so the core stops
       taking columns (``enable`` 0) once they arrive. The core and its
       results run on until then. A request that is high when the port leaves
       reset is taken as a new access.
   * - both
     - as each alone. The core loads the reset values once both have been
       released.

A read of ``STATUS`` or a counter that meets a core reset has one of two
outcomes. The register port watches ``rst_core_n`` through a synchronizer of its
own, and it takes the core's acknowledge only at a ``cfg_clk`` edge where that
synchronizer shows the core out of reset. If it has taken the acknowledge, the
read completes with the value captured before the reset, because the held read
data has no reset. Otherwise the core serves the request again after it leaves
reset and the read returns the value after the reset, which can be taken
before the core has its configuration, with bit 2 at 0. A ``STATUS`` write that
meets a core reset is either done before the reset or repeated after it. A
configuration write that meets a core reset is acknowledged once the core has
loaded the new value after the reset.

The core has its configuration within 20 ``cfg_clk`` cycles after the last
reset is released.

An access in the first ``cfg_clk`` cycle after ``rst_cfg_n`` is released is
taken normally. A column offered in the first cycle after ``rst_core_n`` is
released is not taken, because ``pix_ready`` stays low until the configuration
is loaded.
