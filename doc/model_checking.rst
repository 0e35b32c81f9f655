Model checking
==============

The burst parser and the enqueue, virtual-FIFO and dequeue pipeline are checked as two Murphi models before their RTL is written. The models are small on purpose: two channels and a handful of cells or words, which is the smallest size at which their requests collide. They are run with rumur, and the rules they led to are stated below as rules of the specification.

Running the models
------------------

You run both models from the top of the repository::

   make model

Rumur generates a verifier in C for each model, which is compiled with ``-O2 -mcx16`` and run on two threads in ``build/model/``. When ``rumur`` is not on the path, the target installs the distribution's ``rumur`` package first (with sudo unless it runs as root) and fails if the checker is still missing. The target fails if either verifier reports an error or runs longer than five minutes. It is not part of CI.

Each model has rule switches near its top. With every switch true the model is the specified design. The target ``counterexamples`` clears the switches one run at a time and fails unless each run finds its counterexample, which shows that the checks can fail::

   make -f model/model.mk counterexamples

Results of the run ``make model`` at commit 7834a8c, with rumur 2025.02.02 installed by the target on a machine that lacked it. The times are wall times of each verifier on two threads. The counterexample runs found all six counterexamples in the same session.

========== =========== ============ ======== ========
Model      States      Rules fired  Time     Result
========== =========== ============ ======== ========
burst.m    50,009      342,874      1 s      pass
pipeline.m 113,568     448,864      4 s      pass
========== =========== ============ ======== ========

Burst and control-word model
----------------------------

``model/burst.m`` contains a transmitter, a link and the parser with its store. The transmitter sends two packets on each of two channels, interleaved at burst boundaries. A packet is one to three data words, one per burst, and ends with EOP or with EOP and error. The words that reach the parser are burst control words (SOP, channel, EOP_Format of the burst that ends), idle control words, which can also end a burst, and data words. The CRC24 of a control word is a flag. It is bad when the control word itself, or any data word since the previous control word, was corrupted or lost.

The link can corrupt a data word, replace every field of a control word (with a bad CRC24), flag a word as the PCS does (rx_err), and reset the rx side. During an rx reset the words that the transmitter sends are lost, and the parser is told of the reset before any word that follows it. At most three such faults occur in a run.

The parser keeps the open burst (accepted for a channel, discarded, or none) and, for each channel, whether a packet is open or the channel waits for SOP. The store keeps each channel's open packet as the identity of its last word and a flag that says whether its words are the sent ones, in order, from the first. A packet is delivered when it is ended.

Properties
~~~~~~~~~~

* A packet delivered with err low is exactly the packet that was sent, and was sent with EOP (no foreign, corrupted or missing word).
* Packets delivered with err low on one channel leave in the order they were sent.
* Once the transmitter has stopped, no packet is left open (no reassembly deadlock).
* Without a fault, every packet is delivered once, with the error flag that the transmitter gave it.
* A data word never arrives outside a burst, and a control word with a good CRC24 never carries an EOP_Format when no burst is open. No state expects these messages, so the model treats them as errors.

Size and what is left out
~~~~~~~~~~~~~~~~~~~~~~~~~

Two channels are needed for a burst to be filed under the wrong channel, and three words for a packet to lose its middle. The model leaves out burst lengths (BurstMax, BurstShort), byte counts, the CRC24 polynomial, channel numbers at or above NUM_CHAN, the flow-control and calendar fields, the cell cutter and its holdback, the error counters and a core reset. The start state is a link whose first word is the transmitter's first, so rule 4 is not applied to it. The model's link flags data words as well as control words, and the parser treats both as rule 2 treats a control word. This is stricter than the RTL, whose handling of a flagged data word only the bench checks. The RTL applies rule 4 after a core reset as well, and the bench run ``core_reset`` checks it.

Counterexamples
~~~~~~~~~~~~~~~

Each trace below was found with one switch cleared, and the rule that follows it is now part of the model.

**B1, untrusted channel after a bad CRC24** (``CRC_ENDS_ALL`` cleared). The plan ended only the packet of the burst that ends and then used the fields of the bad word.

#. The burst control word (SOP, channel 0) is corrupted into (SOP, channel 1) with a bad CRC24.
#. A packet opens on channel 1, and data word A0 of channel 0 is stored in it.
#. The next control word closes that burst with EOP, and channel 1 delivers A0 with err low.

The same rule also lets a burst control word turn into an idle control word, after which data words arrive outside a burst. Both traces are removed by rule 1.

**B2, open packet after an rx reset** (``RESET_ENDS_ALL`` cleared). The plan drained the elastic buffer and waited for any SOP.

