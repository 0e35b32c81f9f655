Placement at 16 channels
========================

The first placement at ``NUM_CHAN`` = 16 (commit a0b3f6d, 8 threads) reached a
utilization of 63.8% on a die of 239.44 x 199.53 um, with 17,083 scan flops in 16
chains. The floorplan check and the early sign-off run (constraints and taps in all
three modes) passed. Only the core clock fails, by up to 167 ps.

.. list-table:: Worst slack by unit
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Failing endpoints
     - Worst path
   * - burst_parser
     - -166.7
     - 1,244
     - ``segment_start`` through the segment decision to ``evt_proto_err``
   * - vfifo_manager
     - -157.5
     - 77
     - ``pool_returned`` to ``pool_room``
   * - free_list
     - -120.7
     - 651
     - enqueue's input queue to ``prefetch_index``
   * - enqueue
     - -105.8
     - 134
     - input queue to ``link_entry``
   * - vfifo_manager rows
     - -47 to -9
     - about 5 a row
     - ``count`` to ``share_gap`` and ``limit_gap``
   * - dequeue
     - -46.0
     - 31
     - enqueue's ``link_addr`` to ``record_pending``
   * - flow_control
     - -29.9
     - 24
     - ``quad_max`` to ``row_max``
   * - cell_cutter
     - -16.5
     - 17
     - ``pend_count`` to ``cut_data``

Every failing path is a logic-depth problem inside one unit, none a wire across the
floorplan, so the fixes go into the RTL: the parser's segment decision is computed
for every start position a stage earlier, and the cell store's admission and pool
arithmetic, free-list prefetch and table gaps are split over a register.
