Flow control and registers
==========================

``flow_control`` turns the cell count of every channel into the XON and XOFF bits of
the in-band calendar, measures each channel's round trip and derives the pool
reserve from it. ``apb_slave`` and ``core_regs`` form the register block: the APB
target in the ``apb_clk`` domain, and the registers, counters and configuration check
in the core domain. This chapter describes how these parts work and what they add to
the rules of the interface chapter. All figures are for ``NUM_CHAN`` = 64 and the
reset configuration (``CHAN_SHARE`` 8, ``BORROW_MAX`` 120, ``RTT_DEFAULT`` 64,
``RTT_WINDOW`` 96) unless a row says otherwise.

Thresholds
----------

Each channel has a skid, the cells that can still arrive after it shows XOFF. It is
taken from the channel's round trip ``RTT`` at the peak cell rate of the mode,
``ceil(RTT x 5/4)`` in mode A and ``ceil(RTT x 5/8)`` in mode B, and computed as
``(5 RTT + 3) >> 2`` or ``(5 RTT + 7) >> 3``. A channel is XOFF when either rule
holds:

* its count has reached its watermark, ``CHAN_SHARE + BORROW_MAX - skid``,
* the free pool has fallen to the reserve and its count has reached its share floor,
  ``CHAN_SHARE - skid``.

A negative watermark or floor counts as zero. The free pool is
``1024 - NUM_CHAN x CHAN_SHARE - POOL_USED``, and the reserve is the skid at
``RTT_MAX``. The pool rule is evaluated as ``POOL_USED >= pool - reserve``, with the
right side registered, so that the cycle compare is a single 11-bit compare.

.. list-table:: Thresholds at 64 channels
   :header-rows: 1

   * - Configuration
     - Round trip
     - Mode
     - Skid
     - Watermark
     - Floor
     - Pool low at ``POOL_USED``
   * - reset
     - 64
     - A
     - 80
     - 48
     - 0
     - 432
   * - reset
     - 64
     - B
     - 40
     - 88
     - 0
     - 472
   * - reset
     - 96 (longest measurable)
     - A
     - 120
     - 8
     - 0
     - 392
   * - reset
     - 96 (longest measurable)
     - B
     - 60
     - 68
     - 0
     - 452
   * - ``BORROW_MAX`` 150
     - 80
     - A
     - 100
     - 58
     - 0
     - 412
   * - ``BORROW_MAX`` 150
     - 80
     - B
     - 50
     - 108
     - 0
     - 462

The last two rows are the case in which one channel stays idle while the other 63 fill
the pool. When ``POOL_USED`` reaches 412, the free pool is 100 cells, every channel
goes XOFF (the floor is 0), and the idle channel can still store a whole skid of 100
cells in its own 8 cells and the 100 free pool cells, under its limit of 158.

Thresholds are not stored per channel. A scan reads the round trips of one calendar
row (16 channels) per cycle, four cycles before that row is shown, and turns them into
16 watermarks and floors through a two-stage skid pipeline. The counts of the row are
then compared in the cycle before the row goes to the port. A new round trip, a mode
change or a new configuration therefore reaches the compare within
``ceil(NUM_CHAN/16) + 4`` cycles (8 at 64 channels).

The mode is B only while the rx clock multiplexer reports source B as enabled. While
a switch is in progress the larger mode A skid is used.

Calendar
--------

``cal_slot`` steps through ``0 .. ceil(NUM_CHAN/16) - 1``, one slot per core cycle,
and ``cal_xon`` shows the 16 channels of that slot, with bits of channels at or above
``NUM_CHAN`` held at 0. Both are driven straight from registers, so the port budget of
340 ps is left to the wires. While the core is in reset the slot is 0 and every bit is
0. After the reset ends, every bit stays 0 for another ``ceil(NUM_CHAN/16) + 8`` cycles
(12 at 64 channels, 14 at 96) while the thresholds of every row are computed, and
then the slots rotate from 1.

XOFF latency
~~~~~~~~~~~~

The count of a channel shows a new cell ``COUNT_DELAY`` cycles after the cycle in
which ``enq_evt_valid`` shows it. The present virtual-FIFO manager gives its table
itself as ``chan_count``, so ``COUNT_DELAY`` is 1. The path to the port is then:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - T
     - The crossing cell is enqueued and the table is written at the end of the cycle.
   * - T + ``COUNT_DELAY``
     - The count shows the cell. If the channel's row is the next slot, the count is
       compared and the result is registered into ``cal_xon``.
   * - T + ``COUNT_DELAY`` + 1
     - The port shows XOFF if this is the channel's slot.
   * - T + ``COUNT_DELAY`` + ``ceil(NUM_CHAN/16)``
     - Latest cycle in which the channel's slot comes round.

