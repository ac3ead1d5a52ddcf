Gurnard-DLC interface
=====================

This note gives every port and register of ``dlc_top`` and of the channel
partition ``dlc_channel``, and the outcome wherever two requests can meet on
one address or resource. The line format, the pipeline and the retry rules
that these ports expose are in the specification (*Gurnard-DLC
specification*).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_mc``
     - in
     - 1
     - core clock, 1.5 GHz
   * - ``clk_cfg``
     - in
     - 1
     - register clock, 750 MHz, synchronous 2:1 with ``clk_mc``, rising edges aligned
   * - ``pclk[3:0]``
     - in
     - 4
     - PHY transmit clock of channel N, 1.0 GHz, asynchronous
   * - ``rclk[3:0]``
     - in
     - 4
     - read clock forwarded by the PHY with read data, 1.0 GHz, asynchronous
   * - ``tclk_out[3:0]``
     - out
     - 4
     - ``pclk[N]`` forwarded with the write data
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk_mc`` domain, active low, asynchronous assertion allowed
   * - ``rst_cfg_n``
     - in
     - 1
     - reset of the ``clk_cfg`` domain
   * - ``prst_n[3:0]``
     - in
     - 4
     - reset of the ``pclk[N]`` domain
   * - ``rrst_n[3:0]``
     - in
     - 4
     - reset of the ``rclk[N]`` domain

Every reset port is synchronized by two flip-flops in its own domain and then
used as a synchronous reset. A reset must be held low for at least four
cycles of the slowest clock that it serves (4 ns for ``prst_n``, ``rrst_n``,
``rst_n``; 5.4 ns for ``rst_cfg_n``). The PHY keeps ``pclk`` and ``rclk``
running at all times, also while ``prst_n`` or ``rrst_n`` is low.

Scheduler port N (``clk_mc``)
-----------------------------

Each of the four ports is a valid/ready request channel and a valid/ready
response channel. A transfer takes place at every rising edge of ``clk_mc``
at which valid and ready are both high. ``schN_req_ready`` and
``schN_rsp_valid`` leave flip-flops.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``schN_req_valid``
     - in
     - 1
     - a request is offered
   * - ``schN_req_ready``
     - out
     - 1
     - the port takes the request
   * - ``schN_req_cmd``
     - in
     - 40
     - command, fields below
   * - ``schN_req_wdata``
     - in
     - 256
     - write data of one 32-byte burst, ignored for a read
   * - ``schN_rsp_valid``
     - out
     - 1
     - a read response is offered
   * - ``schN_rsp_ready``
     - in
     - 1
     - the scheduler takes the response
   * - ``schN_rsp_rdata``
     - out
     - 256
     - read data; zero when ``schN_rsp_err`` is set
   * - ``schN_rsp_err``
     - out
     - 1
     - the read failed because the channel is in the link-failed state
   * - ``schN_rsp_tag``
     - out
     - 7
     - the tag of the read's command

.. list-table:: Command fields
   :header-rows: 1

   * - bits
     - field
     - function
   * - ``[31:0]``
     - address
     - burst address, in units of 32 bytes
   * - ``[38:32]``
     - tag
     - returned with the read response, never interpreted
   * - ``[39]``
     - write
     - 1 for a write, 0 for a read

Only reads get a response. A write is complete for the scheduler when it is
accepted. Responses come back in the order in which the reads were accepted,
one per read, with no gaps in the order. The port accepts at most one request
per cycle. Reads and writes to different addresses may be interleaved freely.

Outcome where requests meet:

* A read to address A that is accepted after a write to A returns the data of
  the last write to A accepted before it. The read waits in the request
  stage until every earlier write to A is verified.
* A write to A that is accepted after a read to A does not change what that
  read returns. The write is held back until every earlier read to A is
  verified.
* Two writes to A reach the memory in the order of acceptance, also when
  either one is sent again after a retraining.
