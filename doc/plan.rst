Fafnir-ILKRX specification
==========================

Fafnir-ILKRX (``ilkrx``) is the receive side of one Interlaken port of the traffic
manager. It takes the deskewed 16-lane bundle from the PCS as 512-bit beats, moves
them into the core clock through an elastic buffer, parses the burst control words,
cuts the data into 32-byte cells, keeps the cells in per-channel linked lists in a
shared store, returns per-channel XON and XOFF to the transmitter on the in-band
calendar, and hands the packets to the queue manager. The chip carries two copies,
one per Interlaken port. The block is hardened as one flat level on ASAP7.

This document is the specification. The ports, registers and every rule seen at them
are in the chapter *Ports and registers*. The chapters *Receive side*, *Burst parser
and cell cutter*, *Cell store* and *Flow control and registers* describe each unit,
*Model checking* the two protocol models, *Physical design* the floorplan, grid and
pin order, and *Verification* the testbench. For the chip integrator, *Integration
notes* describes the hand-off views and how to place, supply, clock and constrain the
block, *Pin order* and *Clock insertion* give the routed block's pins and clock
latencies, and *Release 1.0* names the signed-off release.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - rx clock
     - ``rx_clock_mux``, ``clock_mux_cell``
     - rx
     - glitch-free A/B select with its handshake, and the test clock mux
   * - rx capture
     - ``rx_capture``
     - rx
     - input register (529 flops), write pointer and its Gray copy
   * - elastic buffer
     - ``elastic_buffer``
     - rx, core
     - nine two-clock SRAMs of 64 beats, Gray pointers, drain after a reset
   * - burst parser
     - ``burst_parser``
     - core
     - control-word decode, CRC24, burst and packet state, error marking
   * - cell cutter
     - ``cell_cutter``
     - core
     - word rotation into at most two 32-byte cells a cycle, holdback of a burst's
       last cell until its closing control word
   * - enqueue
     - ``enqueue``
     - core
     - bank choice, bank and link writes, admission
   * - free list
     - ``free_list``
     - core
     - 1,024-cell bitmap, per-bank prefetch, two allocations and two releases a cycle
   * - virtual-FIFO manager
     - ``vfifo_manager``
     - core
     - per-channel head, second, tail, tail flags and count
   * - flow control
     - ``flow_control``
     - core
     - watermarks, round-trip measurement, pool reserve, calendar
   * - dequeue
     - ``dequeue``
     - core
     - round robin over ready channels, bank and link reads, output skid buffer
   * - registers
     - ``apb_slave``, ``core_regs``
     - APB, core
     - APB target, request and acknowledge crossing, configuration and counters
   * - resets
     - ``reset_control``
     - every domain
     - reset synchronizers and the reset handshake between domains
   * - wrappers
     - ``sram_2clk_64x64``, ``sram_bank_256x256``, ``sram_link_256x32``,
       ``clock_gate``, ``clock_mux_cell``, ``sync_2ff``, ``reset_sync``
     - any
     - the only modules that instantiate macros or library cells

The size is set by ``NUM_CHAN``, the number of channels, which may lie between 16
and 96. Only the channel table, the flow-control state and the round robin grow
with it, so it does not change the throughput. It was chosen after the first
synthesis to bring the block nearest 80,000 cells (run records in ``runs/``).

.. list-table:: First synthesis, slow corner
   :header-rows: 1

   * - ``NUM_CHAN``
     - Cells
   * - 64
     - 137,566
   * - 24
     - 96,595
   * - 16
     - 88,012

Each channel costs about 1,070 cells, mostly in the channel table's write and read
multiplexers and the per-channel flow-control state. The delivered design therefore
has 16 channels. With 16 channels the calendar has one slot, so ``cal_slot`` stays 0
and every channel's status is shown on every cycle.

The design grew after that run, and synthesis (``make synth``) of commit 1223c9d gives
100,318 cells at ``NUM_CHAN`` = 16, the 17 SRAM macros included. The planned size of
the block is therefore about 100,000 cells, not 80,000.

