Ports and registers
===================

This chapter gives everything that is seen at the ports and registers of ``ilkrx``,
fully enough to verify the block from. The block is parameterized by ``NUM_CHAN``, the
number of channels (virtual FIFOs), which is 16 in the delivered design and may lie
between 16 and 96. Two widths follow from it: ``CW = clog2(NUM_CHAN)`` and
``SW = max(1, clog2(ceil(NUM_CHAN / 16)))``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.475 GHz
     - everything behind the elastic buffer, the register block
   * - ``rx_clk_a``
     - 769.6 MHz
     - rx domain in mode A (25.78125 Gb/s lanes)
   * - ``rx_clk_b``
     - 373.1 MHz
     - rx domain in mode B (12.5 Gb/s lanes)
   * - ``apb_clk``
     - 200 MHz
     - APB target
   * - ``scan_clk``
     - 200 MHz
     - every scan flop while ``scan_mode`` is high

Every clock is asynchronous to every other. The rx domain runs on whichever of
``rx_clk_a`` and ``rx_clk_b`` the rate select names, through a glitch-free multiplexer
inside the block. Both sources must toggle while a rate switch is in progress.

The resets ``rx_rst_n``, ``core_rst_n`` and ``apb_rst_n`` are active low and are
asynchronous at the pins. Each is sampled by two flops of its own domain, so an
assertion takes effect after two edges of that domain's clock, and must last at least
one period of the domain's own clock (a reset shorter than a peer domain's period is
still seen by that peer). A domain in reset tells the others by a request and
acknowledge handshake and stays in reset until every peer has acknowledged.

.. list-table:: Effect of a reset
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
   * - ``rx_rst_n`` alone
     - No beat is written and the write pointer is held. Beats that arrive are
       discarded and counted in ``RX_DROPS`` until the core's drain has ended, which
       can be a few rx cycles after the reset ends
     - The core drains the elastic buffer, ends every open packet with eop and err,
       and then accepts data on a channel only from that channel's next SOP.
       Stored complete packets are delivered. The rate select does not change.
   * - ``core_rst_n`` alone
     - Every stored cell, channel, counter and configuration register returns to
       its reset value; ``qm_valid`` and every ``cal_xon`` bit are low; the read
       pointer is held
     - The rx side writes no beat until the core has drained the elastic buffer
       after the reset. Beats that arrive meanwhile are discarded and counted in
       ``RX_DROPS``. APB accesses to registers end at once with PSLVERR. The
       rate select does not change.
   * - ``apb_rst_n`` alone
     - An access in progress is abandoned; ``apb_irq`` is low
     - None. Core registers keep their values. The rate select does not change.
   * - all three together
     - As above for each domain
     - The rate select returns to source A, and both elastic-buffer pointers return
       to zero.

No port accepts a transfer while the logic behind it is in reset: rx beats are
discarded, ``qm_valid`` is low, and an APB access to a register while the core is in
reset ends at once with PSLVERR.

