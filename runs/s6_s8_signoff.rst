Runs S6 and S8: the link-failed repair at both levels
=====================================================

A request that ``dlc_port`` accepted in the link-failed state and that still
waited in its skid register when a restart took effect was performed by the
restarted channel. With responses stalled, the last read of another address
and R(A) reached the PHY after the retraining and R(A) returned D0 without
an error, although W(A, D1) had been accepted before it (or, with a write
W(A, D2) last, D2 reached the memory). The testbench's linkfail run now
ends with that case in two passes, and fails on the RTL before commit
b0bd089 with::

    ch1, R(A) last: read command to 75a0029a on the PHY after the restart,
    from the last read of another address (75a0029a, taken at t+17) in the
    link-failed state; expected it dropped

The mend (b0bd089) carries the failed state of each request's acceptance
from the port to the partition as ``req_lost``, which ``dlc_window`` ORs into
the slot's lost mark. The partition gains that input port, so both levels
were laid out again.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - change
     - result
   * - L18
     - 377c4de
     - the repair; the routed hold fix gives every ``clk_cfg`` end 6 ps at
       each corner
     - the fix at FF put in 113 cells at the top; sign-off's slack check
       (K2, ``--only slack``): partition setup +21.5 ps, hold +1.4 ps; top
       setup +11.3 ps, hold +2.0 ps, the status crossings from +8.5 ps at FF
   * - L19
     - 668ab8b
     - a buffer on each scan input; the ``clk_cfg`` status taps behind one
       ``BUFx16f``
     - K3 (``--only``): electrical and slack passed at both levels (top
       setup +8.5 ps, hold +3.3 ps); the partition's power and goals failed
       (below); one router DRC fault at the top
   * - L20
     - 92551c4
     - the top's core grid 0.2 um from each partition
     - no router DRC fault; the partition equals L19

Every layout took under ten minutes a level on four threads.

Run S6
------

``make signoff RUN=S6`` in a fresh clone of 377c4de (layout L18), started
at 17:50. It was stopped at 19:12, during the top's DRC, once the fixes
below were in layout L19. Its failures:

* Partition, ``SIGNOFF FAIL``, 25 passed. ``electrical``:
  ``fail port_buffers: 1 ports meet logic with no buffer or pad between:
  scan_in[7]``. On L18 the hold repair put no delay cell at that chain's
  head, where it had on every earlier layout. The stitch step now puts a
  ``BUFx2`` between each scan input and its chain (5c29735).
* Partition ``goals``: ``cell_area_um2: 11753 (at most 11733)`` and
  ``power_mw: 31.562 (at most 31.46)``. See Partition area below.
* Top ``design``: ``fail bench/runs: 13 runs (at most 12)``. The new case
  had been added as a thirteenth run; it now ends the linkfail run
  (581a98a).
* Top ``electrical``: ``fail slew/func/SS: 40 pins over; worst
  clk_plan_status_7/A 0.4443 ns (at most 0.32)``. The clock plan had hung
  the 40 status taps six buffers up the ``clk_cfg`` alignment chain, on the
  net of one ``BUFx4f``. The taps now share one ``BUFx16f`` placed among
  them, which walks the chain in their place (668ab8b).
* The own route check: one router DRC fault at the top, an M6 VDD strap in
  the channel that began 48 nm inside ``u_channel2``'s corner, 39 nm from
  its M6 blockage, once the partition had grown by one site column. The
  partitions' macro grid now has a halo of 0.2 um (92551c4).

Every other check of both levels that ended before the stop passed,
among them the top's ``lvs``, ``slack``, ``equiv``, ``bench``,
``coverage`` and ``routing``, and every other own check.

Run S8
------

``make signoff RUN=S8`` in a fresh clone of 92551c4, started at 19:28,
rebuilt both levels (final DEFs equal to L19's and L20's in the main
checkout, SHA-256 e65f08b8... and 9d8e475b...) and ended at 21:24 in
``13 steps, 3 failed``::

    signoff-dlc_channel  FAIL  SIGNOFF OPEN dlc_channel (not signed off): 26 passed; open: goals
    signoff-dlc_top      FAIL  SIGNOFF FAIL dlc_top (not signed off): 28 passed; failed: goals; open: levels
    handoff-timing       FAIL  failed, exit 2

* The partition passed every check but its two goals, which stood in
  ``signoff/pending`` (``cell_area_um2: 11774 (at most 11733)``,
  ``power_mw: 31.716 (at most 31.46)``). Setup +17.4 ps, hold +1.9 ps,
  drop 0.73% and 0.63%, mutants 30 of 30 and 20 of 20.
