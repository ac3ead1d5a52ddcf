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
       answer time-out, bursts written just after a transmit flush rises
   * - ``test=linkfail``
     - the retry limit, the training time-out in phases 2 and 4, requests in
       the link-failed state, a ``pclk`` and an ``rclk`` reset in that state,
       a restart while ``train_done`` is still high, restart and the
       interrupt; then, with responses stalled in the link-failed state, a
       write, 16 reads of other addresses and a read (in a second pass a
       write) of the written address taken one a cycle, the last two still
       waiting in the port when the restart is written: every such read
       completes with ``rsp_err`` and zero data, the writes count in
       ``LOST_WRITES`` and none reaches the PHY, and a later read returns
       the data from before the failure; last, two passes in which an
       unanswered read of that address times out with the same stall, while
       the write behind it and three more requests wait in the request stage
       and the port: each is dropped as if taken in the link-failed state;
       and a third in which two reads of that address wait in the request
       stage, so a read and a write stay in the port's head and skid
       registers from before the failure until after the restart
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

The sign-off coverage check runs every run at the top, which holds
every module, and counts the instances of a module as one. At the
partition it counts the partition's own modules alone. The figures below
are from the whole runs of make signoff S3 (commit 92e7807).

.. list-table:: Coverage, run S3
   :header-rows: 1

   * - level
     - lines covered of counted
     - branches covered of counted
     - bar
   * - ``dlc_top``
     - 842 of 844 (99.8%)
     - 337 of 338 (99.7%)
     - 90%
   * - ``dlc_channel``
     - 645 of 647 (99.7%)
     - 234 of 235 (99.6%)
     - 90%

The line and branch still open at both levels are the saturation of the
channel counters in ``dlc_retry_ctrl`` (see Known misses). A first coverage
run, with the eleven runs from before the ring run, gave 99.3% of lines and
97.9% of branches at the top.

One branch is excluded in both sign-off configurations. The wait count of
the gearbox never holds at four, because a head write outside a run that
has waited four cycles starts in that cycle and clears the count, so the
else arm of its compare cannot be reached. Up to run S2 only the top's
configuration excluded it, and the partition read 235 of 237 branches
(99.2%).

Mutants
-------

The whole runs of make signoff S3 caught 30 of the 30 mutants drawn over
all modules and 19 of the 20 in control logic at the top (one more was
proved equivalent), and 30 of 30 and 20 of 20 at the partition, against
bars of 26 and 14. The top's survivor is the ``flush_done`` compare, which
the sign-off's mutant runs cannot reach (section Flush done). Run V1
(``--only mutants``) first read the top's figures. The window mutant that never marks entry 143 of channel 0
live is now caught. The stall run happens to reach it first, and the ring
run alone catches it through the PHY model's order check. The one survivor
is the ``flush_done`` compare below.

The partition's latest mutant run had a second survivor, the ``S_SETTLE``
term of ``train_req`` in ``dlc_retry_ctrl`` held at 0. The request then
falls as soon as the controller has seen ``train_done``, stays low for the
six-cycle wait and rises again for the discard cycle. Only the ring run,
which the partition's runs left out up to run S1, caught it through an
extra retraining. The partition's bench now lists the ring run as well. The PHY model now checks both edges of ``phyN_train_req``. A
rise needs ``train_done`` low, and a fall before ``train_done`` has risen
is accepted only after a reset of the channel or in a training time-out.

With the mutant patched into a copy of the RTL, each of the twelve runs
fails at the retraining after ``rst_n``, because the request rises again
while the PHY model still holds ``train_done`` high. The model lowers it
6 ns after the request falls. With the rise check taken out of a copy of
the bench, the ring run, whose PHY model lowers ``train_done`` within
0.9 ns, fails on the fall check instead. On the real RTL every run passes,
and so do the partition's lock, design and bench checks.

The PHY model now also bounds the fall from below. Once ``train_done`` has
risen, the request must stay high for nine ``clk_mc`` cycles, as
*Gurnard-DLC interface* gives under the retraining handshake, with the
exceptions of the fall check. We ran the bound on two copies of the RTL
and on the design itself:

.. list-table::
   :header-rows: 1

   * - copy
     - result of the twelve runs
   * - ``S_REQUEST`` goes straight to ``S_DISCARD``
     - each fails at the retraining after ``rst_n``, request down 2.347 ns
       (3.5 cycles) after ``train_done``
   * - ``SETTLE_CYCLES`` at 5
     - each fails there, request down 5.682 ns (8.5 cycles) after
       ``train_done``
   * - real RTL
     - each passes; 942 falls checked, the shortest 9.001 cycles after
       ``train_done``
   * - synthesized and final netlists
     - each passes at both levels, from the four start states of the
       sign-off's netlist simulation

Both copies fail all twelve runs of the sign-off's bench check at the top.

