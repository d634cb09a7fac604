Runs
====

Each row is one flow run that decided something. Figures are at the SS
corner with 5% OCV, setup uncertainty, scan flip-flops and ideal clocks, from
the detailed placement log of the run. WNS and TNS are for ``core_clk``.
Rows of routed runs instead give sign-off's worst slack over every clock,
mode and corner, on its own extraction; those routes had no overflow and no
DRC marker. Rows from top-12 on give the top's own timing on extracted
wires, one corner a session: the worst setup slack over every clock at SS,
and hold at SS and FF. Figures that rest on the SRAM's typical-only timing
view are estimates.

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
   * - lane-5
     - lsi_lane, thin cells, core for the routed cells
     - GDS, sign-off checks of layout, logic and timing pass
     - +15.7
     - 0
     - +8.6
     - 17,845
     - 58.1%
     - :doc:`lane_utilization`
   * - lane-6
     - lsi_lane, revised RTL (commit ``0065a0e``), whole sign-off
     - GDS, SIGNOFF FAIL on mutants only (25 of 30) and a stale pending row
     - +4.0
     - 0
     - +5.3
     - 18,989
     - 58.2%
     - :doc:`signoff`
   * - lane-7
     - lsi_lane, no scan chain ending on a Tx launch register, release 1.1 whole sign-off
     - GDS, SIGNOFF PASS
     - +12.9
     - 0
     - +7.7
     - 19,039
     - 58.1%
     - :doc:`signoff`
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
   * - top-12
     - hirson_lsi, first clock tree and route
     - global routing; detailed routing stopped with no access point on any lane pin
     - not reported
     - not reported
     - not reported
     - about 41,000
     - 37%
     - :doc:`top_route`
   * - top-13
     - hirson_lsi, lanes on the M5 pitch
     - detailed routing, 127 markers at the notch
     - +2.4 (global routes)
     - 0
     - +15.0 SS
     - about 41,000
     - 37%
     - :doc:`top_route`
   * - top-14
     - hirson_lsi, pins inside the edges
     - GDS, 0 markers
     - +2.4
     - 0
     - +15.0 SS, -0.1 FF
     - about 41,000
     - 37%
     - :doc:`top_route`
   * - top-16
     - hirson_lsi, largest buffer on long clock trunks
     - GDS, 0 markers; taken back
     - +2.3
     - 0
     - +14.9 SS, +5.0 FF
     - about 41,000
     - 37%
     - :doc:`top_route`
   * - top-18
     - hirson_lsi, leaf clock buffers at least BUFx8
     - GDS, 0 markers
     - +1.6
     - 0
     - +15.6 SS, -0.6 FF
     - about 41,000
     - 37%
     - :doc:`top_route`
   * - top-19
     - hirson_lsi, FF hold repair on the global routes
     - GDS, 0 markers, no overflow
     - +1.6 (tx_fclk), +65.7 (core_clk)
     - 0
     - +15.6 SS, +12.1 FF
     - 41,384
     - 37%
     - :doc:`top_route`
   * - top-20
     - hirson_lsi, port buffers kept
     - GDS, 0 markers, no overflow
     - +1.6 (tx_fclk), +80.0 (core_clk)
     - 0
     - +15.6 SS, +17.7 FF
     - 40,574
     - 37%
     - :doc:`top_route`
   * - top-21
     - hirson_lsi on the 73.872 um lane, lanes 0.192 um above the edge, LVT clock tree
     - GDS, 0 markers, no overflow
     - +3.96 (sign-off, tx_fclk), +64.0 (core_clk)
     - 0
     - +16.0 (sign-off), +17.3 FF
     - 41,057
     - 37%
     - :doc:`top_ir_phy`
   * - top-22
     - hirson_lsi on the revised lane (commit ``8dd6480``), whole sign-off
     - GDS, 85 router markers at the lanes' top edge, SIGNOFF FAIL
     - -4.6 (sign-off, tx_data on the lane view), +44.5 flat
     - -36.7
     - +7.3 (sign-off), +5.5 flat FF
     - 42,371
     - 37%
     - :doc:`signoff`
   * - top-23
     - hirson_lsi with the lanes abutting the bottom edge and M5/M6 straps 2 um clear of their top edge, release 1.1 whole sign-off
     - GDS, 0 markers, SIGNOFF OPEN on two tool rows
     - +6.1 (sign-off, tx_data on the lane view), +39.9 flat
     - 0
     - +6.8 (sign-off), +7.9 flat FF
     - 42,205
     - 37%
     - :doc:`signoff`
   * - top-24
     - hirson_lsi, the layout of top-23 built again from a clean clone on commit ``a270878`` by ``make signoff``
     - GDS, 0 markers, SIGNOFF FAIL on ``parasitics`` (its pending row removed before the run), open on ``port_buffers``
     - +6.1 (sign-off, tx_data on the lane view), +39.9 flat
     - 0
     - +6.8 (sign-off), +7.9 flat FF
     - 42,205
     - 37%
     - :doc:`signoff`
   * - eco-1
     - hirson_lsi, release 1.2 ECO on the top of top-24, first patched bank
     - routed ECO, 0 markers
     - -224.2 (sign-off, bank delay register to the fetch word)
     - not reported
     - +6.8 (sign-off)
     - 4,364 added, 2,379 removed
     - 37%
     - :doc:`eco_1_2`
   * - eco-2
     - hirson_lsi, release 1.2 ECO with the bank's lag flags registered and every released cell locked
     - routed ECO, 0 markers, frozen 6 of 6
     - +6.1 (sign-off, tx_data on the lane view)
     - 0
     - +6.8 (sign-off SS), +12.1 (FF)
     - 7,035 added, 4,001 removed
     - 37%
     - :doc:`eco_1_2`
   * - eco-3
     - hirson_lsi, the ECO of eco-2 built again from a clean clone on commit ``cfd1777`` by ``make signoff``
     - GDS, 0 markers, SIGNOFF FAIL on ``clocks`` (clock pin slew 80.9 ps at TT on five leaves), open on the two ``tool:`` rows
     - +6.1 (sign-off), +27.7 flat
     - 0
     - +6.8 (sign-off SS), +7.9 flat FF
     - 7,035 added, 4,001 removed
     - 37%
     - :doc:`eco_1_2`
   * - eco-4
     - hirson_lsi, eco-3 with a twin buffer for every clock leaf that takes new flip-flops (59), taken back
     - GDS, 0 markers; ``--only clocks,slack``: slew passed, port-register skew 48.8 ps over 44.4
     - +6.1 (sign-off), +39.9 flat
     - 0
     - +6.8 (sign-off SS), +7.9 flat FF
     - 7,035 and 59 twins added, 4,001 removed
     - 37%
     - :doc:`eco_1_2`
   * - eco-5
     - hirson_lsi, new flip-flops on the leaf of their nearest unit register whose leaf has room, moved beside its buffer (7d9423d), built from a clean clone on commit ``dbcde0f`` by ``make signoff``
     - GDS, 0 markers, SIGNOFF OPEN on the two ``tool:`` rows only (clock pin slew 56.6 ps at TT, port-register skew 40.0 ps at SS)
     - +6.1 (sign-off), +39.9 flat
     - 0
     - +6.8 (sign-off SS), +7.9 flat FF
     - 6,749 added, 4,001 removed
     - 37%
     - :doc:`eco_1_2`
   * - spare-1
     - lsi_lane, release 1.3 spare cells on the released lane (commit ``2d6a0db``), whole sign-off
     - GDS and views, SIGNOFF PASS
     - +12.9
     - 0
     - +7.8
     - 19,239 (200 added)
     - 58.5%
     - :doc:`spare_lane`
   * - spare-2
     - hirson_lsi, release 1.3 spare cells on the top of release 1.2 (eco-5), with the views of spare-1
     - GDS; ``--only clocks,equiv,constrained,exceptions,sdc,frozen`` and ``--only slack,routing,placement,grid`` pass (clock pin slew 56.6 ps at TT, port-register skew 40.0 ps at SS)
     - +6.1 (sign-off)
     - 0
     - +6.8 (sign-off SS), +14.6 (flow, FF)
     - 458 added
     - 37%
     - :doc:`spare_top`
   * - fix-1
     - hirson_lsi, release 1.3 flush fix in metal only on the spare cells of spare-2, built from a clean clone on commit ``fa2a4c1`` by ``make signoff``
     - GDS, 0 markers, SIGNOFF OPEN on the two ``tool:`` rows only (clock pin slew 56.6 ps at TT, port-register skew 40.1 ps at SS)
     - +6.1 (sign-off), +39.9 flat
     - 0
     - +6.8 (sign-off SS), +8.0 flat FF
     - none added (31 spares used, 303 nets rerouted)
     - 37%
     - :doc:`fix_1_3`
   * - rel14-1
     - lsi_lane, release 1.4 RTL, laid out anew with its spare cells (commit ``8b7152b``)
     - GDS and views, whole sign-off, SIGNOFF PASS (run again after the out-of-memory stop)
     - +13.7 (sign-off FF)
     - 0
     - +9.0 (sign-off FF)
     - 17,855 synthesized, 200 spare cells added
     - 57.7%
     - :doc:`release_1_4`
   * - rel14-2
     - hirson_lsi, release 1.4 RTL, laid out anew with ``5_2_setup`` and its spare cells, built from a clean clone on commit ``8b7152b`` by ``make signoff``
     - GDS, SIGNOFF FAIL on ``clocks`` (port-register skew 44.80 ps at SS against 44.44 ps) and ``levels``, open on the two ``tool:`` rows
     - +9.2 (sign-off), +14.1 flat
     - 0
     - +3.8 (sign-off SS), +9.6 flat FF
     - 35,271 synthesized, 458 spare cells added
     - 38%
     - :doc:`release_1_4`
   * - rel14-3
     - hirson_lsi, release 1.4 with ``5_2_skew`` (five clock leaves resized) and its spare cells, working build on commit ``8a8144b``, after the lane's whole run (SIGNOFF PASS, 28 items, ``80901a1``)
     - GDS, SIGNOFF OPEN on the two ``tool:`` rows only (port-register skew 36.7 ps at SS, 37.0 ps at FF)
     - +9.2 (sign-off), +14.1 flat
     - 0
     - +3.8 (sign-off SS), +9.6 flat FF
     - 35,271 synthesized, 458 spare cells added
     - 38%
     - :doc:`release_1_4`
   * - rel15-1
     - lsi_lane, release 1.5 RTL, laid out anew with its spare cells, built from a clean clone on commit ``3d6e4ad`` by ``make signoff``
     - GDS and views, whole sign-off, SIGNOFF PASS (27 items)
     - +13.2 (sign-off FF)
     - 0
     - +7.9 (sign-off FF)
     - 17,885 synthesized, 200 spare cells added
     - 57.6%
     - :doc:`release_1_5`
   * - rel15-2
     - hirson_lsi, release 1.5 RTL, laid out anew with ``5_2_setup``, ``5_2_skew`` (two passes, leaves 216 and 207 resized) and its spare cells, same release run
     - GDS, SIGNOFF OPEN on the two ``tool:`` rows only (27 items passed; clock pin slew 56.9 ps at TT, port-register skew 33.5 ps at SS)
     - +27.3 (sign-off), +17.5 flat
     - 0
     - +10.6 (sign-off FF), +8.4 flat FF
     - 37,287 synthesized, 458 spare cells added
     - 38%
     - :doc:`release_1_5`

