R1 and R2: whole sign-off runs of the partition
===============================================

Both are whole runs of ``signoff run signoff/dlc_channel.toml -j 6``.

R1 ran on the first routed partition, laid out from the working tree between
commits 9517fff and its parent with the first transmit window (-120 to
670 ps). That layout was not committed and was replaced by run L1. R2 ran
on layout L1 (commit 9517fff) with ``--record``, which wrote the partition's
rows of ``runs/signoff.csv``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - R1
     - R2
   * - lock, design, size, placement, grid, corners, electrical, sdc, constrained
     - pass
     - pass
   * - bench, coverage, mutants
     - pass
     - pass (lines 99.7%, branches 98.7%, mutants 30 of 30 and 19 of 20)
   * - equiv, rtl, structure, routing, drc, lvs, power, ir, parasitics, clocks
     - pass (failed only on rows left in ``signoff/pending``)
     - pass
   * - crossings
     - open, no entries written yet
     - pass (failed only on its pending row)
   * - gatesim
     - open, a check in ``dlc_port`` fired at time 0
     - pass (failed only on its pending row)
   * - slack
     - open, transmit outputs 13.7 ps short of hold at FF
     - open, the scan port into one first stage
   * - exceptions
     - pass
     - fail, see below
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL

Lines from the reports
----------------------

R1, slack::

    fail output_hold/func/FF: -0.01365 ns (at least 0),
    u_gearbox.phy_tx_data[15]$_DFF_P_/QN to phy_tx_data[15]; 280 of 682
    endpoints miss, by 1.221 ns in all

R1, gatesim (every run, from seeds 1 to 3 and from all ones)::

    %Error: dlc_port.sv:421: Assertion failed in
    dlc_tb.dut.u_port1.a_fifo_claimed

R2, slack (func at SS, TT and FF; shift likewise, by 0.92 ns at SS)::

    fail setup/func/SS: -0.16511 ns (at least 0), scan_in[6] to
    u_capture.u_mc_reset_r.meta$_DFF_P_/SI; 1 of 33080 endpoints miss

R2, the rest of slack, power and drop::

    pass 0.00867 ns (at least 0), u_gearbox.phy_tx_cmd_addr[14]$_DFFE_PP_/QN
    to phy_tx_cmd_addr[14]
    pass 32.15 mW on the run test=workload, mode func, corner TT
    pass 0.69429 % (at most 1), 4.86 mV at clkbuf_0__016545_ (78.57, 58.59)

R2, clocks::

    pass 30.732 ps (at most 60), u_tx_fifo.g_entry[1].data[75]$_DFF_P_/CLK;
    0 of 16465 pins over
    pass 0.012208 ns (at most 0.033333), u_window.g_slot[1].wdata[146]$_DFF_P_/CLK
    at 0.1883, mean 0.2005; 0 of 1336 port registers over

Causes and fixes
----------------

* The transmit window: fixed in the layout of L1 by the partition's new
  budget of -105 to 655 ps (see ``l1_layout.rst``).
* The check in ``dlc_port`` ran from a random start before any reset. The
  checks now stay off while the reset input is low (commit 3647b40). R2's
  gatesim, with that change, passed every run.
* The scan port ``scan_in[6]`` feeds the SI pin of the first flop of the
  ``rclk`` chain, which is a synchronizer's first stage, and the crossing
  bound of 280 ps took that path too. The bound now names the D pins
  (commit 31fb6f0).
* R2's exceptions check reported two exceptions without a reason at lines
  117 and 121. The constraints were edited while R2 ran, and those lines of
  the new file are comments; R1 passed the same exceptions with the same
  comments. The check is judged again in R3.
