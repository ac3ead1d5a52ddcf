Runs S1 and S2: make signoff from a fresh clone
===============================================

Run S2 is ``make signoff RUN=S2`` in a fresh clone of commit faad4a4, with
``build/`` a link to an empty folder, made on 2026-12-21 with sign-off
command version 1.6d. It rebuilt both levels from synthesis to GDS, ran the
whole sign-off run of the partition and then that of the top, each with
``--record`` and 8 threads, and beside them the project's own checks. Both
levels ended in SIGNOFF PASS, every own check passed, and the summary
ended in ``10 steps, 0 failed``.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - layout of ``dlc_channel``, synthesis to GDS and its timing views
     - 13:37 to 13:42
     - done
   * - layout of ``dlc_top``, synthesis to GDS
     - 13:42 to 13:49
     - done
   * - ``signoff run signoff/dlc_channel.toml -j 8 --record``
     - 13:49 to 14:34
     - SIGNOFF PASS
   * - ``signoff run signoff/dlc_top.toml -j 8 --record``
     - 14:34 to 16:08
     - SIGNOFF PASS
   * - own checks: measurements, scan shift, reset check, route check, skew
       report, hand-off views
     - 13:49 to 13:59
     - every one passed

The final DEFs of both levels equal those of CI run C8, made from another
clean clone of the same commit at the same time, byte for byte. Every
figure below that run S1 also gave equals S1's, and S1's final netlists
equalled those of layouts L3 (partition) and L4 (top).

