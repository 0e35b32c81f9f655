Receive side
============

The receive side takes a 512-bit beat on every rx clock edge with ``rx_valid`` high,
writes it into a 64-beat elastic buffer and hands it to the burst parser in the core
clock. It is made of four parts:

* ``rx_clock_mux`` selects ``rx_clk_a`` or ``rx_clk_b`` without a glitch and then
  passes the result through the test clock multiplexer. The output is ``rx_clk_g``.
* ``reset_control`` synchronizes the three reset pins and runs the reset handshake
  between the domains.
* ``rx_capture`` holds the input register, the write pointer and the drop count.
* ``elastic_buffer`` contains ``rx_capture``, the nine two-clock macros, the read
  pointer, the drain and the output queue towards the parser.

Kit cells and macros are used only through the wrappers in the table below.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``sync_2ff``
     - two flops, ``sync_meta`` and ``sync_out``
   * - ``reset_sync``
     - two flops that sample the inverted raw reset
   * - ``clock_gate``
     - ``ICGx2_ASAP7_75t_R`` with SE on ``test_enable``
   * - ``clock_mux_cell``
     - test clock multiplexer, ``INVx1_ASAP7_75t_R`` and ``AO22x2_ASAP7_75t_R``
   * - ``clock_switch_cell``
     - two ``DFFLQNx1_ASAP7_75t_R`` for source A, two ``DFFASRHQNx1_ASAP7_75t_R`` and
       an ``INVx1_ASAP7_75t_R`` on their clock for source B, two ``ICGx2_ASAP7_75t_R``
       and ``OR2x2_ASAP7_75t_R``
   * - ``sram_2clk_64x64``
     - ``fakeregfile_64x64``, whole-word writes
   * - ``sram_bank_256x256``
     - ``fakeram7_256x256``
   * - ``sram_link_256x32``
     - ``fakeram7_256x32``

Rx clock
--------

The rate select ``rate_sel_c`` is a core-domain register inside ``rx_clock_mux``. It
takes ``rate_switch_sel`` in the cycle after a ``rate_switch_req`` pulse and returns
to source A only while ``all_in_reset_c`` is high. No other reset touches it.

Each source has an enable that is synchronized by two falling-edge flops of that
source and gates the source in an ICG. The request for source A is
``~rate_sel_c & ~active_b`` and the request for source B is
``rate_sel_c & ~active_a``, so a source is enabled only after the other has been
disabled. The two gated clocks are merged by an OR cell. Because each enable changes
on a falling edge while its clock is low, the ICG passes only whole high phases, and
``rx_clk_g`` never shows a phase shorter than half a period of the source that
drives it.

The two enables are synchronized into the core domain and reported as
``rate_active_c`` (01 source A, 10 source B, 00 switching). Software sees a switch
from A to B as follows:

#. ``rate_sel_c`` and ``STATUS[0]`` change to 1 at the end of the core cycle that
   carries the switch request. ``STATUS[2:1]`` still reads 01 and ``STATUS[3]``
   reads 1.
#. After two falling edges of ``rx_clk_a`` and two core cycles, ``STATUS[2:1]``
   reads 00. ``rx_clk_g`` is stopped low.
#. After two more falling edges of ``rx_clk_b`` and two core cycles,
   ``STATUS[2:1]`` reads 10 and ``STATUS[3]`` returns to 0. ``rx_clk_g`` now runs on
   ``rx_clk_b``.

A switch from B to A runs the same way with the sources swapped. ``STATUS[2:1]``
never reads 11. Both sources must toggle from the write until ``STATUS[3]`` is low.
In the unit testbench a switch took 10 to 13 core cycles from the request to
``STATUS[3]`` low.

The kit has no falling-edge flop with a clear, so the two flops of source B are
rising-edge flops with an asynchronous clear (``DFFASRHQNx1``) on the inverted
``rx_clk_b``. They still change on the falling edge of ``rx_clk_b``. The core-domain
register ``interlock_clear_c`` in ``reset_control`` clears both to the disabled
state, so source A can start without an edge of ``rx_clk_b``. The flops of source A
have no clear, because ``rx_clk_a`` runs whenever a reset is released.

