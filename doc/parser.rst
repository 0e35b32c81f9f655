Burst parser and cell cutter
============================

The burst parser (``burst_parser``) takes beats from the elastic buffer, checks the
CRC24 of every control word, keeps the burst and packet state of each channel, and
passes the accepted data words on in segments. The cell cutter (``cell_cutter``) packs
the words of each burst into 32-byte cells and presents at most two operations a cycle
to enqueue. Both run on ``core_clk_g`` with the synchronous reset ``core_reset`` and
take ``NUM_CHAN`` as a parameter.

Pipeline
--------

A beat moves through seven registers. Every stage holds its contents while the stage
after it is full, and a beat enters when ``eb_valid`` and ``eb_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Register
     - Work in the cycle before it
   * - input (``in_*``)
     - none: the beat as it leaves the elastic buffer
   * - word terms (``word_*``)
     - CRC24 term of each of the eight words, with bits 23:0 of control words taken
       as zero
   * - beat-local state (``local_*``)
     - CRC24 state after each word within its half of the beat, counted from zero at
       the start of the half and restarted after each control word, with the word's
       CRC24 field and the residue folded in (``local_check``)
   * - checked beat (``chk_*``)
     - end state of the lower half added to the upper half, carried state of the
       previous beat added in front of the first control word, comparison of every
       control word with its field (``chk_bad``), carry register update
   * - decision input (two entries, ``entry_*``)
     - segment bounds of all eight start positions, and where a failed control word
       ends each of them (``entry_bound``)
   * - segment (``seg_*``)
     - decision: burst and channel state, error rules, mark sweep
   * - operation (``cut_*``)
     - cell assembly, word rotation, byte counts, hold-back

The bounds stage writes each beat into the two decision entries in turn
(``write_entry``), and the decision reads the entry that ``read_entry`` names. An
entry is loaded only under registered flags, and the end of a beat only moves the
read pointer. The two entries buffer as much as a beat register with a one-entry
skid register, and the checked beat waits only while both are full.

An operation therefore leaves ``cut_*`` seven cycles after its beat was taken, if no
stage stalls. A cell that is held back waits further for the next word or control
word of its burst. The event outputs follow two cycles after the segment register.
The decision registers the flags of each segment and the terms of its word masks
(``term_*``), the masks are formed in the next cycle (``event_*``), and the counts
are added up in the cycle after that.

The CRC24 is linear, so the register after a word is a fixed XOR matrix of the
register before it plus a fixed XOR matrix of the word. The parser uses this in three
steps. The word terms need no state. The beat-local state is summed for each half of
the beat in parallel. The check stage then adds two products side by side: the lower
half's end state through the matrix for ``i - 3`` words at an upper word ``i`` that
no control word of the upper half precedes, and the carried register through the
matrix for ``i + 1`` words at the first control word ``i`` of the beat. A control word
passes when the sum is zero. The carry register is the only loop and takes one matrix
product of eight words per beat.

Segments
--------

The decision stage handles a beat in one or more segments, one a cycle. A segment
ends early in three cases:

* before a second accepted burst control word, so that at most one channel table
  entry is opened a cycle,
* before the word or control word that would make a third operation, so that the
  cutter never gets more than two,
* after a control word that fails its check, so that the mark sweep comes before any
  later word.

A segment contains, in this order: the words that continue the open burst, the
control word that closes it, the burst control word that opens the next burst (it may
be the same word), the words of the new burst, and the control word that closes that
one. Idle control words elsewhere in the segment have no effect. The parser passes the
first position and the count of each of the two runs of words.

The positions that bound a segment depend only on the beat and on where the segment
starts, so the bounds stage finds them for every start position from the registered
control words and check results, and stores them with the beat: the first control
word, the first burst control word, the control word and the burst control word after
it, the run lengths, the EOP_Format fields, the channel of the burst control word and
the error flags of each run. It also applies the failed control words to each start
position. A failed word is always a control word, so it can end the search for the
burst control word early but never moves the first control word or the one after the
burst control word. The stored flags say whether each of these is found, where the
scope ends, and whether the first and the next control word failed. The decision keeps
the start as a mask of the words from the start on (``start_window``) and as a
one-hot register for each entry (``start_hot``), which is zero for the entry not being
read. It selects the bounds of its start from both entries at once, with no search of
its own. A burst control word that is found lies before every failed word, so the
close in front of it always has the flags of a passing word. The decision uses those
flags for the channel bypass and applies a failed closing word only to the close's
own outputs.

