Gurnard-DLC timing constraints
==============================

The block is timed at two levels, the top ``dlc_top`` and the channel
partition ``dlc_channel``, each in a functional mode (``func``) and a scan
shift mode (``shift``). The functional file of each level holds all of its
constraints and reads on its own, as the layout flow needs. The shift file
sets a flag and reads the functional file, which then takes the shift periods,
uncertainties and ``scan_en`` value, so both modes carry the same ports,
exceptions and bounds. Times are in ps and loads in fF, as in the ASAP7
Liberty.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (top)
     - clock (partition)
     - source
     - period, func
     - setup uncertainty
   * - ``clk_mc``
     - ``clk_mc``
     - port ``clk_mc``
     - 666.65
     - 20
   * - ``clk_cfg``
     - none
     - port ``clk_cfg``
     - 1333.3
     - 40
   * - ``pclk_0`` to ``pclk_3``
     - ``pclk``
     - port ``pclk[N]``
     - 1000
     - 30
   * - ``rclk_0`` to ``rclk_3``
     - ``rclk``
     - port ``rclk[N]``
     - 1000
     - 30
   * - ``tclk_out_0`` to ``tclk_out_3``
     - ``tclk_out``
     - generated from ``pclk[N]`` on port ``tclk_out[N]``
     - 1000
     - 30

Hold uncertainty is 8 ps on every clock. We write ``clk_mc`` as 666.65 ps,
exactly half of ``clk_cfg``, because a period of 666.7 ps would put a
``clk_cfg`` edge 0.1 ps before a ``clk_mc`` edge and turn every path between
the two into a 0.1 ps check. Both periods stay within the specification's
limits. Paths between ``clk_mc`` and ``clk_cfg`` are timed as ordinary
synchronous paths.

In shift mode every clock port has a 4000 ps period with 120 ps of setup
uncertainty and ``scan_en`` is held at 1 by case analysis. The functional mode
holds it at 0. Port delays and exceptions are the same in both modes.

Cells and nets get a 5% early and late derate at every corner. The
``fakeram_256x128`` macros have only a typical view, so they get 10%.

Top ports
---------

These budgets are the specification's and are not derived here. Scheduler
and register ports count from the mean clock arrival at the registers
(``at_mean_arrival``), and the PHY ports from the clock at the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input min, max
     - output min, max
   * - ``sch*``
     - ``clk_mc``, mean arrival
     - 0, 300
     - 0, 300
   * - ``cfg_*``
     - ``clk_cfg``, mean arrival
     - 0, 535
     - 0, 535
   * - ``phyN_rx_*``
     - ``rclk_N`` at the pin
     - 100, 650
     -
   * - ``phyN_tx_*``
     - ``tclk_out_N`` at the pin
     -
     - -100, 650
   * - ``scan_in``, ``scan_out``
     - the chain's clock, mean arrival
     - 0, 25% of period
     - 0, 25% of period

The scan ports are not in the specification. Chains 8N to 8N+5 run on
``clk_mc``, 8N+6 on ``rclk_N``, 8N+7 on ``pclk_N``, and the top's own chains
32 to 41 on ``clk_mc`` and 42 on ``clk_cfg``. A quarter of the period
(167 ps on ``clk_mc`` in functional mode, 1000 ps in shift) leaves the tester
interface loose while every scan path is still timed.

Inputs are driven by ``BUFx4_ASAP7_75t_R``. Outputs carry 5 fF at the top and
4 fF at the partition.

The mean that ``at_mean_arrival`` takes depends on what is loaded: the top
alone has only its own registers, flat timing the partitions' too, and at
FF the flat mean lies 3.5 ps earlier (layout L12). The ``sch*`` inputs thus
change 3.5 ps earlier in flat timing. The constraints take an allowance
(``::scheduler_hold_allowance``, in ps) that moves their minimum input delay
earlier by as much. Only the layout's routed hold fix at the top sets it, to
5 ps, so that the flat reading meets hold; sign-off, the hand-off and every
report leave it unset, and the budget stays at 0 ps. On layout L16 the gap
is 5.8 ps at FF, more than the allowance, and flat hold is met by 1.2 ps
because no end lies in the difference. Deriving the allowance for each
layout, or taking the top's own reference in flat timing and dropping the
allowance, is open (DR33 and DR34 in the design review).