The clear is ``all_in_reset_c`` delayed by a shift of 12 core flops and its own flop,
so it follows the flag 13 core edges late at both ends, and a flag of one cycle
still gives a whole clear. It rises 12 core cycles (8.1 ns) after the rate select
returns to A. A running ``rx_clk_b`` turns its enable off within two of its falling
edges (5.4 ns) of that, so the clear then finds ``active_b`` low and changes nothing.
A stopped ``rx_clk_b`` is low, and its ICG takes the cleared enable while its latch is
transparent, so ``rx_clk_g`` shows no pulse either way.

Out of a reset of all three domains the mux comes up as follows:

#. At the third core edge after the last of the three pins falls, ``all_in_reset_c``
   rises. One core edge later ``rate_sel_c`` is 0, and the request for source B
   falls.
#. If ``rx_clk_b`` runs, ``active_b`` falls within two of its falling edges, and the
   request for source A rises.
#. Twelve core edges after ``rate_sel_c``, ``interlock_clear_c`` rises. If
   ``rx_clk_b`` is stopped, ``active_b`` falls now and the request for source A rises.
#. After two falling edges of ``rx_clk_a``, ``active_a`` rises and ``rx_clk_g`` runs
   on ``rx_clk_a``. From then on the rx domain can see its own reset pin.
#. ``interlock_clear_c`` falls 13 core edges after ``all_in_reset_c``. The core is
   still in reset then or has only just left it, and a switch needs an APB write
   after that release, so ``rate_sel_c`` is 0. The D inputs of both B flops
   already hold the disabled state, and the release needs no timing relation to
   ``rx_clk_b``.

``rx_clk_b`` can therefore be stopped at power-up and through the reset, as long as
it stays low. Stopped high with its enable set, a source keeps its ICG open and holds
``rx_clk_g`` high. With ``rx_clk_b`` stopped, the first ``rx_clk_g`` edge comes at
most about 15 ns after the last of the three pins falls (16 core cycles to the
clear, two falling edges and half a period of ``rx_clk_a``).

Resets
------

Each reset pin is OR-ed with ``scan_mode`` and sampled by a ``reset_sync`` in its own
domain, so an assertion takes effect after two rising edges of that domain's clock.
The pin must stay low for at least one period of its own clock. In scan mode the pins
are ignored and test sets every reset from the synchronizer flops, which are on the
chains.

A domain in reset sets a request flop. The request is synchronized into the peer,
and the synchronized copy is sent back as the acknowledge. The request is held until
the pin is released and the acknowledge is high, and the domain reset is held until
the acknowledge has fallen again. A reset shorter than a peer period is therefore
always seen by the peer. The core domain handshakes with the rx domain and with the
APB domain. The rx and APB domains do not handshake with each other, because they
share no logic.

.. list-table::
   :header-rows: 1

   * - Output
     - Domain
     - High while
   * - ``core_reset``, ``rx_reset``, ``apb_reset``
     - own
     - the pin is low, the request is high, or an acknowledge is high
   * - ``rx_in_reset_c``, ``apb_in_reset_c``
     - core
     - the synchronized rx or APB request is high
   * - ``core_in_reset_r``, ``core_in_reset_a``
     - rx, APB
     - the synchronized core request is high
   * - ``all_in_reset_c``
     - core
     - all three pins are low at the same core edge
   * - ``interlock_clear_c``
     - core
     - ``all_in_reset_c`` was high 13 core edges before

Note that a domain leaves reset only after every peer has acknowledged, so a peer
whose clock is stopped holds it in reset. ``all_in_reset_c`` samples the rx and APB
pins with the core clock instead of using the handshake, because a stopped rx clock
must not prevent the clear of the rate select. The window seen in another domain lies
inside the reset of the domain itself. For example, ``rx_in_reset_c`` rises after
``rx_reset`` and falls before it.

Write side
----------

The capture register samples ``rx_valid`` on every ``rx_clk_g`` edge and samples the
data, ``rx_ctrl`` and ``rx_err`` through a clock gate that opens on ``rx_valid``. In
the next cycle the captured beat is written into the nine macros at the write pointer
when all of the following hold: the beat is valid, the registered full flag is low,
and ``rx_reset``, ``core_in_reset_r`` and the synchronized drain flag are low.
Otherwise the beat is dropped and counted. Macro i holds word i (``rx_data[64i+63:64i]``).
Macro 8 holds ``{rx_ctrl, rx_err}`` in bits 15:0 and zero above.

The write pointer is 7 bits, with a Gray copy kept in a register. The full flag is
registered from a compare of the next Gray write pointer with the synchronized read
pointer whose two upper bits are inverted. A stale read pointer only makes the
buffer look fuller, so the flag is safe.

