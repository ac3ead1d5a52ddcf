Release 1.1 layouts: the clock tree plan and the hold repair
=============================================================

Layouts L8 to L16 try the clock tree plan of release 1.1 (*Gurnard-DLC
floorplan*, section Clock tree plan) and the changes to the hold repair. Each
was made with ``LAYOUT_THREADS=4`` from the stage that its change touched.
Hold buffers are counted by ``make hold-sources`` on the final netlists; cell
area is that of the cells with signal pins, from the cell LEFs, as the
sign-off counts it; power is the sign-off power check's ``power_mw`` (TT,
workload activity) from ``signoff run ... --only power``. Release 1.0.1's
figures are from make signoff run S3.

The results of L8 to L12 and of the first L11a and L11b were lost with their
machine before they were written down in full; the figures below for those
runs are the ones read at the time. L11a and L11b were made again on commit
1c4c2ae, and their figures here are from those second runs.

.. list-table:: Partition, ``dlc_channel``
   :header-rows: 1

   * - run
     - change against the run before
     - hold buffers
     - cell area (um2)
     - power (mW)
   * - S3
     - release 1.0.1
     - 3,402
     - 11,871.2
     - 31.77
   * - L8
     - clock plan, scan order by arrival, delay cells free in every repair
     - 1,943
     - not kept
     - not run
   * - L9
     - delay cells free only for the hold repair after the tree; hold margin
       5 ps
     - 1,336
     - 11,740.1
     - not run
   * - L10
     - hold margin 10 ps; status taps behind buffers (top only)
     - 1,438
     - 11,729.8
     - 31.601
   * - L11a
     - L10 with ``BUFx2`` (SL) for the late output group
     - 1,412
     - 11,751.6
     - 31.570
   * - L11b
     - L10 without the late output group
     - 1,442
     - 11,763.0
     - 31.492
   * - L13
     - L10's partition, rebuilt on commit eb381e9 (final DEF equal to L10's, SHA-256 1fa08d94...)
     - 1,438
     - 11,729.8
     - 31.601
   * - L13p
     - L13 with power recovery after the setup repair (20 ps kept); the
       repair took it back as saving nothing
     - 1,438
     - 11,713.4
     - 31.523
   * - L14
     - L13p without the late output group (L11b with the recovery call)
     - 1,445
     - 11,716.7
     - 31.326
   * - L16
     - L13 without the late output group, with ``BUFx12f`` as the tree's root
       buffer (commit 6d1bab8)
     - 1,474
     - 11,670.9
     - 31.263

.. list-table:: Top, ``dlc_top``
   :header-rows: 1

   * - run
     - change against the run before
     - hold buffers
     - cell area (um2)
     - flat timing
   * - S3
     - release 1.0.1
     - 10,156
     - 15,482.0
     - PASS
   * - L8
     - as the partition; the resizer made ``HB1xp67`` the buffer of each
       ``tclk_out`` port (33 ps in place of 11 ps)
     - 4,500
     - not kept
     - not run
   * - L9
     - as the partition
     - 4,026
     - 14,888.3
     - not run
   * - L10
     - hold margin 5 ps, status taps behind up to four buffers
     - 3,947
     - 14,833.7
     - FAIL, FF hold -0.03 ps at ``u_port1.head_wdata[89]`` (+3.3 ps alone)
   * - L12
     - hold margin 8 ps
     - 3,618
     - not kept
     - FAIL, FF hold -0.6 ps at ``u_port1.head_cmd[37]``
   * - L13
     - the routed hold fix pads the scheduler inputs 5 ps beyond their
       budget (48 cells)
     - 3,629
     - 14,802.3
     - PASS, FF hold 4.0 ps, SS setup 4.0 ps
   * - L16
     - L16's partition (commit 6d1bab8); the routed fix added 78 cells
     - 3,626
     - 14,869.0
     - PASS, FF hold 1.2 ps, SS setup 17.7 ps

Flat timing and the top alone
-----------------------------

In L12 the end ``u_port1.head_cmd[37]`` met hold at FF by 2.84 ps in the top
alone and missed by 0.62 ps flat, on the same path. The difference is the
input delay's reference register: the top alone takes the register nearest
the mean of the top's ``clk_mc`` registers (``u_port3.side_mem[13][2]``,
clock at 228.02 ps), flat timing the one nearest the mean over the
partitions' registers too (``u_port2.side_mem[15][49]``, 224.56 ps). The
scheduler inputs thus change 3.46 ps earlier flat. Raising the top's hold
margin from 5 to 8 ps (L12) did not cure it, since routing took the end from
the margin down to 2.84 ps and the routed fix mended misses only. In L13
the routed fix reads the scheduler inputs' minimum delay 5 ps early (6 ends
were under 5 ps in L12) and added 48 cells; the top's worst setup at SS
then fell to 3.2 ps alone and 4.0 ps flat.

