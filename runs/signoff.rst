Whole sign-off
==============

Run release-1.0
---------------

``make release THREADS=8 JOBS=8`` ran from a fresh clone at commit 1b9a54a, with
``build/`` linked to an empty folder. It built the flow from synthesis to GDS (the DEF
is the same as route-16i's, sha256 4698645d..., and the GDS has sha256
040287880900ed9e...), ran the own checks (slack, clock views, scan shift, reset and
rate switch on the RTL and the routed netlist), built the hand-off views and read each
back (``handoff: PASS``), and then ran ``signoff run signoff/ilkrx.toml --release -j 8``
at the release bars. The configuration now lists the committed abstract and timing
models under ``[[rebuilt]]``. The whole target took 2 hours 21 minutes, of which the
sign-off command took 2 hours 7 minutes, and ends with SIGNOFF PASS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 10 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 91 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 1084 s
   PASS  lvs          7 of 7 items passed, 1773 s
   PASS  coverage     11 of 11 items passed, 3817 s
   PASS  bench        18 of 18 items passed, 3846 s
   PASS  macros       15 of 15 items passed, 3959 s
   PASS  power        7 of 7 items passed, 4066 s
   PASS  crossings    12 of 12 items passed, 4146 s
   PASS  electrical   19 of 19 items passed, 4234 s
   PASS  parasitics   3 of 3 items passed, 4240 s
   PASS  slack        54 of 54 items passed, 4248 s
   PASS  corners      14 of 14 items passed, 4251 s
   PASS  gatesim      22 of 22 items passed, 4372 s
   PASS  ir           2 of 2 items passed, 4749 s
   PASS  rtl          7 of 7 items passed, 4760 s
   PASS  routing      5 of 5 items passed, 4964 s
   PASS  drc          3 of 3 items passed, 5144 s
   PASS  mutants      2 of 2 items passed, 5432 s
   PASS  exceptions   3 of 3 items passed, 7598 s
   PASS  constrained  26 of 26 items passed, 7599 s
   PASS  clocks       27 of 27 items passed, 7599 s
   PASS  sdc          36 of 36 items passed, 7601 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilkrx: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release run (``"release": true``) with nothing left out
(``not_run`` empty). The release bars refused nothing. ``signoff/pending`` still holds
the project's own row ``single_channel_rate``, which names no check of the command, so
the row stays as it is and is still open (see the README).

The rebuilt check compared each committed view with the one that ``make handoff`` had
just built from the routed database:

.. code-block:: text

   rebuilt  views/ilkrx.lef             equals build/handoff/lef/ilkrx.lef
   rebuilt  views/ilkrx_func_a_fast.lib 0 entries differ from build/handoff/lib/ilkrx_func_a_fast.lib
   rebuilt  views/ilkrx_func_a_slow.lib 0 entries differ from build/handoff/lib/ilkrx_func_a_slow.lib
   (and the same for func_b and shift at both corners)

The goals and the record check:

.. code-block:: text

   goals   bench_cells_per_kcycle  1011 (at least 1000)
   goals   die_area_um2            50396 (at most 50400)
   record  bench_backlog_cells_per_kcycle  1325, recorded as 1325 (within 26.5)
   record  hold_slack_ns           0.019334, recorded as 0.019334 (within 0.0136)

Every figure equals that of signoff-16i-clean: setup +14.9 ps in func_a and func_b and
+206.1 ps in shift at SS, hold +19.3 ps at FF, IR drop 1.07% (7.5 mV), power 199.9 mW,
coverage 99.9% of lines and branches, mutants 29 of 30 and 18 of 20 in control logic
with the same three survivors. The worst paths are those of the table below. Notes
that the run printed and that bound what it shows:

* ``rtl``: 64 of 59,921 compare points (``u_burst_parser.word_term`` bits) rest on
  20,000 random cycles, not on a proof.
* ``drc``: the deck ran on 105 of the die's 525 windows, and 45,183 markers in 13
  rules that stock blocks also break are not judged.