The table splits that count by unit. It is written by ``make unit-cells`` from the
flow's own flat netlist, so its total is the count of synthesis. A cell that synthesis
names after a register or library cell of the RTL counts with the unit of that
instance. Other gates carry no name, and each counts with the unit whose registers it
feeds. A gate that feeds several units counts with the one of them that also drives
it, else with the unit of most of its readers. A gate that only ports or macros read
counts with the unit that drives it, or with the unit of most of its drivers. At
commit 1223c9d, 75,876 of the 81,353 unnamed gates feed one unit alone and 454 are
settled by the majority rule. Synchronizers and clock gates count with the unit that
instantiates them. The rx clock mux is counted with the elastic buffer, and the row
for clocking and resets holds the reset control and the test clock muxes of the core
and APB clocks.

.. Generated by make unit-cells at commit 1223c9d; do not edit.

=============================  =======  =======  ======  ======
Unit                           Cells    Share %  Flops   Macros
=============================  =======  =======  ======  ======
Elastic buffer and rx capture    5,326      5.3   2,286
Burst parser                    26,455     26.4   5,375
Cell cutter                      8,827      8.8     811
Enqueue                          9,497      9.5   1,905
Free list                        9,296      9.3   1,148
Virtual-FIFO manager            15,060     15.0   1,919
Flow control                     9,519      9.5   2,023
Dequeue and output queue        13,421     13.4   2,750
APB slave and core registers     2,825      2.8     685
Clocking and resets                 75      0.1      33
SRAM fakeram7_256x256                                         4
SRAM fakeram7_256x32                                          4
SRAM fakeregfile_64x64                                        9
Total                          100,301    100.0  18,935      17
=============================  =======  =======  ======  ======

The burst parser is a quarter of the block. It carries the 512-bit beat through seven
registers, which hold 3,584 of its 5,375 flops, and most of its other cells work out
CRC24 over all eight words of a beat in one cycle or select words into its two-entry
beat queue. The virtual-FIFO manager and flow control are mostly per-channel state
(pointers, flags, counts, watermarks and round trips) with the multiplexers that write
and read it, which is the part that grows with ``NUM_CHAN``. Dequeue adds its output
queue of four 526-bit entries, 2,104 flops.

Bandwidth
---------

In mode A the PCS delivers one beat of eight 64-bit words on every ``rx_clk_a``
cycle, 769.6 million beats a second. Full cells carry 32 bytes, so a beat of data
makes two cells and the core, at 1.475 GHz, sees
``2 x 769.6 / 1475 = 1.044`` cells a cycle. Short packets raise the cell rate,
because every packet ends in a part cell. The worst case is a stream of minimum EOP
bursts of nine words (72 bytes), each followed by a control word: ten words make three
cells, so ``0.3 x 8 x 769.6 / 1475 = 1.252`` cells a core cycle. Mode B
(373.1 million beats a second) gives 0.506 cells a cycle with full cells and 0.607
with minimum bursts.

.. list-table:: Cell rates
   :header-rows: 1

   * - Traffic
     - Mode A (cells per core cycle)
     - Mode B (cells per core cycle)
   * - full cells
     - 1.044
     - 0.506
   * - 256-byte packets, one control word each
     - 1.012
     - 0.491
   * - minimum EOP bursts
     - 1.252
     - 0.607

Every cell costs one bank write, one link write, one bank read and one link read.
At 1.25 cells a cycle in and out, each of the four single-port banks is busy
``2 x 1.25 / 4 = 63%`` of the cycles, and so is each link memory. Dequeue takes a
bank first. Enqueue places its cells in banks that dequeue leaves free, and not in
the bank of the channel's previous cell while another bank has a free cell, so a
two-cell transfer reads two different banks. Only the last free cells of the store
can put a pair in one bank, and dequeue then reads it in two cycles. An enqueue link
write goes to the link memory of the channel's previous tail, which may collide with
a dequeue link read. The write then wins and the transfer waits one cycle, because
the rx side cannot be stalled beyond the elastic buffer.

The cell cutter emits at most two cells a cycle. A beat can give four cells, for
example ``[A9, C(B), B1..B5, idle]`` when cell A5 to A8 is held back, and then takes
two cycles. Five beats of minimum EOP bursts carry four bursts and twelve cells and
need at most eight cutter cycles, against ``5 x 1475 / 769.6 = 9.58`` core cycles in
which they arrive.

