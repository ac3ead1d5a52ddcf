Run S4: make signoff on layout L16
==================================

Run S4 is ``make signoff RUN=S4`` in a fresh clone of commit 08070c5, with
``build/`` a link to an empty folder, started on 2026-12-23 at 00:38 with
sign-off command version 1.6d. It rebuilt both levels from synthesis to
GDS. The final DEFs equal layout L16's (SHA-256 655e5b6f... for the
partition, 7fc134b1... for the top). The partition ended in SIGNOFF PASS and
every own check passed, but the top failed ``slack`` on hold at the typical
corner, so S4 signs off nothing. It was stopped at 03:39, after the top's
``mutants`` check, to leave the machine to run S5.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - layout of ``dlc_channel``, synthesis to GDS and its timing views
     - 00:38 to 00:51
     - done, DEF equal to L16's
   * - layout of ``dlc_top``, synthesis to GDS
     - 00:51 to 00:59
     - done, DEF equal to L16's
   * - own checks: testbench and its bad copies, measurements, scan shift,
       reset check, route check, skew report, hand-off views
     - 00:59 to 01:06
     - every one passed
   * - ``signoff run signoff/dlc_channel.toml -j 8 --record``
     - 00:59 to 01:48
     - SIGNOFF PASS, 26 passed
   * - ``signoff run signoff/dlc_top.toml -j 8 --record``
     - 01:48 to 03:39
     - ``slack`` failed; stopped after ``mutants``

The clone lay where the sign-off command found no locked copy to compare
with, so ``lock`` was not applicable in both runs. ``signoff run ... --only
lock`` at the main checkout, on the same ``tb/`` and ``signoff/`` files,
passed 3 of 3 at both levels.

Partition
---------

::

    PASS  slack        30 of 30 items passed, 500 s
    PASS  bench        17 of 17 items passed, 1172 s
    PASS  mutants      2 of 2 items passed, 2307 s
    PASS  power        5 of 5 items passed, 2561 s
    PASS  ir           2 of 2 items passed, 2700 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dlc_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

    output_setup/func/SS  0.025796 ns, u_gearbox.phy_tx_data[175]$_DFF_P_/QN to phy_tx_data[175]
    hold/func/FF          0.001958 ns, scan_in[0] to u_window.g_slot[1].wdata[36]$_DFF_P_/SI
    drop/VDD              0.75371 % (at most 1), 5.28 mV at clkbuf_5_22__f_clk_mc
    total                 31.26 mW on the run test=workload, mode func, corner TT
    goals                 cell_area_um2 11671 (at most 11733), power_mw 31.263 (at most 31.46)

Top
---

::

    PASS  parasitics   3 of 3 items passed, 1192 s
    FAIL  slack        34 of 36 items passed, 1203 s
            fail hold/func/TT: -0.00272 ns (at least 0), cfg_wdata[3] to u_regs.w_data[3]$_DFFE_PP_/D; 6 of 53679 endpoints miss, by 0.008272 ns in all
            fail hold/shift/TT: -0.00272 ns (at least 0), cfg_wdata[3] to u_regs.w_data[3]$_DFFE_PP_/D; 6 of 53679 endpoints miss, by 0.008272 ns in all
    PASS  power        12 of 12 items passed, 1873 s
    PASS  lvs          7 of 7 items passed, 2238 s
    PASS  gatesim      24 of 24 items passed, 2556 s
    PASS  ir           2 of 2 items passed, 2663 s
    PASS  routing      5 of 5 items passed, 3513 s
    PASS  mutants      2 of 2 items passed, 5201 s

Every check before ``mutants`` passed but ``slack``. ``exceptions``,
``clocks``, ``constrained``, ``sdc``, ``drc``, ``levels``, ``goals``,
``faults`` and ``record`` were not reached. The control mutant 93
(``flush_done``'s pointer compare) survived again, as listed in
``signoff/pending``.

Cause and fix
-------------

The layout's routed hold fix ran at FF and SS only, and sign-off times hold
at TT too. The ``cfg_*`` inputs count from a reference register at the mean
``clk_cfg`` arrival, which sign-off takes again at each corner
(``u_regs.cfg_wready`` at SS, ``u_regs.retrains[15]`` at FF). Since release
1.1 the status registers hang on taps of the alignment chain, so the
``clk_cfg`` registers arrive in two groups, and at TT the reference was the
early status register ``u_regs.ack_errors[24]``, 69 ps before the capture
register ``u_regs.w_data[3]``::

    0.2698 ^ u_regs.ack_errors[24]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    0.3451   data arrival time
    0.3385 ^ u_regs.w_data[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.3478   data required time
   -0.0027   slack (VIOLATED)

The router's own session at TT read this end at -0.3 ps. The routed fix
now has a typical session as well (commit dddfe3b). It mends the misses and
gives every end still under 6 ps a buffer of its own, without the scheduler
allowance. Trials on L16's routed top with the repair's own margin at 6 ps
put in 1,322 cells with the allowance and 917 without it, for 20 ends, and
were not kept.

The result is layout L17, built in the main checkout. Only the top changed,
by 20 cells (8 from the repair, 12 of its own). In the router's sessions its
worst hold is 6.4 ps at TT, 2.9 ps at FF, and setup at SS is 22.9 ps as
before. ``signoff run signoff/dlc_top.toml --only slack`` on L17 passed 36
of 36 items::

    hold/func/TT   0.004047 ns, cfg_wdata[15] to u_regs.w_data[15]$_DFFE_PP_/D
    hold/func/FF   7e-05 ns, u_port1.regs_crc_errors[0]$_DFF_P_/QN to u_regs.crc_errors[16]$_DFF_P_/D
    setup_slack_ns 0.012771

The FF hold end, a ``clk_mc`` status register into its ``clk_cfg`` capture,
had the same 0.07 ps on L16 and is met by that much only; the router's
session reads it at 3.8 ps. ``make hold-sources`` now counts the routed fix's
own buffers (``hold_ecoN``), which L16 did not have. L17's top carries 3,646
hold buffers.
