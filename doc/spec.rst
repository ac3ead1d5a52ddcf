Gurnard-DLC specification
=========================

Gurnard-DLC is the data-lane codec between a GPU memory controller's
scheduler and four PAM4 PHY channels. Each channel codes 32-byte write
bursts for the line, decodes and checks read bursts, and keeps a retry window
so that a burst that fails its check is sent again after the PHY retrains.
The block is built in ASAP7 for 1.5 GHz at the slow corner (SS, 0.63 V,
100 C). It has two levels: the top ``dlc_top`` and the channel partition
``dlc_channel``, hardened once and placed four times as ``u_channel0`` to
``u_channel3``. Ports and registers are given in *Gurnard-DLC interface*.

Block diagram
-------------

Per channel, the request path runs from the scheduler port through the top's
skid register (``dlc_port``) into the partition's request stage
(``dlc_window``), then through the coder (``dlc_tx_coder``), the crossing
FIFO into ``pclk`` (``dlc_tx_fifo``) and the gearbox (``dlc_tx_gearbox``) to
the PHY. Read words enter the capture register file in ``rclk``
(``dlc_rx_capture``), are read in ``clk_mc``, deframed
(``dlc_rx_deframer``), decoded and checked (``dlc_rx_decoder``), verified
against the window (``dlc_retry_ctrl``) and leave the partition towards the
top's response path in ``dlc_port``.

.. list-table::
   :header-rows: 1

   * - unit
     - level, domain
     - function
   * - ``dlc_window``
     - channel, ``clk_mc``
     - request stage, ``RETRY_DEPTH`` window entries, hazard compare, replay slots
   * - ``dlc_retry_ctrl``
     - channel, ``clk_mc``
     - verification, time-outs, retraining handshake, reissue, link-failed state, resets, counters
   * - ``dlc_tx_coder``
     - channel, ``clk_mc``
     - CRC-8, line code, inversion, boundary mirroring, Gray mapping, three stages
   * - ``dlc_tx_fifo``
     - channel, ``clk_mc`` to ``pclk``
     - 8 entries of coded burst and command, Gray pointers both ways
   * - ``dlc_tx_gearbox``
     - channel, ``pclk``
     - 360-bit bursts into 288-bit words, runs, idle fill, commands
   * - ``dlc_rx_capture``
     - channel, ``rclk`` to ``clk_mc``
     - 8 entries of 292 bits written at the pins, read in ``clk_mc``
   * - ``dlc_rx_deframer``
     - channel, ``clk_mc``
     - words back into bursts, up to one burst a cycle, statuses in order
   * - ``dlc_rx_decoder``
     - channel, ``clk_mc``
     - inversion removal, decoding, CRC and flag check, two stages
   * - ``dlc_port``
     - top, ``clk_mc``
     - request and response skid registers, response FIFO, replay and reorder pairs
   * - ``dlc_regs``
     - top, ``clk_cfg``
     - AXI4-Lite registers and the interrupt
   * - ``dlc_sram``
     - top
     - one ``fakeram_256x128`` behind its clock gate
   * - ``dlc_clock_gate``
     - both
     - the kit's integrated clock gate, test enable on ``scan_en``
   * - ``dlc_sync``
     - both
     - two-stage synchronizer

Line format
-----------

Each channel has two byte groups of 8 DQ pins and one DBI pin. A burst takes
10 unit intervals (UI) on every pin. The 256 data bits of a burst are split
so that group g carries bits ``[128*g +: 128]`` and DQ pin j of the group
carries bits ``[128*g + 16*j +: 16]``.

CRC
~~~

Each group's 128 data bits are protected by CRC-8 with the polynomial
x^8+x^4+x^3+x^2+1 (0x1D), initial value 0xFF, no final inversion, data bit
127 of the group first. The polynomial is primitive, so its period of 255
exceeds the 136 bits of a protected group and every two-bit error is found.
The plan's x^8+x^2+x+1 has a period of 127 and misses two errors 127 bits
apart, of which a group holds nine pairs. CRC bit j (bit 7 holds the x^7
term) goes to DQ pin j, and the protected group is ordered data bit 127 to 0,
then CRC bit 7 to 0.

Information bits
~~~~~~~~~~~~~~~~

Each DQ pin carries 17 information bits: ``info[15:0]`` are its 16 data bits
and ``info[16]`` its CRC bit. The DBI pin carries the group's eight inversion
flags twice, so that one wrong symbol cannot change a flag unseen:

.. list-table::
   :header-rows: 1

   * - DBI ``info`` bits
     - content
     - code word
   * - ``[6:0]``
     - flags 0 to 6
     - first 7-bit word
   * - ``[7]``
     - flag 7
     - second 7-bit word
   * - ``[13:8]``
     - copies of flags 0 to 5
     - second 7-bit word
   * - ``[15:14]``
     - copies of flags 6 and 7
     - 3-bit word
   * - ``[16]``
     - zero
     - 3-bit word

Every flag and its copy lie in different code words. The decoder treats a
flag that differs from its copy as a failure of the group. ``info[16]`` of
the DBI pin is not checked, since it changes no flag and no data.

Code words
~~~~~~~~~~

``info[6:0]`` is coded as the first 7-bit word (UI 0 to 3), ``info[13:7]`` as
the second (UI 4 to 7) and ``info[16:14]`` as the 3-bit word (UI 8 and 9).
Levels run from 0 to 3 and a maximum transition is a step between levels 0
and 3. A four-symbol word is legal when it has no maximum transition inside.

* 7-bit values 0 to 99 are the 100 legal words whose first symbol is level 1
  or 2, in ascending order of the word read as a base-4 number with UI 0 as
  the most significant digit.
* 7-bit values 100 to 127 are the first 28, in the same order, of the 39
  legal words that start on level 0. Each of them has a mirror (every level
  x replaced by 3-x) that starts on level 3 and decodes to the same value.
  The form that starts on level 0 is the canonical one.
* 3-bit values 0 to 7 are the two-symbol words (1,0), (1,1), (1,2), (1,3),
  (2,0), (2,1), (2,2), (2,3).

The tables are generated by ``model/gen_code_tables.py`` into
``rtl/dlc_code_pkg.sv``.

Inversion and boundary mirroring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each DQ pin the coder counts the level-0 symbols of its ten canonical
symbols. With more than five, every level of the pin's burst is mirrored and
the pin's flag is set. The DBI pin is never inverted. After inversion, each
7-bit word that starts on an outer level is mirrored again when its first
symbol would step between levels 0 and 3 from the pin's previous symbol.
This applies to the DBI pin too. The previous symbol of the first word is the
last symbol that the coder produced for that pin, or level 1 after a reset or
a retraining, and that of the second word is UI 3 of the same pin. Because a run can
also start after idle (level 1), any first symbol is then legal. The 3-bit
word starts on an inner level and needs no mirroring.

The decoder mirrors every symbol of a flagged pin, then decodes each word,
taking a word that starts on level 3 as its mirror. A word that is not in the
code is a failure of its group, as is a CRC mismatch.

Symbols are Gray-mapped to the two wire bits of each UI: level 0 is ``00``,
level 1 ``01``, level 2 ``11`` and level 3 ``10``. The idle symbol is level
1, so no step into or out of idle is a maximum transition.

Framing
~~~~~~~

A burst is 360 bits, ``burst[20*p + 2*u +: 2]`` for pin p and UI u. The
gearbox packs bursts back to back into runs. Burst k of a run takes UIs
``10*k`` to ``10*k+9`` of the run and word m carries UIs ``8*m`` to
``8*m+7``, so four bursts fill five words. The first word of a run has
``phy_tx_first`` set, and every word of a run has ``phy_tx_valid`` set. A
run ends when no further burst is ready in time, and the rest of its last
word is idle. The gearbox starts a run when the FIFO holds two entries
(reads count) or when its head has waited four ``pclk`` cycles, so a lone
burst still leaves in its fifth cycle at the head (DR1).

A write command is given in the cycle whose word carries UI 0 of its burst.
A read command is given when it is at the head of the FIFO in a cycle in
which no burst starts. Inside a run that is the fifth word, which holds no
burst start. When the head is a read where a run needs its next burst, the
run ends and the read's command goes out in that same cycle. The read side uses the same framing on
``phy_rx_valid`` and ``phy_rx_first``. The link carries 0.8 bursts per ns
against the 0.75 that one burst every two core cycles needs.

Request path
------------

The top's ``dlc_port`` holds a two-entry skid register on each scheduler
port, so ``schN_req_ready`` leaves a flip-flop. Its output feeds the
partition's request stage. In the cycle of a write transfer into the
partition, the top writes the burst into the replay pair at
``replay_wr_addr``. The replay pair is a ring of 256 slots in acceptance
order of writes.

