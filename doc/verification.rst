Verification
============

The top-level testbench ``ilkrx_tb`` (``tb/ilkrx_tb.sv`` with its tests in
``tb/ilkrx_tests.svh``) drives ``ilkrx`` only through its ports and judges it against
the reference model in ``model/ilkrx_ref.sv``. It was written from the chapter *Ports
and registers* and the parser rules of *Model checking*, without the RTL. The design
stands once as ``dut`` with its own ``NUM_CHAN``, and the SRAM macros are the models in
``tb/macros/``. The bench's ``NUM_CHAN`` (16) must match the design's, because it sets
the widths of ``qm_chan`` and ``cal_slot``. The first register read of every run
compares it with ``ID[7:0]``, and the traffic, channel numbers and configurations of
the runs scale with it.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - Clocks and resets
     - All five clocks at their specified periods, with fixed phase offsets. The
       core period comes from ``+period_ns``. ``rx_clk_b`` can be held low and
       restarted on its own grid. The three resets start low together and are then
       pulsed one at a time by the reset runs.
   * - Far end
     - Builds Interlaken words from packets: burst control words with SOP, channel,
       EOP_Format and CRC24, data words, and idle words to close a burst. Bursts of
       different channels are interleaved in round-robin order. A burst is started
       only when the channel is XON in the far end's copy of the calendar, which is
       the calendar seen at the port a fixed loop of core cycles earlier. Directed
       bursts with injected faults go ahead of the round robin. A directed burst can
       be held open at a beat boundary, and beats sent during an rx reset can be
       hidden from the model as lost.
   * - Queue-manager sink
     - Drives ``qm_ready`` (always high, stalled, or high with a set chance),
       checks every transfer's form, rebuilds each packet from its transfers and
       hands it to the scoreboard.
   * - Calendar monitor
     - Checks that ``cal_slot`` steps once a cycle and wraps, keeps the last XON
       bit of every channel, and feeds the far end's delayed copy.
   * - APB requester
     - APB4 reads and writes with strobes, a timeout on ``apb_pready``, and a way
       to abandon an access when the APB reset is asserted.
   * - Reference model
     - Parses the words as they are driven on ``rx_data``, predicts every
       delivered packet and every counter, and runs admission and the XOFF
       thresholds on cell counts seen at the ports.

Every data word carries its channel, a packet number and its word index, so a word
that reaches the wrong packet never compares equal. Byte 0 of the first word of a
delivered packet must name its channel and word 0.

Running the bench
-----------------

The make rules are in ``tools/sim.mk``. ``make sim`` builds the bench in Verilator
(``--binary --timing``) and runs every run in turn, printing each run's wall time,
exit code and verdict. ``make sim-four-state`` runs the same runs in the four-state
simulator, where the checks for unknown values on the control outputs become
meaningful. The runs and their seeds are read from the ``bench`` entry of
``design.json``, which sign-off also runs, and ``SIM_RUNS=errors:7`` limits either
target to one run. Logs go to ``SIM_DIR`` (``build/tb`` unless you set it).

Both targets also compile ``tb/ilkrx_probes.sv``, which binds the probes of *Store
probes* into the design, and give ``+probes``, with which a run fails when the probes
are not bound. Sign-off builds the bench from ``design.json`` without this file,
because it also runs the bench on netlists, where the probed names are gone. Its runs
print that the probes are not bound, and check neither the XOFF latency from the
enqueue nor the hazard counts. ``make bench-probes`` runs both targets and the two
bad-input targets of the probes.

