Gurnard-DLC integration notes
=============================

Gurnard-DLC reaches the chip as one hard block, ``dlc_top``. It holds four
copies of the channel partition ``dlc_channel`` in a row along its south
edge, facing the PHY, and 16 ``fakeram_256x128`` SRAMs above them. The
scheduler ports, the register port and the clock and reset ports stand on
its north edge. The block has one supply pair (VDD and VSS), runs ``clk_mc``
at 1.5 GHz and ``clk_cfg`` at half that rate, and takes one ``pclk`` and one
``rclk`` from each PHY channel. Ports and registers are given in
*Gurnard-DLC interface*, and power and drop figures in *Gurnard-DLC power
and supply drop*.

The figures below are for the partition's layout L3 and the top's layout
L4, as run S3 rebuilt them: ``make signoff`` in a fresh clone at commit
92e7807, which ended in SIGNOFF PASS at both levels. They come from S3's
whole sign-off runs, from its measurements and from the layout itself.
Each table names its run.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - cells, without fill and taps
     - utilization, routed
     - signal layers
     - run
   * - ``dlc_channel``
     - 188.784 x 95.58
     - 187.92 x 94.5
     - 72,680
     - 66.6%
     - M2 to M6
     - S9
   * - ``dlc_top``
     - 805.248 x 240.84
     - rows over 805.248 x 240.30, the die less one row at its north and south edges
     - 82,722
     - 17.5% of the core less the macros and halos
     - M2 to M7
     - S9

M1 holds only the rails. The top uses every layer up to M7 across the whole
die, the partitions included, so the chip can route over the block on M8
and above only.

The top places its macros as below (layout L4, coordinates from the die's
lower left corner).

.. list-table::
   :header-rows: 1

   * - macros
     - position (um)
     - orientation
   * - ``u_channel0`` to ``u_channel3``
     - x = 10.08, 208.368, 406.8 and 605.088, y = 6.48
     - N, all four
   * - channels between the partitions
     - 9.936 to 10.08 wide
     -
   * - SRAM row, 16 macros of 16.72 x 84
     - y = 114.48 to 198.48, four over each partition
     - replay macros FN (west of each pair), reorder macros N
   * - north band, ports and top logic
     - y = 198.48 to 240.84 (42.36 um)
     -

Pins
----

Signal pins stand on the north and south edges only, on M3 and M5 in turn.
None stands on the east or west edge. Each is a small shape at the die edge
(0.018 x 0.038 um on M3, 0.024 x 0.084 um on M5).

.. list-table:: Top pins, layout L4
   :header-rows: 1

   * - edge
     - M3
     - M5
     - ports
   * - south
     - 1,248
     - 1,244
     - for each channel N, under ``u_channelN``: ``phyN_*``, ``pclk[N]``,
       ``rclk[N]``, ``tclk_out[N]``, ``prst_n[N]``, ``rrst_n[N]`` (623 pins)
   * - north
     - 1,231
     - 1,223
     - ``schN_*`` over ``u_channelN`` (564 pins a port), ``scan_in`` and
       ``scan_out`` bits of each partition over its scan pins, and at the
       middle of the edge ``clk_mc``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``,
       the register port, ``scan_en`` and the top's own scan bits

.. list-table:: Partition pins, layout L3
   :header-rows: 1

   * - edge
     - M3
     - M5
     - ports
   * - south
     - 312
     - 311
     - ``phy_*``, ``pclk``, ``rclk``, ``tclk_out``, ``prst_n``, ``rrst_n``
   * - north
     - 484
     - 484
     - ``req_*``, ``replay_*``, ``rsp_*``, ``ctl_*``, ``sts_*``, ``clk_mc``,
       ``rst_n``, ``scan_*``

The PHY pins of a channel lie in the order of *Gurnard-DLC floorplan*,
section Partition pins. Along the south edge they stand at least 0.36 um
apart on M3 and 0.528 um on M5, at the top as in the partition. In the
middle zones of the top's north edge pins stand as close as one M3 track
(0.036 um), so the chip needs every M3 track there to reach them.

Supply
------

VDD and VSS are fed from above over M7 straps, which are the top's supply
pins. They run upright over the full height of the die.

.. list-table:: Supply pins of the top, layout L4
   :header-rows: 1

   * - net
     - straps
     - centre x (um), k = 0 to 74
     - width, pitch (um)
   * - VSS
     - 75 on M7
     - 2.0 + 10.8 k
     - 0.544, 10.8
   * - VDD
     - 75 on M7
     - 2.672 + 10.8 k
     - 0.544, 10.8