``dlc_window`` registers the request at the partition's input, so
``req_ready`` leaves a register (DR10). A request in the stage waits while:

* it is a read and an unverified write in the window, or a write taken in
  one of the two cycles before, has the same address;
* it is a write and an unverified read in the window, or a read taken in one
  of the two cycles before, has the same address;
* the window is full, or it is a read and ``rsp_hold`` is high;
* the channel is not ready (reset, retraining, reissue).

The head of the stage is compared in its take cycle, from a registered copy
of its address and kind, against the table as it stands. An entry is written
into the table one cycle after its take, so the bypass holds what was taken
in each of the two cycles before. The older of the two is already in the
table by then and is kept in the bypass only as a margin: the window model
compares one cycle earlier, where both are needed, and so covers this
pipeline too. A request may therefore be taken in the cycle after the
verification that released it. A bypass that
held the last two commands instead would keep a read waiting behind a write
that was verified long ago, and the window would deadlock. The request stage
holds two requests, so ``req_ready`` can leave a register and the stage can
still take a request in every cycle.

Once taken, the request gets the next window entry in order. Entries hold
the command (40 bits) and a state: issued, verified. Entries retire from the
oldest end once verified; a read's result has then left the partition.

A request is issued to the coder in the cycle in which it is taken into the
window, so a write's data come from the request stage on its first issue and
from the replay pair only on a reissue. A read passes the coder with its
command only. The coder is pipelined for a burst every cycle, and the link
(0.533 bursts a cycle) sets the sustained rate.

Read path
---------

``dlc_rx_capture`` follows the scheme of *ni_resync, resynchronization unit
from DDR input to sync. output* of the ALICE TRD TRAP2 network interface
(its register bank written under a Gray counter in the strobe domain, and
the section that synchronizes to the system clock), as used by *ni2res*. Every ``rclk``
cycle with ``phy_rx_valid`` or ``phy_rx_ack_valid`` high writes one entry of
292 bits (word, valid, first, status valid, status error) and advances a
Gray-coded write pointer. The pointer crosses into ``clk_mc`` through two
synchronizer stages. The reader takes one entry in every ``clk_mc`` cycle in
which one is available, so the 8 entries never overrun (DR4).

The deframer rebuilds bursts at up to one a cycle and passes statuses in the
order of the line. The decoder checks and decodes a burst every cycle in two
stages. ``dlc_retry_ctrl`` verifies each answer against the oldest issued,
unverified entry:

* a read burst that passes its checks verifies a read entry, and its data
  leave the partition on ``rsp_*`` in the next cycle;
* a status without error verifies a write entry;
* any other answer (a failed burst, a status with error, a burst where a
  write is expected, or a status where a read is expected) is a failure.

Response path
-------------

The top takes every partition result. A result goes straight to the
response skid register when nothing is waiting and the register is free.
Otherwise it enters an 8-burst response FIFO, and only when the FIFO is full
is it written into the reorder pair, a ring of 256 slots. Short stalls of
``schN_rsp_ready`` are absorbed by the FIFO and leave the reorder pair alone.
While the pair holds data, ``rsp_hold`` stops new reads. The pair then drains
into the FIFO at one burst a cycle, since the reads already in flight are at
most ``RETRY_DEPTH`` and the pair has room for them. Writes into the pair
take priority over its reads, because the read stream cannot stall (DR3).

Retry rules
-----------

1. Every accepted read and write takes the next window entry in order. A
   write takes the next replay slot, freed when it is verified. The replay
   pair must hold ``RETRY_DEPTH`` + 2 writes, since the two writes waiting in
   the request stage already have their data there, and its 256 slots cover
   that.
2. Hazards wait in the request stage as listed above.
3. A write is verified by its status and a read by its checked data. The PHY
   answers in command order and drops answers only when it retrains or when
   one of the channel's domains is in reset.
