Integration notes
=================

Fafnir-ILKRX (``ilkrx``) is the receive buffer of one Interlaken port. It takes the
PCS's deskewed 16-lane bundle as 512-bit beats, moves them into the 1.475 GHz core
clock through a 64-beat elastic buffer, stores the packets as 32-byte cells in
per-channel linked lists, returns XON and XOFF on the in-band calendar, and hands the
packets to the queue manager on a 512-bit valid/ready port. Software configures it
over APB. The chip carries two instances, one per Interlaken port. The block has five
clocks, all asynchronous to each other (``core_clk``, ``rx_clk_a``, ``rx_clk_b``,
``apb_clk`` and ``scan_clk``), and was signed off on one layout in three modes:
``func_a`` with the rx side on ``rx_clk_a`` (25.78125 Gb/s lanes), ``func_b`` with the
rx side on ``rx_clk_b`` (12.5 Gb/s lanes), and ``shift`` for scan shift on
``scan_clk``. The delivered design has ``NUM_CHAN`` = 16 channels.

This guide goes with release 1.2 (see *Releases*). Each figure names the run it comes
from. Run route-18a is the routed layout of release 1.2, and release-1.2 is the release
run, ``make release`` from a clean clone, which rebuilds that layout, builds the
hand-off views and runs the whole sign-off at the release bars. Release 1.2 mends five
faults of the RTL of release 1.1: the bank choice for a channel under its share, the
configuration check, the apply against a packet's first cell, the order of the link
reads and the start of the rx clock interlock. It keeps the outline, the pins, the
power grid and the clock structure of release 1.1.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die (DEF ``DIEAREA``, 1,000 units per um)
     - 245.916 x 204.930 um, 50,396 um2
     - routed DEF, route-18a
   * - Core
     - 241.596 x 200.610 um (48,466.6 um2), from (2.160, 2.160) to (243.756, 202.770) um
     - routed DEF, route-18a
   * - Core margin (``ILKRX_CORE_MARGIN``)
     - 2.16 um on each side, eight rows of 0.27 um
     - flow settings
   * - Utilization (cells, taps and macros over the core)
     - 69.6%
     - route-18a, ``make views``
   * - Power on the bench workload, typical corner
     - 201.7 mW, of which the macros 135.5 mW (an estimate, see below)
     - release-1.2

The block contains 17 SRAMs, each with a halo of 2.16 um. The kit's views of these
macros have typical timing only, so the timing, power and drop figures that rest on
them are estimates. The GDS holds their outlines only, because the kit has no layout
for them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Orientation
   * - ``fakeregfile_64x64``
     - 9
     - elastic buffer, written on the rx clock and read on the core clock
     - five MY in the west column, four R0 east of the buffer channel
   * - ``fakeram7_256x256``
     - 4
     - cell banks
     - banks 0 and 1 MY, banks 2 and 3 R0
   * - ``fakeram7_256x32``
     - 4
     - link memories
     - links 0 and 1 R0, links 2 and 3 MY

Signals are routed on M2 to M7 and clocks on M4 to M7. Nothing in the block is routed
above M7. The global route of route-18a leaves no gcell edge over the router's reserve,
and the detailed router finishes with no violation. The wire length below is from
release-1.2.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
     - Open to the top over the block
   * - M1
     - cell rails and cell pins
     - no
   * - M2
     - cell rails and signals
     - no
   * - M3
     - signals
     - no
   * - M4
     - signals, clocks, west and east pins
     - no
   * - M5
     - signals, clocks, north and south pins, supply straps
     - no
   * - M6
     - signals, clocks, supply straps
     - no
   * - M7
     - signals and clocks (82,266 um of wire, all vertical), supply straps whose
       shapes at the landing sites are the supply pins
     - only the supply pins, from above
   * - M8, M9
     - none
     - yes

The block's LEF obstructs M1 to M7 over the whole outline but for the supply pins and
0.072 um around them, so your router can cross the block on M8 and M9 only. The block's pin escapes and wires run up to the outline,
but its cells stop 2.16 um inside it.