With the bound in the bench, the top's mutant run (``--only mutants``,
default seed, the same 51 mutants that an unchanged copy drew) caught 30 of
the 30 mutants over all modules (one more was proved equivalent) and 19 of
the 20 in control logic. The survivor is still the ``flush_done`` compare
(mutant 93). The partition's mutant run caught 30 of 30 and 20 of 20, four
of them by hanging. There the ``S_SETTLE`` term of ``train_req`` held at 0
(mutant 95) now fails the first run on the new bound, 1.680 ns after
``train_done``. Coverage did not move: 842 of 844 lines and 337 of 338
branches at the top, 645 of 647 lines and 234 of 235 branches at the
partition.

Flush done
----------

The specification (section Crossing FIFOs and resets) lets ``flush_done``
be high only while the read side has taken or dropped every entry written
before that cycle. After a failure the coder can still write one burst into
the transmit FIFO, one ``clk_mc`` cycle after the flush rises, because the
flush clears the coder only at the next edge. With the FIFO's pointer
compare held true, ``flush_done`` can then rise up to one ``pclk`` cycle
before that burst has been dropped. Nothing differs at the ports. The read
side is still in its flush when the late pointer arrives, since its flush
ends only after the done has crossed into ``clk_mc`` and the falling flush
has crossed back, so the late burst is dropped anyway and the request
merely rises one or two ``clk_mc`` cycles sooner.

The rule is therefore checked inside the block. ``tb/dlc_tx_fifo_check.sv``
is bound into every ``dlc_tx_fifo`` and compares the write and read
pointers while ``flush_done`` is high, on the edges of both clocks, since
the early done lasts less than a ``pclk`` cycle. It stays quiet until
``rst_mc`` has been high for eight cycles and while either side is in
reset. The retrain run lands the late burst in an empty FIFO: on each
channel a lone read is dropped and times out while a second read reaches
the coder at offsets around the time-out, ten passes of five offsets.

The sign-off's bench may not reach inside the design, and its design check
fails a ``bind`` (``bench/inside``). Its mutant runs build the bench on a
flattened netlist of the RTL without assertions, in which no
``dlc_tx_fifo`` is left to bind to. The checker is therefore part of the
project's own runs of the bench (``make bench``, ``BENCH_CHECKERS`` in the
Makefile), which hold all four instances of the FIFO, and the late-burst
pass is part of both benches. Three runs show it working:

* ``make bench-bad-copies`` builds the bench on a copy of the RTL with the
  compare held true. Its retrain run fails on the checker
  (``a_flush_done_p`` in ``u_channel3.u_tx_fifo`` at 5,759.5 ns), and the
  target fails when it does not.
* The top's sign-off configuration plants the same change as a fault
  (``[[fault]] flush_done_compare``, ``tests/faults/flush_done_compare.patch``)
  and requires ``make bench`` to fail on it with the checker's message. A
  faults run (``--only faults``) passed.
* On the real RTL all twelve runs of ``make bench`` pass with the checker in.

A top mutant run on a copy that had the checker in its bench compiled it,
bound nothing and left mutant 93 a survivor, as the sign-off's mutant runs
still do (see Known misses).

Netlist simulation
------------------

The sign-off command runs every run of the bench on the synthesized and on
the final netlist, from three random start states and from all ones. In the
first whole runs (R1 of the partition, T1 of the top) every netlist run
stopped at time 0 on an assertion of the RTL that surrounds the netlist,
because the checks looked at state that no reset had yet set. The checks of
``dlc_port``, ``dlc_regs``, ``dlc_channel``, ``dlc_window`` and
``dlc_retry_ctrl`` now stay off while their reset input is low and until
the synchronized reset is released. Since then every netlist run has passed
at both levels (R3 for the partition, T2b for the top, on layout L2).

Scan shift
----------

The layout swaps every flop for an SDFH scan flop, which has QN only, and
stitches the chains after global placement. ``make scan-sim`` reads the
chains back from the layout netlist (``tests/scan/scan_chains.py``). Each
chain is followed from its ``scan_in`` pin through buffers, inverters, scan
flops and, at the top, the partition instances, to its ``scan_out`` pin,
which gives its length and its inversion. The reading fails when a chain
branches, loops, ends on another pin or mixes clocks, when a scan flop is on
no chain, when a flop, clock gate or partition takes its scan enable from
anything but ``scan_en`` without inversion, and when a chain differs from
the stitch's chain report in flop count, first or last flop, or clock.

The testbench shifts the netlist from X with the kit's cell models,
``scan_en`` high and every clock port on one 4 ns clock. Each chain gets
zeros for the length of the longest chain, then ones, then a pseudo-random
sequence of its own, then zeros. From the chain's length on, every bit at
``scan_out`` must equal the bit applied that many cycles earlier, inverted
when the chain inverts, and an X counts as a miss.

.. list-table:: Scan shift of the final netlists, run S3
   :header-rows: 1

   * - level
     - chains
     - flops
     - lengths
     - result
   * - ``dlc_channel``, routed
     - 8
     - 16,465
     - 2,246 or 2,245 (chains 0 to 5, ``clk_mc``), 2,347 (``rclk``), 644
       (``pclk``)
     - pass
   * - ``dlc_top``, routed, with the partition in its four instances
     - 43
     - 22,712 of its own
     - the partition's in each ``u_channelN`` (chains 8N to 8N+7), 2,218 each
       (chains 32 to 41, ``clk_mc``), 532 (chain 42, ``clk_cfg``)
     - pass

