Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
round on the plan and the requirements followed (DR14 to DR19). Every finding
below held for the plan and was fixed in the specification. The last column
names the testbench run, model or layout run that covers it. Runs are named
as the testbench's plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Idle link, W(A) then R(A). The gearbox waits for a second burst, W(A)
       times out and is reissued while its stale copy is still queued, so two
       statuses come back for one entry.
     - serious
     - A run starts with two entries queued or a head that waited four
       ``pclk`` cycles. The tx FIFO and gearbox are flushed at retraining.
     - ``test=hazard`` (lone write then idle, W(A) then R(A))
   * - DR2
     - W1(A,d1) fails its status, W2(A,d2) is already verified, only W1 is
       reissued and memory ends at d1.
     - serious
     - Go-back-N. Every answer after the first failure is ignored and every
       entry not verified before it is reissued, oldest first.
     - message model; ``test=hazard``
   * - DR3
     - Full-rate reads and an 8-cycle response stall. Every later burst needs
       a write and a read of the single-port reorder pair, so the backlog never
       drains and latency stays above 18 cycles.
     - serious
     - The response port takes a burst every cycle and no new read is taken
       while the reorder pair holds data, so it drains at one burst a cycle.
     - ``test=stall`` (stall in a full-rate read stream)
   * - DR4
     - A full window of reads returns at 0.533 bursts a cycle against a decoder
       of 0.5, so latency passes 18 cycles and the capture file overruns.
     - serious
     - The capture reader takes a word and the deframer and decoder a burst in
       every cycle.
     - ``test=window`` (full window of back-to-back reads)
   * - DR5
     - A status captured just before ``train_done`` reaches the core after the
       discard and verifies the first reissued write.
     - serious
     - A synchronized ``train_req`` stops capture writes. After ``train_done``
       the core waits six cycles before the discard.
     - message model; ``test=retrain``
   * - DR6
     - A reset of one side of a crossing FIFO leaves the other side's pointer
       facing a pointer that jumped, so stale entries are read or sent.
     - serious
     - A reset of either side resets both, and each side leaves reset only
       after both synchronized resets end.
     - ``test=reset`` (each reset alone, then every write read back)
   * - DR7
     - ``prst_n`` drops queued bursts, and a later status verifies an old
       entry. After ``rst_n`` answers to old commands meet new ones.
     - serious
     - Every domain reset is a failure at once. After all resets end the
       channel retrains and discards the capture FIFO before ready or reissue,
       and it retrains after ``rst_n`` before its first accept.
     - message model; ``test=reset``
   * - DR8
     - Top clock sinks at about 330 ps and partition flops at about 630 ps
       give 300 ps of skew and about 2,400 boundary bits short of hold.
     - serious
     - Top trunk at most 330 ps, partition tree at most 280 ps, and the top's
       own sinks delayed to the partition's leaf arrival.
     - measurements M2 on layout L2: ``clk_mc`` insertion 416.8 ps from the
       top port, trunk 165 to 181 ps, 246.7 ps inside the partition, skew
       63.3 ps across the block and 47.2 ps in a partition (SS); flat timing
       meets every clock in both modes at SS and FF (``doc/measurements.rst``)
   * - DR9
     - A 180 x 90 um partition is 76% full after the scan swap alone and 82
       to 94% after the tree and repair.
     - serious
     - The outline is sized from the scan-swapped area plus 15% at 68%.
     - floorplan check of utilization at placement (run P1: 60.3%);
       measurements M2 on layout L2: 60.1% placed, 64.3% routed
   * - DR10
     - ``req_ready`` from a 129-way compare crosses the partition boundary
       twice in one cycle, about 760 ps against 557 ps.
     - serious
     - The request is registered at the partition's input, ready leaves a
       register, and the compare's bypass covers the two commands accepted
       before.
     - placed timing at the slow corner (run P1: ``clk_mc`` +22.0 ps in the
       partition); routed, sign-off runs R2 and R3: ``clk_mc`` setup met at SS;
       window pipeline model
   * - DR11
     - A verified read held by ``rsp_ready`` past the time-out starts a
       retraining that verifies nothing, ending in link-failed.
     - minor
     - Only the oldest unverified entry is timed.
     - ``test=stall`` (``rsp_ready`` low beyond the time-out)
   * - DR12
     - The ``tclk_out`` window of 108 to 320 ps leaves about 4 ps at the fast
       corner with the planned 250 ps offset.
     - minor
     - About 265 ps of offset at the slow corner and a launch spread of at
       most 40 ps in a byte group.
     - sign-off runs R2, R3 and T1: ``phy*_tx_*`` output setup and hold met
       at SS and FF; measurements M2: launch spread at most 6.9 ps in a byte
       group (SS). The launch flops sit about 90 ps deeper than ``tclk_out``
       at SS, and delay cells on the transmit outputs make up the rest of
       the window.
   * - DR13
     - An ungated SRAM draws about 4.2 mW against the 3.5 mW budget.
     - minor
     - Each SRAM clock is gated on its chip enable.
     - per-macro power in sign-off run T1 (``test=workload``, TT): at most
       1.22 mW for a replay SRAM and 0.13 mW (leakage) for a reorder SRAM,
       against 3.5 mW
   * - DR14
     - The plan's CRC-8 x^8+x^2+x+1 has a period of 127, shorter than the
       136-bit group, so two wrong bits 127 apart pass. A group holds nine
       such pairs.
     - serious
     - The primitive polynomial x^8+x^4+x^3+x^2+1 (period 255).
     - reference model tests; coder unit bench; ``test=crc`` (the nine
       pairs)
   * - DR15
     - The plan never waits for ``train_done`` to fall. After a short
       ``rst_n`` in the last phase, a stale ``train_done`` answers the new
       request and old read data are delivered for new reads.
     - serious
     - A four-phase handshake. The block raises a request only with
       ``train_done`` low and waits for it to fall before issuing.
     - message model; ``test=retrain`` (stale ``train_done``)
   * - DR16
     - A PHY that never answers ``train_req`` hangs the channel with no
       report, since the only time-out restarts the pending retraining.
     - serious
     - ``TRAIN_TIMEOUT`` bounds each wait on ``train_done``, and its expiry
       enters the link-failed state.
     - message model; ``test=linkfail`` (silent PHY)
   * - DR17
     - One wrong symbol on the DBI pin changes several inversion flags, and
       the CRC passes one such pattern in 256.
     - serious
     - Each flag is sent twice in different code words of the DBI pin, and a
       mismatch fails the group.
     - reference model tests; coder unit bench; ``test=crc`` (DBI symbol
       errors)
   * - DR18
     - The plan does not say what a failed channel does with new requests,
       so a scheduler can hang or lose writes.
     - minor
     - A failed channel takes every request, answers reads in order with
       ``schN_rsp_err`` and zero data, and counts writes as lost until restart.
     - message model; ``test=linkfail``
   * - DR19
     - An 8-cycle response stall in a half-rate read stream sends bursts into
       the reorder pair, which then cannot empty while reads arrive, so reads
       stop for a whole round trip.
     - minor
     - An 8-burst response FIFO ahead of the reorder pair absorbs short
       stalls.
     - ``test=stall`` (8-cycle stall at half rate)