A domain leaves reset a few of its own cycles after its pin rises, once every peer
has acknowledged the reset. The APB target counts the core as in reset until it has
seen that acknowledgement, which takes at most 4 ``apb_clk`` cycles after
``core_rst_n`` rises, so an access that starts within those cycles ends with PSLVERR
and has no effect. An access that starts later completes normally. An access
may start in the first ``apb_clk`` cycle after ``apb_rst_n`` rises. It waits with
PREADY low until the APB target has left reset and then completes normally. After ``rx_rst_n`` rises, beats are taken once the core's drain
has ended (see the table below).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_clk_a``, ``rx_clk_b``
     - in
     - 1
     -
     - rx clock sources from the PCS
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - rx domain reset, active low
   * - ``rx_valid``
     - in
     - 1
     - rx
     - a beat is present
   * - ``rx_data``
     - in
     - 512
     - rx
     - eight 64-bit words; word i is ``rx_data[64i+63:64i]`` and word 0 is first on the
       link
   * - ``rx_ctrl``
     - in
     - 8
     - rx
     - ``rx_ctrl[i]`` marks word i as a control word (burst or idle)
   * - ``rx_err``
     - in
     - 8
     - rx
     - ``rx_err[i]`` marks word i as flagged by the PCS
   * - ``qm_valid``
     - out
     - 1
     - core
     - a transfer is offered
   * - ``qm_ready``
     - in
     - 1
     - core
     - the queue manager takes the transfer
   * - ``qm_data``
     - out
     - 512
     - core
     - first cell in ``[255:0]``, second in ``[511:256]``; within a cell word j is
       in bits ``64j+63:64j``
   * - ``qm_chan``
     - out
     - CW
     - core
     - channel of the transfer
   * - ``qm_sop``
     - out
     - 1
     - core
     - the first cell starts a packet
   * - ``qm_eop``
     - out
     - 1
     - core
     - the last cell of the transfer ends a packet
   * - ``qm_bytes``
     - out
     - 6
     - core
     - valid bytes of the transfer, 0 means 64
   * - ``qm_err``
     - out
     - 1
     - core
     - the packet that this transfer ends is in error (only with ``qm_eop``)
   * - ``cal_xon``
     - out
     - 16
     - core
     - XON status of channels ``16*cal_slot`` to ``16*cal_slot+15``
   * - ``cal_slot``
     - out
     - SW
     - core
     - calendar slot shown this cycle
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     -
     - APB clock and reset (active low)
   * - ``apb_psel`` ... ``apb_pstrb``
     - in
     -
     - apb
     - APB requester signals (address 12 bits, data 32 bits, strobes 4 bits)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     -
     - apb
     - APB completer signals
   * - ``apb_irq``
     - out
     - 1
     - apb
     - interrupt, active high, level
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and reset (active low)
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan clock, shift enable, test mode; tie ``scan_en`` and ``scan_mode`` low in
       functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan
     - chain k runs from ``scan_in[k]`` to ``scan_out[k]``; ``scan_out`` is low while
       ``scan_mode`` is low

Receive bundle
--------------

A beat is taken on every rising rx clock edge with ``rx_valid`` high. There is no
backpressure towards the PCS. The elastic buffer holds 64 beats; a beat that finds it
full, or arrives while either domain is in reset or the core drains the buffer, is
discarded and counted in ``RX_DROPS``. In steady operation the buffer never fills,
because the core reads faster than the rx side writes. The block is rated for a
BurstShort of 64 bytes: burst control words must be at least eight words apart, and a
shorter burst that ends a packet is followed by idle control words up to that spacing.
Sustained traffic with closer burst control words may fill the buffer.

The words follow the Interlaken Protocol Definition (Revision 1.2, section 5). A
control word has the fields below. Fields not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - control (the word is a control word only when ``rx_ctrl`` marks it)
   * - 62
     - type: 1 burst control word, 0 idle control word
   * - 61
     - SOP of the burst that follows (burst control words only)
   * - 60:57
     - EOP_Format of the burst that ends: 0000 no EOP, 0001 EOP with error, 1nnn EOP
       with nnn valid bytes in the last word (000 means 8), 001x and 01xx reserved
   * - 39:32
     - channel of the burst that follows (burst control words only)
   * - 23:0
     - CRC24

The CRC24 of a control word covers the data words since the previous control word and
the control word itself with bits 23:0 taken as zero, with the polynomial
x^24+x^21+x^20+x^17+x^15+x^11+x^9+x^8+x^6+x^5+x+1 (0x328B63). The register starts at
all ones, each word is shifted in from bit 63 down to bit 0, and the field carries the
inverted register. In the usual form::

    crc = 0xFFFFFF
    for each word, for bit b = 63 down to 0:
        feedback = bit 23 of crc XOR bit b of word
        crc = (crc << 1) & 0xFFFFFF
        if feedback: crc = crc XOR 0x328B63
    field = crc XOR 0xFFFFFF

A burst is the data words between a burst control word and the next control word. It
belongs to the channel that its opening control word names. A packet is one or more
bursts of one channel from a burst with SOP to the burst that ends with EOP. Bursts of
different channels may interleave at burst boundaries. Byte 0 of a word is bits 63:56.
A burst that does not end the packet must hold a multiple of 8 words (64 bytes).

Errors and their handling:

.. list-table::
   :header-rows: 1

   * - Case
     - Action
     - Counter
   * - CRC24 mismatch on any control word, or a control word flagged by ``rx_err``
     - The burst that the word opens is discarded. Every open packet is ended with eop
       and err. Every channel discards data until its next burst with SOP.
     - ``CRC_ERRORS``
   * - Data word flagged by ``rx_err``
     - The word is stored; its packet ends with err
     - ``PCS_ERRORS``
   * - Channel at or above ``NUM_CHAN``
     - The burst is discarded
     - ``PROTO_ERRORS``
   * - SOP on a channel whose packet is open
     - The open packet is ended with eop and err; the new packet starts
     - ``PROTO_ERRORS``
   * - Burst without SOP on a channel with no open packet
     - The burst is discarded
     - ``PROTO_ERRORS``, unless the channel waits for its SOP after a CRC24 error or
       a reset
   * - Burst without EOP whose length is not a multiple of 8 words, a burst of no
       words, or a reserved EOP_Format
     - The packet ends with eop and err at this burst
     - ``PROTO_ERRORS``
   * - Data word outside a burst (after an idle control word)
     - The word is discarded
     - ``PROTO_ERRORS``
   * - EOP_Format 0001
     - The packet ends with eop and err
     - none
   * - rx reset seen by the core
     - Every open packet is ended with eop and err; every channel discards data until
       its next burst with SOP. The first control word after the drain is handled as
       one with a CRC24 mismatch, so the burst that it opens is discarded
     - ``CRC_ERRORS`` for that word
   * - Core reset, power-up included
     - Data words before the first control word are discarded without a count. Every
       channel discards data until its next burst with SOP. The first control word
       after the reset is handled as one with a CRC24 mismatch, so the burst that it
       opens is discarded
     - ``CRC_ERRORS`` for that word

Storage and admission
---------------------

The data of a packet is cut into 32-byte cells, which are stored in per-channel
linked lists in a shared store of 1,024 cells. Each channel may hold ``CHAN_SHARE``
cells of its own and borrow up to ``BORROW_MAX`` more from the pool, which holds
``1024 - NUM_CHAN * CHAN_SHARE`` cells. A cell of channel c is admitted when the
channel holds fewer than ``CHAN_SHARE`` cells, or when it holds fewer than
``CHAN_SHARE + BORROW_MAX`` cells and the pool has a free cell. An admitted cell is
always stored, also while the port is stalled. A cell that is not admitted is dropped
and counted in ``CELLS_DROPPED``, every later cell of its packet is dropped (and
counted) until the channel's next SOP, and the packet's stored last cell, if any, ends
with eop and err. A packet whose first cell is dropped leaves nothing at the
queue-manager port.

The cells that a channel holds are its stored cells that have not yet been read out of
the store for a transfer. This leaves out the cells that wait in the output queue
towards the queue-manager port, at most 8 (four transfers). A channel whose port is
stalled can therefore have up to ``CHAN_SHARE + BORROW_MAX`` cells in the store and 8
more in the output queue.

Queue-manager port
------------------

A transfer is offered with ``qm_valid`` and moves on a rising ``core_clk`` edge with
``qm_valid`` and ``qm_ready`` both high. Once offered, a transfer and its fields stay
unchanged until it moves. A transfer carries one or two cells of one packet of one
channel, never more than one packet:

* two cells when the packet has at least two more cells stored and the first of them
  is not its last cell,
* one cell when that cell is the packet's last.

``qm_bytes`` counts the valid bytes of the transfer (32 plus the bytes of the second
cell, or the bytes of the single cell), and 0 stands for 64. Data beyond
``qm_bytes`` is unspecified. The cells of one channel leave in the order in which their
data arrived. Packets of different channels may interleave transfer by transfer.
Channels are served in round-robin order among those that are ready. A channel is
ready when it holds its packet's last cell among its first two cells, or holds at least
three cells, so the last stored cell of an open packet is never sent and can still be
marked. A ready channel whose previous transfer is still being formed is passed over in
that turn and served in the next round.

A channel that holds a whole packet sees at most ``2 * (NUM_CHAN - 1) + 7`` transfers of
other channels (37 at 16 channels) before its next transfer, counted from its previous
transfer or from the storing of the packet's last cell, whichever is later. These are
up to 7 transfers already formed, the rest of a turn in which the channel is passed
over, and one round. The bound assumes that the link reads of the previous transfer end
within that round (*Cell store*, Link reads).

