Runs
====

Each row is one flow run that decided something. Figures are at the SS
corner with 5% OCV, setup uncertainty, scan flip-flops and ideal clocks, from
the detailed placement log of the run. WNS and TNS are for ``core_clk``.
Rows of routed runs instead give sign-off's worst slack over every clock,
mode and corner, on its own extraction; those routes had no overflow and no
DRC marker. Figures that rest on the SRAM's typical-only timing view are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
     - record
   * - lane-1
     - lsi_lane, ``EB_DEPTH`` 32
     - detailed placement
     - +89 (register to register)
     - 0
     - not reported
     - 16,220
     - 60.1%
     - :doc:`lane_placement`
   * - lane-2
     - lsi_lane, ``EB_DEPTH`` 64
     - detailed placement
     - +31 (scan_en)
     - 0
     - not reported
     - 18,731
     - 60.3%
     - :doc:`lane_placement`
   * - lane-3
     - lsi_lane, ``EB_DEPTH`` 64
     - GDS, sign-off FAIL
     - -206.4 (``tx_fclk`` in shift)
     - -206.4
     - -7.4 (``tx_data`` at SS)
     - 19,584
     - 61.4%
     - :doc:`lane_route`
   * - lane-4
     - lsi_lane, ``EB_DEPTH`` 64
     - GDS, sign-off OPEN
     - +13.0
     - 0
     - +9.0
     - 19,480
     - 61.4%
     - :doc:`lane_route`
   * - top-0
     - hirson_lsi
     - global placement
     - -878
     - not reported
     - not reported
     - 28,965 synthesized
     - 37%
     - :doc:`top_placement`
   * - top-3
     - hirson_lsi
     - detailed placement
     - -50.7
     - -914.9
     - not reported
     - about 36,000
     - 37%
     - :doc:`top_placement`
   * - top-10
     - hirson_lsi
     - detailed placement
     - -85.8
     - -579.8
     - +33.2
     - 35,927
     - 37%
     - :doc:`top_placement`
   * - top-11
     - hirson_lsi
     - detailed placement
     - -35.6
     - -39.1
     - not reported
     - 36,014
     - 36.9%
     - :doc:`top_placement`

The top's utilization counts the lanes and SRAMs as macros over the L-shaped
core. Its standard cells fill about 11% of the rows.
