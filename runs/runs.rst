Runs
====

One row per run that reached a stage. Figures come from the flow's reports in the run's
build folder at the commit named. Slack is at the slow corner with 5% OCV and the
specification's uncertainty. For placed runs it is taken with ideal clocks, so hold is
not judged there. For routed runs (``route-*``) the core WNS is given at placement and on
the extracted layout (the worst of the three modes), TNS on the extracted layout, and
hold is the worst of every mode at the fast corner. Area is the standard-cell area
after the stage; the macros add 14,683 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - NUM_CHAN
     - Stage reached
     - Core WNS (ps)
     - Core TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - place-64
     - before 95b4082 (uncommitted RTL)
     - 64
     - placement
     - -1569.0
     - -7,765,525
     - not judged
     - not routed
     - not routed
     - 19,016
     - 124,752
   * - place-16a
     - a0b3f6d
     - 16
     - placement
     - -166.7
     - -78,041
     - not judged
     - not routed
     - not routed
     - 14,618
     - 88,012

   * - place-16b
     - a02526f
     - 16
     - placement
     - -59.1
     - -1,376
     - not judged
     - not routed
     - not routed
     - 15,677
     - 96,204

   * - place-16c
     - 3c3eb64
     - 16
     - placement
     - -165.1
     - -13,827
     - not judged
     - not routed
     - not routed
     - 15,766
     - 97,906

   * - route-16a
     - 187d7a6
     - 16
     - GDS
     - -128.7 placed, +21.5 routed
     - 0 routed
     - +7.2 (shift, fast)
     - none
     - 0
     - see record
     - 96,653
   * - route-16c
     - b548b95
     - 16
     - GDS
     - -155.1 placed, +6.6 routed
     - 0 routed
     - -8.0 (shift, fast)
     - none
     - 0
     - see record
     - 98,177
   * - route-16d
     - 7822370
     - 16
     - GDS, whole sign-off
     - 0.0 placed, +27.1 routed
     - 0
     - +7.1 (shift, fast)
     - none
     - 0
     - see record
     - 98,177
   * - route-16e
     - 720f28f
     - 16
     - GDS, whole sign-off (PASS at dba0125)
     - 0.0 placed, +21.0 routed
     - 0
     - +13.5 (shift, fast)
     - 2 gcell edges
     - 0
     - 17,476 routed
     - 98,177
   * - route-16f
     - f52b054 (taken back)
     - 16
     - GDS
     - 0.0 placed, +18.5 routed
     - 0
     - +17.2 (shift, fast)
     - none
     - 0
     - see record
     - 98,177
   * - route-16h
     - 41ef161
     - 16
     - GDS, whole sign-off stopped after an electrical miss
     - 0.0 placed, +12.6 routed
     - 0
     - +20.3 (every mode, fast)
     - none
     - 0
     - 18,500 routed
     - 100,318
   * - route-16i
     - 331ae7b
     - 16
     - GDS, whole sign-off (PASS at dd2cb9f)
     - 0.0 placed, +12.6 routed
     - 0
     - +20.3 (every mode, fast)
     - none
     - 0
     - 18,501 routed
     - 100,318
   * - route-16i, clean build
     - ef53012
     - 16
     - GDS from an empty build folder (same DEF), ``make signoff`` (PASS, run signoff-16i-clean)
     - 0.0 placed, +12.6 routed
     - 0
     - +20.3 (every mode, fast)
     - none
     - 0
     - 18,501 routed
     - 100,318
   * - route-16i, release
     - 1b9a54a
     - 16
     - GDS from an empty build folder (same DEF), hand-off views, ``make release`` (PASS at the release bars, run release-1.0)
     - 0.0 placed, +12.6 routed
     - 0
     - +20.3 (every mode, fast)
     - none
     - 0
     - 18,501 routed
     - 100,318
   * - route-17a
     - 51e432e
     - 16
     - GDS, sign-off of the layout checks (drop 2.33% on VDD, over the 1.5% share)
     - 0.0 placed, +7.5 routed
     - 0
     - +20.3 (every mode, fast)
     - 9 edges
     - 0
     - routed
     - 100,318
   * - route-17b
     - c9f83d5
     - 16
     - GDS, sign-off of the layout checks (stopped on a port without buffer)
     - 0.0 placed, +19.3 routed
     - 0
     - +20.3 (every mode, fast)
     - 9 edges
     - 0
     - routed
     - 100,318
   * - route-17c
     - c729d4b
     - 16
     - GDS, sign-off of the layout checks, then ``make release`` at dff0bc2 (run release-1.1a, PASS; superseded by route-17e)
     - 0.0 placed, +6.4 routed
     - 0
     - +20.4 (every mode, fast)
     - 8 edges
     - 0
     - 18,550 routed
     - 100,318
   * - route-17d
     - 2720fbb
     - 16
     - GDS (trial: the don't-use list in every session)
     - 0.0 placed, +5.7 routed
     - 0
     - +20.1 (every mode, fast)
     - 19 edges
     - 0
     - routed
     - 100,318
   * - route-17e
     - dd48ca7
     - 16
     - GDS, sign-off of the layout checks (stopped on a port without buffer)
     - 0.0 placed, +21.4 routed
     - 0
     - +20.4 (every mode, fast)
     - none (1 edge after the global route stage's repair)
     - 0
     - 18,797 routed
     - 100,318
   * - route-17f
     - dd48ca7 and a wider link halo (taken back)
     - 16
     - global route
     - 0.0 placed
     - not routed
     - not judged
     - 6 edges
     - not routed
     - placed
     - 100,318
   * - route-17g
     - a6e41ed
     - 16
     - GDS, sign-off of the layout checks, then ``make release`` (run release-1.1)
     - 0.0 placed, +14.9 routed
     - 0
     - +20.2 (every mode, fast)
     - 1 edge, one track over the reserve
     - 0
     - 18,838 routed
     - 100,318
   * - route-18a
     - 219aac6
     - 16
     - GDS, views, pin order and clock insertion, whole sign-off (signoff-18a, PASS), then ``make release`` at a71ddb3 (run release-1.2, PASS)
     - +25.8 routed
     - 0
     - +20.3 (every mode, fast)
     - none
     - 0
     - 18,783 routed
     - 98,883

Records
-------

* *First synthesis and the channel count* (``first_synthesis.rst``) sets ``NUM_CHAN``.
* *Placement at 16 channels* (``place_16a.rst``) lists the paths that the RTL must fix.
* *Parser and cell store timing* (``place_16b.rst``) records the first round of RTL
  fixes.
* *Held cells and the free list* (``place_16c.rst``) records the admission fix and
  the slack it cost.
* *Clock trees, routing and repair at placement* (``route_16.rst``) records the first
  routed runs, why placement now repairs setup, and why the SRAM clock buffers are
  sized, shift-mode hold is repaired again after routing (route-16h), and the scan
  enable tree is repaired for slew (route-16i).
* *Route-17 runs* (``route_17.rst``) records the rx pin order comparison, the M7 grid
  that release 1.1 needed for the drop share, the port buffer kept through the
  repair after the tree, the don't-use list loaded in every session, and the link
  memory column that ended global routing with no overflow.
* *Route-18 runs* (``route_18.rst``) records the layout of the RTL that stores every
  admitted cell, checks configurations for both modes, holds the input around an apply,
  orders link reads by age and clears the rx clock interlock in a full reset.
* *Area growth from synthesis to routing* (``area_growth.rst``) splits route-17c's
  cell area by class.
* *Whole sign-off* (``signoff.rst``) gives the excerpts of the whole sign-off runs:
  SIGNOFF PASS at the release bars on route-18a (release-1.2) and on route-17g
  (release-1.1, and release-1.1a on route-17c), SIGNOFF PASS on route-18a with the
  record renewed (signoff-18a), SIGNOFF PASS at the release bars on route-16i from a clean build by ``make release``
  (release-1.0), SIGNOFF PASS by ``make signoff`` (signoff-16i-clean),
  on route-16i (signoff-16i) and on route-16e, the run on route-16h stopped after its
  electrical miss, and the first run on route-16d, which had no verdict.
* ``signoff.csv`` holds the figures that the sign-off command compares in its record
  check. It is written by ``signoff run signoff/ilkrx.toml --record``, and its rows come
  from the whole run signoff-18a on route-18a at commit ea31e64.