A segment can end at six places: the first control word, the burst control word, four
words after it (to release a cell), the control word after it, the next burst control
word, or the end of the scope. The decision forms the cut as a one-hot choice among
them, and the kept items, run lengths and state updates are picked by it without
position arithmetic. The continuing run always ends at the first control word, and
the new run ends at the next control word unless the cut releases a cell.

With bursts that end without EOP (a multiple of eight words) every beat takes one
cycle. With minimum EOP bursts (nine words and a control word) the worst beat gives
four cells, for example ``[A9, C(B), B1 to B5, idle]`` with A5 to A8 held back, and
takes two cycles. The unit testbench measures 699 cycles for 501 beats of minimum EOP
bursts back to back, which is 7 cycles for every 5 beats. Mode A needs at most
5 x 1475 / 769.6 = 9.58 cycles for 5 beats.

Channel state
-------------

The parser keeps three bits for each channel and the state of the current burst.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - ``chan_open[c]``
     - a packet of channel c has started and not ended
   * - ``chan_wait[c]``
     - channel c waits for a burst with SOP after a resynchronization
   * - ``chan_err[c]``
     - the open packet of channel c has seen a flagged data word
   * - ``burst_state``
     - none (after an idle control word), discard, or active
   * - ``burst_chan``, ``burst_count``, ``burst_err``
     - channel, words modulo 8 and error of the active burst

After ``core_reset`` every channel waits for SOP and the words up to the first control
word are discarded.

Error handling
--------------

The parser applies the error table of the chapter *Ports and registers*. A close of a
burst with eop and err puts both flags on the burst's last cell. When the burst has no
words left to carry them, the cutter emits a mark operation for the channel instead.

.. list-table::
   :header-rows: 1

   * - Case
     - What the parser and cutter do
   * - Control word fails its CRC24 or is flagged by ``rx_err``
     - The active burst ends with eop and err, its data stored. Every other open packet
       gets a mark. Every channel waits for SOP. The word's own fields are not used.
   * - ``rx_reset_seen``
     - As for a failed control word, at the point in the beat stream described below.
       No counter.
   * - SOP on an open channel
     - A mark for the channel, then the new packet starts.
   * - Burst without SOP on a channel that is not open
     - Discarded. Counted unless the channel waits after a resynchronization.
   * - Burst of no words
     - Mark for the channel, so the packet's stored tail ends with eop and err.
   * - EOP_Format 0000 after a length that is not a multiple of 8 words, or a
       reserved EOP_Format
     - The last cell ends with eop and err.
   * - Data word flagged by ``rx_err``
     - Stored, and the packet ends with err at its EOP, also when EOP_Format is 1nnn.

The mark sweep takes the open channels two a cycle, the lowest even-numbered and the
lowest odd-numbered, and stalls the beat until it ends. With 64 channels open it takes
32 cycles.

The specification leaves these points to the design:

* The rx reset marker applies after every beat taken up to and including the cycle
  of the ``rx_reset_seen`` pulse. ``eb_ready`` is low for one cycle while it enters
  the pipeline.
* The first control word after every reset of the parser is handled as a word with
  a bad CRC24 (rule 4 of *Model checking*), whatever its CRC24 says. This applies
  after an rx reset and after a core reset, power-up included, because the CRC24
  of that word covers words that the parser never saw, and a corrupted channel
  field in it would otherwise open a burst on the wrong channel (case B4). The
  word counts once in ``CRC_ERRORS`` and the burst that it opens is discarded, so
  after power-up you will read ``CRC_ERRORS`` as 1 once traffic has started and
  the first burst on the link is lost.
* Bit 63 of a control word is ignored, because ``rx_ctrl`` alone marks control words.
  Bits 56, 55:40 and 31:24 are ignored as well.
* The EOP_Format of a control word that closes no active burst is ignored.
* The last cell of a packet that ends with err carries 8 bytes in its last word,
  unless the closing EOP_Format is 1nnn, whose nnn is used.
* ``PCS_ERRORS`` counts every data word flagged by ``rx_err``, including words that
  are discarded.
* ``PROTO_ERRORS`` counts each data word outside a burst once, and a burst that is
  both empty and closed by a reserved EOP_Format once.
* ``BURSTS`` counts every active burst that a control word closes, whether the word
  passes its check or not. Discarded bursts and a burst ended by an rx reset are not
  counted.

Cell cutter
-----------