* A read accepted while the channel is in the link-failed state gets a
  response with ``schN_rsp_err`` set and zero data. A write accepted then is
  dropped and counted in ``LOST_WRITES``.
* While ``rst_n`` is low, while ``pclk[N]`` or ``rclk[N]`` is in reset, and
  until the retraining after that reset has ended, ``schN_req_ready`` is low.
  The first request offered in the cycle after ready rises is taken.
* A reset of ``pclk[N]`` or ``rclk[N]`` asserted within eight ``clk_mc``
  cycles of the failure or time-out that enters the link-failed state: the
  channel either fails, and the reset only holds ready low, or retrains
  after the reset.

PHY port N
----------

The PHY word is 288 bits: 18 pins, 8 unit intervals (UI) and 2 bits. Bit
``[p*16 + u*2 +: 2]`` is the Gray code of pin p's level in UI u, with UI 0
first on the line. Pins 0 to 8 are byte group 0 (DQ0 to DQ7, then DBI) and
pins 9 to 17 byte group 1.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``phyN_tx_data``
     - out
     - 288
     - ``tclk_out[N]``
     - coded write symbols; idle level 1 on every pin when not valid
   * - ``phyN_tx_valid``
     - out
     - 1
     - ``tclk_out[N]``
     - the word belongs to a run of bursts
   * - ``phyN_tx_first``
     - out
     - 1
     - ``tclk_out[N]``
     - a run starts with UI 0 of this word
   * - ``phyN_tx_cmd_valid``
     - out
     - 1
     - ``tclk_out[N]``
     - a command is given in this cycle
   * - ``phyN_tx_cmd_write``
     - out
     - 1
     - ``tclk_out[N]``
     - the command is a write
   * - ``phyN_tx_cmd_addr``
     - out
     - 32
     - ``tclk_out[N]``
     - the command's burst address
   * - ``phyN_rx_data``
     - in
     - 288
     - ``rclk[N]``
     - coded read symbols, same layout as ``phyN_tx_data``
   * - ``phyN_rx_valid``
     - in
     - 1
     - ``rclk[N]``
     - the word belongs to a run of read bursts
   * - ``phyN_rx_first``
     - in
     - 1
     - ``rclk[N]``
     - a run of read bursts starts with UI 0 of this word
   * - ``phyN_rx_ack_valid``
     - in
     - 1
     - ``rclk[N]``
     - a write status is given in this cycle
   * - ``phyN_rx_ack_err``
     - in
     - 1
     - ``rclk[N]``
     - the status reports a failed write
   * - ``phyN_train_req``
     - out
     - 1
     - none
     - retraining request, four-phase handshake
   * - ``phyN_train_done``
     - in
     - 1
     - none
     - retraining answer, synchronized inside the block

Data pins are timed at the pins: ``phyN_rx_*`` has an input delay of 100 ps
minimum and 650 ps maximum to ``rclk[N]``, and ``phyN_tx_*`` an output delay
of -100 ps minimum and 650 ps maximum to ``tclk_out[N]``.

Command and data order on the transmit side:

* Commands leave in the order in which the port accepted them, at most one
  per ``pclk`` cycle.
* A write command is given in the cycle whose word carries UI 0 of the
  write's burst. A read command is given in a cycle in which no burst starts.
* The write data of a run follow in command order, back to back, and the PHY
  pairs them with the write commands in order.

The PHY must answer in command order: one read burst for each read and one
status for each write. A status given in the cycle of word j comes after
every read burst that ends in word j or earlier and before every read burst
that ends later. The PHY may drop answers only when it retrains or when one
of the channel's clock domains is in reset.

Retraining handshake, four phases:

1. The block raises ``phyN_train_req`` only while ``phyN_train_done`` is low,
   and only after its transmit side has gone idle.
2. The PHY drops every command and answer in flight, retrains the link and
   then raises ``phyN_train_done``. It sends nothing while ``phyN_train_req``
   is high.
