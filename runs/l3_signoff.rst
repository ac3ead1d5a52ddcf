Layout L3 and its sign-off runs
===============================

Layout L3 joins the two changes made apart: the partition with its chains
ordered by leaf net and its 68% outline (``l3_partition.rst``), and the top
with eleven chains of its own and no row along its north edge
(``t3_top_scan_ir.rst``). The top was synthesized again against L3's
partition views and laid out with ``make synth-top layout-top-final
LAYOUT_THREADS=4`` at 3954f9a. It took 10.5 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dlc_channel``
     - ``dlc_top``
     - goal or limit
   * - die (um)
     - 188.352 x 95.58
     - 803.52 x 240.84
     -
   * - die area (um2)
     - 18,002.7
     - 193,520
     - 18,200 / 194,000
   * - routed utilization (M3)
     - 67.3%
     - 18.3% of the core less macros and halos
     - 68%
   * - setup at SS, flow's timing (ps)
     - +11.1
     - +17.0
     - 0
   * - hold at FF, flow's timing (ps)
     - +2.7
     - +4.4
     - 0
   * - router DRC, unrouted nets
     - 0, 0
     - 0, 0
     - none

Partition run R5
----------------

``signoff run signoff/dlc_channel.toml -j 6 --record`` on L3 (commit
6f86a55) ended in SIGNOFF PASS::

    PASS  slack        30 of 30 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 3618 s
    PASS  mutants      2 of 2 items passed, 4018 s
    PASS  ir           2 of 2 items passed, 4376 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS dlc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R4 (L2)
     - R5 (L3)
   * - setup slack (ps)
     - +15.5
     - +20.6
   * - hold slack (ps)
     - +5.6
     - +3.1, the transmit window at FF
   * - power, workload at TT (mW)
     - 31.6
     - 31.8
   * - static drop
     - within 1%
     - 0.67%
   * - die area (um2)
     - 19,105.6
     - 18,002.7

The mutant check passed, but it noted one survivor: the settle term of
``train_req`` in ``dlc_retry_ctrl`` stuck at 0. The partition's runs leave
out the ring run, which alone caught it, and only through a later
retraining. The PHY model of the bench now checks both edges of
``phyN_train_req`` against ``train_done`` (``doc/verification.rst``). That
change came after R5 and T4 had started, so neither run holds it.

Timing audit of the top (A1)
----------------------------

Run T1 stopped the top's audit (sdc, exceptions, constrained, clocks) at its
60 minutes. Its ``audit.tsv`` showed why: the audit traces every one of the
top's 4,875 ports alone, once before and once after the path exceptions, and
T1 had reached 779 ports of the second pass. We timed the path search of
single ports on L1's top with its SPEF, in a session of our own with the
same constraints, first without the exceptions and then adding them one at a
time. Every search took about 1.1 s, with or without each exception, so the
time is the search over the flat top for each port and not a constraint.
Run A1 (``--only sdc,exceptions,constrained,clocks -j 2`` on L2) took the
func mode's audit from 04:20 to 06:12, about 0.45 s a port in the first pass
and 0.5 to 1 s in the second on a loaded machine, and ended; it was then
stopped, before the shift mode's audit. Both modes run side by side in a
whole run, so ``patience = 4`` (four hours for a step) covers them.

Top run T4
----------

``signoff run signoff/dlc_top.toml -j 8 --record`` on L3 (commit afab731),
with the top's pending list empty and ``patience = 4``, started once R5 had
passed. Every check of timing, function, structure and layout that it
finished passed, but for the static drop::

    PASS  slack        36 of 36 items passed, 1518 s
    PASS  gatesim      24 of 24 items passed, 3572 s
    FAIL  ir           1 of 2 items passed, 3361 s
            fail drop/VSS: 2.8887 % (at most 2), 20.2 mV at hold44169 (49.167, 0)
    PASS  mutants      2 of 2 items passed, 5890 s

The run ended after 2 h 28 min with every other check passed, the timing
audit and DRC among them::

    PASS  sdc          29 of 29 items passed, 7494 s
    PASS  drc          3 of 3 items passed, 8915 s
            note: the deck ran on 405 of the die's 2025 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL dlc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The audit (sdc, exceptions, constrained, clocks) ended in both modes about
2 h 05 min into the run, inside the four hours that ``patience = 4``
allows. The recorded power, 246.4 mW, counts each partition at R5's
31.8 mW beside the top's own 119.4 mW.

