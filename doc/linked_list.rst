Cell store
==========

The cell store holds the 32-byte cells of every channel in per-channel linked lists in
four single-port banks, and hands them to the queue manager one or two cells at a time.
It is built from four units, which the wrapper ``linked_list`` connects to the eight
memory wrappers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``enqueue``
     - input queue, admission, bank choice, bank and link writes
   * - ``free_list``
     - 1,024-cell bitmap with two prefetched free cells per bank
   * - ``vfifo_manager``
     - channel table, its merge of enqueue and dequeue updates, pool count
   * - ``dequeue``
     - round robin, transfer forming, bank reads, link reads that refill the table,
       output queue

A cell address is ``{bank[1:0], index[7:0]}``. The data of cell X is in bank
``bank(X)`` at ``index(X)``, and the link entry of X is in link memory ``bank(X)`` at the
same index. Both memories take one read or one write a cycle.

Channel table
-------------

Each channel has one row of flops. A cell's flags are ``{sop, eop, err, bytes[5:0]}``,
where ``bytes`` is 1 to 32 and every cell but an EOP cell carries 32.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Valid while the count is
     - Contents
   * - ``count``
     - 11
     - always
     - cells of the channel in the table
   * - ``head``
     - 10
     - 1 or more
     - first cell
   * - ``head_flags``
     - 9
     - 2 or more
     - flags of the first cell (the tail flags serve at count 1)
   * - ``second``
     - 10
     - 2 or more
     - second cell
   * - ``second_flags``
     - 9
     - 3 or more
     - flags of the second cell (the tail flags serve at count 2)
   * - ``third``
     - 10
     - 3 or more
     - third cell
   * - ``tail``
     - 10
     - 1 or more
     - last cell
   * - ``tail_flags``
     - 9
     - 1 or more
     - flags of the last cell, which can still change

The row also holds the gaps from the count to the share and to the limit, and registered
flags taken from them (``share_room`` and ``limit_room``, where bit k is set while count + k
is below the share or the limit, and ``has_tail``). The gaps are reloaded from the
configuration while the channel is empty. Each gap is stepped by every possible change of
the count (-2 to +2) at once, and the change selects the result, so that no adder follows
the late commit and store decisions. Only the count, the gaps and the flags are
reset, because a pointer or flag field is read only while the count covers it.

Link entries
------------

The link entry of a cell holds the cell's own flags and the address of the next cell of
its channel. It is written when that next cell arrives, so the tail has no entry and its
flags stay in the table, where a mark, a drop or an SOP on an open packet can still close
it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:19
     - zero
   * - 18
     - sop
   * - 17
     - eop
   * - 16
     - err
   * - 15:10
     - bytes
   * - 9:0
     - next cell

Once a cell has a successor its flags never change, and every link entry is written once
per cell. A cell that is sent is either not the tail or an EOP tail, so a transfer never
carries flags that can still change.

Enqueue
-------

Operations from the cutter enter a four-entry input queue. ``enq_ready`` is a register
that is high while at least two entries will be free and ``config_hold`` is low, so the
cutter can always hand over both slots in a cycle where it sees ``enq_ready``. The cell
data waits in a ring beside the queue, so that only the narrow fields shift when the
late decisions of the cycle are known.

In each cycle the first two queue entries are the two slots. The first slot is handled
alone. The second slot is handled only when the first did not wait, and it sees the first
slot's result when both belong to one channel.

Admission
~~~~~~~~~

Admission counts the cells that each channel holds. A cell is held from the cycle the
table takes it until dequeue releases it to the free list, in the cycle its bank samples
the read. A cell that dequeue has taken out of the list but not yet read therefore still
counts against its channel and the pool, although it has left ``chan_count``. The
cells held by all channels never exceed 1,024, so an admitted cell always finds a free cell
in some bank, and every channel can still reach its share while the port is stalled.

A cell of channel c is admitted when held + k is below ``CHAN_SHARE``, or below
``CHAN_SHARE + BORROW_MAX`` while the pool has a free cell, where k counts the cells of c
that the first slot stored in the same cycle. A cell held above the share is a pool cell.
The pool holds ``1024 - NUM_CHAN * CHAN_SHARE`` cells.