You should keep a placement keep-out of 2.16 um around the outline. This is the core
margin inside the block's die and the halo that the block gives its macros. It leaves
room for the tap cells at the ends of your rows and for the escapes of the dense M4
pins on the west and east edges, which stand about 0.38 um apart. No top-level
placement was run to check it.

The block was placed, routed and signed off in R0 only. MY would put the rx bundle on
the east edge and the queue-manager port on the west edge, and it would reverse the
west-to-east order of the north and south pins. MX would put the calendar on the south
edge and the APB, clock, reset and scan pins on the north edge, and it would reverse
the north-to-south order of the west and east pins. R180 does both. A
rotation by 90 degrees would turn the M4 and M5 pins and the M7 supply straps across
their preferred directions, so it is not usable. No orientation other than R0 was run
through timing, drop, DRC or LVS.

Pins
----

The pins stand at the die edge on routing tracks of their layer. The east, north and
south pins are spread evenly over their span, and the west pins stand in one group for
each rx word. Each shape is 0.024 um wide and 0.192 um deep. The figures below are read
from the routed DEF of route-18a. The coordinates of each pin are in the document *Pin
order*.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
   * - West
     - rx bundle, rx clocks and ``rx_rst_n``
     - M4
     - 532
     - y 31.788 to 173.148, in ten groups
     - 0.192 within a group
   * - East
     - queue manager
     - M4
     - 527
     - y 2.364 to 202.572
     - 0.336 to 0.384
   * - North
     - calendar
     - M5
     - 17
     - x 50.556 to 125.724, over the logic column
     - 4.656 to 4.704
   * - South
     - APB, core and scan clocks, resets, scan
     - M5
     - 125
     - x 3.132 to 242.796
     - 1.920 to 1.968

The west and east edges run from north to south, and the north and south edges from
west to east. Buses run bit 0 first unless the table says otherwise.

.. list-table:: West edge, north to south
   :header-rows: 1

   * - Group
     - Pins
   * - 1
     - ``rx_data[0]`` to ``rx_data[63]`` (word 0)
   * - 2
     - ``rx_data[320]`` to ``rx_data[383]`` (word 5)
   * - 3
     - ``rx_data[64]`` to ``rx_data[127]`` (word 1)
   * - 4
     - ``rx_data[384]`` to ``rx_data[447]`` (word 6)
   * - 5
     - ``rx_clk_a``, ``rx_clk_b``, ``rx_rst_n``, ``rx_valid`` (near y = 110.5 um)
   * - 6
     - ``rx_data[128]`` to ``rx_data[191]`` (word 2)
   * - 7
     - ``rx_data[448]`` to ``rx_data[511]`` (word 7)
   * - 8
     - ``rx_data[192]`` to ``rx_data[255]`` (word 3)
   * - 9
     - ``rx_ctrl[0]`` to ``rx_ctrl[7]``, then ``rx_err[0]`` to ``rx_err[7]``
   * - 10
     - ``rx_data[256]`` to ``rx_data[319]`` (word 4)

Each rx word lies level with the elastic-buffer macro that stores it, with its pins
0.192 um apart (four M4 tracks). The PCS must therefore bring the words to the block's
west edge in this interleaved order.

.. list-table:: East edge, north to south
   :header-rows: 1

   * - Group
     - Pins
   * - 1
     - ``qm_data[511]`` down to ``qm_data[256]``
   * - 2
     - ``qm_valid``, ``qm_ready``, ``qm_sop``, ``qm_eop``, ``qm_err``, ``qm_chan[0]`` to
       ``[3]``, ``qm_bytes[0]`` to ``[5]``
   * - 3
     - ``qm_data[255]`` down to ``qm_data[0]``

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Group
     - Pins
   * - 1
     - ``cal_xon[0]`` to ``cal_xon[15]``, ``cal_slot[0]``

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Pins
   * - 1
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``
   * - 2
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``, ``apb_irq``
   * - 3
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``
   * - 4
     - ``scan_in[k]``, ``scan_out[k]`` for k = 2 to 15

