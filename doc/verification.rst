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
       the link-failed state, a ``pclk`` and an ``rclk`` reset in that state,
       a restart while ``train_done`` is still high, restart and the interrupt
   * - ``test=hazard``
     - DR1, read after write, write after read, DR2, a write behind a failing
       read, a walking-one address pattern, requests to other addresses
   * - ``test=reset``
     - each of the ten resets alone in mid-traffic, an access in the first
       cycle after it ends, every write read back (DR6, DR7)
   * - ``test=stall``
     - DR3, the 8-cycle stall at half rate (DR19), DR11, two full windows
       answered during a stall so that the reorder pair's side ring wraps
   * - ``test=window``
     - DR4, a full window of reads answered back to back
   * - ``test=ring``
     - a failing read at each of the 144 window entries with a write to its
       address behind it, every reissued read checked
   * - ``test=regs``
     - register map, reset values, write-clears, read and write in one
       cycle, an address phase ahead of its data and a data phase ahead of
       its address, restart on a working channel
   * - ``test=random``
     - mixed traffic with random faults and stalls, two seeds

The twelve runs take about 25 s together, of which the ring run takes 4 s.
The coder and decoder also have a unit bench (``tests/dlc_codec_tb.sv``)
that runs the reference model's vectors and injects every single wrong
symbol and every two-bit error of a protected group.

Window ring
-----------

The hazard compare looks at every live window entry, so a fault that
affects one entry only shows when the ring reaches it. The ring run sends
groups of five requests on each channel: a read of A whose answer is
damaged, reads of two other addresses, a write of A and a write elsewhere.
The write of A meets the read in the table, not in the bypass, and must
wait until the reissued read is verified. The PHY model flags a write that
is issued before the read to its address was answered, the reissued read
must return the old data, and a read-back at the end finds the new.

After ``rst_n`` the window gives entries in acceptance order from entry 0,
so the read of group i sits at entry 5i modulo 144, and 144 groups visit
every entry once. The bench records the entries it reached and fails if one
is missing. The damage rotates over a wrong DQ symbol, a two-bit pair, a
wrong DBI symbol and a status in place of the burst. The PHY model answers
in 2 to 3.5 ns and retrains in 1 to 2.2 ns here, and lowers ``train_done``
0.3 to 0.9 ns after the request falls, so the controller also waits for the
capture to restart after the handshake.

Coverage
--------

The sign-off coverage check runs all twelve runs at the top, which holds
every module, and counts the instances of a module as one. The figures
below are from run ``build/cov/run3``.

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - counted
     - result
     - bar
   * - lines
     - 842
     - 844
     - 99.8 %
     - 90 %
   * - branches
     - 337
     - 338
     - 99.7 %
     - 90 %

Run ``build/cov/run1``, with the eleven runs from before the ring run and
the additions to the link-failed, stall and register runs, gave 99.3 % of
lines and 97.9 % of branches. The line and branch still open are the
saturation of the channel counters in ``dlc_retry_ctrl`` (see below).

One branch is excluded in the sign-off configuration. The wait count of the
gearbox never holds at four, because a head write outside a run that has
waited four cycles starts in that cycle and clears the count, so the else
arm of its compare cannot be reached.

Mutants
-------

Run ``build/cov/mut1`` caught 30 of the 30 mutants drawn over all modules
(one more was proved equivalent) and 19 of the 20 in control logic, against
bars of 26 and 14. The window mutant that never marks entry 143 of channel 0
live is now caught. The stall run happens to reach it first, and the ring
run alone catches it through the PHY model's order check. The one survivor
is the ``flush_done`` compare below.

Known misses
------------

* Counter saturation at ``0xFFFF`` is not tested, since it takes 65,535
  events. The fastest counter, ``LOST_WRITES`` in the link-failed state,
  would need about 44 us of simulation.
* The early ``flush_done`` of the transmit FIFO (its pointer compare held
  true) is a mutant that no run catches, and we find no way to observe it.
  After a failure the coder can still write one burst into the FIFO, one
  ``clk_mc`` cycle after the flush rises, because the flush clears the coder
  only at the next edge. Its write pointer therefore reaches ``pclk`` at most
  one ``pclk`` edge after the flush does. With the compare held true,
  ``flush_done`` can rise one ``pclk`` cycle early and ``phy_train_req`` one
  or two ``clk_mc`` cycles early. The read side is still in its flush when
  that pointer arrives, because its flush ends only after the done has
  crossed into ``clk_mc`` and the falling flush has crossed back, so the late
  entry is dropped anyway. The PHY sees the same words and commands, and the
  interface sets no bound that the earlier request breaks. This is an
  argument, not a proof.
* Removing the six-cycle wait before the capture discard is not caught. The
  returned stop of the capture already orders the discard after the last
  write, so the wait is margin only.
* A wrong symbol on the DBI pin at UI 8 that moves level 1 to 2 changes only
  the unused ``info[16]`` and is not reported. Data and flags stay correct.
* From a random start state, the assertion on the response FIFO's
  bookkeeping in ``dlc_port`` fires at time 0, before reset has acted.