A cell that is not admitted is dropped and counted in ``evt_cells_drop``. The channel
then drops every cell up to its next SOP, and the stored tail, if it is open, is closed
with eop and err. An SOP cell also closes an open tail with eop and err, whether the cell
is stored or dropped, and a mark operation closes an open tail without storing anything.

The held count used for admission includes every cell stored up to the previous cycle but
not the cells that dequeue releases in the same cycle, so admission is never looser than
the rule. The pool count that admission sees lags by two cycles, and enqueue adds the pool
cells it admitted in those two cycles to it, so the pool never holds more than its size.
The table keeps the free pool (pool size less ``pool_used``) in a register of its own and
gives the pool room as six registered flags, where flag k is set while the free pool is
above k. The free pool is compared with the constants -2 to 7 before the change of the
cycle (-2 to +2) selects the flags, so that neither an adder nor a wide compare lies on
that path.

The held counts and the free pool are reloaded from the configuration in every cycle in
which ``store_empty`` is set, because that is when the configuration may change. The
table registers the pool size, the bounds and their compares against small offsets a
cycle after the configuration, and flow control takes several more cycles for its
thresholds. A cell that reached the table in between would keep the old values until
the store next empties, so the register block holds the input around an apply with
``config_hold``:

#. The write of ``CONFIG_APPLY`` is performed in cycle W, and ``config_hold`` is high
   from W + 1. ``enq_ready`` is low from W + 2, so the cutter hands over its last
   operation in W + 1.
#. The verdict is taken in W + 4 from the state of the store in W + 2 (``store_empty``,
   registered once more in the register block), which counts that operation. A
   refused apply lowers ``config_hold`` in W + 5.
#. An accepted configuration is active from W + 5. The table's copies hold it from
   W + 6, and the gaps, room flags and free pool from W + 7. Flow control has every
   threshold by W + 11. ``config_hold`` falls in W + 13, and the first new cell reaches
   the table in W + 16.

The operations that wait meanwhile stay in the cutter, the parser and the elastic
buffer.

Bank choice
~~~~~~~~~~~

A new cell goes to a bank that has a prefetched free cell and that dequeue does not
read in the same memory cycle. It keeps out of the bank of its channel's tail while any
other bank has a free cell, prefetched or still in the bitmap (``bank_stocked`` of the
free list), so that a two-cell transfer normally reads two banks. The two cells of one
cycle never share a bank. When the two cells belong to different channels, the first
cell prefers the bank of the second channel's tail, so that the second cell keeps a bank
it may use. Otherwise a rotating priority spreads the cells over the banks.

Each stored cell writes one link entry, the entry of its predecessor, into the link memory
of the predecessor's bank. When the two slots belong to different channels whose tails lie
in one link memory, the second cell waits one cycle. Two link writes of one cycle are thus
always in different link memories.

When every free cell of the store lies in the bank of the first cell's tail, the first
cell takes a cell in that bank. While the port is stalled no other cell is freed, so a
cell that kept out of the bank would stop the input for good, and a channel below its
share would lose a cell that admission grants. Dequeue reads such a pair in two cycles.
The second cell never takes its predecessor's bank. It waits and is the first cell of
the next cycle, which also keeps the two link writes of a cycle apart. A cell is dropped
for want of a bank only when no bank has a free cell at all, which admission never
allows for an admitted cell.

A first cell whose allowed banks have free cells that are not yet prefetched, or that
dequeue reads in this cycle, waits, and the cells behind it wait as well. A wait for a
prefetch lasts at most three cycles, which is the time a released cell takes to reach
its prefetch register.

A cell waits for a bank before its admission is known, so that the input queue shifts on
registers and the bank choice alone. A cell that admission refuses while no bank is
offered therefore waits a cycle before it is dropped. The second cell waits whenever
either outcome of the first cell's admission would leave it without a bank, which differs
from the exact rule only when the first cell is dropped.

Tail loop
~~~~~~~~~

