Run S5: make signoff on layout L17
==================================

Run S5 is ``make signoff RUN=S5`` in a fresh clone of commit dddfe3b, with
``build/`` a link to an empty folder, started on 2026-12-23 at 02:58 with
sign-off command version 1.6d. It rebuilt both levels from synthesis to
GDS. The final DEFs equal layout L17's in the main checkout (SHA-256
655e5b6f... for the partition, as L16's, and c549fe1b... for the top). The
first half hour shared the machine with the end of run S4. Both levels
ended in SIGNOFF PASS, every own check passed, and the last step, the
hand-off views timed against the top's run, failed, so the summary ended in
``13 steps, 1 failed`` and S5 does not sign release 1.1 off.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - layout of ``dlc_channel``, synthesis to GDS and its timing views
     - 02:58 to 03:07
     - done
   * - layout of ``dlc_top``, synthesis to GDS
     - 03:07 to 03:19
     - done
   * - own checks: testbench and its bad copies, measurements, scan shift,
       reset check, route check, skew report, hand-off views
     - 03:19 to 03:35
     - every one passed
   * - ``signoff run signoff/dlc_channel.toml -j 8 --record``
     - 03:19 to 04:07
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/dlc_top.toml -j 8 --record``
     - 04:07 to 06:06
     - SIGNOFF PASS, 30 passed
   * - hand-off views timed against the top's run (``handoff-timing``)
     - 06:06 to 06:08
     - ``HANDOFF TIMING FAIL``, hold at FF only

Partition
---------

::

    PASS  lock         3 of 3 items passed
    PASS  slack        30 of 30 items passed, 708 s
    PASS  bench        17 of 17 items passed, 1873 s
    PASS  mutants      2 of 2 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       22 of 22 items passed, 2892 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dlc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    setup/func/SS         0.027463 ns, u_deframer.out_burst[304]$_DFF_P_/QN to u_decoder.s1_data[227]$_DFF_P_/D
    output_setup/func/SS  0.025796 ns, u_gearbox.phy_tx_data[175]$_DFF_P_/QN to phy_tx_data[175]
    hold/func/FF          0.001958 ns, scan_in[0] to u_window.g_slot[1].wdata[36]$_DFF_P_/SI
    output_hold/func/FF   0.002478 ns, u_gearbox.phy_tx_cmd_addr[25]$_DFFE_PP_/QN to phy_tx_cmd_addr[25]
    drop/VDD              0.75371 % (at most 1), 5.28 mV at clkbuf_5_22__f_clk_mc
    drop/VSS              0.68557 % (at most 1), 4.8 mV at clkbuf_5_22__f_clk_mc
    total                 31.26 mW on the run test=workload, mode func, corner TT
    mutants               30 of 30 caught; control 20 of 20 caught
    coverage              lines 645 of 647 (99.691%), branches 234 of 235 (99.574%)
    goals                 die_area_um2 18003 (at most 18200), cell_area_um2 11671 (at most 11733),
                          power_mw 31.263 (at most 31.46)

The partition's figures equal those of S4 and W16, on the same DEF.

Top
---

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        24 of 24 items passed, 1005 s
    PASS  slack        36 of 36 items passed, 1116 s
    PASS  power        12 of 12 items passed, 1828 s
    PASS  ir           2 of 2 items passed, 2619 s
    PASS  routing      5 of 5 items passed, 3289 s
    PASS  mutants      2 of 2 items passed, 4668 s
    PASS  sdc          29 of 29 items passed, 5829 s
    PASS  drc          3 of 3 items passed, 7093 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 34 s
    SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

    hold/func/TT          0.004047 ns, cfg_wdata[15] to u_regs.w_data[15]$_DFFE_PP_/D
    hold/func/FF          7e-05 ns, u_port1.regs_crc_errors[0]$_DFF_P_/QN to u_regs.crc_errors[16]$_DFF_P_/D
    output_setup/func/SS  0.012771 ns, u_channel0/phy_tx_cmd_addr[20] to phy0_tx_cmd_addr[20]
    drop/VDD              1.1239 % (at most 2), 7.87 mV; drop/VSS 0.96014 % (at most 2), 6.72 mV
    total                 242.4 mW on the run test=workload, mode func, corner TT
    mutants               30 of 30 caught; control 19 of 20 caught
    coverage              lines 842 of 844 (99.763%), branches 337 of 338 (99.704%)
    goals                 cell_area_um2 14870 (at most 15054), power_mw 242.36 (at most 243.35)