The queue-manager port moves up to two cells a cycle, so it has 1.6 times the worst
mode A cell rate in hand when ``qm_ready`` is high.

The testbench workload of 256-byte packets on every channel offers
``8 cells / 33 words x 8 words x 769.6 / 1475 = 1.012`` cells a cycle, so a loss-free
design shows 1,012 cells per 1,000 core cycles at the queue-manager port in steady
state, against the goal of at least 1,000.

Elastic buffer
--------------

The buffer holds 64 beats. The core reads a beat a cycle when the parser is not
stalled, at 1.92 times the mode A beat rate, so the buffer stays nearly empty in
steady state. Its depth covers the pointer synchronizers (two cycles of each clock),
the SRAM read latency, and the cutter's and the enqueue's stalls: in the worst case
the cutter takes 8 cycles for 5 beats and enqueue holds a cell for a link collision,
which together leave the buffer filling by under one beat in ten. A burst of parser
mark operations after an rx reset or a CRC24 error (at most ``NUM_CHAN / 2``
cycles, 8 at 16 channels) fills it by at most 17 beats.

Shares, pool and watermarks
---------------------------

Each channel holds up to ``CHAN_SHARE`` cells of its own and may borrow up to
``BORROW_MAX`` more from the pool of ``1024 - NUM_CHAN x CHAN_SHARE`` cells. A
channel's round trip ``RTT`` runs from the enqueue of the cell that crosses its
watermark (so the 8-cycle XOFF path is inside it) to the last cell that the far end
sends before it stops. In that time a channel can receive ``RTT x 1.25`` cells in
mode A (the peak cell rate) and ``RTT x 0.61`` in mode B. The design uses
``ceil(RTT x 5/4)`` and ``ceil(RTT x 5/8)``, which round the mode B rate up to a
shift and an add. The watermark of a channel is ``CHAN_SHARE + BORROW_MAX - skid``, so
a channel alone never exceeds its own limit.

Because the link carries at most one skid in all, one reserve of the largest skid
covers every channel. Once the free pool falls to the reserve, every channel whose
count has reached ``CHAN_SHARE - skid`` goes XOFF, including channels below their
share, so a channel that starts late cannot take the reserve.

At 16 channels the reset configuration gives these figures.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Mode A
     - Mode B
   * - ``CHAN_SHARE``, ``BORROW_MAX``
     - 32, 120
     - 32, 120
   * - pool
     - 512
     - 512
   * - skid at ``RTT_DEFAULT`` = 64
     - 80
     - 40
   * - watermark at ``RTT_DEFAULT``
     - 72
     - 112
   * - skid at ``RTT_WINDOW`` = 96 (the longest measurable round trip)
     - 120
     - 60
   * - watermark at ``RTT_WINDOW``
     - 32
     - 92

The register block checks every configuration at the longest measurable round trip,
with the mode A skid in either mode, and refuses one that would leave a watermark
under three cells, a pool no larger than the reserve or a share under two cells.
Three cells is the least that lets a channel with an open packet become ready for
dequeue, and a pool above the reserve clears the pool rule whenever no channel
borrows, so a learned round trip can never hold a channel in XOFF for ever, in either
mode or after a rate switch.

Latencies
---------

The plan fixes two latencies. The tail loop (read a channel's tail, bypass the same
cycle's first cell and the previous cycle's update, write the new tail) closes in one
core cycle. XOFF reaches the calendar port within 8 core cycles of the enqueue of the
cell that crosses a watermark: the count is registered one cycle after the table
write, compared in one, registered into the XOFF vector in one, and then waits at
most ``ceil(NUM_CHAN/16) - 1`` cycles for its slot (none at 16 channels, 3 at 64
and 5 at 96).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ps)
     - Insertion cap (ps)
     - Skew cap (ps)
   * - ``core_clk``
     - 0.67796
     - 20.34
     - 380
     - 60
   * - ``rx_clk_a``
     - 1.29937
     - 38.98
     - 450 through the mux
     - 60
   * - ``rx_clk_b``
     - 2.68024
     - 80.41
     - 450 through the mux
     - 60
   * - ``apb_clk``
     - 5.000
     - 150
     -
     - 60
   * - ``scan_clk``
     - 5.000
     - 150
     -
     -

