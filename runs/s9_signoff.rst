Run S9: requests waiting in the port when the link fails
========================================================

A read or write that the scheduler port had accepted before the channel
entered the link-failed state, and that still waited in the port's head or
skid register, kept the lost mark of its acceptance, which was low. With
responses stalled, ``rsp_hold`` keeps the request stage full through the
failed state, and the restart takes effect with the port still full, so
such a request reached the restarted channel: a read of A accepted after
W(A, D1) returned D0 with ``rsp_err`` low, and a write W(A, D2) reached the
memory without being counted in ``LOST_WRITES``.

The mend (816c933) ORs ``sts_failed`` into ``head_lost`` and ``skid_lost``
in every cycle, so a request that waits in the port in any failed cycle
reaches the partition with ``req_lost`` and is dropped there. Only
``dlc_top`` changes; the partition's netlist and layout (L19) are the same.

Test
----

The linkfail run of the testbench ends with three more passes on channel 1,
with retry limit 0 and ``sch1_rsp_ready`` held low: R(A) gets no answer and
times out while W(A, D1) and the requests behind it wait in the stage and
the port (659c2c0), with a read of A last, then W(A, D2) last, and in a
third pass two reads of A in the stage and a read of A and W(A, D1) in the
port's head and skid registers through the whole failed period (d0532ae).
On the RTL before 816c933 the run fails, for example::

    ch1, failure with R(A) last: ... the third R(A) behind W(A, D1), waiting
    in the port's skid register when the link failed (75a00559, tag 69,
    taken at t+20) completed with rsp_err 0 and data ... (D0); expected
    rsp_err 1 and zero data

Copies of ``dlc_port`` with only the head half or only the skid half of the
mend, run by hand and not kept, fail the third pass and pass the first two.
All twelve runs and both bad copies pass on 816c933.

Layout L21
----------

The top was laid out again from synthesis at commit 816c933 (four threads,
about seven minutes), on the partition of L19. In the main checkout,
sign-off's ``--only slack,electrical`` passed (setup +7.7 ps, hold +1.6 ps)
and ``--only drc`` passed on its 405 windows (3,132 s), ``make
equiv-layout-top`` proved the final netlist equal to the RTL with scan held
off, and ``make route-check`` passed at both levels (K5).

Run S9
------

``make signoff RUN=S9 SIGNOFF_JOBS_dlc_channel=6`` in a fresh clone of
d0532ae, started at 23:11, rebuilt both levels (final DEFs equal to L19 and
L21 in the main checkout, SHA-256 e65f08b8... and 1bc13596...) and ended
at 01:06 in ``13 steps, 3 failed``::

    signoff-dlc_channel  FAIL  SIGNOFF OPEN dlc_channel (not signed off): 26 passed; open: goals
    signoff-dlc_top      FAIL  SIGNOFF OPEN dlc_top (not signed off): 28 passed; open: levels, goals
    handoff-timing       FAIL  failed, exit 2

* The partition's run gave every figure of S8: every check passed but its
  two goals listed in ``signoff/pending`` (cell area 11,774 against 11,733
  um2, power 31.716 against 31.46 mW).
* The top passed every check but ``goals``, on its listed power goal
  (``power_mw: 243.8 (at most 243.35)``), and ``levels``, open on the
  partition's OPEN. Setup +7.7 ps (transmit window at SS), hold +1.6 ps at
  FF (``u_port2.head_wdata[45]`` into the SRAM's ``wd_in[45]``, on the
  SRAM's typical-only view), cell area 14,844 um2, DRC on 405 of 2,025
  windows and LVS clean, mutants 30 of 30 and control 19 of 20 (the
  ``flush_done`` row, tried again), coverage 99.76% of lines and 99.70% of
  branches.
* The top's VSS drop rose to 1.90% (13.3 mV at ``clkbuf_leaf_143_clk_mc``,
  in the wrapper channel of channel 3's east SRAM pair), against 1.31% on
  L20, under the level's 2%. VDD reads 1.33%. The cause was not looked
  into.
* Every own check passed: the testbench and its bad copies, measurements
  (flat ``clk_mc`` setup +19.2 ps at SS, hold +3.9 ps at FF; the crossing
  from ``clk_mc`` into ``clk_cfg`` +6.5 ps at FF), scan shift, reset check,
  route check, skew report and hand-off views.
* ``make handoff-timing`` failed in three figures::

      func   SS      setup         +31.689        +26.660        +5.029           other  OUTSIDE
      func   FF      setup         +311.388       +315.376       -3.988           same   OUTSIDE
      func   FF      hold          +3.838         +1.626         +2.212           other  OUTSIDE

  The FF hold figures are different ends: sign-off's worst is the SRAM
  data pin above, while the hand-off session's worst is a scan input in
  ``u_port1``'s response FIFO, as in flat timing (+3.9 ps), so the session
  reads the SRAM end above 3.8 ps. Why the two differ on the SRAM end was
  not examined. The SS setup gap (5.0 ps, S8 2.7 ps) has the cause found
  on S8, the flow's SPEF against sign-off's extraction. The item is open
  and the tolerance was not changed.

``make clock-phase`` against S9's top run reads hold at FF of +2.9 ps from
``clk_mc`` into ``clk_cfg`` (``u_port1.regs_crc_errors[15]`` into
``u_regs.crc_errors[31]``) and +33.7 ps the other way, with setup at SS of
+172.8 and +172.1 ps, so ``clk_cfg`` may reach its port at most 2.9 ps
after ``clk_mc`` and at most 33.7 ps before it (S8: 5.9 and 33.5 ps). Flat
timing reads the same end at +6.5 ps.

``make hold-sources`` on S9's layouts counts 1,441 hold buffers in the
partition and 3,572 at the top.

.. list-table:: Top, before and after
   :header-rows: 1

   * - figure
     - S8 (L20)
     - S9 (L21)
   * - setup / hold (ps)
     - +8.5 / +3.3
     - +7.7 / +1.6
   * - synthesized cells
     - 49,358
     - 49,355
   * - hold buffers
     - 3,690
     - 3,572
   * - cell area (um2)
     - 14,836
     - 14,844
   * - power (mW)
     - 244.20
     - 243.80
   * - drop VDD / VSS
     - 1.26% / 1.31%
     - 1.33% / 1.90%
   * - ``clk_cfg`` phase allowance, late / early (ps)
     - 5.9 / 33.5
     - 2.9 / 33.7

The release checks were not run: ``make release-check`` needs the
partition's whole run to pass, and it ended in SIGNOFF OPEN.
