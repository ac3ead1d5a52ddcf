Gurnard-DLC power and supply drop
=================================

Gurnard-DLC draws from one supply pair, VDD and VSS, at a nominal 0.7 V. The
four channel partitions hold most of the logic, and the top holds the
scheduler ports, the register block and 16 ``fakeram_256x128`` SRAMs, of
which eight (the replay pairs) are written on every accepted write and eight
(the reorder pairs) only when responses back up.


The power figures are those of the sign-off power check in run S3, ``make
signoff`` in a fresh clone at commit 92e7807 (partition layout L3, top
layout L4), which ended in SIGNOFF PASS at both levels. The check
runs the testbench's workload (``test=workload``), with write, read and
mixed phases on all four channels at full rate, on the final netlist with
extracted wires, in the functional mode at the typical corner (TT) and with
``clk_mc`` at 0.667 ns. The activity comes from a simulation without cell
delays, so glitches are not counted. The static drop of each supply net is
then solved at that power, with the level's supply pins held at the ideal
supply. Every figure names its run; the partition's equal those of run R5
on the same layout.

Power by level
--------------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - ``dlc_channel``, S3
     - ``dlc_top``, S3, without the partitions
   * - total
     - 31.77
     - 119.26
   * - internal
     - 20.12
     - 41.26
   * - switching
     - 11.47
     - 19.56
   * - leakage
     - 0.17
     - 2.45
   * - clock network
     - 6.18
     - 21.11
   * - sequential
     - 15.32
     - 14.63
   * - combinational
     - 10.27
     - 16.79
   * - macros
     - 0
     - 66.73
   * - workload energy (nJ over 3,654.8 ns)
     - 116.1
     - 435.9

The sign-off power check of the top counts each partition with the
31.77 mW of its own run, so its total is 246.32 mW for the whole block.
The top's column above leaves those 4 x 31.77 = 127.06 mW out of the
total, the macro row and the energy. The internal, switching and leakage
rows also leave out the 56.0 mW that the sign-off adds for the SRAMs
(below), which the macro row and the total include. Every row of the top
but the clock network, sequential and combinational rows holds the SRAMs'
Liberty power, so those rows are estimates.

The block's 246.32 mW on the workload (S3) is made up as follows:

* 52.53 mW for the top's own cells (clock network, sequential and
  combinational).
* 10.73 mW for the 16 SRAMs, from their Liberty model.
* 56.0 mW that the sign-off adds for the SRAMs, the specification's 3.5 mW
  for each of the 16 on top of its Liberty power.
* 127.06 mW for the four partitions, 31.77 mW each from the partition's run.

With the SRAMs at their modelled power alone, the block draws about
190.3 mW on the workload. Both totals rest on the SRAM's typical-only
model and are estimates. Run T4 gave 119.37 mW for the top without the
partitions on layout L3.

SRAMs
-----

Each SRAM's clock is gated on its chip enable. The per-instance report of
the power check in S3 gives the SRAMs below, against the specification's
3.5 mW a macro. They rest on the SRAM's typical-only model and are
estimates. T4 on layout L3 gave the same figures to within 0.005 mW.

.. list-table:: SRAM power on the workload, TT, run S3 (estimates)
   :header-rows: 1

   * - instance
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - limit 3.5 mW
   * - ``u_port0.u_replay_lo.u_ram``
     - 1.054
     - 0.027
     - 0.129
     - 1.210
     - met
   * - ``u_port0.u_replay_hi.u_ram``
     - 1.054
     - 0.025
     - 0.129
     - 1.208
     - met
   * - ``u_port0.u_reorder_lo.u_ram``
     - 0
     - 0
     - 0.129
     - 0.129
     - met
   * - ``u_port0.u_reorder_hi.u_ram``
     - 0
     - 0
     - 0.129
     - 0.129
     - met
   * - ``u_port1.u_replay_lo.u_ram``
     - 1.062
     - 0.026
     - 0.129
     - 1.217
     - met
   * - ``u_port1.u_replay_hi.u_ram``
     - 1.062
     - 0.025
     - 0.129
     - 1.216
     - met
   * - ``u_port1.u_reorder_lo.u_ram``
     - 0
     - 0
     - 0.129
     - 0.129
     - met
   * - ``u_port1.u_reorder_hi.u_ram``
     - 0
     - 0
     - 0.129
     - 0.129
     - met
   * - ``u_port2.u_replay_lo.u_ram``
     - 1.052
     - 0.026
     - 0.129
     - 1.207
     - met
   * - ``u_port2.u_replay_hi.u_ram``
     - 1.052
     - 0.027
     - 0.129
     - 1.208
     - met
   * - ``u_port2.u_reorder_lo.u_ram``
     - 0
     - 0
     - 0.129
     - 0.129
     - met
   * - ``u_port2.u_reorder_hi.u_ram``
     - 0
     - 0
     - 0.129
     - 0.129
     - met
   * - ``u_port3.u_replay_lo.u_ram``
     - 1.064
     - 0.026
     - 0.129
     - 1.219
     - met
   * - ``u_port3.u_replay_hi.u_ram``
     - 1.064
     - 0.024
     - 0.129
     - 1.217
     - met
   * - ``u_port3.u_reorder_lo.u_ram``
     - 0
     - 0
     - 0.129
     - 0.129
     - met
   * - ``u_port3.u_reorder_hi.u_ram``
     - 0
     - 0
     - 0.129
     - 0.129
     - met

