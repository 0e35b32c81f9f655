Parser and cell store timing
============================

Run place-16a left the core clock 166.7 ps short at placement, all of it logic depth
inside the parser and the cell store. The fixes went into the RTL:

* The parser computes the segment bounds for all eight start positions a stage
  earlier, picks one of six cuts, forms its event counts a cycle later and joins the
  CRC24 halves in parallel with the carried state.
* The cell store computes its second slot for both outcomes of the first slot's
  admission, compares a registered pool count against precomputed limits, picks the
  table's share and limit gaps one-hot, and registers the free-list search.

Run place-16b (commit a02526f, the CI target on a clean clone, 8 threads) then gave
the figures below. The equivalence check of its placed netlist against the RTL
passed in 44 s, and the early sign-off run passed in all three modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-16a
     - place-16b
   * - Core WNS (ps)
     - -166.7
     - -59.1
   * - Core TNS (ps)
     - -78,041
     - -1,376
   * - Failing endpoints
     - 2,247
     - 93
   * - Cells after synthesis
     - 88,012
     - 96,204
   * - Die (um)
     - 239.44 x 199.53
     - 243.70 x 203.04

The parser's fixes added about 4,700 cells, mostly the registered bounds. The
remaining paths are the parser's end-of-beat enable (-36 ps), the cutter's word
select (-14 ps) and the cell store's free-list prefetch. Synthesis relaxes the
whole core clock while any path misses by far (its message FLOW-042), so every
unit's slack moves with the worst one, and figures of one unit alone differ by
up to 60 ps between runs with other units changed.
