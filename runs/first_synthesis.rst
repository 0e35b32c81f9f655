First synthesis and the channel count
=====================================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with the
project's synthesis script and the mode A constraints, at three channel counts. The
runs differ only in ``NUM_CHAN``.

.. list-table::
   :header-rows: 1

   * - ``NUM_CHAN``
     - Cells
     - SLVT share
     - Worst slack by the synthesis estimate (ps)
   * - 64
     - 137,566
     - 12.5%
     - -482
   * - 24
     - 96,595
     - 9.7%
     - -535
   * - 16
     - 88,012
     - 11.4%
     - -359

The planned 64 channels give 137,566 cells, far above the planned 80,000 and above
the 110,000 that one sign-off level handles on this machine. Each channel costs about
1,070 cells, most of them in the channel table of the cell store (head, second,
third and tail pointers, their flags and the count, with the write multiplexers of
five update sources) and in the per-channel flow-control state. Sixteen channels, the
smallest accepted count, come nearest 80,000 cells, so ``NUM_CHAN`` is 16.

The slack figures are synthesis estimates with ideal clocks, before any repair, and
the SRAM views are typical only. The parser's segment decision, the channel table's
tail loop and the 32-bit counters of the register block are the long paths at every
channel count.
