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
     - total negative setup slack, SS (ps)
     - worst hold, FF (ps)
     - global-route overflow
     - router DRC
     - cells
     - cell area (um2)
     - utilization
   * - P1
     - 8f0c96d
     - ``dlc_channel``
     - placement
     - +22.0, ideal clocks
     - 0, ideal clocks
     - not judged
     - 20 gcell edges by 20 tracks
     - n/a
     - 69,106
     - 11,345
     - 60.3%
   * - P1
     - 8f0c96d
     - ``dlc_top``
     - placement
     - +25.3, ideal clocks
     - 0, ideal clocks
     - not judged
     - 0
     - n/a
     - 73,731
     - not recorded
     - 13.8%
   * - L1
     - 9517fff
     - ``dlc_channel``
     - GDS
     - +3.3
     - 0
     - +4.9
     - 158 gcell edges, tracks not recorded
     - 0
     - 77,307
     - 12,214
     - 64.9%
   * - L1
     - 9517fff
     - ``dlc_top``
     - GDS
     - +9.7
     - 0
     - +5.8
     - 1 gcell edge, tracks not recorded
     - 0
     - 91,757
     - 16,258
     - 17.8%
   * - L2
     - 1e89403
     - ``dlc_channel``
     - GDS
     - +13.5
     - 0
     - +5.4
     - 168 gcell edges by 174 tracks
     - 0
     - 76,364
     - 12,092
     - 64.3%
   * - L2
     - 1e89403
     - ``dlc_top``
     - GDS
     - +17.6
     - 0
     - +2.5
     - 1 gcell edge by 1 track
     - 0
     - 89,339
     - 16,060
     - 17.6%
   * - L3
     - 05f48f6
     - ``dlc_channel``
     - GDS
     - +11.1
     - 0
     - +2.7
     - 202 gcell edges by 206 tracks, all with free tracks
     - 0
     - 74,045
     - 11,928
     - 67.3%
   * - T3
     - 9187eb4
     - ``dlc_top``, on L2's partition
     - GDS
     - +11.0
     - 0
     - +4.6
     - not recorded
     - 0
     - 89,818
     - not recorded
     - 17.6%
   * - L3
     - 3954f9a
     - ``dlc_top``
     - GDS
     - +17.0
     - 0
     - +4.4
     - 1 gcell edge by 1 track, with free tracks
     - 0
     - 90,218
     - 16,067
     - 18.3%
   * - L4
     - 3c2ca81
     - ``dlc_top``
     - GDS
     - +18.8
     - 0
     - +5.7
     - 1 gcell edge by 1 track, with free tracks
     - 0
     - 90,283
     - 16,061
     - 18.3%

The total negative slack is zero wherever the worst slack is positive.
Global-route overflow counts the gcell edges over their adjusted capacity
and the tracks by which they are over. The logs of P1 and L2 and the record
of L1's partition report free tracks on every such edge. P1's figures come from the trial global route of the placement
report, L1's from its run record and L2's from the global-route stage after
its repairs. Cell area is that of the standard cells and taps, without fill
and macros. P1's partition figure is from its detailed placement log, L1's
from measurement M1 and L2's from M2. At the top, P1's utilization is over
the core less the macros, while M1 and M2 also leave out the macros' halos
(91,238 um2 free), so P1's figure is not comparable with the later ones.

