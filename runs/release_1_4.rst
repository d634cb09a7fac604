Release 1.4: both levels laid out anew
======================================

Release 1.4 carries the fixes of DR-62 to DR-68, five of them inside
``lsi_lane``, so every lane copy and the top change. ``rtl/`` now holds the
release 1.3 source with the release 1.2 and 1.3 patches folded in and the
seven fixes on top, and both levels are built from it by the flow, with the
spare-cell stages on the routed databases. No earlier database is reused.

Lane size
---------

The fixes took the lane from 17,488 to 17,855 synthesized cells. The
floorplan sizes the core from the scan netlist's cell area grown by the
routed growth, at the partition utilization of 58%. At the old growth of
1.074 the routed lane came out at 59.1%, over the 59% bound. Its routed
cells measured about 1.08 times the scan netlist's, and the floorplan now
takes 1.094.

.. list-table::
   :header-rows: 1

   * - routed growth
     - lane outline (um)
     - utilization, without and with spare cells
   * - 1.074
     - 76.46 x 71.82
     - 59.1% (outside 57% to 59%)
   * - 1.094
     - 77.33 x 72.36
     - 57.3%, 57.72%

The outline is 5,595.6 um2, against the limit of 5,800 um2.

Setup at SS after routing
-------------------------

The first route of the new top missed setup at SS by 21.3 ps (TNS
-28.0 ps), on the link sequencer's ``trim_value[21]``::

    g_link[0].u_sequencer.trim_value[21]$_DFFE_PP_/D  1159.0  1180.3  -21.3 (VIOLATED)
     32.8 1141.1 v hold76014/Y (BUFx2_ASAP7_75t_R)
     39.2 1180.3 v hold76401/Y (BUFx4_ASAP7_75t_R)

The two buffers at the end are hold buffers from the hold repairs after the
clock tree and after global routing, which run at FF alone. Once routed the
endpoint kept 68.2 ps of hold slack at FF, so the 72 ps that the buffers
cost at SS were not needed. A new stage after detailed routing,
``5_2_setup`` (``flow/top/setup_routes.tcl``), extracts the routed top at SS
and repairs setup where it misses 10 ps, with the PHY nets untouched and the
placed cells locked, and the router draws only the changed nets again.

.. list-table::
   :header-rows: 1

   * - top, flow's own reports on extracted wires
     - before ``5_2_setup``
     - after
   * - setup at SS (ps)
     - -21.3 (TNS -28.0)
     - +7.5
   * - hold at FF (ps)
     - +12.1
     - +12.1 (+12.2 with the spare cells)
   * - cells changed
     -
     - 6 resized, two of them the hold buffers above
   * - router markers, wiring faults
     - 0, 0
     - 0, 0

Release run
-----------

The release run of commit ``8b7152b`` (:doc:`releases`) built the same
databases: its DEFs of both levels, with and without spare cells, are
byte-identical to those of the working builds above. Its sign-off of the
top as shipped gave, among 25 items passed::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.044802 ns (at most 0.044445),
            g_lane[0].u_bank.words_written[5]$_DFFE_PP_/CLK at 0.3781, mean 0.3333;
            11 of 9240 port registers over

The 11 registers are ``read_pos``, ``write_pos`` and ``words_written`` of
banks 0 and 1, which arrive about 45 ps after the mean. The next step is a
scripted clock fix on the routed top that brings their leaves a few ps
earlier, and the top's whole sign-off again. It was not done in this
release.