Below the straps the top's grid has M6 straps across (0.288 um at 5.4 um),
M5 straps upright (0.12 um at 5.4 um) and M1 and M2 rails. The partition's
supply pins are its M6 straps, 18 for each net across its full width, and
the top's M7 straps join them where they cross. Each SRAM's supply pins run
across it on M4 and are joined to the top's M6 by M5 straps at 2.16 um.

The specification allows a static drop of 3% of the supply on each rail.
The drops of the two levels add, so the limit is split between them, 1% to
the partition and 2% to the top, and no share of the 3% is left for the
chip's grid. The sign-off analysis holds every point of the 75 straps of
each net at the ideal supply. The chip's grid should therefore join each
strap from M8 along its whole length, and its own drop down to the straps
counts against the chip's budget, not the block's. The present drops and
what they leave of the 3% are in *Gurnard-DLC power and supply drop*,
section Static drop.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - source
     - at the block
   * - ``clk_mc``
     - 666.65
     - chip
     - one tree to the four partitions, the 16 SRAMs and the top's registers
   * - ``clk_cfg``
     - 1333.3
     - chip
     - ``clk_mc`` divided by two, rising edges aligned at the ports
   * - ``pclk[N]``
     - 1000
     - PHY
     - asynchronous to ``clk_mc`` and to every other PHY clock
   * - ``rclk[N]``
     - 1000
     - PHY
     - asynchronous, phase unknown against ``pclk[N]``
   * - ``tclk_out[N]``
     - 1000
     - ``pclk[N]``
     - forwarded to the PHY with the write data

``clk_cfg`` must come from ``clk_mc`` divided by two, with its rising edges
on rising edges of ``clk_mc`` at the block's ports. The block times every
path between the two domains as synchronous. To line the ``clk_cfg``
registers up with the top's ``clk_mc`` registers, the layout puts a chain of
``BUFx4f`` buffers ahead of the ``clk_cfg`` tree: 18 buffers on layout L4
(17 on L3, where they left the mean arrivals 6.3 ps apart at the clock tree
stage, slow corner). A phase error between the two clocks at the ports comes
out of the margins of the paths between them. A late ``clk_cfg`` takes its
lateness from the hold of the paths into ``clk_cfg`` at FF and from the
setup of the paths out of it at SS, an early one from the other two. ``make
clock-phase`` times those paths on the hand-off views with the sign-off
run's own parasitics. Against run S9 it gives a hold of +2.9 ps at FF from
``clk_mc`` into ``clk_cfg`` (``u_port1.regs_crc_errors[15]`` into
``u_regs.crc_errors[31]``) and +33.7 ps the other way, with setup at SS of
+172.8 ps into ``clk_cfg`` and +172.1 ps out of it, so ``clk_cfg`` may reach
its port at most 2.9 ps after ``clk_mc`` and at most 33.7 ps before it.

``tclk_out[N]`` is ``pclk[N]`` taken from the root of the partition's
``pclk`` tree, through one output buffer in the partition and one at the top,
and is not inverted. The transmit data leave from flops deeper in the same
tree, which sets the window after ``tclk_out`` given in the next section.
The PHY keeps ``pclk`` and ``rclk`` running at all times, also while
``prst_n`` or ``rrst_n`` is low.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - run
   * - ``clk_mc`` insertion from the port, latest sink
     - 427.5 ps
     - 285.7 ps
     - S3
   * - ``clk_mc`` mean arrival at the top's own sinks
     - 386.7 ps
     - 255.5 ps
     - S3
   * - ``clk_mc`` mean arrival in the partitions
     - 370.6 to 387.1 ps
     - 244.2 to 259.5 ps
     - S3
   * - ``clk_mc`` skew across the block
     - 71.5 ps
     - 56.1 ps
     - S3
   * - ``clk_mc`` top trunk to ``u_channelN/clk_mc``
     - 163.7 to 179.8 ps
     - 113.0 to 128.2 ps
     - S3
   * - ``rclk`` insertion from the port, latest sink
     - 134.6 ps
     - 92.1 ps
     - S3
   * - reference arrival of the core port budgets, ``clk_mc`` / ``clk_cfg``
     - 359.9 / 401.3 ps
     - 239.4 / 257.9 ps
     - S3
   * - ``tclk_out[N]`` at its pin after ``pclk[N]`` at its port
     - 70.8 to 71.1 ps
     - 44.1 to 44.3 ps
     - S3
   * - worst setup, ``clk_cfg`` to ``clk_mc``
     - +145.9 ps
     -
     - S3
   * - worst setup, ``clk_mc`` to ``clk_cfg``
     - +325.4 ps
     -
     - S3
   * - worst hold, ``clk_cfg`` to ``clk_mc``
     -
     - +38.1 ps
     - S3
   * - worst hold, ``clk_mc`` to ``clk_cfg``
     -
     - +23.7 ps
     - S3