#. Channel 1 stores the last word of its packet.
#. An rx reset drains the idle control word that carries its EOP.
#. No more traffic arrives for channel 1, so its packet stays open and its last cell is never sent.

This is removed by rule 3.

**B3, missing middle after an rx reset** (``RESET_ENDS_ALL`` and ``DRAIN_CRC_BAD`` cleared, the plan's rules).

#. Channel 0 opens a packet, and its data word A0 is lost in an rx reset.
#. A burst control word with SOP for channel 1 ends the wait for SOP.
#. A burst without SOP for channel 0 is accepted into the packet that was open before the reset.
#. A1 follows with EOP, and channel 0 delivers A1 alone with err low.

This is removed by rule 3.

**B4, unchecked control word after a drain** (``DRAIN_CRC_BAD`` cleared).

#. An rx reset ends, and every channel waits for its SOP.
#. The first burst control word (SOP, channel 0) is corrupted into (SOP, channel 1). Its CRC24 spans the words lost in the drain, so it cannot be judged and was accepted.
#. Data word A0 of channel 0 is stored in channel 1 and delivered with err low at the next EOP.

This is removed by rule 4.

Parser rules
~~~~~~~~~~~~

These rules are part of the specification.

#. When the CRC24 of a control word is bad, the parser discards the burst that the word opens, ends every open packet with eop and err, and discards each channel's data until that channel's next SOP.
#. A control word flagged by the PCS is handled as one with a bad CRC24 (rule 1). A flagged data word is stored, and its packet ends with err.
#. When an rx reset is reported, the parser discards the burst in progress, ends every open packet with eop and err, and discards each channel's data until that channel's next SOP.
#. The first control word after a drain is handled as one with a bad CRC24 (rule 1), even when it carries SOP, because its CRC24 covers words that were lost. The RTL applies this after an rx reset and after a core reset, power-up included.
#. A burst control word with SOP on a channel with an open packet ends that packet with eop and err and opens the new packet.
#. A burst without SOP on a channel with no open packet is discarded. It is counted as a protocol error unless the channel waits for SOP after rule 1, rule 3 or rule 8.
#. A packet that is ended before any of its cells was stored leaves nothing to mark. It is dropped, and only the error that ended it is counted.
#. After a core reset every channel waits for its SOP.
#. The RTL discards a data word outside a burst and counts a protocol error for it. It ignores an EOP_Format that closes no burst, without a count. The model shows that under rules 1 to 4 neither reaches the parser with a good CRC24.

Pipeline model
--------------

``model/pipeline.m`` runs the enqueue, virtual-FIFO and dequeue pipeline one core cycle per rule. It contains the channel table (head, head flags, second, tail, tail flags and count), the link entries (each cell's own eop flag and next pointer, written when its successor arrives), the free list and the cutter's offer of up to two cells a cycle. In each cycle the dequeue may pick one ready channel, or none when the queue manager holds off.

Enqueue follows the plan. It bypasses the first cell's address to the second when both belong to one channel, keeps a new cell out of the bank of its channel's tail, out of the bank of the other new cell and out of the banks that dequeue reads, and holds the second cell for a cycle when the two channels' tails lie in one link memory. An enqueue link write wins over a dequeue link read, which waits a cycle. When enqueue and dequeue update one channel in one cycle, the table merges them (count is the old count less the cells sent plus the cells added, and a channel emptied by dequeue takes head and second from the enqueued cells). A channel is masked from the pick until its update has landed. A cell that finds no room is dropped, and the stored tail of its packet ends with eop and err.

Properties
~~~~~~~~~~

* Every cell is free or in exactly one channel list, and each list runs from head through the link entries to tail in count cells.
* The second pointer and the head flags in the table agree with the link entries, and the tail flags with the written cell.
* A cell read by dequeue is the oldest cell of its channel, as written (data and order).
* A two-cell transfer never crosses a packet boundary, and the last cell of an open packet is never sent.
* No bank or link memory sees two accesses in one cycle.
* From every state the store can drain completely (checked as a rumur liveness property, which also rules out deadlock).

Size and what is left out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has two channels, four cells and three banks. Cells 0 and 1 share bank 0, and cells 2 and 3 each have a bank of their own. At two banks of two cells the bank rule alone keeps the two tails' link writes apart, because the second cell has no bank left, so the wait for two tails in one link memory is never exercised (a run with that wait removed passes at two banks). Three banks are the fewest at which two tails share a link memory while two other banks take the new cells, and four cells let both tails sit in bank 0.

At four cells a channel that needs a link read on its pick holds three cells, so the free list is empty and no enqueue link write can meet that read. For the same reason the stage-two read of a two-cell transfer never overlaps a pick of the other channel. Both cases are left to the bench. The model also leaves out the previous cycle's table bypass (the table is updated at the end of each cycle, which is what the bypass provides), the free-list prefetch latency, the guaranteed shares and borrowing, the err and byte-count fields of a cell's flags, the output skid buffer, the data width and round-robin fairness (any ready channel may be picked).

Counterexamples
~~~~~~~~~~~~~~~

**P1, two link writes in one link memory** (``TAIL_WAIT`` cleared, review finding R3).

#. Channel 0 stores cell 0 and channel 1 stores cell 1, so both tails lie in bank 0.
#. One cycle offers a cell for each channel. The cells go to banks 1 and 2.
#. Both link writes (entries of cells 0 and 1) go to link memory 0 in the same cycle.

The plan's rule that the second cell waits one cycle removes it.

**P2, enqueue and dequeue on one channel** (``MERGE`` cleared, review finding R4).

#. Channel 0 holds one cell, A3, which is an EOP cell.
#. In one cycle dequeue sends A3 while B1, the first cell of the next packet, is enqueued on channel 0 behind A3.
#. Dequeue writes the channel empty, and B1 is left allocated in no list.

The table merge removes it.

Pipeline rules
~~~~~~~~~~~~~~

These rules are part of the specification.

#. The table keeps the eop flag of the head cell besides head, second, tail, tail flags and count. A channel is ready when it holds three cells or more, when its head is EOP (the tail flags when it holds one cell), or when it holds two cells and the tail is EOP. A transfer carries two cells unless the head is EOP or the channel holds one cell.
#. Dequeue never reads the link entry of a tail. It takes the tail's flags from the table and its successor from the same cycle's enqueue, which is the forwarding path of the plan.
#. After a one-cell transfer dequeue reads the entry of the new head in the same cycle, unless the new head is the tail. After a two-cell transfer that leaves more than one cell, it reads the entry of the second cell sent, which gives the new head, and in the next cycle the entry of the new head, which gives its flags and the new second. The channel stays masked until that second read lands, so one channel alone gets at most two cells every two cycles.
#. That second read keeps its link memory, and a pick whose link read needs the same memory waits a cycle.
#. The first offered cell takes a free cell in a bank other than its tail's bank and the banks that dequeue reads. If only banks that dequeue reads have room, it waits a cycle. If no bank other than its tail's bank has room, it is dropped, the stored tail of its packet ends with eop and err, and the rest of the packet is dropped.
#. The second offered cell is placed only when the first was placed in the same cycle. When it finds no bank, it waits and becomes the first cell of the next cycle. It is never dropped in its own cycle.
#. Within one cycle the table applies dequeue's removal first and then the enqueued cells. Cells freed by dequeue can be allocated from the next cycle on.
#. A link entry that enqueue writes for a cell that dequeue frees in the same cycle is discarded with the cell.

The RTL differs from the model in how dequeue refills its table and where a cell goes
when its tail's bank alone has room, and rules 3 to 6 describe the model, not the RTL.
The cell store keeps a third pointer and the second cell's flags in its table, so a
transfer is formed from the table alone and link reads only refill it, and its
admission can drop the second cell in its own cycle. A first cell whose free cells all
lie in its tail's bank is stored in that bank, and dequeue reads such a pair in two
cycles. The chapter *Cell store* gives the RTL's rules and its per-channel rate. The properties
that the model checks (ownership, data, order, no deadlock) are the ones that the
RTL's assertions and the testbench check on the RTL.

Bench cases
-----------

Each counterexample is reproduced on the RTL by a directed testbench case.

====== ===========================================================================================================
Case   Directed test
====== ===========================================================================================================
B1     Corrupt the channel field of a burst control word with SOP while two channels interleave, and expect every open packet to end with qm_err and the burst it opens to be discarded.
B2     Reset the rx side so that the idle control word with a packet's EOP is lost, send nothing more on that channel, and expect that packet with qm_eop and qm_err.
B3     Reset the rx side in the middle of a channel 0 packet, then send SOP on channel 1 and a burst without SOP on channel 0, and expect channel 0's data to be discarded until its next SOP.
B4     Reset the rx side, corrupt the channel field of the first burst control word with SOP after the drain, and expect its burst to be discarded. Repeat with a core reset in place of the rx reset.
P1     Let the tails of two channels lie in one bank and enqueue a cell for each in one cycle, and expect the second cell one cycle later with both lists intact.
P2     Keep qm_ready high, send a one-cell packet on a channel, and enqueue the next packet's first cell in the cycle the first is sent, and expect both packets once and in order.
====== ===========================================================================================================
