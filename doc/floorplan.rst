Gurnard-DLC floorplan
=====================

The channel partition ``dlc_channel`` is hardened once and placed four times,
unmirrored, in a row along the south edge of ``dlc_top``. Each copy has its
PHY pins on its south edge, facing the PHY, and its core pins on its north
edge, facing its four ``fakeram_256x128`` SRAMs and, beyond them, its
scheduler port on the top's north edge. Data therefore run in straight
columns: PHY, coder or decoder slice, window, SRAM wrapper, scheduler.

This note derives the outlines, the pin plan, the placement regions, the
power grid and the scan chains. The layout scripts compute every figure below
from the synthesized netlists and the settings of each level, so the tables
give the rules and the values they produced for the netlists at hand.

Partition outline
-----------------

The outline holds the routed partition's cells and taps at 68% utilization,
at an aspect ratio of 2:1. It is computed from the synthesized cell area after
the swap of every flop to its scan twin (an ASAP7 ``DFFHQNx1`` takes
0.2916 um2 and its twin ``SDFHx1`` 0.3645 um2, 25% more), grown by the
margin that a routed layout of the same netlist added for the clock tree,
hold and repair buffers and taps:

* core area = scan-swapped area x (1 + margin) / 0.68
* core height = sqrt(core area / 2), rounded up to a pair of rows (0.54 um)
* core width = core area / height, rounded up to 0.432 um (eight sites of
  0.054 um, and whole M3 and M5 track pitches)
* die = core with 0.432 um at each side and 0.54 um at top and bottom

The margin is 8.25% (``FLOORPLAN_MARGIN``). Layout L3a, the former outline
with the scan chains ordered by leaf net, routed 11,945 um2 of cells and taps,
7.5% over the scan-swapped area. The outline derived from that (layout L3b,
187.92 x 95.04 um) routed 12,031 um2, 8.25% over and 68.5% of its core, since
the denser placement took more SLVT cells. The outline was derived once more
from L3b's figure. Layout L3 on it fills 67.3% of its core after routing
(11,928 um2) and 64.1% after placement, and the check holds the placed
partition to 68%.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - cell area (um2)
     - after scan swap (um2)
     - core (um)
     - die (um)
   * - delivered netlist
     - 64,064
     - 16,465
     - 9,931.2
     - 11,131.5
     - 187.92 x 94.5
     - 188.784 x 95.58 (18,043.98 um2)

Partition pins
--------------

Pins stand on the two long edges only, on M3 and M5 in turn, so neighbours
never share a track. The edges are cut into a middle zone of 22 um and two
halves, each half into nine slices, one for each PHY pin of a byte group.

.. list-table::
   :header-rows: 1

   * - edge
     - zone
     - pins, west to east
   * - south
     - slices 0 to 8 (west half)
     - for PHY pin p, ``phy_tx_data[16p+k]`` and ``phy_rx_data[16p+k]`` in
       turn, k = 0 to 15
   * - south
     - middle
     - transmit control (``phy_tx_cmd_*``, ``phy_tx_valid``,
       ``phy_tx_first``), ``prst_n``, ``pclk``, ``tclk_out``, ``rclk``,
       ``rrst_n``, receive control, ``phy_train_*``
   * - south
     - slices 9 to 17 (east half)
     - as the west half, byte group 1
   * - north
     - DQ slices
     - ``req_wdata[k]``, ``replay_rdata[k]``, ``rsp_rdata[k]`` in turn, for
       the 16 bits k that the slice's DQ pin carries
   * - north
     - middle
     - all other ports in name order, ``clk_mc`` at the centre

There are 623 pins on the south edge and 969 on the north edge. A slice is
9.17 um wide, so the south pins stand 0.29 um apart (0.25 um at the least,
on their tracks), the north pins 0.19 um in a slice (0.11 um) and 0.075 um
at the least in the north middle zone, against track pitches of 0.036 um
(M3) and 0.048 um (M5). The DBI slices carry no north pins.

Placement regions
-----------------