Every packet that is delivered is either exactly the packet that was sent on the link
(``qm_err`` low on its last transfer) or is ended with ``qm_err`` high. A packet is
ended with err for the reasons listed in the error table, for an EOP_Format of 0001,
for a PCS-flagged data word, and for an admission drop. A delivered packet ended in
this way may be shorter than the one that was sent.

Flow control and calendar
-------------------------

The calendar shows 16 channels a cycle. ``cal_slot`` steps through
``0 .. ceil(NUM_CHAN/16) - 1`` and wraps, one step per ``core_clk`` cycle, and
``cal_xon[i]`` is 1 when channel ``16*cal_slot + i`` may send and 0 when it must stop
(XOFF). Bits of channels at or above ``NUM_CHAN`` are 0. While the core is in reset,
``cal_slot`` is 0 and every bit is 0.

Each channel has a round trip ``RTT`` in core cycles, its skid
``ceil(RTT * 5 / 4)`` cells in mode A and ``ceil(RTT * 5 / 8)`` cells in mode B, and
its watermark ``CHAN_SHARE + BORROW_MAX - skid``. The pool reserve is the skid at the
largest round trip of any channel. A channel is XOFF when its cell count has reached
its watermark, or when the free pool has fallen to the reserve or below and its count
has reached ``CHAN_SHARE - skid`` (zero if that is negative). Otherwise it is XON.
A channel's cell count is the number of its stored cells that no transfer has taken
yet. It leaves out the cells of transfers already formed, at most 14 (three transfers
that wait for their bank reads and four in the output queue).

The round trip is measured per channel. A window opens at the enqueue of the cell
that makes the channel's count reach its watermark. It closes at the channel's next
XON or after ``RTT_WINDOW`` cycles (1024 when ``RTT_WINDOW`` is 0), whichever is
first. If a cell of that channel was stored after the crossing cell, the time from the
crossing cell's enqueue to the last such cell's enqueue is a measurement, and the
channel keeps the largest measurement since it was last cleared, never less than
``RTT_DEFAULT``. A window with no later cell is discarded. A measurement is at most
``RTT_WINDOW`` cycles, or 1023 when ``RTT_WINDOW`` is 0. Software clearing
(``RTT_CTRL``) and every rate switch set every channel's round trip to
``RTT_DEFAULT``.