4. On a failure or a time-out of the oldest unverified entry, the controller
   stops issuing and ignores every later answer. It flushes ``dlc_tx_fifo``
   and the gearbox and waits until the transmit side is idle. It then raises
   ``phy_train_req`` (only with ``phy_train_done`` low, a wait that
   ``TRAIN_TIMEOUT`` also bounds) and waits for ``phy_train_done``. A
   synchronized copy of the request stops capture writes in ``rclk``, and
   the ``rclk`` side returns a synchronized copy of its stop to ``clk_mc``.
   Once ``phy_train_done`` is high and the stop has come back, the
   controller waits six cycles for the pointer synchronizer, discards the
   capture FIFO, lowers the request and waits for ``phy_train_done`` to
   fall. It then waits until the returned stop shows capture writes running
   again, so that no answer to a reissued command meets a stopped capture.
   It reissues every entry that was not verified before the failure, oldest
   first, writes from the replay pair (go-back-N, DR2, DR5).
5. After ``retry_limit`` retrainings in a row with no entry verified, or when
   a wait on ``phy_train_done`` passes ``TRAIN_TIMEOUT``, the channel enters
   the link-failed state. Every unverified read completes in order with
   ``rsp_err`` set and zero data, every unverified write is counted as lost,
   and ``IRQ_STATUS`` is set. The failed channel keeps taking requests: each
   read completes with an error and each write is counted as lost, until
   software writes the restart bit. A restart retrains the link before the
   channel takes requests again.
6. A reset of ``clk_mc``, ``pclk`` or ``rclk`` is a failure at once:
   ``req_ready`` falls, nothing is issued and all that is received is
   ignored. When every reset of the channel has ended, the controller
   retrains (four phases) and discards the capture FIFO before it raises
   ready or reissues. After ``rst_n`` the window is empty and the controller
   still retrains before its first accept, so no answer to a command from
   before the reset can be taken (DR7). A reset abandons a retraining in
   progress (``train_req`` falls), and the retraining after the reset does
   not count against ``retry_limit``. In the link-failed state a ``pclk`` or
   ``rclk`` reset only holds ready low while it lasts, and the channel stays
   failed. ``rst_n`` clears the failed state. Reads outstanding at ``rst_n``
   get no response, since the scheduler is reset with the block. An address
   with a write that was not verified holds old, new or corrupted data until
   it is written again.

The six-cycle wait of rule 4 is margin in a simulation without delays. The
returned stop already orders the discard after the last capture write,
because the last write pointer has reached ``clk_mc`` when the stop that
followed it comes back. On a chip the write pointer's Gray bits and the
returned stop cross by separate two-flop synchronizers, and each of them can
resolve a cycle later than in simulation. Six cycles cover that with margin,
so the wait stays and its effect at the ports is checked.

With the wait, ``phy_train_req`` falls no earlier than nine ``clk_mc``
cycles (6.0 ns) after ``phy_train_done`` rises. The count starts at the
first edge that samples the rise:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - second stage of the ``train_done`` synchronizer
     - 1
   * - controller sees ``train_done`` and the returned stop
     - 1
   * - settle wait
     - 6
   * - discard, after which the request register falls
     - 1
   * - total
     - 9

A returned stop that arrives after ``train_done`` only adds to this. A reset
of the channel or the training time-out can lower the request sooner.

The time-out counts ``clk_mc`` cycles while the oldest unverified entry is
issued, restarts when that entry changes, and fires when the count reaches
``TIMEOUT``. Verified reads waiting for delivery are not timed (DR11). A
training wait fails when it lasts ``TRAIN_TIMEOUT`` cycles. A setting of 0
turns either time-out off. A limit lowered below the count already reached
fires at once.

The limit is checked before each retraining, so with a limit of N the link
fails at the (N+1)th failure in a row, and with 0 at the first. Only
retrainings that a failure starts count in the run, which is cleared when an
entry is verified, by a restart and by ``rst_n``. Entering the link-failed
state flushes the transmit side, lowers ``train_req`` and frees the lost
writes' replay slots.
``RETRAINS`` counts the retrainings for failures, domain resets and restarts,
but not the one after ``rst_n``, also when a ``pclk`` or ``rclk`` reset
begins before it starts. ``ACK_ERRORS`` counts only statuses that are not
ignored. ``CRC_ERRORS``, like ``ACK_ERRORS``, counts only bursts that are not
ignored.

The link-failed state starts at once. ``sts_failed`` and ``sts_ready`` rise,
``LOST_WRITES`` adds every unverified write of the window in the first failed
cycle, and requests are taken and dropped while the transmit flush runs. The
requests in the stage when the link fails are dropped too. The port passes
each request on with ``req_lost``, which is set once the request has waited
in the port's head or skid register in any failed cycle. A request accepted
before the failure or while it lasts is therefore dropped even when it
reaches the stage only after a restart and its retraining. Reads still wait
while ``rsp_hold`` is high and until the window's reads have been answered,
one a cycle. Lost writes take no replay slot, and every slot counts as free.
A restart waits until the window has drained. During the retraining after a
restart the channel reports retraining, not failed, and takes no requests.
No request is taken during a reissue.