* ``lvs``: the kit has no LVS deck, so metal and vias were traced to the cells' pins
  and no device was extracted. The SRAMs are black boxes in LVS, DRC and power.
* ``corners``: one set of RC rules serves the slow and the fast corner.
* ``ir``: static, fed at the 37 VDD and 38 VSS pin shapes on M6.

Run signoff-16i-clean
---------------------

``make signoff THREADS=8 JOBS=8`` ran from a fresh clone at commit ef53012, with
``build/`` linked to an empty folder. It built the flow from synthesis to GDS (the
DEF is the same as route-16i's, sha256 4698645d...), ran the own checks (slack,
hand-off views, scan shift, reset and rate switch on the RTL and the routed netlist),
and then ``signoff run signoff/ilkrx.toml -j 8`` without ``--record``, so that the
record check compared the run with ``runs/signoff.csv``. The limits hold the outline
goal of at most 50,400 um2 for the die. The commit's bench holds the staggered short
trains of ``backpressure`` and the check of the failed control word after a core
reset in mid-traffic (see *Verification*). The whole target took 2 hours 9 minutes
and ends with SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 109 s
   PASS  placement    4 of 4 items passed, 109 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  structure    7 of 7 items passed, 141 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  crossings    12 of 12 items passed, 1527 s
   PASS  lvs          7 of 7 items passed, 1800 s
   PASS  rtl          7 of 7 items passed, 2853 s
   PASS  equiv        6 of 6 items passed, 3046 s
   PASS  coverage     11 of 11 items passed, 3462 s
   PASS  bench        18 of 18 items passed, 3466 s
   PASS  power        7 of 7 items passed, 3615 s
   PASS  parasitics   3 of 3 items passed, 3762 s
   PASS  electrical   19 of 19 items passed, 3762 s
   PASS  slack        54 of 54 items passed, 3772 s
   PASS  corners      14 of 14 items passed, 3775 s
   PASS  macros       15 of 15 items passed, 3956 s
   PASS  ir           2 of 2 items passed, 3958 s
   PASS  routing      5 of 5 items passed, 5346 s
   PASS  gatesim      22 of 22 items passed, 5511 s
   PASS  drc          3 of 3 items passed, 5874 s
   PASS  mutants      2 of 2 items passed, 6073 s
   PASS  exceptions   3 of 3 items passed, 6899 s
   PASS  clocks       27 of 27 items passed, 6902 s
   PASS  constrained  26 of 26 items passed, 6902 s
   PASS  sdc          36 of 36 items passed, 6905 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   rebuilt, frozen, antenna, levels, faults
   SIGNOFF PASS ilkrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals and the record check, as the report gives them:

.. code-block:: text

   goals   bench_cells_per_kcycle  1011 (at least 1000)
   goals   die_area_um2            50396 (at most 50400)
   record  bench_backlog_cells_per_kcycle  1325, recorded as 1321 (within 26.4)
   record  setup_slack_ns          0.014896, recorded as 0.014896 (within 0.0136)
   record  hold_slack_ns           0.019334, recorded as 0.019334 (within 0.0136)
   record  power_mw                199.95, recorded as 199.95 (within 4)

Every other recorded figure (areas, cells, wire length, period, endpoints and
exceptions) equals the recorded one. The backlog figure moved by 0.3% because the
staggered trains run ahead of the backlog case in ``backpressure`` and shift its start.
``signoff run signoff/ilkrx.toml --only lock,design,bench --record`` at the same
commit then renewed the bench figures of ``runs/signoff.csv``.