The tail of a channel is read, a bank is chosen and the new tail is written within one
core cycle. The table takes an update one cycle after enqueue decides it, so the loop
contains no table write:

#. The tail, tail flags, ``has_tail`` and room flags of both slots are read from the
   table.
#. The update decided in the previous cycle, which the table is taking in this cycle, is
   applied over them when it concerns the same channel (channel numbers are compared
   against the update register, both registered).
#. The first cell's address and flags are passed to the second slot when both belong to
   one channel.
#. The banks are chosen and the update register, the bank and link write registers and
   the free-list take register are set.

Whether the first cell is admitted is the latest result of the cycle. The second slot is
therefore worked out twice, once for an admitted and once for a refused first cell, and
the admission selects one of the two results just before the registers. The take reaches
the free list through a register of its own, so the free list applies it a cycle later.
The two cells' addresses are selected from the offered cells by the one-hot bank, with no
bank number in between.

The same cycle's dequeue commit is not applied over the slots. A tail that dequeue sends in
that cycle still counts as a predecessor, so its bank is avoided and a link entry is
written for it. Because the cell is being sent, that entry is never read and is discarded
with the cell.

Free list
---------

The free list is a bitmap of 1,024 bits, one per cell, and a register pair per bank with
up to two free indices taken out of the bitmap. Each bank searches its bitmap for the
lowest free index in two levels of sixteen and registers the result, both as an index and
as two one-hot halves (group and position). It refills its pair from that registered index
whenever it holds fewer than two. The index loaded in a cycle is left out of that cycle's
search through the one-hot halves, so it is never found twice and no 256-way decode
precedes the search. Both possible next values of each prefetch register are formed from
registers, so the registered take only selects between them. Each bank gives at most one
cell a cycle, and two cells are released a cycle. All 1,024 cells are free after reset.

Each bank offers one cell a cycle (``prefetch_valid`` and ``prefetch_index``). In the
cycle after a take the free list has not yet shifted its pair, so the bank offers its
second prefetched cell, or nothing when it held only one. A bank can therefore give a
cell in every cycle while it holds two.

``bank_stocked`` is a registered flag per bank that is set while the bank has a free cell
in its bitmap or its prefetch registers. It is formed from the next prefetch count, the
search result and the released cells, with no reduction of the whole bitmap. In the cycle
after a take it still counts the cell taken, so a first cell may wait one cycle before it
takes its tail's bank.

Dequeue
-------

Ready rule
~~~~~~~~~~

A channel is ready when it holds at least three cells, or holds two cells and its head
or its tail is EOP, or holds one cell that is EOP. The last cell of an open packet is
therefore never sent, and it can still be closed.

Transfer rule
~~~~~~~~~~~~~

A transfer takes the head alone when the head is EOP or the channel holds one cell, and
the head and the second cell otherwise. The second cell then belongs to the same packet.

.. list-table::
   :header-rows: 1

   * - Field
     - One cell
     - Two cells
   * - ``qm_sop``
     - sop of the head
     - sop of the head
   * - ``qm_eop``, ``qm_err``
     - eop and err of the head
     - eop and err of the second cell
   * - ``qm_bytes``
     - bytes of the head
     - 32 + bytes of the second cell, modulo 64
   * - ``qm_data``
     - head in ``[255:0]``
     - head in ``[255:0]``, second in ``[511:256]``

A one-cell transfer carries 1 to 32 bytes and a two-cell transfer 33 to 64, so
``qm_bytes`` also tells the number of cells.

Round robin and commit
~~~~~~~~~~~~~~~~~~~~~~

The round robin picks the first ready channel after the one picked last, among channels
that are not in flight. A picked channel is in flight until its table update has landed,
which after a transfer that needs link reads is when its last refill has been taken. A
ready channel in flight is passed over in that turn. In the next cycle the commit reads
the channel's row, forms the transfer and updates the row. The count drops by the cells
sent, and the known cells move up (``head`` takes ``second`` or ``third``).

