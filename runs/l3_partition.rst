L3: scan order by leaf net and the partition at 68%
===================================================

Layout L3 is the partition alone, from floorplan to views, with the flow of
this branch (``make layout-channel-final LAYOUT_THREADS=4``, then
``layout-abstract``). Two intermediate layouts are named below. L3a is the
former outline (194.4 x 98.28 um) with the new scan order, and L3b the first
outline derived at 68%. The top was not laid out again.

Hold buffers on the scan chains
-------------------------------

Layout L2 added 6,334 hold buffers to the partition (4,930 at the tree stage,
1,404 after global routing). At the tree stage 1,956 of them drove SI pins
alone, 1,934 D pins and 840 output ports. The stitch orders each chain by
location, before the tree exists, so 10,656 of the 16,457 links between
neighbours joined flops on different leaf nets, many of them behind
different clock gates. The tree builder balances a gated branch only
roughly, and the two flops of such a link differed in arrival by up to 30 ps
at FF. The QN to SI path has no logic to absorb that, so the hold repair,
which aims at 10 ps above the requirement, padded most of them. Before the
repair (``flow/report_scan_hold.tcl`` at FF on the tree stage's snapshot
taken ahead of the repair, ``CTS_SNAPSHOTS=1``)::

    chain links 16457, on one leaf net 5801 (35.2%), across leaf nets 10656
    SI ends under the 10 ps margin: 1859 (one leaf 7, across leaves 1845, from a port 7)
    worst SI hold slack (ps): one leaf 7.1, across leaves -15.4, from a port -37.4

Of those 1,859 ends, 179 failed hold and 1,680 lay within the margin. The
worst link ran from ``u_tx_fifo.g_entry[6].data[392]`` (clock gate of
entry 6, leaf 109.4 ps) to ``u_tx_fifo.g_entry[4].data[392]`` (gate of entry
4, leaf 139.1 ps), with the QN pin driving the SI pin directly.

``flow/scan_reorder.tcl`` now orders each chain again after the tree and
before the repair (``post_cts.tcl``). It keeps each chain's ends, clock and
flops, groups the flops by the clock net at their CLK pin, walks the groups
in the order of their mean position along the stitch's serpentine and each
group nearest neighbour first, and rewrites the chain report. On the same
tree it left 1,361 links across leaf nets and 156 SI ends under the margin
(138 across leaves, 11 on one leaf, 7 from a scan input port). The reorder
stops on a cut chain (``make layout-scan-reorder-check``)::

    [ERROR FLW-0941] Scan reorder: chain 0 reaches 0 scan inputs after u_window.g_slot\[1\].wdata\[68\]$_DFF_P_.

After routing, L3 has 252 hold buffers that end on SI pins (of 3,402), and
no SI end has less than 2.4 ps of hold at FF (``make layout-scan-hold
STAGE=6_final CORNER=BC``)::

    chain links 16457, on one leaf net 14978 (91.0%), across leaf nets 1479
    SI ends under the 10 ps margin: 9 (one leaf 0, across leaves 7, from a port 2)
    worst SI hold slack (ps): one leaf none, across leaves 8.3, from a port 2.4
    hold buffers 3402, by the pins they reach: A1 8, A2 2, B 4, B1 6, B2 108, D 2236, SI 252, mixed 24, port 762

The worst flop-to-flop link left joins two window entries behind different
gates (``u_window.g_entry[129].cmd[33]`` to ``g_entry[143].cmd[33]``), and
the worst of all is the scan port ``scan_in`` into a chain's first flop.

With the reorder, a hold margin of 5 ps in place of 10 saved 12 of 4,205
buffers on L3a and left 1 ps less hold at FF, so the margin stays. The
buffers that remain are mostly on D pins and output ports, which the reorder
does not touch. The final netlist of L3 passes the scan shift of all eight
chains and is proved equal to the RTL with scan held off (59 s).

The partition at 68%
--------------------

The outline now holds the routed cells and taps at 68% (``doc/floorplan.rst``,
Partition outline). L3a routed 11,945 um2 of cells and taps, 7.5% over the
scan-swapped netlist. The outline derived from that (L3b, 187.92 x 95.04 um)
routed clean but took 12,031 um2, 68.5% of its core, because the denser
placement took more SLVT cells. Derived again from L3b's 8.25%, the outline
is 188.352 x 95.58 um, and L3 fills 67.3% of it.

