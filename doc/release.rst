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

Release 1.1
-----------

Release 1.1 is the routed layout of run route-17c at ``NUM_CHAN`` = 16, with the hand-off
views built from it. It changes the supply pins to M7 shapes at the chip grid's landing
sites, adds the M7 grid, and places each rx word level with its elastic-buffer macro.
The RTL is release 1.0's.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the layout's inputs
     - c729d4b (RTL, constraints, flow scripts and settings)
   * - Commit of the release run
     - dff0bc2
   * - Release run
     - release-1.1: ``make release THREADS=8 JOBS=8`` from a fresh clone at dff0bc2,
       ``build/`` empty (record in *Whole sign-off*)
   * - Verdict of ``signoff run signoff/ilkrx.toml --release``
     - SIGNOFF PASS, 29 checks passed (rebuilt, goals and record included), 5 not
       applicable (lock, since no locked files lie beside the clone, frozen, antenna,
       levels and faults)
   * - Routed DEF
     - sha256 e542eda3f43e3a79..., equal to the flow's own build of route-17c
   * - GDS
     - ``build/ilkrx/final/ilkrx.gds``, sha256 806ac0327c4fc057..., equal to the flow's own build of route-17c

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
     - 9ebf7da2ff54729c
   * - Timing model, func_a, slow
     - ``views/ilkrx_func_a_slow.lib``
     - 5c8c95c50302e7b9
   * - Timing model, func_a, fast
     - ``views/ilkrx_func_a_fast.lib``
     - ccab5cf4b2b2831c
   * - Timing model, func_b, slow
     - ``views/ilkrx_func_b_slow.lib``
     - a0938bb0d2f21952
   * - Timing model, func_b, fast
     - ``views/ilkrx_func_b_fast.lib``
     - 56795f85e8d2c387
   * - Timing model, shift, slow
     - ``views/ilkrx_shift_slow.lib``
     - 3261d4e811dd2e32
   * - Timing model, shift, fast
     - ``views/ilkrx_shift_fast.lib``
     - 81883a18c5eb65f8
   * - Pin order
     - *Pin order* (``doc/pins.rst``)
     - checked against the routed DEF by ``make pins-doc-check``
   * - Clock insertion
     - *Clock insertion* (``doc/insertion.rst``)
     - checked against the routed database by ``make insertion-doc-check``

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

``signoff/pending`` keeps one row of the project's own, ``single_channel_rate``: one
channel alone with a backlog drains at 185 cells per 1,000 core cycles, against about
1,044 for the mode A line rate. The row names no check of the sign-off command. Global
routing of route-17c ends with 8 gcell edges at or over capacity on M2 and M4 between
the link memories, which the detailed router resolves. The other known weaknesses are
listed in *Integration notes*, section *Known weaknesses*.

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

