Gurnard-DLC verification
========================

The block is verified at the top by one self-checking testbench (module
``dlc_tb``), written from the specification and the interface. Each
channel has a PHY and memory model with its own line coder and decoder, and
a scheduler model that keeps the expected memory in acceptance order and
checks every response. The same bench serves the partition's sign-off
configuration, with ``u_channel0`` as the instance.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - write, read and mixed phases on all four channels at full rate; prints
       ``FIGURE bursts_per_kcycle`` and ``FIGURE read_latency_cycles``
   * - ``test=crc``
     - single wrong symbols, the nine two-bit pairs 127 bits apart, DBI symbol
       errors, damaged write bursts, error statuses, swapped answers, the
       counters; failures injected while the transmit FIFO is full
   * - ``test=retrain``
     - a status in the last ``rclk`` cycle before ``train_done`` (DR5), a
       stale ``train_done`` after short ``rst_n`` and ``prst_n`` pulses, the
       answer time-out
   * - ``test=linkfail``
     - the retry limit, the training time-out in phases 2 and 4, requests in
       the link-failed state, restart and the interrupt
   * - ``test=hazard``
     - DR1, read after write, write after read, DR2, a write behind a failing
       read, a walking-one address pattern, requests to other addresses
   * - ``test=reset``
     - each of the ten resets alone in mid-traffic, an access in the first
       cycle after it ends, every write read back (DR6, DR7)
   * - ``test=stall``
     - DR3, the 8-cycle stall at half rate (DR19), DR11
   * - ``test=window``
     - DR4, a full window of reads answered back to back
   * - ``test=regs``
     - register map, reset values, write-clears, read and write in one
       cycle, an address phase ahead of its data, restart on a working channel
   * - ``test=random``
     - mixed traffic with random faults and stalls, two seeds

The eleven runs take about 20 s together. The coder and decoder also have a
unit bench (``tests/dlc_codec_tb.sv``) that runs the reference model's
vectors and injects every single wrong symbol and every two-bit error of a
protected group.

Known misses
------------

* A mutant that never marks one window entry live (so the hazard compare
  skips that entry) survives. It only shows when a read sits at that entry,
  a write to its address follows, and the read then fails, which the hazard
  run covers at a few ring positions only. Covering all 144 takes a failing
  read at each position, about 8 us of simulation, which is not yet written.

* The early ``flush_done`` of the transmit FIFO (its pointer compare held
  true) is a mutant that no run catches. The read side keeps dropping
  entries while its flush lasts, so a late entry is dropped anyway, and we
  believe the mutant cannot be seen in zero-delay simulation. This is not
  proved.
* Removing the six-cycle wait before the capture discard is not caught. The
  returned stop of the capture already orders the discard after the last
  write, so the wait is margin only.
* A wrong symbol on the DBI pin at UI 8 that moves level 1 to 2 changes only
  the unused ``info[16]`` and is not reported. Data and flags stay correct.
* Counter saturation at ``0xFFFF`` is not tested, since it takes 65,535
  events.
* From a random start state, the assertion on the response FIFO's
  bookkeeping in ``dlc_port`` fires at time 0, before reset has acted.