A third round reviewed the clock tree plan of release 1.1 (*Gurnard-DLC
floorplan*, section Clock tree plan) and the partition budgets derived from
it (*Gurnard-DLC timing constraints*, section Partition budgets), working
hold at FF and setup at SS on every interface, the shift mode, the clocks
check's window and the skew targets on S3's measured trees. Its findings
were fixed in the plan before the flow changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR20
     - The plan gave ``replay_rdata`` a minimum input delay of +50 ps from the
       SRAM's 196 ps clock-to-output, but the pin is driven by the
       ``replay_data`` register (22 ps clock-to-output at FF), so the data can
       reach it at about -7 ps and flat hold at FF would miss by about 50 ps.
     - serious
     - ``replay_rdata`` takes the same budget as the other north inputs (-14
       ps).
     - partition constraints; flat timing (``make measure-flat``), FF hold into
       ``u_channelN/replay_rdata``
   * - DR21
     - The top's ``head_*`` registers capture the scheduler inputs, launch the
       partition's ``req_*`` and capture its ``req_ready`` (19.7 ps of setup at
       SS). Moving them 16 ps early would leave that path at -4.3 ps and push
       the partition's input budget back to -18 ps.
     - serious
     - Only the skid registers move. ``head_*`` stay as built, and the
       partition's input budget counts on it.
     - clock tree plan report; top SS setup through ``u_channelN/req_ready``;
       flat FF hold into ``u_channelN/req_*``
   * - DR22
     - The worst SRAM input (``addr_in``, 67.1 ps at SS) is launched inside the
       partition, and the plan's 30 to 45 ps SRAM lead against the write-data
       registers alone, with the other moves on the same path, leaves -3 to -41
       ps. The slack script behind the figure had also ignored its pin
       patterns.
     - serious
     - Each SRAM leads the mean of all registers that launch its inputs,
       partition outputs included, by 20 to 35 ps, capped by the measured setup
       of each input kind.
     - clock tree plan report; top SS setup on SRAM pins and SRAM clock gate
       enables
   * - DR23
     - The project's clock measure counts SRAM clock pins as sinks. A 68 ps
       SRAM lead at SS puts the block's skew at 125 ps against the 120 ps
       target.
     - serious
     - The SRAM's late arrival at SS stays within 110 ps of the latest sink.
     - ``make measure-clocks``, slow ``clk_mc`` skew across the block
   * - DR24
     - Moving the partition's core input capture 15 ps early (about -24 ps at
       SS) while its latest registers stay at +37.1 ps takes the partition's
       skew at SS to about 66 ps against 60. The plan also gave the partition's
       SS mean as 182 ps; it is 198.3 ps.
     - serious
     - The group moves to -10 to -3 ps at FF and no earlier than -12 ps at SS,
       with the partition's late skew at SS within 55 ps. The mean is
       corrected.
     - ``make measure-clocks``, skew within the partition at SS
   * - DR25
     - The output hold budget was derived at FF only. At SS the same sum with
       zero wire needs 53 to 58 ps, more than the planned -43 ps.
     - serious
     - The output budget stays at -50 ps, which the flat timing of S3 met with
       the measured wire. The derivation gives both corners.
     - flat timing, SS and FF hold through ``u_channelN`` outputs
   * - DR26
     - The derate across the boundary used 13.1 ps for the partition's
       reference, its offset from the mean, where the register's own spread is
       about 10 ps. Each budget loses 2.3 to 3.5 ps of its allowance.
     - minor
     - The derivation takes the smallest partition spread (8.1 ps).
     - flat timing, FF hold through the north pins
   * - DR27
     - ``u_window.req_ready`` captures ``req_valid`` and launches the
       ``req_ready`` port, so it fell in two partition groups with disjoint
       windows and the step would fail on every run.
     - serious
     - The partition moves only input capture registers that launch no output,
       and the step reports registers that fall in two groups.
     - clock tree plan report
   * - DR28
     - The flow reads the port budgets before the step moves any register, and
       S3's reference registers lie in moved groups (``head_wdata`` for
       ``clk_mc``, ``u_regs.retrains`` for ``clk_cfg``). The repair would then
       pad against a reference that sign-off no longer picks, up to 16 ps off.
     - serious
     - The step reads the constraints again after its moves, before the scan
       reorder and the repair.
     - sign-off FF output hold on ``sch*`` and ``cfg_*``
   * - DR29
     - The status crossing's 39 to 62 ps was late capture against early launch;
       mid to mid it is about 5 ps, and the status registers hang on a
       ``clk_cfg`` leaf with no clock gate, so clocking them no later than the
       launch saves almost nothing. ``sts_*`` is captured by ``clk_mc``
       registers at the top.
     - minor
     - The status registers move to 10 to 20 ps before their launch registers'
       mean, by a tap higher in the ``clk_cfg`` tree; ``sts_*`` keeps the
       ``clk_mc`` budget.
     - top FF hold from ``clk_mc`` to ``clk_cfg``; ``make hold-cost``
   * - DR30
     - Ordering each chain latest leaf first would put a chain's first flop, a
       port register, at +37 ps at SS, over the 33.3 ps window; with the
       chain's ends kept, the head feeds the latest group early to late.
     - serious
     - Each chain keeps its first flop and then walks its leaf groups from the
       latest to the earliest, so only its first link runs early to late.
     - sign-off clocks ``port_skew/func/SS``; ``make layout-scan-hold``
   * - DR31
     - The setup cost of moving the partition's input capture was not counted;
       its worst path has 20.6 ps at SS.
     - minor
     - The step keeps each register within its own setup slack, and the list of
       setup costs names the group.
     - partition SS setup on ``req_*``, ``replay_rdata`` and ``rsp_hold`` ends
   * - DR32
     - A scheduler capture window of -16 to -4 ps leaves padding on most bits:
       the shortest paths need the register about 20 ps early.
     - minor
     - The plan says that padding stays, in delay cells, on the direct paths.
     - ``make hold-cost`` after the run

