R3, R4, T2a and T2b: sign-off runs on layout L2
===============================================

R3 is a whole run of the partition, ``signoff run signoff/dlc_channel.toml
-j 5 --record``, on layout L2. T2a and T2b ran the top's checks that T1 had
left open or that L2 changed, with ``--only``: T2a took ``ir``,
``structure`` and ``crossings``, T2b took ``slack``, ``electrical``,
``parasitics``, ``gatesim`` and ``power``. The top's timing audit and DRC
take the longest part of a top run and were not run again on L2.

R3
--

Every check of the partition passed. The verdict still reads SIGNOFF FAIL,
because the run started while ``signoff/pending`` held rows for four of the
checks (gatesim, crossings, slack, record), and a row under which nothing
fails is itself a failure. Those rows are now gone. The partition is not
signed off until a run prints SIGNOFF PASS.

::

    PASS  lvs          7 of 7 items passed, 478 s
    PASS  equiv        5 of 5 items passed, 538 s
    FAIL  slack        30 of 31 items passed, 1359 s
            fail pending/*: nothing fails under the pending row dlc_channel:slack: remove the row
    PASS  exceptions   3 of 3 items passed, 4056 s
    PASS  clocks       22 of 22 items passed, 4057 s
    PASS  ir           2 of 2 items passed, 4107 s
    PASS  drc          3 of 3 items passed, 4144 s
    FAIL  gatesim      22 of 23 items passed, 4156 s
            fail pending/*: nothing fails under the pending row dlc_channel:gatesim: remove the row
    PASS  mutants      2 of 2 items passed, 4291 s
    figures: ... power_mw=31.649 period_ns=0.66665 ...

R4
--

R4 repeated the whole run of the partition on layout L2 at commit feb3a6a,
with the stale rows gone from ``signoff/pending`` (``-j 8 --record``; 53
minutes). It passed every check and signs the partition off::

    PASS  slack        30 of 30 items passed, 676 s
    PASS  crossings    10 of 10 items passed, 845 s
    PASS  drc          3 of 3 items passed, 2293 s
    PASS  gatesim      22 of 22 items passed, 2307 s
    PASS  ir           2 of 2 items passed, 2746 s
    PASS  exceptions   3 of 3 items passed, 3149 s
    PASS  clocks       22 of 22 items passed, 3150 s
    figures: ... power_mw=31.649 period_ns=0.66665 setup_slack_ns=0.015506 hold_slack_ns=0.00563 ...
    SIGNOFF PASS dlc_channel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

T2a
---

Structure and crossings passed (and failed only on their rows). The static
drop on VDD is now within 2%, fed over the 77 M7 strap pins of each supply;
VSS is not::

    OPEN  ir           1 of 2 items passed, 2802 s
            fail drop/VSS: 3.0989 % (at most 2), 21.7 mV at clkbuf_0_clk_cfg (418.554, 243.54)
            note: static, with ideal supplies: VDD over its 77 pin shapes on M7; VSS over its 77 pin shapes on M7

The worst point is the root buffer of the ``clk_cfg`` tree, beside its
chain of alignment buffers and the ``clk_mc`` root at the middle of the north
edge, where the grid has no strap beyond the last row. It stands in
``signoff/pending``.

T2b
---

Every item passed; the run failed only on the rows that
``signoff/pending`` still held. gatesim passed every run of the bench on
the synthesized and the final netlist, from seeds 1 to 3 and from all ones,
now that the checks wait for reset.

::

    figures: power_mw=120.34 period_ns=0.66665 setup_slack_ns=0.019406 hold_slack_ns=0.000666
    pass 0.000666 ns (at least 0), u_port2.head_wdata[4]$_DFFE_PP_/QN to
    u_port2.u_replay_lo.u_ram/wd_in[4]

The top's worst hold at FF, 0.7 ps into an SRAM's write data, is thin; the
flat timing of M2 reads 2.5 ps on the same kind of path.