XOFF of a channel reaches the calendar port (the channel's bit is 0 in its slot)
within 8 core cycles of the enqueue of the cell that crosses its watermark.

Registers
---------

The APB target is APB4. ``apb_pstrb`` selects the bytes of a write to a read-write
register. A write to ``CONFIG_APPLY``, ``RTT_CTRL`` or ``RATE_SWITCH`` acts, and a
write-one-to-clear of ``IRQ_STATUS`` clears, only with ``pstrb[0]`` set.
Every access takes at least three ``apb_clk`` cycles because it crosses into the core
clock. An access to an address that no register uses ends with PSLVERR and reads 0.
A write to a read-only register is ignored and ends without error. Bits of a write
that no field holds are ignored, and no field lies above bit 10. Writes with
``apb_pstrb`` all zero change nothing. Counters are 32 bits, saturate at all ones,
and clear on any write with a strobe set; an event in the same core cycle as the
clear is counted after it. Reset values are for ``NUM_CHAN`` = 16.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x494B5210
     - [31:8] 0x494B52, [7:0] ``NUM_CHAN``
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00000042
     - [0] rate select (0 A, 1 B); [2:1] active source (01 A, 10 B, 00 switching);
       [3] switch busy (active source differs from the select); [4] last
       configuration refused; [5] rx domain in reset; [6] store empty
   * - 0x008
     - ``RATE_SWITCH``
     - RW
     - 0
     - [0] source. A write with ``pstrb[0]`` set requests a switch to that source;
       a read returns the rate select
   * - 0x010
     - ``CHAN_SHARE``
     - RW
     - 32
     - [9:0] cells guaranteed to each channel (staged), reset ``512 / NUM_CHAN``
       rounded down
   * - 0x014
     - ``BORROW_MAX``
     - RW
     - 120
     - [10:0] cells a channel may borrow from the pool (staged)
   * - 0x018
     - ``RTT_DEFAULT``
     - RW
     - 64
     - [9:0] round trip assumed before measurement, in core cycles (staged)
   * - 0x01C
     - ``RTT_WINDOW``
     - RW
     - 96
     - [9:0] longest measurement window, in core cycles, 0 for 1024 (staged)
   * - 0x020
     - ``CONFIG_APPLY``
     - WO
     - 0
     - write [0] = 1 to check and apply the staged configuration; reads 0
   * - 0x024
     - ``RTT_CTRL``
     - WO
     - 0
     - write [0] = 1 to set every channel's round trip to ``RTT_DEFAULT``; reads 0
   * - 0x028
     - ``RTT_SELECT``
     - RW
     - 0
     - [CW-1:0] channel shown in ``RTT_VALUE``. A channel at or above ``NUM_CHAN`` is
       kept, and ``RTT_VALUE`` then reads 0
   * - 0x02C
     - ``RTT_VALUE``
     - RO
     - 64
     - [9:0] round trip of the selected channel, core cycles
   * - 0x030
     - ``RTT_MAX``
     - RO
     - 64
     - [9:0] largest round trip of any channel
   * - 0x034
     - ``RESERVE``
     - RO
     - 80
     - [10:0] pool reserve in cells
   * - 0x038
     - ``POOL_USED``
     - RO
     - 0
     - [10:0] pool cells in use
   * - 0x040
     - ``CELLS_IN``
     - counter
     - 0
     - cells stored
   * - 0x044
     - ``CELLS_OUT``
     - counter
     - 0
     - cells sent to the queue manager
   * - 0x048
     - ``PACKETS_OUT``
     - counter
     - 0
     - transfers sent with ``qm_eop``
   * - 0x04C
     - ``CELLS_DROPPED``
     - counter
     - 0
     - cells dropped by admission
   * - 0x050
     - ``CRC_ERRORS``
     - counter
     - 0
     - control words with a CRC24 mismatch or a PCS flag, and the first control
       word after each rx reset and core reset, power-up included
   * - 0x054
     - ``PROTO_ERRORS``
     - counter
     - 0
     - protocol errors of the error table
   * - 0x058
     - ``PCS_ERRORS``
     - counter
     - 0
     - data words flagged by ``rx_err``
   * - 0x05C
     - ``RX_DROPS``
     - RO
     - 0
     - [15:0] beats discarded on the rx side, wrapping; cleared only when the rx and
       core domains are reset together
   * - 0x060
     - ``BURSTS``
     - counter
     - 0
     - bursts closed by a control word
   * - 0x070
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] configuration refused, [1] cell dropped, [2] CRC error, [3] protocol
       error, [4] rx beat dropped, [5] rate switch done
   * - 0x074
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [5:0] enables of the ``IRQ_STATUS`` bits

``apb_irq`` is high while any enabled ``IRQ_STATUS`` bit is set. It follows a change
of ``IRQ_STATUS`` or ``IRQ_ENABLE`` within five ``apb_clk`` cycles (one ``core_clk``
cycle, then a two-stage synchronizer and an output register in the APB domain). An
interrupt event in the same cycle as a write-one-to-clear of its bit leaves the bit
set.

Configuration
~~~~~~~~~~~~~

``CHAN_SHARE``, ``BORROW_MAX``, ``RTT_DEFAULT`` and ``RTT_WINDOW`` are staging
registers. A write of 1 to ``CONFIG_APPLY`` checks them and, if they pass, makes them
the active configuration, sets every channel's round trip to the new ``RTT_DEFAULT``
and clears ``STATUS[4]``. Otherwise the active
configuration stays as it was, and ``STATUS[4]`` and ``IRQ_STATUS[0]`` are set. The
check takes the longest round trip that a channel can learn,
``R = max(RTT_WINDOW, RTT_DEFAULT)`` with an ``RTT_WINDOW`` of 0 counted as 1023, and
its mode A skid ``S = ceil(R * 5 / 4)`` in either mode. A configuration passes when
all of these hold:

* the store is empty (``STATUS[6]``),
* ``CHAN_SHARE >= 2``,
* ``NUM_CHAN * CHAN_SHARE <= 1024``,
* ``CHAN_SHARE + BORROW_MAX - S >= 3`` (every watermark stays at three cells or more),
* ``1024 - NUM_CHAN * CHAN_SHARE > S`` (the pool holds the reserve and at least one
  cell more).

