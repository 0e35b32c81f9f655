Clock trees, routing and repair at placement
============================================

The flow now runs from the RTL to a filled GDS: clock trees with the SRAM clock pins on
the register trees, timing repair at both corners after the tree, global and detailed
routing on M2 to M7, fill, extraction and a timing summary of every mode at both
corners. Each run below started from an empty build folder on a clean checkout of the
commit named, at 8 threads.

Placed slack did not predict routed slack. Run route-16a placed at -128.7 ps and ended
at +21.5 ps after the tree and repair. Run route-16c placed at -155.1 ps and ended at
+6.6 ps. The placed figure moved by up to 100 ps between runs whose logic on the worst
path had not changed, because synthesis relaxes the whole core clock while any path
misses by far, and placement then left weak cells on long wires that only the repair
after the tree resized. Run route-16d therefore repairs setup at the end of placement,
ahead of the placed timing summary, as the stages after the tree do.

Route-16c also showed 20 hold misses in shift mode at the fast corner (-8.0 ps, on
``rx_data`` capture flops and one ``scan_in`` path). The stock repair at global route
times func_a only, and its hold buffers and the routed wires undid the margin of the
shift-mode pass after the tree. From route-16d, the shift-mode hold pass runs again
after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-16a
     - route-16c
     - route-16d
     - route-16e
   * - Commit
     - 187d7a6
     - b548b95
     - 7822370
     - 720f28f
   * - Cells after synthesis
     - 96,653
     - 98,177
     - 98,177
     - 98,177
   * - Core WNS at placement (ps)
     - -128.7
     - -155.1
     - 0.0
     - 0.0
   * - func_a setup, slow, after the tree (ps)
     - +13.1
     - +11.8
     - -40.9 (54 endpoints)
     - -39.0 (54 endpoints)
   * - func_a and func_b setup, slow, extracted (ps)
     - +21.5
     - +6.6
     - +27.1
     - +21.0
   * - func_a hold, fast, extracted (ps)
     - +8.7
     - +9.0
     - +18.3
     - +16.1
   * - shift hold, fast, extracted (ps)
     - +7.2
     - -8.0 (20 endpoints)
     - +7.1
     - +13.5
   * - Gcell edges over capacity after global route
     - not recorded
     - not recorded
     - 0
     - 2
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The RTL of route-16c adds a register stage to the parser's check, builds its event
masks a cycle later, and registers ``bank_stocked`` and the empty-store thresholds of
the cell store. It placed worse than route-16a, and its worst placed paths were the
free list's own search and the dequeue refill, which had not changed. Its worst
routed path is in the cell store's admission, at +6.6 ps.

Route-16d repairs setup at placement and raises the margin of the shift-mode hold pass
after the tree from 15 to 30 ps. A hold pass in shift mode after global routing was
tried first and dropped: the routed session cannot replace the functional input delays,
which refer to the built tree, by those of shift mode, and the repair under the mixed
constraints left 645 setup misses of up to -897 ps on port paths. The wider margin
after the tree costs 54 setup misses at that stage, which the repair at global route
closes.

Route-16e feeds the elastic buffer's write clocks one buffer above their rx leaf. In
route-16d the rx spread over flops and SRAM clock pins was 60.8 ps and the core tree's
latest SRAM pin came at 380.3 ps (``make views``), both just over their limits. With
every SRAM pin lifted, the core SRAMs came 30 ps early and the core spread rose to
62.4 ps, so only the write clocks are lifted. In route-16e the rx spread is 54.5 ps and
the core insertion 376.1 ps. The first whole sign-off run was made on the layout of
route-16d, which was already running when route-16e was made. The second, on
route-16e, ends with SIGNOFF PASS.

Route-16e ends global routing with 2 gcell edges over capacity, both at the south-east
corner of bank 1, where the 4.3 um street between banks 0 and 1 meets the channel of
the bank's pin edge. The nets there are scan and write nets from flops in the logic
column west of bank 1, whose buffers sit at the pin edge, and read data of bank 1 on
their way south to the dequeue logic. Run route-16f (commit f52b054) opened the street
between the banks to 10.8 um and, since the overflow then moved to the corner of link
memory 2, the streets between the link memories to 8.64 um. Global routing then ended
with no overflow and the router with no violation, at +18.5 ps of setup and +17.2 ps
of hold (shift, fast). But the rx tree's skew rose to 81.7 ps against its 60 ps limit
(``make views``): 72 pointer, synchronizer and reset flops of the rx domain came 25 ps
later than in route-16e, at up to 420.7 ps, while the capture register stayed at
340 ps. Their branch runs through a third-level tree buffer placed near y = 73 um,
about 28 um north of both its driver and its leaf buffers, and two BUFx4 stages. The
change was taken back, so the flow makes route-16e, and the overflow stays
listed in ``signoff/pending``. Wider streets need the rx tree balanced as well.