Supplies and IR drop
--------------------

The block has one supply pair, VDD and VSS. Its grid has rails on M1 and M2, vertical
M5 straps 0.12 um wide at a 5.4 um pitch (2.16 um over the macros), horizontal M6
straps 0.288 um wide at a 5.4 um pitch, and vertical M7 straps 0.288 um wide in VDD and
VSS pairs, one pair every 5.4 um over the core height. The M7 straps carry the block's
supply pins. The block routes no signal over a pin, and the abstract leaves the pins
and 0.072 um around them free of its M7 obstruction.

Your grid must reach the pins with horizontal M8 straps that cross the M7 straps at
the landing sites. Each pin is a 1.0 um tall shape on an M7 strap, centred on a landing
height, and the block's drop was computed with the supply fed at these shapes alone.

.. list-table::
   :header-rows: 1

   * - Rail
     - Landing heights, from the block's south edge
     - Pitch
     - M7 straps
     - Shapes
     - Strap centres, x from the block's west edge
   * - VDD
     - 5.4 um, then every 10.8 um up to 189.0 um
     - 10.8 um
     - 45
     - 810
     - 3.556 um, then every 5.4 um up to 241.156 um
   * - VSS
     - 10.8 um, then every 10.8 um up to 194.4 um
     - 10.8 um
     - 45
     - 810
     - 3.196 um, then every 5.4 um up to 240.796 um

The pitch is the widest that you may use, and the offsets are fixed. You may put
more M8 straps over the block, but an M8 strap of a rail must cross the block at every
landing height of that rail, and it must be at least 0.8 um wide so that it covers the
landing shape's V7 cuts. The top-level trial of ``make handoff`` (``scripts/top_trial.tcl``)
places the abstract in a die 10.8 um larger on each side, builds M8 straps 0.8 um wide
at these heights and M9 straps above them with the layout tool's grid commands, and
joins M8 to the block's M7 pins by a macro grid. It passed with a V7 via on each of the
810 landing sites of each rail, and the tool found each grid connected. The same trial
fails on the abstract of release 1.0, whose supply pins lie on M6 under the block's M7
obstruction (``make top-trial-bad``).

The limit is 3% of the supply on each rail. The block keeps 1.5% of it and your grid
the other 1.5%, measured from your bumps to the landing sites. The block's share is a
goal of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Static IR drop of the block on VDD, fed at the landing sites
     - 1.33% (9.3 mV)
     - release-1.2
   * - Static IR drop of the block on VSS
     - 1.17% (8.2 mV)
     - release-1.2
   * - Block's share, per rail
     - 1.5% of the supply
     - sign-off configuration
   * - Limit per rail
     - 3% of the supply
     - sign-off limits
   * - Macro power counted
     - 6 mW for each bank, 2 mW for each elastic-buffer macro, 1 mW for each link
       memory (46 mW), besides the logic
     - sign-off limits

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period (ps)
     - Frequency
     - Mode in which it drives the trees
     - Path into the block
   * - ``core_clk``
     - 677.96
     - 1.475 GHz
     - ``func_a``, ``func_b``
     - test clock mux, then the core tree
   * - ``rx_clk_a``
     - 1299.37
     - 769.6 MHz
     - ``func_a``
     - glitch-free mux ``u_rx_clock_mux``, test clock mux, then the rx tree
   * - ``rx_clk_b``
     - 2680.24
     - 373.1 MHz
     - ``func_b``
     - as ``rx_clk_a``
   * - ``apb_clk``
     - 5000
     - 200 MHz
     - ``func_a``, ``func_b``
     - test clock mux, then the APB tree
   * - ``scan_clk``
     - 5000
     - 200 MHz
     - ``shift``
     - the test clock mux of each tree, while ``scan_mode`` is high