The worst case is T + 5 at 64 channels and T + 7 at 96 channels. The requirement of 8
cycles holds for any ``COUNT_DELAY + ceil(NUM_CHAN/16) <= 8``, so a store that adds
one more register to ``chan_count`` still meets it at 96 channels, with no cycle to
spare. You must set the ``COUNT_DELAY`` parameter of ``flow_control`` to the store's
real delay, because the round-trip measurement samples the counts at those cycles.

``flow_control`` contains an assertion of this latency. For every channel whose
crossing it detects at cycle T, and whose count stays at or over that watermark while
the round trip, ``BORROW_MAX + CHAN_SHARE`` and the mode stay unchanged, the
channel's bit must be 0 in the last slot of that channel that ends by T + 8.

Round-trip measurement
----------------------

A free-running 10-bit cycle counter stamps the events. Each channel has a round trip,
a window flag, a stamp and a result. The measurement runs four cycles behind the
enqueue events, when the counts of the enqueued channels are known. For each of the
two enqueue slots the watermark of the channel is computed from its round trip, and the
cell is the crossing cell when the count before it was under the watermark and the
count after it is at or over it.

.. list-table:: Window rules
   :header-rows: 1

   * - Event
     - Effect
   * - Crossing cell, no window open
     - The window opens and the stamp takes the cycle of the cell.
   * - Crossing cell, window open
     - Ignored. The open window goes on.
   * - Later cell of the channel, window open
     - The result becomes the larger of the round trip and the cell's time since the
       stamp.
   * - The calendar shows the channel XON after it has shown it XOFF in this window
     - The window closes.
   * - ``RTT_WINDOW`` cycles after the stamp
     - The window closes. A cell in that cycle still counts, so the longest
       measurement is ``RTT_WINDOW``.
   * - Window closes with at least one later cell
     - The round trip takes the result in the next cycle.
   * - Window closes with no later cell
     - Nothing changes.
   * - Reset, ``RTT_CTRL``, a rate switch request or an accepted ``CONFIG_APPLY``
     - Every round trip and ``RTT_MAX`` take ``RTT_DEFAULT`` at once, and every open
       window is closed without a measurement.

A second cell of the same channel in the crossing cycle does not count. The status
that the calendar evaluates is delayed to line up with the enqueue events, so a cell
stored before the XON is always counted, and a cell stored up to
``ceil(NUM_CHAN/16) - 1`` cycles after it can be. A window waits for the calendar to
show XOFF before an XON can close it, because each row is evaluated only once a
rotation. If the count falls under the watermark before the channel's slot comes
round, the window runs for the whole ``RTT_WINDOW``. An ``RTT_WINDOW`` of 0 acts as
1024 cycles. A cell in the closing cycle is then 1024 cycles after the stamp, which
the 10-bit count reads as 0, so the longest measurement is 1023.

``RTT_MAX`` is found by the same scan: the largest round trip of each row is taken
in two stages, each of which picks the largest of four values from all six compares at
once, and it is kept over a pass of all rows, and the value is published after every
whole pass that started after the last reload. It follows a new round trip within
``2 x ceil(NUM_CHAN/16) + 4`` cycles (12 at 64 channels). ``RESERVE`` follows
``RTT_MAX`` two cycles later, and the pool rule two cycles after that.

Register block
--------------

Access crossing
~~~~~~~~~~~~~~~

``apb_slave`` takes the address, write data, strobes and direction in the APB setup
phase and holds them in registers. It then raises ``reg_req``, a level that
``core_regs`` synchronizes with two flops. Only once the synchronized request is seen
does ``core_regs`` copy the held payload into its own registers, so the payload is a
qualified crossing. The access is performed in the next cycle, and ``reg_ack`` rises
with the read data and the error flag held in registers. ``apb_slave`` synchronizes
``reg_ack``, takes the response and completes the access with ``apb_pready``.
``reg_req`` then falls, ``reg_ack`` follows, and ``apb_slave`` raises no new request
until it has seen ``reg_ack`` low. A read takes 5 ``apb_clk`` cycles from the setup
phase to the end of the access.

While ``core_in_reset_a`` is high, an access ends in the cycle after its setup phase
with ``apb_pslverr`` high and reads 0. If the core enters reset while a request waits
for its acknowledge, ``apb_slave`` drops the request and ends the access with
``apb_pslverr``. The reset controller holds the core in reset until the APB domain has
seen the reset, so the dropped request has fallen at the core before its reset ends
and is never performed afterwards. A write that the core performed just before its
reset is then cleared by it. An APB reset drops the request as well. The core finishes
an access that it has started and drops its acknowledge when it sees the request low.