Measurements of L13 (``make route-check measure``, 5.4 minutes): route check
PASS at both levels; ``clk_mc`` insertion 425.4 ps at SS, skew 66.2 ps across
the block and 44.0 ps within each partition, trunks 166.7 to 186.3 ps;
byte-group spread at most 11.3 ps; flat timing, utilization and SLVT share
(12.1% at the top, routed) within their limits.

Power of the partition
----------------------

Against S3, L13's partition spends 0.36 mW more in its clock network (6.54
against 6.18 mW) and 0.47 mW less in combinational cells (9.80 against
10.27), where the hold buffers are. The 29 buffers of the late output group
report 0.205 mW, with the clock pins that they drive. Without the group
(L11b) the clock network takes 6.40 mW and the hold buffers stay at 1,442,
so the late group pays nothing back in hold cells. The cell area moves by
up to 33 um2 between L10, L11a and L11b on the setup repair's own choices
(``remap`` cells 592, 786 and 989), more than the hold buffers differ.

Power recovery
--------------

L13p and L14 call the repair's power recovery after the setup repair after
the tree, keeping 20 ps of setup (the partition's worst setup there is
16.8 ps). Both times the repair took its changes back; a try with 5 ps kept, begun on the layout of L14 and
stopped before its power check, was taken back the same way. The recovery
thus changed no cell. After the tree's step, L14's database differs from
L11b's in no cell but the hold buffers, whose names are numbered on from
where the taken-back try left the counter (759 names on each side, 539 of
the shared names on another delay cell). From there the hold repair and the
later repairs chose otherwise, and L14 came out 46.3 um2 and 0.166 mW below
L11b: under both goals (11,716.7 um2, 31.326 mW), where L11b missed both
(11,763.0 um2, 31.492 mW). L13p against L13 moved by 16.4 um2 and 0.078 mW
the same way.

So a layout's power and cell area move by up to 0.17 mW and 46 um2 on the
order in which the repair meets its ends, which is more than the partition's
margin to its goals. L14 is not taken as the flow: its gain is that spread,
not a cause removed, and a flow that keeps a call which changes nothing
would claim otherwise. L16 below meets the goal by removing the clock
network's extra power instead.

The clock network against release 1.0.1
----------------------------------------

Release 1.0.1's partition, rebuilt at 92e7807 in this series with
``make layout-channel-final LAYOUT_THREADS=4`` (S3b), gave S3's final DEF
again (SHA-256 929636cd...), 3,402 hold buffers and 11,871.2 um2, and the
power check of today's sign-off command read 31.766 mW on it (S3: 31.77),
with 6.176 mW in the clock network. So the baseline stands, and the clock
network's growth is the layouts' own.