The rx source that is not selected still clocks its two interlock flops in the
glitch-free mux and nothing else. Both rx sources must toggle while a rate switch is in
progress. Outside a switch, ``rx_clk_b`` may be stopped while ``rx_clk_a`` is
selected, power-up included, but it must then be held low. The core tree reaches
18,374 flops and the clock pins of 17 SRAMs, the rx tree 600 flops and the nine
elastic-buffer write clocks, and the APB tree 76 flops.

The table gives the insertion of each tree from route-18a, read by ``make views`` from
the extracted routed database. A figure is the late arrival at a clock pin, counted
from the clock port, with the late derate of the constraints. The flop columns give
the earliest, mean and latest arrival at the flops. Insertion is the latest arrival
over the flops and the SRAM clock pins, and skew is the spread over both. The caps are
380 ps on the core tree and 450 ps on the rx tree through the mux, in both functional
modes, and 60 ps of skew in each domain. In ``func_b`` the core and APB trees are those
of ``func_a``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Tree
     - Slow, flops (ps)
     - Slow, insertion / skew (ps)
     - Fast, flops (ps)
     - Fast, insertion / skew (ps)
     - Cap, insertion / skew (ps)
   * - ``func_a``
     - ``core_clk``
     - core
     - 330.8 / 340.7 / 366.2
     - 366.2 / 35.4
     - 197.0 / 205.9 / 215.2
     - 215.2 / 18.2
     - 380 / 60
   * - ``func_a``
     - ``rx_clk_a``
     - rx
     - 267.2 / 273.2 / 288.3
     - 288.3 / 36.0
     - 146.6 / 152.3 / 164.0
     - 164.0 / 24.3
     - 450 / 60
   * - ``func_a``
     - ``apb_clk``
     - APB
     - 98.1 / 98.9 / 99.5
     - 99.5 / 1.4
     - 57.5 / 58.1 / 58.6
     - 58.6 / 1.1
     - none / 60
   * - ``func_b``
     - ``rx_clk_b``
     - rx
     - 291.3 / 297.3 / 312.4
     - 312.4 / 36.0
     - 160.3 / 165.9 / 177.6
     - 177.6 / 24.3
     - 450 / 60
   * - ``shift``
     - ``scan_clk``
     - core
     - 330.8 / 340.7 / 366.1
     - 366.1 / 35.3
     - 196.5 / 205.4 / 214.7
     - 214.7 / 18.2
     - none / 60
   * - ``shift``
     - ``scan_clk``
     - rx
     - 351.2 / 357.2 / 372.3
     - 372.3 / 36.1
     - 205.7 / 211.3 / 223.1
     - 223.1 / 24.3
     - none / 60
   * - ``shift``
     - ``scan_clk``
     - APB
     - 361.4 / 362.3 / 362.8
     - 362.8 / 1.4
     - 218.2 / 218.7 / 219.3
     - 219.3 / 1.2
     - none / 60
   * - ``shift``
     - ``scan_clk``
     - all three
     - 330.8 / 341.3 / 372.3
     - 372.3 / 41.5
     - 196.5 / 205.6 / 223.1
     - 223.1 / 26.6
     - none

The full table, with the SRAM clock pins and one row for each clock port, is in the
document *Clock insertion*, which ``make insertion-doc`` generates from the routed
database. At the port registers the skew at the slow corner is
13.6 ps on ``core_clk`` and 18.0 ps on ``rx_clk_a`` (release-1.2).

Port budgets
------------

