Area growth from synthesis to routing
=====================================

The standard-cell area of route-17c grows from 15,366.2 um2 after the scan swap at the floorplan to 18,549.7 um2
routed, taps left out, which takes the utilization from 62% to 69.1%. The table splits the routed cells by the
name that each step gives its new instances, read from the database of each stage by
``scripts/area_classes.tcl`` (run in the layout tool with ``AREA_DB`` naming the database). Resizing keeps a
cell's name, so the synthesized cells include every size and threshold change. The hold-buffer counts of each pass
come from the clock tree stage's log.

=============================================== ======= ========== ================
Class                                            Cells   Area (um2) Added at
=============================================== ======= ========== ================
Synthesized cells, scan flops included           100,376 14,989.5   synthesis, then
                                                                    resized (-376.7)
Setup and design repair buffers                  9,850   700.2      placement
Port buffers                                     1,156   76.7       placement, route
Clock tree buffers and SRAM clock buffers        795     150.7      clock tree
Hold buffers                                     29,842  2,632.6    clock tree, ECOs
Total                                            142,019 18,549.7
=============================================== ======= ========== ================

Hold buffers are five sixths of the growth. The repair after the tree inserted 4,340 hold buffers for the
functional modes at both corners, and then 24,845 for the shift mode, whose pass found 28,595 ends under its margin
of 50 ps (``ILKRX_SHIFT_HOLD_MARGIN``). Most shift-mode ends are scan inputs fed straight from the QN of the
neighbouring flop, with no logic between, so every link of the 16 chains needs about one buffer. The routed ECO
passes added 656 more.

What could be recovered:

* The shift-mode margin of 50 ps is far above the 20 ps that sign-off read at FF in every mode. A margin of 25 ps
  would likely halve that pass, but it was raised once because routing ate the margin of a smaller one (see
  *Clock trees, routing and repair at placement*), so it must be retried through routing.
* A chain link could take one delay cell in place of two or three buffers. The platform's HB delay cells are among
  the cells that no stage may use, and freeing them for hold repair alone is the larger gain.
* Setup repair at placement removed 792 buffers and inserted 727, and resized 17,814 cells, 14,621 of them by
  threshold. Their area is small. Swapping LVT and SLVT cells back to RVT where slack allows would save leakage
  rather than area.

This record is an analysis only. No run tried these changes, and the split of the resized cells by step was not
measured.

Route-17g, the layout of release 1.1 since the don't-use list is loaded in every session, has 18,837.8 um2 of
standard cells (69.7%), 288 um2 more than route-17c. The same script splits it so (the resized synthesized cells,
which the script's classes name apart by the repair that renamed them, are summed here):

=============================================== ======= ========== ================
Class                                            Cells   Area (um2) Change from 17c
=============================================== ======= ========== ================
Synthesized cells, scan flops included           100,532 15,455.8   +466.3
Setup and design repair buffers                  9,599   720.9      +20.7
Port buffers                                     1,158   85.9       +9.2
Clock tree buffers and SRAM clock buffers        855     160.1      +9.4
Hold buffers                                     27,706  2,415.1    -217.5
Total                                            139,850 18,837.8   +288.1
=============================================== ======= ========== ================

The synthesized cells grow because the floorplan and placement repairs no longer pick the barred xp sizes
(route-17c held 23,312 of them), and take x1 sizes instead. The hold buffers shrink a little with the new
placement; they remain the largest class, and the recoveries listed above still apply.