PHY timing at the pins
----------------------

Both windows hold at the block's pins. The chip's wires from there to the
PHY must keep ``rclk[N]`` matched to its read data and ``tclk_out[N]`` to
its write data, since any mismatch comes out of the margins below.

* On the receive side the PHY changes ``phyN_rx_*`` between 100 and 650 ps
  after each rising edge of ``rclk[N]`` at the block's pin. The block takes
  the word at the next rising edge, so the data must be stable from 350 ps
  before that edge to 100 ps after it.
* On the transmit side the block changes ``phyN_tx_*`` between 108 and
  320 ps after each rising edge of ``tclk_out[N]`` at its pin (the budget of
  100 and 350 ps less 8 ps of hold and 30 ps of setup uncertainty). The PHY
  takes the word at the next rising edge, with 650 ps of setup and 100 ps of
  hold.

``phyN_train_req`` and ``phyN_train_done`` are levels of the retraining
handshake and are not timed against a clock.

.. list-table:: Margins at the PHY pins, run S3
   :header-rows: 1

   * - ports
     - budget (ps)
     - worst setup, SS
     - worst hold, FF
   * - ``phyN_rx_data``
     - input 100 to 650 after ``rclk[N]``
     - +234.1 ps
     - +45.6 ps
   * - other ``phyN_rx_*``
     - input 100 to 650 after ``rclk[N]``
     - +155.0 ps (``rx_ack_valid``)
     - +49.8 ps (``rx_ack_err``)
   * - ``phyN_tx_data``
     - output -100 to 650 against ``tclk_out[N]``
     - +27.3 ps
     - +15.2 ps
   * - other ``phyN_tx_*``
     - output -100 to 650 against ``tclk_out[N]``
     - +29.1 ps (``tx_cmd_addr``)
     - +15.1 ps (``tx_cmd_addr``)

In run S3 the transmit pins therefore changed between 123 and 293 ps after
``tclk_out[N]``, the earliest at FF and the latest at SS.

The partition is signed off alone against the budgets below, at its own
pins. Its margins on layout L3 are from run S3 (equal to those of R5).

.. list-table:: Margins at the partition's PHY pins, run S3
   :header-rows: 1

   * - ports
     - budget (ps)
     - worst setup, SS
     - worst hold, FF
   * - ``phy_rx_data``
     - input 80 to 670 after ``rclk``
     - +234.3 ps
     - +21.7 ps
   * - other ``phy_rx_*``
     - input 80 to 670 after ``rclk``
     - +155.1 ps (``rx_ack_valid``)
     - +30.0 ps (``rx_ack_err``)
   * - ``phy_tx_data``
     - output -105 to 655 against ``tclk_out``
     - +23.1 ps
     - +3.1 ps
   * - other ``phy_tx_*``
     - output -105 to 655 against ``tclk_out``
     - +25.6 ps (``tx_cmd_write``)
     - +6.4 ps (``tx_cmd_addr``)

The transmit hold of +3.1 ps at FF (``phy_tx_data[256]``) is the
partition's worst hold in S3.

Resets
------

Each reset port is synchronized by two flops in its own domain and then used
as a synchronous reset. A port may fall at any time, and its clock must run
while it is low. It must stay low for at least four cycles of the slowest
clock that it serves (4 ns for ``rst_n``, ``prst_n`` and ``rrst_n``, 5.4 ns
for ``rst_cfg_n``). The path from each port to its first stage is bounded at
800 ps, and hold is not checked on it.

The block needs no order among its resets, so at power-up they may be
released in any order once the clocks run. Inside a channel the crossing
FIFOs leave reset only after both of their synchronized resets have ended,
and once every reset of the channel has ended, the channel retrains with the
PHY (four phases, below) and discards its capture FIFO. Only then does
``schN_req_ready`` rise, so the PHY must be able to answer a retraining
request as soon as its resets end. The testbench asserts each of the ten
resets alone in mid-traffic (``test=reset``), and the four-state reset check
releases all of them at times between 4.03 and 5.42 ns.