The neighbours of each instance must meet the budgets below. Each budget counts from
the block's mean clock arrival at its port registers, not from an ideal clock at the
pin. The minimum delays are 0. In all modes the constraints drive each input with
``BUFx4_ASAP7_75t_R`` and load each output with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input, maximum (ps)
     - Output, maximum (ps)
   * - ``rx_valid``, ``rx_data``, ``rx_ctrl``, ``rx_err``
     - selected rx source
     - ``func_a``, ``func_b``
     - 45% of the rx period, 584.72 in ``func_a`` and 1206.11 in ``func_b``
     -
   * - ``qm_ready``
     - ``core_clk``
     - ``func_a``, ``func_b``
     - 270
     -
   * - ``qm_valid``, ``qm_data``, ``qm_chan``, ``qm_sop``, ``qm_eop``, ``qm_bytes``,
       ``qm_err``
     - ``core_clk``
     - ``func_a``, ``func_b``
     -
     - 270
   * - ``cal_xon``, ``cal_slot``
     - ``core_clk``
     - ``func_a``, ``func_b``
     -
     - 340
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_pstrb``
     - ``apb_clk``
     - ``func_a``, ``func_b``
     - 2500
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - ``apb_clk``
     - ``func_a``, ``func_b``
     -
     - 2500
   * - all data ports, ``scan_in`` and ``scan_out`` included
     - ``scan_clk``
     - ``shift``
     - 2000 (40% of the period)
     - 2000 (40% of the period)
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - ``func_a``, ``func_b``
     - 0, then the 600 ps bound of an asynchronous input
     - 0, then the 600 ps bound

For an input, the neighbour's launch and your wiring must deliver the data within the
budget after the clock edge reaches the block's port registers. For an output, your
wiring and the neighbour's capture, setup included, get the budget ahead of the next
edge there. The ports carry no skew budget, so the neighbour's clock must arrive at
the block's mean insertion, and any difference comes out of the budget.

The timing views were written from the extracted routed database with its clock trees
built, so their arcs already include the block's insertion, and you must not add it
again at the block's clock pins. The short top SDC of each mode
(``build/handoff/sdc/ilkrx_<mode>_top.sdc``) gives the clocks, the block's latencies
and these budgets for timing the neighbours against the block.

At release-1.2 the outputs have +58.9 ps of setup slack at the slow corner
(``qm_data[242]``) and +65.8 ps of hold slack at the fast corner (``qm_data[250]``).
The worst slack over all paths of the block is given below. No flat timing run of the
chip with both instances has been made.

.. list-table::
   :header-rows: 1

   * - Check
     - ``func_a``, ``func_b`` (ps)
     - ``shift`` (ps)
   * - Setup, slow corner
     - +28.6
     - +171.4
   * - Hold, slow corner
     - +45.4
     - +45.4
   * - Hold, fast corner
     - +19.5
     - +18.8

Resets
------

The three resets are active low and asynchronous at the pins. Each is sampled by two
flops of its own domain, so an assertion takes effect after two rising edges of that
domain's clock, and it must last at least one period of that clock. While
``scan_mode`` is high the pins are ignored.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Its own domain
     - The other domains
   * - ``rx_rst_n``
     - No beat is written and the write pointer is held. Beats that arrive are
       discarded and counted in ``RX_DROPS`` until the core has drained the buffer,
       which can end a few rx cycles after the reset.
     - The core drains the elastic buffer, ends every open packet with eop and err,
       and takes data on a channel again from its next SOP. Stored complete packets
       are delivered.
   * - ``core_rst_n``
     - Stored cells, channels, counters and configuration return to their reset
       values. ``qm_valid`` and every ``cal_xon`` bit are low, and the read pointer is
       held.
     - The rx side writes no beat until the core has drained the buffer after the
       reset, and counts the beats it discards in ``RX_DROPS``. APB accesses to
       registers end at once with PSLVERR.
   * - ``apb_rst_n``
     - An access in progress is abandoned and ``apb_irq`` is low.
     - None. The core registers keep their values.

No reset alone changes the rate select. When all three are low at the same core edge,
the rate select returns to ``rx_clk_a`` and both elastic-buffer pointers return to zero.

The domains tell each other of a reset by a four-phase request and acknowledge
handshake in ``u_reset_control``. A domain in reset raises a request, which is
synchronized into each peer and sent back as the acknowledge. The request is held
until the pin is released and the acknowledge is high, and the domain stays in reset
until the acknowledge has fallen again. The core handshakes with the rx and APB
domains, which do not handshake with each other. A reset shorter than a peer's period
is therefore still seen by that peer. Because a domain leaves reset only after its
peers have acknowledged, you must keep ``core_clk``, ``apb_clk`` and the selected rx
source running while any reset is released. After a reset of all three domains the
selected source is ``rx_clk_a``.

