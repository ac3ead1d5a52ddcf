P1: first placement of both levels
==================================

Run P1 took both levels from the RTL at commit 8f0c96d through synthesis,
the floorplan, the scan swap, the power grid, global placement with the
chains stitched, and detailed placement with setup repair, on a clean clone
with four threads (``make ci``). The partition was synthesized at
``RETRY_DEPTH`` 144 and the top with inferred clock gates.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - cells after scan swap
     - scan flops
     - utilization at placement
   * - ``dlc_channel``
     - 194.4 x 98.28
     - 63,932
     - 16,465
     - 60.3%
   * - ``dlc_top``
     - 827.7 x 243.5
     - 48,651
     - 22,712
     - 13.8%

The partition outline comes from the scan-swapped cell area (11,120 um2)
plus 15% at 68%, which gives 12,788 um2 of cells in an 18,812 um2 core. It is
a little smaller than the plan's first estimate of 205 x 102 um, which
assumed more cell area for about the same 17,000 flops. The top's four partitions sit 10 um apart on its south
edge with their SRAM pairs to the north. Its own cells fill under 14% of the
core, since the outline is set by the partitions and SRAMs.

Timing at placement
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - ``clk_mc``
     - PHY clocks (worst)
     - ``clk_cfg``
     - SLVT share of cells
   * - ``dlc_channel``
     - +22.0 ps
     - +95.2 ps (``pclk``)
     - n/a
     - 9.5%
   * - ``dlc_top``
     - +25.3 ps
     - +113.8 ps (``tclk_out_3``)
     - +230.2 ps
     - 13.5%

Every clock meets with ideal clocks, so the target of the trial netlist
(WNS at least -33 ps on ``clk_mc`` and -50 ps on the PHY clocks, SLVT at most
32%) holds at both levels. The partition's worst ``clk_mc`` path runs from
the deframer's burst register into the decoder's first stage:

::

   Startpoint: u_deframer.out_burst[114]$_DFF_P_
   Endpoint: u_decoder.s1_data[87]$_DFF_P_

An earlier trial of the top (before this commit) showed the settings from
the register file reaching the outer partitions over about 400 um in one
cycle, at -358 ps. A register stage in each ``dlc_port`` fixed it, and in P1
the top's worst ``clk_mc`` path is +25.3 ps.

Checks
------

* ``flow/check_layout.py`` passed at both levels: PHY pins on the south edge
  by byte group, north pins on the north edge, macro orientation, keep-outs,
  routing layers, and the chains (partition: six ``clk_mc`` chains of about
  2,240 flops, one ``rclk`` chain of 2,347 and one ``pclk`` chain of 644;
  top: three ``clk_mc`` chains of about 7,390 and one ``clk_cfg`` chain of
  532). Its run on a DEF with one PHY pin moved to the north edge failed, as
  it should.
* ``signoff run --early`` on each placed DEF passed its lock, placement
  (taps), sdc, constrained and exceptions checks.
* The synthesized netlists were proved equal to the RTL (partition 59 s,
  top 28 s).

Not checked
-----------

The clock trees, hold, routing, parasitics, power, IR drop, DRC and LVS are
not run yet. The timing above uses ideal clocks, so the balance of the top's
sinks against the partitions' leaves (DR8) and the ``tclk_out`` window (DR12)
are still open. The chains of 7,390 flops at the top are long; shift time is
not measured yet.
