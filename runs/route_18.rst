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

Sign-off
--------

On a new machine the flow rebuilt route-18a from an empty build folder with the same
figures, and the whole sign-off run signoff-18a (*Whole sign-off*) passed on it and
renewed the sign-off record for the figures that moved: cells after synthesis, slack,
cell area, wire length, power, timed and excepted endpoints and the bench backlog.
``make release`` from a fresh clone at a71ddb3 (run release-1.2) then rebuilt the same DEF
(sha256 e8e6939db4ce4519...) and GDS (04ead5aabfa11320...) and passed at the release
bars. A first start of the release at f35d9db was stopped so that the run
would include the admission bench's third tail-bank part.

=================================== ============ ============
Sign-off figure                     release-1.1  release-1.2
=================================== ============ ============
Setup slack, slow, func_a / shift   +21.6 /      +28.6 /
                                    +182.8 ps    +171.4 ps
Hold slack, fast / slow             +17.0 /      +18.8 /
                                    +35.4 ps     +45.4 ps
Drop, VDD / VSS                     1.34 /       1.33 /
                                    1.18%        1.17%
Power, bench workload               202.5 mW     201.7 mW
=================================== ============ ============