At power-up the rate select and the interlock flops of the rx clock mux hold any
value. A reset of all three domains clears the interlock of ``rx_clk_b`` without an
edge of that clock, so the block comes up on ``rx_clk_a`` whether ``rx_clk_b`` runs or
is held low. The rx domain gets no clock until the mux has enabled ``rx_clk_a``, up
to about 15 ns after the pins fall, because the clear waits long enough for a running
``rx_clk_b`` to have turned its own enable off (*Receive side*, section *Rx clock*). At power-up
you must therefore keep ``core_clk``, ``apb_clk`` and ``rx_clk_a`` running and hold
all three resets low together for at least 20 ns, so that the rx domain sees its own
reset.

No port accepts a transfer while the logic behind it is in reset. Rx beats are
discarded, ``qm_valid`` is low, and an APB access to a register while the core is in
reset ends at once with PSLVERR. The APB side counts the core as in reset for up to
4 ``apb_clk`` cycles after ``core_rst_n`` rises. The first control word after each rx
or core reset, power-up included, is handled as one with a CRC24 mismatch, so the
burst that it opens is discarded and ``CRC_ERRORS`` counts it. The full behaviour is
given in *Ports and registers*, section *Clocks and resets*.

The path from each raw reset pin to its synchronizer is bounded by a maximum delay of
600 ps, counted without clock latency, and its hold is not checked. The reset nets of
your chip therefore need no timing relation to the block's clocks. After each reset
alone and all three together, no control output of the RTL or the routed netlist was
unknown (release-1.2 on route-18a, ``make xcheck``).

Rate switch
-----------

Software switches the lane rate through the select handshake of the rx clock mux:

#. Halt traffic at the PCS and wait until ``STATUS[6]`` shows the store empty.
#. Write ``RATE_SWITCH`` with the new source, 0 for ``rx_clk_a`` and 1 for
   ``rx_clk_b``. Both sources must toggle from now until the switch is done.
#. Poll ``STATUS`` until its active source field names the new source and bit 3 is
   low. ``IRQ_STATUS[5]`` is set at that point.
#. Resume traffic.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Fields used
   * - 0x004
     - ``STATUS``
     - [0] rate select (0 A, 1 B), [2:1] active source (01 A, 10 B, 00 switching),
       [3] switch busy, [6] store empty
   * - 0x008
     - ``RATE_SWITCH``
     - [0] source, written with ``apb_pstrb[0]`` set
   * - 0x070
     - ``IRQ_STATUS``
     - [5] rate switch done, write one to clear
   * - 0x074
     - ``IRQ_ENABLE``
     - [5] enables ``apb_irq`` for a finished switch

Each source passes a clock gate of its own, whose enable is synchronized by two flops
on the falling edge of that source. The request for one source waits until the other
source has been disabled, and the two gated clocks are joined in an OR cell. The
gates therefore pass only whole high phases, and the rx clock is held low while
neither source is enabled. A switch request also sets the round trip of each channel
to ``RTT_DEFAULT``. A rate switch while beats arrive is not allowed and can lose or
damage beats.

The rate-switch check watches the output of the rx test clock mux while it sends
packets in mode A, switches to B, sends packets, switches back, runs 16 more switches
with the link idle and sends a last set of packets (release-1.2 on route-18a,
``make rate-switch-pulse``).

.. list-table::
   :header-rows: 1

   * - Result
     - RTL
     - Routed netlist
   * - Shortest high and low time at the mux output
     - 650 ps
     - 650 ps
   * - Limit, half the period of ``rx_clk_a`` at the 1 ps resolution of the testbench
     - 650 ps
     - 650 ps
   * - Packets delivered whole
     - 96 of 96
     - 96 of 96
   * - ``RX_DROPS`` after the run
     - 0
     - 0