3. The block lowers ``phyN_train_req`` after it has discarded its capture
   FIFO, no earlier than nine ``clk_mc`` cycles (6.0 ns) after
   ``phyN_train_done`` rose. Only a reset of the channel or the training
   time-out lowers it sooner. The nine cycles are derived in *Gurnard-DLC
   specification*, section Retry rules.
4. The PHY lowers ``phyN_train_done`` after ``phyN_train_req`` has fallen.
   The block issues nothing and raises no new request until it has seen
   ``phyN_train_done`` low.

Each wait of the block on ``phyN_train_done`` (low before phase 1, rising
in phase 2, falling in phase 4) is bounded by ``TRAIN_TIMEOUT``. When the limit is reached the
channel enters the link-failed state.

Register port (``clk_cfg``)
---------------------------

AXI4-Lite, 32-bit data, 12-bit byte address. Every access takes a whole
32-bit register (``cfg_wstrb`` is ignored); the low two address bits are
ignored. ``cfg_bresp`` and ``cfg_rresp`` are always OKAY (0). Reads of an
unused address return zero and writes to it have no effect.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``
     - in, out, in
     - 1, 1, 12
     - write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``
     - in, out, in
     - 1, 1, 12
     - read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data
   * - ``cfg_irq``
     - out
     - 1
     - interrupt, high while any enabled ``IRQ_STATUS`` bit is set

A write is taken when address and data are both valid, and its response
follows in the next cycle. A new write is taken only after the previous
response has been accepted, so two writes are at least two ``clk_cfg`` cycles
apart. A read is taken when no read response is waiting, and its data follow
in the next cycle. The ready outputs are low while ``rst_cfg_n`` is in
effect.