Hold uncertainty is 8 ps on every clock. ``rx_clk_a`` and ``rx_clk_b`` reach the rx
domain through a glitch-free mux of two ICG cells and an OR cell. Each domain root
then passes a test clock mux that selects ``scan_clk`` while ``scan_mode`` is high.
No generated clock is created on the mux outputs: the constraints propagate the port
clocks through the muxes and case analysis picks the path.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Constraints
     - Case analysis
     - Clocks timed
   * - ``func_a`` (main)
     - ``constraints/func_a.sdc``
     - ``scan_mode`` = 0, ``scan_en`` = 0, rx mux on source A
     - ``core_clk``, ``rx_clk_a`` on the rx tree, ``apb_clk``
   * - ``func_b``
     - ``constraints/func_b.sdc``
     - ``scan_mode`` = 0, ``scan_en`` = 0, rx mux on source B
     - as ``func_a`` with A and B swapped
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` on all trees

The neighbours' insertion figures are fixed, so the ports carry no skew budget. The
rx tree reaches about 600 capture flops and the nine elastic-buffer write clocks
behind two mux levels, and its insertion cap of 450 ps holds in both functional
modes. Mode B's longer period gives nothing for hold. The core tree spans the four
84 um banks and must stay within 380 ps.

Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Left inside at the slow corner
   * - rx bundle, mode A
     - input delay 45% of 1299.4 ps (584.7 ps)
     - 675.7 ps less uncertainty and setup
   * - rx bundle, mode B
     - input delay 45% of 2680.2 ps (1206.1 ps)
     - 1393.7 ps less uncertainty and setup
   * - queue manager
     - 270 ps in and out
     - 387.6 ps
   * - calendar
     - 340 ps out
     - 317.6 ps
   * - APB
     - 2.5 ns in and out
     - 2.35 ns

Every crossing and asynchronous input is bounded by a maximum delay of 600 ps, and
the Gray pointers by a bus skew of 600 ps.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - write pointer, Gray, 7 bits
     - rx
     - core
     - two-flop synchronizer
   * - read pointer, Gray, 7 bits
     - core
     - rx
     - two-flop synchronizer
   * - elastic-buffer data
     - rx
     - core
     - through the SRAM, read only behind the synchronized write pointer
   * - reset request and acknowledge of each domain
     - each
     - each other
     - two-flop synchronizer
   * - APB request and acknowledge
     - APB, core
     - core, APB
     - four-phase handshake, payload held stable
   * - rate select and mux interlock
     - core, rx_a, rx_b
     - rx_a, rx_b, core
     - synchronizers inside ``rx_clock_mux``, and an asynchronous clear of the B flops
       that is released only while the select holds A
   * - rx drop count
     - rx
     - core
     - Gray count through synchronizers
   * - interrupt
     - core
     - APB
     - two-flop synchronizer

Resets
------

Each reset pin is active low and asynchronous at the pin. It is sampled by two flops
of its own domain, and the logic uses synchronous reset, because ASAP7 scan flops have
no asynchronous reset. A domain in reset raises a request to each other domain and
stays in reset until every peer has acknowledged, so a reset shorter than a peer's
clock period is never missed. No crossing pointer or Gray count is reset from one
side alone. The side in reset holds its pointer, and after the reset the core steps
its read pointer one Gray step a cycle up to the synchronized write pointer,
discarding the beats (the drain). The rx side writes no beat while either side is in
reset or the drain runs. Pointers return to zero only when both sides are in reset
together. The parser, told of an rx reset, ends every open packet with eop and err and
then waits on each channel for that channel's next SOP. The table in *Ports and
registers* gives the effect of each reset alone.

The rate select is a register inside ``rx_clock_mux`` in the core domain. It changes
only on a switch request and returns to source A only when all three domains are in
reset together, so a reset of one domain alone never moves the rx clock. In that reset
the interlock flops of source B are cleared without an edge of ``rx_clk_b``, which may
be stopped, and those of source A settle from the select on ``rx_clk_a``. The four
interlock flops are the only flops that are not on a scan chain.

Floorplan
---------

The die is a rectangle 1.2 wide to 1 high. The core is sized at 62% utilization,
counting the macros, from the scan-replaced cell area at the chosen ``NUM_CHAN``, and
is sized again whenever ``NUM_CHAN`` changes. With about 15,000 um2 of cells and
14,683 um2 of macros (four banks of 2,793 um2, nine elastic-buffer macros of 234 um2,
four link memories of 351 um2) that is ``sqrt(29,683 / 0.62 / 1.2) = 200`` um high and
240 um wide. Data flows from west to east:

* The nine elastic-buffer macros stand in two columns near the west edge, facing each
  other across a channel of about 25 um, with the rx capture register, both pointers
  and the core-side read register in the channel. The rx pins then cross only one
  8.4 um macro and the rx tree stays small.
* A full-height column of about 80 um between the elastic buffer and the banks holds
  the parser, cutter, enqueue, free list, virtual-FIFO manager, flow control and
  dequeue control. The APB target and core registers sit at its south end near the APB
  pins, and the calendar slot multiplexer at its north end.
* The four banks form a 2 x 2 array on the east side, with a datapath channel of about
  35 um between the two columns that holds the four link memories, the bank write
  multiplexers and the read registers. The bank pins face the channel. The array is
  176 um tall with halos, so the bands north and south of it hold only wiring and the
  calendar output register.
* The output skid buffer lies between the eastern banks and the east edge.

Macros keep halos for their pins and tap rows, stay on the manufacturing grid, and are
only R0 or MY. The chapter *Physical design* gives the coordinates, the pin order and
the power grid.

Power grid
----------

The grid is the ASAP7 rail grid on M1 and M2 with straps on M5 and M6 and the block's
supply pins on the top straps. Macro pins on M4 are joined by M5 straps. Signal routing
stops at M7. Static IR drop must stay within 3% of the supply on each rail, counting
6 mW for each bank, 2 mW for each elastic-buffer macro and 1 mW for each link memory
(46 mW of macros in all) besides the logic. The limit is the block's share, since the
drops of the chip's grid and the block's add.

Scan
----

Every flop except the rx mux interlock flops is a scan flop. There are 16 chains,
``scan_in[k]`` to ``scan_out[k]``, none mixing clock domains: chain 0 holds the rx
domain, chain 1 the APB domain and chains 2 to 15 the core domain, balanced within one
flop. Flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement. Clock gates take ``scan_en`` on their test-enable
pin. No chain ends on a synchronizer's first stage. Shift runs at 200 MHz on
``scan_clk``. Each ``scan_out`` is gated by ``scan_mode``, so it is low in the
functional modes, whatever the state of the last flop of its chain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Ports
     - Clock
     - Use
   * - elastic buffer
     - ``fakeregfile_64x64``
     - 9
     - 1 write, 1 read
     - write rx, read core
     - macro i holds word i; macro 8 holds ``rx_ctrl`` and ``rx_err`` in 16 of its 64
       bits
   * - cell banks
     - ``fakeram7_256x256``
     - 4
     - 1 read or write
     - core
     - 256 cells each, 32 bytes a cell
   * - link memories
     - ``fakeram7_256x32``
     - 4
     - 1 read or write
     - core
     - one per bank, next pointer and the cell's own flags

The kit's views of these macros have typical timing only, so sign-off applies a 10%
derate to them, and every timing, power or drop figure that rests on them is an
estimate. The kit's model of ``fakeregfile_64x64`` has the wrong ports, so the project
has its own models of all three macros for simulation.

RTL freeze
----------

The RTL is frozen as of commit b548b95, at 98,177 cells after synthesis with
``NUM_CHAN`` = 16. It passes the bench, and its routed layout meets setup and hold in
every mode at both corners. A later change to ``rtl/`` needs a reason from a sign-off
report, a review finding or a failing test, and its commit names that reason.

These changes were made after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The burst parser fails the first control word after a core reset, power-up
       included, as it already did after an rx reset (``carry_untrusted`` resets
       to 1). The word counts in ``CRC_ERRORS`` and the burst that it opens is
       discarded.
     - The hazard of case B4 after a core reset. The parser used to accept that
       word unchecked, so a corrupted channel field in it opened a burst on the
       wrong channel and delivered its data there.

With this change synthesis gives 100,318 cells (run route-16h, commit 3c9ffb8 onwards).