The worst slack of each mode and corner, from the slack check's items:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup path
     - Worst hold path
   * - func_a, func_b
     - SS
     - +14.9
     - +44.0
     - ``u_dequeue.bundle[29]`` to ``u_enqueue.queue_select[12]``
     - ``u_dequeue.read_bundle[26]`` to ``read_bundle[25]`` (scan path)
   * - func_a, func_b
     - TT
     - +133.5
     - +29.2
     - bank 1 read data (``rd_out[188]``) to ``u_dequeue.slot[984]``
     - as at SS
   * - func_a, func_b
     - FF
     - +177.0
     - +19.3
     - bank 1 read data (``rd_out[110]``) to ``u_dequeue.slot[906]``
     - ``u_burst_parser.entry_bound[400]`` to ``entry_bound[95]`` (scan path)
   * - shift
     - SS
     - +206.1
     - +44.0
     - ``rx_rst_n`` into the reset logic
     - as in func_a at SS
   * - shift
     - TT
     - +306.8
     - +29.2
     - ``rx_rst_n`` into the reset logic
     - as in func_a at TT
   * - shift
     - FF
     - +364.8
     - +19.3
     - ``rx_rst_n`` into the reset logic
     - as in func_a at FF

Output ports have +64.5 ps of setup slack at SS (``qm_data[95]``) and +62.4 ps of hold
slack at FF (``qm_data[373]``). Other figures: static IR drop 1.07% (7.5 mV) on VDD;
power 199.9 mW on the bench workload at the typical corner (macros 135.5 mW); port
register skew at SS 10.2 ps on the core clock (bound 33.9 ps) and 22.6 ps on rx_clk_a
(bound 65.0 ps); coverage 99.9% of lines and 99.9% of branches; mutants 29 of 30 over
all modules and 18 of 20 in control logic, the elastic buffer's ``head_valid`` mutant
now caught. The layout and every layout figure are those of signoff-16i.

Two more DRC draws, ``signoff run signoff/ilkrx.toml --only drc --seed 4`` and
``--seed 5``, passed on the same GDS (the build of route-16i at commit ef53012), so
with the draws of signoff-16i five draws of 105 windows have passed; windows that no
draw took were not checked. A first run of ``make signoff`` at commit 1223c9d, on the
bench before these cases, rebuilt the same DEF and passed the 15 checks that had finished before it
was stopped to make room for this one.

Run route-16i
-------------

``signoff run signoff/ilkrx.toml --record -j 8`` ran on the routed layout of run
route-16i, built by ``make final THREADS=8`` (the same DEF as at commit 331ae7b), at
commit dd2cb9f, whose bench holds the new cases for the surviving mutants. It took
2 hours 1 minute, with two extra DRC draws beside it. It ends with SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 109 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  structure    7 of 7 items passed, 161 s
   PASS  grid         7 of 7 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 1590 s
   PASS  crossings    12 of 12 items passed, 1616 s
   PASS  equiv        6 of 6 items passed, 2934 s
   PASS  bench        18 of 18 items passed, 3438 s
   PASS  parasitics   3 of 3 items passed, 3905 s
   PASS  electrical   19 of 19 items passed, 3905 s
   PASS  slack        54 of 54 items passed, 3915 s
   PASS  corners      14 of 14 items passed, 3920 s
   PASS  macros       15 of 15 items passed, 4414 s
   PASS  rtl          7 of 7 items passed, 4504 s
   PASS  coverage     11 of 11 items passed, 4622 s
   PASS  routing      5 of 5 items passed, 5100 s
   PASS  gatesim      22 of 22 items passed, 5378 s
   PASS  power        7 of 7 items passed, 5537 s
   PASS  ir           2 of 2 items passed, 5800 s
   PASS  drc          3 of 3 items passed, 6089 s
   PASS  mutants      2 of 2 items passed, 6331 s
   PASS  exceptions   3 of 3 items passed, 7207 s
   PASS  constrained  26 of 26 items passed, 7208 s
   PASS  clocks       27 of 27 items passed, 7209 s
   PASS  sdc          36 of 36 items passed, 7210 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF PASS ilkrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each mode and corner, read from the slack check's path
reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup path
     - Worst hold path
   * - func_a, func_b
     - SS
     - +14.9
     - +44.0
     - ``u_dequeue.bundle[29]`` to ``u_enqueue.queue_select[12]``
     - ``u_dequeue.read_bundle[26]`` to ``read_bundle[25]`` (scan path)
   * - func_a, func_b
     - TT
     - +133.5
     - +29.2
     - bank 1 read data to ``u_dequeue.slot[984]``
     - as at SS
   * - func_a, func_b
     - FF
     - +177.0
     - +19.3
     - bank 1 read data to ``u_dequeue.slot[906]``
     - ``u_burst_parser.entry_bound[400]`` to ``entry_bound[95]``
   * - shift
     - SS / TT / FF
     - +206.1 / +306.8 / +364.8
     - +44.0 / +29.2 / +19.3
     - ``rx_rst_n`` into the reset logic
     - as in func_a

Other figures of the run: static IR drop 1.07% (7.5 mV) on VDD; power 199.9 mW on the
bench workload at the typical corner (macros 135.5 mW); port register skew at SS
10.2 ps on the core clock (bound 33.9 ps) and 22.6 ps on rx_clk_a (bound 65.0 ps);
largest clock slew at a register 33.5 ps at TT; coverage 99.9% of lines and 99.9% of
branches; mutants 29 of 30 over all modules and 17 of 20 in control logic. The worst
shift-mode hold slack is +19.3 ps, against +4.3 ps in the run on route-16e, after the
repair on the routed database.

The DRC check draws 105 of the die's 525 windows. Two more draws on the same GDS,
``signoff run signoff/ilkrx.toml --only drc --seed 2`` and ``--seed 3``, also passed,
so 315 window draws passed in all; windows that no draw took were not checked.
``runs/signoff.csv`` now holds the figures of this run.

Run route-16h
-------------

``signoff run signoff/ilkrx.toml --record -j 8`` ran on the layout of route-16h at
commit 41ef161, beside other jobs, and was stopped after 80 minutes, once the
electrical check had failed in every mode. The checks that had finished:

.. code-block:: text

   PASS  lock, placement, size, design, grid, structure
   PASS  crossings    12 of 12 items passed, 1630 s
   PASS  lvs          7 of 7 items passed, 2239 s
   PASS  bench        18 of 18 items passed, 2708 s
   PASS  rtl          7 of 7 items passed, 3178 s
   PASS  equiv        6 of 6 items passed, 3590 s
   PASS  coverage     11 of 11 items passed, 4102 s
   PASS  macros       15 of 15 items passed, 4357 s
   PASS  parasitics   3 of 3 items passed, 4480 s
   FAIL  electrical   16 of 19 items passed, 4481 s
           fail slew/func_a/SS: 22 pins over; worst u_elastic_buffer.head_beat[307]$_DFF_P_/SE 0.3422 ns (at most 0.32), u_elastic_buffer.head_beat[523]$_DFF_P_/SE 0.3422 ns (at most 0.32)
           (the same for func_b and shift at SS)
   PASS  slack        54 of 54 items passed, 4490 s
   PASS  corners      14 of 14 items passed, 4494 s
   PASS  power        7 of 7 items passed, 4801 s

The slew miss came from an INVx1 in the scan enable tree, which no repair had seen
because every mode holds ``scan_en`` by case analysis. Run route-16i repairs it (see
*Clock trees, routing and repair at placement*, section *Slew on the scan enable
tree*). Routing, IR drop, DRC, gate-level simulation, mutants and the clock and
constraint audits did not run on route-16h.

Before this run, a check of slack, clocks and electrical alone on a trial layout (the
shift-mode hold pass at 40 ps, no repair after routing) read one shift-mode hold miss,
``hold/shift/FF: -0.003493 ns`` from ``read_gray[2]`` into its synchronizer, which led
to the repair after routing.

Run route-16e
-------------

