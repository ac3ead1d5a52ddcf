Run S3: make signoff of release 1.0.1
=====================================

Run S3 is ``make signoff RUN=S3`` in a fresh clone of commit 92e7807, with
``build/`` a link to an empty folder, made on 2026-12-22 with sign-off
command version 1.6d. It rebuilt both levels from synthesis to GDS, ran the
whole sign-off run of the partition and then that of the top, each with
``--record`` and 8 threads, and beside them the project's own checks, which
now include the testbench with its bound checkers and its bad copies. At
the end it timed the hand-off views against the top's run.
Both levels ended in SIGNOFF PASS, every own check passed, and the summary
ended in ``13 steps, 0 failed``.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - layout of ``dlc_channel``, synthesis to GDS and its timing views
     - 01:28 to 01:36
     - done
   * - layout of ``dlc_top``, synthesis to GDS
     - 01:36 to 01:46
     - done
   * - ``signoff run signoff/dlc_channel.toml -j 8 --record``
     - 01:46 to 02:45
     - SIGNOFF PASS
   * - ``signoff run signoff/dlc_top.toml -j 8 --record``
     - 02:45 to 04:55
     - SIGNOFF PASS
   * - own checks: testbench and its bad copies, measurements, scan shift,
       reset check, route check, skew report, hand-off views
     - 01:46 to 02:03
     - every one passed
   * - hand-off views timed against the top's run (``handoff-timing``)
     - 04:55 to 04:58
     - ``HANDOFF TIMING PASS``

The final DEFs of both levels equal those of the main checkout's layout
made the same night from commit fea9ade byte for byte (sha256 beginning
929636cd for the partition and 89349234 for the top), and the partition's
and top's recorded figures equal those of S2 on layouts L3 and L4, so
``runs/signoff.csv`` kept its rows. The runs were slower than S2's since
the release runs shared the machine (see below).

Partition
---------

::

    PASS  slack        30 of 30 items passed, 1246 s
    PASS  bench        17 of 17 items passed, 2294 s
    PASS  coverage     4 of 4 items passed, 2556 s
    PASS  drc          3 of 3 items passed, 2694 s
    PASS  gatesim      24 of 24 items passed, 2821 s
    PASS  mutants      2 of 2 items passed, 2913 s
    PASS  power        5 of 5 items passed, 3102 s
    PASS  ir           2 of 2 items passed, 3230 s
    PASS  sdc          22 of 22 items passed, 3527 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    slack setup/func/SS   0.020648 ns, rsp_hold to u_retry_ctrl.rsp_tag[2]$_DFF_P_/D
    slack hold/func/FF    0.007934 ns, u_window.g_entry[129].cmd[33]$_DFF_P_/QN to u_window.g_entry[143].cmd[33]$_DFF_P_/SI
    ir drop/VDD           0.64029 % (at most 1), 4.48 mV at clkbuf_1_0__f_clk_mc (122.094, 59.13)
    ir drop/VSS           0.66757 % (at most 1), 4.67 mV at clkbuf_1_0__f_clk_mc (122.094, 59.4)
    power total           31.77 mW on the run test=workload, mode func, corner TT
    mutants               30 of 30 caught; control 20 of 20 caught
    coverage              lines 645 of 647 (99.691%), branches 234 of 235 (99.574%)

Every timing, power and drop figure equals S2's. The bench now bounds the
fall of ``phy_train_req`` from below and its retrain run writes bursts
just after a flush rises, and all twelve runs passed. The gearbox's
unreachable else arm is now excluded here too, so the branches rose from
235 of 237 to 234 of 235; the one open branch is the counter saturation.

Top
---

::

    PASS  equiv        6 of 6 items passed, 364 s
    PASS  bench        24 of 24 items passed, 1027 s
    PASS  slack        36 of 36 items passed, 1123 s
    PASS  power        12 of 12 items passed, 1766 s
    PASS  lvs          7 of 7 items passed, 2209 s
    PASS  ir           2 of 2 items passed, 2560 s
    PASS  gatesim      24 of 24 items passed, 2584 s
    PASS  mutants      2 of 2 items passed, 5026 s
    PASS  sdc          29 of 29 items passed, 6648 s
    PASS  drc          3 of 3 items passed, 7725 s
            note: the deck ran on 405 of the die's 2025 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 37 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

    slack setup/func/SS   0.019694 ns, u_channel0/req_ready to u_port0.head_wdata[129]$_DFFE_PP_/D
    slack hold/func/FF    0.007958 ns, u_regs.cfg_rdata[16]$_DFFE_PP_/QN to u_regs.ctl_train_timeout[31]$_DFFE_PP_/SI
    ir drop/VDD           1.2946 % (at most 2), 9.06 mV at clkbuf_10_0__f_clk_mc (64.368, 150.39)
    ir drop/VSS           1.2837 % (at most 2), 8.99 mV at clkbuf_9_0__f_clk_mc (64.368, 167.94)
    power total           246.3 mW on the run test=workload, mode func, corner TT
    mutants               30 of 30 caught; control 19 of 20 caught
    faults flush_done_compare  the command exited with 2 and printed 'flush_done high before
                          the read side has taken or dropped every entry'
    coverage              lines 842 of 844 (99.763%), branches 337 of 338 (99.704%)