* The top failed only ``goals``, on ``power_mw: 244.2 (at most 243.35)``,
  the four partitions' growth, now listed in ``signoff/pending``, and
  ``levels`` was open on the partition's OPEN. Setup +8.5 ps (transmit
  window), hold +3.3 ps at FF, cell area 14,836 um2, drop 1.26% and 1.31%,
  mutants 30 of 30 and control 19 of 20 (the ``flush_done`` row), DRC on
  405 of 2,025 windows and LVS clean, the timing audit in 56 minutes.
* Every own check passed: the testbench and its bad copies, measurements
  (flat ``clk_mc`` setup +19.2 ps at SS, hold +3.5 ps at FF), scan shift,
  reset check, route check, skew report and hand-off views.
* ``make handoff-timing`` failed at SS between registers::

      func   SS      setup         +29.790        +27.093        +2.697           same   OUTSIDE
      func   SS      hold          +11.315        +13.494        -2.179           same   OUTSIDE

  Both are the same ends in the two readings, and every figure at FF
  agreed within 0.23 ps. As on L3, where the sessions on sign-off's own
  SPEF gave sign-off's figures exactly, the gap is the flow's SPEF, whose
  wires are heavier than sign-off's extraction. It is open; the tolerance
  was not changed.

``make clock-phase`` against S8's top run gives hold at FF of +5.9 ps from
``clk_mc`` into ``clk_cfg`` (``u_port1.regs_ack_errors[1]`` into
``u_regs.ack_errors[17]``) and +33.5 ps the other way, with setup at SS of
+174.0 and +205.3 ps, so ``clk_cfg`` may reach its port at most 5.9 ps
after ``clk_mc`` and at most 33.5 ps before it (integration notes, Clocks).

.. list-table:: Before and after the repair
   :header-rows: 1

   * - figure
     - S5 (L16, L17)
     - S8 (L19, L20)
   * - partition setup / hold (ps)
     - +25.8 / +2.0
     - +17.4 / +1.9
   * - top setup / hold (ps)
     - +12.8 / +0.07
     - +8.5 / +3.3
   * - hold buffers, partition / top
     - 1,474 / 3,646
     - 1,441 / 3,690
   * - cell area, partition / top (um2)
     - 11,671 / 14,870.4
     - 11,774 / 14,836
   * - power, partition / top (mW)
     - 31.263 / 242.36
     - 31.716 / 244.20
   * - die area, partition / top (um2)
     - 18,003 / 193,520
     - 18,044 / 193,936

The release checks were not run on these layouts.

Hand-off timing and the ``clk_cfg`` status crossing
----------------------------------------------------

Run S5 had failed ``make handoff-timing`` at FF hold: the status crossing
``u_port1.regs_crc_errors[0]`` into ``u_regs.crc_errors[16]`` met hold by
0.07 ps at sign-off, 3.8 ps in the router's session and at least 2.9 ps in
the hand-off views. The routed hold fix now gives every ``clk_cfg`` end at
least 6 ps at each corner (ffb6fc9), as its typical session already gave
every end. On L18 the status crossings read from +8.5 ps at FF at
sign-off.

On L18 the comparison then failed at SS hold instead: the worst end over
all ends was a port path, ``cfg_wdata[6]`` into
``u_regs.ctl_train_timeout[26]``, at +11.1 ps in the session and +5.0 ps at
sign-off, on the same reference pin. The flow's SPEF holds 8.8% more
capacitance than sign-off's, which slows the long input net. Port paths
have their own tolerance (20 ps), so the figure over all ends now takes the
ends whose worst path runs between registers, in both readings (377c4de).
Against K2 the target passed, within 1.35 ps between registers and 6.1 ps
on port paths.

Partition area
--------------

Sign-off read the partition at 11,753 um2 and 31.562 mW on L18, and at
11,774 um2 and 31.716 mW on L19 (K3, ``--only power,goals``), against the
goals of 11,733 um2 and 31.46 mW and S5's 11,671 um2 and 31.263 mW on L16.
L16 was built again from commit ca7f470 (DEF equal to L16's) and its final
netlist compared with L18's, cell group by cell group:

.. list-table::
   :header-rows: 1

   * - cells
     - L16 (um2)
     - L18 (um2)
     - difference
   * - synthesized netlist
     - 9,913.96 (63,846 cells)
     - 9,931.17 (64,064 cells)
     - +17.2
   * - inverters, final
     - 586.8
     - 626.9
     - +40.1
   * - logic gates, final
     - 4,393.8
     - 4,431.0
     - +37.2
   * - buffers and delay cells, final
     - 620.0
     - 627.8
     - +7.8

The repair adds one OR gate into each slot's lost mark and a term to the
replay pointer's enable, with no new flop, yet synthesis gave 218 more
cells. The setup repair after placement then added 541 more rebuffering
inverters and about 800 more remapped gates than on L16, for a result with
the same kind of margin (setup +21.5 ps against +25.8 ps). Both goals stand
in ``signoff/pending`` as missed. The recovery was not tried in this run.
