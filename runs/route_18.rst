Route-18 runs
=============

Route-18a is the layout of the RTL at commit 219aac6. Five faults of the RTL were mended
since route-17g, and the flow itself is unchanged apart from one shared procedure for the
port buffers, which rebuilt route-17g byte for byte (DEF sha256 a27fab7abd378a43...).

RTL changes
-----------

* Bank choice. A cell of a channel under its share was dropped when every free cell lay in
  its tail's bank. An admitted cell now takes its tail's bank when no other bank has a
  free cell, in both slots, and dequeue reads such a pair in two bank-read cycles and
  delivers it as one two-cell transfer.
* Configuration check. An ``RTT_WINDOW`` of 0 counts as the longest round trip a channel
  can learn (1023 cycles), the skid is sized for mode A in either mode, and the pool must
  be larger than the skid. Three accepted configurations had held every channel XOFF
  with the store empty.
* Apply hold. ``CONFIG_APPLY`` stops the store's input for 4 core cycles (refused) or 12
  (accepted), so that no copy of the configuration misses an apply that meets a
  packet's first cell.
* Link reads. Refill records start their reads oldest first, so a channel holding a whole
  packet is no longer passed over for many rounds (longest wait 89 transfers of other
  channels in the new load case on the old RTL, 19 on the new).
* Rx clock interlock. Source B's interlock flops take an asynchronous clear 12 core cycles
  after a reset of all three domains returns the select to A, so the block starts on
  ``rx_clk_a`` with ``rx_clk_b`` stopped, from any start state.

Synthesis gives 98,883 cells (100,318 for route-17g). The new crossing from
``interlock_clear_c`` to the clear pins is listed as a reset crossing in the sign-off
configuration, with its reason in the constraints.

Results
-------

=================================== ============ ============
Figure                              route-17g    route-18a
=================================== ============ ============
Cells after synthesis               100,318      98,883
Flow setup WNS, slow                +14.9 ps     +25.8 ps
Flow hold WNS, slow / fast          +42.7 /      +45.9 /
                                    +20.2 ps     +20.3 ps
Flow shift setup, slow              +180.8 ps    +187.3 ps
Global route, edges over reserve    1            0
Router violations                   0            0
Standard-cell area                  18,838 um2   18,783 um2
Utilization                         69.7%        69.6%
SLVT share of logic cells           11.9%        12.0%
Core clock insertion / skew, slow   360.2 /      366.2 /
                                    34.5 ps      35.4 ps
rx_clk_a insertion / skew, slow     345.8 /      288.3 /
                                    42.9 ps      36.0 ps
=================================== ============ ============

The global route's final congestion report shows no edge over the 20% reserve on any
layer (``GRT-0096``, every layer 0 / 0 / 0). The hand-off views, the pin order and the
clock insertion table were written from this layout, and the top-level grid trial
passed on its abstract.

A routed trial of the first interlock mend (clear one cycle before the select returned
to A, at commit c01ce5e) failed sign-off's crossings check on the unlisted clear; the
mend at 219aac6 delays the clear and lists it, and a trial of that branch passed
crossings, structure, equiv and slack (setup +23 ps, hold +16 ps).

What was not run
----------------

No whole sign-off and no release run was made on route-18a in this session. The
sign-off record (``runs/signoff.csv``) still holds route-16i's and route-17g's figures,
and ``make release`` on this layout will need it renewed with ``--record`` for the
figures that moved (cells after synthesis, 1.4% down, and the slacks). The size and
placement checks passed on route-18a before a record run was stopped for time.
