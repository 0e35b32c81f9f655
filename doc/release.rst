Releases
========

Every release is named by its commit. A fresh clone holds no tags, so nothing depends
on one. To rebuild a release, check out its commit and run the release target with an
empty build folder:

::

   git checkout <commit>
   make release THREADS=8 JOBS=8

The layout repeats exactly at 8 threads. The GDS is written with fixed time stamps
from release 1.1 on, so a rebuild of 1.1 gives the same GDS bytes. Release 1.0 wrote
its write time into the GDS, so only its DEF and views repeat.

Release 1.2
-----------

Release 1.2 is the routed layout of run route-18a at ``NUM_CHAN`` = 16, with the hand-off
views built from it. Its RTL stores every admitted cell wherever the free cells lie,
checks a configuration for both modes with an ``RTT_WINDOW`` of 0 taken as the longest
round trip, holds the store's input around an apply, starts link reads oldest first,
and clears the rx clock interlock in a reset of all three domains. The outline,
floorplan, grid and flow settings are release 1.1's.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the layout's inputs
     - 219aac6 (RTL, constraints, flow scripts and settings)
   * - Commit of the release run
     - a71ddb3 (later commits change only documents)
   * - Release run
     - release-1.2: ``make release THREADS=8 JOBS=8`` from a fresh clone at a71ddb3,
       ``build/`` empty (record in *Whole sign-off*)
   * - Verdict of ``signoff run signoff/ilkrx.toml --release``
     - SIGNOFF PASS, 30 checks passed (lock, rebuilt, goals and record included), 4 not
       applicable (frozen, antenna, levels and faults)
   * - Routed DEF
     - sha256 e8e6939db4ce4519..., equal to the flow's own build of route-18a
   * - GDS
     - ``build/ilkrx/final/ilkrx.gds``, sha256 04ead5aabfa11320..., equal to the flow's own build of route-18a

The abstract and the timing models are committed under ``views/``. The release run
rebuilt each one from the routed database and compared it with the committed file
(check ``rebuilt``). The other views are rebuilt by ``make handoff`` into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256 (first 16 digits)
   * - Abstract
     - ``views/ilkrx.lef``
     - d057e8c74f025088
   * - Timing model, func_a, slow
     - ``views/ilkrx_func_a_slow.lib``
     - e75d974096c8eea5
   * - Timing model, func_a, fast
     - ``views/ilkrx_func_a_fast.lib``
     - 9d4952f2ba2fbce2
   * - Timing model, func_b, slow
     - ``views/ilkrx_func_b_slow.lib``
     - 197ac968546436f5
   * - Timing model, func_b, fast
     - ``views/ilkrx_func_b_fast.lib``
     - 51ea199470dd338d
   * - Timing model, shift, slow
     - ``views/ilkrx_shift_slow.lib``
     - 5d1254e114187f14
   * - Timing model, shift, fast
     - ``views/ilkrx_shift_fast.lib``
     - e69609c82c7f1697
   * - Pin order
     - *Pin order* (``doc/pins.rst``)
     - checked against the routed DEF by ``make pins-doc-check``
   * - Clock insertion
     - *Clock insertion* (``doc/insertion.rst``)
     - checked against the routed database by ``make insertion-doc-check``

The pin order is release 1.1's. Clock insertion moved with the new layout (core tree
366.2 ps at the slow corner, rx_clk_a 288.3 ps), so a top balanced to release 1.1's
views must be balanced again.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

``signoff/pending`` keeps two rows of the project's own, ``single_channel_rate`` and
``ir_drop_share``, as at release 1.1. Neither row names a check of the sign-off command.
Global routing of route-18a has no edge over the router's reserve. The other known
weaknesses are listed in *Integration notes*, section *Known weaknesses*.

Release 1.1
-----------

Release 1.1 is the routed layout of run route-17g at ``NUM_CHAN`` = 16, with the hand-off
views built from it. It changes the supply pins to M7 shapes at the chip grid's landing
sites, adds the M7 grid, places each rx word level with its elastic-buffer macro,
spreads the link memory column over the core's full height, and keeps every sizing step
to the flow's don't-use list. The RTL and the outline are release 1.0's.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the layout's inputs
     - 2db4706 (RTL, constraints, flow scripts and settings); route-17g was made at
       a6e41ed, and 2db4706 only gathers the ECO stages' shared steps into procedures,
       with a byte-equal layout
   * - Commit of the release run
     - 8d02077
   * - Release run
     - release-1.1: ``make release THREADS=8 JOBS=8`` from a fresh clone at 8d02077,
       ``build/`` empty (record in *Whole sign-off*)
   * - Verdict of ``signoff run signoff/ilkrx.toml --release``
     - SIGNOFF PASS, 30 checks passed (lock, rebuilt, goals and record included), 4 not
       applicable (frozen, antenna, levels and faults)
   * - Routed DEF
     - sha256 a27fab7abd378a43..., equal to the flow's own build of route-17g
   * - GDS
     - ``build/ilkrx/final/ilkrx.gds``, sha256 c67fa247b9cb4ce9..., equal to the flow's own build of route-17g

