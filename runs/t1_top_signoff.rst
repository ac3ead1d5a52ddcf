T1: first whole sign-off run of the top
=======================================

``signoff run signoff/dlc_top.toml -j 6 --record`` on layout L1 (commit
9517fff), with the partition entering by its views of L1: LEF, Liberty at
SS, TT and FF, each written in a session of its own, and its GDS. It ran
for 2 h 55 min, most of it in the DRC of the whole top, the drop analysis
and the timing audit, beside other runs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, size, placement, grid, macros, bench, corners, mutants
     - pass
   * - crossings, rtl, equiv, coverage, parasitics, electrical, slack, power,
       lvs, routing, antenna
     - pass (failed only on rows left in ``signoff/pending``)
   * - structure
     - open: the register port's constant responses and unread address,
       strobe and data bits were not listed
   * - gatesim
     - open: a check in ``dlc_window`` fired at time 0 from every start state
   * - ir
     - open: 60.7% drop on VDD, 58.3% on VSS
   * - sdc, exceptions, constrained, clocks
     - error: the timing audit at SS had not finished after 60 minutes
   * - drc
     - pass (failed only on its row): the deck ran on 415 of the die's 2,075
       windows, and 195,339 markers in 13 rules that stock blocks break too
       are not judged
   * - levels
     - open: no partition run had judged the partition GDS that the top held
       by the end of the run (L2's, laid out while T1 ran)
   * - record
     - written: the top's rows of ``runs/signoff.csv``
   * - verdict
     - SIGNOFF FAIL after 2 h 55 min; the DRC finished last

Lines from the report
---------------------

::

    FAIL  slack        36 of 37 items passed, 1518 s
            fail pending/*: nothing fails under the pending row dlc_top:slack: remove the row
    OPEN  gatesim      0 of 24 items passed, 1616 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones:
            %Error: dlc_window.sv:450: Assertion failed in
            dlc_tb.dut.u_u_channel0.u_window.a_issued_in_window
    OPEN  ir           0 of 2 items passed, 2812 s
            fail drop/VDD: 60.684 % (at most 2), 425 mV at clkbuf_9_5__f_clk_mc (353.106, 168.75)
    ERROR constrained  0 of 1 items passed, 5186 s
            error run: openroad had not finished after 60 minutes (patience = 3
            triples every time-out)
    PASS  mutants      2 of 2 items passed, 5257 s
            note: survivor 93 (control): rtl/dlc_tx_fifo.sv:190: 'write_gray ==
            read_gray_mc' stuck at 1, in the logic of u_channel0.u_tx_fifo.flush_done

Causes and fixes
----------------

* The listed structure entries were added to the configuration (commit
  31fb6f0), as the interface gives them; T2a passes structure.
* The channel's checks ran from a random start before any reset; they now
  stay off while the channel's ``rst_n`` is low (commit 7db325d). T2b runs
  gatesim again.
* The top's grid had supply pins at few places only, so the whole block was
  fed through them. Its M7 straps are now its pins (commit 1e89403), where
  the chip's grid feeds it; T2a runs the drop again.
* The timing audit of the whole top (the sdc, exceptions, constrained and
  clocks checks) needs more than the default hour. The configuration now
  triples every time-out (``patience = 3``); no run has taken those checks
  at the top since, and they stand in ``signoff/pending``.