L1 and L2 were made with ``make layout-top-final LAYOUT_THREADS=8`` (L2 with
six threads) and timed by ``make route-check``; cells are without fill and
taps. L2 differs from L1 by the constraints' bound on the first stages' D pins,
the checks' reset guard in the RTL (read by no logic) and the top's grid,
whose M7 straps are now its supply pins. L3 is the partition alone, made with ``make
layout-channel-final LAYOUT_THREADS=4``, with its scan chains ordered by leaf
net after the tree and its outline at 68% of the routed cells (188.352 x
95.58 um). T3 (``LAYOUT_THREADS=4``) differs from L2 at the top by its
eleven own scan chains and the removed last row. L3's top is T3's flow on
L3's partition (``make synth-top layout-top-final LAYOUT_THREADS=4`` at
3954f9a), 803.52 x 240.84 um; its cell area and utilization are from
measurement M3. L4 is L3 with the top's first row removed as well
(``make layout-top-final LAYOUT_THREADS=4`` at 3c2ca81, 10.4 minutes); the
partition is L3's. Its cell area and utilization are from M4. The
``make signoff`` runs S1 (commit 5787bb3) and S2 (faad4a4) rebuilt both
layouts from clean clones with the flow's thread counts fixed: S1's final
netlists equalled L3's and L4's byte for byte, and S2's cell counts, cell
areas, timing and drop equal S1's.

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
   * - A1
     - ``dlc_top``, L2
     - ``sdc,exceptions,constrained,clocks`` at ``-j 2``, to time the audit
     - stopped once the func mode's audit had ended (see the record)
     - the audit's time per port
   * - R5
     - ``dlc_channel``, L3
     - whole, ``--record`` (commit 6f86a55)
     - SIGNOFF PASS
     - nothing; one mutant survivor noted (``doc/verification.rst``)
   * - T4
     - ``dlc_top``, L3
     - whole, ``--record`` (commit afab731)
     - SIGNOFF FAIL, only on the static drop on VSS (2.89% at the first row)
     - the drop, fixed in L4 (T5a); every other check passed, the timing audit, DRC on 405 of 2,025 windows, LVS and levels included
   * - T5a
     - ``dlc_top``, L4
     - ``ir``
     - SIGNOFF PARTIAL, ``ir`` passed (VDD 1.29%, VSS 1.28%)
     - no whole run on L4
   * - S1
     - both, L3 and L4 rebuilt by ``make signoff`` (commit 5787bb3)
     - whole, ``--record``, partition then top
     - partition SIGNOFF PASS; top none, the machine was shut down 2 h 02 min into its run
     - the top's DRC and timing audit had not ended; 22 of its checks had passed
   * - S2
     - both, L3 and L4 rebuilt by ``make signoff`` (commit faad4a4)
     - whole, ``--record``, partition then top
     - SIGNOFF PASS at both levels
     - nothing; the top's one control mutant survivor (``flush_done``) is listed in ``doc/verification.rst``
   * - S2r
     - both, S2's layouts
     - whole, ``--release``, each level in a run of its own
     - SIGNOFF PASS at both levels (``dlc_top`` after two starts ended by the out-of-memory killer)
     - nothing
   * - S3
     - both, L3 and L4 rebuilt by ``make signoff`` (commit 92e7807)
     - whole, ``--record``, partition then top, and the hand-off views timed against the top's run
     - SIGNOFF PASS at both levels (the top with its new ``faults`` check), every own check passed, ``HANDOFF TIMING PASS``
     - the top's control mutant survivor (``flush_done``), which the project's testbench catches, stands in ``signoff/pending`` as a limit of the command
   * - S3r
     - both, layouts equal to S3's
     - whole, ``--release``, each level in a run of its own
     - ``dlc_channel`` SIGNOFF PASS; ``dlc_top`` none (two starts ended by the out-of-memory killer, one stopped 73 minutes in)
     - the top's release check of release 1.0.1
   * - S3r1, S3r2
     - ``dlc_top``, layouts equal to S3's (S3r2 rebuilt them from commit 4590bad)
     - whole, ``--release``, alone, after the partition's whole run
     - S3r1: SIGNOFF FAIL on ``levels`` and ``record`` only, since its clone held no partition run; S3r2: SIGNOFF PASS, 31 passed (``runs/s3r_top_release.rst``)
     - nothing; release 1.0.1's release check has passed at both levels
   * - W16
     - ``dlc_channel``, L16 (commit 6d1bab8)
     - whole, without ``--record``
     - SIGNOFF FAIL, 27 passed; ``goals`` failed only its pending item, a row for the power goal that was taken out during the run (power 31.263 mW, cell area 11,671 um2, both under their goals) (``runs/r11_layouts.rst``)
     - a whole run of the partition with the row gone; the top's whole run on L16
   * - S4
     - both, L16 rebuilt by ``make signoff`` (commit 08070c5)
     - whole, ``--record``, partition then top; the top's run stopped after ``mutants``
     - ``dlc_channel`` SIGNOFF PASS, 26 passed; ``dlc_top`` ``slack`` failed on hold at TT (-2.7 ps, ``cfg_wdata[3]``), every other check until then passed; every own check passed (``runs/s4_signoff.rst``)
     - the routed hold fix's typical session (layout L17)
   * - S5
     - both, L16 and L17 rebuilt by ``make signoff`` (commit dddfe3b)
     - whole, ``--record``, partition then top, and the hand-off views timed against the top's run
     - SIGNOFF PASS at both levels (27 and 30 passed), every own check passed; ``HANDOFF TIMING FAIL`` on hold at FF (+2.9 ps against +0.07 ps, tolerance 2 ps) (``runs/s5_signoff.rst``)
     - release 1.1 is not signed off; the FF hold crossing into ``u_regs.crc_errors[16]`` and the release checks
   * - S6
     - both, L18 rebuilt by ``make signoff`` (commit 377c4de), after the link-failed repair
     - whole, ``--record``; stopped during the top's DRC
     - ``dlc_channel`` SIGNOFF FAIL, 25 passed (electrical: ``scan_in[7]`` without a buffer; goals); ``dlc_top`` failed design (13 bench runs, at most 12) and electrical (clock slew at the status taps) before the stop; the own route check failed on one router DRC fault at the top (``runs/s6_s8_signoff.rst``)
     - layouts L19 and L20
   * - S8
     - both, L19 and L20 rebuilt by ``make signoff`` (commit 92551c4)
     - whole, ``--record``, partition then top, and the hand-off views timed against the top's run
     - ``dlc_channel`` SIGNOFF OPEN, 26 passed, open only on its goals of cell area and power; ``dlc_top`` SIGNOFF FAIL, 28 passed, only on its power goal (244.2 mW, listed after the run) and ``levels`` (the partition's OPEN); every own check passed; ``HANDOFF TIMING FAIL`` at SS between registers (2.7 and 2.2 ps apart, tolerance 2 ps) (``runs/s6_s8_signoff.rst``)
     - the partition's goals; the release checks
   * - S9
     - both, L19 and L21 rebuilt by ``make signoff`` (commit d0532ae), after the port's lost marks were mended
     - whole, ``--record``, partition then top, and the hand-off views timed against the top's run
     - ``dlc_channel`` SIGNOFF OPEN, 26 passed, open only on its goals of cell area and power; ``dlc_top`` SIGNOFF OPEN, 28 passed, open on its listed power goal (243.8 mW) and ``levels``; every own check passed; ``HANDOFF TIMING FAIL`` in three figures (SS setup 5.0 ps, FF setup 4.0 ps and FF hold 2.2 ps apart) (``runs/s9_signoff.rst``)
     - the goals; the hand-off timing; the release checks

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
* F1: the function sign-off of ``make ci`` with coverage, on the frozen RTL
  (commit d0f8deb) at ``-j 3`` on a shared machine. The top's lock, design,
  bench, coverage and mutants took 22.3 minutes, its coverage ending 43 s
  after the bench that it runs beside (lines 99.8%, branches 99.7%). The
  partition's lock, design, bench and coverage took 7.1 minutes, against 4.1
  without coverage (lines 99.7%, branches 98.7%). Every check passed.
* E1: the recipes of ``make early-placed`` at ``-j 3`` on the placed DEFs of
  layout L2. The partition took 11.5 minutes and the top 17.3, both SIGNOFF
  PARTIAL with every check passed.
* G1: the RTL group of ``make ci`` alone (``make ci CI_GROUPS=rtl
  THREADS=3``) on commit dfe941b passed in 32.4 minutes on a shared
  machine: the checks of the models and RTL in under a minute, the top's
  function sign-off in 23.7 and the partition's in 8.4.

* C4: a clean clone at 1e276cf ran ``.ci/run`` with an empty HOME and passed
  in 36 minutes, on a machine that also ran sign-off run R5 and the audit
  A1. The RTL group took 34 minutes and the layout group 36, layouts of both
  levels, early runs, route check, proofs, scan shift and measurements
  included.
* C5: a clean clone at 77c7598 (layout L4's flow, the bench's new
  train_req checks) ran ``.ci/run`` with an empty HOME and passed in 27
  minutes, both groups in about 27, on an otherwise idle machine.
* C6: the CI run on 8e4eb77 (C5's flow and bench) failed after 56 minutes.
  The top's proof of its routed netlist ended with no answer
  (INCONCLUSIVE, no-proof) 38 minutes into its search, on a netlist equal
  byte for byte to the one that it had proved in 97 s in C5 and in the
  main build. The top's synthesis stages instantiate ``dlc_channel``
  without defining it, so the search read none of them and went
  unguided. Commit d0400b7 gives each stage the partition's box
  declaration, and both top proofs then passed in about 30 s with the
  stages read. The other checks of C6 are not known, since its log holds
  only the failing group.
* C7: a clean clone at 0a072c3 (C6 with the stages' boxes) ran ``.ci/run``
  with an empty HOME and passed in 35 minutes (RTL group 31 min 16 s,
  layout group 34 min 30 s), beside the layouts of make signoff S1. The
  top's proof of its routed netlist passed in 32 s with the stages read,
  on a netlist equal to C6's.
* C8: a clean clone at faad4a4 ran ``.ci/run`` with an empty HOME and
  passed in 29 minutes (RTL group 28 min 42 s, layout group 25 min 2 s),
  beside the layouts and the partition run of make signoff S2. Its final
  DEFs equal S2's byte for byte at both levels.
* C9: a clean clone at 13f804c (the release records and notes on top of
  faad4a4) ran ``.ci/run`` with an empty HOME and passed in 23 minutes
  (RTL group 23 min 11 s, layout group 18 min 26 s) on an otherwise idle
  machine.
* C10: a clean clone at 92e7807 (release 1.0.1) ran ``.ci/run`` with an
  empty HOME and passed in 28 minutes (RTL group 27 min 54 s, layout group
  27 min 10 s), after make signoff S3 had ended. Its RTL group now runs the
  testbench with its bound checkers and its bad copies.
* C11: a clean clone at 066c1d1 (release 1.1's flow, layout L13) ran
  ``.ci/run`` with an empty HOME and passed in 27 minutes 23 s (RTL group
  27 min 20 s, layout group 26 min 7 s), beside one layout and power trial
  of four and three threads. Its layout group rebuilt both levels to L13's final DEFs
  (SHA-256 1fa08d94... and 8ab67cee...) and passed flat timing. A first start in the same folder was
  stopped after a second start collided with it; it decided nothing.
* C12: a clean clone at 5d6e5f7 (layout L16's flow) ran ``.ci/run`` with
  an empty HOME and passed in 32 minutes (RTL group 30 min 38 s, layout
  group 31 min 48 s), beside the partition's whole run W16 on eight
  threads, so over the 30 minutes that C11 kept. Its layout group rebuilt
  both levels to L16's final DEFs (SHA-256 655e5b6f... and 7fc134b1...)
  and passed flat timing and every measurement.
* C13: a clean clone at 5d6e5f7 ran ``.ci/run`` again beside W16 and passed
  in 31 min 50 s (RTL group 30 min 38 s, layout group 31 min 48 s).
* R14: CI's RTL group (``make ci-rtl``) alone in a clean clone at 9d13036,
  where the two function sign-off runs go side by side, passed in 22 min 31
  s beside S4's layouts on four threads (30 min 38 s in C13 with the runs
  one after the other).
* K1: ``signoff run signoff/dlc_top.toml --only slack`` on L17 in the main
  checkout passed 36 of 36 items (``runs/s4_signoff.rst``).
* C14: a clean clone at 8639549 (layouts L19 and L20) ran ``.ci/run``
  with an empty HOME and passed in 16 min 4 s (RTL group 16 min 2 s,
  layout group 14 min 32 s), on a machine otherwise idle.
* C15: a clean clone at d0532ae (layouts L19 and L21) ran ``.ci/run``
  with an empty HOME and passed in 15 min 45 s (RTL group 15 min 44 s,
  layout group 13 min 26 s), its top DEF equal to L21's; sign-off run S9
  had ended before it started.
* K2: ``signoff run --only slack`` at both levels on L18 in the main
  checkout, both passed; ``make handoff-timing`` and ``make clock-phase``
  against the top's run (``runs/s6_s8_signoff.rst``).
* K3: ``--only slack,electrical,power,goals`` (partition) and
  ``--only slack,electrical`` (top) on L19; only the partition's goals
  failed.
* K4: ``signoff run signoff/dlc_top.toml --only slack,electrical,ir`` on
  L20, every item passed; ``make route-check``, ``make equiv-layout`` and,
  against S8's top run, ``make clock-phase`` on L19 and L20 in the main
  checkout passed.
* K5: on L21 in the main checkout, ``signoff run signoff/dlc_top.toml
  --only slack,electrical`` and, alone, ``--only drc`` passed; ``make
  equiv-layout-top`` and ``make route-check`` passed
  (``runs/s9_signoff.rst``).
* V2: the sign-off's function checks (``--only`` design and bench,
  coverage, mutants, gatesim) at both levels on the bench with the lower
  bound on the fall of ``phy_train_req`` and the late-burst pass, on the
  working tree before commit d4f5eae and on layouts equal to L3 and L4.
  Every check passed: the top's mutants 30 of 30 and control 19 of 20
  (the ``flush_done`` survivor), the partition's 30 of 30 and 20 of 20,
  gatesim 24 of 24 at each level, coverage unchanged. A top mutant run on a
  copy whose bench bound the ``flush_done`` checker left that mutant a
  survivor, since the mutant runs flatten the RTL (``doc/verification.rst``,
  Flush done).
* H1: ``make handoff`` and ``make handoff-timing`` on layouts equal to L3
  and L4, against ``signoff run signoff/dlc_top.toml --only slack`` on the
  same layouts (setup +19.694 ps, hold +7.958 ps, as in S2). The plain STA
  sessions agreed within 0.69 ps over all ends and 13.3 ps on port paths,
  and the comparison failed on its three bad inputs
  (``doc/integration.rst``).
* M3: the measurements of C4's layouts, which equal L3's (the routed
  timing reports of both levels are the same byte for byte). Every figure
  is within its limit; the README gives them.
* M4: ``make measure`` and the skew report on L4 (``skew_report.rst``).
  Every figure is within its limit; the README gives them. The top's proof
  against the RTL, the scan shift through all 43 chains, the reset check,
  the layout check and the route check also passed on L4.

Records
-------

* ``p1_placement.rst``: the first placement of both levels at full size.
* ``l1_layout.rst``: the first pass to GDS, clock trees, repair and routing.
* ``r1_r2_channel_signoff.rst``: the first two whole runs of the partition.
* ``t1_top_signoff.rst``: the first whole run of the top.
* ``r3_t2_signoff.rst``: the runs on layout L2, with the partition's
  SIGNOFF PASS in R4.
* ``skew_report.rst``: the skew report of every byte group and Gray bus,
  generated by ``make skew-report`` in make signoff run S3.
* ``l3_partition.rst``: the scan order by leaf net and the partition at 68%.
* ``l3_signoff.rst``: layout L3 at both levels, the partition's run R5,
  the timing audit's time (A1), the top's hold margin, the top's run T4
  and layout L4 with its drop (T5a).
* ``t3_top_scan_ir.rst``: the top with its own chains cut to the
  partition's longest and without its last row, and its drop.
* ``s2_signoff.rst``: make signoff runs S1 and S2 from fresh clones, with
  the release runs S2r, and the hold buffers by cause.
* ``s3_signoff.rst``: make signoff run S3 of release 1.0.1, with the
  release runs S3r.
* ``s3r_top_release.rst``: the top's release check of release 1.0.1 (S3r1,
  S3r2).
* ``r11_layouts.rst``: layouts L8 to L16 of release 1.1's clock tree plan
  and hold repair, flat timing against the top alone, and the partition's
  power.
* ``s4_signoff.rst``: make signoff run S4 on L16, the top's hold miss at
  TT and layout L17.
* ``s6_s8_signoff.rst``: the link-failed repair, make signoff runs S6 and
  S8, layouts L18 to L20 and the partition's area.
* ``s9_signoff.rst``: the port's lost marks in the link-failed state,
  layout L21 and make signoff run S9.
* ``s5_signoff.rst``: make signoff run S5 on L16 and L17, with the
  before-and-after table against release 1.0.1.

Pictures: ``dlc_channel_place.png``, ``dlc_top_place.png`` and the small
``dlc_top_place_small.png`` are from run P1 (``make layout-pictures``);
``dlc_top_final_small.png`` is from L21 and ``dlc_channel_final.png`` from L19
(``make layout-pictures-final``), scaled down for the repository.
