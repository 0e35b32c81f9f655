Held cells and the free list
============================

The bench's admission run found that, with the queue manager stalled, the cell store
stopped taking cells instead of dropping them (``CELLS_DROPPED`` 18 where at least
514 were due, 187 beats lost at the elastic buffer, packets left open). Transfers
that dequeue had committed but not yet read from the banks, up to six cells, counted
neither in their channel nor as free, so the table could account for 1,024 cells
while 1,018 existed, and the next admitted cell waited for a free cell for ever.
Cells now count against their channel and the pool until dequeue releases them, and
a cell whose only free cells lie in its tail's bank is dropped as an admission drop.
With this fix and the parser's rule for the first control word after an rx reset,
every bench run passes.

Run place-16c (commit 3c3eb64, the CI target on a clean clone, 8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - place-16b
     - place-16c
   * - Core WNS (ps)
     - -59.1
     - -165.1
   * - Core TNS (ps)
     - -1,376
     - -13,827
   * - Failing endpoints
     - 93
     - 305
   * - Cells after synthesis
     - 96,204
     - 97,906
   * - SLVT share
     -
     - 9.0%
   * - Bench runs passing
     - 9 of 11
     - 11 of 11

.. code-block:: text

   u_linked_list.u_free_list        -165.1   93  u_vfifo_manager.share_room[13] -> u_free_list.prefetch_index[28]
   u_burst_parser                    -88.1  143  entry_bad[13] -> event_pcs[6]
   u_linked_list.u_vfifo_manager     -41.5    6  store_empty -> pool_taken[0]
   u_linked_list.u_enqueue           -21.2   62  u_vfifo_manager.share_room[13] -> u_enqueue.queue[20]

The admission result (``share_room``) now reaches the free list's take and prefetch
in the same cycle, which the tail loop needs, and costs about 100 ps more than
before. The parser's own paths did not change since place-16b; its figure moved
with synthesis relaxing the whole clock around the worse free-list path. The next
step is to take the admission decision off the free-list take (take a prefetched
cell speculatively and return it on a drop) and to place enqueue and the free list
together. The equivalence check of the placed netlist passed in 36 s and the early
sign-off run passed in all three modes.
