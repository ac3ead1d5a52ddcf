T3: the top's own scan chains and its static drop
=================================================

Run T3 took the top from synthesis to GDS with the flow of commit 9187eb4
(``make layout-top-final LAYOUT_THREADS=4``, 9 minutes), against layout
L2's partition views. It differs from L2 at the top in two ways: the top's
own flops are on eleven chains instead of four, and the top's last row is
gone. The drop was then read with ``signoff run signoff/dlc_top.toml --only
ir -j 2`` (T3a, 37 minutes) and the timing with ``--only slack,electrical
-j 4`` (T3b), each into a folder of its own.

Scan chains
-----------

On layout L2 the top's three ``clk_mc`` chains held 7,393 flops each, so a
scan load of the top took 7,393 shift cycles against 2,347 for the
partition's longest chain (``rclk``). The top now has ten ``clk_mc`` chains and
one ``clk_cfg`` chain on ``scan_in[42:32]`` and ``scan_out[42:32]``. The
derivation is in the floorplan notes (Scan). The stitch report, the layout
check and the shift simulation of the final netlists agree on every length.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - flops, L2
     - flops, T3
   * - partition
     - 0 to 5
     - ``clk_mc``
     - 2,245 or 2,246
     - same views
   * - partition
     - 6
     - ``rclk``
     - 2,347
     - same views
   * - partition
     - 7
     - ``pclk``
     - 644
     - same views
   * - top
     - 32, 33, 35 (L2); 32 to 41 (T3)
     - ``clk_mc``
     - 7,393, 7,394, 7,393
     - 2,218 each
   * - top
     - 34 (L2); 42 (T3)
     - ``clk_cfg``
     - 532
     - 532

::

    shift: 43 chains, longest 2347, 9388 cycles of 4.0 ns
       41   2218      0    7170      0       0     -1  PASS
       42    532      0    8856      0       0     -1  PASS
    SCAN PASS

The scan shift's bad input moved with the ``clk_cfg`` chain to bit 42, and
its chain reading still fails on it.

Static drop
-----------

T2a read 3.10% on VSS at the ``clk_cfg`` root buffer on the north edge. Its
drop map shows that the whole excess sits on the last row: the worst VSS
drop per row near the middle of the north edge is 0.6 mV at y = 241.92 um,
0.9 mV at 242.46 and 2.1 mV at 243.00, and then 21.7 mV on the rail at
243.54, the die's edge. That rail is the last row's top rail and carries
VSS. The north pins stand on M3 and M5 along that edge, and they keep the
grid's via stacks from the M5 straps off the rail. It was fed at 53 of the
154 strap positions, with none from x = 383.7 to 486.3 um. The ``clk_cfg``
root and six buffers of its alignment chain stood in the last row within
that gap, beside the clock ports, and drew their ground current along up to
50 um of 0.018 um rail (the ``clk_mc`` root stood one row lower, at 2.1
mV). VDD has no rail on the edge (its last rail, at 243.27, had vias at
every strap), which is why VSS alone failed.

The top's floorplan now removes the row whose top edge is the die's north
edge, before the taps are placed. The last row's top rail is then VDD at
243.27, fed at every strap, and the ``clk_cfg`` root stands one row lower
with its VSS on the rail at 243.00.

::

    T2a  fail drop/VSS: 3.0989 % (at most 2), 21.7 mV at clkbuf_0_clk_cfg (418.554, 243.54)
    T3a  pass drop/VDD: 1.2737 % (at most 2), 8.92 mV at clkbuf_7_6_0_clk_mc (642.384, 162.81)
    T3a  pass drop/VSS: 1.1879 % (at most 2), 8.31 mV at clkbuf_10_48__f_clk_mc (679.212, 187.92)
            note: static, with ideal supplies: VDD over its 77 pin shapes on M7; VSS over its 77 pin shapes on M7

.. list-table::
   :header-rows: 1

   * - rail
     - T2a (L2)
     - T3a
     - ``clk_cfg`` root, T3a
   * - VDD
     - 1.73%, 12.1 mV, beside an SRAM row end
     - 1.27%, 8.9 mV, beside an SRAM row end
     - 2.2 mV
   * - VSS
     - 3.10%, 21.7 mV, ``clk_cfg`` root
     - 1.19%, 8.3 mV, beside an SRAM row end
     - 2.9 mV

Both worst points of T3a lie where rows end at an SRAM's halo, far from the
north edge. VDD's worst point moved with the new placement, since the
removed row changes the grid only at the north edge. T3a failed only on the
pending row for this check, which is now gone.

Timing and repair
-----------------

Slack by the router's timer with the extracted SPEF (``make route-check``),
functional constraints:

.. list-table::
   :header-rows: 1

   * - run
     - worst setup, SS (ps)
     - worst hold, FF (ps)
     - hold buffers (tree stage, global route, routed)
     - cells without fill and taps
     - utilization, routed
   * - L2
     - +17.6
     - +2.5
     -
     - 89,339
     - 17.6%
   * - T3
     - +11.0 (``clk_mc``)
     - +4.6 (``clk_mc``)
     - 7,401, 3,551, 0
     - 89,818
     - 17.6%

The router's DRC report is empty and every net is routed. The final netlist
of T3 was proved equal to the RTL with scan held off (100 s).

T3b passed every item of slack and electrical in both modes at all three
corners (16 minutes, ``-j 4``). The worst hold is again into an SRAM's write
data at FF, and the new scan ports time with room::

    PASS  electrical   13 of 13 items passed, 932 s
    PASS  slack        36 of 36 items passed, 936 s
    figures: period_ns=0.66665 setup_slack_ns=0.015746 hold_slack_ns=0.000922
    pass hold/func/FF 0.000922 ns (at least 0), u_port2.head_wdata[16]$_DFFE_PP_/QN to u_port2.u_replay_lo.u_ram/wd_in[16]
    pass output_hold/shift/SS 0.082076 ns (at least 0), u_regs.cfg_rdata[28]$_DFFE_PP_/QN to scan_out[42]

.. list-table::
   :header-rows: 1

   * - sign-off run
     - setup (ps)
     - hold (ps)
   * - T2b (L2)
     - +19.4
     - +0.7
   * - T3b
     - +15.7
     - +0.9

Other checks
------------

Single checks on T3, each into its own folder, all passed: lock, design and
bench on the RTL with the wider ports (bench 24 of 24), structure (7 of 7),
and placement, macros, grid and routing (27 minutes at ``-j 4``; antenna is
not applicable on this kit). Placement and grid passed with the last row
gone::

    PASS  placement    4 of 4 items passed, 103 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  macros       11 of 11 items passed, 779 s
    PASS  routing      5 of 5 items passed, 1626 s

The flow's own checks passed too: ``make lint bench equiv layout-check
route-check scan-sim reset-check equiv-layout-top``.

Not checked
-----------

No whole sign-off run has taken layout T3. DRC, LVS, the timing audit,
gatesim, crossings and power were not run on it, so the north edge without
its last row has not been through the DRC deck. The measurements of
``doc/measurements.rst`` (clock insertion, skew, byte groups) were not made
again. The partition's outline is still being changed, so the top is laid
out again on the new partition views.