.. list-table:: Each reset alone
   :header-rows: 1

   * - reset
     - domain
     - effect
   * - ``rst_n``
     - ``clk_mc``
     - Empties every window and clears the counters, the channel states,
       the link-failed state and the interrupt sources. ``IRQ_STATUS`` keeps
       the bits already set. Reads outstanding get no response. Each channel
       retrains before its first accept, and this retraining is not counted
       in ``RETRAINS``. An address with a write that was not verified holds
       old, new or corrupted data until it is written again.
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - Returns the registers to their reset values, so the channels take
       the default limits, and holds the AXI ready outputs low. Counters and
       channel states are kept, and no restart or clear is started.
   * - ``prst_n[N]``
     - ``pclk[N]``
     - Channel N takes it as a failure at once. ``schN_req_ready`` falls,
       nothing is issued and every answer is ignored. Both sides of the
       transmit FIFO are reset. After the last reset of the channel ends, it
       retrains and reissues every unverified entry. The retraining counts
       in ``RETRAINS`` but not against the retry limit.
   * - ``rrst_n[N]``
     - ``rclk[N]``
     - As ``prst_n[N]``, with both sides of the capture FIFO reset.

In the link-failed state a ``prst_n[N]`` or ``rrst_n[N]`` only holds
``schN_req_ready`` low while it lasts, and the channel stays failed. After
``rst_cfg_n`` software must write ``CTRL``, ``TIMEOUT`` and
``TRAIN_TIMEOUT`` again if it uses other than the reset values. Each write
takes effect in the channel within four ``clk_mc`` cycles.

Retraining handshake
--------------------

A channel retrains after a failed or timed-out answer, after its resets and
after a restart from the link-failed state. The handshake has four phases:

1. The block raises ``phyN_train_req`` once its transmit side is idle, and
   only while ``phyN_train_done`` is low.
2. The PHY drops every command and answer in flight, retrains the link and
   raises ``phyN_train_done``. It sends nothing while ``phyN_train_req`` is
   high.
3. The block discards its capture FIFO and lowers ``phyN_train_req``.
4. The PHY lowers ``phyN_train_done``. The block issues nothing and raises
   no new request until it has seen ``phyN_train_done`` low.

``phyN_train_req`` leaves a ``clk_mc`` flop in the partition, and the PHY
must synchronize it. ``phyN_train_done`` enters a two-flop synchronizer in
``clk_mc``, so the PHY should drive it from a flop, since a glitch would be
taken as a phase. The top bounds ``phyN_train_req`` at 580 ps from the
partition's clock pin, its clock tree included, and ``phyN_train_done`` at
300 ps from the port to the first stage. S3 met them by +88.5 and
+293.8 ps at SS.

Each wait on ``phyN_train_done`` (low before phase 1, high in phase 2, low
in phase 4) is bounded by ``TRAIN_TIMEOUT``. Its reset value,
``0x000F_FFFF`` cycles of ``clk_mc``, is about 0.70 ms. A wait that reaches
it puts the channel in the link-failed state.

Scan
----

The scan ports are ``scan_en``, ``scan_in[42:0]`` and ``scan_out[42:0]``.
Every flop is a scan flop (``SDFH``, QN output only), and the links hold no
inverter, so a chain inverts when its length is odd. Each chain holds flops
of one clock only. ``scan_en`` also enables every clock gate, so the gated
clocks run while the chains shift. ``scan_en`` must be held low in
functional operation.

.. list-table:: Chains, layouts L3 (partition) and L4 (top)
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 8N to 8N+5, in ``u_channelN``
     - ``clk_mc``
     - 2,246 or 2,245 (13,474 in each partition)
   * - 8N+6, in ``u_channelN``
     - ``rclk[N]``
     - 2,347
   * - 8N+7, in ``u_channelN``
     - ``pclk[N]``
     - 644
   * - 32 to 41, top
     - ``clk_mc``
     - 2,218 each
   * - 42, top
     - ``clk_cfg``
     - 532

The lengths are from the chain reports of the partition's layout L3 and
the top's layout L4. The top's own chains are cut to no more than the partition's
longest (*Gurnard-DLC floorplan*, section Scan).