The netlist runs with the kit's cell models without delays, so it shows the gating
order of the cells, not pulse shapes with cell delays. The check was not run with
delays from the layout.

Scan
----

The block has 16 scan chains, ``scan_in[k]`` to ``scan_out[k]``, none of which mixes
clock domains. All flops are scan flops except the four interlock flops of the rx
clock mux. The lengths below were measured by ``make scan-shift`` on the netlist
written from the routed database of route-18a, and they equal the chain list traced
from that netlist. The scan flops have only an inverting output, so a chain of odd
length inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Inverting
   * - 0
     - rx
     - 600
     - no
   * - 1
     - APB
     - 76
     - no
   * - 2 to 7
     - core
     - 1,313
     - yes
   * - 8 to 15
     - core
     - 1,312
     - no

The 16 chains hold 19,050 flops, and the longest takes 1,313 shift cycles. With
``scan_mode`` high, the test clock mux of each tree selects ``scan_clk`` and the reset
pins are ignored. ``scan_en`` high shifts the chains and also holds the clock gates
open. Shift runs at 200 MHz on ``scan_clk``, with 2000 ps for your paths on each side
of the block (see `Port budgets`_). The scan shift check passed through all 16 chains
on the routed netlist (release-1.2 on route-18a).

Connect ``scan_in[k]`` and ``scan_out[k]`` of each instance to your test controller,
and drive ``scan_mode``, ``scan_en`` and ``scan_clk`` from it. Hold ``scan_mode`` and
``scan_en`` low in functional operation. ``scan_out`` is gated by ``scan_mode`` and is
low in the functional modes. The chain pins lie on the south edge, chains 0 and 1 at
the west end and chains 2 to 15 towards the east.

The capture cycle (``scan_mode`` high, ``scan_en`` low) is not one of the timed modes,
and no fault coverage was measured, because the sign-off fault check did not apply.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - ``gds/ilkrx.gds``
     - Layout for the chip GDS merge and chip DRC, filled with filler and decap cells
       and merged with the cell layouts. The SRAMs are outlines only.
   * - ``lef/ilkrx.lef``
     - Abstract for floorplanning and routing the top, committed as
       ``views/ilkrx.lef``
   * - ``lib/ilkrx_<mode>_<corner>.lib``
     - Timing for ``func_a``, ``func_b`` and ``shift`` at the slow and fast corners,
       committed under ``views/``
   * - ``netlist/ilkrx.v``
     - Routed netlist, without physical cells, for the chip netlist and gate-level
       simulation
   * - ``netlist/ilkrx_pg.v``
     - Routed netlist with supplies and physical cells, for the top's LVS
   * - ``spef/ilkrx_slow.spef``, ``spef/ilkrx_fast.spef``
     - Parasitics for flat timing of the top. The kit's extraction rules hold one RC
       model, so both files are the same extraction.
   * - ``sdc/ilkrx_<mode>_<corner>.sdc``
     - The constraints of each mode as signed off, written out resolved at each corner,
       since the reference register of the port budgets follows the corner
   * - ``sdc/ilkrx_<mode>_top.sdc``
     - Clocks, the block's latencies and the port budgets of each mode, for your
       timing of the neighbours
   * - ``db/ilkrx.odb``, ``db/ilkrx.def``
     - Routed database, and its DEF for tools that do not read the database

The Liberty views were written without the input driving cell of the block's
constraints, so your own drivers count only once. Each timing model was written in a
session that loaded one corner alone, so the fast model holds fast clock-to-output
times.

