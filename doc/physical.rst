Physical design
===============

Fafnir-ILKRX is hardened as one flat block on the ASAP7 PDK. Data enters from the PCS on the west edge, crosses
into the core clock through the elastic buffer, is cut into cells and stored in the bank array on the east side, and
leaves towards the queue manager on the east edge. The floorplan follows that flow from west to east. This guide
describes the floorplan, the power grid, the clocks, the pin order and the routing, and shows you how to run the flow
from synthesis to GDS.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The die is a rectangle 1.2 times as wide as it is high. The floorplan hook (``flow/floorplan.tcl``) sizes it from
the synthesized netlist at every run, so the size follows the RTL and ``NUM_CHAN``:

#. Every flop is counted at the area of its scan twin (SDFH for DFFHQN), since the swap follows the floorplan.
   The rx mux interlock flops stay plain and are counted as they are.
#. The macro area is added, and the sum is divided by the utilization target of 62%.
#. The die height *H* solves (1.2 *H* - 2 *m*)(*H* - 2 *m*) = core area, with a core margin *m* of 2.16 um
   (eight rows), so that the die keeps its aspect ratio.
#. *H* is rounded up to whole rows (0.27 um) and the width to whole sites (0.054 um).

With the RTL at ``NUM_CHAN`` = 16 (run place-16a), the scan cell area is about 14,600 um2 and the macros take
14,683 um2. This gives a core of 45,897 um2 and a die of 239.44 x 199.53 um.

Columns
~~~~~~~

Across the core, from west to east, you find these columns. The logic column takes the width that is left.

=========================== ============ =====================================================================
Column                      Width (um)   Contents
=========================== ============ =====================================================================
West edge halo              2.16         Keep-out
Elastic buffer, west        8.36         Five fakeregfile_64x64 (words 0 to 4), MY, pins east
Buffer channel              25.0         Rx capture register, write and read pointers, core-side read register
Elastic buffer, east        8.36         Four fakeregfile_64x64 (words 5 to 8), R0, pins west
Halos                       4.32         Keep-out on both sides of the logic column
Core logic                  73.4         Parser, cutter, enqueue, free list, virtual-FIFO manager, flow
                                         control, dequeue control, APB slave and registers (south end),
                                         calendar multiplexer (north end)
West banks                  33.25        Banks 0 (south) and 1 (north), fakeram7_256x256, MY, pins east
Datapath channel            35.0         Four fakeram7_256x32 link memories, bank write multiplexers and read
                                         registers
East banks                  33.25        Banks 2 (south) and 3 (north), fakeram7_256x256, R0, pins west
Skid                        12.0         Output skid buffer, next to the queue-manager pins
=========================== ============ =====================================================================

Each column of macros is centered on the core height. Macros in a column are 4.32 um apart (two halos), and the
gap shrinks towards abutment only where a column would not fit the core height. The link memories stand in one
column in the middle of the datapath channel, each near the level of its bank: from north to south the links of
banks 3, 1, 2 and 0. The link of a west bank faces west (R0), that of an east bank faces east (MY). The link column
alone runs from the core's south edge to its north edge, so its three gaps are 5.76 um: the nets between the two
halves of the channel cross the column there on M2 and M4, and gaps of 4.32 um crowded global routing at their
mouths (*Route-17 runs*).

Macro orientation
~~~~~~~~~~~~~~~~~

Every signal pin of the three macros lies on the west edge of its LEF outline, on M4. The supply pins are M4 bars
across the full width. MY therefore turns the pins east and R0 keeps them west, and every orientation asked for in
the plan can face its pins as written. Only R0 and MY are used, so the M4 supply bars stay horizontal and the
vertical M5 straps of the grid cross them.

Halos
~~~~~

Every macro carries a halo of 2.16 um on each side, written into the DEF. The tap cell step cuts the rows back by
the same distance, so no cell can be placed in a halo. The halo leaves room for the pin escapes on M2 and M3 and
for the tap cells at the row ends.

Pins
----

The pins stand on the routing tracks of their layer, spread evenly over the span given below: M4 on the west and
east edges, M5 on the north and south edges. The order is fixed so that the PCS and queue-manager owners can route
to it.

