Design review
=============

The plan was reviewed before design work by working concrete cases through it. The
table keeps each fault that was shown, the fix that the plan took, and the test or run
that covers it. Bench runs are named by their ``+test=`` plusarg (see *Verification*).
A second set of cases, found later by reading the plan, follows the first, and a third set
covers the change of release 1.1, which moves the supply pins to M7.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - An rx reset alone zeroes the write pointer: Gray 0110111 becomes 0000000, five
       bits change at once, and the core decodes 39 or 91 entries and reads a beat
       written 64 beats earlier. A 2 ns core reset in mode B can be missed by the rx
       side, and 37 delivered beats are read again as good packets.
     - No pointer is reset from one side alone. The side in reset holds, the other
       side steps its pointer one Gray step a cycle to the synchronized one, the core
       drains after either reset, the parser waits for SOP, and reset status crosses
       by request and acknowledge.
     - Bench runs ``rx_reset`` and ``core_reset`` (both modes, a core reset shorter
       than one ``rx_clk_b`` period, a transfer in the first cycle after each reset)
   * - R2
     - critical
     - The rate select sat in a core register with a reset value. A core reset alone
       in mode B returns it to A, and the rx tree loses its clock.
     - The select lives in ``rx_clock_mux``, changes only on a switch request, and
       clears only when all three domains are in reset together.
     - Bench runs ``core_reset`` and ``apb_reset`` (STATUS still B, traffic without
       loss)
   * - R3
     - critical
     - Two link writes in one cycle land in one single-port link memory, and a list
       breaks.
     - A new cell keeps out of its channel's tail bank while any other bank has a
       free cell, two cells of a cycle never share a bank, and a second cell never
       takes its predecessor's bank. When two channels' tails share a link memory,
       the second cell waits one cycle. A first cell whose free cells all lie in its
       tail's bank takes that bank, and the second cell then waits a cycle.
     - Pipeline model (case P1); bench runs ``backpressure`` (case P1, two
       channels' cells in one beat) and ``workload``, whose R3 probe counts the
       second cells held for a shared link memory and fails either run at none (89
       and 29 in ``make bench-probes`` at cd9d358, *Verification*, Store probes);
       cell store unit bench cases ``link_meet`` and ``fill_and_empty`` (few free
       banks); bench run ``admission`` (*Last free cells in a tail's bank*);
       link-write assertion in ``enqueue``. The top-level bench does not
       force a reduced set of free banks, and sign-off's bench runs without the
       probes.
   * - R4
     - critical
     - Enqueue and dequeue update one channel in one cycle, and a packet is orphaned
       or a cell is sent and freed twice.
     - The table merges both updates, forwards a same-cycle link write to the read,
       and masks a picked channel until its update lands.
     - Pipeline model (case P2); bench runs ``backpressure`` (case P2, back-to-back
       short packets on one channel, queue manager always ready) and ``workload``,
       whose R4 probe counts the meets and fails either run at none, and
       ``backpressure`` also when no meet empties the channel (655 meets with 11
       emptying in ``backpressure`` and 1,530 in ``workload``, ``make bench-probes``
       at cd9d358); cell store unit bench case ``meet_empty``
   * - R5
     - critical
     - The 2 x 2 bank array is 176 um tall in a 200 um die, which leaves bands too
       small for the per-channel flops planned there.
     - Banks move east and a full-height column of about 80 um holds the core logic.
     - Placed run with the floorplan check and the layout picture
   * - R6
     - major
     - A watermark of limit less a peak-rate skid goes negative for small shares, so
       every channel is XOFF from reset and never recovers.
     - Each channel's watermark is ``CHAN_SHARE + BORROW_MAX`` less its own skid,
       one pool reserve covers the link's single skid, and a configuration that
       leaves a watermark under three cells or an unfunded reserve is refused.
     - Bench runs ``flow_control`` and ``admission`` (refused configuration)
   * - R7
     - major
     - The round trip measured to the last cell shrinks to a few cycles or grows to a
       backpressure pause.
     - The window starts at the crossing cell's enqueue, closes at XON or after
       ``RTT_WINDOW``, discards windows with no cell, keeps the largest value, never
       below ``RTT_DEFAULT``, and reloads at a rate switch.
     - Bench run ``flow_control`` (far end whose loop changes, long stall,
       ``RTT_VALUE`` against the far-end model)
   * - R8
     - major
     - The skid left out the XOFF path, so a channel and the reserve end 10 cells
       short.
     - The round trip is timed from the crossing cell's enqueue.
     - Bench run ``flow_control``; XOFF latency probe, at most 8 cycles from the
       crossing cell's enqueue to XOFF at ``cal_xon``, with crossings required in
       ``flow_control``, ``admission`` and ``backpressure`` (20, 33 and 22 checked,
       worst 2 cycles, ``make bench-probes`` at cd9d358) and seen to fail by
       ``xoff-latency-bad``; calendar-latency assertion in ``flow_control``, which
       a count path slower than ``COUNT_DELAY`` leaves blind
   * - R9
     - major
     - A tail's flags lived in its predecessor's link entry, so a missing EOP, a drop
       or a bad CRC could not mark the stored last cell.
     - Each link entry holds its own cell's flags, the tail's flags stay in the table
       until its successor arrives, and a channel is ready only when its first two
       cells hold an EOP or it holds three cells.
     - Bench run ``errors`` and ``admission``
   * - R10
     - major
     - 230 x 192 um is 67% utilization, not 62%.
     - The core is sized from the scan-replaced cell area plus the macros at 62%.
     - Floorplan check in CI
   * - R11
     - minor
     - At ``NUM_CHAN`` = 16, ``cal_slot[SW-1:0]`` becomes ``cal_slot[-1:0]``.
     - ``SW = max(1, clog2(ceil(NUM_CHAN/16)))``, with the slot held at 0.
     - Lint of the RTL at ``NUM_CHAN`` = 16 and 96

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - major
     - With the pool at the reserve, a channel below its share is still XON. Once the
       reserve has been used by earlier channels' skid, it sends at full rate, its
       ninth cell finds no pool, and up to a skid of cells is dropped.
     - While the free pool is at or below the reserve, every channel whose count has
       reached ``CHAN_SHARE`` less its skid (zero if negative) is XOFF.
     - Bench run ``flow_control`` (64 channels, ``CHAN_SHARE`` 8, ``BORROW_MAX``
       150, round trip 80)
   * - S2
     - major
     - A bit error in a control word's channel field files the next burst under
       another channel's open packet, and the packet is delivered as good.
     - On a bad CRC24 the burst that the word opens is discarded, every open packet
       ends with eop and err, and each channel discards data until its next SOP.
     - Burst model (case B1); bench run ``errors`` (case B1)
   * - S3
     - major
     - After an rx reset, a packet whose middle burst was lost is joined to its
       first burst and delivered without error.
     - When an rx reset is reported, every open packet ends with eop and err, and each
       channel waits for its own next SOP. The first control word after an rx reset
       or a core reset, power-up included, is handled as one with a bad CRC24.
     - Burst model (cases B2 to B4); bench run ``rx_reset`` (cases B2 to B4); bench
       run ``core_reset`` (case B4 after a core reset)
   * - S4
     - major
     - A learned round trip lowers a watermark to one cell, two cells of an open
       packet are never ready, and the channel stays XOFF for ever.
     - Configurations are checked at the longest measurable round trip and need a
       watermark of at least three cells, a funded reserve and a share of at least
       two.
     - Bench run ``admission`` (refused configuration); bench run ``flow_control``
   * - S5
     - major
     - With a backlog, link-memory collisions keep dequeue below line rate for
       72-byte packets.
     - None needed in the plan's form: the cell store forms each transfer from its
       channel table (head, second and third pointers with their flags), so a link
       collision delays only a table refill, not a transfer. One channel alone is
       still limited by its dependent refill reads (see *Cell store*).
     - Bench run ``backpressure``: 72-byte packets on every channel after a 200-cycle
       stall move 1,333 cells per 1,000 cycles against 1,253 offered
       (``FIGURE backlog_cells_per_kcycle``)

Release 1.1 cases
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - critical
     - The chip's M8 straps land on the M7 pins only where they cross them. With the
       block fed along the whole pin, its analysis sees no drop on M7, and the chip's
       analysis stops at the V7 cuts, so the M7 run between landings is counted by
       neither. Both shares can then pass while the sum breaks the 3% limit.
     - The block's supply pins are M7 shapes at the landing sites alone, at the widest
       landing pitch and the offset that the integration notes allow (10.8 um, VDD at
       5.4 um, VSS 5.4 um above). The block's drop is held to 1.5% per rail by a goal
       of the sign-off configuration. The first grid (a pair every 10.8 um, landings
       every 16.2 um) dropped 2.33% on VDD, so the pairs now stand every 5.4 um.
     - Sign-off ir check fed at the landing sites, with the goal; the top-level grid
       trial of ``make handoff`` at that pitch and offset, which fails on release 1.0's
       abstract (``make top-trial-bad``)
   * - P2
     - minor
     - Setup was closed at SS and hold at FF only. The SRAM views are typical only, so
       an SRAM read into a register keeps its clock-to-output at SS while the capture
       clock grows, and such a path can be worst for hold at SS.
     - Hold is closed at SS and FF in all three modes, and the SS hold figure is
       recorded.
     - Routed timing report of each mode at both corners; sign-off slack check (hold
       at SS and FF in every mode)
   * - P3
     - minor
     - A 0.288 um M7 strap blocks every track centre within 0.232 um of its own, 7 or 8
       tracks, so two separate straps take about 14.5 of the 168.75 tracks in 10.8 um.
     - VDD and VSS of a pair lie 0.072 um apart, so a pair blocks 12 or 13 tracks.
     - Global route of the new grid, no M7 edge crowded in any run. With the link
       memories 4.3 um apart, 8 or 9 gcell edges on M2 and M4 at the mouths of their
       gaps went over the router's reserve. With the gaps at 5.8 um, route-17e's first
       global route had none, route-17g, the layout of release 1.1, had one edge one
       track over the reserve (*Route-17 runs*), and route-18a, the layout of release
       1.2, has none (*Route-18 runs*). The detailed router ends with no violation.

