Route-17 runs
=============

Release 1.1 moves the supply pins from the M6 straps to vertical M7 straps, with shapes only at the landing sites
of the chip's M8 straps, and places each rx word level with its elastic-buffer macro. The RTL, the outline and the
macro placement are those of route-16i. Each run below started from an empty build folder at 8 threads, except the
trials, which ran at 4. Sign-off runs used ``signoff run --only`` on the run's build folder.

Rx pin order
------------

Runs place-17a and place-17b placed the same netlist with the two pin orders (commit c2fb3e7, ``make
rx-pin-compare``, the beat order with ``ILKRX_RX_PIN_ORDER=beat``). The trial global route of each found its
crowded gcells in the same place, the gaps between the link memories, so the order does not cause them.

============================================ ============= =============
Figure                                       place-17a     place-17b
                                             (macro order) (beat order)
============================================ ============= =============
rx port nets, wirelength                     9,284 um      18,022 um
Elastic-buffer macro inputs, wirelength      9,861 um      19,000 um
rx_clk_a / rx_clk_b worst setup slack        +382.5 /      +427.2 /
                                             +494.0 ps     +500.2 ps
rx inputs, worst setup slack                 +520.9 ps     +534.9 ps
Standard-cell area                           15,880.8 um2  15,886.8 um2
Trial global route, crowded gcell edges      10            7
============================================ ============= =============

The macro order halves the rx wirelength. Its rx slack is 14 to 45 ps lower, with more than 380 ps left, so it is
kept.

Grid
----

Route-17a (commit 51e432e) had one M7 pair every 10.8 um, VDD and VSS 0.072 um apart, with the first strap's
centre 1.036 um from the core's west edge, and landing sites every 16.2 um. Timing closed in the flow after the
setup ECO stage (-9.6 ps before it on two ends, +7.5 ps after) and the router finished clean, but sign-off read
2.33% of drop on VDD (16.3 mV) and 1.63% on VSS against the block's share of 1.5%:

::

   Worstcase IR drop: 1.63e-02 V
   Percentage drop  : 2.33 %

The worst nodes were the elastic-buffer macros (8.2 mW each). ``scripts/drop_trial.tcl`` moves the landing sites of
a database and solves both rails with sign-off's instance power of route-17a. Its own model reads VDD higher than
sign-off at the macros (3.00% for 2.33%) and alike for VSS (1.61% for 1.63%), so it served to compare grids only.

======================================= ========= ========= =========
Grid (trial on the placed database)     VDD       VSS       Landing
======================================= ========= ========= =========
Pair every 10.8 um                      2.98%     1.59%     16.2 um
Pair every 10.8 um                      2.41%     1.46%     10.8 um
Pair every 10.8 um, 0.544 um straps     2.48%     1.37%     16.2 um
Pair every 10.8 um, 0.544 um straps     2.14%     1.25%     10.8 um
Pair every 5.4 um                       2.20%     1.11%     16.2 um
Pair every 5.4 um                       1.75%     0.98%     10.8 um
======================================= ========= ========= =========

On the routed route-17a, feeding every M7 strap along its whole length still gave 1.87% on VDD, so the drop lies
mostly between M7 and the macros' M4 bars, and the landing pitch alone could not cure it. The grid therefore has a
pair every 5.4 um, and the integration notes allow the chip's M8 straps at most 10.8 um apart for each rail. The
pairs then block about 585 of the 3,775 M7 tracks instead of 293.

Global route
------------

Every run of the new grid ended global routing with a few gcell edges at or over capacity on M2 and M4, where
route-16i had none. All of them lie in the 4.3 um gaps between the link memories, at x = 176 to 185 um. Route-17a
was repeated to global route with the pairs 1.35 and 2.7 um further east, and ended with 10 and 11 edges, so the
pairs' offset does not cause them either. The detailed router resolved them in every run.

Closing
-------

Route-17b (commit c9f83d5) had the final grid. Sign-off failed its port-buffer item: the setup repair after the
tree had removed the input buffer of rx_rst_n, so the port met a NOR gate directly. Route-17c (commit c729d4b) keeps
every input buffer that a port drives alone through that repair.

