Whole sign-off of run route-16d
===============================

``make signoff`` (``signoff run signoff/ilkrx.toml -j 4``) ran on the routed layout of
run route-16d (commit 7822370, RTL of commit b548b95), in all three modes at the slow
and fast corners and at the typical corner for power, alongside other jobs on the
machine. The excerpts below are the check lines of its log as they were printed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 124 s
   PASS  size         2 of 2 items passed, 125 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  structure    7 of 7 items passed, 156 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 1705 s
   PASS  equiv        6 of 6 items passed, 3291 s
   PASS  crossings    12 of 12 items passed, 5590 s
   PASS  bench        18 of 18 items passed, 7241 s
   PASS  power        7 of 7 items passed, 7463 s
   PASS  coverage     11 of 11 items passed, 7629 s
   PASS  macros       15 of 15 items passed, 7843 s
   PASS  ir           2 of 2 items passed, 8012 s
   PASS  electrical   19 of 19 items passed, 8034 s
   PASS  parasitics   3 of 3 items passed, 8039 s
   PASS  slack        54 of 54 items passed, 8051 s
   PASS  corners      14 of 14 items passed, 8058 s
   PASS  routing      5 of 5 items passed, 8179 s
   PASS  rtl          7 of 7 items passed, 8285 s
   FAIL  gatesim      21 of 22 items passed, 8621 s
           fail final/test=core_reset,seed=5: fails from seed1, seed2, seed3, ones:
           BENCH FAIL (1 errors), after: [1192.474 ns] ERROR core in reset but
           qm_valid 1 cal_xon ffff cal_slot 0
   N/A   frozen, rebuilt, antenna

The static IR drop is 0.97% of the supply on VDD, fed over its 37 pin shapes on the M6
straps, against the limit of 3%. The worst slack of each mode and corner, taken from
the run's timing tables, is:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
   * - func_a, func_b
     - +32.9 (``u_burst_parser.chan_err[7]``)
     - +39.8
     - +194.7
     - +17.8
   * - shift
     - +202.5
     - +39.8
     - +361.9
     - +4.2 (``u_capture.capture_data[193]``)

The one failing item is the core reset run of the bench on the routed netlist, from
every start state. Three core clock edges into a reset, ``qm_valid`` and the calendar
still showed their values from before it. The same run passed on the RTL and on the
synthesized netlist, and the routed netlist is proved equal to the RTL (``equiv`` and
``rtl`` above, and ``make equiv``). The run failed the same way in the four-state
simulator on the routed netlist of route-16e. The cause is in the bench: it pulled
``core_rst_n`` low at the very instant of a rising ``core_clk`` edge (1190.440 ns), so
whether that edge took the new level was a simulation race, which the RTL and the
netlist, whose clock passes through the tree's buffers, settled differently. The check
three edges into the reset had no edge to spare for it. The bench now pulls the pin at
a falling edge. With that change the run passes on the RTL and on the routed netlist of
route-16e in the four-state simulator; the sign-off command's gatesim check has not been
run again, so the item stays in ``signoff/pending`` until it has.

Later in the same run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11203 s
   FAIL  mutants      2 of 3 items passed, 12028 s
           fail pending/all: nothing fails under the pending row ilkrx:mutants:all:
           remove the row

The mutant bars themselves passed (the run had read the pending list before that row
was removed). The clock, constraint and exception checks of the shift mode, and with
them the checks clocks, sdc, constrained, exceptions, goals and record, had not
finished when the session's work ended, about three and a half hours into the run, so
this run has no verdict. The early sign-off of route-16e's placed layout passed sdc,
constrained and exceptions in all three modes (``make signoff-early``).