The row needs link reads only when it held four cells or more. After a one-cell transfer
one read, of the new second cell's entry, gives ``second_flags`` and ``third``. After a
two-cell transfer one read, of the new head's entry, gives ``head_flags`` and ``second``,
and when five cells or more were held a second read, of the new second cell's entry, gives
``second_flags`` and ``third``. Dequeue never reads the entry of a tail.

The wait of a channel that holds a whole packet (*Ports and registers*, Queue-manager
port) is made up as follows. Up to seven transfers can be formed ahead of its turn:
three committed and waiting for their bank reads, and four covered by the output
credits. When the round robin reaches the channel while its previous transfer still
waits for a refill, the channel is passed over, and at most ``NUM_CHAN - 1`` other
channels are picked before the round robin reaches it again. If the refill has landed
by then, the channel is picked after at most ``NUM_CHAN - 1`` more.

Link reads
~~~~~~~~~~

Each commit that needs reads takes one of 12 refill records, and the records are served
oldest first. A register for each pair of records (66 in all, ``record_order``) tells
which of the two was taken first. It is written when a record is taken, and a record
keeps its age for its second read.

Each link memory offers the read of its oldest record. The memory starts that read when,
of the other three memories, at most one holds a read of an older record or a read that
an enqueue write holds. At most two reads are thus in flight, and the two oldest records
in memories without a held read go first. A started read waits in the memory's read
register while enqueue writes that memory, because an enqueue link write always takes
the cycle. The held reads are known late in the cycle, so they only join the count of
memories ahead, and the order itself comes from registers. The read index registers are
loaded whenever their memory holds no read, and count only when a read starts.

A read therefore waits only for the reads of older records, at most two of them a cycle,
and for the cycles in which enqueue writes its link memory. A long run of such writes
holds that memory's reads, and a refill that takes longer than a round of the round
robin lets a channel that holds a whole packet wait longer than its bound.

At most two entries return a cycle, and the table takes two refills a cycle. The entry
is registered before it is written to the table. An entry is read at least two cycles
after it was written, because the count that makes its cell a non-tail lands a cycle
after the write, so a read never needs the data of a write in the same cycle.

Bank reads and output queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Committed transfers wait in a three-entry queue. The first of them is issued when a
credit is free. Its banks are announced to enqueue in that cycle, and the bank read
registers are loaded at its end. The cells are released to the free list in the cycle the
banks sample the reads, and freed cells are allocated three cycles later at the earliest
(the bitmap, the registered search and the prefetch register each take a cycle). The
issue also loads ``release_one`` and ``release_two``, one bit per channel, which tell the
table in the release cycle whose held cells to lower and by how many. Each row decodes them
with its stored cells straight into the one-hot change that selects its stepped gaps.

A pair whose two cells lie in one bank is issued twice, in consecutive cycles: first for
the head's read and then for the second cell's read. The bank is announced in both
cycles. The transfer leaves the queue, takes its credit and loads ``release_two`` at the
second issue, so both cells are released in the cycle the bank samples the second read.
Only the last free cells of the store can give such a pair, and it costs dequeue one
issue cycle.

The read data is captured, with only the bank select in front of it, into the output
queue. The queue has two port slots, which take turns on the port, and a ring of two
transfers behind them. A register (``turn``) selects the slot that drives ``qm_*``, and
the other slot is loaded from the ring or straight from the capture while its valid bit is
clear. The head of a pair read from one bank is written into the ring entry at the write
pointer while the bank reads the second cell, and the second cell completes the entry a
cycle later. That transfer always passes through the ring, so it reaches the port two
cycles later than a pair in two banks, as the same single two-cell transfer. Because a
slot is loaded only on its own registered valid bit, ``qm_ready`` drives the two valid
bits, ``turn``, the credits and the event registers, and none of the 530 data and field
registers. Its 270 ps input budget then leaves ample margin. Four credits, one per
entry, cover the four cycles from an issue to the return of its credit, so one transfer
a cycle is sustained while ``qm_ready`` is high. The control fields are reset
and the data is not.

Enqueue and dequeue on one channel
----------------------------------

When an update from enqueue and a commit of dequeue meet in one row in one cycle, the row
applies the commit first and then the stored cells:

