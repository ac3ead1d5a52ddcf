Runs
====

One line for each layout run that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainty, taken by the router's timer after detailed placement with ideal
clocks and estimated wires. Hold is not judged before the clock tree.
Overflow is the global router's count of gcell edges over capacity at
placement. No run has reached detailed routing yet, so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - utilization
   * - P1
     - 8f0c96d
     - ``dlc_channel``
     - placement
     - +22.0 (``clk_mc``)
     - 0
     - not judged
     - 19 edges, worst by 2 tracks
     - n/a
     - 69,106
     - 60.3%
   * - P1
     - 8f0c96d
     - ``dlc_top``
     - placement
     - +25.3 (``clk_mc``)
     - 0
     - not judged
     - 0
     - n/a
     - 73,731
     - 13.8%

The clean-clone CI run C2 at commit 71f059a placed both levels again from
the same RTL and gave exactly the figures of P1, as the flow runs at a fixed
thread count.

Records:

* ``p1_placement.rst``: the first placement of both levels at full size.

The pictures ``dlc_channel_place.png``, ``dlc_top_place.png`` and the small
``dlc_top_place_small.png`` are made by ``make layout-pictures`` from run P1
and scaled down for the repository.