``apb_irq`` is ``reg_irq`` after two synchronizer flops and one output flop, and is low
while the APB domain is in reset.

Register decisions
~~~~~~~~~~~~~~~~~~

The register map is that of the interface chapter. These points complete it:

* All 12 address bits are decoded. An address with bits 1:0 not zero is unmapped, and
  a write to an unmapped address ends with PSLVERR and changes nothing.
* ``pstrb[0]`` writes bits 7:0 and ``pstrb[1]`` bits 15:8 of a read-write register.
  Bits above a register's field are ignored and read as 0.
* ``CHAN_SHARE``, ``BORROW_MAX``, ``RTT_DEFAULT`` and ``RTT_WINDOW`` read back their
  staged values. The active values are not readable.
* ``CONFIG_APPLY``, ``RTT_CTRL`` and ``RATE_SWITCH`` act only on a write with
  ``pstrb[0]`` set. ``CONFIG_APPLY`` and ``RTT_CTRL`` also need bit 0 set.
* Event inputs are registered once before they reach the counters and interrupt bits.
  The clear rule applies to the registered events, so an event counts after a clear
  when its registered copy falls in the clear's cycle.
* ``IRQ_STATUS[1]``, ``[2]`` and ``[3]`` are set in every cycle with a nonzero
  registered count of their events. ``IRQ_STATUS[4]`` is set when ``RX_DROPS``
  changes while the core is out of reset, so drops counted across a core reset raise
  no interrupt.
* ``IRQ_STATUS[5]`` is set in the first cycle after the request in which the active
  source field equals the requested source. A request for the source already active
  sets it three core cycles after the write.

Configuration check
~~~~~~~~~~~~~~~~~~~

The check runs continuously on the staged values, in four registered stages: the
longest round trip ``R = max(RTT_WINDOW, RTT_DEFAULT)`` (1023 when ``RTT_WINDOW`` is
0), the product ``NUM_CHAN x CHAN_SHARE`` and ``CHAN_SHARE + BORROW_MAX``; then the
mode A skid of ``R`` in two stages, ``5 R`` and ``(5 R + 3) >> 2``; then the verdict.
A ``CONFIG_APPLY`` write raises ``config_hold`` in the next cycle, which stops enqueue
from taking cells. Four cycles after the write the apply takes the check's result
together with the registered store-empty flag, which by then counts the last cell
taken. The constant multiply and the skid never sit in the APB write path. The staged
values are written at least one access before the apply, which is many times the
pipeline depth.

The check takes the mode A skid in both modes, because a rate switch does not check
the active configuration again and the mode A skid is never the smaller one. It
demands a pool larger than that skid, because the pool rule
(``POOL_USED >= pool - reserve``) holds with ``POOL_USED`` at 0 when the pool equals
the reserve.

An accepted configuration becomes active, clears ``STATUS[4]`` and reloads every round
trip to the new ``RTT_DEFAULT``. The reload keeps every round trip within the longest
one that the check allowed for. ``config_hold`` then stays high for 8 more cycles,
until the cell store and flow control hold every value derived from the new
configuration. A refused configuration sets ``STATUS[4]`` and ``IRQ_STATUS[0]``,
leaves the active one as it was and lowers ``config_hold`` at once. The cycles are
listed in *Cell store* (Admission).

Ports
-----