Partition budgets
-----------------

The partition's north ports talk to the top's skid registers and SRAM
wrappers (``req_*``, ``replay_*``, ``rsp_*``) and to the register block
(``ctl_*``, ``sts_*``). We derive their budgets from the ``clk_mc`` plan:

* insertion at most 640 ps from the top port, of which at most 330 ps is the
  top's trunk and at most 280 ps lies inside a partition;
* skew at most 120 ps across the block and 60 ps within a partition;
* the top's own sinks are delayed to the partitions' leaf arrival.

Since the top's sinks are balanced to the partitions' mean leaf arrival, the
120 ps across the block puts every sink within 60 ps of that mean, and the
partition's own sinks within 30 ps of it. Budgets count from the mean, so the
partition's insertion delay cancels and only these offsets enter.
``clk_cfg`` registers at the top sit on the same balanced tree with rising
edges aligned to ``clk_mc``. A ``ctl_*`` or ``sts_*`` path therefore has one
``clk_mc`` period like any other north path, and we time it against
``clk_mc``, with the 20 ps of extra ``clk_cfg`` uncertainty added to the
``sts_*`` outputs.

The figures below are for the ``DFFHQNx1`` flop and a ``BUFx4`` stage with the
5% derate. At SS the flop's clock-to-output is 51 ps, its setup 18 ps and a
buffer stage about 40 ps. At FF they are 23 ps, 9 ps (hold) and 19 ps. The
wire from the top's wrapper channel to the partition's north edge is taken as
three buffer stages at SS (about 130 ps).

* Input, setup: a top flop clocked up to 60 ps late, 51 ps to its output and
  130 ps of wire reach the pin at 241 ps. We give 300 ps, which leaves the top
  59 ps for the replay pair's read select. The partition keeps
  666.65 - 20 - 300 = 346 ps for its input buffer, wire and setup.
* Output, setup: the top's capture flop can be clocked 60 ps early and needs
  18 ps of setup, 130 ps of wire and about 40 ps for one level of response or
  SRAM address select, 248 ps in all. We give 300 ps, and 320 ps for
  ``sts_*``.
The hold budgets of release 1.0.1 took a top sink anywhere within 60 ps of
the mean: inputs may change 20 ps before the partition's reference edge, and
outputs must hold for 50 ps after it. They cost the partition 2,387 hold
buffers on its inputs and 762 on its outputs. From release 1.1 they are
derived from the top's clock tree plan (*Gurnard-DLC floorplan*, section
Clock tree plan) and its measured tree, and the top's flat timing remains the
check that the two levels agree.

Offsets below are mid arrivals against the mean of the top's ``clk_mc``
registers. At FF a top register's late arrival lies 18.1 ps above its mid
arrival (239.4 ps of tree), a partition register's 8.1 to 11.6 ps (122.0 ps
within the partition, 9.6 ps at the reference register of S3), and the trunk
to a partition's clock pin (about 115 ps) adds about 9 ps each way. A path
across the boundary thus carries up to 18.1 + 9 - 8.1 = 19 ps of derate that
the partition's own run does not see. The flop's clock-to-output is at least
22 ps at FF and about 48 ps at SS, and its hold at most 8 ps.

* Input, hold: the top's registers that launch into the partition
  (``head_*``, ``replay_data``, ``ctl_*``, ``rsp_hold``) stay as built, at
  -8.8 ps or later at FF (S3), and the partitions' register means lie at
  +4.0 ps or earlier. Data thus leave the top 12.8 ps before a partition's
  mean at worst and reach its pin no earlier than -12.8 + 22 - 19 = -9.8 ps
  against its reference. With 4 ps for the timing of the partition inside
  the top, which reads a few ps worse than alone, we give -14 ps. At SS the
  larger clock-to-output covers the larger derates. ``replay_rdata`` leaves
  the ``replay_data`` register, not the SRAM, and takes the same budget.
* Output, hold: the top's capture registers of partition outputs lie at
  +10.5 ps or earlier at FF and +10.5 ps at SS, and the partitions' means at
  -11.3 ps or later. Summed as above with zero wire, the data must hold for
  up to 49 ps at FF and 58 ps at SS. The wire from the partition's pin to
  those registers, at least one buffer, brings that within the -50 ps of
  release 1.0.1, which the flat timing of S3 met with 23.1 ps to spare at SS.
  We keep -50 ps.
