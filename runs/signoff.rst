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
still show their values from before it. The same run passes on the RTL and on the
synthesized netlist, and the routed netlist is proved equal to the RTL (``equiv`` and
``rtl`` above, and ``make equiv``), so the cause is looked for in the zero-delay
simulation of the clock tree and clock gates rather than in the logic, and it has not
been found yet. The run fails the same way in the four-state simulator on the routed
netlist of route-16e (``+test=core_reset +seed=5``, cells without delays), so it is
not particular to the sign-off command's simulator. The bench checks the outputs three core edges into the reset, the two synchronizer
edges of the specification and one register, which leaves no edge to spare. The item is listed in ``signoff/pending``.

The DRC, clock, constraint, exception and mutant checks and the goals had not finished
when this record was written.