``signoff run signoff/ilkrx.toml --record -j 8`` ran on the routed layout of run
route-16e, built by ``make final THREADS=8`` at commit dba0125 (flow of commit 720f28f,
RTL of commit b548b95), in all three modes at the slow and fast corners and at the
typical corner. It ran alone on the machine and took 2 hours 24 minutes. The check
lines of its log, as printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 105 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  structure    7 of 7 items passed, 153 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 1196 s
   PASS  crossings    12 of 12 items passed, 1338 s
   PASS  lvs          7 of 7 items passed, 2419 s
   PASS  rtl          7 of 7 items passed, 3564 s
   PASS  coverage     11 of 11 items passed, 3796 s
   PASS  bench        18 of 18 items passed, 4078 s
   PASS  macros       15 of 15 items passed, 4479 s
   PASS  parasitics   3 of 3 items passed, 4781 s
   PASS  electrical   19 of 19 items passed, 4781 s
   PASS  slack        54 of 54 items passed, 4792 s
   PASS  corners      14 of 14 items passed, 4800 s
   PASS  power        7 of 7 items passed, 4886 s
   PASS  routing      5 of 5 items passed, 5533 s
   PASS  ir           2 of 2 items passed, 5534 s
   PASS  gatesim      22 of 22 items passed, 5541 s
   PASS  drc          3 of 3 items passed, 5790 s
   PASS  mutants      2 of 2 items passed, 6152 s
   PASS  exceptions   3 of 3 items passed, 8603 s
   PASS  clocks       27 of 27 items passed, 8606 s
   PASS  constrained  26 of 26 items passed, 8606 s
   PASS  sdc          36 of 36 items passed, 8609 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF PASS ilkrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each mode and corner, from the slack check's items:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup path
     - Worst hold path
   * - func_a, func_b
     - SS
     - +29.3
     - +37.9
     - ``u_burst_parser.start_hot[1]`` to ``sweep[2]``
     - ``u_free_list.free_map[512]`` to ``free_map[981]/SI``
   * - func_a, func_b
     - TT
     - +149.5
     - +24.2
     - bank 1 ``rd_out[70]`` to ``u_dequeue.slot[866]``
     - as at SS
   * - func_a, func_b
     - FF
     - +197.8
     - +14.6
     - bank 3 ``rd_out[49]`` to ``u_dequeue.slot[845]``
     - as at SS
   * - shift
     - SS
     - +200.3
     - +37.9
     - ``rx_rst_n`` to its reset synchronizer's gate
     - as in func_a
   * - shift
     - TT
     - +303.0
     - +19.9
     - as at SS
     - ``rx_data[268]`` to ``u_capture.capture_data[268]``
   * - shift
     - FF
     - +360.9
     - +4.3
     - as at SS
     - ``rx_data[268]`` to ``u_capture.capture_data[268]``

Output ports have +84.8 ps of setup slack (``qm_data[333]``, SS) and +66.4 ps of hold
slack (``qm_data[87]``, FF). Paths into the SRAM macros are estimates, since the macros
have typical timing views only.

Other figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Port register skew, core / rx A / rx B / APB / scan (SS)
     - 13.4 / 48.1 / 49.0 / 0.6 / 88.7 ps, against 33.9 / 65.0 / 134.0 / 250 / 250
   * - Clock slew, worst pin (TT)
     - 27.8 ps, against 60
   * - Static IR drop, VDD over its 37 pin shapes on the M6 straps
     - 0.98% (6.8 mV), against 3%
   * - Power, bench workload at TT
     - 199.9 mW, of which the macros 135.4 mW
   * - Coverage, lines / branches
     - 99.8% / 99.9%
   * - Mutants caught, all modules / control logic
     - 26 of 30 / 16 of 20
   * - Gate-level bench runs, synthesized and routed netlists
     - 22 of 22
   * - Router violations, wire length
     - 0, 958,688 um
   * - DRC
     - 0 violations on the 105 windows of 10 um that the check drew from the die's 525

