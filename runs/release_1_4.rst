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
banks 0 and 1, which arrive about 45 ps after the mean.

Port-register skew
------------------

All 11 hang on two leaves, ``clknet_leaf_164_core_clk`` (bank 0) and
``clknet_leaf_169_core_clk`` (bank 1). Both lie behind the long trunk to the
bank columns, and each leaf is a ``BUFx8`` driving 22 to 23 clock pins. On
the sign-off's extraction at SS the path to them reads::

     2   22.44   31.20   35.90  188.00 ^ clkbuf_3_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     1   13.10   23.17   55.49  243.49 ^ clkbuf_4_2_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     3   18.77   28.20   40.03  283.52 ^ clkbuf_5_3_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
    17   32.88   37.33   38.40  321.92 ^ clkbuf_6_11__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
    23   38.85   71.74   76.41  398.33 ^ clkbuf_leaf_164_core_clk/Y (BUFx8_ASAP7_75t_L)

The leaf buffer alone takes 76 ps. The flow's own extraction of the same
database read the same registers as the latest, but 38.1 ps after the mean
where the sign-off read 44.8 ps. Its trunk nets carry about 5% less
capacitance and their delay comes out 4 to 5 ps a stage shorter, so the
spread that sign-off reads is about 1.18 times the flow's.

A new stage after ``5_2_setup``, ``5_2_skew`` (``flow/top/skew_routes.tcl``),
extracts the routed top at SS and measures every register's clock arrival,
midway between early and late as sign-off does. Each leaf whose latest
register arrives more than 32 ps after the mean tries every clock buffer of
the tree and keeps the one under which that register arrives earliest. The
resized buffers are legalized with all other cells locked, and the router
draws their nets again. The stage fails if any leaf is still over the bound
after routing. 32 ps in the flow's extraction stands for about 38 ps in the
sign-off's, against the 44.4 ps allowed. Run with a bound of 5 ps on the
same database, the stage resized 112 leaves, left them over the bound and
stopped with ``skew: 112 leaves still over 5 ps after routing``.

On the release 1.4 top it resized five leaves, 164, 169, 172, 141 and 146,
from ``BUFx8`` to ``BUFx12f`` (``BUFx16f`` loads the net above more, and came
out later), and the router redrew their nets with no marker.

.. list-table::
   :header-rows: 1

   * - top, latest register after the mean (ps)
     - before ``5_2_skew``
     - after
   * - flow's extraction, SS / TT / FF, without spare cells
     - 38.1 / 36.7 / 36.4
     - 30.6 / 29.5 / 31.6
   * - sign-off's extraction, SS / TT / FF, with spare cells
     - 44.8 / 42.7 / 41.7
     - 36.7 / 34.8 / 37.0
   * - setup at SS, hold at FF (flow's reports, ps)
     - +7.5, +12.1
     - +7.5, +10.3

The sign-off figures after the stage are those of every register in a
``--only clocks,slack,electrical`` run on the working build of commit
``8a8144b``, whose ``slack`` passed 42 of 42 items.

The top's whole run after the stage, at commit ``8a8144b`` and after the
lane's whole run, is SIGNOFF OPEN with 28 items passed, open only on the two
``tool:`` rows (:doc:`releases`). Its ``clocks`` item passes with the same
figures as the run above.
