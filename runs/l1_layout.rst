L1: both levels to GDS
======================

Run L1 took both levels from synthesis to GDS with the flow of commit
9517fff, on eight threads (``make layout-top-final LAYOUT_THREADS=8``). The
partition went first, its views were written from its final layout one
corner a session, and the top was synthesized and laid out against them.
Every stage of both levels took under four minutes; the top's clock tree
stage was the longest (3 min 17 s).

Clock trees
-----------

The trees use SLVT buffers (``BUFx24`` at the root, ``BUFx16f`` to
``BUFx4f`` below) with clock wires estimated on M5. The partition's skew is
bounded at 30 ps and the top's at 40 ps. The top's tree takes the
partition's insertion from the ``max_clock_tree_path`` arcs of its view, so
the top's registers and SRAMs are clocked at the partitions' leaf arrival.
``clk_cfg`` has its own tree and a chain of 17 ``BUFx4f`` ahead of it, which
brings the mean arrival of its registers to within 1.1 ps of the top's
``clk_mc`` registers.

.. list-table:: Tree builder's figures, slow corner, before routing
   :header-rows: 1

   * - level
     - clock
     - sinks
     - latency (ps)
     - skew (ps)
   * - ``dlc_channel``
     - ``clk_mc``
     - 13,474
     - 201.5 to 240.0
     - 38.4
   * - ``dlc_channel``
     - ``pclk``
     - 645
     - 125.7 to 130.8
     - 5.1
   * - ``dlc_channel``
     - ``rclk``
     - 2,347
     - 107.9 to 112.1
     - 4.2
   * - ``dlc_top``
     - ``clk_mc``
     - 22,200 (and 4 partitions, 16 SRAMs)
     - 197.2 at the partition pins to 435.2
     - 238 counted flat, 27 with the partitions' insertion
   * - ``dlc_top``
     - ``clk_cfg``
     - 532
     - 181.0 to 185.8 before the chain
     - 4.9

``tclk_out`` leaves from the root of the ``pclk`` tree, through one output
buffer, so the transmit data reach the pins after it by the launch flops'
tree depth.

Repair and routing
------------------

After the tree the constraints are read again, so the port budgets count
from the registers' mean arrival, and setup and hold are repaired with both
corners loaded. The shift paths into SI get hold repair too, since
``scan_en`` is left free in the flow. On the routed database hold is
checked at FF and then at SS, each in a session of its own with extracted
wires. The partition met hold at FF. At SS one end missed by 0.7 ps, the
scan port ``scan_in[6]`` into the first flop of the ``rclk`` chain, which
the repair could not mend; it got a buffer of its own. The top met hold at
both corners and was left as routed.

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers (tree stage, global route, routed)
     - global route
     - router DRC
     - cells without fill and taps
   * - ``dlc_channel``
     - 5,842, 1,557, 59
     - 158 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 77,307
   * - ``dlc_top``
     - 7,723, 4,887, 0
     - 1 edge over the adjusted capacity
     - 0
     - 91,757

Most hold buffers sit on scan shift paths, where QN drives the next SI
directly.

Timing of the final layouts
---------------------------

Slack by the router's timer with the extracted SPEF, functional
constraints, one corner a session (``make route-check``):

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - worst setup (ps)
     - worst hold (ps)
   * - ``dlc_channel``
     - SS
     - +3.3 (``clk_mc``)
     - +21.2 (``rclk``)
   * - ``dlc_channel``
     - FF
     - +144.7 (``tclk_out``)
     - +4.9 (``clk_mc``)
   * - ``dlc_top``
     - SS
     - +9.7 (``clk_mc``)
     - +21.3 (``clk_mc``)
   * - ``dlc_top``
     - FF
     - +151.1 (``tclk_out_2``)
     - +5.8 (``clk_cfg``)

The partition's transmit outputs have +6.4 ps of setup at SS and +8.3 ps of
hold at FF against its window of -105 to 655 ps.

What failed on the way
----------------------

* With the first transmit window of the partition (-120 to 670 ps), run R1
  found the outputs 13.7 ps short of hold at FF while setup at SS had 11 ps
  left. The window was widened to the top's less 5 ps, since the top adds one
  output buffer to the forwarded clock and to each data pin alike.
* Without the buffer chain on ``clk_cfg`` its registers were clocked about
  250 ps before the top's ``clk_mc`` registers, and hold repair on the
  ``clk_cfg`` to ``clk_mc`` paths started from -222 ps.
* A first version of the routed hold repair read no extracted wires and
  used the HB delay cells, which the flow bars, and broke the transmit
  outputs' setup by 147 ps. It now reads the extraction back as SPEF, bars
  those cells, and leaves a database that meets hold unchanged.
* The partition's bound of 280 ps into a synchronizer's first stage also
  caught the scan port's path into the SI pin of the first ``rclk`` chain
  flop, which the sign-off runs R2 and T1 and the flat timing report as a
  setup miss. The constraints now bound the D pins alone (commit after
  L1); L1 itself was laid out with the old bound.