The top's utilization counts the lanes and SRAMs as macros over the L-shaped
core. Its standard cells fill about 11% of the rows.

The hand-off views of the routed top and their drop-in check are recorded in
:doc:`handoff`.

The flat hold fault at the lanes' input ports, whose cause was lane timing
views written without wires, is recorded in :doc:`flat_hold`.

The lane mutants that survived the whole run on commit ``0065a0e`` and the
checks that answer them are recorded in :doc:`lane_mutants`.

The top mutants that survived the release sign-off and the checks that answer
them are recorded in :doc:`top_mutants`.

What each release changed, its release run and the runs that followed it
are recorded in :doc:`releases`.

The misses of release 1.0 and the fixes that closed them (the Tx launch
register at a scan chain's end, the top's straps above the lanes, the scan
tracer, the abutted lanes and the gate-level clock start) are recorded in
:doc:`closure`.

The testbench runs of release 1.3, each seen failing on release 1.2 and
passing on the release 1.3 patch, are recorded in :doc:`bench_release_1_3`.

The testbench runs added after release 1.5 for the cases that it left open
(an APB access across a core reset, the thinnest waiting-INSERT margin and
a sweep of Rx phases in ``count_skew``), the miss DR-71 that one of them
found, and the runs of release 1.6 for DR-71 and DR-72, each failing on
release 1.5, are recorded in :doc:`bench_release_1_6`.