Run S1 was the same target at commit 5787bb3. Its layouts, its partition
run (SIGNOFF PASS, every figure equal to run R5's) and its own checks
(every one passed) ended, and its top run had passed 22 of its checks
(lock, size, design, structure, placement, crossings, equiv, bench, rtl,
grid, coverage, parasitics, electrical, macros, slack, corners, power, lvs,
ir, gatesim, routing and mutants) when the machine was shut down 2 h 02 min into that
run, with DRC and the timing audit (sdc, exceptions, constrained, clocks)
still running. S1 therefore gave no verdict for the top, and its
folder was lost with the machine. Two earlier starts before 5787bb3
stopped without a verdict: the first ran both levels' runs at once, and
was stopped in its layouts once it was seen that the top's run reads the
partition's report, which a run empties when it starts; the second asked
for ``--release`` and ``--record`` in one run, which the command refuses
("CI and releases compare figures with the record; write it in a run of
your own"). ``make release-check`` is therefore a run of its own.

Partition
---------

::

    PASS  equiv        5 of 5 items passed, 774 s
    PASS  slack        30 of 30 items passed, 1056 s
    PASS  bench        17 of 17 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 1615 s
    PASS  power        5 of 5 items passed, 1720 s
    PASS  ir           2 of 2 items passed, 1897 s
    PASS  mutants      2 of 2 items passed, 1932 s
    PASS  sdc          22 of 22 items passed, 2726 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    slack setup/func/SS   0.020648 ns, rsp_hold to u_retry_ctrl.rsp_tag[2]$_DFF_P_/D
    slack hold/func/FF    0.007934 ns, u_window.g_entry[129].cmd[33]$_DFF_P_/QN to u_window.g_entry[143].cmd[33]$_DFF_P_/SI
    ir drop/VDD           0.64029 % (at most 1), 4.48 mV at clkbuf_1_0__f_clk_mc
    ir drop/VSS           0.66757 % (at most 1), 4.67 mV at clkbuf_1_0__f_clk_mc
    power total           31.77 mW on the run test=workload, mode func, corner TT
    mutants               30 of 30 caught; control 20 of 20 caught
    record hold_slack_ns  0.003054, the transmit pins' output hold at FF

Every figure equals run R5's on the same layout, and ``runs/signoff.csv``
kept its rows. The bench now holds the ring run (commit c697e68), 12 runs
in all, and every one passed. 20 of the 20 control mutants were caught
(95% in R5), since the PHY model's check of both edges of
``phy_train_req`` now catches the ``S_SETTLE`` mutant.

Top
---

::

    PASS  equiv        6 of 6 items passed, 288 s
    PASS  bench        24 of 24 items passed, 441 s
    PASS  slack        36 of 36 items passed, 1012 s
    PASS  lvs          7 of 7 items passed, 1492 s
    PASS  power        12 of 12 items passed, 2130 s
    PASS  gatesim      24 of 24 items passed, 2254 s
    PASS  ir           2 of 2 items passed, 2896 s
    PASS  mutants      2 of 2 items passed, 3796 s
    PASS  exceptions   3 of 3 items passed, 5177 s
    PASS  clocks       16 of 16 items passed, 5178 s
    PASS  constrained  19 of 19 items passed, 5179 s
    PASS  sdc          29 of 29 items passed, 5183 s
    PASS  drc          3 of 3 items passed, 5622 s
            note: the deck ran on 405 of the die's 2025 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    slack setup/func/SS   0.019694 ns, u_channel0/req_ready to u_port0.head_wdata[129]$_DFFE_PP_/D
    slack hold/func/FF    0.007958 ns, u_regs.cfg_rdata[16]$_DFFE_PP_/QN to u_regs.ctl_train_timeout[31]$_DFFE_PP_/SI
    ir drop/VDD           1.2946 % (at most 2), 9.06 mV at clkbuf_10_0__f_clk_mc (64.368, 150.39)
    ir drop/VSS           1.2837 % (at most 2), 8.99 mV at clkbuf_9_0__f_clk_mc (64.368, 167.94)
    power total           246.3 mW on the run test=workload, mode func, corner TT
    goals die_area_um2    1.9352e+05 (at most 1.94e+05)
    mutants               30 of 30 caught; control 19 of 20 caught
    levels dlc_channel    build/signoff/dlc_channel/report.json says PASS

The top's run took 94 minutes at 8 threads; its timing audit (sdc,
exceptions, constrained, clocks) ended 86 minutes into the run, within
``patience = 4``, and DRC, which judged 405 of the 2,025 windows of the
die, ended last. The control mutant that survived is the transmit FIFO's
``flush_done`` compare, listed in *Gurnard-DLC verification*. The record
``runs/signoff.csv`` took the top's figures of layout L4 in place of those
of T4 on L3: setup +19.7 ps (T4 +22.3), hold +8.0 ps (T4 +1.3), power
246.32 mW (246.43), cell area 15,482 um2 (15,488), core area 193,086 um2
(193,303, one row less) and wire length 949,665 um (938,203).

Another draw of the top's DRC windows
-------------------------------------

Each run's DRC judges 405 of the top's 2,025 windows. ``signoff run
signoff/dlc_top.toml --only drc --seed 2 -j 8`` on S2's layouts, made
beside the end of the top's release run (17:25 to 18:22), drew another 405
and passed::

    PASS  drc          3 of 3 items passed, 3406 s
            note: the deck ran on 405 of the die's 2025 windows; --seed draws others
            note: 193416 markers lie in 13 rules that stock blocks break too, and are not judged

Its unjudged markers (193,416 against 196,290 in S2's draw) show other
windows. The two draws cover at most 810 of the 2,025 windows; how far
they overlap was not counted. Being a run with ``--only``, it is no
sign-off (SIGNOFF PARTIAL).

Own checks
----------

* Measurements (``doc/measurements.rst``): 128 flat figures, 32 clock
  figures, 14 skew figures and 8 utilization figures, none over its limit.
  The flat worst setup is +11.0 ps at SS and the flat worst hold +7.8 ps at
  FF (``clk_cfg``, into ``u_regs``); the worst crossing between
  ``clk_mc`` and ``clk_cfg`` is hold +25.6 ps at FF.
* Scan shift: all 43 chains of the top's final netlist shifted (``SCAN
  PASS``), and the copy with a flop off its chain failed.
* Reset check: ``RESET PASS`` on the RTL, ``RESET FAIL`` on its mutant.
* Route check: router DRC 0 and no unrouted net at either level.
* Skew report (``skew_report.rst``, generated by this run): 56 figures,
  none over its limit.
* Hand-off views: 17 files with their sha256 in ``build/handoff/MANIFEST``.

Hold buffers
------------

``make hold-sources`` (commit 48919b1) counts each level's hold buffers by
where their chains start and what they reach, here on S2's final netlists
(L3 and L4):

.. list-table::
   :header-rows: 1

   * - chains
     - ``dlc_top`` (10,156 buffers)
     - ``dlc_channel`` (3,402 buffers)
   * - from the scheduler's write-data and command inputs
     - 5,494 (54%)
     - 1,475 (43%)
   * - into SRAM write-data pins
     - 1,148 (11%)
     -
   * - into scan inputs (SI) alone
     - 780 (8%)
     - 252 (7%)
   * - into output ports (``rsp_rdata``, ``phy_tx_data`` and others)
     - in the last row
     - 762 (22%)
   * - all others, mostly into D pins
     - 2,734 (27%)
     - 913 (27%)

The scheduler inputs have the specification's budget of 0 to 300 ps after
the mean ``clk_mc`` arrival at the block's registers. A bit may therefore
change at that arrival, and the registers that take it are clocked up to
34 ps later at FF (the top's own sinks arrive 243.8 to 273.9 ps against a
reference of 239.4 ps), with 8 ps of hold uncertainty and the flop's hold
time on top. Each input bit thus needs about 20 to 50 ps of delay at FF,
two to five buffers, and there are 1,184 such bits at the top. The SRAM's
view asks 50 ps of hold at ``wd_in`` at every corner. The partition's own
budgets, which it meets alone, are tighter still: its core inputs may
change 20 ps before its reference arrival, its core outputs must hold for
50 ps after it (a minimum output delay of -50 ps), and the transmit pins
for 105 ps after ``tclk_out``. These are the causes that the counts point
at; the paths of the remaining quarter have not been read one by one.

Release runs S2r
----------------

The release bars (``signoff run --release``) ran at each level in the same
clone after S2, each in a run of its own, by ``make release-check
RELEASE_LEVELS=LEVEL SIGNOFF_OUT=build/signoff-rel-LEVEL``. The clone's
tree then held S2's record and skew report, committed after the run as
649ff0b, so its commit reads ``faad4a4-dirty``; no other file differed.
The release's ``record`` check compares every main figure with
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - threads
     - time (UTC)
     - verdict
   * - ``dlc_channel``
     - 6
     - 16:09 to 16:48
     - SIGNOFF PASS
   * - ``dlc_top``
     - 4
     - 15:12 to 18:09
     - SIGNOFF PASS

::

    release dlc_channel
    PASS  mutants      2 of 2 items passed, 2200 s
    PASS  ir           2 of 2 items passed, 2339 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dlc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

::

    release dlc_top
    PASS  sdc          29 of 29 items passed, 5623 s
    PASS  mutants      2 of 2 items passed, 7249 s
    PASS  drc          3 of 3 items passed, 10626 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs met every release bar: nothing was open, and every
recorded figure equalled the record written by S2. Their figures, the
mutants' survivor included, are S2's.

The first starts of both release runs, at 14:38 beside the top's record
run, were ended by the machine's out-of-memory killer at about 14:45 and
14:49 (exit 137, no verdict), when the three runs used 45 of the
machine's 47 GB; the release runs had been started at the lowest
priority for that killer, so the record run went on. The top's release
was started again at 15:12 with four threads beside the record run (the
machine then peaked at 45.3 GB), and the partition's at 16:09, once the
record run had ended.