``make handoff`` reads every view back before it passes. The GDS is read and its top
cell held to the die. The abstract is read with the technology LEF and held to the die
size, the 1,201 signal pins on M4 or M5, VDD and VSS on M7 alone, obstructions on M1 to
M7 that leave the supply pins free, and M8 and M9 open. Each netlist is linked against the kit's abstracts and held to the database's cell
and port counts. The written constraints and each SPEF retime the routed database to
the slacks of the session that wrote them. Each timing model is linked under a top that
holds only the block, with the short top file of its mode and propagated clocks, and a
path is timed through six of its ports. Through the model these paths agree with the
block's own slack, shifted by the block's latency, to within 100 ps. The block times a
port against its reference register and the model from the register at the port, so the
two differ by up to the skew and its derates (44.9 ps at ``scan_out[0]`` in shift at the
slow corner, release-1.2). The check catches a lost arc or a latency counted twice
(183 ps or more) but is no accurate comparison. ``make handoff-bad`` shows each read-back failing on a
damaged copy, a model whose arcs to ``scan_out[0]`` count the latency twice among them. The committed abstract and models
under ``views/`` must equal the rebuilt ones in sign-off's rebuilt check, the models
within 1%.

The short top file gives the clocks and uncertainties of the mode, the block's mean
clock arrival at its port registers at each corner (set ``ilkrx_corner`` to ``fast``
for the fast corner), the port budgets, the 10 fF output load that they assume, the
test controls and the reset bounds. With propagated clocks at the top, the model's arcs
count from the block's clock pins and hold the block's insertion, so the latencies of
the file serve to balance the neighbours' registers against the block's.

Known weaknesses
----------------

One item stays open in the project's list of open items, which is not a sign-off
item. With one channel alone in backlog the block drains only 185 cells per 1,000 core
cycles (bench run ``backpressure``, the figure of that list, release-1.2), because each
two-cell transfer waits for up to two dependent link reads, while the mode A line rate
needs about 1,044. With many channels in backlog the port moved 1,317 cells per 1,000
cycles against 1,253 offered (release-1.2).

The design has these further limits:

* The round-robin bound of *Ports and registers* (37 transfers of other channels at 16
  channels) assumes that the link reads of a transfer end within one round. Long runs
  of enqueue link writes to one link memory can exceed it. The longest wait seen in 24
  long runs was 30 transfers.
* A write to ``CONFIG_APPLY`` stops the store's input for 4 core cycles when the
  configuration is refused and for 12 when it is accepted.
* A configuration with no pool at all is refused by the configuration check, so the
  admission sweep runs with a pool of 16 cells.

The checks have these known limits, described in *Verification* and *Whole
sign-off*:

* DRC is judged on the windows that the sign-off command draws. The draw of 105 of the
  525 windows passed on this GDS (release-1.2). Windows that no draw took were not
  checked.
* LVS traces metal and vias to the cell pins and extracts no device. The SRAMs are
  read as black boxes in LVS, DRC and power.
* The kit has no antenna rules, so the antenna check did not apply.
* Two mutants survive in control logic (30 of 30 caught over all modules and 18 of 20
  in control logic, release-1.2). One cannot be seen at the ports, and the other needs
  a parser backlog case that no run makes.
* After a core reset in mid-traffic, the testbench checks which control word the
  parser fails but not that the burst it opens is discarded. After an rx reset in
  mid-traffic the model fails no word, and cases with the link quiet check the rule.
* The one-cell part of the admission bench's tail-bank case stores its cells, but it
  does not leave a short channel's last free cell in its tail's bank, so its probe
  fails in ``make bench-probes``. The ten-cell part reaches that case, and the ports
  cannot steer the bank choice.
* Scan shift is not exercised by the testbench. It is covered by the scan shift
  check.
* Only ``NUM_CHAN`` = 16 is simulated by the bench. A probe run at 96 channels lost the
  first 24 words of delivered packets in the workload run, on the RTL of release 1.1 as
  on that of release 1.2. The cause was not traced.
* The rx clock start bench repeats about 40 lines of the clock and APB drivers of the
  rate switch bench and a few lines of the X check bench, instead of sharing them.
* No placed and routed top level was built. The top-level trial checks only that the
  chip grid lands on every supply pin of the abstract.
* The protocol models run outside CI.