The shift is timed with every clock port at 4 ns, 120 ps of setup
uncertainty and ``scan_en`` high, and the scan ports get a quarter of the
period (1000 ps) at each end. The scan shift check on the final netlists of
run S3 shifted all 43 chains from X with all clock ports on
one 4 ns clock. The longest chain is a partition's ``rclk`` chain of 2,347
flops, which takes 9.4 us to load at that rate. In the partition's run in
S3 the shift mode met setup by +83.3 ps (SS) and hold by +3.1 ps (FF). For
the top, S3 with its eleven own chains met setup by +88.5 ps (SS) and hold
by +8.0 ps (FF) in the shift mode, both on paths that the shift mode shares
with the functional one (``phyN_train_req``, and a scan link between two
``u_regs`` flops). The scan ports had +2,517.2 ps (``scan_in``) and
+2,271.4 ps (``scan_out``) of setup at SS.

No capture mode is timed of its own. The paths between ``clk_mc``, ``pclk``
and ``rclk`` have no hold check, since the clocks are asynchronous. A
capture that pulses these clocks together from one tester clock can
therefore catch wrong values at the synchronizers' first stages and at the
FIFO reads. Capture should pulse one of these domains at a time, or the
patterns should mask those flops.

Timing views
------------

Both levels are signed off in a functional mode (``func``) and a shift mode
(``shift``), each at the slow (SS, 0.63 V, 100 C), typical (TT) and fast
(FF) corners, with clocks propagated through the built trees and parasitics
extracted from the final layout. ASAP7 has one set of RC rules, so the three
corners share one extraction.

.. list-table::
   :header-rows: 1

   * - assumption
     - ``dlc_top``
     - ``dlc_channel``
   * - input driver
     - ``BUFx4_ASAP7_75t_R`` on every input
     - ``BUFx4_ASAP7_75t_R`` on every input
   * - output load
     - 5 fF
     - 4 fF
   * - setup uncertainty, ``func``
     - 20 ps ``clk_mc``, 40 ps ``clk_cfg``, 30 ps PHY clocks
     - 20 ps ``clk_mc``, 30 ps PHY clocks
   * - setup uncertainty, ``shift``
     - 120 ps
     - 120 ps
   * - hold uncertainty
     - 8 ps
     - 8 ps
   * - derates, early and late
     - 5% on cells and nets, 10% on the SRAM
     - 5% on cells and nets
   * - reference of the core port budgets
     - mean clock arrival at the registers
     - mean clock arrival at the registers
   * - reference of the PHY port budgets
     - the clock at the pin
     - the clock at the pin

The top's port budgets are the specification's. The ``schN_*`` ports have 0
to 300 ps against ``clk_mc``, the ``cfg_*`` ports 0 to 535 ps against
``clk_cfg``, the PHY ports the windows above and the scan ports a quarter of
the chain's period. The core budgets count from the mean arrival at the
block's registers, not from the clock port, so the chip's launching and
capturing registers must be clocked at that arrival (the reference row in
the clock table). A load above 5 fF or a weaker driver than ``BUFx4`` at a
port needs a buffer next to the block's pin, within the chip's budget.

.. list-table:: Worst margins at the core ports, run S3
   :header-rows: 1

   * - ports
     - setup, SS
     - hold, FF
   * - ``schN_*`` inputs
     - +34.8 ps (``req_wdata``)
     - +10.9 ps (``req_wdata``)
   * - ``schN_*`` outputs
     - +83.4 ps (``rsp_rdata``)
     - +39.7 ps (``rsp_rdata``)
   * - ``cfg_*`` inputs
     - +148.4 ps (``awvalid``)
     - +10.1 ps (``awaddr``)
   * - ``cfg_*`` outputs
     - +446.7 ps (``rdata``)
     - +43.8 ps (``rdata``)

The top reads each partition through Liberty views at SS, TT and FF,
written one corner a session from the partition's routed layout with its
extracted wires. They hold the partition's clock tree in their arcs and are
written from its constraints without the driving cell. The SRAM has a
typical Liberty view only, which the top uses at every corner with the 10%
derate. The worst figures of each level are:

.. list-table::
   :header-rows: 1

   * - level
     - worst setup, SS
     - worst hold, FF
     - run
   * - ``dlc_channel``
     - +20.6 ps
     - +3.1 ps, at ``phy_tx_data[256]``
     - S3
   * - ``dlc_top``
     - +19.7 ps, from ``u_channel0/req_ready`` to ``u_port0.head_wdata[129]``
     - +8.0 ps, the scan link from ``u_regs.cfg_rdata[16]`` to
       ``u_regs.ctl_train_timeout[31]``
     - S3

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