You select a run with ``+test=NAME`` and seed it with ``+seed=N``. The bench uses its
own random generator, so a run repeats exactly in any simulator. Each run prints its
phases, packets delivered and counter comparisons as it goes, and ends with
``BENCH PASS`` or ``BENCH FAIL``. A failed check prints a line with ``ERROR``. After
40 errors the run stops. A watchdog ends every run at 400 us of simulated time. The
eleven runs take about 6 s together in Verilator on a loaded machine, none longer than
1.5 s (``admission``), and about 20 s in the four-state simulator. The Verilator build of the whole
design takes about 22 minutes with four threads on a loaded machine, so you should
build once and rerun the binary.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 18

   * - Run
     - Stimulus and checks
     - Findings
   * - ``workload``
     - Mode A, a beat on every rx cycle, every channel, 256-byte packets in one burst
       and a quarter of 512-byte packets in two. After a warm-up of 2,500 cycles the
       cells accepted at the port are counted over 10,000 core cycles and printed as
       ``FIGURE cells_per_kcycle N``. Every packet exact, every counter exact.
     -
   * - ``mode_b``
     - Rate switch to B, then mixed packets of 64 to 1,024 bytes at the rx_clk_b rate
       on every channel,
       including 64 and 72-byte packets and a last burst of 72 bytes. ``RESERVE`` in
       mode B. Then the full store of *Full store and short packets*.
     -
   * - ``rate_switch``
     - A to B to A through ``RATE_SWITCH`` and ``STATUS`` with the link halted and
       the store empty, traffic in each mode, ``IRQ_STATUS[5]`` and ``apb_irq``, a
       request for the selected source, ``RTT_MAX`` and ``RESERVE`` after each
       switch, ``RX_DROPS`` still 0. Last, six packets in scan mode (*Traffic in scan
       mode*).
     - R2
   * - ``rx_reset``
     - rx reset alone in mid-traffic: two rx_clk_a periods in mode A, one held
       through a ``STATUS`` read in mode A (``STATUS[5]``), 1.2 rx_clk_b periods in
       mode B. Beats continue in every rx cycle, including the first after the
       release. ``RX_DROPS`` growth against the beats offered in reset,
       ``IRQ_STATUS[4]``, the rate select kept. Cases B2, B3 and B4 follow in mode A
       with the link quiet around each reset, and ``RX_DROPS`` must grow by exactly
       the beats sent in reset.
     - R1, S3
   * - ``core_reset``
     - Core reset alone in mid-traffic: 30 ns in mode A with a read during it that
       must end with PSLVERR, 2 ns (less than one rx_clk_b period) in mode B. An
       access that starts in the first apb_clk cycle after the release must end with
       PSLVERR (a write of ``CHAN_SHARE`` in mode A, which must leave the register
       at its reset value, and a read in mode B). A read that starts five apb_clk
       cycles after the release must complete without error, and ``STATUS`` must
       still show the source in use. Configuration registers back to their reset
       values, cycles to the first transfer printed. Around both resets every
       packet fits in one burst (256 bytes in mode A, 8 to 256 bytes in mode B).
       After each reset the link is halted and the port drained, and the packets
       whose SOP was sent after the reset was asserted are judged in link order.
       Those not delivered must all come before the first delivered one, none may
       end with ``qm_err``, at least one must be delivered, and ``CRC_ERRORS`` must
       read exactly 1. The run prints how many were missing. Case B4 follows in
       mode A after a core reset with the link still. The run powers up with
       ``rx_clk_b`` held low and starts it for the switch to B. Last, ``rx_clk_b``
       is stopped low in mode B and all three resets are pulsed together for 30 ns.
       ``STATUS`` must then read source A without PSLVERR, ``RATE_SWITCH`` and
       ``RX_DROPS`` 0, and 30 packets sent on ``rx_clk_a`` must arrive whole, with
       ``CRC_ERRORS`` at 1 for the first control word.
     - R1, R2
   * - ``apb_reset``
     - APB reset alone in mode B mid-traffic, while a read is in its access phase.
       A read in the first apb_clk cycle after the release completes without error
       and shows B, core registers and ``IRQ_ENABLE`` keep their values, ``apb_irq``
       is low in reset and returns. After a second APB reset a write of
       ``CHAN_SHARE`` in the first apb_clk cycle must complete without error and take
       effect. No packet lost, every counter exact.
     - R2
   * - ``errors``
     - CRC24 errors on a burst control word and on an idle word, a PCS flag on a
       control word, on a data word, on eight data words in a row and on every word
       of a burst (so that every pair of word lanes is flagged in one beat), a CRC24
       error with 14 channels open and
       whole packets directly behind it, channels 64 and 255, SOP inside a packet, a
       burst without SOP, a 40-byte burst without EOP, EOP_Format 0001 and 0010, a
       data word outside a burst, and a bad burst that names an open packet's
       channel and carries another packet's words, and case B1. Background traffic
       on channels 0 and 3 follows the calendar. With the link idle, a 40-byte packet
       opens and closes inside one beat, once with a good closing word and once with
       a bad one in the same beat, and the case of *SOP after an idle close*.
       Every counter exact, ``IRQ_STATUS[2]`` and ``[3]``, and no admission drop
       (``IRQ_STATUS[1]`` low).
     - R9, S2
   * - ``admission``
     - Refused configurations (share 1, a watermark under three cells, store not
       empty) with ``STATUS[4]`` and ``IRQ_STATUS[0]``. With share 4 and borrow 60
       one channel is filled with the port stalled, its count is read back through
       ``POOL_USED``, and it is then overflowed, so that ``CELLS_DROPPED`` is known
       exactly. After the port drains, the rest of the packet must still be dropped.
       With share 2 and borrow 100, 1.5 times the store is sent over every channel
       to the stalled port, and all but 1,024 cells and the cells that dequeue holds
       must be dropped at admission. With share 2 and borrow 1,000 one channel
       alone gets 1,152 cells with the port stalled, and ``POOL_USED`` must then
       read exactly the pool size, ``1024 - NUM_CHAN x 2``. With share 4 and
       borrow 15, and again with
       borrow 16, every channel is filled past its limit with the port stalled and
       topped up once dequeue holds all it can, so ``POOL_USED`` must read exactly
       ``NUM_CHAN`` times the borrow. With share ``1024 / NUM_CHAN - 1``, borrow 0
       and round trips of 8 no cell may borrow, and a CRC24 error ends a packet on
       every channel but one, which then gets whole packets straight behind the
       sweep.
       This runs once for each channel, and no cell may be dropped. Then, with
       share 32 and borrow 512, the last free cells of a full store go to channels
       below their share (*Last free cells in a tail's bank*), and last
       ``CONFIG_APPLY`` is swept over a packet's first cell (*Apply against a
       packet's first cell*). ``POOL_USED``, ``IRQ_STATUS[1]``, no beat lost at the
       rx side, every packet delivered after the port is released.
     - R6, R9, S4
   * - ``flow_control``
     - Port stalled with a far end on the calendar: every channel at loop 40;
       channel 7 alone at loop 8 with borrow 96 (watermark 48), then every channel
       at that watermark; channel 1 alone at
       loops 40 and 60 with 64-byte bursts, ``RTT_VALUE`` against the loop and
       against the round trip seen on the link, a long stall after each,
       ``RTT_MAX``, ``RESERVE`` and ``RTT_CTRL``; ``RTT_DEFAULT`` of 42 and 85
       loaded by ``RTT_CTRL`` and read back on every channel; round trip 80 with a channel
       that waits until the pool reaches the reserve and then sends at full rate.
       That last case uses share 8 and borrow 150 at 64 channels, and share 2 and
       borrow 300 below, so that the pool and not the watermarks stops the other
       channels. The calendar is compared with the model and no cell may be
       dropped. Then the cases of *Configurations that must release every
       channel*, in both modes.
     - R6, R7, R8, S1
   * - ``backpressure``
     - Back-to-back 72-byte packets on one channel, cases P1 and P2, stalls with one
       and two cells stored on a channel, 400 back-to-back 8-byte packets over every
       channel, 24 short trains of 8-byte packets at staggered start cycles, 72-byte packets on 16 channels with ``qm_ready`` high, mixed packets
       with ``qm_ready`` high 60% of cycles, the backlog case and the round-robin load case below. The far end follows the calendar in
       every part but the 16-channel one, because one channel alone is not served at
       line rate. The run prints the cell rate of the single channel. Order and no
       loss.
     - R3, R4, S5
   * - ``registers``
     - Reset value of every register, unmapped addresses, field widths, byte
       strobes on every read-write register, writes without strobes, read-only and
       write-only registers,
       ``STATUS[6]``, counter clear against traffic, ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` with ``apb_irq``, ``RTT_CTRL``.
     -

Backlog after a stall
~~~~~~~~~~~~~~~~~~~~~

The last part of ``backpressure`` sends 72-byte packets on every channel at the full
mode A rate, stalls ``qm_ready`` for 200 cycles and then measures the 1,000 cycles
after the release. The link offers 1,252 cells per 1,000 cycles (ten words and three
cells a packet), and the stall leaves a backlog of about 250 cells. The run prints
``FIGURE backlog_cells_per_kcycle N``, the cells that left the port in the window,
together with the cells offered and the backlog at both ends of the window. It fails
when the port moves fewer cells than the link offered, because the store must carry
the worst mode A cell rate in and out. It also fails when the far end offered less
than 1,222 cells per 1,000 cycles, which would make the comparison meaningless.

One channel alone is limited to about two cells every ten cycles (*Cell store*,
pipeline), so this case needs many channels with backlog. The far end follows the
calendar here too, so that a store that falls behind shows a low figure and not a
flood of admission drops.

Round robin under load
~~~~~~~~~~~~~~~~~~~~~~

The last case of ``backpressure`` sends packets of 1 to 2,048 bytes on every channel at
the mode A line rate, with the far end on the calendar. Twice, ``qm_ready`` is low for
500 to 3,000 cycles and then high for 2,500 cycles, the first time always and the
second time in bursts of 16 to 128 cycles with gaps of 1 to 16. The wait check of
*Checks in every run* must hold, and the run prints the longest wait it saw.

Sweep and loop cases
~~~~~~~~~~~~~~~~~~~~

A bad CRC24 ends every open packet, and the design ends them two channels a cycle,
so the parser stops taking beats for several cycles. In ``errors`` channels 1, 2 and
4 to 15 have a packet open when the bad word arrives, and whole packets on channels
4 to 15 follow it on the link without a gap. At the rx_clk_a rate these beats wait in
the elastic buffer's queue during the sweep. Every one of those packets must be
delivered whole, and every packet open at the bad word must end with ``qm_err``.

After the sweep the parser takes a beat every cycle until the queue is empty, so the
first packet behind it arrives at two cells a cycle for several cycles in a row. The
``admission`` run repeats the sweep with borrow 0 (share ``1024 / NUM_CHAN - 1``),
once with each channel first behind it. A cell below its channel's share must then be
admitted on the share alone, because a cell taken for a pool cell is over the
channel's limit and is dropped.

The channel 7 case of ``flow_control`` runs at share 32 and borrow 96, so its
watermark is 48 cells, and the far end stops 8 cycles after XOFF. An XOFF that comes
late fails the latency check. Every channel then fills at the same watermark at loop
40. The pool stays under its reserve there, so a channel that shows XOFF while the
model's count is clearly below 48 fails the calendar comparison. The two
``RTT_DEFAULT`` values together set each of the low seven bits once and clear it
once, and both still pass the configuration check at share 32 and borrow 120. Each
is read back through ``RTT_VALUE`` on every channel.

Configurations that must release every channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The end of ``flow_control`` applies configurations at the edge of the configuration
check (*Ports and registers*, Configuration), each with its verdict in ``STATUS[4]``
from the model. After each case the bench waits for ``STATUS[6]`` and expects every
channel XON at the calendar within 100 core cycles. It then sends one 256-byte packet
on every channel through a far end that follows the calendar at loop 40, and all of
them must leave the far end within 3,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Case
     - Stimulus
     - Verdicts
   * - Pool and skid
     - Share ``960 / NUM_CHAN`` (pool 64), borrow 2,047, round trips 51 (skid 64),
       then 50 (skid 63)
     - refused, then accepted
   * - ``RTT_WINDOW`` 0
     - Share 32, borrow 120, round trip 64, window 0. Port stalled, channel 5 filled
       past its watermark of 72, one more cell 512 cycles later, port released
     - refused
   * - Set in mode B, pool
     - Switch to B. Borrow 500 and round trip 408 (skid 510 in mode A), then borrow
       238 and round trip 410 (skid 513). Switch back to A
     - accepted, then refused, every channel free in both modes
   * - Set in mode B, watermark
     - Switch to B. Borrow 40 and round trip 64 (limit 72, skid 80 in mode A).
       Switch back to A
     - refused, every channel free in both modes

Filling a channel to its limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat carries two cells of one burst, and both reach the store in one cycle. When
the cell that fills a channel to ``CHAN_SHARE + BORROW_MAX`` is the first of such a
pair, the second must be refused in the same cycle. The ``admission`` run fills every
channel at limits of 19 and 20 cells, so that the filling cell is the first of a pair
for one of the two parities. It then sends one more packet to every channel, after
dequeue has taken all that it can hold with the port stalled, so that every channel
holds exactly its limit and ``POOL_USED`` reads ``NUM_CHAN`` times ``BORROW_MAX``.

Last free cells in a tail's bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the pool is used up, the free cells of the store are the unused shares of the
channels below their share, and they may lie in any bank. At the end of ``admission``,
with share 32 and borrow 512, channel 12 takes its share and the whole pool in 8-cell
packets with the port stalled, and ``POOL_USED`` must read 512. Every other channel then
fills its share with one-cell packets, except four short channels, which stay one cell
short. Each of the four then gets one more one-cell packet, and ``CELLS_DROPPED`` must
not change. This runs twice, with channels 1, 3, 6 and 8 short and then with channels
0, 4, 7 and 11. On the current RTL neither set leaves a short channel's last free cell
in its tail's bank, so the probe check of this part fails, and the failure stays listed.

The second part repeats this with every channel but 12 ten cells short, and each then
gets a 320-byte packet, in channel order. The cells of a packet reach the store two a
cycle, so the second cell of a cycle can find free cells only in the bank of the first.
No cell may be dropped.

The third part fills one channel's share last and alone. Every other channel but 12
fills its share with one-cell packets, and the one channel then gets 31 one-cell packets
back to back and a last one on its own. A cell keeps out of its tail's bank while another
bank has a free cell, so the banks run dry unevenly, and once the last free cells lie in
one bank a later cell of the channel is stored in its tail's bank. This runs for channel
0 and then for channel 9.

After each part the port is released, and every packet must arrive whole and in order,
also the pairs whose two cells lie in one bank. The ports cannot steer the bank choice,
so the tail-bank probe (*Store probes*) requires each part to reach its case. In run
``admission`` (seed 8) the second part stored 2 cells in their tail's bank, one of them
after a wait in the second slot, with one pair read from one bank, and the third part
stored 4.

Apply against a packet's first cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last part of ``admission`` stages a share two cells above the active one (58 and
60 at 16 channels, so the pool shrinks from 96 to 64 cells), with borrow 2,047 and
round trips of 48, and stalls the port. A 194-cell packet on channel 2 is started 38
to 61 core cycles after an APB edge, one offset a pass, and ``CONFIG_APPLY`` is
written six APB cycles after that edge, so that the first cell reaches the store on
either side of the apply. Whatever ``STATUS[4]`` shows, ``POOL_USED`` must then read
exactly the active pool. Every other channel then gets a packet of one cell less than
its share, which leaves the store 15 cells short of full. ``CELLS_DROPPED`` must not
change, and each of these packets must be delivered whole. The sweep must see both
verdicts, so that it spans the moment the first cell arrives.

SOP after an idle close
~~~~~~~~~~~~~~~~~~~~~~~

An SOP control word on a channel with an open packet must end that packet at once
(*Burst parser and cell cutter*, Error handling). The case opens a 512-byte packet on
channel 10 with a 256-byte burst and then sends a whole 96-byte packet on channel 11,
so that the sixth beat of the sequence carries six channel 11 data words, the idle
control word that closes channel 11 and the SOP control word of a new channel 10
packet, in that order. Channel 11 releases a cell and closes in that beat, so the
parser must end its segment before the SOP word. The link is held right after the SOP
word, and within 300 cycles the channel 10 packet must reach the port with ``qm_err``
and the channel 11 packet whole. The new packet's data follow, and it must be
delivered whole.

Full store and short packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of ``mode_b``, with share 2 and borrow 100, 1.5 times the store is sent
over every channel to the stalled port, so that the pool runs out and every bank
empties. The port then takes a transfer on 25% of cycles while 96 more 72-byte
packets arrive, so that each freed cell is taken again within a few cycles. A cell is
either dropped at admission or delivered exactly, and ``POOL_USED`` and
``CELLS_DROPPED`` must lie within the model's range. Once the store is empty the
model takes a count of 0 on every channel.

In ``backpressure`` the port is stalled while channel 9 holds a one-cell packet and
then a two-cell packet, and again while it holds the open first burst of a 192-byte
packet, which is then released for 200 cycles before the rest is sent. Then 400
packets of 8 bytes go back to back over every channel. A beat then carries four
packets, more cells and closes than the parser and the enqueue take in the time of a
beat, so beats back up into the elastic buffer. The train must arrive whole with
``RX_DROPS`` at 0. Then 24 trains of 32 beats of such packets follow, each started
one rx cycle later than the one before, so that the stalls of the elastic buffer meet
its read side in every phase. They are described with the mutants in *Coverage and
mutants*.

Traffic in scan mode
~~~~~~~~~~~~~~~~~~~~

While ``scan_mode`` is high every domain runs on ``scan_clk`` (*Receive side*, Scan),
and every flop captures on its rising edge. The last part of ``rate_switch`` stalls
the port, raises ``scan_mode`` with ``scan_en`` low while ``scan_clk`` is low, and
sends six packets of 64 to 1,024 bytes on channels 0 to 5 at one beat a ``scan_clk``
period. Each beat is driven from the falling edge, and ``rx_valid`` falls a quarter
period after the rising edge, so only the rising edge can take it. After 200 more
``scan_clk`` cycles ``scan_mode`` falls while ``scan_clk`` is low, the port is
released and every packet must be delivered whole. ``scan_out`` is not checked.

Protocol model cases
--------------------

Each counterexample of *Model checking* has a directed case. A case checks the
outcome of each packet it names (delivered whole, delivered with ``qm_err``, or not
delivered at all) besides the scoreboard's checks.

.. list-table::
   :header-rows: 1
   :widths: 8 14 60

   * - Case
     - Run
     - Stimulus and expected outcome
   * - B1
     - ``errors``
     - Channels 1 and 2 each have an open packet when the SOP control word of a new
       channel 4 packet arrives with its channel field changed to 1 (bad CRC24). Both
       open packets must end with ``qm_err``, the channel 4 packet must not be
       delivered, and the later bursts without SOP are discarded without a protocol
       error.
   * - B2
     - ``rx_reset``
     - A 256-byte packet of channel 4 is sent up to its last data word, and the idle
       control word that carries its EOP is sent while ``rx_rst_n`` is low. Nothing
       more is sent on channel 4. The packet must be delivered with ``qm_eop`` and
       ``qm_err``.
   * - B3
     - ``rx_reset``
     - The first 128-byte burst of a channel 0 packet is held open, and the rx side
       is reset. Then an idle control word (which takes the place of the first
       control word after the drain), a channel 1 packet with SOP, and the rest of
       the channel 0 packet without SOP are sent. The channel 0 packet must end with
       ``qm_err`` at the reset, the channel 1 packet and the next channel 0 packet
       must be delivered whole, and ``PROTO_ERRORS`` must not grow.
   * - B4
     - ``rx_reset``
     - A burst sent during the reset is lost. The first control word after the drain
       is the SOP of a channel 0 packet with its channel field changed to 1, and
       its CRC24 is recomputed over the changed word alone, so that it is good over
       the words the parser saw. Its packet must not be delivered on any channel.
   * - B4
     - ``core_reset``
     - The link stops at a packet boundary while ``qm_ready`` is high in only 20% of
       cycles, so that the store still holds cells, and the core is reset. The first
       control word after the reset is the same changed SOP, whose CRC24 is then
       good over the whole link. Its packet must not be delivered on any channel,
       the next channel 0 and channel 1 packets must be delivered whole,
       ``CRC_ERRORS`` must read 1 and ``PROTO_ERRORS`` 0.
   * - P1
     - ``backpressure``
     - 150 packets of 40 bytes on each of channels 5 and 6, alternating, so that many
       cycles offer one cell of each channel. Every packet must be delivered whole
       and in order.
   * - P2
     - ``backpressure``
     - 240 one-cell packets on channel 7 with ``qm_ready`` high and gaps of 0 to 23
       idle words, so that the next packet's first cell meets the dequeue of the
       cell before it. Every packet must be delivered exactly once and in order.

Checks in every run
-------------------

The sink holds the queue-manager rules at each accepted transfer: the channel is
below ``NUM_CHAN``, a transfer without ``qm_eop`` carries two whole cells
(``qm_bytes`` = 0), ``qm_err`` comes only with ``qm_eop``, ``qm_sop`` opens a packet
on a channel with none open, and a transfer without it continues one. A concurrent
assertion holds every field, ``qm_data`` included, while ``qm_valid`` is high and
``qm_ready`` low.

Three core edges into a core reset, ``qm_valid``, ``cal_xon`` and ``cal_slot`` must
be 0, and three apb edges into an APB reset ``apb_irq`` must be low. Outside reset
the control outputs must not be unknown.

For every channel that holds a whole packet the sink counts the transfers of other
channels until the channel's next transfer, and fails when the count exceeds the
bound of *Ports and registers* (37 at 16 channels). A channel counts as holding a
whole packet once a packet that must reach the port, whole or ended with err, closed on
the link 300 cycles before, which covers a full elastic buffer drained at a beat every
four cycles, and until that packet is delivered. Packets that may be missing are left
out.

At the end of a run the link is halted at a packet boundary and the port must go
quiet. Every packet that the model expects must then have been delivered.

Store probes
------------

Four probes watch the design from inside, in the project's own runs only. Each counts
in every run. The bench prints the counts of the first three after the final drain,
ahead of its verdict, and ``admission`` prints those of the tail-bank probe after each
part of *Last free cells in a tail's bank*:

.. code-block:: text

   xoff latency: 20 crossings checked, worst 2 cycles, 0 over 8, 0 not judged
   xoff latency: flow control detected 20 crossings for its own assertion
   cover R3: 30 second cells waited for a link memory that the first cell's tail shares
   cover R4: 40 cycles with enqueue and dequeue on one channel, 0 of them emptying it

.. list-table::
   :header-rows: 1
   :widths: 16 16 38 30

   * - Probe
     - Bound into
     - Counts
     - Fails the run when
   * - XOFF latency
     - ``flow_control``
     - watermark crossings, and the latency of each from the crossing cell's
       enqueue to XOFF at ``cal_xon``
     - no XOFF is shown within 8 cycles, or ``flow_control``, ``admission`` or
       ``backpressure`` checked no crossing
   * - R3
     - ``enqueue``
     - cycles in which ``link_conflict`` and ``second_wait`` are both high, so the
       second cell waits because the tails of the two cells' channels lie in one
       link memory
     - none in ``workload`` or ``backpressure``
   * - R4
     - ``vfifo_manager``
     - cycles in which the dequeue commit and an enqueue store select one channel,
       and those among them in which the commit takes the channel's last cells
     - none in ``workload`` or ``backpressure``, or none emptying the channel in
       ``backpressure``
   * - Tail bank
     - ``enqueue``, ``dequeue``
     - first cells written to their predecessor's bank, those among them that waited
       in the second slot, and pairs read from one bank in two cycles
     - in ``admission``, no cell of the first or the third part of *Last free cells
       in a tail's bank* in its tail's bank, or in the second part none after a wait
       in the second slot or no pair read from one bank

A crossing is the cycle in which a channel's count (``chan_count``) reaches its
watermark from below. The probe computes the watermark from the thresholds rule of
*Flow control and registers*, with the active ``CHAN_SHARE`` and ``BORROW_MAX``, the
channel's round trip and the mode. The crossing cell is the channel's last cell taken
by the table (``enq_evt_valid``) before the count shows it, in cycle T. The latency is
the number of cycles from T to the first cycle in which ``cal_slot`` names the
channel's slot and its ``cal_xon`` bit is 0. A crossing is not judged when its
watermark changed less than ``ceil(NUM_CHAN/16) + 8`` cycles before it, and it is
dropped unjudged when the count falls below the watermark or the watermark changes
before XOFF is shown.

The runs that must reach each case were chosen from their stimulus. ``flow_control``,
``admission`` and ``backpressure`` stall the port or follow the calendar until channels
reach their watermarks. ``workload`` and case P1 of ``backpressure`` bring two
channels' cells in one beat, and ``workload`` and case P2 send a channel's cells while
dequeue takes the cells before them. Case P2 aims at a dequeue that empties the
channel as the next packet's first cell arrives, and ``backpressure`` is the only run
that reaches it. The other runs print their counts without a requirement.

Flow control's own assertion (*Flow control and registers*, XOFF latency) starts
from a crossing that flow control finds on its own count inputs four cycles after the
event. A count path that is slower than ``COUNT_DELAY`` moves that start with it, so
the assertion misses such a fault. On the copy of ``xoff-latency-bad`` with seven
more stages it detected no crossing and never fired, and the link bound of the
calendar monitor passed as well, while the probe failed all 19 crossings.

The figures below come from ``make bench-probes`` at commit cd9d358. The four-state
simulator gives the same counts except in ``rx_reset`` (30 link waits and 627
meets).

.. list-table:: Probe counts, Verilator
   :header-rows: 1

   * - Run
     - Crossings checked
     - Worst latency (cycles)
     - Not judged
     - Crossings seen by the assertion
     - R3 waits
     - R4 meets
     - R4 meets that empty the channel
   * - ``workload``
     - 0
     -
     - 0
     - 0
     - 29
     - 1,530
     - 0
   * - ``mode_b``
     - 0
     -
     - 0
     - 0
     - 67
     - 147
     - 0
   * - ``rate_switch``
     - 0
     -
     - 0
     - 0
     - 42
     - 426
     - 0
   * - ``rx_reset``
     - 0
     -
     - 0
     - 0
     - 28
     - 623
     - 0
   * - ``core_reset``
     - 0
     -
     - 0
     - 0
     - 8
     - 695
     - 0
   * - ``apb_reset``
     - 0
     -
     - 0
     - 0
     - 40
     - 105
     - 0
   * - ``errors``
     - 20
     - 2
     - 1
     - 21
     - 2
     - 96
     - 0
   * - ``admission``
     - 33
     - 2
     - 0
     - 33
     - 16
     - 305
     - 0
   * - ``flow_control``
     - 20
     - 2
     - 0
     - 20
     - 30
     - 40
     - 0
   * - ``backpressure``
     - 22
     - 2
     - 2
     - 24
     - 89
     - 655
     - 11
   * - ``registers``
     - 0
     -
     - 0
     - 0
     - 0
     - 212
     - 0

At 16 channels the calendar has one slot, so XOFF reaches the port 2 cycles after the
crossing cell's enqueue, as the path table of *Flow control and registers* gives. That
leaves 6 cycles of the requirement unused, so one more register in the path (3 cycles)
passes the check, as it should. The bad inputs therefore delay the counts by as many
stages as it takes to reach the limit and to pass it:

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 20 40 40

   * - Target
     - Input
     - Result at commit cd9d358
   * - ``xoff-latency-bad``
     - ``flow_control`` on a copy of flow control whose counts reach the compare
       seven stages late (``tests/cases/flow_control_late_count.sed``)
     - fails in both simulators, 19 crossings over 8 cycles, first on channel 7 at
       4,505.860 ns
   * - ``xoff-latency-bad``
     - the same with six stages
     - latency check passes with 19 crossings at worst 8 cycles. The run fails on
       the round trip and on drops, because the late counts also misalign the
       round-trip measurement.
   * - ``cover-bad``
     - ``workload`` and ``backpressure`` on a copy of enqueue in which the second cell
       waits whenever both channels have a tail
       (``tests/cases/enqueue_wait_any_tails.sed``)
     - both fail with hazard R3 never reached. Every packet is still delivered whole,
       so the ports alone would not show it.
   * - ``cover-bad``
     - ``flow_control`` built without the probes, with ``+probes``
     - fails with the probes not bound

The R4 checks share the failing path of the R3 check and have no bad input of their
own.

Reference model
---------------

The model follows the parser rules of *Model checking* and the error table of *Ports
and registers*:

* a bad CRC24 or a PCS flag on a control word discards the burst that the word opens,
  ends every open packet with err, and makes every channel wait for SOP,
* a burst without SOP on a channel with no open packet is discarded, and counted as
  a protocol error only if the channel is not waiting for SOP after a CRC24 error or a
  reset,
* a burst without EOP that is not a multiple of 8 words, an empty burst, or a
  reserved EOP_Format ends the packet with err and counts,
* a data word outside a burst counts,
* EOP_Format 0001 and a flagged data word end the packet with err.

The scoreboard keeps, per channel, the packets in the order in which the parser
opened them. A delivered packet is found by the packet number in its first word. A
packet that is skipped over must be one that the model allows to be missing. A
packet delivered with ``qm_err`` low must equal the bytes that the parser accepted.
A packet delivered with ``qm_err`` high must be one that the model ends with err or
allows to, and must be a prefix of the accepted bytes.

Admission is run on the cells in link order. For each channel the model keeps two
counts: the cells that may have been stored and the cells that surely were, each
less the cells delivered at the port. The design's own count lies between the second
less 16 and the first, because dequeue can hold cells between the store and the port
while ``qm_valid`` waits. A cell is a certain drop when it is refused at the lower
count and a certain admission when it is accepted at the upper one. While the port
moves, cells also leave between a cell's arrival on the link and its enqueue, so no
drop is certain then. A test can read a channel's count back through ``POOL_USED``
with the port stalled, and the model is then exact until the next transfer.
``CELLS_DROPPED`` and ``CELLS_IN`` are checked against the range between certain
and possible drops.

The XOFF rule is evaluated in the same way: the calendar bit of a channel is compared
with the model only where the rule gives the same answer for the upper and the lower
count. A channel whose lower count reaches its watermark must show XOFF within 8
core cycles plus 40 cycles for the path from the link to the enqueue plus one
calendar rotation. The run prints the longest time seen from the link to the port.

The round trip that a channel measures is compared with the far end's loop (at
least the loop, at most 24 cycles more) and with the time on the link from the cell
that brought the model's count to the watermark to the channel's last cell. The
model's crossing can come up to 16 cells before the design's, so that time is an
upper bound.

Resets make the model uncertain for a window: packets open at the reset, packets
closed in the 64 cycles before it, and packets begun up to 200 cycles after it may
be missing or end with err. A delivered one must still be exact or an err prefix.
After a core reset, no packet sent before it may be delivered.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below.

* ``qm_err`` is low on every transfer without ``qm_eop``.
* All of ``qm_data`` stays stable while a transfer waits, not only its valid bytes.
* Bits outside a register's fields read 0.
* ``BURSTS`` lies between the bursts that a good packet accepted and every burst
  closed by a control word, because the counting of discarded bursts is not stated.
* After ``CONFIG_APPLY`` the channels keep their round trips, so the runs write
  ``RTT_CTRL`` after a new ``RTT_DEFAULT``.
* The cells that dequeue holds outside the store count neither in a channel's count
  nor in ``STATUS[6]``.
* An APB access that starts in the first apb_clk cycle after ``core_rst_n`` rises lies
  inside the 4 cycles in which the APB target counts the core as in reset, so it must
  end with PSLVERR and have no effect. One that starts five cycles after it must
  complete. After ``apb_rst_n`` rises, an access in the first cycle must wait and
  complete.
* Rule 4 of the parser holds for the first control word after every rx reset and
  core reset, power-up included, also when its CRC24 happens to be good. The
  reference model applies it in every run, so the first burst on the link after
  power-up is discarded, counts once in ``CRC_ERRORS`` and sets ``IRQ_STATUS[2]``.
* After a core reset in mid-traffic the parser's first control word is pinned by
  the check in ``core_reset``, not by the model. The bench cannot see where the
  drain ends, but the rx side then writes a contiguous tail of the beats sent, and
  in that tail every burst control word opens a packet of one burst. The first
  control word that the parser takes is therefore an SOP word, its packet is
  lost, and every later packet must arrive whole. A parser that fails no word
  leaves ``CRC_ERRORS`` at 0, and one that fails two leaves it at 2. One that
  fails a later word accepts the packet before it, which then ends with
  ``qm_err``, and loses a packet after a delivered one. The check fails when a
  control word without SOP went ahead of the first delivered packet, because that
  word could have been the failed one. It was seen to fail at both resets of the
  run on copies of the RTL whose parser fails the second control word after a
  core reset, no control word, or both the first and the second.
* ``CRC_ERRORS`` is not compared after an rx reset in mid-traffic, because the
  model does not know which control word the parser sees first there. After a
  reset with the link still it is compared exactly.
* A beat in the first rx cycle after an rx reset may be dropped while the drain
  runs, but must not corrupt a packet begun after it.

Not checked
-----------

* The rx clock inside the block during a switch (no pulse shorter than 650 ps) is not
  seen at the ports.
* A reduced set of free banks (R3) cannot be set up from the ports. The round robin is
  checked only through the longest wait of a channel that holds a whole packet, which
  the sink counts from 300 cycles after the packet's end on the link.
* Cases P1 and P2 cannot force their meeting from the ports. Sign-off's runs see
  only that every list stayed whole. The probes count the meetings in the project's
  runs (*Store probes*), but CI does not run them.
* The drain rate after a stall is compared with the offered rate only. The store's
  peak of one transfer a cycle with about ten channels in backlog is not required.
* An XOFF that comes early is seen only when the count then stays below the
  watermark. With one channel alone the count still passes the watermark by about
  40 cells, so an XOFF up to that many cells early passes.
* In sign-off's runs the calendar latency is bounded from the link only, so a
  latency a little above 8 cycles passes there (the copy with seven more stages
  passed that bound). The XOFF latency probe holds it to 8 cycles from the enqueue
  in the project's runs.
* Crossings of the pool rule alone are not timed, only those of a channel's
  watermark.
* Scan shift and ``scan_out`` are not exercised. ``scan_en`` stays low, and
  ``scan_mode`` is high only in the scan-mode part of ``rate_switch``.
* Counter saturation at all ones and the wrap of ``RX_DROPS`` take too long to reach.
* After a core reset in mid-traffic the check sees which word the parser counts
  as failed and that no packet behind it is harmed, but not that the packet the
  word opens is discarded. That packet cannot be told from one whose SOP was lost
  in the drain, so a parser that counts the word and still delivers its packet
  passes there. On such a copy of the RTL both mid-traffic checks passed, and the
  run failed at power-up and in case B4 after a core reset with the link still.
* After an rx reset in mid-traffic the model fails no control word, and packets
  begun in the window may go missing, so such a run cannot tell which word the
  parser failed. Cases B3 and B4 in ``rx_reset``, with the link quiet, check the
  rule exactly.
* Only the design's own ``NUM_CHAN`` is run.
* The design's own assertions are not part of the bench, but a failed one fails a
  run in either simulator.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage of the RTL over all runs together, and
runs the bench on mutants of the RTL. The figures below are from the whole sign-off
run signoff-16i-clean (``make signoff`` from an empty build folder at commit
ef53012), on the bench and RTL described here.

.. list-table::
   :header-rows: 1

   * - Check
     - Required
     - Result
   * - Lines
     - 90%
     - 99.9% (2,049 of 2,051)
   * - Branches
     - 90%
     - 99.9% (723 of 724)
   * - Mutants over all modules
     - 26 of 30
     - 29 of 30, 2 more proved equivalent and 1 set aside
   * - Mutants in control logic
     - 14 of 20
     - 18 of 20, 2 more proved equivalent

A few branches are reached by no input at 16 channels and are excluded with their
reasons in the sign-off configuration. The calendar has a single slot, so the
compares against its last slot are always true, and ``RTT_SELECT`` cannot name a
channel at or above ``NUM_CHAN``. A burst that opens and closes inside one beat holds
at most six data words, so its close always carries eop. A segment of the parser
carries at most two operations, so the cell cutter never forms a third cell of a
continuing run. Counter saturation is reachable but takes 2^32 events, so it stays
uncovered and is not excluded. The third entry of the elastic buffer's output queue
is loaded only by the trains of 8-byte packets in ``backpressure``.

The cases of *SOP after an idle close*, *Full store and short packets* and *Traffic
in scan mode* and the whole-pool case of ``admission`` were added for five survivors
of the draw: the ``cut_open`` condition of the parser, an inverted ``held_two`` flag
of bank 3 in the free list, the ``head_valid`` term of the elastic buffer's pop, an
inverted ``scan_clk`` at the rx test clock mux and an inverted bit 2 of the pool
size. On the frozen RTL (before the parser change of commit 3c9ffb8) each was caught,
and the bench without these cases passed on a copy of the RTL with that change made by
hand.

The ``head_valid`` mutant of the elastic buffer then survived again in signoff-16i.
It pops whenever ``eb_ready`` is high, so every cycle in which the head is empty and
the parser is ready takes one from the queue count. The valid flags stay correct, and
the count is short by the number of such cycles modulo four. When the parser next
stalls with beats waiting in the macros, the reads follow the count. A count short by
one or two lets the queue take one or two beats beyond its three entries, and a beat
is lost. A count short by three stops the queue at two entries, which no port shows.
Which of these the first stall of a train meets is set by the core cycle in which the
train starts, and the ports cannot set that cycle through the pointer synchronizers.
On the frozen RTL the 400-packet train of ``backpressure`` met its first stall with
the count one short and lost a beat. The parser change discards the first burst after
power-up, so one packet fewer reaches the port, and in the parts of ``backpressure``
where the far end follows the calendar the link moves with it (case P1 alone takes
1,232 ns instead of 526 ns on the mutated design). The train then started at 6,822 ns
instead of 6,129 ns, met its first stall with the count exact, and every later stall
stayed exact, so the mutant passed.

The case is now a series of trains after the 400-packet train. Each train carries 32
beats of four 8-byte packets over every channel and starts one rx cycle later than the
one before, once the port has been quiet for 50 cycles, 24 trains in all. A segment
opens at most one burst, so the parser takes one such beat every four cycles against
one every 1.92 cycles from the link, and every train stalls the buffer with beats
waiting in the macros. Every packet must arrive whole and ``RX_DROPS`` must stay 0.
To show that beats did wait, the last transfer of each train must follow the end of
the link traffic by at least 40 cycles more than that of a lone beat of the same
packets. It follows by 89 to 90 cycles, against 25 for the lone beat. On the mutant,
6 of the 24 trains lose a beat. With the core period set from 0.65 to 0.70 ns and the
trains delayed by 0 to 7 core cycles, each of 40 such runs lost a beat in 3 trains or
more. The mutant is caught by ``signoff run signoff/ilkrx.toml --only
lock,design,bench,coverage,mutants`` and in the whole run signoff-16i-clean. Because
the ports cannot set the start cycle, the case catches it by repeating the train at
every phase rather than by forcing one alignment.

Three mutants survive in signoff-16i-clean:

* ``refill_record[lane] = entry_record[m]`` in dequeue, its enable stuck at 1. The
  loop then also writes the record of lanes whose ``refill_valid`` is low, and a lane
  that is valid is always written last by its own entry. Every use of
  ``refill_record``, ``refill_chan`` and ``refill_position`` is gated by
  ``refill_valid``, so no output can change.
* The open flag of the parser at a reset marker (``walk_open`` set instead of
  cleared). The cutter then takes a channel, an SOP flag and an empty pending cell
  from the marker's beat, but the marker leaves every channel waiting for SOP and no
  burst active, so the next open overwrites that state before any operation reads it.
* The channel compare of ``appended`` inverted for the second slot's tail lookup and
  the previous cycle's second cell. It gives a wrong tail only when two cells are
  stored in each of two cycles in a row, the second cells are of different channels,
  and the later one's channel already has a tail. No run makes that happen. A case
  would need a parser backlog (for example behind a CRC24 sweep) with the port
  stalled and bursts of three or more channels interleaved behind it.

The first two cannot be seen at the ports. The proof that sign-off runs for each mutant
does not finish within its time limit, so they are counted as survivors.

Own checks
----------

Four checks cover what the bench cannot see at the ports: the scan chains of a
netlist, unknown values on the control outputs after each reset, the rx clock at the
output of the rx clock mux during a rate switch, and the start of the rx clock from
each state of the mux's interlock flops. Each runs in the four-state simulator from
its own make target in ``tools/checks.mk``, prints its progress, and ends with a PASS
or FAIL line and a non-zero exit code on failure. A check that cannot run, for a
missing netlist, chain list or verdict, fails. Logs go to ``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - Target
     - Bench
     - Design
     - Bad input (target)
   * - ``scan-shift``
     - ``tb/scan_shift_tb.sv``
     - ``NETLIST``, else a netlist written from ``build/ilkrx/final/ilkrx.odb``
     - ``tests/cases/scan_si_stuck.txt`` (``scan-shift-bad``)
   * - ``xcheck``
     - ``tb/xcheck_tb.sv``
     - RTL, and ``NETLIST`` when it is set
     - ``tests/cases/apb_pready_no_reset.sed`` (``xcheck-bad``)
   * - ``rate-switch-pulse``
     - ``tb/rate_switch_tb.sv``
     - RTL, and ``NETLIST`` when it is set
     - ``tests/cases/clock_switch_plain_mux.sv`` (``rate-switch-pulse-bad``)
   * - ``rx-clock-start``
     - ``tb/rx_clock_start_tb.sv``
     - RTL, and ``NETLIST`` when it is set
     - ``tests/cases/interlock_no_clear.sed`` (``rx-clock-start-bad``)

You name a netlist with ``NETLIST``, for example
``make scan-shift NETLIST=build/ilkrx/final/ilkrx.v`` once the routed netlist exists.
A netlist runs with the kit's cell models and no specify blocks, and the SRAMs take the
models in ``tb/macros/``. The kit models RVT cells only, so the LVT and SLVT models are
RVT copies under the other names, written into ``build/checks/cells``. The kit's clock
gate model works as it is. A ``-bad`` target passes only when its check fails on the
bad input with the expected message.

Scan shift
~~~~~~~~~~

The bench holds ``scan_mode`` and ``scan_en`` high from time zero and runs
``scan_clk`` at 200 MHz. The functional clocks keep running at their own rates, so the
test muxes must block them. The resets stay released, since no scan flop has an
asynchronous reset and none takes its data input while shifting. ``scan_in`` changes
on the falling edge of ``scan_clk`` and ``scan_out`` is read just before it. Every
chain is shifted at once, and each is judged alone:

#. Flush every chain with 2,048 zeros. A chain whose output is then unknown fails, so
   a chain longer than 2,048 flops fails too.
#. Send a single one. The number of cycles until each ``scan_out`` changes is the
   chain's length, and the level after the flush is its inversion. Every SDFH stage
   inverts, so a chain of odd length inverts.
#. Compare both with the chain list that ``scripts/scan_chains.py`` reads from the
   netlist. The script follows each ``scan_out`` back from QN to SI, through buffers
   and inverters, to its ``scan_in``, and fails unless every scan flop stands on
   exactly one chain.
#. Shift the length of the longest chain plus 256 pseudo-random bits into every chain
   and compare each bit that leaves it with the bit that entered its length earlier,
   inverted where the chain inverts.

The netlist written from the routed database has these chains, and the simulated
lengths equal the list (18,931 flops).

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Inverting
   * - 0
     - rx
     - 600
     - no
   * - 1
     - APB
     - 76
     - no
   * - 2 to 14
     - core
     - 1,304
     - no
   * - 15
     - core
     - 1,303
     - yes

In ``scan-shift-bad`` the script ties the scan input of flop 500 of chain 9 low in a
copy of the netlist. The bench then runs without the chain list, and must report that
the marker never reached ``scan_out[9]``.

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench starts with every register unknown and applies five resets in turn: all
three from power-up (30 ns), the core reset alone (20 ns), the rx reset alone (two
``rx_clk_a`` periods), the APB reset alone (15 ns) and all three together (30 ns).
From 20 ns after each release it samples the control outputs at every rising edge of
``core_clk`` and ``apb_clk`` for 2,000 core cycles, about 2,390 edges, and reads
``STATUS`` once in that window so that ``apb_pready`` and ``apb_pslverr`` move. Any
unknown bit fails. The link stays idle and ``scan_mode`` and ``scan_en`` stay low.

The control outputs are ``qm_valid``, ``qm_sop``, ``qm_eop``, ``qm_err``,
``qm_chan``, ``qm_bytes``, ``cal_xon``, ``cal_slot``, ``apb_pready``, ``apb_pslverr``,
``apb_irq`` and ``scan_out``. ``qm_data`` and ``apb_prdata`` are data buses and are not
checked.

In ``xcheck-bad`` a copy of ``rtl/apb_slave.sv`` loses the reset of ``apb_pready``,
which must then be reported unknown.

Rate-switch pulse monitor
~~~~~~~~~~~~~~~~~~~~~~~~~

This bench stands apart from the eleven bench runs. It sends 24 packets of 64 to 508
bytes over channels 0 to 3 in mode A, switches to B, sends 24 more, switches back to A
and sends 24 more. Each switch follows *Ports and registers*: the link is halted, ``STATUS[6]``
must show the store empty, ``RATE_SWITCH`` is written, and ``STATUS`` is polled until
its active source names the new one with bit 3 low. ``IRQ_STATUS[5]`` must then be
set. Eight more pairs of switches to B and back (16 switches) follow with the link idle,
because their requests meet the two sources at other phases, and a last 24 packets go
in mode A, 96 packets in all.
Every packet must reach the queue-manager port whole, with ``qm_err`` low, and
``RX_DROPS`` must read 0.

The probe watches pin Y of the cell instance ``u_rx_clock_mux.u_test_mux.u_mux``, the
test mux of the rx clock. It is bound to every ``AO22x2_ASAP7_75t_R`` and stays active
only where its own path contains that instance name. The RTL gives the name as a
hierarchy whose Y pin drives ``rx_clk_g``, and the flat netlist keeps it as one escaped
name, so the same bench serves both. From 100 ns after the first release the probe
fails on an unknown level or on any high or low time shorter than 650 ps, the half
period of ``rx_clk_a`` at the bench's 1 ps resolution. The run prints the shortest
high and low times of each switch window and of the whole run.

In ``rate-switch-pulse-bad`` the clock switch cell is replaced by a plain multiplexer
on the select, which must cut at least one pulse short.

Rx clock start
~~~~~~~~~~~~~~

This bench holds ``rx_clk_b`` low for the whole run while the other clocks run. It
powers up with the three resets low for 30 ns from time zero, so the interlock flops
start from the simulator's own state (unknown in the four-state simulator). Then it
sets each of the 16 states of ``sync_meta_a``, ``sync_out_a``, ``sync_meta_b`` and
``sync_out_b`` in turn, by forcing their D pins for one falling edge of each source,
with ``rx_clk_b`` pulsed once for that edge. After each state it pulses all three
resets together for 30 ns. Then it repeats the eight states that hold source B
enabled with a reset of 3 ns, which ends long before the interlock clear rises.
After each reset ``STATUS`` is read until it shows source A active and
the rx domain out of reset. If 40 reads in a row end with PSLVERR or time out, the
state fails. An idle control word and three packets on one channel follow on
``rx_clk_a``, and all three must reach the queue-manager port whole with ``RX_DROPS``
at 0. A probe like that of the rate-switch bench watches the rx test mux output from
each reset's assertion (from its release at power-up, since the clock is unknown
before) and fails on an unknown level or a phase under 650 ps.

In ``rx-clock-start-bad`` the clear of the interlock is tied off in a copy of
``rtl/rx_clock_mux.sv``. The eight states that hold source B enabled must then fail
with every ``STATUS`` read ending with PSLVERR.

Results
~~~~~~~

The netlist is written from the routed database ``build/ilkrx/final/ilkrx.odb`` with
the cells that have no logic pins left out. The figures below come from the release run
release-1.2 (``make release`` from a clean clone, *Whole sign-off*), which ran every
check on the RTL and on the routed netlist of route-18a.

.. list-table::
   :header-rows: 1

   * - Target
     - RTL
     - Routed netlist
   * - ``scan-shift``
     -
     - pass, 19,050 flops on 16 chains
   * - ``xcheck``
     - pass
     - pass
   * - ``rate-switch-pulse``
     - pass, shortest pulse 650 ps, 96 of 96 packets whole
     - pass, shortest pulse 650 ps, 96 of 96 packets whole
   * - every ``-bad`` target
     - fails as required
     - fails as required (``scan-shift-bad``)

Each chain ends on a gate with ``scan_mode``, so every control output, ``scan_out``
included, is known after every reset on the routed netlist as on the RTL.

``rx-clock-start`` came after release 1.1. In release-1.2 it passed on the RTL and on
the routed netlist of route-18a at power-up, in all 16 states and in the eight short
resets, with 75 packets whole and no phase under 650 ps. On the RTL of release 1.1 it
fails at power-up (the rx clock stays unknown) and in every case that holds source B
enabled.

Results beyond sign-off
-----------------------

Two results are asked for beyond sign-off: the rate switch through the select
handshake with traffic halted, and the insertion and skew of each clock in each mode
against its caps.

The rate switch was run by ``make rate-switch-pulse`` on the RTL and on the routed
netlist in run release-1.2. The faster source is ``rx_clk_a``, with a half period of
649.685 ps, which the bench's 1 ps resolution makes 650 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Routed netlist
     - Limit
   * - Switches, A to B and B to A
     - 18
     - 18
     -
   * - Shortest high time at the rx mux output
     - 650 ps
     - 650 ps
     - at least 650 ps
   * - Shortest low time at the rx mux output
     - 650 ps
     - 650 ps
     - at least 650 ps
   * - Packets delivered whole
     - 96 of 96
     - 96 of 96
     - all
   * - Beats lost (``RX_DROPS``, packets with ``qm_err``)
     - 0, 0
     - 0, 0
     - none

The netlist runs with the kit's cell models without delays, so it shows the order in
which the gates switch, not pulse widths with the layout's cell delays.

The insertion and skew come from the routed database with extracted parasitics, by
``make insertion-doc``, which also holds each figure to its cap (route-18a, checked again in release-1.2). The
document *Clock insertion* gives every tree. Each figure is the late arrival at a
register or SRAM clock pin, counted from the clock port, in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Slow, max / skew
     - Fast, max / skew
     - Caps, insertion / skew
   * - ``func_a``
     - ``core_clk``
     - 366.2 / 35.4
     - 215.2 / 18.2
     - 380 / 60
   * - ``func_a``
     - ``rx_clk_a`` through the mux
     - 288.3 / 36.0
     - 164.0 / 24.3
     - 450 / 60
   * - ``func_a``
     - ``apb_clk``
     - 99.5 / 1.4
     - 58.6 / 1.1
     - none / 60
   * - ``func_b``
     - ``core_clk``
     - 366.2 / 35.4
     - 215.2 / 18.2
     - 380 / 60
   * - ``func_b``
     - ``rx_clk_b`` through the mux
     - 312.4 / 36.0
     - 177.6 / 24.3
     - 450 / 60
   * - ``func_b``
     - ``apb_clk``
     - 99.5 / 1.4
     - 58.6 / 1.1
     - none / 60
   * - ``shift``
     - ``scan_clk``, all trees
     - 372.3 / 41.5
     - 223.1 / 26.6
     - none / 60

Every clock meets its caps in every mode at both corners.