SRAM clock buffers and the shift-mode hold repair
--------------------------------------------------

Two clock tree faults set the figures of route-16e. Each SRAM clock pin hung on a copy
of its nearest leaf buffer, which for a bank was a BUFx4: it took 68 ps to drive the
macro's clock pin and wire, so the banks came last on the core tree (376 ps against the
380 ps limit). The nine write clocks of the elastic buffer, lifted one level, all hung on
the net that also feeds the rx pointer and synchronizer flops. Its BUFx8 then drove
55 fF with a 100 ps slew, and those flops came 60 ps after the capture register. Every
SRAM pin now gets a BUFx12, and the driver of a lifted feed is sized to BUFx12.

The trees then met their limits with room to spare, but the shift-mode hold margin
moved between runs. The pass after the tree works on placed wires, and routing took
30 to 47 ps of its margin, most of it on paths from core flops into the rx
synchronizers, whose capture clock runs through the rx tree's test mux. Raising its
margin from 30 to 40 and 50 ps did not help in step (the trials below), and sign-off
read a trial at 40 ps as a miss: ``hold/shift/FF: -0.003493 ns ... read_gray[2] to
g_read_sync[2].u_sync.sync_meta``. The flow now repairs shift-mode hold once more
after detailed routing, on extracted wires, in a session with the shift-mode
constraints alone. It adds hold buffers only, at the ends under 20 ps, and neither
moves nor shrinks a cell, so functional paths keep their routed timing. A first try
that let the repair resize cells shrank 345 of them and cost 39 ps of functional setup.

The trials ran at 8 threads on an uncommitted tree from commit 5270ddc (frozen RTL).
Route-16h is commit 41ef161, with the parser change of commit 3c9ffb8.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-16e
     - trial, margin 30
     - trial, margin 40
     - trial, margin 50
     - route-16h
   * - Shift-mode hold pass after the tree (ps)
     - 30
     - 30
     - 40
     - 50
     - 50, and the repair after routing
   * - Core tree insertion / skew, slow (ps)
     - 376.1 / 46.6
     - 353.1 / 24.4
     - 360.2 / 26.9
     - not read
     - 365.3 / 44.6
   * - rx tree insertion / skew, slow, mode A (ps)
     - 393.4 / 54.5
     - 385.5 / 45.6
     - 384.1 / 44.6
     - not read
     - 348.3 / 44.0
   * - Setup, func_a and func_b, slow (ps)
     - +21.0
     - +22.5
     - +20.4
     - +20.3
     - +12.6
   * - Hold, func_a, fast (ps)
     - +16.1
     - +14.9
     - +15.2
     - +17.5
     - +20.3
   * - Hold, shift, fast (ps)
     - +13.5
     - +0.4
     - +9.1 (sign-off -3.5)
     - +2.5
     - +20.3
   * - Gcell edges over capacity at the end of global routing
     - 2
     - 1
     - 0
     - not read
     - 0

In route-16h the repair after routing added 26 hold buffers, opened 52 nets and routed
them again in under a minute with no violation. Global routing ends with no edge over
capacity, but 7% of the die asks for more than the router can fill, up to 137% near
(176.7, 169.9) um, east of bank 2's pin edge. The detailed router routes it clean. The
parser change of route-16h raised the cells after synthesis from 98,177 to 100,318, and
the routed cell area is 18,500 um2 with 69.0% utilization against the views' 70%
ceiling (``make views``).

Slew on the scan enable tree
----------------------------

The whole sign-off run on route-16h failed one check, electrical, in every mode at SS:

.. code-block:: text

   fail slew/func_a/SS: 22 pins over; worst u_elastic_buffer.head_beat[307]$_DFF_P_/SE 0.3422 ns (at most 0.32)

An INVx1 that timing repair had put into the scan enable tree drove 21 scan enables
of the elastic buffer's output registers. Every mode holds ``scan_en`` and
``scan_mode`` by case analysis, and timing gives a held net no slew, so neither the
flow's repairs nor its reports saw it (the slew read 9 ps with the case analysis in
place and 346 ps without it). The repair stage after routing now lets both ports go
for one ``repair_design`` pass ahead of the hold repair, and reroutes the nets of
resized cells as well as those of new and moved ones. In route-16i (commit 331ae7b) the
pass resized 5 cells and added 2 buffers, the worst scan enable slew at SS fell to
199 ps, and the slack of every mode is that of route-16h. The router rerouted 70 nets
and ended with no violation.