======= ========================= =====================================================================
Edge    Span                      Order
======= ========================= =====================================================================
West    core height, north first  rx_data[0] to rx_data[255], rx_clk_a, rx_clk_b, rx_rst_n, rx_valid,
                                  rx_data[256] to rx_data[511], rx_ctrl[0] to [7], rx_err[0] to [7]
East    core height, north first  qm_data[511] to qm_data[256], qm_valid, qm_ready, qm_sop, qm_eop,
                                  qm_err, qm_chan (bit 0 first), qm_bytes (bit 0 first), qm_data[255]
                                  to qm_data[0]
North   logic column, west first  cal_xon[0] to [15], cal_slot (bit 0 first)
South   core width, west first    scan_in[0], scan_out[0], scan_in[1], scan_out[1], apb_clk, apb_rst_n,
                                  apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb,
                                  apb_prdata, apb_pready, apb_pslverr, apb_irq, core_clk, core_rst_n,
                                  scan_clk, scan_mode, scan_en, then scan_in[k], scan_out[k] for k = 2
                                  to 15 (buses bit 0 first)
======= ========================= =====================================================================

In the table above, the west edge is given in beat order for brevity. The flow instead places each 64-bit rx
word level with the elastic-buffer macro that stores it (``ILKRX_RX_PIN_ORDER = macro``), with its pins 4 M4 tracks
(0.192 um) apart and bit 0 at the north end. The two macro columns are offset by half a row, so from north to south
the words run 0, 5, 1, 6, 2, 7, 3, then the control and error flags (level with macro 8) and word 4. The rx clocks,
rx_rst_n and rx_valid enter between words 6 and 2, about 8 um north of the core's middle. The document *Pin order*
gives each pin's position and each group's offset from its macro.

Both orders were run to placement from the same netlist (runs place-17a and place-17b, recorded in *Route-17
runs*). Placing each word at its macro halves the rx wirelength and costs the rx side some slack, which it has to
spare:

============================================ ============= =============
Figure, after placement                      Macro order   Beat order
============================================ ============= =============
rx port nets, half-perimeter wirelength      9,284 um      18,022 um
Elastic-buffer macro input nets, wirelength  9,861 um      19,000 um
rx_clk_a worst setup slack                   +382.5 ps     +427.2 ps
rx inputs, worst setup slack                 +520.9 ps     +534.9 ps
Standard-cell area                           15,880.8 um2  15,886.8 um2
Trial global route, gcell edges at capacity  10            7
============================================ ============= =============

The macro order is kept. ``make rx-pin-compare`` writes these figures for a build, and ``ILKRX_RX_PIN_ORDER =
beat`` restores the older order.

Power grid
----------

The grid (``flow/pdn.tcl``) has one supply pair, VDD and VSS:

========= ======= ============ ========== ========= =============================================
Layer     Dir.    Width (um)   Pitch (um) Spacing   Use
========= ======= ============ ========== ========= =============================================
M1, M2    horiz.  0.018        0.54       rows      Cell rails, joined by V1
M5        vert.   0.12         5.4        0.072     Straps over the whole core
M5        vert.   0.12         2.16       0.072     Extra straps over each macro, joined to its M4
                                                    supply bars
M6        horiz.  0.288        5.4        0.096     Straps over the whole core
M7        vert.   0.288        5.4        0.072     VDD and VSS in pairs over the core height, joined
                                                    to every M6 strap, and the block's supply pins
========= ======= ============ ========== ========= =============================================

Supply pins
~~~~~~~~~~~

The chip's grid reaches the block from M8 and M9, so the block's pins must lie on M7 where no signal covers them.
The M7 straps are these pins. A chip M8 strap lands on an M7 strap of its net only where it crosses it, so the
current runs along M7 between landings. To count that run in the block's drop, the pins are not the whole straps.
Each is a shape 1.0 um tall at a landing site only (``flow/supply_pins.tcl``), and sign-off feeds each net there.
The sites follow the chip grid that *Integration notes* allows: horizontal M8 straps at most 10.8 um apart for each
rail, VDD at y = 5.4 um from the die's south edge and every 10.8 um after it, VSS 5.4 um above each VDD strap. That
gives 810 sites for each net on 45 straps.

The sizes come from these rules:

