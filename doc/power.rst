Gurnard-DLC power and supply drop
=================================

Gurnard-DLC draws from one supply pair, VDD and VSS, at a nominal 0.7 V. The
four channel partitions hold most of the logic, and the top holds the
scheduler ports, the register block and 16 ``fakeram_256x128`` SRAMs, of
which eight (the replay pairs) are written on every accepted write and eight
(the reorder pairs) only when responses back up.

We take power from the sign-off power check. It runs the testbench's
workload (``test=workload``), with write, read and mixed phases on all four
channels at full rate, on the final netlist with extracted wires, in the
functional mode at the typical corner (TT) and with ``clk_mc`` at 0.667 ns. The
activity comes from a simulation without cell delays, so glitches are not
counted. The static drop of each supply net is then solved at that power,
with the level's supply pins held at the ideal supply. Every figure below is
from layout L2 and names its run.

Power by level
--------------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - ``dlc_channel``, R4
     - ``dlc_top``, T2b
   * - total
     - 31.65
     - 120.34
   * - internal
     - 20.12
     - 42.16
   * - switching
     - 11.38
     - 19.69
   * - leakage
     - 0.15
     - 2.48
   * - clock network
     - 6.26
     - 21.51
   * - sequential
     - 15.14
     - 14.65
   * - combinational
     - 10.25
     - 17.44
   * - macros
     - 0
     - 66.73
   * - workload energy (nJ over 3,654.8 ns)
     - 115.7
     - 439.8

The internal, switching and leakage rows leave out the 56.0 mW that the
sign-off adds for the SRAMs (below), which the macro row and the total
include.

For the top we take T2b, which ran the power check on layout L2. The whole
run T1 on layout L1 gave 119.6 mW and is still the top's recorded sign-off
figure, since no whole run of the top on L2 has been recorded. The top's
total is made up as follows (T2b):

* 53.6 mW for the top's own cells (clock network, sequential and
  combinational).
* 10.73 mW for the 16 SRAMs, from their Liberty model.
* 56.0 mW that the sign-off adds for the SRAMs, the specification's 3.5 mW
  for each of the 16 on top of its Liberty power.
* Nothing for the four partitions, which enter the top as macros whose
  views carry no power.

The block as a whole has not been run. Adding the four partitions of R4 to
the top's own cells and the SRAMs' modelled power gives about 190.9 mW on
the workload (53.6 + 10.7 + 4 x 31.65). With each SRAM at its 3.5 mW budget
instead, it gives about 236.2 mW. Both are estimates.

SRAMs
-----

Each SRAM's clock is gated on its chip enable. The per-instance report of
the power check in T2b gives the SRAMs below, against the specification's
3.5 mW a macro. They rest on the SRAM's typical-only model and are
estimates. T1 on layout L1 gave the same figures to within 0.004 mW.

.. list-table:: SRAM power on the workload, TT, run T2b (estimates)
   :header-rows: 1

   * - instance
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - limit 3.5 mW
   * - ``u_port0.u_replay_lo.u_ram``
     - 1.054
     - 0.025
     - 0.129
     - 1.208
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
     - 0.025
     - 0.129
     - 1.216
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
     - 0.025
     - 0.129
     - 1.206
     - met
   * - ``u_port2.u_replay_hi.u_ram``
     - 1.052
     - 0.025
     - 0.129
     - 1.206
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
     - 0.027
     - 0.129
     - 1.220
     - met
   * - ``u_port3.u_replay_hi.u_ram``
     - 1.064
     - 0.026
     - 0.129
     - 1.220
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
is fed over its M6 supply pins (54 shapes for each net) and the top over its
M7 straps (77 for each net).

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
     - 0.619% (4.33 mV)
     - ``clkbuf_4_0_0_clk_mc`` (30.726, 60.21)
     - 1%, met
     - R4
   * - ``dlc_channel``
     - VSS
     - 0.617% (4.32 mV)
     - ``clkbuf_4_0_0_clk_mc`` (30.726, 59.94)
     - 1%, met
     - R4
   * - ``dlc_top``
     - VDD
     - 1.726% (12.1 mV)
     - ``clkbuf_0__028068_`` (256.284, 183.33)
     - 2%, met
     - T2a
   * - ``dlc_top``
     - VSS
     - 3.099% (21.7 mV)
     - ``clkbuf_0_clk_cfg`` (418.554, 243.54)
     - 2%, over
     - T2a

The top's worst point on VSS is the root buffer of the ``clk_cfg`` tree at
the middle of the north edge, beside the alignment chain and the ``clk_mc``
root, where the grid has no strap beyond the last row. It is open on the
sign-off pending list, and the top's grid is being strengthened there. The
top's drops rest on the SRAM power above and are estimates.

.. list-table:: Drop against the specification, layout L2
   :header-rows: 1

   * - rail
     - partition (R4)
     - top (T2a)
     - sum
     - against 3% (21 mV)
   * - VDD
     - 0.619%
     - 1.726%
     - 2.345% (16.4 mV)
     - 0.655% in hand
   * - VSS
     - 0.617%
     - 3.099%
     - 3.715% (26.0 mV)
     - 0.715% over

Each sum adds the worst points of the two levels, which lie in different
places. No share of the 3% is left for the chip's grid, which must hold the
77 straps of each net at the supply (*Gurnard-DLC integration notes*,
section Supply).

Not measured
------------

* The partitions' current in the top's drop. The partitions carry no power
  in the top's analysis, so the top's grid over them carries none of their
  4 x 31.65 mW in T2a, and the top's drop there is understated.
* Power and leakage at SS and FF. Every figure is at TT, so the leakage of
  the slow corner at 100 C is not known.
* Power in the scan shift mode.
* Glitch power, since the activity comes from a run without cell delays.
* The reorder SRAMs' power while they are written.
* Dynamic drop, and current density in the grid, which the drop check does
  not judge.
* The drop of the chip's grid down to the top's M7 straps.
* Power and drop of the top in a whole run on layout L2. T2a and T2b took
  only the checks that L2 changed.
