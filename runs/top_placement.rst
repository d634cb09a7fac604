Top placement
=============

The first placement of ``hirson_lsi`` on the L-shaped floorplan missed
``core_clk`` by 878 ps at SS after global placement. The worst endpoints were
``gen_slot`` into lanes 3 to 5, the parity register of bank 0 and
``scan_en`` into lanes 5 to 7. Every last generator register sat within 45 um
of the AXI4-Stream pins on the left edge, so each drove 300 to 560 um of wire
into its lane through a chain of inverters. The channel stages and the bank
controllers had drifted away from their columns in the same way.

Fix
---

The register groups are now placed from the data flow before global
placement, in placement regions whose positions come from the lane abstract's
pins and the SRAM boxes. Each bank controller stands in its half of the
logic column beside its own SRAM. The two channel stages of each direction
stand at one third and two thirds of each lane-to-bank route in the strip,
and the generator stages at one third and two thirds of the route from the
AXI4-Stream pins to each lane. The scan ports moved to the left edge beside
the strip, which took ``scan_en`` into lane 7 from -210 ps to about -18 ps.
Detailed placement runs ``repair_timing`` for setup after ``repair_design``.

The remaining worst path was the bank's write parity: a 38-bit xor tree from
the input slot register and the pair register to the SRAM request register.
The bank now takes the first slot's parity when it is paired, so the write
cycle xors one slot with a stored bit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - top-0
     - first floorplan, global placement only
     - -878.2
     - not reported
     - ``gen_slot`` into lane 4
   * - top-3
     - regions for channel, generator and bank groups, high repair effort
     - -50.7
     - -914.9
     - bank 6 ``delay_reg`` to ``fetch_word``
   * - top-10
     - the same settings on newer RTL
     - -85.8
     - -579.8
     - bank 0 write parity
   * - top-11
     - parity taken at pairing
     - -35.6
     - -39.1
     - ``scan_en`` into lane 7

In top-11 the only ``core_clk`` endpoint below zero is the ``scan_en`` pin
of lane 7 (-35.6 ps). ``scan_en`` is static in functional operation, and the
flow times it at core speed only so that its tree is built for shift. The
lane clocks meet with about 280 ps or more, and ``pclk`` with 4.4 ns. Placed
runs that were tried and reverted (SRAMs turned over, bank port registers at
the column foot, blockages between SRAM pairs) were all worse, by up to
-276 ps.

Report lines from top-11::

    max_delay/setup group core_clk
    g_lane[7].u_lane/scan_en (lsi_lane)   483.56  519.20  -35.64 (VIOLATED)
    max_delay/setup group rx_fclk_0
    g_lane[0].u_lane/rx_data[13] (lsi_lane) 1624.20 1270.16  354.04 (MET)
    Design area 76493 um^2 37% utilization.

Unchecked
---------

No clock tree is built, so the tx_fclk hold figure (-8.0 ps in top-10) and
the Rx and Tx windows rest on ideal clocks. Hold at FF was not run. The SRAM
paths rest on its typical-only view and are estimates.

.. image:: hirson_lsi_placed.png
