Gurnard-DLC layout measurements
===============================

The sign-off command times each level on its own and judges slack, clock
slew and port skew. The figures below it does not give, so four make targets
measure them, by default on the final layouts of both levels. Each corner is
timed in a session of its own, on the slow (SS) or fast (FF) libraries and
the SRAM's typical view, which the constraints derate by 10%. Results and
reports are written to ``build/measure/``. ``MEASURE_STAGE`` (for example
``4_cts``) takes another stage, and ``MEASURE_PARASITICS=estimated`` then
writes the netlist and estimated wires from that stage's database. Before
the clock tree stage slack is taken with ideal clocks.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - limit
   * - ``measure-flat``
     - setup and hold WNS by capture clock, and the worst setup and hold
       from ``clk_mc`` to ``clk_cfg`` and back, both modes, both corners
     - no negative slack
   * - ``measure-skew``
     - clock spread of the launch flops and of the capture flops of each
       byte group
     - 60 ps
   * - ``measure-skew``
     - bit-to-bit skew of each Gray pointer bus at its first stage
     - 400 ps
   * - ``measure-clocks``
     - ``clk_mc`` insertion from the top port, skew across the block, skew
       within each partition
     - 640, 120, 60 ps
   * - ``measure-clocks``
     - ``clk_mc`` insertion in the partition alone, top trunk to each
       partition pin, ``rclk`` insertion
     - 280, 330, 380 ps
   * - ``measure-util``
     - utilization at placement and after routing, SLVT share of cells,
       both levels
     - 68%, 32%

Flat timing links the top's netlist with the partition's for the four
instances. Each instance reads the partition's SPEF under its own path and
the top reads its own. The top's constraints hold no crossing inside a
partition, so the partition's bounds are added for each ``u_channelN``
(``flow/measure/channel_crossings.sdc``): 600 ps for FIFO storage, 280 ps
into a first stage, and no hold check between ``clk_mc``, ``pclk_N`` and
``rclk_N``. A session refuses a cell that no Liberty defines and a driven
net without parasitics.

The byte groups and Gray buses are measured in the partition alone, since
their flops sit behind one clock pin each and the four copies are the same.
The launch flops of a group are the startpoints of the paths to its
``phy_tx_data`` bits, and the capture flops the endpoints of the paths from
its ``phy_rx_data`` bits. A spread is the larger of the late and the early
range of rising clock arrival, each compared among themselves, so the derate
between them does not count. A Gray bus is a ``dlc_sync`` of more than one
bit. Its skew is the latest late arrival at one bit's first stage less the
earliest early arrival at another, launch clock and data path included.

The specification's skew report covers every byte group and Gray bus of
every channel. ``make skew-report RUN=L3`` times the four instances flat in
the top at both corners, with the same figures and limits, and writes
``runs/skew_report.rst``, naming the layout run and its commit (read from
the runs table, or given as ``LAYOUT_COMMIT``). The three Gray buses of each
channel are listed in ``flow/measure.mk`` (``GRAY_BUSES``), so a bus that
is missing fails the report. It is written only when every figure was read,
and the target fails when any figure is over its limit.

Clock insertion is the late arrival at every register and SRAM clock pin,
flat from the top's ports. Clock gates are no sinks, and ``clk_cfg``
registers do not count in the ``clk_mc`` skew. The top trunk is the arrival
at ``u_channelN/clk_mc``, and the partition's own insertion is measured from
its pin in the partition alone. The report also gives the mean arrival at the
top's own sinks and at each partition.

Utilization is the area of logic and tap cells over the core less the macros
and their 2 um halos. Fillers are left out.

Each target also runs its report on a doctored copy of its results and on a
copy with one line removed. Both must fail with the expected message before
the real report runs.

Results on layout L4
--------------------

The figures below are from the own checks of make signoff run S3, which
rebuilt both levels from a fresh clone at commit 92e7807 (partition L3, top
L4), and met every limit. Every figure below equals that of run S2 at commit
faad4a4, whose final DEFs equal those of CI run C8 byte for byte, and that
of run S1 at commit 5787bb3, whose final netlists equalled L3's and L4's.
S3's flat timing also reports the crossings between ``clk_mc`` and
``clk_cfg``, which run M5 first read on the same layouts, with the same
figures. Run M3 on layout L3 (CI run C4) and M2 on L2 met every limit as
well. Run M1 on layout L1 differed mainly in flat timing, where the
partition's crossing bound still took the scan port into one first stage's
SI pin.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - flat worst setup, func (``clk_mc``)
     - +11.0 ps
     - +172.2 ps
     - 0
   * - flat worst hold, func and shift (``clk_cfg``, into ``u_regs``)
     - +34.5 ps
     - +7.8 ps
     - 0
   * - flat worst hold, func and shift, ``clk_mc``
     - +23.1 ps
     - +7.9 ps
     - 0
   * - flat setup, ``clk_mc`` to ``clk_cfg`` and ``clk_cfg`` to ``clk_mc``
     - +324.3, +132.8 ps
     - +470.9, +393.9 ps
     - 0
   * - flat hold, ``clk_mc`` to ``clk_cfg`` and ``clk_cfg`` to ``clk_mc``
     - +75.0, +122.6 ps
     - +25.6, +41.7 ps
     - 0
   * - byte-group launch spread, groups 0 and 1
     - 6.4, 8.7 ps
     - 5.2, 5.5 ps
     - 60 ps
   * - byte-group capture spread, groups 0 and 1
     - 10.9, 8.2 ps
     - 10.7, 8.9 ps
     - 60 ps
   * - Gray bus skew (capture write, transmit read, transmit write)
     - 101.2, 81.2, 51.8 ps
     - 57.9, 35.5, 26.9 ps
     - 400 ps
   * - ``clk_mc`` insertion from the top port
     - 427.5 ps
     - 285.7 ps
     - 640 ps
   * - ``clk_mc`` top trunk to ``u_channelN/clk_mc``
     - 163.7 to 179.8 ps
     - 113.0 to 128.2 ps
     - 330 ps
   * - ``clk_mc`` insertion, partition alone
     - 257.7 ps
     - 158.4 ps
     - 280 ps
   * - ``clk_mc`` skew across the block, within a partition
     - 71.5, 55.0 ps
     - 56.1, 40.9 ps
     - 120, 60 ps
   * - ``rclk`` insertion
     - 134.6 ps
     - 92.1 ps
     - 380 ps

.. list-table::
   :header-rows: 1

   * - level
     - utilization, placed and routed
     - SLVT share of cells, placed and routed
   * - ``dlc_channel``
     - 64.1%, 67.3%
     - 8.5%, 11.9%
   * - ``dlc_top``
     - 15.9%, 18.3%
     - 7.8%, 10.9%

The skew within a partition is the same for all four, since they are one
layout, and the trunk to each differs. The partition's skew (55.0 of 60 ps)
and its own insertion (257.7 of 280 ps) at SS leave the least room. The
top's own ``clk_mc`` sinks have a mean arrival of 386.7 ps at SS (255.5 ps
at FF), and those of the partitions 370.6 to 387.1 ps (244.2 to 259.5 ps).