The cutter keeps the pending words of the active burst: either a partial cell of one
to three words, or the burst's last complete cell, which is held back. A held cell
leaves when the next word of its burst arrives, as an ordinary 32-byte cell, or when
the control word that closes the burst arrives, with that word's flags. The first cell
of a burst with SOP carries ``cut_sop``.

A cell that ends a packet carries ``(words - 1) x 8 + n`` valid bytes, where n is the
EOP_Format's nnn (000 means 8). Every other cell carries 32 bytes. A mark operation
carries ``cut_mark``, ``cut_eop`` and ``cut_err``, no SOP, 0 bytes and undefined
data.

The cutter rotates the segment words of each run so that the run starts at word 0.
The continuing run is rotated by its first position less the pending count, and its
first cell takes the pending words in front. A slot can only carry the first or
second cell of either run (the third cell of the continuing run only becomes pending),
so each slot picks among these rotated cells at the end, after the operations are
listed. The operation register loads when ``cut_valid[0]`` is low or ``enq_ready`` is
high, and the segment register follows the same condition.

Interfaces
----------

``burst_parser`` has the elastic-buffer inputs, the event outputs and the segment
outputs below. ``cell_cutter`` takes the segment signals and drives the enqueue
interface of the plan.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``seg_valid``, ``seg_ready``
     - 1
     - a segment moves when both are high
   * - ``seg_data``
     - 512
     - the beat, word i in bits ``64i+63:64i``
   * - ``seg_run0_first``, ``seg_run0_words``
     - 3, 4
     - first position and count of the words that continue the active burst
   * - ``seg_close0``, ``seg_close0_eop``, ``seg_close0_err``, ``seg_close0_last``
     - 1, 1, 1, 4
     - the active burst closes, with its end flags and the valid bytes (1 to 8) of its
       last word
   * - ``seg_mark``, ``seg_mark_chan``
     - 2, 2 x CW
     - marks after the close (slot 1 only with slot 0)
   * - ``seg_open``, ``seg_open_sop``, ``seg_open_chan``
     - 1, 1, CW
     - a burst is accepted for this channel
   * - ``seg_run1_first``, ``seg_run1_words``
     - 3, 4
     - first position and count of the new burst's words
   * - ``seg_close1``, ``seg_close1_eop``, ``seg_close1_err``, ``seg_close1_last``
     - 1, 1, 1, 4
     - the new burst closes in the same segment
   * - ``evt_crc_err``, ``evt_proto_err``, ``evt_pcs_err``, ``evt_bursts``
     - 4 each
     - events of the segment taken three cycles before

The operations of a segment leave in the order of the table rows: cells released from
the continuing burst, its closing cell or mark, the marks, cells of the new burst,
and its closing cell or mark.

Verification
------------

The unit testbench in ``tests/unit/parser`` drives both units with streams that it
builds word by word, with its own bit-serial CRC24. A reference model applies the
rules above to the same stream, and both the model's operations and the design's are
applied to a store in which a mark ends the last cell of its channel. The cells of
each channel and the four event totals must agree. The testbench also checks that
slot 1 is never valid alone, that err comes only with eop, and that every cell
without eop carries 32 bytes.

.. list-table::
   :header-rows: 1

   * - Test
     - Stream
   * - ``rate_min_eop``
     - minimum EOP bursts over four channels at the mode A beat rate
   * - ``capacity``
     - the same stream back to back; fails above 8 cycles for 5 beats
   * - ``rate_full``
     - 32-word bursts without EOP at the mode A beat rate
   * - ``four_cells``
     - ``[A9, C(B), B1 to B5, idle]`` with A5 to A8 held back
   * - ``control_run``
     - back-to-back control words, eight burst control words in one beat, eight
       idle control words in one beat, one-word bursts
   * - ``error_table``
     - every case of the error table, with counts and outcomes derived by hand
   * - ``mark_sweep``
     - every channel open, then a failed control word
   * - ``random_0`` to ``random_7``
     - 300 bursts on one to four channels with random lengths, errors in a quarter of
       the bursts from ``random_2`` on, rx resets from ``random_4`` on, and
       ``enq_ready`` low 40% of the time in some runs

You run it with ``make unit-parser``, at ``NUM_CHAN`` of 16, 64 and 96, from zeros and
from random register contents in Verilator and in four states in the simulator. Its
fault runs (a lost mark, a wrong byte count, a reference that misses CRC24 errors)
must each end in ``BENCH FAIL``.