Building the plan changed it in five places. The changed parts were worked
through against the same cases, and then reviewed as described after the
list:

* The partition's core input capture registers are not moved (DR24, DR27,
  DR31 concern that move). Its core output launch registers were clocked
  late on buffers of their own instead, 3 to 22 ps above the mean at FF
  (layouts L10 and L11a); since that saved no hold buffers and cost clock
  power, from layout L16 no partition register is moved (*Gurnard-DLC
  floorplan*, section Clock tree plan).
* The scheduler skid registers are not moved, since no clock gate of the
  built netlist serves them alone: ``req_ready`` enables the same gates as
  the scheduler's valid, and moving those gates would move ``head_*`` too,
  which DR21 forbids. Their inputs keep their hold padding, now in delay
  cells.
* Where the ``clk_cfg`` alignment chain's end already leads the status
  registers' launch by more than 20 ps, the taps hang behind one to four
  buffers of the leaves' kind after it (layout L10: 23.5 ps with none,
  12.6 ps with four).
* Flat timing takes the scheduler inputs' reference register from the mean
  over the partitions' registers as well, which at FF lies 3.5 ps before the
  top's own mean (layout L12). The routed hold fix of the top therefore pads
  the scheduler inputs for 5 ps more than their budget, and sign-off keeps
  the budget of 0 ps.