* the count becomes the old count less the cells sent plus the cells stored,
* a stored cell lands at position ``count - sent + 1`` (and the next one behind it), and
  a cell at position 1, 2 or 3 sets ``head``, ``second`` or ``third``,
* the flags of the cell in front of a new cell, as enqueue closed them, set
  ``head_flags`` or ``second_flags`` when that cell is at position 1 or 2.

When dequeue empties the channel, head and second therefore come from the enqueued cells.
The commit writes only positions at or below the count it leaves, and enqueue only
positions above it, so the two never write one field. A refill writes only fields that
neither of them writes while the channel is in flight.

Pipeline
--------

The cycles below are the earliest ones, with no waits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Enqueue side
     - Dequeue side
   * - 0
     - the cutter hands over up to two operations
     -
   * - 1
     - tail loop: admission, bank choice, take of prefetched cells
     -
   * - 2
     - the table takes the update (``enq_evt_valid``), banks and link memories sample
       the writes
     -
   * - 3
     - ``chan_count`` shows the cells
     - pick (round robin)
   * - 4
     -
     - commit: transfer formed, row updated, refill record taken
   * - 5
     -
     - issue: banks announced and bank read registers loaded, first link read register loaded
   * - 6
     -
     - banks sample the reads and the cells are released, link memory samples the read
   * - 7
     -
     - read data captured into the port registers, link entry registered
   * - 8
     -
     - ``qm_valid`` high, the table takes the refill
   * - 9
     -
     - the channel can be picked again after a single refill

A commit that needs no link read frees its channel at the end of the next cycle, so such a
channel can be picked every third cycle. A two-cell transfer that needs two reads frees it
four cycles after the first refill, so a channel deeper than four cells sends two cells
every ten cycles. The store reaches one transfer a cycle when about ten channels have
backlog.

Status outputs
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``enq_evt_valid[1:0]``, ``enq_evt_chan``
     - cells that the table takes in this cycle, one bit and channel per slot (registered)
   * - ``chan_count``
     - the count registers, which show a cell in the cycle after its ``enq_evt_valid``
   * - ``pool_used``
     - cells held above their share, summed over channels (registered). A pool cell is
       taken off one cycle after dequeue releases it.
   * - ``store_empty``
     - no cell is held anywhere in the store (registered): every count is zero, the input
       queue and the update registers of enqueue are empty, and dequeue holds no commit,
       queued transfer, bank read, capture, ring entry or port slot
   * - ``evt_cells_in``, ``evt_cells_drop``
     - cells stored and cells dropped (not admitted, or behind a dropped cell of their
       packet), as a number from 0 to 2, in the cycle of ``enq_evt_valid``
   * - ``evt_cells_out``, ``evt_packets_out``
     - cells and EOP transfers that left the port in the previous cycle

Checks in the RTL
-----------------