The mode B skid is never larger than the mode A skid, so a configuration that passes
holds in both modes. With the store empty it shows every channel XON. The reset
configuration passes.

.. list-table:: Examples at 16 channels
   :header-rows: 1

   * - ``CHAN_SHARE``
     - ``BORROW_MAX``
     - ``RTT_DEFAULT``
     - ``RTT_WINDOW``
     - S
     - Result
   * - 60
     - 2047
     - 51
     - 51
     - 64
     - refused, the pool of 64 is not larger than S
   * - 60
     - 2047
     - 50
     - 50
     - 63
     - passes
   * - 32
     - 120
     - 64
     - 0
     - 1279
     - refused, the pool of 512 is not larger than S
   * - 32
     - 238
     - 410
     - 410
     - 513
     - refused in both modes, the pool of 512 is not larger than S
   * - 32
     - 40
     - 64
     - 64
     - 80
     - refused in both modes, a watermark would be under three cells

An apply may meet a packet that is just arriving, because words in the elastic buffer,
the parser and the cutter are not yet in the store. The block therefore stops taking
cells into the store from the second core cycle after the one that performs the write
until the verdict, and when the configuration passes, until every unit holds it. The
stop lasts 4 core cycles for a refused apply and 12 for an accepted one, and the words
wait in the elastic buffer meanwhile, so none is lost. The check sees the store as it
is when the stop begins. A cell that entered the store before that makes it non-empty,
and the apply is refused. Otherwise every cell of the packet is admitted under the new
configuration, so ``POOL_USED`` never exceeds the new pool.

Rate switch
~~~~~~~~~~~

To change the lane rate:

#. Halt traffic at the PCS and wait until ``STATUS[6]`` shows the store empty.
#. Write ``RATE_SWITCH`` with the new source (0 for ``rx_clk_a``, 1 for ``rx_clk_b``).
   Both sources must toggle from now on until the switch is done.
#. Poll ``STATUS`` until the active source field equals the new source and bit 3 is
   low. ``IRQ_STATUS[5]`` is set at that point.
#. Resume traffic.

The rx clock inside the block has no high or low phase shorter than half a period of
the faster source (650 ps) at any time during a switch. A switch request for the
source that is already selected changes nothing but still sets ``IRQ_STATUS[5]``
once the active source matches. Every channel's round trip returns to
``RTT_DEFAULT`` at each switch request, and the active configuration stays in force.
The rate select changes only on a switch request and returns to source A only when
all three domains are reset together.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two cells of one beat for one channel, in one core cycle
     - Stored in order; the second follows the first in the channel's list
   * - Two cells of one cycle for two channels whose last stored cells lie in the same
       link memory
     - The second cell is stored one cycle later; nothing is lost and no counter
       shows it
   * - Two cells of one cycle while every free cell of the store lies in one bank
     - The second cell is stored one cycle later; nothing is lost and no counter
       shows it
   * - A two-cell transfer whose cells were stored in one bank, which only the last
       free cells of the store can give
     - Sent as one two-cell transfer, two cycles later than otherwise
   * - Enqueue and dequeue on one channel in one cycle
     - Both take effect; the count becomes the old count less the cells sent plus
       the cells stored
   * - Enqueue link write and dequeue link read on one link memory
     - The write goes first; the read that refills the channel's table entry waits a
       cycle, so that channel's next transfer may come one cycle later
   * - Counter clear by APB and a counted event in one core cycle
     - The counter holds the events of that cycle
   * - ``IRQ_STATUS`` write-one-to-clear and an event of that bit in one cycle
     - The bit stays set
   * - ``CONFIG_APPLY`` while cells are stored
     - Refused
   * - ``CONFIG_APPLY`` as a packet's first cell arrives
     - Refused when the cell entered the store before the input stopped; otherwise
       accepted, and the packet is admitted under the new configuration
   * - Rate switch request while beats arrive
     - Not allowed; beats may be lost or damaged, and packets in flight may end with
       err
   * - APB access while the core enters reset
     - Ends with PSLVERR; a write may or may not have taken effect