* The partition's clock tree takes ``BUFx12f`` as its root buffer, which the
  tree builder also puts behind each clock gate (layout L16).

A fourth round reviewed these five changes on layout L16, working the same
cases from L16's own reports (clock arrivals per register, the flow's
routed timing at WC and BC, the clock plan report, flat timing and the
partition's whole run W16). It showed no fault in the first, second, third
and fifth change against any target. Its four findings are below. They
were found after release 1.1's layouts were fixed, so none is fixed in
release 1.1, and each stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR33
     - The scheduler inputs' allowance of 5 ps was set from L12's gap of
       3.5 ps between flat timing's mean arrival and the top's own. On L16
       the gap is 5.8 ps at FF (226.8 against 232.6 ps) and 9.6 ps at SS,
       so an end that the routed fix leaves exactly at its allowance would
       read about -0.8 ps in flat timing. L16 passes at +1.2 ps only
       because no end fell in that band.
     - minor
     - Derive the allowance for each run from the two means that ``make
       measure-clocks`` reports, or see DR34.
     - open; flat timing of each layout (``make measure-flat``)
   * - DR34
     - The allowance pads hold for a reference that neither sign-off nor
       the hand-off constraints use. Both take the mean of the top's own
       registers; only flat timing averages in the partitions'. The padding
       lands on ``head_*`` D pins that the ``req_ready`` path of DR21 shares,
       and the top's worst setup at SS fell to 3.2 ps on L13 after it.
     - minor
     - Let flat timing take the top's own reference registers, as the
       hand-off constraints do, and then drop the allowance.
     - open; top setup at SS on ``req_ready`` ends
   * - DR35
     - The top's hold repair after the tree puts one ``HB1xp67`` on 689 of
       the 1,152 transmit data bits that the partition has already padded
       against its own window. At SS such a cell adds 38 to 44 ps, so the
       transmit window's setup fell from +27.3 ps (S3) to +12.4 ps on L16
       (``phy0_tx_cmd_addr[20]``, flow report at WC; flat timing +12.6 ps),
       while ``phy2_tx_data[218]`` meets hold at FF with +6.7 ps and none.
     - minor
     - Leave the transmit ports out of the top's hold margin after the tree,
       or align that margin with the 5 ps that the partition's window
       already keeps.
     - open; top setup at SS and hold at FF on ``phyN_tx_*``
   * - DR36
     - The specification plans each SRAM's clock 10 to 35 ps ahead of its
       launch registers at FF. On L16 five of the 16 miss it:
       ``u_port1.u_replay_lo`` (1.2 ps) and ``u_port0.u_replay_lo`` (2.5 ps)
       were kept where they were, since moving them would leave their input
       setup at -16.5 and -0.5 ps at WC, and three moved SRAMs lead by 7.5,
       8.4 and 9.2 ps. Hold into them is met with 309 hold buffers on SRAM
       write data at the top.
     - minor
     - State the built leads and the two SRAMs that cannot move in the
       plan, or stop the step below the window, as the status registers'
       step does.
     - open; the clock plan report of each layout
