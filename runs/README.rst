Runs
====

One line for each run that decided something. Layout timing is at the slow
corner (SS, 0.63 V, 100 C) or the fast corner (FF) with 5% derates and the
specification's uncertainty. The sign-off runs are ``signoff run`` on the
committed configuration; a whole run has no ``--only``. ``signoff.csv`` holds
the figures of the last whole run of each level that was made with
``--record`` (written by the command).

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - worst setup, SS (ps)
     - worst hold, FF (ps)
     - router DRC
     - cells
     - utilization
   * - P1
     - 8f0c96d
     - ``dlc_channel``
     - placement
     - +22.0, ideal clocks
     - not judged
     - n/a
     - 69,106
     - 60.3%
   * - P1
     - 8f0c96d
     - ``dlc_top``
     - placement
     - +25.3, ideal clocks
     - not judged
     - n/a
     - 73,731
     - 13.8%
   * - L1
     - 9517fff
     - ``dlc_channel``
     - GDS
     - +3.3
     - +4.9
     - 0
     - 77,307
     - 64.9%
   * - L1
     - 9517fff
     - ``dlc_top``
     - GDS
     - +9.7
     - +5.8
     - 0
     - 91,757
     - 17.8%
   * - L2
     - 1e89403
     - ``dlc_channel``
     - GDS
     - +13.5
     - +5.4
     - 0
     - 76,364
     - 64.3%
   * - L2
     - 1e89403
     - ``dlc_top``
     - GDS
     - +17.6
     - +2.5
     - 0
     - 89,339
     - 17.6%
   * - T3
     - 9187eb4
     - ``dlc_top``, on L2's partition
     - GDS
     - +11.0
     - +4.6
     - 0
     - 89,818
     - 17.6%

L1 and L2 were made with ``make layout-top-final LAYOUT_THREADS=8`` (L2 with
six threads) and timed by ``make route-check``; cells are without fill and
taps. L2 differs from L1 by the constraints' bound on the first stages' D pins,
the checks' reset guard in the RTL (read by no logic) and the top's grid,
whose M7 straps are now its supply pins. T3 (``LAYOUT_THREADS=4``) differs
from L2 at the top by its eleven own scan chains and the removed last row.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - level, layout
     - checks
     - verdict
     - open after the run
   * - R1
     - ``dlc_channel``, first routed layout (not committed)
     - whole
     - SIGNOFF FAIL
     - transmit hold at FF, gatesim from random starts, crossings not listed
   * - R2
     - ``dlc_channel``, L1
     - whole, ``--record``
     - SIGNOFF FAIL
     - the scan port into a first stage, exceptions (an edit during the run)
   * - R3
     - ``dlc_channel``, L2
     - whole, ``--record``
     - SIGNOFF FAIL, only on four rows still in ``signoff/pending``
     - nothing; every check passed
   * - R4
     - ``dlc_channel``, L2
     - whole, ``--record``, with those rows gone (commit feb3a6a)
     - SIGNOFF PASS
     - nothing
   * - T1
     - ``dlc_top``, L1
     - whole, ``--record``
     - SIGNOFF FAIL
     - structure, gatesim, static drop, timing audit time-out
   * - T2a, T2b
     - ``dlc_top``, L2
     - ``ir,structure,crossings`` and ``slack,electrical,parasitics,gatesim,power``
     - SIGNOFF FAIL, only on rows still listed, but for the drop on VSS
     - static drop on VSS 3.10%
   * - T3a, T3b
     - ``dlc_top``, T3
     - ``ir`` and ``slack,electrical`` (and single checks, see the record)
     - T3a: SIGNOFF FAIL, only on its pending row (now gone); T3b: every item passed
     - no whole run on T3

Measurements and function
-------------------------

* M1: ``make measure`` on L1 (flat timing failed only on the scan port into
  a first stage, since fixed); M2: on L2, every figure within its limit.
  The figures are in ``doc/measurements.rst`` and the README.
* V1: ``signoff run --only coverage`` and ``--only mutants`` at the top on
  commit 5108e81 (``doc/verification.rst``).
* C2: the clean-clone CI run at 71f059a (placement only). C3: a clean clone
  at 7db325d ran ``.ci/run`` through the whole flow of both levels in 38
  minutes and stopped at the route check's bad-input case, whose failure
  line went to standard error (fixed in 1e89403); the rest of ``make ci``
  then ran in the same clone with the fix.

Records
-------

* ``p1_placement.rst``: the first placement of both levels at full size.
* ``l1_layout.rst``: the first pass to GDS, clock trees, repair and routing.
* ``r1_r2_channel_signoff.rst``: the first two whole runs of the partition.
* ``t1_top_signoff.rst``: the first whole run of the top.
* ``r3_t2_signoff.rst``: the runs on layout L2, with the partition's
  SIGNOFF PASS in R4.
* ``t3_top_scan_ir.rst``: the top with its own chains cut to the
  partition's longest and without its last row, and its drop.

Pictures: ``dlc_channel_place.png``, ``dlc_top_place.png`` and the small
``dlc_top_place_small.png`` are from run P1 (``make layout-pictures``);
``dlc_channel_final.png`` and ``dlc_top_final_small.png`` are from L2
(``make layout-pictures-final``), scaled down for the repository.