The abstract and the timing models are committed under ``views/``. The release run
rebuilt each one from the routed database and compared it with the committed file
(check ``rebuilt``). The other views are rebuilt by ``make handoff`` into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256 (first 16 digits)
   * - Abstract
     - ``views/ilkrx.lef``
     - 6607098f89be06fd
   * - Timing model, func_a, slow
     - ``views/ilkrx_func_a_slow.lib``
     - 487f28d0b4fd7819
   * - Timing model, func_a, fast
     - ``views/ilkrx_func_a_fast.lib``
     - 71a8b4d31ded92bd
   * - Timing model, func_b, slow
     - ``views/ilkrx_func_b_slow.lib``
     - f1c66ff32758e735
   * - Timing model, func_b, fast
     - ``views/ilkrx_func_b_fast.lib``
     - 301337e07a9fd8f2
   * - Timing model, shift, slow
     - ``views/ilkrx_shift_slow.lib``
     - ebe00afb74900b42
   * - Timing model, shift, fast
     - ``views/ilkrx_shift_fast.lib``
     - 6692089345bf78dc
   * - Pin order
     - *Pin order* (``doc/pins.rst``)
     - checked against the routed DEF by ``make pins-doc-check``
   * - Clock insertion
     - *Clock insertion* (``doc/insertion.rst``)
     - checked against the routed database by ``make insertion-doc-check``

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

``signoff/pending`` keeps two rows of the project's own. ``single_channel_rate``: one
channel alone with a backlog drains at 185 cells per 1,000 core cycles, against about
1,044 for the mode A line rate. ``ir_drop_share``: the sign-off command refuses a
tightened drop limit in the project's configuration, so the block's 1.5% share stands as
a goal. Neither row names a check of the sign-off command. Global routing of route-17g
ends with one gcell edge one track over the router's reserve, with free tracks left,
and the detailed router finishes clean. The other known weaknesses are listed in
*Integration notes*, section *Known weaknesses*.

An earlier run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run release-1.1a, ``make release`` from a fresh clone at dff0bc2, signed off the layout
of route-17c (inputs at c729d4b) with SIGNOFF PASS, 29 checks passed and 5 not
applicable (DEF sha256 e542eda3f43e3a79..., GDS 806ac0327c4fc057...). That layout
crowded global routing at the link memories (8 edges over the reserve) and held 23,312
cells of the sizes that the don't-use list bars, so release 1.1 was made again on
route-17g. Its views are in the history at dff0bc2; nothing should use them.

Release 1.0
-----------

Release 1.0 is the routed layout of run route-16i. Its layout's inputs are those of
commit 90b438a, and its release run (release-1.0) was ``make release`` at commit
1b9a54a, which ended with SIGNOFF PASS, 30 checks passed and 4 not applicable. To
rebuild it, check out 1b9a54a (or bcdf4d4, which adds only documents) and run ``make
release``. A rebuild from bcdf4d4 gave the same DEF (sha256 4698645d...) and the same
views. Its GDS differs in its time stamps only.

Its supply pins are the M6 straps under the block's own M7 wiring, which a chip grid
cannot reach through its abstract, and its rx words enter in beat order. Release 1.1
replaces it for integration.

Views of release 1.0
~~~~~~~~~~~~~~~~~~~~

The views below belong to release 1.0, at its commit. The abstract and the timing models are
committed under ``views/``, and the release run rebuilt each one from the routed
database and found it equal to the committed file (check ``rebuilt``, 7 of 7). The
other views are rebuilt by ``make handoff`` into ``build/handoff/`` and are not
committed. *Integration notes* says how to use each.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256 (first 16 digits)
   * - Abstract
     - ``views/ilkrx.lef``
     - 9e138f629697ff0c
   * - Timing model, func_a, slow
     - ``views/ilkrx_func_a_slow.lib``
     - 74ff7803adea6f67
   * - Timing model, func_a, fast
     - ``views/ilkrx_func_a_fast.lib``
     - 0b929c74c927463e
   * - Timing model, func_b, slow
     - ``views/ilkrx_func_b_slow.lib``
     - d4134cca3d4b28b4
   * - Timing model, func_b, fast
     - ``views/ilkrx_func_b_fast.lib``
     - 06d8cbf4d789293f
   * - Timing model, shift, slow
     - ``views/ilkrx_shift_slow.lib``
     - d7934de45367b626
   * - Timing model, shift, fast
     - ``views/ilkrx_shift_fast.lib``
     - ef981053f9af3493
   * - GDS, routed netlists, SPEF, constraints, routed database and DEF
     - ``build/handoff/`` (``make handoff``)
     - rebuilt, not committed
   * - Pin order
     - *Pin order* (``doc/pins.rst``)
     - checked against the routed DEF by ``make pins-doc-check``
   * - Clock insertion
     - *Clock insertion* (``doc/insertion.rst``)
     - checked against the routed database by ``make insertion-doc-check``