A read and a write of the same register taken in the same cycle: the read
returns the value from before the write.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x444C_0001``
     - block identifier and version
   * - ``0x004``
     - ``IRQ_STATUS``
     - W1C
     - 0
     - ``[3:0]`` channel N entered the link-failed state
   * - ``0x008``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``[3:0]`` enables of ``IRQ_STATUS``
   * - ``0x100 + 0x20*N``
     - ``CTRL``
     - RW
     - ``0x0000_0004``
     - ``[3:0]`` retry limit; ``[8]`` restart, write 1 (reads 0)
   * - ``0x104 + 0x20*N``
     - ``TIMEOUT``
     - RW
     - ``0x0000_0200``
     - ``[15:0]`` time-out of the oldest unverified entry, ``clk_mc`` cycles
   * - ``0x108 + 0x20*N``
     - ``TRAIN_TIMEOUT``
     - RW
     - ``0x000F_FFFF``
     - ``[19:0]`` limit of each wait on ``phyN_train_done``, ``clk_mc`` cycles
   * - ``0x10C + 0x20*N``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` link failed; ``[1]`` retraining; ``[2]`` ready for requests
   * - ``0x110 + 0x20*N``
     - ``CRC_ERRORS``
     - RO, write clears
     - 0
     - ``[15:0]`` read bursts that failed the CRC or the code check
   * - ``0x114 + 0x20*N``
     - ``ACK_ERRORS``
     - RO, write clears
     - 0
     - ``[15:0]`` write statuses that reported an error
   * - ``0x118 + 0x20*N``
     - ``RETRAINS``
     - RO, write clears
     - 0
     - ``[15:0]`` retrainings started
   * - ``0x11C + 0x20*N``
     - ``LOST_WRITES``
     - RO, write clears
     - 0
     - ``[15:0]`` writes dropped in the link-failed state

Bits outside the listed fields read as zero, and writes to them have no
effect. Counters saturate at ``0xFFFF``. They are kept in the ``clk_mc``
domain of the channel and cleared by ``rst_n``, not by ``rst_cfg_n``.

Outcome where register requests meet:

* A counter clear and an event of that counter in the same ``clk_mc`` cycle:
  the clear wins and the event is not counted.
* A write of 1 to an ``IRQ_STATUS`` bit in the cycle in which that channel
  enters the link-failed state: the bit stays set.
* A write to ``CTRL``, ``TIMEOUT`` or ``TRAIN_TIMEOUT`` takes effect in the
  channel within four ``clk_mc`` cycles of the write's acceptance. A
  retraining that is already running keeps the limit that it started with
  only if the new value has not arrived yet.
* A restart written while the channel is not link-failed has no effect.
  A restart written within four ``clk_mc`` cycles before the channel enters
  the link-failed state may restart it or have no effect.
* ``rst_cfg_n`` alone returns the registers to their reset values, so the
  channels take the default limits. It starts no restart or clear, and the
  counters and channel states are kept.
* ``rst_n`` alone clears the counters, the channel states and the IRQ
  sources. ``IRQ_STATUS`` keeps the bits that were set.

Partition ports
---------------

``dlc_channel`` has the clocks ``clk_mc``, ``pclk`` and ``rclk``, the
forwarded ``tclk_out``, the resets ``rst_n``, ``prst_n`` and ``rrst_n``, the
PHY port with the names of the top's without the channel number (``phy_tx_*``,
``phy_rx_*``, ``phy_train_req``, ``phy_train_done``), and the ports below
towards the top. All outputs leave flip-flops, except ``tclk_out``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``req_valid``, ``req_cmd``, ``req_wdata``
     - in
     - 1, 40, 256
     - request from the top's skid register
   * - ``req_lost``
     - in
     - 1
     - the request waited in the top's port in a cycle of the link-failed
       state, whether it was accepted before the failure or during it, and
       is dropped, also when it reaches the partition after a restart
   * - ``req_ready``
     - out
     - 1
     - the partition takes a request in this cycle
   * - ``replay_wr_addr``
     - out
     - 8
     - replay slot of the next write transferred; the top writes the burst
       there in the cycle of the transfer
   * - ``replay_rd_en``, ``replay_rd_addr``
     - out
     - 1, 8
     - replay pair read during a reissue; never high while ``req_ready`` is high
   * - ``replay_rdata``
     - in
     - 256
     - replay pair data, registered at the top, two cycles after ``replay_rd_en``
   * - ``rsp_valid``, ``rsp_rdata``, ``rsp_err``, ``rsp_tag``
     - out
     - 1, 256, 1, 7
     - read results in order; the top takes one in every cycle in which it is valid
   * - ``rsp_hold``
     - in
     - 1
     - the top's reorder pair holds data; no new read is taken while high
   * - ``ctl_retry_limit``, ``ctl_timeout``, ``ctl_train_timeout``
     - in
     - 4, 16, 20
     - settings from ``CTRL``, ``TIMEOUT`` and ``TRAIN_TIMEOUT``
   * - ``ctl_restart``
     - in
     - 1
     - restart request; its rising edge counts
   * - ``ctl_clear``
     - in
     - 4
     - counter clears (CRC, ACK, RETRAINS, LOST_WRITES); a rising edge clears
   * - ``sts_crc_errors``, ``sts_ack_errors``, ``sts_retrains``, ``sts_lost_writes``
     - out
     - 16 each
     - counters
   * - ``sts_failed``, ``sts_training``, ``sts_ready``
     - out
     - 1 each
     - channel state
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan: chains 0 to 5 ``clk_mc``, chain 6 ``rclk``, chain 7 ``pclk``

The top's scan ports carry the partitions' chains and eleven chains of the
top's own flops. ``scan_out`` is driven low in the RTL until the chains are
stitched in the layout.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``scan_en``
     - in
     - 1
     - shift, to every scan flop and clock gate of both levels
   * - ``scan_in``, ``scan_out``
     - in, out
     - 43, 43
     - bits ``8*N`` to ``8*N+7``: the chains of channel N; 32 to 41: the
       top's ``clk_mc`` chains; 42: the top's ``clk_cfg`` chain
