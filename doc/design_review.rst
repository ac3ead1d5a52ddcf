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