The top's hold at TT, which S4 missed, now has 4.0 ps (``cfg_wdata[15]``
into ``u_regs.w_data[15]``). The top's worst hold at FF is 0.07 ps, on the
``clk_mc`` status register ``u_port1.regs_crc_errors[0]`` into its
``clk_cfg`` capture ``u_regs.crc_errors[16]``, as on L16; the router's
session reads it at 3.8 ps, and flat timing's ``clk_mc`` to ``clk_cfg``
hold at FF at 3.8 ps. The control mutant 93 (``flush_done``) survived
again; it stays in ``signoff/pending``.

Before and after
----------------

Release 1.0.1 (S3) against release 1.1 (S5). Hold buffers are counted by
``make hold-sources`` and costed by ``make hold-cost`` on S5's power checks.
Slack is the sign-off's worst over both modes and all corners; clock
figures are ``make measure``'s at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dlc_channel`` S3
     - ``dlc_channel`` S5
     - ``dlc_top`` S3
     - ``dlc_top`` S5
   * - hold buffers, scheduler inputs
     - 1,475
     - 382
     - 5,494
     - 1,738
   * - hold buffers, SRAM write data
     - 0
     - 0
     - 1,148
     - 309
   * - hold buffers, scan inputs alone
     - 252
     - 114
     - 780
     - 112
   * - hold buffers, output ports
     - 762
     - 633
     - in the last row
     - in the last row
   * - hold buffers, all others
     - 913
     - 345
     - 2,734
     - 1,487
   * - hold buffers, all
     - 3,402
     - 1,474
     - 10,156
     - 3,646
   * - hold buffers' area / power
     - 276.61 um2 / 0.606 mW
     - 121.32 um2 / 0.242 mW
     - 856.49 um2 / 3.510 mW
     - 277.49 um2 / 0.586 mW
   * - cell area (um2)
     - 11,871.2
     - 11,671
     - 15,482
     - 14,870.4
   * - power on the workload at TT (mW)
     - 31.77
     - 31.263
     - 246.32
     - 242.36
   * - worst setup / hold (ps)
     - 20.6 / 3.1
     - 25.8 / 2.0
     - 19.7 / 8.0
     - 12.8 / 0.07
   * - ``clk_mc`` skew (ps)
     - 55.0 within the partition
     - 53.6
     - 71.5 across the block
     - 66.4
   * - ``clk_mc`` insertion (ps)
     - not in the record
     - 245.6 alone
     - 427.5
     - 404.1

Every release 1.1 goal is met: hold buffers at most 2,000 and 4,000, cell
area at most 11,732.9 and 15,053.7 um2, power at most 31.46 and 243.35 mW.
The top's setup fell from 19.7 to 12.8 ps on the transmit outputs and its
hold at FF from 8.0 to 0.07 ps on a status register crossing; both are
open findings (DR35, and the thin FF margin in the README).

Hand-off timing
---------------

``make handoff-timing`` reads the hand-off views in plain STA sessions and
compares their worst slack with the top's run (excerpt of
``build/handoff_work/timing/comparison.txt``)::

    func   FF      hold          +2.902         +0.070         +2.832           other  OUTSIDE
    func   FF      input hold    +6.427         +4.974         +1.453           other  ok
    shift  SS      input setup   +223.873       +230.194       -6.321           same   ok
    shift  FF      hold          +2.902         +0.070         +2.832           other  OUTSIDE
    ERROR func FF hold: +2.902 ps against +0.070 ps at sign-off, +2.832 ps apart (at most 2.0 ps)
    HANDOFF TIMING FAIL

Every other figure agreed within 1.51 ps over all ends and 6.3 ps on port
paths. The sign-off's worst hold at FF is the status crossing
``u_port1.regs_crc_errors[0]`` into ``u_regs.crc_errors[16]`` at 0.07 ps,
and the hand-off session's worst is another end at 2.9 ps, so the hand-off
views read that crossing at least 2.8 ps more optimistic than sign-off. The
same end stood at 0.07 ps on L16, where S4 was stopped before this step.
The cause was not read in this session; the crossing's margin, or the
hand-off session's view of it, is the next work.