The units carry SVA assertions for these invariants. Each is disabled until its reset has
been seen low (``disable iff (reset !== 1'b0)``), so an unknown reset at the start of a
four-state run does not fire it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Invariant
   * - ``enqueue``
     - The two link writes of a cycle go to different link memories.
   * - ``enqueue``
     - The two bank writes of a cycle go to different banks, none of them read by dequeue.
   * - ``enqueue``
     - A first cell is in its predecessor's bank only when no other bank had a free cell
       in its cycle, and a second cell never is.
   * - ``enqueue``
     - A second cell whose tail shares a link memory with the first cell's tail waits.
   * - ``free_list``
     - A cell is taken only from a prefetch register, and it is not marked free.
   * - ``free_list``
     - A released cell is neither free nor prefetched, and two releases of a cycle differ.
   * - ``free_list``
     - The valid flags agree with the number of prefetched cells, and ``bank_stocked``
       with the bitmap and the prefetch registers.
   * - ``vfifo_manager``
     - A commit is for a ready channel, and a refill never meets a commit or an enqueue
       write of the same field.
   * - ``vfifo_manager``
     - The pool count never exceeds the pool size, and the free pool is the pool size less
       the pool count while the store is not empty.
   * - ``dequeue``
     - A two-cell transfer reads two banks unless it is marked as a pair in one bank.
       Such a pair's second read follows its first at once, and its head finds a ring
       entry free. No queue overflows, and at most two link entries return a cycle.
   * - ``dequeue``
     - A stalled transfer holds every field.
   * - ``dequeue``
     - A record's pending read is cleared exactly when its link memory starts that read.
   * - ``linked_list``
     - No bank is read and written in one cycle.

Unit testbench
--------------

The testbench in ``tests/unit/llist/`` drives ``linked_list`` through its cutter port and
checks every cell at the queue-manager port against the packets it sent. Each cell carries
its channel, packet and index in its data, so the check covers data, order, pairing,
``qm_sop``, ``qm_eop``, ``qm_err`` and ``qm_bytes``. A packet that is shortened (by a mark,
an SOP on an open packet or a drop) must end with ``qm_err``. After each case the store
must be empty, every cell free, and the counts of cells offered, stored, dropped and sent
must agree. You run it from the top of the repository::

   make -f tools/unit_llist.mk unit-llist

This lints the store at 16, 64 and 96 channels and runs the bench at 64 channels with
three seeds in Verilator and in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Result (Verilator, seed 1)
   * - ``random_0`` to ``random_3``
     - 2, 4, 6 and 8 channels, packets of 1 to 12 cells, marks and SOPs on open packets,
       ``qm_ready`` high 60% of cycles
     - pass, 4,861 cells, no loss
   * - ``meet_empty``
     - a one-cell packet is sent as the next packet's first cell arrives, at 40 gaps
     - pass, 63 merges into an emptied channel and 134 into a channel left with one cell
   * - ``link_meet``
     - two channels at two cells a cycle in bursts, tails often in one link memory
     - pass, 100 second cells held a cycle and 126 link reads held by writes
   * - ``short_packets``
     - one channel, packets of one and two cells back to back, ``qm_ready`` high
     - pass, 257 packets, no loss
   * - ``admission_drops``
     - share 2, borrow 2, four channels, ``qm_ready`` high 20% of cycles
     - pass, 1,230 of 1,992 cells dropped and counted, every shortened packet ended with
       err, no channel above four cells
   * - ``fill_and_empty``
     - share 15, borrow 120, all 1,024 cells in use with the port stalled, then drained
     - pass, no free cell before the drain, all 1,024 free after it
   * - ``tail_bank``
     - share 8, borrow 1,000, port stalled. The store is filled until 16 cells are free,
       and the other banks are emptied through channels whose tails lie in the bank with
       the most free cells. A cell then goes to a channel whose tail lies in that bank,
       and two cells of one cycle to a channel whose tail lies elsewhere.
     - pass, 8 free cells left in bank 3 alone, 2 cells stored in their predecessor's
       bank (one after a wait in the second slot), 1 pair read from one bank, 1,027
       cells and no loss
   * - ``stalled_overflow``
     - share 2, borrow 100, every channel but one, about 2,500 cells offered with the
       port stalled. Every cell must be stored or dropped before the port is released,
       and a one-cell packet on the idle channel must then be stored.
     - pass, 1,030 stored (1,022 held and 8 in the output queue), 1,467 dropped, the idle
       channel's two cells left free
   * - ``throughput_two_cells``
     - two cells a cycle offered on 16 channels, ``qm_ready`` high
     - 1,715 cells per 1,000 cycles (1,697 to 1,715 over three seeds and both simulators)
   * - ``throughput_mode_a``
     - 1.01 cells a cycle offered on 64 channels, packets of 8 cells, ``qm_ready`` high
     - 1,009 cells per 1,000 cycles (1,009 to 1,011), no loss

The bench fails on a broken store. ``make -f tools/unit_llist.mk unit-llist-faults``
applies each sed script in ``tests/unit/llist/faults/`` to a copy of one unit and requires
the run to fail. The scripts remove the merge of enqueue and dequeue, the wait for two
tails in one link memory, the rule that keeps a new cell out of its predecessor's bank,
the count of cells that dequeue holds before their release, and the store of a cell
whose free cells lie only in its tail's bank. Each is caught by the scoreboard, the
assertions or a case's own check.