``STATUS.retraining`` is high from the start of the flush until capture
writes run again, and low during the reissue and the link-failed state.
``RETRAINS`` counts a retraining when it starts, also one that later times
out. ``CRC_ERRORS`` counts a failing burst even when it was not the expected
answer, and a status after a failed burst in the same cycle is ignored. The
wait for ``stopped`` to fall after a retraining is not bounded, since it
depends only on the block's own clocks.

Crossing FIFOs and resets
-------------------------

A reset of either side of ``dlc_tx_fifo`` or ``dlc_rx_capture`` resets both
sides, the far side through a synchronized copy, and each side leaves reset
only after both synchronized resets have ended (DR6).

A flush of ``dlc_tx_fifo`` is a four-phase handshake in ``clk_mc``. The
controller raises ``flush`` and holds it until ``flush_done`` rises, and
raises it again only after ``flush_done`` has fallen. The read side drops
every entry that it sees while the synchronized flush is high.
``flush_done`` may be high only while the read side has taken or dropped
every entry written before that cycle. This includes the burst that the
coder can still write one ``clk_mc`` cycle after the flush rises, because
the flush clears the coder only at the next edge.

Throughput and read latency
---------------------------

The port accepts one request a cycle and the coder a burst every cycle, so
the link, at 0.8 bursts per ns or 0.533 a core cycle, bounds a channel at
533 bursts per 1000 cycles. The requirement is 500. A coder that took a burst
every second cycle would meet it only with no bubble at all, so we pipeline
it for full rate and keep 6% in hand for run breaks and hazards. The budget from the ``rclk`` edge that captures a
burst's last word to ``schN_rsp_valid`` is below, against the limit of 18
cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - pointer to first synchronizer stage, with phase
     - 1.6
   * - second stage and read of the entry
     - 2
   * - deframing, decoding, CRC check
     - 3
   * - verification and partition output register
     - 1
   * - top register and response skid register
     - 2
   * - total, with nothing waiting
     - 9.6
   * - through the response FIFO
     - 10.6
   * - through the reorder pair
     - 13.6

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - relation
   * - ``clk_mc``
     - 666.65 ps
     - top port
     - main clock, one tree through the top to the four partitions, the 16
       SRAMs and the top's registers
   * - ``clk_cfg``
     - 1333.3 ps
     - top port
     - synchronous 2:1 with ``clk_mc``, rising edges aligned, paths timed
   * - ``pclk[N]``
     - 1000 ps
     - PHY
     - asynchronous to ``clk_mc`` and to every other PHY clock
   * - ``rclk[N]``
     - 1000 ps
     - PHY
     - asynchronous, phase unknown against ``pclk[N]``
   * - ``tclk_out[N]``
     - 1000 ps
     - ``pclk[N]``, forwarded on the output port
     - generated clock of the write data

We time ``clk_mc`` at 666.65 ps, exactly half of ``clk_cfg``. At the plan's
666.7 ps a ``clk_cfg`` edge would land 0.1 ps before a ``clk_mc`` edge and
turn every path between the two into a 0.1 ps check. Both lie within the
locked periods. Setup uncertainty is 3% of each period and hold uncertainty
8 ps. In ``shift`` every clock port carries 4.0 ns and ``scan_en`` is 1.

The ``clk_mc`` budget is 640 ps of insertion from the top port: at most
330 ps of top trunk and 280 ps inside a partition, with 120 ps of skew across
the block and 60 ps inside a partition. The top's own sinks (SRAM clock pins
and registers) are delayed to the partitions' leaf arrival (DR8). Within
that tree a few groups are moved on purpose, so that the port budgets and
the SRAMs need little hold delay: each SRAM's clock gate hangs one clock
buffer higher, so that the SRAM leads the registers that launch its inputs
by 10 to 35 ps at FF (met by 11 of the 16 on layout L16, see DR36 in
the design review); and the ``clk_cfg`` status registers lead their
``clk_mc`` sources by 10 to 20 ps (*Gurnard-DLC floorplan*, section Clock
tree plan). ``rclk`` is kept
short (about 150 ps at the slow corner, limit 380 ps), because 100 ps of
minimum input delay leaves little room for hold at the fast corner.
``tclk_out`` leaves early from the ``pclk`` tree and the launch flops sit
deeper, for an offset of about 265 ps at the slow corner and a launch spread
of at most 40 ps in a byte group, so the data reach the pins 108 to 320 ps
after ``tclk_out`` at both corners (DR12). Each crossing is bounded by
``set_max_delay``: 280 ps into a synchronizer's first stage, which keeps
every Gray pointer bus within its 400 ps of bit-to-bit skew after 60 ps of
clock spread at each end, and 600 ps for reads of FIFO storage. The budgets
of the partition's ports, derived from the top's, are in *Gurnard-DLC timing
constraints*.