* Setup is as before. The plan moves no register that launches into or
  captures from a partition, so none of the 60 ps that the setup budgets
  allow is spent.

The PHY ports pass one buffer at the top, and the PHY clock passes one buffer
on its way to the partition pin. On the receive side we allow 20 ps between
the two, so the partition sees the top's receive window as 80 to 670 ps. On
the transmit side the forwarded clock and the data each pass one output
buffer of the same kind, so we allow 5 ps and the partition's transmit window
is -105 to 655 ps. The 20 ps first allowed there left the partition a window
of 128 to 300 ps after ``tclk_out``, which the slow and fast corners could not
both meet (run R1: 13.7 ps short of hold at FF with 11 ps of setup left at
SS).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input min, max
     - output min, max
   * - ``req_valid``, ``req_cmd``, ``req_wdata``, ``req_lost``,
       ``replay_rdata``, ``rsp_hold``, ``ctl_*``
     - ``clk_mc``, mean arrival
     - -14, 300
     -
   * - ``req_ready``, ``replay_wr_addr``, ``replay_rd_en``,
       ``replay_rd_addr``, ``rsp_valid``, ``rsp_rdata``, ``rsp_err``,
       ``rsp_tag``
     - ``clk_mc``, mean arrival
     -
     - -50, 300
   * - ``sts_*``
     - ``clk_mc``, mean arrival
     -
     - -50, 320
   * - ``phy_rx_*``
     - ``rclk`` at the pin
     - 80, 670
     -
   * - ``phy_tx_*``
     - ``tclk_out`` at the pin
     -
     - -105, 655
   * - ``scan_in``, ``scan_out``
     - the chain's clock, mean arrival
     - 0, 25% of period
     - 0, 25% of period

Asynchronous paths
------------------

``clk_mc``, ``pclk`` and ``rclk`` are asynchronous to each other. We use no
clock groups and no false paths between them. Every path from one to another
has a ``set_max_delay -ignore_clock_latency`` bound and only its hold check is
removed. Such a path either ends in the first stage of a two-flop
synchronizer (the ``meta`` register of ``dlc_sync``) or reads FIFO storage that
a synchronized Gray pointer has published, and the two kinds get different
bounds.

* Into a first stage: the Gray pointer buses must meet 400 ps bit to bit. A
  pointer bit can launch up to 60 ps apart from its neighbours and be captured
  up to 60 ps apart, so the data bound is 400 - 60 - 60 = 280 ps. Resets and
  levels that cross through ``dlc_sync`` get the same bound.
* FIFO storage: an entry is written no later than the pointer that publishes
  it, and the reader uses it at least two destination edges after the pointer
  reaches a first stage. A bound of 600 ps, below the shortest period of
  666.65 ps, leaves more than a cycle to spare. The transmit FIFO's read
  through the gearbox takes about 360 ps at SS, well over 280.

The resets (``rst_n``, ``rst_cfg_n``, ``prst_n``, ``rrst_n``) and
``phy_train_done`` enter two-flop synchronizers, and ``phy_train_req`` is a
four-phase handshake that the PHY synchronizes. Their paths are bounded from
or to the port, again with hold removed.

.. list-table::
   :header-rows: 1

   * - path
     - bound
   * - between ``clk_mc``, ``pclk`` and ``rclk``, into a synchronizer
     - 280
   * - between ``clk_mc``, ``pclk`` and ``rclk``, FIFO storage
     - 600
   * - partition reset and ``phy_train_done`` pins to the first stage
     - 300
   * - partition ``phy_train_req`` flop to the pin
     - 300
   * - top reset ports to the first stage, across the whole top
     - 800
   * - top ``phyN_train_done`` and ``phyN_train_req`` ports
     - 300

The top's own logic has no crossings of asynchronous clocks, since
``pclk_N`` and ``rclk_N`` reach only the partitions. The crossings inside a
partition are bounded by the partition's constraints. A flat timing run
across the hierarchy must carry those bounds for each ``u_channelN``.

Multicycle paths and false paths inside one clock are not used.