By instance (power check's ``instances.tsv``), S3b has 1,354 clock buffers
drawing 6.085 mW, L11b 1,387 drawing 6.312 mW. The tree builder created
1,285 buffers for L11b's placement against 1,256 for S3's, and it put 143
clock buffers on ``BUFx24`` (the root buffer of ``-root_buf``), most of them
at the roots of the clock gates' branches (``clkbuf_0__0164NN_``), where
S3's tree has 5. The floorplans are equal; the placements differ in 26
cells' masters and 3 names, after the partition's input hold budget changed,
and the tree builder's choices follow from there. The hold buffers' own power fell from 0.606 to 0.241 mW in
the same pair.

Layout L16
----------

L16 removes both causes of the partition's clock power found above: the
late output group (as L11b) and the ``BUFx24`` root buffer that the tree
builder also put behind the clock gates. Its tree has 1,203 clock buffers
(L11b 1,387, S3 1,354), none on ``BUFx24``. The partition came out at
31.263 mW and 11,670.9 um2, under both goals (31.46 mW, 11,732.9 um2), with
1,474 hold buffers. The margin, 0.20 mW and 62 um2, is larger than the
spread seen between L11b and L14, though not by much for the power.

Measurements of L16 at both levels (``make route-check measure``, 5.0
minutes): route check PASS at both levels; flow timing at WC and BC met
(``clk_mc`` setup 13.2 ps at WC and hold 2.6 ps at BC in the partition,
22.9 ps and 2.9 ps at the top); flat timing met (``clk_mc`` hold 1.2 ps at FF on
``u_port2.req_ready_port``, setup 17.7 ps at SS); ``clk_mc`` insertion
404.1 ps at SS, skew 66.4 ps across the block and 53.6 ps within the
partition (S3 55.0 ps), partition insertion 245.6 ps; byte-group spread at
most 10.7 ps; routed utilization 66.2% in the partition; SLVT share 11.2%
in the partition.

Whole run of L16's partition (W16)
----------------------------------

``signoff run signoff/dlc_channel.toml -j 8`` on L16's partition at commit
6d1bab8 (the records of 5d6e5f7 aside), without ``--record``, beside CI
rehearsal C12; 53 minutes. It ended in SIGNOFF FAIL on one item:
``goals`` failed its pending item, since the row that listed ``power_mw`` as
missed was still in ``signoff/pending`` when the run began ("nothing fails
under the pending row dlc_channel:goals:power_mw: remove the row"). The row
was taken out during the run. The goals themselves were met: ``power_mw``
31.263 (goal 31.46) and ``cell_area_um2`` 11,671 (goal 11,732.9). The other
27 checks passed, ``record`` among them (every figure within 2% of
release 1.0.1's record), and ``levels``, ``frozen``, ``antenna``, ``macros``,
``rebuilt`` and ``faults`` had nothing to judge. Excerpt::

    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row dlc_channel:goals:power_mw: remove the row
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=11671 ... power_mw=31.263 period_ns=0.66665 setup_slack_ns=0.025796 hold_slack_ns=0.001958 ...
    SIGNOFF FAIL dlc_channel (not signed off): 27 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Before and after
----------------

Release 1.0.1 (S3) against L16. The partition's figures after are from W16
and ``hold_cost.py`` on its power check (the rows of ``make hold-cost``);
the top's are from layout L16, its measurements and a power check of its
own (``signoff run signoff/dlc_top.toml -j 8 --only power``, 20 minutes,
counting each partition with W16's 31.26 mW), since no whole run of the top
has judged L16 yet. Slack is the sign-off's worst at SS (setup) and
FF (hold) for the partition, and the flow's at WC and BC for the top.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dlc_channel`` S3
     - ``dlc_channel`` L16 (W16)
     - ``dlc_top`` S3
     - ``dlc_top`` L16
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
     - 0
     - 0
   * - hold buffers, all others
     - 913
     - 345
     - 2,734
     - 1,467
   * - hold buffers, all
     - 3,402
     - 1,474
     - 10,156
     - 3,626
   * - hold buffers' area / power
     - 276.61 um2 / 0.606 mW
     - 121.32 um2 / 0.242 mW
     - 856.49 um2 / 3.510 mW
     - not measured
   * - cell area (um2)
     - 11,871.2
     - 11,670.9
     - 15,482.0
     - 14,869.0
   * - power (mW)
     - 31.77
     - 31.263
     - 246.32 (119.26 own)
     - 242.36 (117.31 own; goal 243.35)
   * - worst setup / hold (ps)
     - 20.6 / 3.1
     - 25.8 / 2.0
     - 19.7 / 8.0
     - 22.9 / 2.9 (flow)
   * - ``clk_mc`` skew at SS (ps)
     - 55.0 within the partition
     - 53.6
     - 71.5 across the block
     - 66.4
   * - ``clk_mc`` insertion at SS (ps)
     - not in the record
     - 245.6 alone
     - 427.5
     - 404.1

The top's rows are those of ``make hold-sources``. Its last row grew against
L10's 1,138: 733 of L16's 1,467 buffers sit on the partitions' transmit
outputs to ``phyN_tx_*`` (292 in S3's row, 437 in L12's count of
``phyN_tx_data`` alone), behind the partition's new tree.

Those paths were read afterwards on L16's routed top at FF and SS (the
flow's own timing session with the routed parasitics, bits 0, 100, 214 and
218 of ``phy0_tx_data``, 218 and 236 of ``phy2_tx_data``, and the four
worst ends of channels 0 and 2). 689 of the 733 buffers are single ``HB1xp67`` cells
on ``phyN_tx_data`` bits (36 on ``phyN_tx_cmd_addr``, eight on the valid
flags), so 689 of the 1,152 data bits carry one. A bit leaves the
partition's pin 124 to 136 ps after ``pclk`` at the top's port at FF (17 ps
of the top's ``pclk`` buffer and wire, the rest inside the partition's
view) and passes one output buffer of 14 to 17 ps, about 158 to 162 ps in
all. The forwarded clock reaches ``tclk_out[N]`` after 46.4 ps, so the
window's -100 ps, 8 ps of uncertainty and 2.4 ps of common path ask for at
least 152.0 ps, and the top's repair after the tree pads every end under
its margin of 8 ps, that is under 160 ps. Bits that arrive between 152 and
160 ps take one ``HB1xp67`` of 12.6 to 16.6 ps (``phy0_tx_data[214]``: 141.3
ps at the pin, 18.8 ps of slack with the cell); the others need none
(``phy0_tx_data[100]``, 17.4 ps without one). The cells cost setup at SS,
where one adds 38 to 44 ps. The transmit window's worst setup at SS fell
from +27.3 ps in S3 to +12.4 ps on L16 (``phy0_tx_cmd_addr[20]``, behind
``hold35647``, in the flow's routed report at WC), while the bits read above
keep 160 ps or more. The partition pads its
transmit outputs against its own window of -105 ps with its margin of 10 ps
at its pin, before the top's output buffer, so its pad and the top's
margin overlap by a few ps on most bits. Aligning the two, or leaving the
transmit ports out of the top's margin, would remove most of these cells;
neither was tried in release 1.1, and the cells stay counted in its
figures.