The DRC check runs the kit's deck on a fifth of the die's windows, as the command draws
them. The run's notes also say that the checks read the SRAMs as black boxes (LVS and
DRC from their LEF pins, power from their Liberty and the locked macro powers), that
LVS traces metal and vias to the cell pins and extracts no device, that the crossings
check reads structure only, and that activity for power comes from a run without cell
delays. The four surviving mutants over all modules are in ``free_list`` (a held-cell
bit), ``dequeue`` (a refill record), the rx test clock mux (``scan_clk`` inverted) and
``vfifo_manager`` (a pool size bit), and the four in control logic are in ``enqueue``
(a tail compare), ``burst_parser`` (two) and ``elastic_buffer`` (``head_valid``).

The project's own rows in ``signoff/pending`` are not sign-off items and stay open:
the first control word after a core reset, the rate of one channel alone, and the
2 gcell edges over capacity at the end of global routing.

Run route-16d
-------------

The first whole run, on the layout of route-16d (commit 7822370), passed every check
that it finished except one gate-level bench run, and ran alongside other jobs for over
three and a half hours without finishing its clock and constraint checks, so it has no
verdict. Its one failing item was the core reset run on the routed netlist. The bench
pulled ``core_rst_n`` low at the instant of a rising ``core_clk`` edge (1190.440 ns),
so whether that edge took the new level was a simulation race, which the RTL and the
netlist settled differently. The bench now pulls the pin at a falling edge, and the
run of route-16e above passes gatesim with 22 of 22 runs.

.. code-block:: text

   FAIL  gatesim      21 of 22 items passed, 8621 s
           fail final/test=core_reset,seed=5: fails from seed1, seed2, seed3, ones:
           BENCH FAIL (1 errors), after: [1192.474 ns] ERROR core in reset but
           qm_valid 1 cal_xon ffff cal_slot 0

Release 1.1 (release-1.1)
-------------------------

``make release THREADS=8 JOBS=8`` from a fresh clone at commit 8d02077 with an empty build folder, made beside the
project's checkout so that the locked files lie beside it. It rebuilt route-17g (DEF sha256 a27fab7a..., GDS
c67fa247..., the same bytes as the flow's own build), ran the own checks and the hand-off views with the
top-level grid trial, then the whole sign-off at the release bars, in 69 minutes. Excerpt of its log:

::

   top trial: VDD, 810 of 810 M7 landing sites joined to M8 by 810 V7 vias
   top trial: VSS, 810 of 810 M7 landing sites joined to M8 by 810 V7 vias
   top trial: PASS
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 1578 s
   PASS  bench        18 of 18 items passed, 1654 s
   PASS  lvs          7 of 7 items passed, 1689 s
   PASS  crossings    12 of 12 items passed, 1934 s
   PASS  parasitics   3 of 3 items passed, 2010 s
   PASS  electrical   19 of 19 items passed, 2010 s
   PASS  slack        54 of 54 items passed, 2015 s
   PASS  corners      14 of 14 items passed, 2017 s
   PASS  rtl          7 of 7 items passed, 2025 s
   PASS  coverage     11 of 11 items passed, 2440 s
   PASS  power        7 of 7 items passed, 2730 s
   PASS  routing      5 of 5 items passed, 2765 s
   PASS  macros       15 of 15 items passed, 2963 s
   PASS  gatesim      22 of 22 items passed, 3002 s
   PASS  ir           2 of 2 items passed, 3039 s
   PASS  drc          3 of 3 items passed, 3106 s
   PASS  mutants      2 of 2 items passed, 3282 s
   PASS  exceptions   3 of 3 items passed, 3742 s
   PASS  constrained  26 of 26 items passed, 3743 s
   PASS  clocks       27 of 27 items passed, 3743 s
   PASS  sdc          36 of 36 items passed, 3744 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilkrx: 30 passed; not applicable: frozen, antenna, levels, faults

