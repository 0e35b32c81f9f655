Release 1.0
===========

Release 1.0 of Fafnir-ILKRX is the routed layout of run route-16i at ``NUM_CHAN`` =
16, with the hand-off views built from it. It is tagged ``v1.0``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Tag
     - ``v1.0``
   * - Commit of the layout's inputs
     - 90b438a (RTL, constraints, flow scripts and settings). The routed DEF is the
       same as at 331ae7b, sha256 4698645d...
   * - Commit of the release run
     - 1b9a54a
   * - Release run
     - release-1.0: ``make release THREADS=8 JOBS=8`` from a fresh clone at 1b9a54a,
       ``build/`` linked to an empty folder (record in *Whole sign-off*)
   * - Verdict of ``signoff run signoff/ilkrx.toml --release``
     - SIGNOFF PASS, 30 checks passed (rebuilt, goals and record included), 4 not
       applicable, nothing refused
   * - Verdict of the whole sign-off at the same layout
     - SIGNOFF PASS (run signoff-16i-clean, commit ef53012)
   * - GDS
     - ``build/handoff/gds/ilkrx.gds``, sha256 040287880900ed9e... in release-1.0

Between 1b9a54a and the tag only documents, run records and the pin order script
changed. The script now takes the edge of each port group from the floorplan check,
and its page is unchanged.

Views
-----

The views below belong to the release. The abstract and the timing models are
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

Open at this release
--------------------

The release bars refused nothing. ``signoff/pending`` keeps one row of the project's
own, ``single_channel_rate``: one channel alone with a backlog drains at 185 cells per
1,000 core cycles, against about 1,044 for the mode A line rate, because each two-cell
transfer waits for up to two dependent link reads. The row names no check of the
sign-off command, so the release run neither judged nor refused it, and it stays open.

The known weaknesses of this release are listed in *Integration notes*, section *Known
weaknesses*. The two that matter most for integration are the supply pins, which lie
under the block's own M7 wiring and cannot be reached through the abstract, and the rx
words, of which only word 0 enters level with its elastic-buffer macro.