Our own constraints (``constraints/dlc_top.sdc``) take the reference of the
core and scan budgets from ``at_mean_arrival``, a procedure of the sign-off
command that chip integration does not have. ``make handoff`` therefore
writes ``dlc_top.sdc`` afresh (``flow/handoff_sdc.tcl``). A session of the
router reads the hand-off netlist and SPEF, with the LEF views linked and
the Liberty views of SS, TT and FF loaded together. It reads our
constraints with the clocks ideal, propagates the clocks and then calls the
procedure once for each clock that the constraints pass to it. The hand-off
file is our file with the procedures' source line replaced by the answers
and each call replaced by its clock's entry. It sets every clock
propagated, since a reference pin has no meaning on an ideal clock, and it
sources no other file. ``dlc_top_shift.sdc`` is our own file, which sets the
shift mode and reads ``dlc_top.sdc`` beside it. The shift mode has the same
clock trees, because ``scan_en`` reaches only the scan inputs and the clock
gates' enables.

For each clock the procedure picks the register clock pin whose arrival,
midway between early and late, lies nearest the clock's mean arrival at all
the corners loaded. The registers inside the partitions sit behind their
Liberty views, and the macros' clock pins are left out. No register of the
top's own runs on a PHY clock, so for ``rclk_N`` and ``pclk_N`` the
procedure gives the clock alone, and the scan budgets of chains 8N+6 and
8N+7 count from the clock at the port, as they do at sign-off. The
sign-off command loads one corner a session and picks a pin for each corner
on its own extraction. On the layout of release 1.0 the references are:

.. list-table:: Budget references of the hand-off ``dlc_top.sdc``
   :header-rows: 1

   * - clock
     - pin of ``dlc_top.v``
     - arrival SS / TT / FF, hand-off SPEF
     - sign-off's own pick, SS / FF
   * - ``clk_mc``
     - ``u_port1.fifo_mem[3][82]$_DFFE_PP_/CLK``
     - 358.7 / 279.0 / 238.1 ps
     - 359.9 / 239.4 ps (``u_port2.rsp_in[181]``, ``u_port3.head_wdata[225]``)
   * - ``clk_cfg``
     - ``u_regs.ctl_retry_limit[13]$_DFFE_PP_/CLK``
     - 400.0 / 305.9 / 256.5 ps
     - 401.3 / 257.9 ps (``u_regs.ctl_train_timeout[69]``, ``u_regs.retrains[36]``)
   * - ``rclk_N``, ``pclk_N``
     - none, the clock at the port
     -
     -

The file gives each pin's arrival in a comment, for a chip flow that would
rather set the budgets as numbers against the clocks. The pins are named
from the block's top, so a chip session that reads the file for an instance
of the block must scope it to that instance.

Reading the views
~~~~~~~~~~~~~~~~~

A plain OpenSTA session reads the views of one corner, as sign-off does
(``flow/handoff_timing.tcl``):

* the kit's cells of the corner (the slow files for SS, the fast ones for
  FF), ``fakeram_256x128.lib``, which the constraints derate by 10%, and
  ``dlc_channel_slow.lib`` or ``dlc_channel_fast.lib``,
* ``dlc_top.v``, linked as ``dlc_top``, and ``dlc_top.spef``,
* ``dlc_top.sdc`` for func or ``dlc_top_shift.sdc`` for shift,
* on-chip variation, with recovery, removal and clock gating checks.

No file of the sign-off command is read. One hazard of OpenSTA with the
kit's Liberty must be known, though. Each clock gate (``ICGx*``) has a fall
arc from CLK to GCLK with the condition ``(ENA) + (!ENA * SE)`` beside an
unconditional arc between the same pins. OpenSTA drops the unconditional
arc while case analysis holds the condition true, and in the shift mode
``scan_en`` holds SE high, so every gated clock loses its rising edge. In
our shift session at FF the block's worst hold path, the scan link into
``u_regs.ctl_train_timeout[31]``, went untimed, and the worst hold moved to
+8.5 ps at another register. The sessions therefore read copies of the
kit's sequential files with that condition removed, 10 arcs a file
(``flow/handoff_liberty.py``). The sign-off command's timing reads copies
without it as well. A chip flow in OpenSTA needs the same copies.