Read side
---------

The core reads when the synchronized write pointer differs from the read pointer, no
drain or flush is in progress, and fewer than three beats are in flight or queued.
Read data leaves the macros one cycle after the read and enters a three-entry queue
(head and two skid entries). ``eb_valid``, ``eb_data``, ``eb_ctrl`` and ``eb_err``
come from the head register. A beat moves when ``eb_valid`` and ``eb_ready`` are both
high. The read decision does not depend on ``eb_ready`` in the same cycle, because
the queue count includes the read in flight.

With ``eb_ready`` high the buffer can deliver a beat in every core cycle. With
``eb_ready`` low the buffer takes exactly 67 beats (64 in the macros and 3 in the
queue) before the next beat is dropped. ``eb_valid`` is low while ``core_reset`` is
high and while the drain runs.

Drain and pointers at each reset
--------------------------------

A pointer is never cleared by one side alone. The rx side clears the write pointer
and the drop count only while ``rx_reset`` and ``core_in_reset_r`` are both high. The
core side clears the read pointer only while ``core_reset`` and ``rx_in_reset_c`` are
both high. If only one side sees the overlap, the drain below closes the difference
in at most 127 steps.

The drain flag is a core register. It is set while ``core_reset`` is high and in the
cycle after ``rx_in_reset_c`` is high, and it is cleared once ``core_reset`` and
``rx_in_reset_c`` are both low and the read pointer equals the synchronized write
pointer. While it is set the core steps the read pointer one Gray step per cycle
towards the synchronized write pointer and reads nothing. The queue and any read in
flight are discarded from the cycle in which ``rx_in_reset_c`` or ``core_reset`` is
first high. A beat can still move in the first cycle of ``rx_in_reset_c`` (never in
one of ``core_reset``), and from the next cycle ``eb_valid`` stays low until the
drain ends. The flag is synchronized into the rx
domain, where it blocks writes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Rx side
     - Core side
   * - ``rx_rst_n`` alone
     - No beat is written and the write pointer is held. Beats offered during the
       reset are counted as drops. Writes resume in the first cycle in which
       ``rx_reset``, ``core_in_reset_r`` and the synchronized drain flag are low.
     - When ``rx_in_reset_c`` rises, the queue is discarded, ``rx_reset_seen``
       pulses one cycle later, and the drain runs. Every beat delivered before the
       pulse was written before the reset, and none written before it is delivered
       after it.
   * - ``core_rst_n`` alone
     - No beat is written while ``core_in_reset_r`` or the drain flag is high.
       Beats offered then are counted as drops.
     - The read pointer is held while ``core_reset`` is high. The drain runs from
       the core reset until the read pointer reaches the write pointer, so every
       beat written before the reset ended is discarded. ``rx_reset_seen`` does not
       pulse.
   * - ``apb_rst_n`` alone
     - No effect.
     - No effect.
   * - both rx and core
     - Write pointer and drop count return to zero.
     - Read pointer returns to zero. ``rx_drop_count`` follows the cleared count.

Drop count
----------

``rx_drop_count`` counts every beat that was offered with ``rx_valid`` high and was
not written into the buffer: the buffer was full, or ``rx_reset``,
``core_in_reset_r`` or the synchronized drain flag was high. Beats that were written
and then discarded by the drain are not counted. The count is kept in Gray code in
the rx domain, wraps at 65,536, is synchronized bit by bit and converted to binary in
two register stages. A change reaches ``rx_drop_count`` four or five core edges
after the rx count changes.

Scan
----

Every flop of the receive side is a scan flop except the four enable flops of
``clock_switch_cell`` (``sync_meta_a``, ``sync_out_a``, ``sync_meta_b`` and
``sync_out_b``). They are kit instances. The A flops settle from the rate select
within two falling edges of ``rx_clk_a``, and the B flops are cleared by
``interlock_clear_c``, as described under *Rx clock*. In scan mode
``clock_mux_cell`` gives ``rx_clk_g``, ``core_clk_g`` and ``apb_clk_g`` the scan
clock, and every ``clock_gate`` is held open by ``scan_en``.

Ports
-----