Every timing, power, drop and area figure equals S2's, and so does the
mutant draw with its one survivor, the transmit FIFO's ``flush_done``
compare. The new ``faults`` check planted that mutant in a copy of the
project and saw ``make bench`` fail on the FIFO's bound checker, so the
check that the mutant runs cannot hold was made inside the sign-off run.
The timing audit (sdc, exceptions, constrained, clocks) ended 111 minutes
into the run and DRC, on 405 of the 2,025 windows, at 129 minutes, later
than in S2 (86 and 94) since the release runs shared the machine.

Own checks
----------

* Testbench (``make bench``): all twelve runs passed with the checker that
  is bound into every ``dlc_tx_fifo``.
* Bad copies (``make bench-bad-copies``): the copy with the FIFO's pointer
  compare held true failed its retrain run on that checker
  (``a_flush_done_p`` in ``u_channel3.u_tx_fifo`` at 5,759.5 ns), and the
  copy without the settle wait failed on the PHY model's bound
  (``phy_train_req`` down 2.347 ns after ``phy_train_done``).
* Measurements (``doc/measurements.rst``): none over its limit. The flat
  worst setup is +11.0 ps at SS, and ``clk_mc`` insertion 427.5 ps with
  71.5 ps of skew across the block, as in S2.
* Scan shift: all 8 chains of the partition and all 43 of the top shifted
  (``SCAN PASS``), and the copies with a flop off its chain failed.
* Reset check: ``RESET PASS`` on the RTL, ``RESET FAIL`` on its mutant.
* Route check: router DRC 0 and no unrouted net at either level.
* Skew report (``skew_report.rst``, generated by this run): 56 figures,
  none over its limit, every one equal to S2's.
* Hand-off views: 17 files with their sha256 in ``build/handoff/MANIFEST``.
  The written ``dlc_top.sdc`` holds 10 references, ``clk_mc`` from
  ``u_port1.fifo_mem[3][82]$_DFFE_PP_/CLK`` and ``clk_cfg`` from
  ``u_regs.ctl_retry_limit[13]$_DFFE_PP_/CLK``.

Hand-off views against the top's run
------------------------------------

``make handoff-timing`` read S3's hand-off views in plain STA sessions, one
a mode and corner, and compared them with the top's run that had just
ended. No figure was outside its tolerance (2 ps over all ends, 20 ps on
port paths), and the three bad inputs failed as they must::

    mode   corner  check         hand-off (ps)  sign-off (ps)  difference (ps)
    func   SS      setup         +19.005        +19.694        -0.689
    func   SS      hold          +23.508        +23.210        +0.298
    func   FF      setup         +153.264       +153.315       -0.051
    func   FF      hold          +7.821         +7.958         -0.137
    shift  SS      setup         +88.224        +88.517        -0.293
    shift  SS      hold          +23.508        +23.210        +0.298
    shift  FF      setup         +319.569       +319.642       -0.073
    shift  FF      hold          +7.821         +7.958         -0.137
    shift  SS      input setup   +278.031       +291.343       -13.312
    HANDOFF TIMING PASS

These equal the figures of run H1 on the same layouts.

Release runs S3r
----------------

The release bars (``signoff run --release``) ran in the main checkout at
commit 92e7807 on layouts whose final DEFs equal S3's byte for byte, each
level in a run of its own, by ``make release-check RELEASE_LEVELS=LEVEL``,
started at the out-of-memory killer's first choice so that S3 would go on.
The ``record`` check compares every main figure with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - threads
     - time (UTC)
     - verdict
   * - ``dlc_channel``
     - 4
     - 01:28 to 03:13
     - SIGNOFF PASS, record 17 of 17
   * - ``dlc_top``
     - 4, then 8
     - starts at 01:28, 02:15 and 03:14
     - none: ended by the out-of-memory killer twice, stopped at 04:27

::

    release dlc_channel
    PASS  sdc          22 of 22 items passed, 5998 s
    PASS  gatesim      24 of 24 items passed, 6087 s
    PASS  mutants      2 of 2 items passed, 6227 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dlc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition's release passed with the project's own row
``flush_done_mutant`` in ``signoff/pending``, which names no check of the
command.

The top's release run did not end. Its first two starts (at 4 threads,
beside the partition's record and release runs) were ended by the
out-of-memory killer at about 01:55 and 02:50 (exit 137, no verdict). Two
more starts at 03:13 were stopped within a minute, to start from a clean
tree and then with 8 threads. The start at 03:14, beside the top's record
run, lost one of its processes to the killer at 03:22, had passed 6 of its
checks when it was stopped at 04:27, 73 minutes in, so that the record run
could end within the session. The top's release check of release 1.0.1 is
therefore open. Release 1.0's top release run (S2r) passed on the same
layouts, with every recorded figure equal to the record, which S3 left
unchanged.