================================ ============ ============ ============
Figure                           route-17a    route-17b    route-17c
================================ ============ ============ ============
M7 pair pitch / landing pitch    10.8 / 16.2  5.4 / 10.8   5.4 / 10.8
Global route, crowded edges      9            9            8
Router violations                0            0            0
Flow setup WNS, slow             +7.5 ps      +19.3 ps     +6.4 ps
Flow hold WNS, slow / fast       +42.7 /      +44.0 /      +47.4 /
                                 +20.3 ps     +20.3 ps     +20.4 ps
Flow shift setup, slow           +228.6 ps    +216.7 ps    +215.8 ps
Sign-off setup / hold            +19.1 /      passed,      +22.1 /
                                 +19.8 ps     not kept     +19.1 ps
Sign-off drop, VDD / VSS         2.33 /       stopped      1.32 /
                                 1.63%                     1.17%
Sign-off power                   200.8 mW     stopped      200.4 mW
================================ ============ ============ ============

Sign-off of route-17c ran the layout checks (grid, routing, power, ir, drc, slack, clocks, electrical) before the
release run (release-1.1a), which ran every check and ended with SIGNOFF PASS at the release
bars. The power of route-17c is that run's. Release 1.1 was later made again on route-17g (below).


Don't-use list, link column and input buffers
---------------------------------------------

Route-17c holds 23,312 cells of the platform's xp sizes (``INVxp33``, ``NOR2xp33``, the ``HB1xp67`` delay cells and
others), which the flow's don't-use list bars. The floorplan step sizes cells before any hook loads the list, and
the repair after detailed placement and both routed ECO stages run in sessions that load none. Every session that
sizes or buffers now loads it first.

The crowded gcell edges of the route-17 runs sit at the mouths of the 4.3 um gaps between the link memories, where
the nets between the two halves of the datapath channel (logic at x = 168 to 175 um and 187 to 194 um) cross the
link column on M2 and M4 beside the macros' pin edges. The column now runs from the core's south edge to its north
edge, and its three gaps grow to 5.8 um. A wider halo east and west of each link memory was tried as well.

=================================== ============ ============ ============ ============
Figure                              route-17d    route-17e    route-17f    route-17g
=================================== ============ ============ ============ ============
Don't-use list in every session     yes          yes          yes          yes
Link column gaps                    4.3 um       5.8 um       5.8 um,      5.8 um
                                                              halo 3.24
Global route, edges over the        19 / 13      0 / 1        6 / 3        1 / 1
reserve, first route / after the
stage's repair
Router violations                   0            0            not routed   0
Flow setup WNS, slow                +5.7 ps      +21.4 ps     -            +14.9 ps
Flow hold WNS, slow / fast          +46.7 /      +46.7 /      -            +42.7 /
                                    +20.1 ps     +20.4 ps                  +20.2 ps
Flow shift setup, slow              +206.7 ps    +217.9 ps    -            +180.8 ps
Cells of the xp sizes               0            0            -            0
=================================== ============ ============ ============ ============

Route-17d (commit 2720fbb) loaded the list everywhere and still crowded the link gaps. Route-17e (commit dd48ca7)
spread the link column; its first global route had no edge over the reserve, and the stage's repair (1,065
buffers, 17,011 cells resized) left one edge one track over it. A complete second global route of that repaired
netlist, tried by hand, gave the same edge, at the south end of link memory 1's pin edge (x = 176.1 to 176.7 um,
y = 107.2 um). Route-17f widened the link halo east and west to 3.24 um, took that room from the channel's logic,
and crowded the bank pin edges instead; it was stopped after global routing and taken back.

Sign-off of route-17e failed its port-buffer item again, on rx_rst_n: this time the port buffering after global
placement had left the port out, so no buffer was there to keep. Route-17g (commit a6e41ed) buffers every data
input that meets a logic gate straight from its pin in the clock tree stage, which added the buffers of rx_rst_n and
scan_mode. Its first global route ends with one edge one track over the 20% reserve, vertical, at the same corner
of link memory 1, and every such edge of every run still has free tracks (``GRT-9010``). The detailed router
finishes clean.

Sign-off of route-17g ran the layout checks (grid, electrical, slack, routing, power, ir, clocks) before the release:
all passed, with setup +21.6 ps (SS), hold +17.0 ps (FF) and +35.4 ps (SS), shift setup +182.8 ps, drop 1.34% on
VDD and 1.18% on VSS, 202.5 mW, and 980,989 um of wire, 2.7% less than route-17c's, so the record's wire length was
renewed. The release run (release-1.1) then rebuilt the same layout and ended with SIGNOFF PASS at the release
bars with the same figures.