* The width is 0.288 um, one of the widths of the kit's M7 width table. A wide M7 shape needs 0.072 um to any
  wire, so it blocks every track centre within 0.232 um of its own (0.144 + 0.072 + 0.016 um), 7 or 8 of the
  0.064 um tracks. VDD and VSS of a pair lie 0.072 um apart, so a pair blocks 12 or 13 tracks, about 585 of the
  3,775 M7 tracks over the core.
* The pitch is the M6 pitch, so each pair crosses every M6 strap at the same place. A pair every 10.8 um was tried
  first (run route-17a, with landings every 16.2 um). It blocked half as many tracks, but sign-off read 2.33% of
  drop on VDD against the block's share of 1.5%. The drop trial (``scripts/drop_trial.tcl``) of that layout showed
  why: fed along the whole of every M7 strap, the drop was still 1.87% in its own model, so the landing pitch
  could not cure it. Most of the drop lies between M7 and the elastic-buffer macros (8.2 mW each, 2 mW of it the
  specification's allowance), whose M4 bars reach M7 only through M5 and M6. With a pair every 5.4 um, the trial
  estimated 1.37% on VDD at 10.8 um landings, against 2.33% for the first grid.
* The first strap's centre lies 1.036 um from the core's west edge, where a 10.8 um pitch displaced the least M7
  wire of route-16i (``scripts/m7_columns.py``: 6,222 um, against 7,422 um at the worst offset). Global route
  was judged at two other offsets as well, with the same result (see *Routing*).
* The V6 arrays between M6 and M7 take a cut pitch of 0.078 um in both directions (``ILKRX_V6_CUT_PITCH``). The
  arrays that pdngen generates put the cuts 0.034 um apart, and the deck wants 0.045 um.

The static drop limit is 3% of the supply on each rail, counting 6 mW for each bank, 2 mW for each
elastic-buffer macro and 1 mW for each link memory. The chip's grid takes half of it, so the sign-off configuration
holds the block to 1.5% per rail by a goal on the drop figure; the sign-off command refuses the same bound as a
tightened limit, which ``signoff/pending`` records as a tool row. The figures are in *Integration notes* under
*Supplies and IR drop*.

Clocks
------

Each domain root passes a test clock mux (``clock_mux_cell``, an AO22 with an inverter) that selects scan_clk
while scan_mode is high. The rx root first passes the glitch-free A/B switch in ``rx_clock_mux``: one clock gate
per source, each enabled by its own interlock flops on the falling edge of that source, and an OR cell.

========== =================== ==========================================================
Root net   Source              Registers
========== =================== ==========================================================
core_clk_g core_clk, scan_clk  Everything behind the elastic buffer, the four banks, the four link
                               memories and the nine elastic-buffer read ports
rx_clk_g   rx_clk_a or         Rx capture, write pointer, the nine elastic-buffer write ports
           rx_clk_b, scan_clk
apb_clk_g  apb_clk, scan_clk   APB slave
========== =================== ==========================================================

No generated clock is created on a mux output. The constraints hold scan_mode and scan_en by case analysis, and in
the functional modes they hold the OR input of the idle rx source at 0. The idle source then still clocks its own
interlock flops, and nothing else.

The clock tree targets are an insertion of at most 380 ps on the core tree and 450 ps on the rx tree through the
mux, in both functional modes, and at most 60 ps of skew in each domain.

Clock tree
~~~~~~~~~~

The tree builder makes one tree below each root, and the hooks around it (``flow/pre_cts.tcl`` and
``flow/post_cts.tcl``) prepare the design and finish the tree:

#. Clock wires are estimated with the resistance and capacitance of M5, on which the upper levels of the tree are
   routed. The platform's clock wire value (51 ohm/um) is more than twice that of M5 (19 ohm/um), and it makes the
   tree deeper than it needs to be.
#. The clock pins of the 17 SRAMs are taken off their nets. The tree builder would otherwise put the macros on a
   branch of their own, clocked well ahead of the registers around them.
#. The tree is built from LVT buffers (BUFx4, BUFx8 and BUFx12) with a skew bound of 60 ps for each clock
   (``ILKRX_CLOCK_SKEW``). With RVT buffers the core tree reached 420 ps, over its target.
#. Each SRAM clock pin gets a buffer of its own, placed at the pin. It is a copy of the nearest leaf buffer of the
   same tree, on a branch without a clock gate, and it is driven from the net that feeds that leaf. The macro then
   sits at the depth of the registers. Hanging the pins straight on leaf nets was tried first: seven write clocks
   of the elastic buffer landed on one rx leaf, whose wire delay rose to 120 ps, and the capture register missed
   hold by 320 ps.
#. The constraints are read again against the built tree, and timing is repaired at the slow and the fast corner
   together, with margins of 10 ps for setup and hold. The SRAM views are typical only and stand in both corners.
#. Hold is repaired once more under the shift constraints, with a margin of 30 ps, because the functional
   constraints hold scan_en low and time neither the chains nor the ports against scan_clk. Later stages repair
   the functional mode only. The functional constraints are read last.

The tree and final stages write a summary for every mode (``reports/4_cts_timing_MODE.rpt`` and
``reports/6_final_timing_MODE.rpt``). Insertion and skew of every clock port, per mode and corner, are read from
the extracted routed database by ``make views`` and kept in *Clock insertion*, which ``make insertion-doc``
renews and ``make signoff`` holds to the layout. The elastic buffer's write clocks are fed one buffer above their
nearest rx leaf (``ILKRX_SRAM_CLOCK_LIFT``), because the northern macros stand about 100 um from the rx registers.
Fed at leaf depth they came up to 30 ps after the rx registers, and the rx spread was 61 ps (run route-16d). The
core SRAMs stay at leaf depth: lifted, they came 30 ps ahead of the core registers.

Constraints
-----------

There is one SDC for each mode. Each sets ``ilkrx_mode`` and sources ``constraints/ilkrx.sdc``, which is arranged
by clock and then by interface. Times are in ps and loads in fF.

====== ========================== ======================================================
Mode   SDC                        Case analysis
====== ========================== ======================================================
func_a ``constraints/func_a.sdc`` scan_mode 0, scan_en 0, rx mux input of rx_clk_b at 0
func_b ``constraints/func_b.sdc`` scan_mode 0, scan_en 0, rx mux input of rx_clk_a at 0
shift  ``constraints/shift.sdc``  scan_mode 1, scan_en 1
====== ========================== ======================================================

All port delays count from the mean clock arrival at the port registers (``at_mean_arrival`` of the sign-off
helper), and every minimum delay is 0. Every input is driven by BUFx4_ASAP7_75t_R, and every output drives 10 fF.

============== ===================== ============== =============================
Ports          Modes                 Clock          Maximum delay (ps)
============== ===================== ============== =============================
rx bundle in   func_a, func_b        selected rx    45% of its period
qm in and out  func_a, func_b        core_clk       270
cal out        func_a, func_b        core_clk       340
APB in and out func_a, func_b        apb_clk        2500
scan in, out   func_a, func_b        scan_clk       0, then the 600 ps crossing bound
resets         func_a, func_b        own domain     0, then the 600 ps bound
all data ports shift                 scan_clk       2000
============== ===================== ============== =============================

In shift mode every data port, the scan ports included, is timed against scan_clk with 40% of its period
(2000 ps) on each side of the block. The scan budget is this project's own, since the specification gives none:
the sign-off configuration must list it as a port budget for the shift mode. In the functional modes scan_en is
held low, so the scan ports carry no data and are bounded like asynchronous inputs.

The three raw resets and every crossing between clocks are bounded by ``set_max_delay 600 -ignore_clock_latency``
with ``set_false_path -hold``. Setup uncertainty is 3% of each period (rounded up to 0.01 ps), hold uncertainty is
8 ps, and the derates are 5% early and late, 10% on the SRAMs, whose views are typical only.

After the clock tree, ``flow/post_cts.tcl`` sets ``::clock_tree_built`` to 1 and reads the SDC again before it
repairs timing, so the port delays then refer to the mean arrival of the built tree. The tree step itself repairs
timing only there (``SKIP_CTS_REPAIR_TIMING``). The flow runs on the func_a constraints. The hook also reads the
shift constraints for one hold repair, as described under `Clock tree`_.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` replaces every flop by its scan twin under the same name, except the
flops clocked from rx_clk_a or rx_clk_b, straight or through one inverter, which are the interlock of the rx mux.
Every scan enable and the test enable (SE) of every clock gate is tied to scan_en. The placement step buffers that
net.

After the first global placement, ``flow/scan_stitch.tcl`` stitches 16 chains by location:

===== =============== =====================================================
Chain Domain          Order
===== =============== =====================================================
0     rx              One loop over the rx flops
1     APB             One loop over the APB flops
2-15  core            Fourteen strips of equal count from west to east, each a loop
===== =============== =====================================================

Each loop runs north through the west half of its flops and back south through the east half, so both ends lie
near the scan pins on the south edge. The core chains differ by one flop at most. A flop whose data comes from a
port or from another domain, or whose name holds ``sync_meta``, is a synchronizer first stage and is never the last
flop of a chain. The scan flops have only QN, so the chain inverts at every stage.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7, and no net is routed above M7. The global router keeps a
fifth of M2 to M4 for the detailed router, and hands all of M5 to M7 to global routes
(``flow/pre_global_route.tcl``). Over the link memories and the banks only M5 to M7 are free, M6 is the only
horizontal layer there, and the extra M5 straps over each macro take part of the vertical tracks. The buses of the
datapath channel cross the link column on these layers. With the platform's reserve of a quarter on every layer,
global routing of route-16 ended with 312 gcell edges over capacity, 262 of them on M6, all near x = 175 um. With the
settings above, and up to 100 congestion iterations, route-16i ended with none. The M7 grid, new in release 1.1, takes
about 585 of the 3,775 M7 tracks. With the link memories 4.32 um apart, global routing of route-17c ended with 8
edges over the reserve on M2 and M4, all at the mouths of the gaps between the link memories, and two other
offsets of the M7 pairs and both rx pin orders crowded the same gaps. With the gaps at 5.76 um, route-17e's first
global route had no edge over the reserve. Route-18a, the layout of release 1.2, ends global routing with no edge
over the reserve on any layer, and the detailed router finishes clean. Read
``reports/5_congestion_summary.rpt`` for the usage of each layer and ``reports/5_congestion*.rpt`` for the crowded
edges.

Every session that sizes or buffers cells loads the flow's don't-use list (``DONT_USE`` in ``flow/flow.mk``)
first, the floorplan step's own sizing, the repair after detailed placement and both routed ECO stages included,
since the stock steps load it only in some sessions (route-17c held 23,312 cells of the barred xp sizes). The clock
tree stage buffers every data input that meets a logic gate straight from its pin (scan_mode in route-18a), since
the port buffering after global placement does not reach every input, and keeps every input buffer dont_touch.

Before global routing, ``flow/pre_global_route.tcl`` puts a buffer on every output port that logic drives
directly, and marks it dont_touch. Stitching ties the last flop of a chain straight to its scan_out port, and setup repair can turn a
port buffer into an inverter. The global route stage repairs design rules, with 20% of margin on slew and
capacitance for the gap between estimate and extraction, and timing once more on the routed estimate, in the
func_a mode. The detailed router must finish with no violation, or the stage stops. The kit has no antenna rules, but the route stage still runs the
antenna check, and it finds no violating net or pin (``reports/5_antennas.rpt``).

The final stage fills every free site with filler and decap cells, extracts the parasitics and times the design
with the SPEF read for each corner (``flow/final_report.tcl``). The stock report reads the SPEF once, which leaves
the fast corner's hold a few ps off. The stage writes the DEF, the netlist without the physical-only cells, and
the GDS, streamed with the platform's layer map. The SRAMs have no layout in the kit, so the GDS holds their
outlines only (``GDS_ALLOW_EMPTY``).

The route stage ends with two scripted ECO passes on the routed database. The first repairs hold in shift mode
(``flow/shift_hold_eco.tcl``, margin ``ILKRX_SHIFT_ECO_HOLD_MARGIN``). The second (``flow/setup_eco.tcl``) repairs
functional setup on the extracted wires at a margin of 5 ps (``ILKRX_SETUP_ECO_MARGIN``), checks hold at both
corners again, and routes only the nets whose cells moved or changed. Each pass must leave the router clean.

The flow runs on the func_a constraints, so each stage also writes a summary for every mode. The slack at each
stage of route-18a is as follows (setup WNS at the slow corner, hold WNS at both corners, no failing endpoint):

===================== ====== ========== ========== =============== ====================
Stage                 Mode   Setup slow Hold slow  Hold fast       Routing
                             (ps)       (ps)       (ps)
===================== ====== ========== ========== =============== ====================
Extracted, final      func_a +25.8      +45.9      +20.3           No gcell edge over
                                                                   the reserve at
                                                                   global route, no
                                                                   router violation
Extracted, final      func_b +25.8      +45.9      +20.3
Extracted, final      shift  +187.3     +45.9      +20.3
===================== ====== ========== ========== =============== ====================

Sign-off read the same layout at +28.6 ps of setup at SS, and +18.8 ps (FF) and +45.4 ps (SS) of hold, in the
worst mode (run release-1.2, *Whole sign-off*). Slack on paths into and out of the SRAMs rests on their typical-only views and is an
estimate. Hold is closed at SS as well as FF because an SRAM read into a register keeps its typical
clock-to-output while the capture clock grows at SS.

Layout pictures
---------------

``make picture`` draws two pictures from the DEFs of the build folder into ``doc/images/``, with KLayout's DEF
reader (``scripts/layout_picture.py``). Each takes 10 to 15 s.

The placed picture (``ilkrx_placed.png``) shows ``3_place.def``. Each standard cell has the colour of its unit, which
the script takes from the synthesized netlist by the same rules as ``make unit-cells``. Cells that synthesis did not
write, such as taps, tie cells and the buffers of placement, are grey. The SRAMs are framed and named, and each signal
pin is a tick outside its edge, coloured by its group. The legend stands east of the die.

The routed picture (``ilkrx_routed.png``) shows ``final/ilkrx.def`` with only the wires of M5, M6 and M7 and the M7
supply straps, since the lower layers cover the whole core. The SRAMs are framed and named as before.

The committed pictures are of run route-18a (commit 219aac6), the layout of release 1.2. The script fails when the DEF holds no signal pin or no
wire on one of the three layers, when no cell of the DEF has a unit, and when the DEF and the netlist hold different
numbers of SRAMs.

Running the flow
----------------

Run every stage from the repository root. Each stage writes its database as ``.odb`` and ``.def`` into
``build/ilkrx/``, and the final stage writes the files that sign-off reads into ``build/ilkrx/final/``:

============================================ =================================================
Command                                      Result
============================================ =================================================
``make -f flow/flow.mk synth``               ``1_synth.v``, ``reports/synth_*``
``make -f flow/flow.mk floorplan``           ``2_floorplan.odb``, ``2_floorplan.def``
``make -f flow/flow.mk place``               ``3_place.odb``, ``3_place.def``,
                                             ``reports/3_place_timing.rpt``
``make -f flow/flow.mk cts``                 ``4_cts.odb``, ``4_cts.def``, after timing repair
                                             against the built tree, ``reports/4_cts_timing_*.rpt``
``make -f flow/flow.mk route``               ``5_route.odb``, ``5_route.def``, with the
                                             congestion, router and antenna reports
``make -f flow/flow.mk final``               ``final/ilkrx.def``, ``.gds``, ``.v``, ``.odb``
                                             and ``.spef``, ``reports/6_final_timing_*.rpt``
``make -f flow/flow.mk check-floorplan``     Floorplan and scan check of ``3_place.def``
``make -f flow/flow.mk check-floorplan-bad`` Shows the check failing on
                                             ``tests/cases/floorplan_bad.def``
============================================ =================================================

A stage runs again only when the content of one of its inputs, a setting or a tool version changes. The hashes
are kept in ``build/ilkrx/STAGE.key``. Every tool runs with 8 threads (``THREADS``), and a run repeats exactly at
the same thread count.

``scripts/check_floorplan.py`` holds the placed DEF to these rules, and fails on any of them:

* Utilization (cells, taps and macros over the core) lies between 60% and 70%.
* The die keeps the 1.2 aspect ratio.
* Macros are R0 or MY, on the manufacturing grid, with their halo, and no cell lies inside a halo.
* The elastic buffer is five MY macros west of four R0 macros, with a channel of 25 um (within 5 um).
* The banks are two MY west of two R0, with a channel of 35 um (within 5 um) that holds the link memories, and the
  logic column is at least 60 um wide.
* Every signal pin lies on the edge of its interface.
* Signal layers stop at M7.
* There are 16 chains, each from scan_in[k] to scan_out[k], holding every scan flop once, chain 0 rx, chain 1
  APB, chains 2 to 15 core with one flop of spread at most, and none ends on a synchronizer first stage.