The router's placer closes every region that holds cells to all other cells,
whatever the region's type. Regions therefore hold registers alone, packed to
70%, and serve as anchors; the logic between registers follows them by wire
length. Registers are sorted by connectivity, not by name:

* the south band (full width, along the south edge) holds the registers that
  the PHY inputs write and those that drive the PHY outputs: the capture
  entries and the launch flops;
* slice p holds the registers within four register stages of PHY pin p's
  south registers and of no other pin (a DQ pin may share a register with
  its group's DBI pin), in a box across the pin's slice, midway up;
* the north band holds the remaining registers that the core ports reach
  through at most three cells: request stage, results and status.

Tracing stops at nets of more than 40 pins, so that enables, resets and
selects do not join unrelated registers. The window itself is not bound. On
the full-size trial netlist, a north band that held all 128 window entries
left their compare and read logic below the band, and global routing at
placement found 16,006 gcell edges over capacity (by up to 34 tracks). With
the north band limited to the port registers it found 1,906 (by up to 7).

Top outline
-----------

The top's outline follows from the partition's abstract and the SRAM's size
(16.72 x 84 um), not from its own cells, which fill under 10% of it.

.. list-table::
   :header-rows: 1

   * - dimension
     - rule
     - derived for the delivered partition (um)
   * - width
     - four partitions, three channels of 10 um (12 um at most), 10 um at
       each side
     - 805.248
   * - partition row
     - 6 um above the south edge, for the PHY port buffers
     - 6.48 to 102.06
   * - SRAM row
     - 12 um above the partitions
     - 114.48 to 198.48
   * - north band
     - 40 um or more above the SRAMs and their 2 um halo, for the scheduler
       registers, ``dlc_regs`` and the north pins
     - 42.36
   * - height
     - sum of the above
     - 240.84

The figures above are what ``flow/floorplan.py`` derives from the partition
of layout L19, with the north band at its 40 um, where the top's own cells
need less. The top of layout L21 is laid out on them (193,936 um2).

Over each byte group of a partition stands a pair of SRAMs whose pin edges
face each other across a 20 um wrapper channel: the west macro mirrored
(``MY``), the east one as drawn, since the macro's pins lie on its west edge
on M4. The pair over byte group 0 holds ``u_replay_lo`` (west) and
``u_reorder_lo`` (east), the pair over group 1 the ``_hi`` halves, so each
pair stores the bits that its half of the partition carries. A 2 um halo
around every macro stays free of cells.

Top pins
--------

A top port wired to exactly one partition pin stands straight under or over
it, on the same layer: every PHY port, ``pclk[N]``, ``rclk[N]``,
``tclk_out[N]``, the PHY resets and the partitions' scan ports. A scheduler
port bit stands over the partition pin of the same bit (``schN_req_*`` over
``req_*``, ``schN_rsp_*`` over ``rsp_*``), and the port's other bits share
30 um at the middle of the partition's north edge. Everything else, the
register port, ``clk_mc`` and ``clk_cfg`` at the centre, the resets and the
top's own scan ports, takes 30 um at the middle of the top's north edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - levels
   * - M1, M2
     - horizontal rails
     - 0.018
     - 0.54
     - both
   * - M5
     - vertical
     - 0.12
     - 5.4
     - both
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - both; the partition's supply pins
   * - M7
     - vertical
     - 0.544
     - 10.8
     - top, over the partitions too
   * - M5 over each SRAM
     - vertical
     - 0.12
     - 2.16
     - top

The partition's M6 straps run to its outline, and its abstract offers them as
supply pins, which the top's M7 straps cross and join. The vias between M6
and M7 get a cut pitch of 0.078 um, since those that pdngen packs by default
stand 34 nm apart and the rules want 45. Each SRAM's supply pins run across
it on M4 and are joined by the SRAM grid's M5 straps to the core grid's M6.
Once the grid is built, the flow checks that every shape of VDD and VSS is
connected.

The top has no row along its south or north edge. The first row's lower
rail and the last row's upper rail are VSS and lie on the die edges among
the pins, which keep the M5 straps' vias off them, so such a rail is fed
only between pin groups (53 of 154 strap positions on the north edge of
layout L2). With the last row in, the clock roots and the ``clk_cfg``
alignment chain read 3.10% of static drop on VSS (run T2a). With only the
last row removed, a hold buffer on the first row read 2.89% (run T4, layout
L3). With both removed, the outer rails are VDD, fed at every strap, and
runs T5a and S3 on layout L4 read 1.29% on VDD and 1.28% on VSS.

Clock tree plan
---------------

The ``clk_mc`` tree is built by the tree builder at each level and then
shaped by a post-tree step, ahead of the scan reorder and the timing repair,
so that a few register groups are clocked where their hold needs little
padding. Release 1.0.1 left every group where the tree builder put it
(figures below from S3), and its hold repair padded the difference
(*Gurnard-DLC power and supply drop*, section Hold buffers).

Arrivals here are taken midway between the early and the late arrival with
the 5% derates, as the port budgets take them, and given as offsets from the
mean over the level's ``clk_mc`` registers. SRAMs, partitions and clock gates
are not in that mean. At FF the top's mean is 239.4 ps and the partition's,
alone, 122.0 ps; at SS 359.9 ps and 198.3 ps. At SS the groups spread about
as far from the mean as at FF (top -16.0 to +19.3 ps, partition -13.0 to
+37.1 ps in S3). A top register's late arrival lies about 18 ps above its mid
arrival at FF, a partition register's about 10 ps, and an input delay with a
reference register gets no credit for the tree that the two share. The
sign-off's clocks check holds every register on a port path within 33.3 ps of
the mean (5% of the period) at every corner, and ``clk_cfg``'s within 66.7 ps
of its own. The chains' first flops count as port registers too.

A register moved early gains hold on the paths into it and loses as much on
the paths out of it, so a group is moved only where its outgoing paths have
hold to spare or where no padding sits on them. The top's ``head_*``
registers capture the scheduler inputs but also launch the partition's
``req_*`` inputs over a short path and capture its ``req_ready`` with 19.7 ps
of setup at SS, so they stay where they are, and the partition budgets count
on it.

.. list-table:: Top, ``clk_mc`` and ``clk_cfg``
   :header-rows: 1

   * - group
     - registers
     - S3 at FF (ps)
     - plan at FF (ps)
     - plan at SS (ps)
   * - scheduler skid registers: endpoints of ``schN_req_*`` that neither
       launch into nor capture from a partition
     - 1,184
     - -10.1 to +9.0
     - as built (planned -16 to -6, not buildable, see below)
     - as built
   * - SRAM clock pins, through each SRAM's clock gate
     - 16
     - -9.8 to -0.8
     - 10 to 35 before the mean of the registers that launch its inputs
       (built on L16: 1.2 to 15.5; two SRAMs kept in place for their input
       setup and three moved ones under 10, open as DR36)
     - setup into the SRAM met, late arrival at most 110 below the latest
       sink
   * - status capture: ``clk_cfg`` registers fed from ``clk_mc``
     - 268
     - about +5 against their launch
     - 10 to 20 before the mean of their launch registers (built: 12.6,
       layout L13; on L16 the taps two buffers up the alignment chain lead
       by 17.2 ps)
     - ``clk_cfg`` port registers within 61 of its mean
   * - ``head_*`` and the other registers at the partition pins
     - 4,900
     - -8.8 to +16.6
     - as built, -10 to +11
     - as built
   * - all other registers
     - the rest of 22,180
     - -10 to +17
     - as built, within 20
     - within 28

.. list-table:: Partition, ``clk_mc``
   :header-rows: 1

   * - group
     - registers
     - S3 at FF (ps)
     - plan at FF (ps)
     - plan at SS (ps)
   * - core output launch that takes no core input data: startpoints of
       ``req_ready``, ``replay_*``, ``rsp_*``, ``sts_*``
     - 341
     - -8.8 to -0.3
     - as built (tried at +3 to +22 in layouts L10 and L11a, dropped)
     - as built
   * - all other registers
     - the rest of 13,474
     - -13.5 to +24.3
     - as built
     - as built

The plan as first reviewed clocked the partition's core input capture
registers early instead. On the built tree a register can only be moved a
whole buffer level, about 17 ps in the partition and 20 ps at the top, which
overshot that group's window and the partition's 60 ps skew (DR24). The
output registers were then moved late instead, by a buffer of their own
(layouts L10 and L11a). That saved no hold buffers against the same layout
without it (L11b: 1,442 against 1,438) and cost up to 0.11 mW of clock
power, so from layout L16 the partition's registers stay as built. Its
clock tree takes ``BUFx12f`` as the root buffer, which the tree builder
also puts behind each clock gate: with ``BUFx24`` it stood at 143 gates in
L11b against 5 in S3, and the clock network drew 0.23 mW more than S3's
(*Gurnard-DLC power and supply drop*, section Goals of release 1.1).

The step works on the tree as built, in three moves, each measured at both
corners after it is made and taken back where it misses its window:

* SRAMs: each SRAM's clock gate is hung one clock buffer higher, kept where
  the SRAM then leads the registers that launch into it by 10 to 35 ps at FF
  and every SRAM input still meets setup at SS.
* Status registers: the ``clk_cfg`` registers that take ``clk_mc`` data are
  moved, leaf by leaf, onto new buffers that tap the ``clk_cfg`` alignment
  chain ahead of its tree through one ``BUFx16f`` among them, which keeps
  the taps' net within the clock slew limit, and the tap walks up the chain
  until they lead
  their launch registers by 10 to 20 ps at FF. Where the chain's end already
  leads by more, the taps hang behind one to four buffers of the leaves' kind
  after it. The step stops with an error when the window is not met.
* Partition output registers (layouts L10 and L11a only): each leaf's share
  of them hung on a buffer of its own behind the leaf. The step keeps this
  move, unused, behind ``CLOCK_PLAN_LATE_PORTS``.

The step writes each move to ``clock_plan.rpt`` and then reads the
constraints again, so that the port budgets take the register nearest the
new mean as their reference. The scan reorder that follows keeps each
chain's first flop, then walks the chain's leaf groups from the latest to
the earliest, so that only the first link of a chain runs from an earlier to
a later leaf.

Setup pays for each move. Figures below are S3's worst setup slack at SS on
the paths concerned; the repair after the moves keeps them met.

* Scheduler skid registers: not moved. The reviewed plan moved them by
  their clock gates, but no clock gate of the built netlist serves skid
  registers alone: ``req_ready``, which the partition returns, enables the
  same gates as the scheduler's valid, so each gate also clocks registers
  that launch into or capture from a partition (``head_*``). Moving those
  would break DR21. The scheduler's inputs therefore keep their padding, in
  delay cells, and the partition's input budget counts on ``head_*`` as
  built.
* SRAM clocks: the worst SRAM input, an address that the partition launches,
  has 67.1 ps. The lead is capped by that slack per SRAM and by the block's
  120 ps skew, over which the project's clock measure counts the SRAM clock
  pins; the read path gains what the inputs lose.
* Status capture: ``clk_mc`` to ``clk_cfg`` paths have 325 ps, and the
  reverse paths 146 ps of setup and 29 to 44 ps of hold at FF without
  padding.
* Partition output registers (L10 and L11a): the core outputs have 60.6 ps
  at SS.

The hold repair after the tree, at both levels, then uses the kit's delay
cells ``HB1xp67`` to ``HB4xp67`` in the R flavour, which the layouts barred
until release 1.0.1. They are freed for that repair alone (setup is repaired
first, with them barred): freed for the whole flow in layout L8, the resizer
made one the output buffer of each of the top's forwarded clocks, which put
``tclk_out[N]`` 33 ps behind the partition's pin in place of 11 ps, and the
top then padded every transmit bit behind it (1,159 cells on
``phyN_tx_data`` against 284 in S3). Per ps of hold delay at FF they take 1.4 to 2.1 times less
area and 2.1 to 4.4 times less power at the workload's activity than the
``BUFx2`` and ``BUFx4`` used so far, and ``HB1xp67_R`` costs no more setup
at SS per ps than ``BUFx2_R``. The larger ones cost 12 to 29% more, which the
repair weighs per end. The routed hold fix keeps to buffers, because a delay
cell there once broke the transmit outputs' setup by 147 ps (layout L1).

The repair after global routing mends setup only. It times both corners in
one session, and with a hold margin of 0 the router's repair also pads every
end that meets hold narrowly: at the top of layout L5 it added 3,418 cells
for the few ends that missed. The routed hold fix then mends the ends that
miss, one corner in each session, with a margin just under zero, which
leaves out that padding.

At the top the fix also runs at the typical corner, since sign-off times
hold at TT as well. The ``cfg_*`` inputs count from a reference register at
the mean ``clk_cfg`` arrival, taken again at each corner, and with the
status registers on taps of the alignment chain the reference at TT was an
early status register (``u_regs.ack_errors[24]``, 69 ps before the capture
register). Run S4 missed hold there by 2.7 ps on ``cfg_wdata[3]``, 2.4 ps
worse than the router's own session read it. The typical session therefore
mends the misses and then gives every end still under 6 ps one buffer of
its own, without the scheduler allowance (20 cells in all on layout L17).
It leaves the repair's margin as it is, because that margin set to 6 ps
put in 917 cells for 20 ends.

Scan
----

The flops are swapped for their scan twins (``DFFHQN`` to ``SDFH``, same
drive) after the floorplan and before placement, by database edits, under the
same instance names. A flop with a Q output would get an inverter behind its
twin, since ``SDFH`` has only QN. The chains are stitched after global
placement, by clock domain and by location: each domain's flops are cut into
upright strips, one a chain, and each strip is walked down its west half and
up its east half, so both ends of a chain lie at the north edge. The chains
invert at every flop.

Once the clock tree is built, each chain is ordered again by the clock net at
its flops' CLK pins (``flow/scan_reorder.tcl``, before hold repair). A chain
keeps its ends, its clock and its flops. Its flops are grouped by leaf net,
and the groups are walked from the latest clock arrival at FF to the earliest,
each group nearest neighbour first. Neighbours on different leaf nets, often
behind different clock gates, differ in arrival by up to 30 ps at FF, more
than the SI pin's hold margin, while neighbours on one leaf net differ by a
few picoseconds. A link towards a leaf that is clocked earlier needs little or
no hold delay, and the shift mode's setup has more than 2 ns of slack. The
arrivals are measured by the timer at SCAN_ORDER_CORNER after the tree, so a
change of leaves ahead of the reorder is followed. A strict sort by arrival
sends a chain back and forth across its strip, so the leaves are taken in
bands of SCAN_ORDER_BAND (2 ps), and inside a band the nearest group comes
next. On release 1.0.1's layouts at the tree stage this took the hold buffers
that reach SI pins alone from 200 to 110 on the partition and from 317 to 128
on the top, with 12% and 24% less wire between chain neighbours than the
earlier order by position along the serpentine. The chain report gives each
chain's remaining crossings, those towards a later leaf and its wire, and the
reorder stops with an error on a chain that is cut, loops, holds a flop of
another clock, misses a scan flop or has a flop without a clock arrival.

The longest chain sets the shift time, so the top's chains are sized
against the partition's. The partition's longest is chain 6, which holds
every ``rclk`` flop of a channel (2,347 on layout L2). The top's own flops
are 22,180 on ``clk_mc`` and 532 on ``clk_cfg`` (the scan swap of layout
L2's netlist). A chain holds the flops of one clock, so each domain of the
top gets its flop count divided by 2,347, rounded up: ten chains on
``clk_mc`` (22,180 / 2,347 = 9.45) and one on ``clk_cfg``. The stitch cuts a
domain into strips of equal count, which gives ten ``clk_mc`` chains of
2,218 flops. Layout L2 had three ``clk_mc`` chains of 7,393 flops, so a scan
load of the top took 7,393 shift cycles against the partition's 2,347.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - chains
   * - partition
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 0 to 5 ``clk_mc``, 6 ``rclk``, 7 ``pclk``
   * - top
     - ``scan_in[42:32]``, ``scan_out[42:32]``
     - 32 to 41 ``clk_mc``, 42 ``clk_cfg``

At the top, bits ``8N`` to ``8N+7`` carry the chains of channel N, each as
long as in the partition. The lengths below are from the chain reading of
the final netlists in run S3, which equals the stitch reports of layouts L3
(partition) and L4 (top).

.. list-table:: Chain lengths, run S3
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops
   * - partition
     - 0, 2, 3, 5
     - ``clk_mc``
     - 2,246
   * - partition
     - 1, 4
     - ``clk_mc``
     - 2,245
   * - partition
     - 6
     - ``rclk``
     - 2,347
   * - partition
     - 7
     - ``pclk``
     - 644
   * - top
     - 32 to 41
     - ``clk_mc``
     - 2,218
   * - top
     - 42
     - ``clk_cfg``
     - 532

A flop whose data come straight (through buffers and inverters) from an
asynchronous input, or from a register of a clock that is not synchronous to
its own, is taken as a synchronizer's first stage and never ends a chain;
``clk_mc`` and ``clk_cfg`` count as synchronous. The stitch replaces the tie
that drives each ``scan_out`` bit in the netlist.

Checks
------

``flow/check_layout.py`` reads a placed level's DEF with the level's settings
and derivation and fails on any of these, or on any file or section it cannot
read:

* die different from the derived outline, or placed utilization over 68%;
* a cell outside the core or inside a macro's 2 um halo;
* ``MAX_ROUTING_LAYER`` other than the level's top layer in its sign-off
  limits (M6 partition, M7 top), or pins or supply wires above it;
* partition: a PHY pin off the south edge or in the other byte group's half,
  a clock away from the middle of its edge, any other pin off the north edge;
* top: a partition mirrored or out of the row, a channel outside 10 to 12 um,
  an SRAM that is not north of the partitions or has no partner facing it
  across the wrapper channel, a PHY port not under its partition, a
  scheduler port not over it, ``clk_mc`` or ``clk_cfg`` away from the middle;
* scan: an unswapped register, a chain that is missing or broken, a chain
  holding flops of another clock, a chain ending on a synchronizer's first
  stage, or a scan flop on no chain.

``make layout-check`` runs it on both levels and then once more on the
partition with ``phy_tx_data[0]`` moved to the north edge, which must fail.
``make layout-scan-reorder-check`` runs the reorder on the partition's tree
database with one flop's SI left open, and it must stop.

Flow
----

The layout runs the stock OpenROAD flow scripts for ASAP7 with hooks, through
placement at both levels. The router that runs them is named, with its
version, among the tools in ``tools/``. Each stage keeps a stamp holding a
hash of its inputs (netlist, constraints, the settings of its section of the
level's ``config.mk`` and its scripts), so a stage is redone when their
content changes, not their dates. Every stage leaves a database for the
router and a DEF for pictures and sign-off. The partition's views go to
``build/dlc_channel/views``, where the top's synthesis also reads its timing
view.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``layout-channel``, ``layout-top``
     - the placed level, ``3_place.odb`` and ``3_place.def``
   * - ``layout-abstract``
     - the partition's LEF and its Liberty view at the slow corner, written
       from its constraints without the ``set_driving_cell`` lines
   * - ``layout-report``
     - ``place_report.txt`` of each level: WNS and TNS by clock,
       utilization, SLVT share, global-route overflow and the worst paths
   * - ``layout-pictures``
     - ``build/dlc_channel/dlc_channel_place.png``,
       ``build/dlc_top/dlc_top_place.png``
   * - ``layout-check``
     - the checks above
   * - ``layout-timing``
     - slack by clock and the worst paths of one level, stage and corner,
       functional or (``MODE=shift``) in the shift mode
   * - ``layout-scan-hold``
     - scan links on one leaf net and across leaf nets, SI ends within the
       hold margin, and hold buffers by the pins they reach