.. list-table:: rx_clock_mux
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Domain
   * - ``rx_clk_a``, ``rx_clk_b``, ``scan_clk``, ``core_clk_g``
     - in
     - 1
     - clocks
   * - ``scan_mode``
     - in
     - 1
     - static
   * - ``all_in_reset_c``, ``interlock_clear_c``, ``rate_switch_req``,
       ``rate_switch_sel``
     - in
     - 1
     - core
   * - ``rx_clk_g``
     - out
     - 1
     - clock
   * - ``rate_sel_c``
     - out
     - 1
     - core
   * - ``rate_active_c``
     - out
     - 2
     - core

.. list-table:: reset_control
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Domain
   * - ``core_clk``, ``rx_clk``, ``apb_clk``
     - in
     - 1
     - clocks (``core_clk_g``, ``rx_clk_g``, ``apb_clk_g`` in the top)
   * - ``core_rst_n``, ``rx_rst_n``, ``apb_rst_n``
     - in
     - 1
     - asynchronous
   * - ``scan_mode``
     - in
     - 1
     - static
   * - ``core_reset``, ``rx_in_reset_c``, ``apb_in_reset_c``, ``all_in_reset_c``,
       ``interlock_clear_c``
     - out
     - 1
     - core
   * - ``rx_reset``, ``core_in_reset_r``
     - out
     - 1
     - rx
   * - ``apb_reset``, ``core_in_reset_a``
     - out
     - 1
     - APB

.. list-table:: elastic_buffer
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Domain
   * - ``rx_clk``
     - in
     - 1
     - ``rx_clk_g``
   * - ``rx_reset``, ``core_in_reset_r``, ``rx_valid``
     - in
     - 1
     - rx
   * - ``rx_data``
     - in
     - 512
     - rx
   * - ``rx_ctrl``, ``rx_err``
     - in
     - 8
     - rx
   * - ``scan_en``
     - in
     - 1
     - static in functional modes
   * - ``core_clk``
     - in
     - 1
     - ``core_clk_g``
   * - ``core_reset``, ``rx_in_reset_c``, ``eb_ready``
     - in
     - 1
     - core
   * - ``eb_valid``, ``rx_reset_seen``
     - out
     - 1
     - core
   * - ``eb_data``
     - out
     - 512
     - core
   * - ``eb_ctrl``, ``eb_err``
     - out
     - 8
     - core
   * - ``rx_drop_count``
     - out
     - 16
     - core

``rx_capture`` is instantiated only inside ``elastic_buffer``.

Unit testbench
--------------

The testbench in ``tests/unit/rx`` builds the receive side as the top does, with the
clocks at their real periods (core 677.96 ps, ``rx_clk_a`` 1299.37 ps, ``rx_clk_b``
2680.24 ps), and checks every beat against a scoreboard taken at the write stage.
Run ``make unit-rx`` from the project root. It runs the testbench in Verilator from
zero and from random start values, and in the four-state simulator from unknown and
from all-ones register contents. The last line of each run is ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Step
     - Checked
   * - power-up reset
     - every control output known, source A active
   * - stream in mode A, 10% random backpressure
     - 400 beats delivered in order and intact, no drop
   * - reader stalled
     - exactly 67 beats taken, the rest dropped and counted, full flag high
   * - switch A to B and B to A, traffic halted
     - no ``rx_clk_g`` phase under 649.685 ps, ``STATUS[2:1]`` passes through 00 and
       never reads 11, period of the new source
   * - rx reset alone, mode B and mode A
     - write pointer held, one ``rx_reset_seen`` pulse, no stale or repeated beat,
       first beat taken after the reset delivered
   * - core reset alone, 2 ns in mode B (shorter than one ``rx_clk_b`` period),
       7 ns and 0.7 ns in mode A
     - read pointer held, ``eb_valid`` low during the reset and the drain, no stale
       or repeated beat, first beat taken after the reset delivered
   * - APB reset alone, mode B
     - rate select and source B kept
   * - all three resets together, 20 ns in mode B
     - rate select back to A, pointers and drop count zero
   * - all three resets together, 4 ns in mode B
     - one whole interlock clear after the flag has fallen, source A, 50 beats
       delivered
   * - every full reset
     - ``interlock_clear_c`` equals ``all_in_reset_c`` of 13 core edges before, and
       ``active_b`` falls only on a falling edge of ``rx_clk_b``
   * - every step
     - Gray pointers change one bit per cycle, sent beats equal delivered plus
       dropped plus drained, ``rx_drop_count`` equals the dropped beats