The longest chain holds 2,347 flops, so a load takes 9,388 shift cycles of
4 ns at both levels. No link holds an inverter, so every chain inverts
exactly when its length is odd. A copy of the partition with the SI of two
neighbouring flops of chain 3 swapped fails the reading (one flop on no
chain, 2,245 flops against 2,246) and the shift (chain 3 alone, 5,946 of
7,142 bits wrong). A like swap in chain 42 of the top fails the reading
(531 flops against 532); the shift of that copy is not run.

The kit models its RVT cells only, so the LVT and SLVT cells run as copies.
Each flop output gets 20 ps so that no result depends on the order of events
in a run without delays.

Reset
-----

``make reset-check`` runs the top's RTL in four states with every register
at X. The inputs are idle: valids, commands, write data,
``phyN_train_done`` and the scan pins low, the response and AXI ready
inputs high, and ``phyN_rx_data`` at level 1 on every pin. ``clk_mc`` runs
at 666 ps with ``clk_cfg`` on its rising edges, and each ``pclk`` and
``rclk`` at 1 ns with a phase of its own. Every reset is held for the
shortest time that the interface allows and released between 4.03 and
5.42 ns. From 16 ``clk_cfg`` cycles after the last release, the outputs are
sampled at 2,000 falling edges of ``clk_mc``.

.. list-table::
   :header-rows: 1

   * - outputs
     - rule
   * - ``tclk_out``, ``scan_out``, ``schN_req_ready``, ``schN_rsp_valid``,
       ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``,
       ``cfg_bresp``, ``cfg_rvalid``, ``cfg_rresp``, ``cfg_irq``,
       ``phyN_tx_valid``, ``phyN_tx_first``, ``phyN_tx_cmd_valid``,
       ``phyN_tx_data``, ``phyN_train_req``
     - never X or Z
   * - ``schN_rsp_rdata``, ``schN_rsp_tag``, ``schN_rsp_err``
     - X or Z only while ``schN_rsp_valid`` is low
   * - ``cfg_rdata``
     - X or Z only while ``cfg_rvalid`` is low
   * - ``phyN_tx_cmd_addr``, ``phyN_tx_cmd_write``
     - X or Z only while ``phyN_tx_cmd_valid`` is low

``phyN_tx_data`` must be known although it is wide, because the interface
gives it an idle level. ``schN_rsp_err`` is a bit of the response word in
``dlc_port``, which has no reset, and it stays X until the first response;
the interface qualifies it with ``schN_rsp_valid``.

The check passes, and every output is known already by 3.3 ns, while the
resets are still held. A copy of ``dlc_port`` without the reset of the
response skid register's valid fails, with the four ``schN_rsp_valid`` at X
in every sample. The RTL treats an X in an ``if`` or ``case`` optimistically,
so this check can miss an X that a netlist would show.

Known misses
------------

* Counter saturation at ``0xFFFF`` is not tested, since it takes 65,535
  events. The fastest counter, ``LOST_WRITES`` in the link-failed state,
  would need about 44 us of simulation.
* The sign-off's mutant check still counts the early ``flush_done`` (mutant
  93 of the top's draw) as a survivor, since its runs leave bound checkers
  out (section Flush done). The project's own bench catches it. The item
  stands in ``signoff/pending`` as a row of the sign-off command's.
* The nine-cycle bound pins the length of the settle wait, not its purpose.
  A simulation without delays never resolves a synchronizer late, so no run
  shows that six cycles are enough on a chip.
* The training time-out is excused from both fall checks only while the PHY
  model never raises ``train_done``. No run times a training out within nine
  cycles of ``train_done`` rising, so such a fall is neither produced nor
  judged.
* In the linkfail passes with a failure from stalled requests, the PHY
  model drops the answer to R(A) instead of sending it late, so an answer
  that arrives in the link-failed state is not produced. Where each request
  waits when the link fails is inferred from ``schN_req_ready`` and the
  order of the requests, not read inside the design. Only channel 1 and a
  read in the port's head with a write in its skid register are run, not
  the reverse.
* Copies of ``dlc_port`` with only the head or only the skid register's
  lost mark taken in every failed cycle fail the third of those passes, but
  they were run by hand and are not among ``make bench-bad-copies``.
* make takes the bad copies' input stamps for intermediate files and
  deletes them, so ``make bench-bad-copies`` runs again on every call
  (about 6 s).
* A wrong symbol on the DBI pin at UI 8 that moves level 1 to 2 changes only
  the unused ``info[16]`` and is not reported. Data and flags stay correct.
* From a random start state, the assertion on the response FIFO's
  bookkeeping in ``dlc_port`` fires at time 0, before reset has acted.