Comparison with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-timing SIGNOFF_TOP_OUT=FOLDER`` reads the views in both modes
at SS and FF, four sessions side by side, after ``make handoff``. Each
session's worst setup and hold slack is compared with the slack lines of
``FOLDER/timing/MODE/CORNER/sta.tsv`` from a sign-off run of the top, whose
``report.json`` figures must equal the worst lines. The figures are taken
over the ends whose worst path runs between registers, over the paths from
the input ports and over the paths to the output ports. A port path is left
out of the first figure even where it is the block's worst, since its long
wire and its reference pin move it by more than 2 ps (layout L18 at SS: hold
from ``cfg_wdata[6]`` +11.1 ps in the session, +5.0 ps at sign-off, on the
same reference pin). The target writes
``build/handoff_work/timing/comparison.txt`` and fails on a missing session,
an unreadable line or figure, or a difference beyond its tolerance. Run S3
ran it at its end, against its own sign-off run of the top, and it gave:

.. list-table:: Worst slack over all ends, hand-off session and sign-off
   :header-rows: 1

   * - mode, corner
     - setup, hand-off / sign-off
     - hold, hand-off / sign-off
   * - func, SS
     - +19.005 / +19.694 ps
     - +23.508 / +23.210 ps
   * - func, FF
     - +153.264 / +153.315 ps
     - +7.821 / +7.958 ps
   * - shift, SS
     - +88.224 / +88.517 ps
     - +23.508 / +23.210 ps
   * - shift, FF
     - +319.569 / +319.642 ps
     - +7.821 / +7.958 ps

Over all ends the sessions agree within 0.69 ps. Against the sign-off run
of the layout of release 1.0 (``--only slack``), with that run's own SPEF in
place of ``dlc_top.spef``, the same sessions gave the sign-off figures
exactly (func at SS, +19.694 ps of setup and +23.210 ps of hold), so the
whole gap comes from the parasitics. ``dlc_top.spef`` is the flow's
extraction, which holds 138.3 pF of wire capacitance where the sign-off
command's own extraction holds 127.1 pF, 8.8% more, with 1.4% less
resistance. The tolerance between registers is 2 ps, about three times the
largest difference.

Paths from and to the ports differ by up to 13.3 ps, from two causes:

* The heavier wires of ``dlc_top.spef`` slow the long port nets, most of
  all the 800 ps bound from ``rst_n`` across the block, which came out
  13.3 ps shorter of slack in the shift mode at SS. On the sign-off's SPEF
  it agreed to the femtosecond.
* The reference pin differs. The sign-off picks a pin for each corner and
  the hand-off one pin for all three, and the clock reconvergence credit
  between the reference pin and the capturing register changes with the
  pin. On the sign-off's SPEF the ``schN_*`` input setup at SS still came
  out 4.05 ps lower and the ``schN_*`` output hold 3.53 ps higher.

The tolerance on port paths is 20 ps. That is well below the 240 to 400 ps
by which a port path moves when a budget loses its reference pin. The
target fails, as it must, on three bad inputs made in its own run: the
hand-off ``dlc_top.sdc`` with the ``clk_mc`` entry cut back to the clock
alone, as the procedure gives it before the tree (func setup at SS
-298.4 ps, 318.1 ps from sign-off), a session whose setup slack was raised
by 10 ps, and a session without its hold line.

Estimates on the SRAM's typical model
-------------------------------------

The SRAM has only a typical model, for timing and power alike. These figures
rest on it and are estimates:

* Slack on every path that starts or ends at an SRAM, at SS and FF, where a
  10% derate stands in for the missing corners. In S3 the thinnest are
  +67.1 ps of setup at SS (into ``u_port3.u_replay_hi.u_ram/addr_in[7]``)
  and +9.6 ps of hold at FF (into ``u_port2.u_reorder_lo.u_ram/wd_in[90]``).
  The top's worst setup and hold in S3 touch no SRAM, and neither does the
  flat worst hold of S3's measurements (+7.8 ps at FF, ``clk_cfg`` into the
  register block).
* The SRAMs' clock pin loads in the ``clk_mc`` insertion and skew (S3).
* The power of each SRAM, the top's total power and the top's static drop
  (S3), given in *Gurnard-DLC power and supply drop*.

The partition holds no SRAM, so its figures (S3) do not rest on the model.