The workload never backs responses up, so the reorder SRAMs are not clocked
and draw leakage alone. Their power under a response stall was not measured.

Static drop
-----------

The specification allows 3% of the supply on each rail. The drops of the two
levels add, so the partition is held to 1% and the top to 2%. The partition
is fed over its M6 supply pins (54 shapes for each net). The top is fed over
its M7 straps, 75 for each net on layouts L3 and L4. The top's drop check
draws each partition's 31.77 mW and each SRAM's power with the 3.5 mW
that the sign-off adds (3.63 to 4.72 mW a macro) from the top's grid,
besides the top's own cells: its script in run S3 lists 246.32 mW in all
for each net.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - drop
     - worst point (um, in the level's own die)
     - limit
     - run
   * - ``dlc_channel``
     - VDD
     - 0.640% (4.48 mV)
     - ``clkbuf_1_0__f_clk_mc`` (122.094, 59.13)
     - 1%, met
     - S3
   * - ``dlc_channel``
     - VSS
     - 0.668% (4.67 mV)
     - ``clkbuf_1_0__f_clk_mc`` (122.094, 59.4)
     - 1%, met
     - S3
   * - ``dlc_top``
     - VDD
     - 1.29% (9.06 mV)
     - ``clkbuf_10_0__f_clk_mc`` (64.368, 150.39)
     - 2%, met
     - S3
   * - ``dlc_top``
     - VSS
     - 1.28% (8.99 mV)
     - ``clkbuf_9_0__f_clk_mc`` (64.368, 167.94)
     - 2%, met
     - S3

The partition's worst point on both rails is the same ``clk_mc`` tree
buffer. The top's worst points lie near the west SRAM pair, where rows end
at an SRAM's halo. Its south and north edges have no row, since a VSS rail
on either die edge is fed only between the pins: on layout L3, with the
first row still in, run T4 read 2.89% on VSS at a hold buffer on that row
(*Gurnard-DLC floorplan*, section Power grid). The top's drops rest on the
SRAM power above and are estimates. Run T5a on L4 gave the same figures as
S2.

.. list-table:: Drop against the specification, run S3
   :header-rows: 1

   * - rail
     - partition
     - top
     - sum
     - against 3% (21 mV)
   * - VDD
     - 0.640%
     - 1.29%
     - 1.93% (13.5 mV)
     - 1.07% in hand
   * - VSS
     - 0.668%
     - 1.28%
     - 1.95% (13.7 mV)
     - 1.05% in hand

Each sum adds the worst points of the two levels, which lie in different
places. No share of the 3% is left for the chip's grid, which must hold the
75 straps of each net at the supply (*Gurnard-DLC integration notes*,
section Supply).

Hold buffers
------------

The hold repair of both levels inserts buffers named ``holdN``. On the final
netlists of release 1.0.1 (run S3) there are 10,156 at the top and 3,402 in
each partition, 23,764 over the block. ``make hold-cost`` sorts them into the
cause rows of ``make hold-sources`` and sums their cell area (LEF sizes) and
their power, which it takes per instance from the sign-off power check of the
same run (TT, workload activity, as above). Its cell area of each level
equals the recorded ``cell_area_um2``.

.. list-table:: Hold buffers of release 1.0.1, run S3
   :header-rows: 1

   * - level, cause row
     - buffers
     - area (um2)
     - share of cell area
     - power (mW)
     - share of level power
   * - ``dlc_channel``, scheduler inputs
     - 1,475
     - 115.14
     - 0.97%
     - 0.409
     - 1.29%
   * - ``dlc_channel``, scan inputs alone
     - 252
     - 18.90
     - 0.16%
     - 0.008
     - 0.03%
   * - ``dlc_channel``, output ports
     - 762
     - 65.16
     - 0.55%
     - 0.181
     - 0.57%
   * - ``dlc_channel``, all others
     - 913
     - 77.42
     - 0.65%
     - 0.008
     - 0.03%
   * - ``dlc_channel``, all
     - 3,402
     - 276.61
     - 2.33%
     - 0.606
     - 1.91%
   * - ``dlc_top``, scheduler inputs
     - 5,494
     - 480.44
     - 3.10%
     - 2.446
     - 0.99% (4.66% of its cells)
   * - ``dlc_top``, SRAM write data
     - 1,148
     - 90.10
     - 0.58%
     - 0.456
     - 0.19%
   * - ``dlc_top``, scan inputs alone
     - 780
     - 62.11
     - 0.40%
     - 0.050
     - 0.02%
   * - ``dlc_top``, all others
     - 2,734
     - 223.83
     - 1.45%
     - 0.557
     - 0.23%
   * - ``dlc_top``, all
     - 10,156
     - 856.49
     - 5.53%
     - 3.510
     - 1.43% (6.68% of its cells)

The levels' cell areas are 11,871.2 um2 and 15,482.0 um2. The top's share of
power is given against the block's 246.32 mW and against the 52.53 mW of its
own cells. The partition's last row costs almost nothing, because its inputs
(``replay_rdata``, ``ctl_*``) hardly toggle in the workload. The cells are
``BUFx2`` and ``BUFx4`` in the R flavour, since the layouts bar the kit's
delay cells.

We read 22 paths of the partition's last row and 27 of the top's at FF, in a
timing session of our own on the S3 netlists with the flow's extraction, and
gave every chain of the row the cause of its worst path. The slack without
the buffers is the path's slack less the buffers' stage delays, an estimate.

* Partition: the row is the core input budget too. The inputs may change
  20 ps before the reference register's clock, and their capture registers
  are clocked 15 to 28 ps after it. The returning SRAM read data
  (``replay_rdata``, 724 buffers), ``ctl_*`` (159) and the scheduler inputs
  behind the input logic (29) make it up.
* Top, scheduler inputs behind the input mux (1,170 buffers, 43%): the
  source trace stops at the mux in front of ``head_wdata``, so these chains
  are counted here. With them the scheduler inputs hold 6,664 of the top's
  10,156 buffers.
* Top, ``clk_mc`` to ``clk_cfg`` status registers (811, 30%): the capture
  registers in ``u_regs`` sit behind ``clk_cfg`` clock gates, 39 to 62 ps
  after their ``clk_mc`` launch at FF.
* Top, partition transmit outputs to ``phyN_tx_*`` (292), same-clock
  register pairs in ``u_portN`` (176), ``clk_cfg`` to ``clk_mc`` control
  registers (166), ``cfg_*`` inputs (87) and receive data into the partition
  (32).

Of the top's last row, 748 buffers (27%) sit on paths that meet hold without
them by more than the repair's 5 ps margin, every transmit and receive chain
among them. The global-route repair put in 3,783 of the top's buffers after
it found 77 ends short of hold, by at most 2.9 ps. Its setup repair had just
resized 8,716 cells, 3,260 of them to a faster flavour, and the hold repair
then padded every end that had fallen under the 5 ps margin. In the partition
the same stage added 70.

Goals of release 1.1
--------------------

Release 1.1's clock tree plan and the budgets derived from it address every
cause row above: the scheduler inputs by the partition's input budget and
delay cells, the SRAM write data by the SRAM clock leads, the scan inputs by
the chain order, the output ports and the rest by delay cells in place of
buffer chains. Each level's goal is release 1.0.1's figure less half of the
hold buffers' measured share, rounded down, and stands as a ``[[goal]]`` in
the level's sign-off configuration:

* ``dlc_channel``: cell area 11,871.2 - 276.61 / 2 = 11,732.9 um2; power
  31.77 - 0.606 / 2 = 31.467, so 31.46 mW.
* ``dlc_top``: cell area, which counts the top's own cells, 15,482.0 -
  856.49 / 2 = 15,053.7 um2; power, which counts the four partitions as well,
  246.32 - (3.510 + 4 x 0.606) / 2 = 243.35 mW.

The layouts that tried the plan, and their figures, are in the runs' record
of release 1.1's layouts.

Not measured
------------

* How the top's drop check spreads a partition's current over the top's
  grid above it. The partition's own drop is solved alone and added.
* Power and leakage at SS and FF. Every figure is at TT, so the leakage of
  the slow corner at 100 C is not known.
* Power in the scan shift mode.
* Glitch power, since the activity comes from a run without cell delays.
* The reorder SRAMs' power while they are written.
* Dynamic drop, and current density in the grid, which the drop check does
  not judge.
* The drop of the chip's grid down to the top's M7 straps.