Floorplan
---------

The partition's outline holds its routed cells and taps at 68% and 2:1. It is
sized from the synthesized cell area after the scan swap, grown by the 8.25%
that a routed layout of the same netlist added for the clock tree, repair
buffers and taps, which gives 188.784 x 95.58 um. The PHY pins of byte
group 0 lie on the west half of the south edge and those of group 1 on the
east half, each pin's read and write bits together, with the clock pins at
the middle. The scheduler, replay, response and settings pins lie on the
north edge. Above each PHY pin lies its coder and decoder slice, the capture
entries and launch flops form a band along the south edge, and the window
and controller lie to the north. The partition routes on M1 to M6.

The top places the four partitions in a row along its south edge, 10 um
apart. North of each stand its four SRAMs in two mirrored pairs whose pin
edges face a wrapper channel, and the scheduler port above them on the north
edge. The register file and the ``clk_mc`` and ``clk_cfg`` ports lie at the
middle of the north edge. The top routes up to M7. Its outline derives from
the partition's to 805.248 x 240.84 um. The derivation is in *Gurnard-DLC
floorplan*.

Size
----

``RETRY_DEPTH`` is the parameter that moves the partition's size most. At
first synthesis (slow corner, scan flops not yet swapped in) we counted:

.. list-table::
   :header-rows: 1

   * - level
     - ``RETRY_DEPTH``
     - logic cells
     - registers
   * - ``dlc_channel``
     - 128
     - 61,555
     - 15,752
   * - ``dlc_channel``
     - 144
     - 63,972
     - 16,425
   * - ``dlc_top`` (own cells)
     - n/a
     - 49,282
     - 22,732

The plan asks for the depth that comes nearest 66,000 cells a partition.
Even the largest accepted depth, 144, falls short, so we set 144 and correct
the planned partition size to 64,000 cells. Nothing is padded or cut.

The top holds about twice its planned 26,000 cells, so we correct the
planned size of the top to 49,000 cells. Most of its registers
are in ``dlc_port``: the request and response skid registers, the 8-burst
response FIFO that keeps short stalls out of the reorder pair (DR19), the
ring of error flags and tags beside the reorder pair, and the settings stage.
Synthesis turns enables of eight bits or more into clock gates at the top,
which replaces one multiplexer per register bit. Without them the top was
77,300 cells. The clock gates that the RTL instantiates are the kit's RVT
cell, the one whose simulation model the kit ships.

The sign-off limits carry a cell ceiling for each level (132,000 for
``dlc_channel`` and 52,000 for ``dlc_top``). It bounds the synthesized
count at twice the first plan, since synthesis settings alone move the
count by about half, and is not a planned size. Both levels are inside it.

RTL freeze
----------

The RTL is frozen at commit 816c933. Any change to ``rtl/`` needs a reason
from a report, a review or a failing test, and the sign-off runs that it
invalidates are run again. The assertions of ``dlc_port``, ``dlc_regs``,
``dlc_channel``, ``dlc_window`` and ``dlc_retry_ctrl`` stay off until the
first reset has acted, since sign-off's netlist simulation starts from
random and all-ones states.

At the floorplan's 68% the delivered outlines are:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization, placed and routed
   * - ``dlc_channel``
     - 188.784 x 95.58 (layout L19)
     - 64.3%, 66.6%
   * - ``dlc_top``
     - 805.248 x 240.84 (layout L21)
     - 15.9%, 17.5% of the core less the macros and halos

The partition's outline comes from its scan-swapped cell area (11,131.5 um2)
plus 8.25% at 68%. The top's comes from the four partitions in a row with
their SRAM pairs, and its own cells fill little of it.