Pins, placement regions and grid follow the outline by query. Global routing
left edges over the adjusted capacity only, every one of them with free
tracks, and timing met before detailed routing (SS setup +0.2 ps, FF hold
+10.0 ps at ``5_1_grt``)::

    [INFO GRT-9010] 185 gcell edges exceed the adjusted capacity by 189 tracks; all have free tracks.

On L3b the partition's ``clk_mc`` skew was not measured. On the first pass
at the final outline it measured 62.0 ps at SS after routing, over the
partition's 60 ps. The 40 flops behind the gate of ``u_window.g_entry[95]``
were clocked about 25 ps after all others, since that ``ICGx1`` drove a 65 um
wire to its branch. The tree is now evened out once after it is built, by
the tree balance hook (see ``tools/README.rst``), which brought the skew to
55.0 ps and the insertion from 267.5 to 257.7 ps. That run is L3.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - L2
     - L3a
     - L3
   * - die (um)
     - 194.4 x 98.28
     - 194.4 x 98.28
     - 188.352 x 95.58
   * - die area (um2)
     - 19,105.6
     - 19,105.6
     - 18,002.7
   * - hold buffers (tree stage, global route, routed)
     - 6,334 (4,930, 1,404, 0)
     - 4,205 (3,130, 1,076, 0)
     - 3,402 (3,333, 70, 0)
   * - hold buffers ending on SI pins, routed
     - not counted (1,956 at the tree stage)
     - 239
     - 252
   * - cells without fill and taps
     - 76,364
     - 74,264
     - 74,045
   * - cell area with taps, routed (um2)
     - 12,096
     - 11,945
     - 11,928
   * - cell area by sign-off (um2)
     - 12,034.5 (R4)
     - not run
     - 11,871
   * - utilization, placed and routed
     - 60.1%, 64.3%
     - 60.1%, 63.5%
     - 64.1%, 67.3%
   * - SLVT share of cells, routed
     - 10.0%
     - 10.5%
     - 11.9%
   * - setup WNS at SS, TNS
     - +13.5 ps, 0
     - +14.6 ps, 0
     - +11.1 ps, 0
   * - hold WNS at FF, TNS
     - +5.4 ps, 0
     - +6.8 ps, 0
     - +2.7 ps, 0
   * - hold WNS at FF, shift mode
     - not run
     - not run
     - +2.4 ps
   * - ``clk_mc`` skew and insertion in the partition, SS
     - 47.2 ps, 247 ps
     - not run
     - 55.0 ps, 257.7 ps
   * - global route, edges over the adjusted capacity
     - not kept
     - 245, all with free tracks
     - 185, all with free tracks
   * - router DRC, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0

L2's figures are from ``runs/README.rst`` and measurement M2. The timing is
``make layout-timing`` on ``6_final`` with the extracted SPEF, one corner a
session. The worst setup of L3 is on ``clk_mc`` (``tclk_out`` +19.2 ps), the
worst hold at FF on ``tclk_out`` (``clk_mc`` +3.6 ps), and in the shift mode
on ``replay_rdata[152]`` into its register. The skew is the partition's
``clk_mc`` alone, from ``flow/measure/clocks.tcl``.

Checks run
----------

* ``flow/check_layout.py`` on L3's placed DEF (die equal to the derived
  outline, 64.1%, chains of 2,246 to 644 flops) and on its tree stage's DEF,
  and the moved-pin case, which failed as it must.
* ``flow/check_route.py`` on L3: DRC 0, 75,140 nets and none unrouted, no
  negative slack; the case with one net's wires taken out failed as it must.
* ``make scan-sim-channel``: SCAN PASS on all eight chains, and the mutant
  failed. ``make equiv-layout-channel``: equivalent, 59 s.
* ``signoff run signoff/dlc_channel.toml --only placement,routing,goals``:
  placement and routing passed, and goals failed only on the stale row of
  ``signoff/pending``. Without the row, ``--only placement,goals`` passed::

      PASS  routing      6 of 6 items passed, 567 s
      PASS  goals        1 of 1 items passed, 0 s
      figures: die_area_um2=18003 core_area_um2=17718 cell_area_um2=11871

Open
----

* No whole sign-off run has judged L3, and its shift mode and the SS
  hold were timed by the flow only.
* The top is still laid out on the former partition. Its outline derives to
  803.52 x 240.84 um (193,520 um2) with the new views.
* The tree balance hook is not used at the top yet.
* About 2,200 hold buffers still pad D pins and 760 pad output ports. These
  were not examined.
