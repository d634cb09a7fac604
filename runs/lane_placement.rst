Lane placement
==============

The first synthesis of ``lsi_lane`` with ``EB_DEPTH`` at its planned 32 slots
gave 15,313 cells, well under the 22,000-cell estimate. At 64 slots, the
largest accepted depth, it gave 17,730 cells and 4,202 registers, so the
elastic buffer was set to 64. Later RTL fixes brought the lane to about
18,200 cells.

Placed at SS with scan flip-flops, the lane's worst ``core_clk`` path is
``scan_en`` into the aligner's registers with +31.2 ps, and register to
register paths meet with about +89 ps. The ``tx_data`` window reads -75.7 ps
because the clocks are ideal: the forwarded clock's gate and fixed delay
only count once the tree is built.

.. list-table::
   :header-rows: 1

   * - run
     - ``EB_DEPTH``
     - cells placed
     - utilization
     - ``core_clk`` WNS (ps)
     - ``tx_data`` window (ps)
   * - lane-1
     - 32
     - 16,220
     - 60.1%
     - +41.2
     - -93.9
   * - lane-2
     - 64
     - 18,731
     - 60.3%
     - +31.2
     - -75.7

The rx_fclk registers and the tx_clk registers with the forwarded clock's gate
and delay stand in regions just above their pin groups on the bottom edge.

.. image:: lsi_lane_placed.png