Figures of the run: setup +21.6 ps (SS, func_a and func_b), hold +17.0 ps (FF, every mode) and +35.4 ps (SS,
shift), shift setup +182.8 ps, drop 1.34% on VDD (9.36 mV at elastic-buffer macro 6) and 1.18% on VSS, power
202.5 mW, cell area 18,838 um2, wire 980,989 um. The record check compared 17 figures with ``runs/signoff.csv``
after the wire length was renewed from route-17g (*Runs*).

An earlier run of release 1.1 (release-1.1a)
--------------------------------------------

``make release THREADS=8 JOBS=8`` from a fresh clone at commit dff0bc2 with an empty build folder, beside a CI
trial of the same commit. It rebuilt route-17c (the same DEF and GDS bytes as the flow's own build), ran the own
checks and the hand-off views with the top-level grid trial, then the whole sign-off at the release bars, in 80
minutes. Excerpt of its log:

::

   N/A   lock         (no locked files beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 7 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 886 s
   PASS  lvs          7 of 7 items passed, 1076 s
   PASS  crossings    12 of 12 items passed, 1085 s
   PASS  coverage     11 of 11 items passed, 1370 s
   PASS  electrical   19 of 19 items passed, 1592 s
   PASS  parasitics   3 of 3 items passed, 1592 s
   PASS  slack        54 of 54 items passed, 1597 s
   PASS  corners      14 of 14 items passed, 1598 s
   PASS  rtl          7 of 7 items passed, 1947 s
   PASS  power        7 of 7 items passed, 2459 s
   PASS  bench        18 of 18 items passed, 2527 s
   PASS  ir           2 of 2 items passed, 2588 s
   PASS  routing      5 of 5 items passed, 2785 s
   PASS  macros       15 of 15 items passed, 2785 s
   PASS  gatesim      22 of 22 items passed, 2866 s
   PASS  drc          3 of 3 items passed, 3110 s
   PASS  mutants      2 of 2 items passed, 3325 s
   PASS  exceptions   3 of 3 items passed, 3960 s
   PASS  constrained  26 of 26 items passed, 3962 s
   PASS  clocks       27 of 27 items passed, 3962 s
   PASS  sdc          36 of 36 items passed, 3964 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilkrx: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   top trial: VDD, 810 of 810 M7 landing sites joined to M8 by 810 V7 vias
   top trial: VSS, 810 of 810 M7 landing sites joined to M8 by 810 V7 vias
   top trial: PASS

Run signoff-18a
---------------

The first whole sign-off of route-18a, the layout of the mended RTL, ran in the project's
checkout at commit ea31e64 after the flow had rebuilt route-18a in an empty build folder on a
new machine (setup +25.8 ps and hold +20.3 ps in every mode, the same figures as the run
record *Route-18 runs*). ``make final check-slack views insertion-doc-check scan-shift
netlist-checks handoff pins-doc-check unit-cells THREADS=8 JOBS=8`` ran the own checks and
the hand-off views, and then ``signoff run signoff/ilkrx.toml --record -j 8`` renewed
``runs/signoff.csv`` in 111 minutes:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 10 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 74 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  crossings    13 of 13 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 575 s
   PASS  lvs          7 of 7 items passed, 633 s
   PASS  coverage     11 of 11 items passed, 3857 s
   PASS  parasitics   3 of 3 items passed, 4062 s
   PASS  electrical   19 of 19 items passed, 4062 s
   PASS  slack        63 of 63 items passed, 4068 s
   PASS  corners      14 of 14 items passed, 4068 s
   PASS  bench        18 of 18 items passed, 4475 s
   PASS  rtl          7 of 7 items passed, 4516 s
   PASS  routing      5 of 5 items passed, 5264 s
   PASS  macros       15 of 15 items passed, 5343 s
   PASS  gatesim      22 of 22 items passed, 5395 s
   PASS  power        7 of 7 items passed, 5624 s
   PASS  drc          3 of 3 items passed, 5794 s
   PASS  ir           2 of 2 items passed, 5840 s
   PASS  mutants      2 of 2 items passed, 5964 s
   PASS  exceptions   3 of 3 items passed, 6641 s
   PASS  constrained  26 of 26 items passed, 6642 s
   PASS  clocks       27 of 27 items passed, 6642 s
   PASS  sdc          36 of 36 items passed, 6644 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilkrx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check does not compare in a run that writes the record. The figures that moved
from release-1.1:

=================================== ============ ============
Figure                              release-1.1  signoff-18a
=================================== ============ ============
Cells after synthesis               100,301      98,866
Setup slack, slow (func_a, func_b)  +21.6 ps     +28.6 ps
Setup slack, slow (shift)           +182.8 ps    +171.4 ps
Hold slack, fast / slow             +17.0 /      +18.8 /
                                    +35.4 ps     +45.4 ps
Backlog after a stall               1,325        1,317
Standard-cell area                  18,838 um2   18,783 um2
Wire length                         980,989 um   986,210 um
Drop, VDD / VSS                     1.34 /       1.33 /
                                    1.18%        1.17%
Power, bench workload               202.5 mW     201.7 mW
Mutants caught, all / control       29 of 30 /   30 of 30 /
                                    18 of 20     18 of 20
=================================== ============ ============

The two mutants that survive are in control logic (``enqueue`` ``look_tail`` and
``burst_parser`` ``walk_open``), the same two as in the CI runs of this RTL.

Release 1.2 (release-1.2)
-------------------------

``make release THREADS=8 JOBS=8`` from a fresh clone at commit a71ddb3 with an empty build folder, made beside the
project's checkout so that the locked files lie beside it. It rebuilt route-18a (DEF sha256 e8e6939d..., GDS
04ead5aa..., the same bytes as the flow's own build), ran the own checks and the hand-off views with the top-level
grid trial, then the whole sign-off at the release bars, in 121 minutes. Excerpt of its log:

::

   top trial: VDD, 810 of 810 M7 landing sites joined to M8 by 810 V7 vias
   top trial: VSS, 810 of 810 M7 landing sites joined to M8 by 810 V7 vias
   top trial: PASS
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  crossings    13 of 13 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 1352 s
   PASS  lvs          7 of 7 items passed, 1437 s
   PASS  bench        18 of 18 items passed, 3106 s
   PASS  coverage     11 of 11 items passed, 4447 s
   PASS  macros       15 of 15 items passed, 4604 s
   PASS  parasitics   3 of 3 items passed, 4893 s
   PASS  electrical   19 of 19 items passed, 4894 s
   PASS  slack        63 of 63 items passed, 4900 s
   PASS  corners      14 of 14 items passed, 4900 s
   PASS  gatesim      22 of 22 items passed, 4993 s
   PASS  routing      5 of 5 items passed, 5066 s
   PASS  power        7 of 7 items passed, 5112 s
   PASS  rtl          7 of 7 items passed, 5154 s
   PASS  drc          3 of 3 items passed, 5264 s
   PASS  ir           2 of 2 items passed, 5358 s
   PASS  mutants      2 of 2 items passed, 5465 s
   PASS  exceptions   3 of 3 items passed, 6638 s
   PASS  constrained  26 of 26 items passed, 6640 s
   PASS  clocks       27 of 27 items passed, 6640 s
   PASS  sdc          36 of 36 items passed, 6642 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilkrx: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release run with nothing left out. Every figure equals
signoff-18a's, the simulation time alone apart, so the record check compared 17
figures exactly:

::

   record  setup_slack_ns  0.028556, recorded as 0.028556 (within 0.0136)
   record  hold_slack_ns   0.018806, recorded as 0.018806 (within 0.0136)
   record  synth_cells     98866, recorded as 98866 (within 1.98e+03)
   record  bench_backlog_cells_per_kcycle  1317, recorded as 1317 (within 26.3)

The run's bench, coverage and mutant checks include the admission bench's third
tail-bank part, which signoff-18a did not have; coverage and the mutant counts came out
the same.