The drop map showed the cause at once. The VSS rail on the die's south
edge, the first row's lower rail, reached 20.2 mV, and the next VSS rail up
(y = 0.54 um) 0.85 mV. The south pins keep the grid's M5 straps from
dropping vias onto that rail, as the north pins did on the last row (run
T2a), and on L3 a hold buffer beneath partition 0 drew its current from it.
Layout L4 removes the first row as well (3c2ca81); its outer rails are then
VDD, fed at every strap.

Layout L4 and run T5a
---------------------

L4 is L3 with the top laid out again on the new floorplan (10.4 minutes);
the partition is L3's. ``signoff run --only ir`` on it (T5a) passed::

    PASS  ir           2 of 2 items passed, 1930 s

.. list-table::
   :header-rows: 1

   * - rail
     - T4 (L3)
     - T5a (L4)
     - worst point in T5a (um)
   * - VDD
     - 1.11%
     - 1.29%
     - ``clkbuf_10_0__f_clk_mc`` (64.368, 150.39)
   * - VSS
     - 2.89%
     - 1.28%
     - ``clkbuf_9_0__f_clk_mc`` (64.368, 167.94)

On L4 the flow's routed timing reads +18.8 ps of setup at SS and +5.7 ps of
hold at FF, router DRC 0 and no unrouted net. The top took 6,377 hold
buffers at the tree stage and 3,783 at global route. The layout check, the
route check, the proof of the top's final netlist against the RTL, the scan
shift through all 43 chains, the reset check, the measurements (M4) and the
skew report passed on L4. No whole sign-off run of L4 has been made: its
DRC, LVS, timing audit and the rest wait for ``make signoff``.

Hold at the top
---------------

T2b's thinnest hold, +0.7 ps at FF into an SRAM's write data, is +11.2 ps on
L3 (``u_port2.u_replay_lo.u_ram/wd_in[16]``), by T4's timing reports. We
have not traced which change of L3 moved it. The thinnest
hold of the top is now +1.3 ps at FF from ``cfg_wdata[5]`` to
``u_regs.w_data[5]``. Its input delay of 0 ps counts from the mean
``clk_cfg`` arrival at the register port's flops (234.4 ps early at FF), and
the flop is clocked 30.6 ps later, behind another clock gate; a hold buffer
already lies on the path. The +1.3 ps comes after the 8 ps of hold
uncertainty and the 5% derates, and the register port's own budget gives 0
ps of hold at the pin, so the margin rests on no estimate. The SRAM path
rests on the SRAM's typical-only view, derated 10% both ways.

Hold buffers at the top
-----------------------

The chain order by leaf net runs at the top too: it moved 19,260 SI pins
and cut the chain links across leaf nets from 14,592 to 3,895 of 22,701.
The top still took 7,146 hold buffers at the tree stage and 4,111 at global
route (L1: 12,610 in all). ``make layout-scan-hold LEVEL=dlc_top
STAGE=4_cts CORNER=BC`` sorts the tree stage's buffers by the pin they
reach::

    chain links 22701, on one leaf net 18806 (82.8%), across leaf nets 3895
    hold buffers 7147, by the pins they reach: ... B2 1097, ... D 4008, SI 284, ... mixed 820, ...

Only 284 reach scan inputs. Most reach D pins (4,008), second inputs of
two-input cells (1,097), and the SRAMs' write-data pins (about 830, three to
eleven a pin, against the hold time that the SRAM's view asks at its
inputs). The paths behind the D-pin buffers have not been read yet.

Runs beside these
-----------------

* C4: a clean clone at 1e276cf ran ``.ci/run`` with an empty HOME in 36
  minutes (RTL group 34, layout group 36), while R5 and A1 ran.
* M3: ``make measure`` in C4 on layouts equal to L3's: flat timing +11.0 ps
  setup at SS and +2.3 ps hold at FF, ``clk_mc`` insertion 420.2 ps, skew
  59.5 ps across the block and 55.0 ps in a partition, every figure within
  its limit.
* The skew report of L3: 56 figures, launch spread at most 8.7 ps, capture
  spread 10.9 ps, Gray bus skew 103.3 ps.
* M4: ``make measure`` on L4: flat timing +11.0 ps setup at SS and +7.8 ps
  hold at FF, ``clk_mc`` insertion 427.5 ps, skew 71.5 ps across the block
  and 55.0 ps in a partition, every figure within its limit. The skew report
  of L4 (``skew_report.rst``) gives the same worst figures as L3's.