.. list-table:: ``flow_control`` (parameters ``NUM_CHAN``, ``COUNT_DELAY``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``reset``
     - in
     - 1
     - core clock and synchronous reset
   * - ``chan_count``
     - in
     - ``NUM_CHAN`` x 11
     - cell count of each channel, registered
   * - ``pool_used``
     - in
     - 11
     - pool cells in use, registered
   * - ``enq_evt_valid``, ``enq_evt_chan``
     - in
     - 2, 2 x CW
     - cells stored this cycle
   * - ``cfg_share``, ``cfg_borrow``
     - in
     - 10, 11
     - active ``CHAN_SHARE`` and ``BORROW_MAX``
   * - ``cfg_rtt_default``, ``cfg_rtt_window``
     - in
     - 10, 10
     - active ``RTT_DEFAULT`` and ``RTT_WINDOW``
   * - ``mode_b``
     - in
     - 1
     - source B is active
   * - ``rtt_reload``, ``rtt_clear``
     - in
     - 1, 1
     - one-cycle pulses that reload every round trip
   * - ``rtt_rd_chan``, ``rtt_rd_value``
     - in, out
     - CW, 10
     - round trip of the selected channel, one cycle later
   * - ``rtt_max``, ``reserve``
     - out
     - 10, 11
     - largest round trip and pool reserve
   * - ``cal_xon``, ``cal_slot``
     - out
     - 16, SW
     - calendar port

.. list-table:: ``apb_slave``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``reset``
     - in
     - 1
     - APB clock and synchronous reset
   * - ``apb_psel`` ... ``apb_pstrb``
     - in
     - 1, 1, 1, 12, 32, 4
     - APB4 requester signals
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - out
     - 32, 1, 1, 1
     - APB completer signals and interrupt
   * - ``core_in_reset_a``
     - in
     - 1
     - the core is in reset, in the APB domain
   * - ``reg_req``, ``reg_addr``, ``reg_wdata``, ``reg_strb``, ``reg_write``
     - out
     - 1, 12, 32, 4, 1
     - request level and held payload
   * - ``reg_ack``, ``reg_rdata``, ``reg_slverr``, ``reg_irq``
     - in
     - 1, 32, 1, 1
     - acknowledge level, held response and interrupt level from the core domain

.. list-table:: ``core_regs`` (parameter ``NUM_CHAN``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``reset``
     - in
     - 1
     - core clock and synchronous reset
   * - ``reg_req`` ... ``reg_write``
     - in
     - 1, 12, 32, 4, 1
     - request from ``apb_slave``
   * - ``reg_ack``, ``reg_rdata``, ``reg_slverr``, ``reg_irq``
     - out
     - 1, 32, 1, 1
     - response and interrupt level
   * - ``evt_crc_err``, ``evt_proto_err``, ``evt_pcs_err``, ``evt_bursts``
     - in
     - 4 each
     - parser events, counts per cycle
   * - ``evt_cells_in``, ``evt_cells_drop``, ``evt_cells_out``, ``evt_packets_out``
     - in
     - 2, 2, 2, 1
     - store events, counts per cycle
   * - ``rx_drop_count``, ``store_empty``, ``pool_used``
     - in
     - 16, 1, 11
     - status for ``RX_DROPS``, ``STATUS[6]`` and ``POOL_USED``
   * - ``cfg_share``, ``cfg_borrow``, ``cfg_rtt_default``, ``cfg_rtt_window``
     - out
     - 10, 11, 10, 10
     - active configuration
   * - ``config_hold``
     - out
     - 1
     - holds the input of the cell store around an apply, to ``enqueue``
   * - ``mode_b``, ``rtt_reload``, ``rtt_clear``, ``rtt_rd_chan``
     - out
     - 1, 1, 1, CW
     - to ``flow_control``
   * - ``rtt_rd_value``, ``rtt_max``, ``reserve``
     - in
     - 10, 10, 11
     - from ``flow_control``
   * - ``rate_switch_req``, ``rate_switch_sel``
     - out
     - 1, 1
     - switch request pulse and requested source, to ``rx_clock_mux``
   * - ``rate_sel_c``, ``rate_active_c``, ``rx_in_reset_c``
     - in
     - 1, 2, 1
     - rate select, active source and rx reset status, core domain

Unit testbench
--------------

The unit testbench in ``tests/unit/regs`` connects ``reset_control``, ``apb_slave``,
``core_regs`` and ``flow_control`` to a model of the cell store and of the rate
select. It runs at 20 and 64 channels with ``COUNT_DELAY`` 1 and at 96 channels with
``COUNT_DELAY`` 1 and 2, in both simulators, and from zeros and random register
contents. The make include for it
is in ``tools/`` (see the README there). Two runs with faults must fail: a calendar bit
held at XON must trip the latency assertion, and a store that is slower than
``COUNT_DELAY`` must fail the bench's own latency check.

.. list-table:: Results
   :header-rows: 1

   * - ``NUM_CHAN``
     - ``COUNT_DELAY``
     - Checks passed
     - Longest XOFF latency (cycles)
   * - 20
     - 1
     - 251 of 251
     - 3
   * - 64
     - 1
     - 281 of 281
     - 5
   * - 96
     - 1
     - 294 of 294
     - 7
   * - 96
     - 2
     - 294 of 294
     - 8

The bench covers reads and writes of every register with their reset values,
unmapped and unaligned addresses, byte strobes, writes to read-only registers, every
counter with a clear that meets an event and saturation, ``IRQ_STATUS`` with a clear
that meets an event and ``apb_irq``, six refused configurations (share under 2,
watermark of 2, unfunded reserve, a pool equal to the skid, an ``RTT_WINDOW`` of 0,
store not empty), a pool one cell larger than the skid, a configuration that only the
mode B skid would pass, refused in both modes, the pool reserve case with one idle
channel, the calendar rotation, the XOFF latency for channels of every slot at every
slot phase, round trips closed by XON and by the window limit, an empty window,
``RTT_CTRL``, the rate switch with its reload, and APB accesses during and across core
and APB resets.
